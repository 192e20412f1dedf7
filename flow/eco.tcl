# Timing ECO of sic

define_corners slow fast
foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(PNR_DIR)/5_2_route.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report $::env(PNR_DIR)/5_3_eco.rpt
file delete $report

proc log {text} {
    puts $text
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

# Run a command and keep its own lines in the report
proc logged {args} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $args} message options]
    set text [utl::teeStringEnd]
    set channel [open $::report a]
    puts -nonewline $channel $text
    close $channel
    if {$failed} {
        return -options $options $message
    }
    return $text
}

# Stop unless the design is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "the database holds no detailed route"
}
if {![grt::have_routes]} {
    error "the database holds no global route"
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set ::flow_dir [file dirname [info script]]
source $::flow_dir/wire_rc.tcl
source $::flow_dir/clock_nets.tcl
set trunk_states [trunk_cell_states [trunk_clock_nets]]
set_dont_use $::env(ROUTE_DONT_USE)

# Route as the global route stage did
# Clock nets above the leaves stay on the clock layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# Pad the listed cells again
# Padding lives in the session, not in the database.
source $::env(RULES_DIR)/padding.tcl
set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites
set stream [open $::env(RULES_DIR)/padded_cells.txt]
set listed_masters [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
close $stream
if {[llength $listed_masters] == 0} {
    error "no cell listed in $::env(RULES_DIR)/padded_cells.txt"
}

# Take out fill before any cell moves
remove_fillers

# Extract once and read each corner
# The kit's rules are nominal. The slow and fast corners scale every
# capacitance by 1.12 and 0.88 through the SPEF unit, as sign-off does.
# Extraction runs in a session of its own on a copy of the database. Wires
# that the extractor has ordered read back into the detailed router as
# diagonals (DRT-1010) wherever it must rip them up.
proc extract_corners {} {
    set copy $::env(PNR_DIR)/5_3_eco_extract.odb
    set nominal $::env(PNR_DIR)/5_3_eco_nominal.spef
    file delete $nominal
    write_db $copy
    exec -ignorestderr env ECO_EXTRACT_DB=$copy ECO_EXTRACT_SPEF=$nominal openroad -exit -no_init \
        -log $::env(PNR_DIR)/5_3_eco_extract.log $::flow_dir/eco_extract.tcl
    file delete $copy
    set stream [open $nominal]
    set text [read $stream]
    close $stream
    file delete $nominal
    set unit_line "*C_UNIT 1 PF"
    set start [string first $unit_line $text]
    if {$start < 0 || $start > 4000 || ![regexp -line {^\*D_NET } $text]} {
        error "no capacitance unit or no nets in the extracted parasitics"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef $::env(PNR_DIR)/5_3_eco_$corner.spef
        set stream [open $spef w]
        puts -nonewline $stream [string replace $text $start [expr {$start + [string length $unit_line] - 1}] \
            "*C_UNIT $scale PF"]
        close $stream
        read_spef -corner $corner $spef
    }
}

# Pins over the slew, capacitance and fanout limits, by kind
proc violating_pins {} {
    set file $::env(PNR_DIR)/5_3_eco_checks.rpt
    file delete $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set pins [dict create slew {} capacitance {} fanout {}]
    set kind {}
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
            continue
        }
        if {[string trim $line] eq "" || [regexp {^Pin\s+Limit|^-+$|^\[(INFO|WARNING) } $line]} {
            continue
        }
        if {$kind eq {} || ![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
            error "unparsed line in the check report: $line"
        }
        dict lappend pins $kind $pin
    }
    set channel [open $::report a]
    puts -nonewline $channel $text
    close $channel
    return $pins
}

# Instance terminal of a pin name
# Names with brackets are looked up escaped as well.
proc pin_iterm {pin} {
    global block
    set split [string last / $pin]
    if {$split < 0} {
        return NULL
    }
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

# Count the slew, capacitance and fanout violators
# Fanout on the clock tree is counted apart, since only the tree stage can
# change it.
proc count_violators {} {
    set pins [violating_pins]
    set counts [dict create slew [llength [dict get $pins slew]] \
        capacitance [llength [dict get $pins capacitance]] fanout 0 clock_fanout 0]
    foreach pin [dict get $pins fanout] {
        set iterm [pin_iterm $pin]
        if {$iterm eq "NULL"} {
            error "no instance for the fanout violator $pin"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict incr counts clock_fanout
        } else {
            dict incr counts fanout
        }
    }
    return $counts
}

# Mend the slew misses that repair_design leaves
# repair_design buffers a net along its Steiner tree. A net that the router
# takes round an SRAM row is far longer than that tree, so the extracted load
# of its driver stays over the limit while the estimate reads clean. The
# driver of each such pin is resized to the next stronger cell of its family;
# where there is none, a buffer beside the driver takes over the routed wire.
# Clock nets and ports are left to the tree stage and are only logged.
# Capacitance misses are mended alike: on release 1.6's routed database
# repair_design left SRAM output nets over their limit, and an SRAM has no
# stronger cell.
proc mend_slew {} {
    global block
    set db [ord::get_db]
    set dont_use [split $::env(ROUTE_DONT_USE)]
    set drivers [dict create]
    set violators [violating_pins]
    foreach pin [concat [dict get $violators slew] [dict get $violators capacitance]] {
        set iterm [pin_iterm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            log "Limit miss at $pin: not a signal pin of an instance, left"
            continue
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            log "Limit miss at $pin: net [$net getName] has no instance driver, left"
            continue
        }
        dict set drivers [$net getName] $driver
    }
    set mended 0
    dict for {name driver} $drivers {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set stronger {}
        if {[regexp {^(.*_)(\d+)$} $master -> stem size]} {
            set best 0
            foreach lib [$db getLibs] {
                foreach candidate [$lib getMasters] {
                    set candidate_name [$candidate getName]
                    if {[regexp "^[string map {. \\.} $stem](\\d+)\$" $candidate_name -> drive] &&
                        $drive > $size && ($best == 0 || $drive < $best) && $candidate_name ni $dont_use} {
                        set best $drive
                        set stronger $candidate_name
                    }
                }
            }
        }
        if {$stronger ne {}} {
            logged replace_cell [$inst getName] $stronger
            log "Limit miss on net $name: driver [$inst getName] resized from $master to $stronger"
        } else {
            lassign [$driver getAvgXY] found x y
            if {!$found} {
                error "no position for the driver pin of net $name"
            }
            set units [$block getDbUnitsPerMicron]
            set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
            set pattern [string map {[ \\[ ] \\]} [$inst getName]/[[$driver getMTerm] getName]]
            logged insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets -of_objects \
                [get_pins $pattern]] -location $location \
                -buffer_name eco_slew -net_name eco_slew_net
            set buffer {}
            foreach iterm [[$block findNet $name] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [[$iterm getInst] getName]
                }
            }
            log "Limit miss on net $name: $buffer ($::env(ECO_SLEW_BUFFER)) inserted beside its driver [$inst getName] ($master)"
        }
        incr mended
    }
    return $mended
}

# Extract, time and count
proc measure {label} {
    set started [clock seconds]
    extract_corners
    set figures [dict create]
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -scene $corner]
        set total [sta::total_negative_slack -max -scene $corner]
        set hold [sta::worst_slack -min -scene $corner]
        dict set figures $corner [list $setup $total $hold]
        log [format "%s, %s corner: WNS %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" $label $corner $setup $total $hold]
    }
    set counts [count_violators]
    dict for {kind count} $counts {
        dict set figures $kind $count
    }
    log [format "%s: %d slew, %d capacitance and %d fanout violators, %d clock buffers over the fanout limit (%d s)" \
        $label [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout] \
        [dict get $counts clock_fanout] [expr {[clock seconds] - $started}]]
    return $figures
}

