# Spare cell ECO of sic

package require json

set started [clock seconds]
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(SPARE_BASE_DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
file mkdir $::env(PNR_DIR)
set report $::env(PNR_DIR)/5_2_spares.rpt
file delete $report

# Procedures of the functional ECO and the spare set
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/procs.tcl
load_eco_procs {log step_time microns find_master find_iterm pin_name inst_center distance net_loads net_driver
    single_input clock_root is_flop cell_states net_pins legalize_only leaf_clock_net route_eco antenna_nets}
source $eco_dir/spare_set.tcl
set step_started $started
set fanout_limit 8
set retried {}

log "Spare ECO of $::env(SPARE_BASE_DB)"
log "Plan: $::env(SPARE_PLAN)"

# Stop unless the base is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0 || ![grt::have_routes]} {
    error "the base database holds no detailed or no global route"
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/padding.tcl
source $flow_dir/drt.tcl
source $flow_dir/clock_nets.tcl
set trunk_states [trunk_cell_states [trunk_clock_nets]]
pad_cells
check_padding "base database"

# Route as the global route stage did
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# Take out fill
remove_fillers

# Read the plan
set stream [open $::env(SPARE_PLAN)]
set plan [json::json2dict [read $stream]]
close $stream
set reach [expr {round([dict get $plan reach_um] * $units)}]
set clusters [dict get $plan clusters]
log "Plan: [llength $clusters] clusters of [dict get $plan cluster_cells] cells, reach [dict get $plan reach_um] um"

set base_states [cell_states]
set pins_before [net_pins]
log "Base: [dict size $base_states] cells, [dict size $pins_before] signal nets ([step_time])"

global_route -start_incremental

# Create the tie nets of each cluster
set new_cells [dict create]
set new_nets {}
set cluster_cells [dict create]
set tie_nets [dict create]
foreach cluster $clusters {
    set cluster_name [dict get $cluster name]
    set point [list [expr {round([dict get $cluster x_um] * $units)}] [expr {round([dict get $cluster y_um] * $units)}]]
    dict set cluster_cells $cluster_name [list $point {}]
    foreach {value count} [spare_tie_counts] {
        set stem [expr {$value ? "high" : "low"}]
        for {set index 0} {$index < $count} {incr index} {
            set net [odb::dbNet_create $block spare_${cluster_name}_${stem}_$index]
            dict lappend tie_nets $cluster_name [list $value $net]
            lappend new_nets [$net getName]
        }
    }
}

# Cells of a cluster: kind, master and tie of each pin
# The ties come first, one for each tie net.
proc cluster_members {cluster_name} {
    set members {}
    set index [dict create 0 0 1 0]
    foreach entry [dict get $::tie_nets $cluster_name] {
        lassign $entry value net
        lassign [dict get $::spare_ties $value] master pin
        set kind [expr {$value ? "tiehi" : "tielo"}]
        lappend members [list ${kind}_[dict get $index $value] $master [list $pin $net]]
        dict incr index $value
    }
    foreach {kind master count pins} $::spare_set {
        for {set copy 0} {$copy < $count} {incr copy} {
            set ties {}
            foreach {pin value} $pins {
                set joined {}
                foreach entry [dict get $::tie_nets $cluster_name] {
                    lassign $entry tie_value net
                    set used [expr {[dict exists $::tie_loads [$net getName]] ? [dict get $::tie_loads [$net getName]] : 0}]
                    if {$tie_value == $value && $used < $::spare_tie_fanout} {
                        set joined $net
                        dict set ::tie_loads [$net getName] [expr {$used + 1}]
                        break
                    }
                }
                if {$joined eq {}} {
                    error "cluster $cluster_name: no tie net of value $value with room for ${kind}_$copy/$pin"
                }
                lappend ties $pin $joined
            }
            lappend members [list ${kind}_$copy $master $ties]
        }
    }
    return $members
}

# Free row space
source $::env(RULES_DIR)/padding.tcl
source $eco_dir/spare_rows.tcl
load_row_space

# Create the spares and place them, widest first
set tie_loads [dict create]
set placed {}
foreach cluster $clusters {
    set cluster_name [dict get $cluster name]
    foreach member [cluster_members $cluster_name] {
        lassign $member kind master ties
        set inst [odb::dbInst_create $block [find_master $master] spare_${cluster_name}_$kind]
        foreach {pin net} $ties {
            [find_iterm $inst $pin] connect $net
        }
        lappend placed [list [[find_master $master] getWidth] $cluster_name $inst]
        dict set new_cells [$inst getName] {}
        set entry [dict get $cluster_cells $cluster_name]
        dict set cluster_cells $cluster_name [list [lindex $entry 0] [concat [lindex $entry 1] [list $inst]]]
    }
}
set farthest_shift 0
foreach entry [lsort -integer -decreasing -index 0 $placed] {
    lassign $entry width cluster_name inst
    set shift [place_near $inst [lindex [dict get $cluster_cells $cluster_name] 0]]
    set farthest_shift [expr {max($farthest_shift, $shift)}]
}
global_connect
log "Created [dict size $new_cells] cells and [llength $new_nets] tie nets in [llength $clusters] clusters,\
    the farthest [microns $farthest_shift] um from its point ([step_time])"

# Place again each spare that the placement check rejects
# The check also holds cells off shapes that this search does not see
# (blocked layers). A rejected place stays taken, and the cell goes to the
# next free place.
for {set pass 1} {1} {incr pass} {
    utl::teeStringBegin
    set failed [catch {check_placement -verbose} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set rejected [lsort -unique [regexp -all -inline -line {spare_c\d+_[a-z0-9]+_\d+} $text]]
    if {$rejected eq {} || $pass > 20} {
        error "placement check, pass $pass: $message"
    }
    foreach name $rejected {
        set inst [$block findInst $name]
        regexp {^spare_(c\d+)_} $name -> cluster_name
        set shift [place_near $inst [lindex [dict get $cluster_cells $cluster_name] 0]]
        set farthest_shift [expr {max($farthest_shift, $shift)}]
    }
    log "Placement check, pass $pass: [llength $rejected] spares placed again, the farthest now\
        [microns $farthest_shift] um from its point"
}
check_padding "spare placement"

# Stop on an open input
# Diodes alone stay open until a fix joins them to a net.
dict for {name unused} $new_cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "input [pin_name $iterm] is on no net"
        }
    }
}
foreach name $new_nets {
    set loads [net_loads [$block findNet $name]]
    if {$loads > $spare_tie_fanout} {
        error "tie net $name has $loads loads, over $spare_tie_fanout"
    }
}

