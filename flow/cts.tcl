# Clock tree of sic

# Read the placed design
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
source [file join [file dirname [info script]] padding.tcl]
pad_cells

# Estimate clock wires on Metal4
# The platform's clock wire is about four times as resistive.
source [file join [file dirname [info script]] wire_rc.tcl]
set_wire_rc -clock -layer Metal4

# The tree builder finds no path from a clock source to the leaf trees below
# the trunk and warns for every sink.
suppress_message CTS 179

set block [ord::get_db_block]
set core [$block getCoreArea]
set report $::env(PNR_DIR)/4_cts.rpt
set report_file [open $report w]

# Common procedures
proc um {dbu} {
    return [format %.1f [ord::dbu_to_microns $dbu]]
}

proc log {text} {
    puts $text
    puts $::report_file $text
}

# Place a clock buffer centred on a point and return its output net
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

proc net_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# Chain buffers along a path, at most the spacing apart
proc lay_trunk {clock input_net points spacing master_name} {
    set count 0
    lassign [lindex $points 0] x y
    set net [add_buffer ${clock}_trunk_$count $master_name $x $y $input_net]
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

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [box_centre [[$iterm getInst] getBBox]]
    }
    return [list $x $y]
}

proc points_centre {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc pins_centre {iterms} {
    return [points_centre [lmap iterm $iterms {pin_location $iterm}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Free-space grid
proc grid_cell {x y} {
    global grid
    set column [expr {min(max(0, ($x - [dict get $grid x0]) / [dict get $grid step]), [dict get $grid columns] - 1)}]
    set row [expr {min(max(0, ($y - [dict get $grid y0]) / [dict get $grid step]), [dict get $grid rows] - 1)}]
    return [expr {$row * [dict get $grid columns] + $column}]
}

proc cell_centre {cell} {
    global grid
    set columns [dict get $grid columns]
    set step [dict get $grid step]
    return [list [expr {[dict get $grid x0] + ($cell % $columns) * $step + $step / 2}] \
        [expr {[dict get $grid y0] + ($cell / $columns) * $step + $step / 2}]]
}

# A step across x may cross an SRAM on Metal5. A step across y joins free
# cells only, because the SRAMs block every vertical layer.
proc grid_neighbours {cell} {
    global grid
    set columns [dict get $grid columns]
    set free [dict get $grid free]
    set neighbours {}
    if {$cell % $columns > 0} {
        lappend neighbours [expr {$cell - 1}]
    }
    if {$cell % $columns < $columns - 1} {
        lappend neighbours [expr {$cell + 1}]
    }
    if {[lindex $free $cell]} {
        foreach other [list [expr {$cell - $columns}] [expr {$cell + $columns}]] {
            if {$other >= 0 && $other < [llength $free] && [lindex $free $other]} {
                lappend neighbours $other
            }
        }
    }
    return $neighbours
}

# Steps from a cell to every cell of the grid
proc grid_distances {start} {
    global grid
    set distance [lrepeat [llength [dict get $grid free]] -1]
    lset distance $start 0
    set queue [list $start]
    set head 0
    while {$head < [llength $queue]} {
        set cell [lindex $queue $head]
        incr head
        set next [expr {[lindex $distance $cell] + 1}]
        foreach other [grid_neighbours $cell] {
            if {[lindex $distance $other] < 0} {
                lset distance $other $next
                lappend queue $other
            }
        }
    }
    return $distance
}

# Move each tap four times to the middle of the sinks nearest to it by
# routing distance, and return the cells of the taps that keep sinks
proc settle_taps {tap_cells sink_cells} {
    for {set round 0} {$round < 4} {incr round} {
        set maps [lmap cell $tap_cells {grid_distances $cell}]
        set members [lrepeat [llength $tap_cells] {}]
        foreach cell $sink_cells {
            set best -1
            for {set index 0} {$index < [llength $maps]} {incr index} {
                set distance [lindex $maps $index $cell]
                if {$distance >= 0 && ($best < 0 || $distance < $best_distance)} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] $cell]
        }
        set moved {}
        foreach cells $members {
            if {$cells eq {}} {
                continue
            }
            lassign [points_centre [lmap cell $cells {cell_centre $cell}]] middle_x middle_y
            set best {}
            foreach cell [lsort -unique $cells] {
                lassign [cell_centre $cell] x y
                set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
                if {$best eq {} || $distance < $best_distance} {
                    set best $cell
                    set best_distance $distance
                }
            }
            lappend moved $best
        }
        set tap_cells $moved
    }
    return $tap_cells
}

# Nearest tap, by routing distance where the tap has a map
proc nearest_tap {x y taps} {
    global tap_distance
    set cell [grid_cell $x $y]
    set best {}
    foreach {tap tap_x tap_y} $taps {
        set name [$tap getName]
        if {[info exists tap_distance($name)]} {
            set distance [lindex $tap_distance($name) $cell]
            if {$distance < 0} {
                continue
            }
        } else {
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        }
        if {$best eq {} || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}

proc assign_to_taps {sinks taps} {
    set moved {}
    foreach iterm $sinks {
        set tap [nearest_tap {*}[pin_location $iterm] $taps]
        $iterm disconnect
        $iterm connect $tap
        dict lappend moved [$tap getName] $iterm
    }
    return $moved
}

proc log_taps {nets moved} {
    foreach net $nets {
        lassign [[driver_of $net] getLocation] x y
        set name [$net getName]
        set count [expr {[dict exists $moved $name] ? [llength [dict get $moved $name]] : 0}]
        log [format "  %-28s at %7s %7s: %4d sinks" $name [um $x] [um $y] $count]
    }
}

proc gated_nets {clock_net} {
    set nets {}
    foreach iterm [$clock_net getITerms] {
        set gclk [[$iterm getInst] findITerm GCLK]
        if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
            lappend nets [$gclk getNet]
        }
    }
    return $nets
}

# Halve across the longer side until no part holds more than most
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

# Leaf groups
# A group is a leaf root net and the pin by which it reaches its sinks. Each
# SRAM is a group of its own, so that its delay reaches no clock gate on its
# branch. A group of SRAM clock pins alone leads by sram_lead.
proc group_arrivals {sinks roots sram_lead} {
    set groups [dict create]
    foreach iterm $sinks {
        set name [pin_name $iterm]
        set sram [[[$iterm getInst] getMaster] isBlock]
        set entry $iterm
        set net [$iterm getNet]
        while {!$sram && ![dict exists $roots [$net getName]]} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
                error "clock sink $name is below no leaf tree"
            }
            set entry [$driver findITerm A]
            set net [$entry getNet]
        }
        set group [list $net $entry]
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        set lead [expr {$sram ? $sram_lead : 0.0}]
        set arrivals {}
        set first $name
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] arrivals group_lead first
            set lead [expr {min($lead, $group_lead)}]
        }
        dict set groups $group [list [lappend arrivals $arrival] $lead $first]
    }
    return $groups
}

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