proc electrical {figures} {
    return [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}]
}

proc setup_slack {figures} {
    return [expr {min([lindex [dict get $figures slow] 0], [lindex [dict get $figures fast] 0])}]
}

proc hold_slack {figures} {
    return [expr {min([lindex [dict get $figures slow] 2], [lindex [dict get $figures fast] 2])}]
}

# Listed cells without a free site on each side
# Fill may sit in that site. Every other cell counts as a neighbour.
proc unpadded_cells {} {
    global block listed_masters
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill_* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    }
    set unpadded {}
    foreach y [array names row_cells] {
        set cells [lsort -integer -index 0 $row_cells($y)]
        set count [llength $cells]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $cells $index] x1 x2 inst
            if {[[$inst getMaster] getName] ni $listed_masters} {
                continue
            }
            set left_gap [expr {$index > 0 ? $x1 - [lindex $cells $index-1 1] : $site_width}]
            set right_gap [expr {$index < $count - 1 ? [lindex $cells $index+1 0] - $x2 : $site_width}]
            if {$left_gap < $site_width || $right_gap < $site_width} {
                lappend unpadded [$inst getName]
            }
        }
    }
    return $unpadded
}

# Master, origin and orientation of every cell
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Pins of every signal net
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Pins and drivers of the clock nets
proc clock_nets {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set entry [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                append entry " [[[$iterm getInst] getMaster] getName]"
            }
            lappend pins $entry
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Legalize some cells with every other one locked
# Tree cells that a repair unlocked go back as they were.
proc legalize_only {movable} {
    relock_trunk_cells $::trunk_states
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {logged detailed_placement} message options]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        return -options $options $message
    }
}