# Keep every spare and tie net as it is
dict for {name unused} $new_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $new_nets {
    [$block findNet $name] setDoNotTouch 1
}

# Reach of the clusters
# A fix takes each kind of cell from whichever cluster is nearest, so every
# flip-flop of the planned groups must have a spare of every kind within the
# reach, and a spare flip-flop within the flip-flop reach. A cluster's
# centre is the middle of its cells but the flip-flop, which takes the
# nearest place that holds it.
set flop_reach [expr {round([dict get $plan flop_reach_um] * $units)}]
set centres [dict create]
set kind_points [dict create]
dict for {cluster_name entry} $cluster_cells {
    lassign $entry point members
    set gates {}
    foreach inst $members {
        regexp {^spare_c\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
        dict lappend kind_points $kind [inst_center $inst]
        if {$kind ne "flop"} {
            lappend gates $inst
        }
    }
    set x 0
    set y 0
    foreach inst $gates {
        lassign [inst_center $inst] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
    }
    set centre [list [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]]
    set spread 0
    foreach inst $gates {
        set spread [expr {max($spread, [distance [inst_center $inst] $centre])}]
    }
    set flop_away [distance [inst_center [$block findInst spare_${cluster_name}_flop_0]] $point]
    dict set centres $cluster_name [list $centre [distance $centre $point] $spread $flop_away]
}
set farthest [dict create]
set kind_farthest [dict create]
set flop_count 0
set beyond {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [string match spare_* [$inst getName]]} {
        continue
    }
    set prefix_found 0
    foreach group [dict get $plan groups] {
        if {[string first [dict get $group prefix] [$inst getName]] == 0} {
            set prefix_found 1
            break
        }
    }
    if {!$prefix_found} {
        continue
    }
    incr flop_count
    set here [inst_center $inst]
    set best {}
    dict for {cluster_name entry} $centres {
        set gap [distance $here [lindex $entry 0]]
        if {$best eq {} || $gap < $best_gap} {
            set best $cluster_name
            set best_gap $gap
        }
    }
    if {![dict exists $farthest $best] || $best_gap > [dict get $farthest $best]} {
        dict set farthest $best $best_gap
    }
    dict for {kind points} $kind_points {
        set nearest {}
        foreach point $points {
            set gap [distance $here $point]
            if {$nearest eq {} || $gap < $nearest} {
                set nearest $gap
            }
        }
        if {![dict exists $kind_farthest $kind] || $nearest > [dict get $kind_farthest $kind]} {
            dict set kind_farthest $kind $nearest
        }
        if {$nearest > ($kind eq "flop" ? $flop_reach : $reach)} {
            lappend beyond "[$inst getName] ($kind [microns $nearest] um)"
        }
    }
}

# Leaf clock nets with room near each spare flip-flop
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [net_driver $net] ne "NULL" && [leaf_clock_net $net] &&
        [net_loads $net] < $fanout_limit} {
        lappend leaf_nets $net
    }
}
log "\nClusters"
log [format "%-8s %-20s %8s %8s %10s %10s  %s" Cluster "Centre (um)" "Moved" "Spread" "Farthest" "Flip-flop" \
    "Leaf nets with room (core/axi/conv)"]
