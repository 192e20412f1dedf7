# Placement of sic

read_db $::env(PNR_DIR)/3_pdn.odb
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
source [file join [file dirname [info script]] checks.tcl]

set started [clock seconds]
proc step_done {name} {
    global started
    puts [format "place: %s done at %d s" $name [expr {[clock seconds] - $started}]]
}

# Read the functional constraints
read_constraints $::env(SDC_FUNC)

# Estimate wires
source [file join [file dirname [info script]] wire_rc.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pad the listed cells before any placement
source $::env(RULES_DIR)/padding.tcl
set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites

# Place roughly by wire length, to order the scan chains
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3
step_done "first global placement"

# Stitch the scan chains by location
source [file join [file dirname [info script]] stitch.tcl]
step_done "scan stitching"

# Place globally, driven by timing and congestion
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
step_done "global placement"

# Share tie cells between neighbouring loads
source [file join [file dirname [info script]] ties.tcl]
foreach tie [list $::env(SYNTH_TIEHI) $::env(SYNTH_TIELO)] {
    share_ties {*}$tie $::env(TIE_MAX_LOADS) $::env(TIE_DISTANCE)
}
step_done "tie sharing"

# Buffer the ports, then repair slew, capacitance and fanout
# The functional constraints hold scan_en at 0, and both commands skip a
# constant net. Free it for them, so that its tree to every scan flip-flop
# is buffered for shift mode, and hold it again for the reports.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
step_done "repair_design"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
step_done "detailed placement"

# Connect the new cells to the supplies
global_connect
check_supplies
check_macros
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner
# Clocks are still ideal, so these figures carry no clock skew. The
# constraints bring the derates and uncertainties, and scan_en is held at 0.
estimate_parasitics -placement
set report $::env(PNR_DIR)/4_place.rpt
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup_slack [sta::worst_slack -max]
puts [format "Placement at the slow corner: WNS %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" \
    $setup_slack [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts [format "Setup target at placement: -0.43 ns, %s" [expr {$setup_slack >= -0.43 ? "met" : "missed"}]]
puts "Worst paths in $report"

write_db $::env(PNR_DIR)/4_place.odb

# Draw the cells and macros without the grid
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PNR_DIR)/place.png
step_done "reports"
