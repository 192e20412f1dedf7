# Spare cluster plan of sic

package require json::write

foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_db $::env(PLAN_DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/procs.tcl
load_eco_procs {microns distance net_loads net_driver single_input clock_root is_flop flop_domain inst_center
    leaf_clock_net}
source $eco_dir/spare_set.tcl

set radius [expr {round($::env(PLAN_RADIUS) * $units)}]
set reach [expr {round($::env(PLAN_REACH) * $units)}]
set step [expr {round($::env(PLAN_STEP) * $units)}]
set window [expr {round($::env(PLAN_WINDOW) * $units)}]
set fanout_limit 8

# Register groups that a later fix is likely to touch
set groups {
    regs      u_regs.
    subtract  u_datapath.u_subtract.
    pairing   u_pairing.
    frame_seq u_datapath.u_seq.
    fifo_tx   u_fifo_tx.
    fifo_rx   u_fifo_rx.
    fifo_out  u_fifo_out.
    axi       u_axi.
}
set flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set name [$inst getName]
    foreach {group prefix} $groups {
        if {[string first $prefix $name] == 0} {
            lappend flops [list $group $inst {*}[inst_center $inst]]
            break
        }
    }
}
puts "plan: [llength $flops] flip-flops in [expr {[llength $groups] / 2}] groups"

