# Global route session of sic
# The calling script sets grt_input (database) and grt_report (file name).

define_corners slow fast
foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(PNR_DIR)/$grt_input
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report $::env(PNR_DIR)/$grt_report
set report_file [open $report w]

proc log {text} {
    global report_file
    puts $text
    puts $report_file $text
}

# Read the constraints with the tree built
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\]} $sdc_log]} {
    error "the constraints in $::env(SDC_FUNC) name objects that do not exist"
}
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use $::env(ROUTE_DONT_USE)
source [file join [file dirname [info script]] padding.tcl]
pad_cells

# Check the track grid and the reserved tracks
# Tracks must lie on the 0.48 um x and 0.42 um y pitch from the die origin on
# Metal1 to Metal5, and the obstructions over the reserved tracks must still
# be in the database.
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {$grid eq "NULL"} {
        error "$name has no tracks"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    if {[lindex $xs 1] - [lindex $xs 0] != [ord::microns_to_dbu 0.48] || [lindex $xs 0] % [ord::microns_to_dbu 0.48] ||
        [lindex $ys 1] - [lindex $ys 0] != [ord::microns_to_dbu 0.42] || [lindex $ys 0] % [ord::microns_to_dbu 0.42]} {
        error "$name tracks are off the 0.48 x 0.42 um grid from the die origin"
    }
}
set reserved [dict create Metal4 0 Metal5 0]
foreach obstruction [$block getObstructions] {
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    if {[dict exists $reserved $layer]} {
        dict incr reserved $layer
    }
}
dict for {layer count} $reserved {
    if {$count == 0} {
        error "no reserved-track obstruction on $layer"
    }
}
log "Reserved-track obstructions: [dict get $reserved Metal4] on Metal4, [dict get $reserved Metal5] on Metal5"

# Routing layers and capacity
# Clock nets above the leaves route on the clock layers only. Lower layers
# keep more of their tracks free for the detailed router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# Route and count the overflow
# Congestion is allowed here only so that the report and database can be
# written. An incremental route reports its layers without a total, so the
# layers are added up.
proc route_overflow {arguments} {
    utl::teeStringBegin
    global_route {*}$arguments -verbose
    set text [utl::teeStringEnd]
    set layers [regexp -all -inline -line {^Metal\d\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+} $text]
    if {$layers eq {}} {
        error "no congestion report from global_route $arguments"
    }
    set overflow 0
    foreach line $layers {
        incr overflow [string trim [lindex [split $line /] end]]
    }
    return $overflow
}

proc log_slack {stage} {
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        log [format "%s, %s corner: WNS %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner]]
    }
}

# Legalize what a step moved and route the nets it touched
# Tree cells that a repair unlocked go back first (see clock_nets.tcl).
source [file join [file dirname [info script]] clock_nets.tcl]
set trunk_states [trunk_cell_states [trunk_clock_nets]]
proc legalize {} {
    global_route -start_incremental
    relock_trunk_cells $::trunk_states
    detailed_placement
    set overflow [route_overflow -end_incremental]
    if {$overflow > 0} {
        log "Incremental route: overflow $overflow"
    }
    return $overflow
}

