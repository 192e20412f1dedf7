# Checks on a stage's database

read_db $::env(CHECK_DB)
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
source [file join [file dirname [info script]] checks.tcl]

# Check one mode
puts "Checking [file tail $::env(CHECK_DB)] with [file tail $::env(CHECK_SDC)]"
read_constraints $::env(CHECK_SDC)
check_macros
check_supplies
