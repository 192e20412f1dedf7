# Clock pass of sic

read_db $::env(PNR_DIR)/5_1_grt.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
source [file join [file dirname [info script]] padding.tcl]
pad_cells

# Stop unless global route finished without overflow
set overflow [odb::dbIntProperty_find $block global_route_overflow]
if {$overflow eq "NULL"} {
    error "the global route left no overflow count in the database"
}
if {[$overflow getValue] != 0} {
    error "the global route left an overflow of [$overflow getValue]"
}
if {![grt::have_routes]} {
    error "the database holds no global route"
}

source [file join [file dirname [info script]] drt.tcl]

# Clock pass
# The clock nets above the leaf level route first and alone, on the clock
# layers only, so that every pin climbs to Metal4 by a straight via stack.
# The tree stage placed their pins under free Metal4 tracks. The other nets'
# guides are off for this pass. The other nets route in a session of their
# own: the router keeps its view of the design between runs in one session
# and would not see the nets held.
source [file join [file dirname [info script]] clock_nets.tcl]
set trunk [trunk_clock_nets]
set blocked [blocked_pins $trunk]
if {[llength $blocked]} {
    error "[llength $blocked] pins on clock nets above the leaf level lack a free Metal4 track"
}
set keep [dict create]
foreach net $trunk {
    dict set keep [$net getName] 1
}
set taken [take_guides $keep]
set_routing_layers -signal $::env(CLOCK_LAYERS) -clock $::env(CLOCK_LAYERS)
set violations [route "clock pass, [llength $trunk] nets" 5_2_route_clock_drc.rpt]

# Nets that the clock pass left with a violation lose their wire and route
# again alone, in a session of its own (route_clock_retry.tcl).
set names [violation_nets 5_2_route_clock_drc.rpt]
set hold_nets {}
set unheld 0
foreach net $trunk {
    if {"net:[$net getName]" in $names} {
        odb::dbWire_destroy [$net getWire]
        puts "Clock pass: [$net getName] left with a violation, routed again"
        incr unheld
    } else {
        lappend hold_nets $net
    }
}
if {$violations && $unheld == 0} {
    error "the clock pass left $violations violations on no clock net above the leaf level, see 5_2_route_clock_drc.rpt"
}
puts "Clock pass: $violations violations, [llength $hold_nets] nets held, $unheld routed again"

put_guides $taken
write_db $::env(PNR_DIR)/5_2_clock_pass.odb