# Target: the latest group once CTS_BALANCE_SHARE of the sinks is counted
proc share_target {groups} {
    set ranked {}
    set total 0
    dict for {group entry} $groups {
        lassign $entry arrivals lead
        lappend ranked [list [expr {[mean $arrivals] + $lead}] [llength $arrivals]]
        incr total [llength $arrivals]
    }
    set covered 0
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry target count
        incr covered $count
        if {$covered >= $::env(CTS_BALANCE_SHARE) * $total} {
            break
        }
    }
    return $target
}

# Size the tree buffers of early groups
# A group that arrives early takes smaller tree buffers in place of delay
# buffers. It starts at the first pair of CTS_SIZE_STEPS (above the sink
# drivers / at them) and climbs a step a round while it is late or a load
# sees more than CTS_SIZE_SLEW. Buffers on an SRAM's path keep their cell.
proc size_tree_buffers {name sinks roots target} {
    set tolerance $::env(CTS_BALANCE_TOLERANCE)
    set steps [lmap pair $::env(CTS_SIZE_STEPS) {lmap master [split $pair /] {[ord::get_db] findMaster $master}}]
    set members [dict create]
    set shared [dict create]
    foreach iterm $sinks {
        set sram [[[$iterm getInst] getMaster] isBlock]
        set path {}
        set entry $iterm
        set net [$iterm getNet]
        while {![dict exists $roots [$net getName]]} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
                break
            }
            lappend path $driver
            set entry [$driver findITerm A]
            set net [$entry getNet]
        }
        foreach driver $path {
            if {$sram} {
                dict set shared $driver 1
            } elseif {[regexp {^(clkbuf_|clock_split_)} [$driver getName]]} {
                dict set members [list $net $entry] $driver [expr {$driver eq [lindex $path 0]}]
            }
        }
    }
    estimate_parasitics -placement
    set place [dict create]
    dict for {group entry} [group_arrivals $sinks $roots 0.0] {
        if {$target - [mean [lindex $entry 0]] > $tolerance && [dict exists $members $group]} {
            dict set place $group 0
        }
    }
    set last [expr {[llength $steps] - 1}]
    for {set round 0} {$round < $last} {incr round} {
        dict for {group step} $place {
            lassign [lindex $steps $step] upper lower
            dict for {inst sink} [dict get $members $group] {
                if {![dict exists $shared $inst]} {
                    $inst swapMaster [expr {$sink ? $lower : $upper}]
                }
            }
        }
        estimate_parasitics -placement
        set groups [group_arrivals $sinks $roots 0.0]
        set climbed 0
        dict for {group step} $place {
            if {$step == $last} {
                continue
            }
            set over [expr {[mean [lindex [dict get $groups $group] 0]] > $target + $tolerance}]
            dict for {inst sink} [dict get $members $group] {
                foreach iterm [net_loads [[$inst findITerm X] getNet]] {
                    if {[get_property [sta::find_pin [pin_name $iterm]] slew_max] > $::env(CTS_SIZE_SLEW)} {
                        set over 1
                    }
                }
            }
            if {$over} {
                dict set place $group [expr {$step + 1}]
                incr climbed
            }
        }
        log [format "%s sizing round %d: %d early groups against %.3f ns, %d up a step" \
            $name [expr {$round + 1}] [dict size $place] $target $climbed]
    }
    dict for {group step} $place {
        lassign [lindex $steps $step] upper lower
        dict for {inst sink} [dict get $members $group] {
            if {![dict exists $shared $inst]} {
                $inst swapMaster [expr {$sink ? $lower : $upper}]
            }
        }
    }
    set counts [dict create]
    dict for {group step} $place {
        dict incr counts [lindex $::env(CTS_SIZE_STEPS) $step]
    }
    log "$name early groups by step: $counts"
}