# Slack of each group at the slow corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(PLAN_SPEF)
set slack [dict create]
foreach entry $flops {
    lassign $entry group inst
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==D"]
    set value [get_property $pin slack_max]
    if {![string is double -strict $value]} {
        error "no setup slack at [$inst getName]/D"
    }
    dict lappend slack $group $value
}
proc quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Free area around each point
# Bins of a sixth of the window count their row area less the cells on
# them, fill aside. A point takes the bins whose middles lie in the window
# centred on it.
set bin [expr {$window / 6}]
set row_area [dict create]
set used [dict create]
proc add_box {table x0 y0 x1 y1} {
    upvar $table bins
    for {set bx [expr {$x0 / $::bin}]} {$bx * $::bin < $x1} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by * $::bin < $y1} {incr by} {
            set width [expr {min($x1, ($bx + 1) * $::bin) - max($x0, $bx * $::bin)}]
            set height [expr {min($y1, ($by + 1) * $::bin) - max($y0, $by * $::bin)}]
            if {$width > 0 && $height > 0} {
                dict incr bins "$bx $by" [expr {wide($width) * $height}]
            }
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    add_box row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    add_box used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc free_area {x y} {
    set half [expr {$::window / 2}]
    set free 0
    for {set bx [expr {($x - $half) / $::bin}]} {$bx * $::bin < $x + $half} {incr bx} {
        for {set by [expr {($y - $half) / $::bin}]} {$by * $::bin < $y + $half} {incr by} {
            set middle_x [expr {$bx * $::bin + $::bin / 2}]
            set middle_y [expr {$by * $::bin + $::bin / 2}]
            if {abs($middle_x - $x) > $half || abs($middle_y - $y) > $half} {
                continue
            }
            set key "$bx $by"
            set rows [expr {[dict exists $::row_area $key] ? [dict get $::row_area $key] : 0}]
            set cells [expr {[dict exists $::used $key] ? [dict get $::used $key] : 0}]
            incr free [expr {max(0, $rows - $cells)}]
        }
    }
    return [expr {double($free) / $::units / $::units}]
}

# Area and leakage of one cluster
# Leakage is the typical corner's, where sign-off measures power.
set cluster_cells {}
foreach {kind master count pins} $spare_set {
    lappend cluster_cells $master $count
}
foreach {value count} [spare_tie_counts] {
    lappend cluster_cells [lindex [dict get $spare_ties $value] 0] $count
}
set stream [open [lindex $::env(LIB_TYP) 0]]
set liberty [read $stream]
close $stream
set cluster_area 0.0
set cluster_leakage 0.0
set cluster_count 0
foreach {master count} $cluster_cells {
    set cell [$db findMaster $master]
    set cluster_area [expr {$cluster_area + $count * [$cell getWidth] * [$cell getHeight] / double($units) / $units}]
    if {![regexp -indices "cell \\(\"?$master\"?\\)" $liberty found] ||
        ![regexp -start [lindex $found 0] {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $liberty -> leakage]} {
        error "no leakage of $master in the typical Liberty"
    }
    set cluster_leakage [expr {$cluster_leakage + $count * $leakage}]
    incr cluster_count $count
}
set minimum_free [expr {$::env(PLAN_FREE_RATIO) * $cluster_area}]

# Free row space and the widest cell of the set
source $::env(RULES_DIR)/padding.tcl
source $eco_dir/spare_rows.tcl
load_row_space
set widest {}
foreach {kind master count pins} $spare_set {
    set cell [$db findMaster $master]
    if {$widest eq {} || [$cell getWidth] > [$widest getWidth]} {
        set widest $cell
    }
}
puts [format "plan: a cluster has %d cells, %.2f um2, %.2f nW of leakage; a point needs %.0f um2 free in %s um" \
    $cluster_count $cluster_area [expr {$cluster_leakage / 1000.0}] $minimum_free [microns $window]]

# Candidate points on a grid over the groups
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach entry $flops {
    lassign $entry group inst x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
}
set candidates {}
for {set x [expr {int($x0)}]} {$x <= $x1} {incr x $step} {
    for {set y [expr {int($y0)}]} {$y <= $y1} {incr y $step} {
        if {[free_area $x $y] >= $minimum_free} {
            lappend candidates [list $x $y]
        }
    }
}
puts "plan: [llength $candidates] candidate points with room"

# Cover every flip-flop, most uncovered first
set index 0
foreach candidate $candidates {
    set covered($index) {}
    set flop_index 0
    foreach entry $flops {
        if {[distance $candidate [lrange $entry 2 3]] <= $radius} {
            lappend covered($index) $flop_index
        }
        incr flop_index
    }
    incr index
}
for {set flop_index 0} {$flop_index < [llength $flops]} {incr flop_index} {
    set open($flop_index) 1
}
set chosen {}
while {[array size open] > 0} {
    set best -1
    set best_count 0
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        set count 0
        foreach flop_index $covered($index) {
            if {[info exists open($flop_index)]} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
    }
    if {$best < 0} {
        set names {}
        foreach flop_index [array names open] {
            lassign [lindex $flops $flop_index] group inst x y
            lappend names "[$inst getName] ([microns $x], [microns $y])"
        }
        error "[array size open] flip-flops lie beyond [microns $radius] um of every candidate point: [join $names {, }]"
    }
    lappend chosen [lindex $candidates $best]
    foreach flop_index $covered($best) {
        unset -nocomplain open($flop_index)
    }
}

# Name the clusters from the top left, in bands of the reach
set chosen [lsort -command {apply {{a b} {
    set band_a [expr {-[lindex $a 1] / $::reach}]
    set band_b [expr {-[lindex $b 1] / $::reach}]
    if {$band_a != $band_b} {
        return [expr {$band_a < $band_b ? -1 : 1}]
    }
    return [expr {[lindex $a 0] - [lindex $b 0]}]
}}} $chosen]

# Flip-flops and leaf clock nets of each cluster
# A flip-flop belongs to its nearest cluster. A leaf net counts where it has
# room under the fanout limit and a sink within the reach of the spare
# flip-flop's trial place.
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [net_driver $net] ne "NULL" && [leaf_clock_net $net] &&
        [net_loads $net] < $fanout_limit} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [inst_center [$iterm getInst]]
            }
        }
        lappend leaf_nets [list [clock_root $net] [expr {$fanout_limit - [net_loads $net]}] $sinks]
    }
}
set clusters {}
set number 0
foreach point $chosen {
    incr number
    dict set clusters [format c%02d $number] [dict create point $point flops 0 farthest 0 groups [dict create]]
}
foreach entry $flops {
    lassign $entry group inst x y
    set best {}
    dict for {name cluster} $clusters {
        set reach_now [distance [list $x $y] [dict get $cluster point]]
        if {$best eq {} || $reach_now < $best_distance} {
            set best $name
            set best_distance $reach_now
        }
    }
    dict set clusters $best flops [expr {[dict get $clusters $best flops] + 1}]
    dict set clusters $best farthest [expr {max([dict get $clusters $best farthest], $best_distance)}]
    set counts [dict get $clusters $best groups]
    dict incr counts $group
    dict set clusters $best groups $counts
}

# Trial places of the spare flip-flops
# Each cluster's flip-flop takes the free place nearest its point, in the
# order of the clusters, as the ECO places it. A new state bit gets paths of
# its own, so its reach is judged against the period rather than the slack
# of existing paths.
set flop_master {}
foreach {kind master count pins} $spare_set {
    if {[[$db findMaster $master] findMTerm SCD] ne "NULL"} {
        set flop_master [$db findMaster $master]
    }
}
dict for {name cluster} $clusters {
    set place [find_place $flop_master [dict get $cluster point]]
    take_place $flop_master $place
    lassign $place shift row x y
    dict set clusters $name flop [list [expr {$x + [$flop_master getWidth] / 2}] [expr {$y + [$flop_master getHeight] / 2}]]
    dict set clusters $name flop_shift $shift
}
set flop_reach [expr {round($::env(PLAN_FLOP_REACH) * $units)}]
set flop_farthest 0
set flop_beyond {}
foreach entry $flops {
    lassign $entry group inst x y
    set nearest {}
    dict for {name cluster} $clusters {
        set gap [distance [list $x $y] [dict get $cluster flop]]
        if {$nearest eq {} || $gap < $nearest} {
            set nearest $gap
        }
    }
    set flop_farthest [expr {max($flop_farthest, $nearest)}]
    if {$nearest > $flop_reach} {
        lappend flop_beyond [$inst getName]
    }
}
puts "plan: farthest flip-flop of the groups from a spare flip-flop [microns $flop_farthest] um,\
    [llength $flop_beyond] beyond [microns $flop_reach] um"
