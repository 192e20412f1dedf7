# Detailed route of sic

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

proc count_violations {file} {
    if {![file exists $file]} {
        error "the router wrote no violation report"
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

proc route {pass name args} {
    set started [clock seconds]
    set violations $::env(PNR_DIR)/$name
    file delete $violations
    detailed_route -output_drc $violations -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 {*}$args
    set count [count_violations $violations]
    puts "Detailed route, $pass: $count violations after [expr {[clock seconds] - $started}] s"
    return $count
}

# Clock pass
# The clock nets above the leaf level route first and alone, on the clock
# layers only, so that every pin climbs to Metal4 by a straight via stack.
# The tree stage placed their pins under free Metal4 tracks. The other nets'
# guides are off for this pass.
source [file join [file dirname [info script]] clock_nets.tcl]
set trunk [trunk_clock_nets]
set trunk_states [trunk_cell_states $trunk]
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
# with the other nets, on every layer. The conformance report counts what
# they put below Metal4.
set stream [open $::env(PNR_DIR)/5_2_route_clock_drc.rpt]
set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
close $stream
set hold_nets {}
set unheld 0
foreach net $trunk {
    if {"net:[$net getName]" in $names} {
        odb::dbWire_destroy [$net getWire]
        puts "Clock pass: [$net getName] left with a violation, routed with the other nets"
        incr unheld
    } else {
        lappend hold_nets $net
    }
}
if {$violations && $unheld == 0} {
    error "the clock pass left $violations violations on no clock net above the leaf level, see 5_2_route_clock_drc.rpt"
}
puts "Clock pass: $violations violations, [llength $hold_nets] nets held, $unheld routed with the other nets"

# Route the other nets round the clock nets
# The clock nets are held as special nets, which the router keeps (see
# clock_nets.tcl).
set held [hold_trunk_nets $hold_nets]
put_guides $taken
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set violations [route "first pass" 5_2_route_drc.rpt]

# Repair antennas the router left, and route again
# Each round reroutes the nets that it touched, which can break the rule on
# another net, so the rounds go on until none is left or three have run.
proc count_antennas {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set antenna_log [utl::teeStringEnd]
    if {![regexp -line {Found (\d+) net violations} $antenna_log line nets]} {
        error "no count in the antenna check"
    }
    return $nets
}

set nets [count_antennas $::env(PNR_DIR)/5_2_route_antennas.rpt]
for {set round 1} {$nets > 0 && $round <= 3} {incr round} {
    puts "Antenna check after routing: $nets nets over the ratio, repair round $round"
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)

    # Legalize the new diodes alone
    # A diode can land where the placement checks refuse it. Every other cell
    # is locked, so that no routed cell moves, and tree cells that the repair
    # unlocked go back as they were.
    relock_trunk_cells $trunk_states
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set violations [route "after antenna repair round $round" 5_2_route_drc.rpt]
    set nets [count_antennas $::env(PNR_DIR)/5_2_route_antennas.rpt]
}

release_trunk_nets $held
set nets [count_antennas $::env(PNR_DIR)/5_2_route_antennas.rpt]

# Clock layers above the leaves
# Report the wire on each layer for the clock nets above the leaf level.
set lengths [dict create]
set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $starts} {
            set last {}
        } elseif {$opcode in $points} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {}} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths [[$decoder getLayer] getName] $length
            }
            set last $point
        }
    }
}
dict for {layer length} $lengths {
    puts [format "Clock wire above the leaf level on %s: %.0f um" $layer [ord::dbu_to_microns $length]]
}

puts "Detailed route: $violations violations, $nets antenna nets"
if {[catch {check_placement -verbose; check_padding "detailed route"} message]} {
    write_db $::env(PNR_DIR)/5_2_route_failed.odb
    error "placement check after routing: $message, see 5_2_route_failed.odb"
}
if {$violations || $nets} {
    write_db $::env(PNR_DIR)/5_2_route_failed.odb
    error "detailed route left $violations violations and $nets antenna nets, see 5_2_route_failed.odb"
}
write_db $::env(PNR_DIR)/5_2_route.odb
