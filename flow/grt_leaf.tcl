# Leaf clock drivers of sic
# The tree stage sizes leaf buffers on placement estimates, but global route
# can detour a leaf net round an SRAM or a crowded region to several times its
# length. This session routes the tree stage's database, and each tree buffer
# whose loads then see more than CLOCK_LEAF_SLEW at the slow corner takes the
# first stronger cell of CLOCK_LEAF_CELLS that brings them within it, or the
# strongest, and moves where its pins keep their Metal4 columns. The global
# route stage starts from this database in a session of its own, since the
# repairs there stop on the parasitics that a resized cell leaves (EST-0104).

set grt_input 4_cts.odb
set grt_report 5_1_leaf.rpt
source [file join [file dirname [info script]] grt_setup.tcl]
source $::env(RULES_DIR)/padding.tcl

set overflow [route_overflow [list -allow_congestion]]
log "Global route: overflow $overflow"
estimate_parasitics -global_routing
set slow [slow_leaf_drivers $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_LEAF_CELLS)]
foreach entry $slow {
    lassign $entry inst net
    set from [[$inst getMaster] getName]
    set before [load_slew $net]
    foreach cell [lrange $::env(CLOCK_LEAF_CELLS) [lsearch -exact $::env(CLOCK_LEAF_CELLS) $from]+1 end] {
        replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$cell] 0]
        if {[load_slew $net] <= $::env(CLOCK_LEAF_SLEW)} {
            break
        }
    }
    $inst setPlacementStatus PLACED
    log [format "Leaf driver %s: %s to %s, %.3f to %.3f ns at its loads on %s" [$inst getName] $from $cell \
        $before [load_slew $net] [$net getName]]
}
if {[llength $slow]} {
    place_pin_columns [trunk_clock_nets] $padded_cells $padding_sites $::env(TRUNK_PIN_REACH) \
        [lmap entry $slow {[lindex $entry 0] getName}]
}
log "Leaf drivers: [llength $slow] tree buffers sized up to $::env(CLOCK_LEAF_SLEW) ns"
set blocked [blocked_pins [trunk_clock_nets]]
if {[llength $blocked]} {
    error "[llength $blocked] pins on clock nets above the leaf level lack a free Metal4 track after leaf sizing"
}
check_placement -verbose
check_padding "leaf driver sizing"
close $report_file
write_db $::env(PNR_DIR)/5_1_leaf.odb
