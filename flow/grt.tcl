# Global route of sic

set grt_input 5_1_leaf.odb
set grt_report 5_1_grt.rpt
source [file join [file dirname [info script]] grt_setup.tcl]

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
# Capacitance is repaired with a margin: the SRAM output nets that global
# route estimated at their 0.06 pF limit measured up to 0.09 pF on the routed
# database's extraction.
# The scan enable nets are freed for repair_design, which skips a constant
# net, so that they meet the slew limit in shift mode.
set started [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -cap_margin $::env(GRT_CAP_MARGIN)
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

# Size leaf drivers on the repaired routes
# The repairs move and add cells, and can send a leaf net round a crowded
# channel that the leaf stage's routes did not take. No resizer repair follows
# in this session, so a resized cell's parasitics stop nothing here.
source $::env(RULES_DIR)/padding.tcl
source [file join [file dirname [info script]] leaf_drivers.tcl]
estimate_parasitics -global_routing
set slow [slow_leaf_drivers $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_LEAF_CELLS)]
if {[llength $slow]} {
    global_route -start_incremental
    size_leaf_drivers $slow "Leaf driver"
    relock_trunk_cells $::trunk_states
    set sized_overflow [route_overflow -end_incremental]
    if {$sized_overflow > 0} {
        log "Incremental route: overflow $sized_overflow"
    }
    incr overflow $sized_overflow
}
log "Leaf drivers after repair: [llength $slow] tree buffers sized up to $::env(CLOCK_LEAF_SLEW) ns"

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
