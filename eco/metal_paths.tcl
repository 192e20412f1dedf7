# Slack at the metal fix's endpoints

set corner $::env(PATHS_CORNER)
set libraries [dict create slow LIB_SLOW fast LIB_FAST]
foreach lib $::env([dict get $libraries $corner]) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(PATHS_SPEF)

# Report the status bit's input, the new path and the paths through the
# changed nets
# Before the fix the spare mux's output is unconnected, so neither it nor
# rb_release has a path to the status bit. Any other missing path stops the
# report.
set kind [expr {$corner eq "slow" ? "max" : "min"}]
puts [format "paths: %s corner, %s, %s" $corner $kind [file tail $::env(PATHS_SPEF)]]
set status_d [get_pins {u_regs.status[0]$_DFF_PN0_/D}]
set release_clock [get_pins {u_regs.rb_release$_DFF_PN0_/CLK}]
set checks [list \
    {to status[0]/D} [list -to $status_d] \
    {rb_release to status[0]/D} [list -from $release_clock -to $status_d] \
    {through rb_release} [list -through [get_pins {u_regs.rb_release$_DFF_PN0_/Q}]] \
    {through _57702_/Y} [list -through [get_pins _57702_/Y]] \
    {through spare_c07_mux2_0/X} [list -through [get_pins spare_c07_mux2_0/X]]]
foreach {label arguments} $checks {
    set path [find_timing_paths -path_delay $kind {*}$arguments -group_path_count 1]
    if {[llength $path] == 0} {
        if {$label in {{rb_release to status[0]/D} {through spare_c07_mux2_0/X}}
            && [[[[ord::get_db_block] findInst spare_c07_mux2_0] findITerm X] getNet] eq "NULL"} {
            puts [format "paths: %-30s no timed path, spare unused" $label]
            continue
        }
        error "no timed path for $label"
    }
    set path [lindex $path 0]
    puts [format "paths: %-30s %8.3f ns, %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
