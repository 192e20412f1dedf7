# Clock tree of sic

# Read the placed design at the slow and fast corners
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(PNR_DIR)/4_place.odb
read_sdc $::env(SDC_FUNC)
set_thread_count $::env(THREADS)
set_dont_use $::env(ROUTE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(RULES_DIR)/clock_rule.tcl

# Estimate clock wires on Metal4
# The platform's clock wire is about four times as resistive as Metal4. The
# trunk and every level above the leaves route on Metal4 and Metal5 only,
# and the leaf wires are short.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layer Metal4

# The leaf trees hang below the trunk, so the tree builder finds no path
# from a clock source when it balances them, and says so for every sink.
suppress_message CTS 179

set block [ord::get_db_block]
set core [$block getCoreArea]
set report $::env(PNR_DIR)/4_cts.rpt
set report_file [open $report w]

proc um {dbu} {
    return [format %.1f [ord::dbu_to_microns $dbu]]
}

proc log {text} {
    global report_file
    puts $text
    puts $report_file $text
}

# Add a clock buffer centred on a point, driven by a net, and return its
# output net
proc add_buffer {name master_name x y input_net} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Loads of a net other than its driver
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Chain buffers along a path of points, no farther apart than the spacing,
# and return the output net of the last one
proc lay_trunk {clock input_net points spacing master_name} {
    set net $input_net
    set count 0
    lassign [lindex $points 0] x y
    set net [add_buffer ${clock}_trunk_$count $master_name $x $y $net]
    foreach point [lrange $points 1 end] {
        lassign $point next_x next_y
        set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set steps [expr {max(1, int(ceil(double($length) / $spacing)))}]
        for {set step 1} {$step <= $steps} {incr step} {
            set along [expr {double($step) / $steps}]
            incr count
            set net [add_buffer ${clock}_trunk_$count $master_name \
                [expr {round($x + ($next_x - $x) * $along)}] \
                [expr {round($y + ($next_y - $y) * $along)}] $net]
        }
        set x $next_x
        set y $next_y
    }
    return $net
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc nearest_tap {x y taps} {
    set best {}
    foreach {tap tap_x tap_y} $taps {
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}

# Move every load of a clock net but the given one to the nearest tap
proc assign_to_taps {net keep taps} {
    set moved {}
    foreach iterm [net_loads $net] {
        if {$iterm eq $keep} {
            continue
        }
        set tap [nearest_tap {*}[pin_location $iterm] $taps]
        $iterm disconnect
        $iterm connect $tap
        dict lappend moved [$tap getName] $iterm
    }
    return $moved
}

# Remove buffers left without loads, working up from the taps
proc prune_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[llength [net_loads $net]]} {
                continue
            }
            set driver [driver_of $net]
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            lappend next $input
            incr removed
        }
        set nets [lsort -unique $next]
    }
    return $removed
}

# Clock sinks by gate output: the leaf nets below every clock gate
proc gated_nets {clock_net} {
    set nets {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        set gclk [$inst findITerm GCLK]
        if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
            lappend nets [$gclk getNet]
        }
    }
    return $nets
}