# Global route of the changed nets, adding up the layers' overflow
proc end_incremental_route {} {
    set text [logged global_route -end_incremental -verbose]
    set layers [regexp -all -inline -line {^Metal\d\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+} $text]
    if {$layers eq {}} {
        error "no congestion report from the incremental global route"
    }
    set overflow 0
    foreach line $layers {
        incr overflow [string trim [lindex [split $line /] end]]
    }
    return $overflow
}

# Detailed route, counting the violations left
# The router can stop on a pin without an access point (DRT-1231) or on a
# diagonal it reads into its own wires (DRT-1010). The wires of the nets
# named are removed and the route is run again, from their guides.
proc route {pass args} {
    global block
    set started [clock seconds]
    set violations $::env(PNR_DIR)/5_3_eco_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        # Stop on a net that has neither wire nor guide
        set open 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getTermCount] < 2} {
                continue
            }
            if {[llength [$net getGuides]] == 0} {
                error "detailed route, $pass: net [$net getName] has neither wire nor guide"
            }
            incr open
        }
        log "Detailed route, $pass: $open nets to route"
        file delete $violations
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $violations -droute_end_iter $::env(DRT_END_ITERATION) \
            -verbose 1 {*}$args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set names {}
        foreach line [regexp -all -inline -line {^.*DRT-(?:1010|1231).*$} $text] {
            if {[regexp {on net (\S+)} $line -> name] && $name ni $names} {
                lappend names $name
            }
        }
        if {$attempt > 5 || [llength $names] == 0} {
            write_db $::env(PNR_DIR)/5_3_eco_failed.odb
            error "detailed route, $pass: $message, see 5_3_eco_failed.odb"
        }
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL"} {
                error "detailed route, $pass: no net $name to unroute"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        log "Detailed route, $pass: stopped with $message, [llength $names] nets unrouted, attempt [expr {$attempt + 1}]"
    }
    if {![file exists $violations]} {
        error "the router wrote no violation report"
    }
    set stream [open $violations]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    log "Detailed route, $pass: $count violations after [expr {[clock seconds] - $started}] s"
    return $count
}

proc antenna_nets {} {
    utl::teeStringBegin
    check_antennas -report_file $::env(PNR_DIR)/5_3_eco_antennas.rpt
    set text [utl::teeStringEnd]
    if {![regexp -line {Found (\d+) net violations} $text line nets]} {
        error "no count in the antenna check"
    }
    return $nets
}

# Figures of the routed database
set started [clock seconds]
set first [measure "Routed database"]
set last $first
set baseline [unpadded_cells]
log "Routed database: [llength $baseline] listed cells without a free site on each side"

