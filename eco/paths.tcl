# Slack of the ECO's changed registers

package require json

set corner $::env(PATHS_CORNER)
set libraries [dict create slow LIB_SLOW fast LIB_FAST]
foreach lib $::env([dict get $libraries $corner]) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_case_analysis 0 [get_ports scan_en]

# Extracted parasitics if given, else estimates from the global route
if {$::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
    set source "extracted ([file tail $::env(PATHS_SPEF)])"
} else {
    source [file join [file dirname [info script]] .. flow wire_rc.tcl]
    estimate_parasitics -global_routing
    set source "global route estimate"
}

# Report each data input that the edit list changed or added
set stream [open $::env(PATHS_EDITS)]
set edits [json::json2dict [read $stream]]
close $stream
set pins {}
foreach register [dict get $edits registers] {
    lappend pins [dict get $register name]/D
}
foreach rewire [dict get $edits rewire] {
    lappend pins [dict get $rewire inst]/[dict get $rewire pin]
}
set kind [expr {$corner eq "slow" ? "max" : "min"}]
puts [format "paths: %s corner, %s, %s" $corner $kind $source]
foreach pin $pins {
    set path [find_timing_paths -path_delay $kind -to [get_pins $pin] -group_path_count 1]
    if {[llength $path] == 0} {
        error "no timed path to $pin"
    }
    set start [get_full_name [get_property [lindex $path 0] startpoint]]
    puts [format "paths: %-40s %8.3f ns from %s" $pin [get_property [lindex $path 0] slack] $start]
}
