# Clock retry of sic

read_db $::env(PNR_DIR)/5_2_clock_pass.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
source [file join [file dirname [info script]] padding.tcl]
pad_cells
source [file join [file dirname [info script]] drt.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

# Nets that the clock pass left unrouted
# The clock pass routes every trunk net, and takes the wire off those it
# left with a violation.
set trunk [trunk_clock_nets]
set retry {}
foreach net $trunk {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        lappend retry $net
    }
}

# Route them again, alone and at the default width
# A double-width wire fits only on the Metal4 tracks midway between two
# reserved ones, and the router can take a pin's access point one track
# beside that. At the default width the net still keeps to the clock layers.
# The nets routed in the clock pass are held (see clock_nets.tcl), and the
# other nets' guides are off. Nets that this pass also leaves with a
# violation get their double-width rule back and route with the other nets,
# on every layer. The conformance report counts what they put below Metal4.
if {[llength $retry]} {
    set rules [dict create]
    foreach net $retry {
        dict set rules [$net getName] [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
    set held [hold_trunk_nets $trunk]
    set taken [take_guides $rules]
    set_routing_layers -signal $::env(CLOCK_LAYERS) -clock $::env(CLOCK_LAYERS)
    set violations [route "clock retry, [llength $retry] nets" 5_2_route_clock_retry_drc.rpt]
    release_trunk_nets $held
    put_guides $taken
    set names [violation_nets 5_2_route_clock_retry_drc.rpt]
    set unheld 0
    foreach net $retry {
        if {"net:[$net getName]" in $names || [$net getWire] eq "NULL"} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net setNonDefaultRule [dict get $rules [$net getName]]
            puts "Clock retry: [$net getName] left with a violation, routed with the other nets"
            incr unheld
        } else {
            puts "Clock retry: [$net getName] routed at the default width"
        }
    }
    if {$violations && $unheld == 0} {
        error "the clock retry left $violations violations on no net that it routed, see 5_2_route_clock_retry_drc.rpt"
    }
    puts "Clock retry: $violations violations, [expr {[llength $retry] - $unheld}] of [llength $retry] nets held"
} else {
    puts "Clock retry: no net to route"
}
write_db $::env(PNR_DIR)/5_2_clock.odb