# Clear the padding of listed cells that already lack their free sites
# Detailed placement checks the padding of every cell and would fail on
# these. They stay where they are, and only new misses stop the stage.
foreach name $baseline {
    dpl::set_padding_inst [$block findInst $name] 0 0
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    if {[setup_slack $last] >= 0 && [hold_slack $last] >= 0 && [electrical $last] == 0} {
        log "Nothing left to repair before round $round"
        break
    }
    set round_started [clock seconds]
    log "\nRound $round"
    set cells_before [cell_states]
    set pins_before [net_pins]
    set clocks_before [clock_nets]

    # Repair slew, capacitance and fanout, then setup, then hold
    # The scan enable is left free for the design repair, so that its nets
    # meet the slew limit too, and for hold, so that shift paths are held. New
    # and changed nets are estimated from placement, every other net keeps its
    # extracted parasitics.
    global_route -start_incremental
    est::set_parasitics_src placement
    unset_case_analysis [get_ports scan_en]
    logged repair_design
    set mended [mend_slew]
    log "Round $round: $mended nets mended for slew or capacitance after repair_design"
    set_case_analysis 0 [get_ports scan_en]

    # Keep the routed buffers. With the incremental global route open, the
    # setup repair stopped with GRT-0703 after undoing its own changes on
    # release 1.6's routed database, and did not stop with buffer removal off.
    logged repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
    unset_case_analysis [get_ports scan_en]
    logged repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set_case_analysis 0 [get_ports scan_en]

    # Stop if a repair reached the clock tree
    set clocks_after [clock_nets]
    set touched 0
    dict for {name pins} $clocks_before {
        if {![dict exists $clocks_after $name] || [dict get $clocks_after $name] ne $pins} {
            incr touched
            log "Clock net $name changed in repair"
        }
    }
    if {$touched} {
        error "repair changed $touched clock nets"
    }

    # Legalize new and resized cells only
    set movable [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            dict set movable $name 1
        }
    }
    log "Round $round: [dict size $movable] new or resized cells to legalize"
    legalize_only $movable
    if {[catch {logged check_placement -verbose} message]} {
        write_db $::env(PNR_DIR)/5_3_eco_failed.odb
        error "placement check after repair: $message, see 5_3_eco_failed.odb"
    }
    global_connect

    # Stop on a listed cell that the repair left without its sites
    set unpadded [unpadded_cells]
    set added {}
    foreach name $unpadded {
        if {$name ni $baseline} {
            lappend added $name
        }
    }
    log "Round $round: [llength $unpadded] listed cells without a free site on each side, [llength $added] of them new"
    if {[llength $added]} {
        write_db $::env(PNR_DIR)/5_3_eco_failed.odb
        error "[llength $added] listed cells lost their free sites, first [lindex $added 0], see 5_3_eco_failed.odb"
    }

    # Unroute each net whose pins changed or moved
    set cells_after [cell_states]
    set pins_after [net_pins]
    set dirty [dict create]
    dict for {name state} $cells_after {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set dirty [$net getName] 1
            }
        }
    }
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set dirty $name 1
        }
    }
    set unrouted 0
    set clock_dirty 0
    foreach name [dict keys $dirty] {
        set net [$block findNet $name]
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_dirty
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    log "Round $round: [dict size $dirty] nets changed ($clock_dirty clock leaf nets), $unrouted wires removed"

    # Route the changed nets
    set overflow [end_incremental_route]
    log "Round $round: incremental global route, overflow $overflow"
    if {$overflow > 0} {
        write_db $::env(PNR_DIR)/5_3_eco_failed.odb
        error "the incremental global route left an overflow of $overflow, see 5_3_eco_failed.odb"
    }
    # The clock nets above the leaf level are held as special nets, so that
    # the router keeps their wire on the clock layers (see clock_nets.tcl).
    set held [hold_trunk_nets [trunk_clock_nets]]
    set violations [route "round $round"]

    # Repair antennas with diodes, legalized alone
    set nets [antenna_nets]
    for {set pass 1} {$nets > 0 && $pass <= $::env(ANTENNA_ITERATIONS)} {incr pass} {
        log "Round $round: $nets antenna nets over the ratio, repair pass $pass"
        set existing [dict create]
        foreach inst [$block getInsts] {
            dict set existing [$inst getName] 1
        }
        logged repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
        set diodes [dict create]
        foreach inst [$block getInsts] {
            if {![dict exists $existing [$inst getName]]} {
                dict set diodes [$inst getName] 1
            }
        }
        log "Round $round: [dict size $diodes] diodes inserted"
        legalize_only $diodes
        set violations [route "round $round, antenna pass $pass"]
        set nets [antenna_nets]
    }
    release_trunk_nets $held
    set nets [antenna_nets]
    if {$nets > 0 || $violations > 0} {
        write_db $::env(PNR_DIR)/5_3_eco_failed.odb
        error "round $round left $nets antenna nets and $violations routing violations, see 5_3_eco_failed.odb"
    }

    # Keep going only while something improves
    set figures [measure "Round $round"]
    log "Round $round: [expr {[clock seconds] - $round_started}] s"
    set better [expr {[setup_slack $figures] > [setup_slack $last] + 0.001 ||
        [hold_slack $figures] > [hold_slack $last] + 0.001 || [electrical $figures] < [electrical $last]}]
    set last $figures
    if {!$better} {
        log "Round $round improved nothing, stopping"
        break
    }
}

# Before and after
log "\n[format {%-34s %12s %12s} Figure {Routed} {After ECO}]"
foreach {label corner index} {
    "Setup WNS, slow (ns)" slow 0 "Setup TNS, slow (ns)" slow 1 "Hold WNS, fast (ns)" fast 2
    "Hold WNS, slow (ns)" slow 2 "Setup WNS, fast (ns)" fast 0
} {
    log [format {%-34s %12.3f %12.3f} $label [lindex [dict get $first $corner] $index] [lindex [dict get $last $corner] $index]]
}
foreach {label kind} {"Slew violators" slew "Capacitance violators" capacitance "Fanout violators" fanout
    "Clock buffers over fanout" clock_fanout} {
    log [format {%-34s %12d %12d} $label [dict get $first $kind] [dict get $last $kind]]
}
log "ECO stage: [expr {[clock seconds] - $started}] s"
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 3 >> $report

# Write the database
check_placement -verbose
write_db $::env(PNR_DIR)/5_3_eco.odb
