# Leaf clock drivers of sic
# The tree stage sizes leaf buffers on placement estimates, but global route
# can detour a leaf net round an SRAM or a crowded region to several times its
# length. This session first mends the leaf nets that the tree builder laid
# across a macro: loads on the far side of a macro from their driver get a
# copy of the driver on the same input net, and a driver on the far side of a
# macro from all its loads moves to them. It then routes the database, and
# each tree buffer whose loads see more than CLOCK_LEAF_SLEW at the slow
# corner takes the first stronger cell of CLOCK_LEAF_CELLS that brings them
# within it, or the strongest. New, moved and resized cells take the nearest
# sites where their pins keep their Metal4 columns. A resized or moved cell
# changes the routes of its neighbours, so routing and sizing repeat, up to
# CLOCK_LEAF_ROUNDS routes, until no driver is left to size. The global route
# stage starts from this database in a session of its own, since the repairs
# there stop on the parasitics that a resized cell leaves (EST-0104).

set grt_input 4_cts.odb
set grt_report 5_1_leaf.rpt
source [file join [file dirname [info script]] grt_setup.tcl]
source $::env(RULES_DIR)/padding.tcl
source [file join [file dirname [info script]] leaf_drivers.tcl]

proc micron {dbu} {
    return [format %.1f [ord::dbu_to_microns $dbu]]
}

# Loads beyond a macro from their driver
set copies {}
foreach entry [leaf_nets_split_by_macros $::env(CLOCK_LEAF_DETOUR)] {
    lassign $entry driver macro far x y orient
    set name clock_split_far_[llength $copies]
    set inst [odb::dbInst_create $block [$driver getMaster] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect [[$driver findITerm A] getNet]
    [$inst findITerm X] connect $net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $net
    }
    lappend copies $name
    log "Leaf driver [$driver getName]: [llength $far] loads across $macro, driven by $name at ([micron $x], [micron $y])"
}
global_connect
log "Leaf drivers: [llength $copies] copies for loads across a macro"

# Leaf drivers beyond a macro from their loads
set across [leaf_drivers_across_macros]
foreach entry $across {
    lassign $entry inst macro span x y orient
    lassign [$inst getLocation] x0 y0
    lassign $span lx1 ly1 lx2 ly2
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    log "Leaf driver [$inst getName]: across $macro from its loads in ([micron $lx1], [micron $ly1]) to ([micron $lx2], [micron $ly2]), moved from ([micron $x0], [micron $y0]) to ([micron $x], [micron $y])"
}
log "Leaf drivers: [llength $across] moved to their loads across a macro"
set placed [concat $copies [lmap entry $across {[lindex $entry 0] getName}]]
if {[llength $placed]} {
    place_pin_columns [trunk_clock_nets] $padded_cells $padding_sites $::env(TRUNK_PIN_REACH) $placed
}

# Size leaf drivers on routed estimates
set sized 0
for {set round 1} {$round <= $::env(CLOCK_LEAF_ROUNDS)} {incr round} {
    set overflow [route_overflow [list -allow_congestion]]
    log "Round $round, global route: overflow $overflow"
    estimate_parasitics -global_routing
    set slow [slow_leaf_drivers $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_LEAF_CELLS)]
    if {[llength $slow] == 0} {
        break
    }
    if {$round == $::env(CLOCK_LEAF_ROUNDS)} {
        foreach entry $slow {
            lassign $entry inst net
            log [format "Leaf driver %s: %s, %.3f ns at its loads on %s, left to the last round" [$inst getName] \
                [[$inst getMaster] getName] [load_slew $net] [$net getName]]
        }
        break
    }
    size_leaf_drivers $slow "Round $round, leaf driver"
    incr sized [llength $slow]
    # Placement estimates until the next route, since the moved cells' routes are gone
    estimate_parasitics -placement
}
log "Leaf drivers: $sized tree buffers sized up to $::env(CLOCK_LEAF_SLEW) ns"

# Clock nets still over the bound at the strongest cell
# slow_leaf_drivers takes drivers of every cell of its list but the last.
foreach entry [slow_leaf_drivers $::env(CLOCK_LEAF_SLEW) [list [lindex $::env(CLOCK_LEAF_CELLS) end] {}]] {
    lassign $entry driver net
    log [format "Tree driver %s: %s, %.3f ns at its loads on %s, over the bound" [$driver getName] \
        [[$driver getMaster] getName] [load_slew $net] [$net getName]]
}

set blocked [blocked_pins [trunk_clock_nets]]
if {[llength $blocked]} {
    error "[llength $blocked] pins on clock nets above the leaf level lack a free Metal4 track after leaf sizing"
}
check_placement -verbose
check_padding "leaf driver sizing"
close $report_file
write_db $::env(PNR_DIR)/5_1_leaf.odb