dict for {cluster_name entry} $centres {
    lassign $entry centre moved spread flop_away
    set flop [$block findInst spare_${cluster_name}_flop_0]
    set counts [dict create clk_core 0 clk_axi 0 clk_conv 0]
    foreach net $leaf_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [distance [inst_center [$iterm getInst]] [inst_center $flop]] <= $reach} {
                dict incr counts [clock_root $net]
                break
            }
        }
    }
    set far [expr {[dict exists $farthest $cluster_name] ? [microns [dict get $farthest $cluster_name]] : "none"}]
    log [format "%-8s %-20s %8s %8s %10s %10s  %d/%d/%d" $cluster_name \
        "[microns [lindex $centre 0]], [microns [lindex $centre 1]]" [microns $moved] [microns $spread] $far \
        [microns $flop_away] [dict get $counts clk_core] [dict get $counts clk_axi] [dict get $counts clk_conv]]
}
log "Reach: $flop_count flip-flops of the planned groups"
dict for {kind gap} $kind_farthest {
    log [format "Reach: farthest %-6s %8s um" $kind [microns $gap]]
}
if {[llength $beyond]} {
    error "[llength $beyond] flip-flop and kind pairs lie beyond the reach of a spare, first [lindex $beyond 0]"
}
log "Placement and checks ([step_time])"

# Route the new nets
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed $name
    }
}
foreach name $changed {
    if {$name ni $new_nets} {
        error "base net $name changed its pins"
    }
}
utl::teeStringBegin
global_route -end_incremental -verbose
set text [utl::teeStringEnd]
set layers [regexp -all -inline -line {^Metal\d\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+} $text]
if {$layers eq {}} {
    error "no congestion report from the incremental global route"
}
set overflow 0
foreach line $layers {
    incr overflow [string trim [lindex [split $line /] end]]
}
log "Incremental global route: overflow $overflow ([step_time])"
if {$overflow > 0} {
    write_db $::env(PNR_DIR)/5_2_spares_failed.odb
    error "the incremental global route left an overflow of $overflow, see 5_2_spares_failed.odb"
}

# Detailed route with the trunk nets held
set held [hold_trunk_nets [trunk_clock_nets]]
log "Trunk nets held: [dict size $held]"
set violations [route_eco "first pass"]

# Repair antennas with diodes, legalized alone
set diodes [dict create]
set nets [antenna_nets]
for {set pass 1} {$nets > 0 && $pass <= $::env(ANTENNA_ITERATIONS)} {incr pass} {
    log "Antenna check: $nets nets over the ratio, repair pass $pass"
    set existing [dict create]
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    set inserted [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            dict set inserted [$inst getName] 1
        }
    }
    log "Antenna pass $pass: [dict size $inserted] diodes inserted"
    dict for {name unused} $inserted {
        set inst [$block findInst $name]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        lassign [$inst getLocation] x y
        log "  $name on net [join $nets {, }] at ([microns $x], [microns $y])"
    }
    set diodes [dict merge $diodes $inserted]
    legalize_only $inserted
    set violations [route_eco "antenna pass $pass"]
    set nets [antenna_nets]
}
release_trunk_nets $held
set nets [antenna_nets]
log "Routing: $violations violations, $nets antenna nets ([step_time])"

# Stop on an unrouted net or a base cell that moved
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
        lappend open [$net getName]
    }
}
relock_trunk_cells $trunk_states
set moved {}
dict for {name before} $base_states {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved $name
        continue
    }
    set after [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$before ne $after} {
        lappend moved $name
        if {[llength $moved] <= 10} {
            log "Base cell $name changed: $before -> $after"
        }
    }
}

# Summary
log "\nSummary"
dict for {cluster_name entry} $cluster_cells {
    lassign $entry point members
    set line {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend line "[$inst getName] ([microns $x], [microns $y])"
    }
    log "Cluster $cluster_name: [join $line {, }]"
}
log "Cells added: [dict size $new_cells] spares, [dict size $diodes] antenna diodes"
log "Tie nets added: [llength $new_nets]"
log "Nets rerouted beside the new ones: [llength [lsort -unique $retried]]"
log "Base cells moved, changed or removed: [llength $moved]"
log "Routing violations: $violations"
log "Antenna nets: $nets"
log "Unrouted nets: [llength $open]"
log "Run time: [expr {[clock seconds] - $started}] s"

# Check and write the database
if {[catch {check_placement -verbose; check_padding "spare ECO"} message]} {
    write_db $::env(PNR_DIR)/5_2_spares_failed.odb
    error "placement check after routing: $message, see 5_2_spares_failed.odb"
}
if {$violations || $nets || [llength $moved] || [llength $open]} {
    write_db $::env(PNR_DIR)/5_2_spares_failed.odb
    error "the ECO left $violations routing violations, $nets antenna nets, [llength $moved] base cells moved and\
        [llength $open] unrouted nets (first [lindex $open 0]), see 5_2_spares_failed.odb"
}
write_db $::env(PNR_DIR)/5_2_route.odb
log "Wrote $::env(PNR_DIR)/5_2_route.odb"
