# Detailed route of sic

foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_db $::env(PNR_DIR)/5_2_clock.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
source [file join [file dirname [info script]] padding.tcl]
pad_cells
source [file join [file dirname [info script]] drt.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] antenna_buffers.tcl]
set trunk [trunk_clock_nets]
set trunk_states [trunk_cell_states $trunk]
if {![grt::have_routes]} {
    error "the database holds no global route"
}

# Route the other nets round the clock nets
# The clock nets that the clock pass routed are held as special nets, which
# the router keeps (see clock_nets.tcl). Those it left unrouted route here.
set held [hold_trunk_nets $trunk]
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

# Buffer the SRAM pins that diodes left over the ratio
# Rows stop MACRO_HALO short of an SRAM, so a diode lands away from the Metal2
# that the router brings to a pin on the SRAM's edge, and the router may join
# the two only through Metal3. A buffer beyond the halo, in line with the pin,
# drives the pin alone, and its output's diffusion then joins the pin's Metal2.
# The trunk nets are released for the global route of the changed nets, as in
# the repair stage, and held again for the detailed route.
if {$nets > 0} {
    set pins [violated_macro_pins $::env(PNR_DIR)/5_2_route_antennas.rpt]
    if {[llength $pins]} {
        release_trunk_nets $held
        global_route -start_incremental
        set buffers [buffer_macro_pins $pins $::env(ANTENNA_BUFFER)]
        relock_trunk_cells $trunk_states
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getName] ni $buffers && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        global_route -end_incremental
        set held [hold_trunk_nets $trunk]
        set violations [route "after antenna buffers" 5_2_route_drc.rpt]
        set nets [count_antennas $::env(PNR_DIR)/5_2_route_antennas.rpt]
    }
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
