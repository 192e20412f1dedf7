# Global route of sic

define_corners slow fast
foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(PNR_DIR)/4_cts.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report $::env(PNR_DIR)/5_1_grt.rpt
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

set started [clock seconds]
set overflow [route_overflow [list -allow_congestion \
    -congestion_report_file $::env(PNR_DIR)/5_1_grt_congestion.rpt]]
log "Global route: overflow $overflow after [expr {[clock seconds] - $started}] s"
if {$overflow > 0} {
    close $report_file
    write_db $::env(PNR_DIR)/5_1_grt_overflow.odb
    error "global route left an overflow of $overflow: see 5_1_grt_overflow.odb"
}
log_slack "Global route"

# Repair slew, capacitance and timing on the routed wires
# Nets that must detour around an SRAM are much longer here than placement
# estimated. Legalizing the repairs moves cells and reroutes their nets, so
# the repair runs again on what that leaves.
# The scan enable nets are freed for repair_design, which skips a constant
# net, so that they meet the slew limit in shift mode.
set started [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports scan_en]
incr overflow [legalize]
log_slack "After repair_design"
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(GRT_SETUP_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
    incr overflow [legalize]
    log_slack "After timing repair round $round"
}
log "Repair at global route: [expr {[clock seconds] - $started}] s"

# Repair antennas
# The repair routes the nets it changes again. Any overflow that this leaves
# is reported in its log.
set started [clock seconds]
utl::teeStringBegin
repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
set repair_log [utl::teeStringEnd]
if {[regexp -nocase -line {^.*overflow.*$} $repair_log line]} {
    log "Antenna repair: $line"
    incr overflow
}
incr overflow [legalize]
check_placement -verbose
check_padding "global route"
utl::teeStringBegin
check_antennas -report_file $::env(PNR_DIR)/5_1_grt_antennas.rpt
set antenna_log [utl::teeStringEnd]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
    }
}
log "Antenna repair: $diodes diodes after [expr {[clock seconds] - $started}] s"
if {![regexp -line {Found (\d+) net violations} $antenna_log line nets]} {
    error "no count in the antenna check"
}
log "Antenna check at global route: $nets nets over the ratio"
global_connect

# Pin columns
# The tree cells stay where the tree stage put them, locked, but a diode or
# a resized cell on a clock net above the leaf level can still sit with its
# pin under a reserved Metal4 track.
set blocked [blocked_pins [trunk_clock_nets]]
log "Pin columns: [llength $blocked] pins on clock nets above the leaf level without a free Metal4 track,\
    [llength [blocked_pins [trunk_clock_nets] 1]] without one that fits a double-width net's rule"
if {[llength $blocked]} {
    close $report_file
    write_db $::env(PNR_DIR)/5_1_grt_failed.odb
    error "pins without a free Metal4 track: [lmap iterm [lrange $blocked 0 9] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}], see 5_1_grt_failed.odb"
}

# Timing with global-route parasitics
log_slack "Global route, final"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
close $report_file

# Keep the overflow for the detailed route, and stop on any
odb::dbIntProperty_create $block global_route_overflow $overflow
write_db $::env(PNR_DIR)/5_1_grt.odb
if {$overflow > 0} {
    file rename -force $::env(PNR_DIR)/5_1_grt.odb $::env(PNR_DIR)/5_1_grt_overflow.odb
    error "global route left an overflow of $overflow: see $::env(PNR_DIR)/5_1_grt_overflow.odb"
}