# Delay early groups to the target in rounds
# Without a target, the first round takes the latest group once
# CTS_BALANCE_SHARE of the sinks is counted, so that a few late groups do not
# set the insertion delay.
proc balance_groups {name sinks roots target sram_lead} {
    global delay_count
    set tolerance $::env(CTS_BALANCE_TOLERANCE)
    set step $::env(CTS_DELAY_STEP)
    set last [dict create]
    for {set round 1} {$round <= 6} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set groups [group_arrivals $sinks $roots $sram_lead]
        if {$target eq {}} {
            set target [share_target $groups]
        }
        # take a buffer's delay from what the last round gained
        set gains [lmap {group entry} $groups {
            lassign $entry arrivals lead first
            if {![dict exists $last $first]} {
                continue
            }
            lassign [dict get $last $first] count before
            expr {([mean $arrivals] - $before) / $count}
        }]
        if {[llength $gains]} {
            set step [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
        }
        set last [dict create]
        set added 0
        dict for {group entry} $groups {
            lassign $entry arrivals lead first
            set short [expr {$target - $lead - [mean $arrivals]}]
            if {$short <= $tolerance} {
                continue
            }
            set count [expr {max(1, int($short / $step))}]
            # Chain the buffers ahead of the entry pin at the driver of its
            # net. An SRAM's chain sits at its clock pin, so that a tree
            # buffer and not a delay buffer drives the long wire to the SRAM.
            set entry_pin [lindex $group 1]
            set driver [driver_of [$entry_pin getNet]]
            if {$driver eq "NULL" || [[[$entry_pin getInst] getMaster] isBlock]} {
                lassign [pin_location $entry_pin] x y
            } else {
                lassign [box_centre [$driver getBBox]] x y
            }
            for {set buffer 0} {$buffer < $count} {incr buffer} {
                set input [$entry_pin getNet]
                $entry_pin disconnect
                $entry_pin connect [add_buffer clock_delay_$delay_count $::env(CTS_DELAY_BUFFER) $x $y $input]
                incr delay_count
            }
            dict set last $first [list $count [mean $arrivals]]
            incr added $count
        }
        log [format "%s balance round %d: %d groups, target %.3f ns, buffer delay %.3f ns, %d delay buffers added" \
            $name $round [dict size $groups] $target $step $added]
        if {$added == 0} {
            break
        }
    }
    return $target
}