# Halve a list of sinks across the longer side of their extent until no
# part holds more than the given number
proc bisect_sinks {sinks most} {
    if {[llength $sinks] <= $most} {
        return [list $sinks]
    }
    set points [lmap iterm $sinks {list $iterm {*}[pin_location $iterm]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
    set high [lmap point [lrange $sorted $half end] {lindex $point 0}]
    return [concat [bisect_sinks $low $most] [bisect_sinks $high $most]]
}

# Give a clock gate a copy in each tap region that holds at least the given
# number of its sinks. Sinks in smaller regions join the nearest region that
# keeps a gate, and a region with more sinks than a copy may drive is halved
# until each part fits. Each gate moves to the centre of its sinks and takes
# its clock from that region's tap. Returns the gated nets.
proc split_gate {gate taps least most} {
    global block
    set gated_net [[$gate findITerm GCLK] getNet]
    set regions [dict create]
    foreach iterm [net_loads $gated_net] {
        dict lappend regions [nearest_tap {*}[pin_location $iterm] $taps] $iterm
    }
    set sizes [lsort -integer -decreasing -index 1 [lmap {tap sinks} $regions {list $tap [llength $sinks]}]]
    set kept {}
    foreach entry $sizes {
        lassign $entry tap count
        if {$count >= $least || $kept eq {}} {
            lappend kept $tap
        }
    }
    set kept_taps {}
    foreach {tap x y} $taps {
        if {$tap in $kept} {
            lappend kept_taps $tap $x $y
        }
    }
    set groups [dict create]
    dict for {tap sinks} $regions {
        if {$tap in $kept} {
            dict lappend groups $tap {*}$sinks
            continue
        }
        set index [lsearch -exact $taps $tap]
        set home [nearest_tap [lindex $taps [expr {$index + 1}]] [lindex $taps [expr {$index + 2}]] $kept_taps]
        dict lappend groups $home {*}$sinks
    }
    set parts {}
    foreach tap $kept {
        foreach sinks [bisect_sinks [dict get $groups $tap] $most] {
            lappend parts $tap $sinks
        }
    }

    set nets {}
    set copy 0
    set master [$gate getMaster]
    foreach {tap sinks} $parts {
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            lassign [pin_location $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        if {$copy == 0} {
            set inst $gate
            set net $gated_net
        } else {
            set inst [odb::dbInst_create $block $master "[$gate getName]_split$copy"]
            set net [odb::dbNet_create $block "[$gated_net getName]_split$copy"]
            $net setSigType CLOCK
            foreach pin {GATE SCE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$inst findITerm GCLK] connect $net
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $net
            }
        }
        $inst setLocation [expr {$sum_x / [llength $sinks] - [$master getWidth] / 2}] \
            [expr {$sum_y / [llength $sinks] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set clock [$inst findITerm CLK]
        if {[$clock getNet] ne "NULL"} {
            $clock disconnect
        }
        $clock connect $tap
        lappend nets $net
        incr copy
    }
    return $nets
}

# Root net of the leaf group that holds a sink, and the pin through which
# the root net reaches it. Each SRAM is a group of its own, so that its delay
# reaches no clock gate that shares its branch.
proc sink_group {iterm roots} {
    set entry $iterm
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [list $net $entry]
    }
    while {![dict exists $roots [$net getName]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
            return {}
        }
        set entry [$driver findITerm A]
        set net [$entry getNet]
    }
    return [list $net $entry]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock arrival at the slow corner for each leaf group of a set of sinks.
# A group that holds only SRAM clock pins is led by the given time.
proc group_arrivals {sinks roots sram_lead} {
    set groups [dict create]
    foreach iterm $sinks {
        set group [sink_group $iterm $roots]
        if {$group eq {}} {
            error "clock sink [pin_name $iterm] is below no leaf tree"
        }
        set arrival [get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise]
        set lead [expr {[[[$iterm getInst] getMaster] isBlock] ? $sram_lead : 0.0}]
        set arrivals {}
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] arrivals group_lead
            set lead [expr {min($lead, $group_lead)}]
        }
        set first [pin_name $iterm]
        if {[dict exists $groups $group]} {
            set first [lindex [dict get $groups $group] 2]
        }
        dict set groups $group [list [lappend arrivals $arrival] $lead $first]
    }
    return $groups
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Log each leaf group with its arrivals
proc log_groups {name sinks roots} {
    estimate_parasitics -placement
    set rows {}
    dict for {group entry} [group_arrivals $sinks $roots 0.0] {
        lassign $group net pin
        set arrivals [lsort -real [lindex $entry 0]]
        lappend rows [list [$net getName] [pin_name $pin] [llength $arrivals] \
            [lindex $arrivals 0] [mean $arrivals] [lindex $arrivals end]]
    }
    log [format "%-8s %-44s %-52s %6s %6s %6s %6s" clock "root net" "entry pin" sinks min mean max]
    foreach row [lsort -real -index 4 $rows] {
        log [format "%-8s %-44s %-52s %6d %6.3f %6.3f %6.3f" $name {*}$row]
    }
}

# Delay a leaf group by a chain of buffers ahead of its entry pin, placed
# at the driver of its net
proc delay_group {group count master_name} {
    global delay_count
    lassign $group net entry
    set driver [driver_of [$entry getNet]]
    if {$driver eq "NULL"} {
        lassign [pin_location $entry] x y
    } else {
        set box [$driver getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    for {set step 0} {$step < $count} {incr step} {
        set input [$entry getNet]
        $entry disconnect
        set output [add_buffer clock_delay_$delay_count $master_name $x $y $input]
        $entry connect $output
        incr delay_count
    }
}

# Delay every group that arrives early against the target, in rounds, so
# that each round sees the effect of the last. With no target given, the
# latest group in the first round sets it. From the second round on, the
# delay of one buffer is taken from what the last round gained.
proc balance_groups {name sinks roots target sram_lead} {
    set tolerance $::env(CTS_BALANCE_TOLERANCE)
    set step $::env(CTS_DELAY_STEP)
    set last [dict create]
    for {set round 1} {$round <= 6} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set groups [group_arrivals $sinks $roots $sram_lead]
        if {$target eq {}} {
            set target 0.0
            dict for {group entry} $groups {
                lassign $entry arrivals lead
                set target [expr {max($target, [mean $arrivals] + $lead)}]
            }
        }
        set gains {}
        dict for {group entry} $groups {
            lassign $entry arrivals lead first
            if {[dict exists $last $first]} {
                lassign [dict get $last $first] count before
                lappend gains [expr {([mean $arrivals] - $before) / $count}]
            }
        }
        if {[llength $gains]} {
            set step [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
        }
        set last [dict create]
        set added 0
        dict for {group entry} $groups {
            lassign $entry arrivals lead first
            set short [expr {$target - $lead - [mean $arrivals]}]
            if {$short > $tolerance} {
                set count [expr {max(1, int($short / $step))}]
                delay_group $group $count $::env(CTS_DELAY_BUFFER)
                dict set last $first [list $count [mean $arrivals]]
                incr added $count
            }
        }
        log [format "%s balance round %d: %d groups, target %.3f ns, buffer delay %.3f ns, %d delay buffers added" \
            $name $round [dict size $groups] $target $step $added]
        if {$added == 0} {
            return $target
        }
    }
    return $target
}

# Core trunk
# The trunk leaves the clk_core port at the southwest corner, runs east in
# the band of rows kept free along the south edge, turns north up the middle
# of the core and splits there into an H-tree of quadrants over the whole
# core. Every sink on the port's net then moves to its nearest tap.
set spacing [ord::microns_to_dbu $::env(TRUNK_SPACING)]
set band_y [expr {[$core yMin] + [ord::microns_to_dbu $::env(TRUNK_BAND)]}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set start_x [expr {[$core xMin] + [ord::microns_to_dbu 10]}]

set core_port_net [[$block findBTerm clk_core] getNet]
set gated [gated_nets $core_port_net]
set centre_net [lay_trunk clk_core $core_port_net \
    [list [list $start_x $band_y] [list $centre_x $band_y] [list $centre_x $centre_y]] \
    $spacing $::env(TRUNK_BUFFER)]
set root_input [[$block findInst clk_core_trunk_0] findITerm A]

# Split each part into quadrants and put a buffer at the centre of each, so
# that every net of the tree is an H of four equal branches
set parts [list [list $centre_net $centre_x $centre_y [expr {[$core dx] / 2}] [expr {[$core dy] / 2}]]]
for {set level 1} {$level <= $::env(TRUNK_LEVELS)} {incr level} {
    set next {}
    set index 0
    foreach part $parts {
        lassign $part net x y half_x half_y
        set half_x [expr {$half_x / 2}]
        set half_y [expr {$half_y / 2}]
        foreach side_y {-1 1} {
            foreach side_x {-1 1} {
                set point_x [expr {$x + $side_x * $half_x}]
                set point_y [expr {$y + $side_y * $half_y}]
                set child [add_buffer clk_core_tree_${level}_$index $::env(TRUNK_BUFFER) $point_x $point_y $net]
                lappend next [list $child $point_x $point_y $half_x $half_y]
                incr index
            }
        }
    }
    set parts $next
}
set taps {}
foreach part $parts {
    lappend taps {*}[lrange $part 0 2]
}
set moved [assign_to_taps $core_port_net $root_input $taps]
set tap_nets [lmap {net x y} $taps {set net}]
set pruned [prune_buffers $tap_nets]
set kept {}
foreach {net x y} $taps {
    if {[dict exists $moved [$net getName]]} {
        lappend kept $net $x $y
    }
}
set taps $kept
set tap_nets [lmap {net x y} $taps {set net}]
log "clk_core trunk: [llength $tap_nets] taps with sinks, $pruned empty branches removed"
foreach net $tap_nets {
    lassign [[driver_of $net] getLocation] x y
    log [format "  %-28s at %7s %7s: %4d sinks" [$net getName] [um $x] [um $y] \
        [llength [dict get $moved [$net getName]]]]
}

# Split clock gates across taps
# A gate whose registers spread over several tap regions would need a wide
# tree of its own, late against every other. It gets a copy in each region
# that holds enough of its registers instead.
set core_gated {}
foreach net $gated {
    set gate [driver_of $net]
    set nets [split_gate $gate $taps $::env(CTS_GATE_SPLIT) $::env(CTS_GATE_SINKS)]
    if {[llength $nets] > 1} {
        log "[$gate getName]: [llength $nets] copies"
    }
    lappend core_gated {*}$nets
}

# AXI trunk
# clk_axi enters beside clk_core and runs beside its trunk to the middle of
# the core, then north to the centre of its own registers.
set axi_port_net [[$block findBTerm clk_axi] getNet]
set sum_x 0
set sum_y 0
set axi_loads [net_loads $axi_port_net]
foreach iterm $axi_loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
}
set axi_x [expr {$sum_x / [llength $axi_loads]}]
set axi_y [expr {$sum_y / [llength $axi_loads]}]
set offset [ord::microns_to_dbu $::env(TRUNK_OFFSET)]
set axi_net [lay_trunk clk_axi $axi_port_net \
    [list [list $start_x [expr {$band_y + $offset}]] [list [expr {$centre_x + $offset}] [expr {$band_y + $offset}]] \
        [list [expr {$centre_x + $offset}] $axi_y] [list $axi_x $axi_y]] \
    $spacing $::env(TRUNK_BUFFER)]
set axi_root_input [[$block findInst clk_axi_trunk_0] findITerm A]
assign_to_taps $axi_port_net $axi_root_input [list $axi_net $axi_x $axi_y]
log "clk_axi trunk: [llength $axi_loads] sinks around [um $axi_x] [um $axi_y]"

# Leaf trees
# Each tap, each clock gate output and the converter clock get a tree of
# their own. Clusters of at most eight sinks keep every clock net within the
# kit's fanout limit.
set conv_port_net [[$block findBTerm clk_conv] getNet]
set leaf_roots [concat $tap_nets $core_gated $axi_net $conv_port_net [gated_nets $conv_port_net]]
clock_tree_synthesis -clk_nets [join [lmap net $leaf_roots {$net getName}]] \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUFFERS) \
    -apply_ndr none \
    -dont_use_dummy_load

# Balance the leaf trees
# Early trees are delayed at their root to the latest one. SRAM clocks may
# lead the registers, because the SRAM read paths are the longest. The AXI
# registers are brought to the core target, since paths between the two
# clocks are timed as synchronous.
proc clock_sinks {clock} {
    return [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {sta::sta_to_db_pin $pin}]
}

set_propagated_clock [all_clocks]
set roots [dict create]
foreach net $leaf_roots {
    dict set roots [$net getName] 1
}
set delay_count 0
set core_sinks [clock_sinks clk_core]
estimate_parasitics -placement
foreach net [list $centre_net {*}$tap_nets $axi_net] {
    set pin [sta::find_pin "[[driver_of $net] getName]/X"]
    log [format "%-28s arrival %.3f ns, slew %.3f ns" [$net getName] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
log_groups clk_core $core_sinks $roots
set target [balance_groups clk_core $core_sinks $roots {} $::env(CTS_SRAM_LEAD)]
balance_groups clk_axi [clock_sinks clk_axi] $roots $target 0.0
balance_groups clk_conv [clock_sinks clk_conv] $roots {} 0.0
log_groups clk_core $core_sinks $roots
log_groups clk_axi [clock_sinks clk_axi] $roots
log_groups clk_conv [clock_sinks clk_conv] $roots

# Constraints with the tree
# The port budgets now count from the mean arrival of the built tree. Every
# warning while reading is a name that matches nothing.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\]} $sdc_log]} {
    error "the constraints in $::env(SDC_FUNC) name objects that do not exist"
}

proc log_slack {stage} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        log [format "%s, %s corner: WNS %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner]]
    }
}

# Repair setup, then hold at both corners
# The functional constraints hold scan_en at 0, which hides the scan paths.
# Hold is repaired with scan_en free, so that every chain hop is fixed too.
log_slack "Before repair"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
log_slack "With scan_en free"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
log_slack "With scan_en free, after hold repair"
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
log_slack "After repair"

# Insertion delay and skew over the core registers and SRAM clock pins
estimate_parasitics -placement
set arrivals [lsort -real [lmap iterm $core_sinks {get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise}]]
set insertion [lindex $arrivals end]
set skew [expr {$insertion - [lindex $arrivals 0]}]
set axi_arrivals [lmap iterm [clock_sinks clk_axi] {get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise}]
log [format "clk_core at the slow corner: insertion delay %.3f ns (limit %.3f), skew %.3f ns (limit %.3f) over %d sinks" \
    $insertion $::env(CTS_MAX_INSERTION) $skew $::env(CTS_MAX_SKEW) [llength $arrivals]]
log [format "clk_axi registers: mean arrival %.3f ns against %.3f ns for clk_core" \
    [mean $axi_arrivals] [mean $arrivals]]
log_groups clk_conv [clock_sinks clk_conv] $roots
report_clock_skew > $::env(PNR_DIR)/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 >> $report
close $report_file
if {$insertion > $::env(CTS_MAX_INSERTION) || $skew > $::env(CTS_MAX_SKEW)} {
    error "the clk_core tree misses its insertion delay or skew limit"
}

# Double width above the leaves
# Every clock net that drives no register or SRAM clock pin takes the
# double-width rule, and global routing keeps such nets on the clock layers.
set rule [dict get $clock_rule ndr]
create_ndr -name $rule -width [dict get $clock_rule width] -spacing [dict get $clock_rule spacing]
set double_width [$block findNonDefaultRule $rule]
set sink_pins [dict create]
foreach clock {clk_core clk_axi clk_conv} {
    foreach iterm [clock_sinks $clock] {
        dict set sink_pins $iterm 1
    }
}
set queue [lmap name {clk_core clk_axi clk_conv} {[$block findBTerm $name] getNet}]
set upper 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [net_loads $net] {
        if {[dict exists $sink_pins $iterm]} {
            set leaf 1
            continue
        }
        set inst [$iterm getInst]
        foreach output {X GCLK} {
            set pin [$inst findITerm $output]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                lappend queue [$pin getNet]
            }
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule $double_width
        incr upper
    }
}
puts "Clock nets above the leaves with $rule: $upper"

write_db $::env(PNR_DIR)/4_cts.odb
