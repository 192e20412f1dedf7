# Power estimate of a placed database

foreach lib $::env(LIB_TYP) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set_thread_count $::env(THREADS)

# Read the functional constraints with the tree's propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Estimate wires from placement
# The wire values are the slow corner's, so switching power on signal wires
# reads about a tenth high against the typical corner.
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
estimate_parasitics -placement

# Annotate the workload's activity
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Report the total and each instance
set report [open $::env(POWER_DIR)/power.rpt w]
puts $report "Power estimate of $::env(POWER_DB), typical corner, workload activity, placement parasitics"
close $report
report_power -digits 4 >> $::env(POWER_DIR)/power.rpt

set table [open $::env(POWER_DIR)/instances.tsv w]
puts $table "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    set figures [lmap watts [sta::instance_power $inst $scene] {format %.6f [expr {$watts * 1e3}]}]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$figures] \t]
}
close $table
puts "power estimate: [llength [get_cells *]] instances in $::env(POWER_DIR)/instances.tsv"