# Core trunk
# It runs east in the free band along the south edge, then north up the middle
# of the core, which no SRAM crosses.
set spacing [ord::microns_to_dbu $::env(TRUNK_SPACING)]
set band_y [expr {[$core yMin] + [ord::microns_to_dbu $::env(TRUNK_BAND)]}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set start_x [expr {[$core xMin] + [ord::microns_to_dbu 10]}]
set core_port_net [[$block findBTerm clk_core] getNet]
set gated [gated_nets $core_port_net]
set sinks [net_loads $core_port_net]
set centre_net [lay_trunk clk_core $core_port_net \
    [list [list $start_x $band_y] [list $centre_x $band_y] [list $centre_x $centre_y]] \
    $spacing $::env(TRUNK_BUFFER)]

# Mark the grid cells clear of SRAMs
set step [ord::microns_to_dbu $::env(TRUNK_GRID)]
set grid [dict create x0 [$core xMin] y0 [$core yMin] step $step \
    columns [expr {[$core dx] / $step + 1}] rows [expr {[$core dy] / $step + 1}]]
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set free {}
for {set row 0} {$row < [dict get $grid rows]} {incr row} {
    set y [expr {[$core yMin] + $row * $step + $step / 2}]
    for {set column 0} {$column < [dict get $grid columns]} {incr column} {
        set x [expr {[$core xMin] + $column * $step + $step / 2}]
        set open 1
        foreach box $macro_boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set open 0
                break
            }
        }
        lappend free $open
    }
}
dict set grid free $free

# Place the taps
# They settle from a regular array, so that no tap region spans an SRAM row.
set sink_cells [lmap iterm $sinks {grid_cell {*}[pin_location $iterm]}]
set across [expr {int(ceil(sqrt($::env(TRUNK_TAPS) * double([$core dx]) / [$core dy])))}]
set down [expr {int(ceil(double($::env(TRUNK_TAPS)) / $across))}]
set tap_cells {}
for {set row 0} {$row < $down} {incr row} {
    for {set column 0} {$column < $across} {incr column} {
        set x [expr {[$core xMin] + ($column * 2 + 1) * [$core dx] / (2 * $across)}]
        set y [expr {[$core yMin] + ($row * 2 + 1) * [$core dy] / (2 * $down)}]
        set cell [grid_cell $x $y]
        # move off an SRAM to the nearest free cell in the column
        for {set offset 0} {![lindex $free $cell]} {incr offset} {
            foreach candidate [list [expr {$cell - $offset * [dict get $grid columns]}] \
                    [expr {$cell + $offset * [dict get $grid columns]}]] {
                if {$candidate >= 0 && $candidate < [llength $free] && [lindex $free $candidate]} {
                    set cell $candidate
                    break
                }
            }
        }
        lappend tap_cells $cell
    }
}
set tap_cells [settle_taps $tap_cells $sink_cells]