if {[llength $flop_beyond]} {
    error "[llength $flop_beyond] flip-flops lie beyond [microns $flop_reach] um of every spare flip-flop,\
        first [lindex $flop_beyond 0]"
}
dict for {name cluster} $clusters {
    set counts [dict create clk_core 0 clk_axi 0 clk_conv 0]
    foreach leaf $leaf_nets {
        lassign $leaf domain room sinks
        foreach sink $sinks {
            if {[distance $sink [dict get $cluster flop]] <= $reach} {
                dict incr counts $domain
                break
            }
        }
    }
    dict set clusters $name leaf_nets $counts
}

# Report and write the plan
set lines {}
puts [format "plan: %-4s %8s %8s %6s %9s %9s  %-40s %s" cluster x_um y_um flops farthest flop_away groups \
    "leaf nets with room (core axi conv)"]
dict for {name cluster} $clusters {
    lassign [dict get $cluster point] x y
    set group_text [join [lmap {group count} [dict get $cluster groups] {format %s:%d $group $count}] " "]
    set leaf [dict get $cluster leaf_nets]
    puts [format "plan: %-4s %8s %8s %6d %9s %9s  %-40s %d %d %d" $name [microns $x] [microns $y] [dict get $cluster flops] \
        [microns [dict get $cluster farthest]] [microns [dict get $cluster flop_shift]] $group_text [dict get $leaf clk_core] [dict get $leaf clk_axi] \
        [dict get $leaf clk_conv]]
    set group_json [dict create]
    dict for {group count} [dict get $cluster groups] {
        dict set group_json $group $count
    }
    lappend lines [json::write object name [json::write string $name] x_um [microns $x] y_um [microns $y] \
        flops [dict get $cluster flops] farthest_um [microns [dict get $cluster farthest]] \
        flop_x_um [microns [lindex [dict get $cluster flop] 0]] flop_y_um [microns [lindex [dict get $cluster flop] 1]] \
        flop_away_um [microns [dict get $cluster flop_shift]] \
        groups [json::write object {*}$group_json] \
        leaf_nets [json::write object {*}[dict get $cluster leaf_nets]]]
}
set group_lines {}
foreach {group prefix} $groups {
    set values [dict get $slack $group]
    set figures [list [llength $values] [quantile $values 0] [quantile $values 0.1] [quantile $values 0.5]]
    puts [format "plan: group %-9s %4d flip-flops, setup slack at D: least %.2f ns, 10%% %.2f ns, median %.2f ns" \
        $group {*}$figures]
    lappend group_lines [json::write object name [json::write string $group] prefix [json::write string $prefix] \
        flops [lindex $figures 0] slack_least_ns [format %.2f [lindex $figures 1]] \
        slack_p10_ns [format %.2f [lindex $figures 2]] slack_median_ns [format %.2f [lindex $figures 3]]]
}
set total_cells [expr {$cluster_count * [dict size $clusters]}]
set total_area [expr {$cluster_area * [dict size $clusters]}]
puts [format "plan: %d clusters, %d cells, %.1f um2, %.1f nW of leakage" [dict size $clusters] $total_cells $total_area \
    [expr {$cluster_leakage * [dict size $clusters] / 1000.0}]]
set json [json::write object \
    comment [json::write string "Generated by eco/spare_plan.tcl (make spare-plan) from $::env(PLAN_SOURCE)"] \
    radius_um [microns $radius] reach_um [microns $reach] flop_reach_um [microns $flop_reach] \
    flop_farthest_um [microns $flop_farthest] step_um [microns $step] window_um [microns $window] \
    free_ratio $::env(PLAN_FREE_RATIO) cluster_cells $cluster_count cluster_area_um2 [format %.2f $cluster_area] \
    cluster_leakage_nw [format %.3f [expr {$cluster_leakage / 1000.0}]] total_cells $total_cells \
    total_area_um2 [format %.2f $total_area] groups [json::write array {*}$group_lines] \
    clusters [json::write array {*}$lines]]
set stream [open $::env(PLAN_OUT) w]
puts $stream $json
close $stream
puts "plan: wrote $::env(PLAN_OUT)"