# Feed the taps from a spine
# Every tap is three stages below the centre: side, row and tap.
set levels [lsort -integer -index 2 [lmap cell [lsort -integer -unique $tap_cells] {list $cell {*}[cell_centre $cell]}]]
set merge [ord::microns_to_dbu $::env(TRUNK_LEVEL_MERGE)]
set rows {}
foreach level $levels {
    lassign $level cell x y
    if {[llength $rows] && $y - [lindex $rows end 0] <= $merge} {
        lset rows end 1 [concat [lindex $rows end 1] $cell]
    } else {
        lappend rows [list $y $cell]
    }
}
set taps {}
set spine 0
foreach side {above below} {
    set side_rows [lmap row $rows {expr {($side eq "above") == ([lindex $row 0] >= $centre_y) ? $row : [continue]}}]
    if {$side_rows eq {}} {
        continue
    }
    if {[llength $side_rows] > $::env(CTS_CLUSTER_SIZE)} {
        error "[llength $side_rows] rows of taps $side the centre, more than one spine buffer may drive"
    }
    set heights [lmap row $side_rows {lindex $row 0}]
    set side_y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
    set side_net [add_buffer clk_core_spine_$spine $::env(TRUNK_BUFFER) $centre_x $side_y $centre_net]
    incr spine
    foreach row $side_rows {
        lassign $row y cells
        set row_net [add_buffer clk_core_spine_$spine $::env(TRUNK_BUFFER) $centre_x $y $side_net]
        incr spine
        foreach cell $cells {
            lassign [cell_centre $cell] tap_x tap_y
            set tap [add_buffer clk_core_tap_[expr {[llength $taps] / 3}] $::env(TRUNK_BUFFER) \
                $tap_x $tap_y $row_net]
            set tap_distance([$tap getName]) [grid_distances $cell]
            lappend taps $tap $tap_x $tap_y
        }
    }
}
set moved [assign_to_taps $sinks $taps]
set kept {}
foreach {net x y} $taps {
    if {[dict exists $moved [$net getName]]} {
        lappend kept $net $x $y
    }
}

# Remove buffers left without loads
set pruned 0
set nets [lmap {net x y} $taps {set net}]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {[llength [net_loads $net]]} {
            continue
        }
        set driver [driver_of $net]
        lappend next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr pruned
    }
    set nets [lsort -unique $next]
}
set taps $kept
set tap_nets [lmap {net x y} $taps {set net}]
log "clk_core trunk: $spine spine buffers, [llength $tap_nets] taps with sinks, $pruned empty branches removed"
log_taps $tap_nets $moved

# Split clock gates across taps
# A gate over several tap regions would need a wide tree, late against every
# other. It gets a copy in each region with CTS_GATE_SPLIT of its registers.
set core_gated {}
foreach gated_net $gated {
    set gate [driver_of $gated_net]
    set regions [dict create]
    foreach iterm [net_loads $gated_net] {
        dict lappend regions [nearest_tap {*}[pin_location $iterm] $taps] $iterm
    }
    set sizes [lsort -integer -decreasing -index 1 [lmap {tap region} $regions {list $tap [llength $region]}]]
    set kept {}
    foreach entry $sizes {
        lassign $entry tap count
        if {$count >= $::env(CTS_GATE_SPLIT) || $kept eq {}} {
            lappend kept $tap
        }
    }
    set kept_taps {}
    foreach {tap x y} $taps {
        if {$tap in $kept} {
            lappend kept_taps $tap $x $y
        }
    }
    # join smaller regions to the nearest kept one
    set groups [dict create]
    dict for {tap region} $regions {
        if {$tap ni $kept} {
            set index [lsearch -exact $taps $tap]
            set tap [nearest_tap [lindex $taps [expr {$index + 1}]] [lindex $taps [expr {$index + 2}]] $kept_taps]
        }
        dict lappend groups $tap {*}$region
    }

    # place a copy at the centre of each part of CTS_GATE_SINKS at most
    set copies {}
    set master [$gate getMaster]
    foreach tap $kept {
        foreach part [bisect_sinks [dict get $groups $tap] $::env(CTS_GATE_SINKS)] {
            if {$copies eq {}} {
                set inst $gate
                set net $gated_net
            } else {
                set copy [llength $copies]
                set inst [odb::dbInst_create $block $master "[$gate getName]_split$copy"]
                set net [odb::dbNet_create $block "[$gated_net getName]_split$copy"]
                $net setSigType CLOCK
                foreach pin {GATE SCE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$inst findITerm GCLK] connect $net
                foreach iterm $part {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            lassign [pins_centre $part] x y
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            set clock_pin [$inst findITerm CLK]
            if {[$clock_pin getNet] ne "NULL"} {
                $clock_pin disconnect
            }
            $clock_pin connect $tap
            lappend copies $net
        }
    }
    if {[llength $copies] > 1} {
        log "[$gate getName]: [llength $copies] copies"
    }
    lappend core_gated {*}$copies
}

# AXI trunk
# It runs beside the core trunk, then north to the centre of its registers.
set axi_port_net [[$block findBTerm clk_axi] getNet]
set axi_loads [net_loads $axi_port_net]
lassign [pins_centre $axi_loads] axi_x axi_y
set offset [ord::microns_to_dbu $::env(TRUNK_OFFSET)]
set axi_net [lay_trunk clk_axi $axi_port_net \
    [list [list $start_x [expr {$band_y + $offset}]] [list [expr {$centre_x + $offset}] [expr {$band_y + $offset}]] \
        [list [expr {$centre_x + $offset}] $axi_y] [list $axi_x $axi_y]] \
    $spacing $::env(TRUNK_BUFFER)]
assign_to_taps $axi_loads [list $axi_net $axi_x $axi_y]
log "clk_axi trunk: [llength $axi_loads] sinks around [um $axi_x] [um $axi_y]"

# Converter taps
# Its registers lie on both sides of an SRAM row by the east edge.
set conv_port_net [[$block findBTerm clk_conv] getNet]
set conv_gated [gated_nets $conv_port_net]
set conv_sinks [net_loads $conv_port_net]
set conv_cells [lmap iterm $conv_sinks {grid_cell {*}[pin_location $iterm]}]
set port_cell [grid_cell {*}[box_centre [[$block findBTerm clk_conv] getBBox]]]
set start_cells {}
set sorted [lsort -integer -index 1 [lmap cell $conv_cells {list $cell [expr {$cell / [dict get $grid columns]}]}]]
for {set index 0} {$index < $::env(CONV_TAPS)} {incr index} {
    lappend start_cells [lindex $sorted [expr {(2 * $index + 1) * [llength $sorted] / (2 * $::env(CONV_TAPS))}] 0]
}
set conv_taps {}
foreach cell [settle_taps $start_cells $conv_cells] {
    # lay the trunk on the corners of a shortest free path
    set distance [grid_distances $cell]
    if {[lindex $distance $port_cell] < 0} {
        error "no free path between grid cells $port_cell and $cell"
    }
    set path [list $port_cell]
    set here $port_cell
    while {$here != $cell} {
        foreach other [grid_neighbours $here] {
            if {[lindex $distance $other] == [lindex $distance $here] - 1} {
                set here $other
                break
            }
        }
        lappend path $here
    }
    set points [list [cell_centre $port_cell]]
    for {set index 1} {$index < [llength $path] - 1} {incr index} {
        set before [lindex $path [expr {$index - 1}]]
        set after [lindex $path [expr {$index + 1}]]
        if {[lindex $path $index] - $before != $after - [lindex $path $index]} {
            lappend points [cell_centre [lindex $path $index]]
        }
    }
    lappend points [cell_centre $cell]
    set net [lay_trunk clk_conv_tap[expr {[llength $conv_taps] / 3}] $conv_port_net $points $spacing $::env(TRUNK_BUFFER)]
    set tap_distance([$net getName]) $distance
    lappend conv_taps $net {*}[cell_centre $cell]
}
set conv_moved [assign_to_taps $conv_sinks $conv_taps]
set conv_tap_nets [lmap {net x y} $conv_taps {set net}]
log "clk_conv trunk: [llength $conv_tap_nets] taps"
log_taps $conv_tap_nets $conv_moved

# Leaf trees
# Clusters of eight keep every clock net within the kit's fanout limit.
set leaf_roots [concat $tap_nets $core_gated $axi_net $conv_tap_nets $conv_gated]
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

# Split clock nets over the fanout limit
# The tree builder's root buffer of a short tree drives up to 32 clusters.
proc clock_nets_over {most} {
    global block
    set over {}
    set pending [lmap name {clk_core clk_axi clk_conv} {[$block findBTerm $name] getNet}]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [net_loads $net]] > $most && [driver_of $net] ne "NULL"} {
            lappend over $net
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ni {A CLK}} {
                continue
            }
            foreach pin {X GCLK} {
                set output [$inst findITerm $pin]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $over
}

set split_count 0
set most $::env(CTS_CLUSTER_SIZE)
for {set round 1} {$round <= 4} {incr round} {
    set over [clock_nets_over $most]
    foreach net $over {
        foreach part [bisect_sinks [net_loads $net] $most] {
            set output [add_buffer clock_split_$split_count [lindex $::env(CTS_BUFFERS) end] \
                {*}[pins_centre $part] $net]
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $output
            }
            incr split_count
        }
    }
    log "Fanout split round $round: [llength $over] nets over $most loads split"
    if {$over eq {}} {
        break
    }
}
log "Fanout split: $split_count buffers added"

# Balance the leaf trees
# SRAM clocks may lead the registers, because the SRAM read paths are the
# longest. The AXI registers are brought to the core target, because paths
# between the two clocks are timed as synchronous.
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
detailed_placement
estimate_parasitics -placement
set target [share_target [group_arrivals $core_sinks $roots $::env(CTS_SRAM_LEAD)]]
size_tree_buffers clk_core $core_sinks $roots $target
size_tree_buffers clk_axi [clock_sinks clk_axi] $roots $target
set target [balance_groups clk_core $core_sinks $roots $target $::env(CTS_SRAM_LEAD)]
balance_groups clk_axi [clock_sinks clk_axi] $roots $target 0.0
balance_groups clk_conv [clock_sinks clk_conv] $roots {} 0.0
log_groups clk_core $core_sinks $roots
log_groups clk_axi [clock_sinks clk_axi] $roots
log_groups clk_conv [clock_sinks clk_conv] $roots

# Constraints with the tree
# The port budgets count from the tree's mean arrival. OpenSTA only warns
# about a name that matches nothing, so any warning stops the stage.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
if {[regexp {\[WARNING STA-[0-9]+\]} [utl::teeStringEnd]]} {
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

# Buffer the enables of the gate copies
# repair_design skips a constant net, so scan_en is freed for it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold at both corners
# Hold is repaired with scan_en free, so that every scan chain hop is fixed.
log_slack "Before repair"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
log_slack "With scan_en free"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
log_slack "With scan_en free, after hold repair"
set_case_analysis 0 [get_ports scan_en]

# Double width from each clock port to the leaf roots
# The rule must be set before the pin columns, which depend on it.
set rule [dict get $clock_rule ndr]
create_ndr -name $rule -width [dict get $clock_rule width] -spacing [dict get $clock_rule spacing]
set double_width [$block findNonDefaultRule $rule]
set queue [lmap name {clk_core clk_axi clk_conv} {[$block findBTerm $name] getNet}]
set trunk_nets 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    $net setNonDefaultRule $double_width
    incr trunk_nets
    if {[dict exists $roots [$net getName]]} {
        continue
    }
    foreach iterm [net_loads $net] {
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
}
puts "Trunk nets with $rule: $trunk_nets"

# Legalize
detailed_placement
optimize_mirroring

# Pin columns
# A tree cell pin under a reserved Metal4 track has no straight via stack, so
# each cell above the leaf level moves to sites with free tracks and is locked.
source [file join [file dirname [info script]] clock_nets.tcl]
source $::env(RULES_DIR)/padding.tcl
set trunk [trunk_clock_nets]
lassign [place_pin_columns $trunk $padded_cells $padding_sites $::env(TRUNK_PIN_REACH)] moved cells unmoved loose
log "Pin columns: $cells cells on [llength $trunk] clock nets above the leaf level, $moved moved,\
    [llength $loose] with default-width columns only on a double-width net"
if {[llength $unmoved]} {
    error "[llength $unmoved] cells have no pin columns within $::env(TRUNK_PIN_REACH) sites: [lrange $unmoved 0 9]"
}
set blocked [blocked_pins $trunk]
if {[llength $blocked]} {
    error "[llength $blocked] pins on clock nets above the leaf level lack a free Metal4 track"
}
check_placement -verbose
global_connect
log_slack "After repair"
check_padding "clock tree"

# Stop on a clock net over the fanout limit
set over [lmap net [clock_nets_over $most] {string cat [$net getName] " ([llength [net_loads $net]])"}]
if {$over ne {}} {
    error "[llength $over] clock nets drive more than $most loads: [lrange $over 0 9]"
}
log "Clock nets: every driven net within $most loads"

# Insertion delay and skew over core registers and SRAM clock pins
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

write_db $::env(PNR_DIR)/4_cts.odb
