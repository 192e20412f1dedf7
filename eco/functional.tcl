# Functional ECO of sic

package require json

set started [clock seconds]
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
file mkdir $::env(PNR_DIR)
set report $::env(PNR_DIR)/5_2_functional.rpt
file delete $report

proc log {text} {
    puts $text
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

proc step_time {} {
    set now [clock seconds]
    set elapsed [expr {$now - $::step_started}]
    set ::step_started $now
    return "$elapsed s"
}
set step_started $started

proc microns {dbu} {
    return [format %.2f [expr {double($dbu) / $::units}]]
}

log "Functional ECO of $::env(ECO_BASE_DB)"
log "Edit list: $::env(ECO_EDITS)"

# Stop unless the base is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "the base database holds no detailed route"
}
if {![grt::have_routes]} {
    error "the base database holds no global route"
}

# Read the constraints with the tree built
# Global route tells leaf clock nets from trunk nets by the registers that
# the timing graph sees, so Liberty and the constraints are read first.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/padding.tcl
source $flow_dir/drt.tcl
source $flow_dir/clock_nets.tcl
set trunk_states [trunk_cell_states [trunk_clock_nets]]
pad_cells
check_padding "base database"

# Route as the global route stage did
# Clock nets above the leaves stay on the clock layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# Take out fill before any cell moves
remove_fillers

# Read the edit list
if {![file exists $::env(ECO_EDITS)]} {
    error "no edit list at $::env(ECO_EDITS)"
}
set stream [open $::env(ECO_EDITS)]
set edits [json::json2dict [read $stream]]
close $stream
foreach key [dict keys $edits] {
    if {$key ni {comment new_nets cells registers rewire}} {
        error "unknown entry $key in the edit list"
    }
}
foreach key {new_nets cells registers rewire} {
    if {![dict exists $edits $key]} {
        dict set edits $key {}
    }
}
log "Edit list: [llength [dict get $edits new_nets]] new nets, [llength [dict get $edits cells]] cells,\
    [llength [dict get $edits registers]] registers, [llength [dict get $edits rewire]] pins to rewire"

# Lookups that stop on a missing object
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "no position for pin [pin_name $iterm]"
    }
    return [list $x $y]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Loads of a net
# Antenna diodes are no loads.
proc net_loads {net} {
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr loads
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A one-input, one-output cell passes its input straight on
proc single_input {inst} {
    set inputs {}
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        } else {
            incr outputs
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

# Clock port of a clock net, through tree cells and clock gates
proc clock_root {net} {
    global clock_root_of
    set name [$net getName]
    if {[info exists clock_root_of($name)]} {
        return $clock_root_of($name)
    }
    foreach bterm [$net getBTerms] {
        set clock_root_of($name) [$bterm getName]
        return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "clock net $name has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
        set input CLK
    } else {
        set input [single_input $inst]
    }
    if {$input eq "" || [[$inst findITerm $input] getNet] eq "NULL"} {
        error "clock net $name is driven by [[$inst getMaster] getName] [$inst getName]"
    }
    set clock_root_of($name) [clock_root [[$inst findITerm $input] getNet]]
    return $clock_root_of($name)
}

proc is_flop {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] ne "NULL"}]
}

proc flop_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "flip-flop [$inst getName] has no clock"
    }
    return [clock_root $net]
}

# Port, clock domain or logic behind a data net, through buffers
proc data_source {net} {
    if {[$net getBTermCount] > 0} {
        return port
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return logic
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
        return [flop_domain $inst]
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        return [data_source [[$inst findITerm [single_input $inst]] getNet]]
    }
    return logic
}

# A flop that captures a port or another domain may be a synchronizer's first stage
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set source [data_source $net]
    return [expr {$source ne "logic" && $source ne [flop_domain $inst]}]
}

proc flop_output {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Scan input port and position of a flop, walking its chain back
proc chain_position {inst} {
    set position 1
    set net [[$inst findITerm SCD] getNet]
    for {set steps 0} {$steps < 100000} {incr steps} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $position]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "scan net [$net getName] has no driver"
        }
        set cell [$driver getInst]
        if {[is_flop $cell]} {
            incr position
            set net [[$cell findITerm SCD] getNet]
        } elseif {[$cell findITerm GATE_N] ne "NULL"} {
            set net [[$cell findITerm D] getNet]
        } elseif {[set input [single_input $cell]] ne ""} {
            set net [[$cell findITerm $input] getNet]
        } else {
            error "scan path of [$inst getName] runs into [[$cell getMaster] getName] [$cell getName]"
        }
    }
    error "scan path of [$inst getName] does not end"
}

# Master, origin, orientation and status of every cell
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $states
}

# Pins of every signal net
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [pin_name $iterm]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Legalize some cells with every other one locked
# Tree cells that an antenna repair unlocked go back as they were first.
proc legalize_only {movable} {
    relock_trunk_cells $::trunk_states
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement} message options]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        return -options $options $message
    }
    log "Legalized [dict size $movable] cells with [llength $locked] others locked"
}

set base_states [cell_states]
set pins_before [net_pins]
log "Base: [dict size $base_states] cells, [dict size $pins_before] signal nets ([step_time])"

# Start the incremental global route before any edit
global_route -start_incremental

# Create the new nets
set new_cells [dict create]
foreach name [dict get $edits new_nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "new net $name already exists"
    }
    odb::dbNet_create $block $name
}
log "Nets created: [llength [dict get $edits new_nets]]"

# Create the combinational cells
# Gate names carry no function, so a name that the list repeats gets a
# suffix and a line in the report.
set renamed 0
foreach cell [dict get $edits cells] {
    set name [dict get $cell name]
    if {[dict exists $new_cells $name]} {
        for {set index 2} {[$block findInst ${name}_$index] ne "NULL"} {incr index} {}
        set source [expr {[dict exists $cell source] ? " (source [dict get $cell source])" : ""}]
        log "Warning: cell name $name repeats in the edit list, this [dict get $cell master]$source\
            becomes ${name}_$index"
        set name ${name}_$index
        incr renamed
    }
    if {[$block findInst $name] ne "NULL"} {
        error "new cell $name already exists"
    }
    set inst [odb::dbInst_create $block [find_master [dict get $cell master]] $name]
    dict for {pin net_name} [dict get $cell pins] {
        [find_iterm $inst $pin] connect [find_net $net_name]
    }
    dict set new_cells $name {}
}
log "Combinational cells created: [llength [dict get $edits cells]], $renamed of them renamed"

# Create the flip-flops as scan flip-flops
# A pin given as a list of base pins is connected once the flop is placed.
set new_flops [dict create]
foreach register [dict get $edits registers] {
    set name [dict get $register name]
    set plain [dict get $register master]
    if {![regsub {^sg13g2_} $plain sg13g2_s twin]} {
        error "register $name has master $plain, not a kit flip-flop"
    }
    set master [find_master $twin]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        error "$twin, the scan twin of $plain, has no scan pins"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "new register $name already exists"
    }
    set inst [odb::dbInst_create $block $master $name]
    set near [dict create]
    dict for {pin value} [dict get $register pins] {
        set iterm [find_iterm $inst $pin]
        if {[string match "near *" $value]} {
            set candidates {}
            foreach entry [dict get $value near] {
                lassign $entry base_name base_pin
                set base_iterm [find_iterm [find_inst $base_name] $base_pin]
                if {[$base_iterm getNet] eq "NULL"} {
                    error "register $name: candidate pin [pin_name $base_iterm] is on no net"
                }
                lappend candidates $base_iterm
            }
            if {$candidates eq {}} {
                error "register $name: no candidate pins for $pin"
            }
            dict set near $pin $candidates
        } else {
            $iterm connect [find_net $value]
        }
    }
    if {[flop_output $inst] eq "NULL"} {
        error "register $name has no output net"
    }
    if {![dict exists $near CLK] && [[$inst findITerm CLK] getNet] eq "NULL"} {
        error "register $name has no clock"
    }
    dict set new_flops $name $near
    dict set new_cells $name {}
    log "Register $name created as $twin"
}

# Rewire the listed pins
foreach entry [dict get $edits rewire] {
    set inst [find_inst [dict get $entry inst]]
    set iterm [find_iterm $inst [dict get $entry pin]]
    set net [find_net [dict get $entry net]]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "no net" : [$old getName]}]
    $iterm disconnect
    $iterm connect $net
    log "Rewired [pin_name $iterm]: $old_name -> [$net getName]"
}
global_connect

# Sweep dead gates
# A combinational cell whose outputs drive nothing goes, and so in turn may
# the cells that fed it. Flops, macros, clock tree cells and physical cells
# stay. A diode left alone on a dead net goes with it.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst findITerm CLK] ne "NULL" ||
        [$inst findITerm GATE_N] ne "NULL"} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {$net ne "NULL" && [net_loads $net] > 0} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set sweep_nets [dict create]
foreach name [dict get $edits new_nets] {
    dict set sweep_nets $name 1
}
for {set pass 1} {1} {incr pass} {
    set dead {}
    foreach inst [$block getInsts] {
        if {[sweepable $inst]} {
            lappend dead $inst
        }
    }
    if {$dead eq {}} {
        break
    }
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set sweep_nets [$net getName] 1
            }
        }
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $new_cells $name]} {
            log "Swept new cell $name ($master): its outputs drive nothing"
            dict unset new_cells $name
        } else {
            lassign [$inst getLocation] x y
            log "Swept $name ($master) at ([microns $x], [microns $y])"
        }
        lappend removed [list $name $master]
        odb::dbInst_destroy $inst
    }
    foreach name [dict keys $sweep_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [net_loads $net] > 0 || [net_driver $net] ne "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            if {[[$diode getMaster] getType] eq "CORE_ANTENNACELL"} {
                log "Swept diode [$diode getName] on dead net $name"
                lappend removed [list [$diode getName] [[$diode getMaster] getName]]
                odb::dbInst_destroy $diode
            }
        }
    }
}
set destroyed_nets {}
foreach name [dict keys $sweep_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        lappend destroyed_nets $name
        odb::dbNet_destroy $net
    }
}
log "Sweep: [llength $removed] cells removed in [expr {$pass - 1}] passes,\
    [llength $destroyed_nets] nets without pins removed"
foreach name $destroyed_nets {
    log "  net removed: $name"
}

# Place each new cell at the centroid of the pins it connects to
# An input counts by the driver of its net, an output by the centroid of its
# loads. Cells joined to new cells alone follow, from where those were put.
# A register that nothing places so takes the centroid of its clock and
# reset candidates.
proc pin_centroid {points} {
    set count [llength $points]
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc connection_points {inst pass} {
    global new_cells targets
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set ends {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL" &&
                ([$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal])} {
                lappend ends $other
            }
        }
        set net_points {}
        foreach other $ends {
            set name [[$other getInst] getName]
            if {$pass == 1 && ![dict exists $new_cells $name]} {
                lappend net_points [pin_point $other]
            } elseif {$pass > 1 && [dict exists $targets $name]} {
                lappend net_points [dict get $targets $name]
            }
        }
        if {$pass == 1} {
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend net_points [list $x $y]
                }
            }
        }
        if {$net_points ne {}} {
            lappend points [pin_centroid $net_points]
        }
    }
    return $points
}

set targets [dict create]
for {set pass 1} {[dict size $targets] < [dict size $new_cells]} {incr pass} {
    set placed [dict create]
    dict for {name unused} $new_cells {
        if {![dict exists $targets $name]} {
            set points [connection_points [$block findInst $name] $pass]
            if {$points ne {}} {
                dict set placed $name [pin_centroid $points]
            }
        }
    }
    if {[dict size $placed] == 0} {
        dict for {name near} $new_flops {
            if {![dict exists $targets $name] && [dict size $near] > 0} {
                set points {}
                dict for {pin candidates} $near {
                    lappend points [pin_centroid [lmap iterm $candidates {pin_point $iterm}]]
                }
                dict set placed $name [pin_centroid $points]
                log "Register $name placed by its candidate pins alone"
            }
        }
    }
    if {[dict size $placed] == 0} {
        set left {}
        foreach name [dict keys $new_cells] {
            if {![dict exists $targets $name]} {
                lappend left $name
            }
        }
        error "[llength $left] new cells connect to no placed pin, first [lindex $left 0]"
    }
    set targets [dict merge $targets $placed]
}
dict for {name target} $targets {
    set inst [$block findInst $name]
    lassign $target x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells with every base cell locked
legalize_only $new_cells
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign [dict get $targets $name] target_x target_y
    set shift [distance [inst_center $inst] [dict get $targets $name]]
    log "Placed $name ([[$inst getMaster] getName]) at ([microns $x], [microns $y]) [$inst getOrient],\
        [microns $shift] um from its target ([microns $target_x], [microns $target_y])"
}
log "Placement of [dict size $new_cells] new cells ([step_time])"

# Join each register to the nearest candidate net with spare fanout
# The fanout limit is 8 loads, so a net takes a new flop only below it. A
# clock joins a leaf net, one that drives only flop and macro pins: a
# candidate that also feeds a clock gate or a tree buffer is passed over.
set fanout_limit 8
set flop_report {}
proc leaf_clock_net {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL" &&
            !([is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
            return 0
        }
    }
    return 1
}

dict for {name near} $new_flops {
    set inst [$block findInst $name]
    set center [inst_center $inst]
    dict for {pin candidates} $near {
        set best {}
        set best_distance {}
        set passed [dict create]
        foreach candidate $candidates {
            set net [$candidate getNet]
            if {$pin eq "CLK" && ![leaf_clock_net $net]} {
                dict set passed [$net getName] 1
                continue
            }
            set reach [distance $center [pin_point $candidate]]
            if {[net_loads $net] < $fanout_limit && ($best eq {} || $reach < $best_distance)} {
                set best $net
                set best_distance $reach
            }
        }
        if {$best eq {}} {
            error "register $name: no candidate leaf net for $pin below $fanout_limit loads among\
                [llength $candidates] candidates ([dict size $passed] nets not leaves)"
        }
        [$inst findITerm $pin] connect $best
        log "Register $name: $pin joins [$best getName] ([$best getSigType], [net_loads $best] loads with it,\
            nearest candidate pin [microns $best_distance] um away; [llength $candidates] candidates)"
        dict for {passed_name unused} $passed {
            log "Register $name: candidate $passed_name passed over, it is no leaf clock net"
        }
    }
}

# Connect each scan enable to the nearest same-clock flop's net with spare fanout
set base_flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![dict exists $new_cells [$inst getName]]} {
        lappend base_flops $inst
    }
}
dict for {name near} $new_flops {
    set inst [$block findInst $name]
    set center [inst_center $inst]
    set domain [flop_domain $inst]
    set best {}
    set best_distance {}
    foreach flop $base_flops {
        set net [[$flop findITerm SCE] getNet]
        if {$net eq "NULL" || [flop_domain $flop] ne $domain || [net_loads $net] >= $fanout_limit} {
            continue
        }
        set reach [distance $center [inst_center $flop]]
        if {$best eq {} || $reach < $best_distance} {
            set best $flop
            set best_distance $reach
        }
    }
    if {$best eq {}} {
        error "register $name: no $domain flop with a scan enable net below $fanout_limit loads"
    }
    set net [[$best findITerm SCE] getNet]
    [$inst findITerm SCE] connect $net
    log "Register $name: SCE joins [$net getName] ([net_loads $net] loads with it) of [$best getName],\
        [microns $best_distance] um away"
}

# Stitch each register into a scan chain
# The nearest base flop of the same clock whose scan input comes straight
# from another flop of that clock takes the new flop in front of it. Chain
# starts, lockup latches and synchronizer first stages are passed over.
dict for {name near} $new_flops {
    set inst [$block findInst $name]
    set center [inst_center $inst]
    set domain [flop_domain $inst]
    set best {}
    set best_distance {}
    foreach flop $base_flops {
        set scan_net [[$flop findITerm SCD] getNet]
        if {$scan_net eq "NULL" || [flop_domain $flop] ne $domain} {
            continue
        }
        set reach [distance $center [inst_center $flop]]
        if {$best ne {} && $reach >= $best_distance} {
            continue
        }
        set driver [net_driver $scan_net]
        if {$driver eq "NULL" || [$scan_net getBTermCount] > 0} {
            continue
        }
        set previous [$driver getInst]
        if {![is_flop $previous] || [[$driver getMTerm] getName] ni {Q Q_N} || [flop_domain $previous] ne $domain ||
            [first_stage $flop] || [first_stage $previous]} {
            continue
        }
        set best $flop
        set best_distance $reach
    }
    if {$best eq {}} {
        error "register $name: no $domain flop to stitch it in front of"
    }
    set scan_net [[$best findITerm SCD] getNet]
    set previous [[net_driver $scan_net] getInst]
    set output [[flop_output $inst] getNet]
    [$inst findITerm SCD] connect $scan_net
    [$best findITerm SCD] disconnect
    [$best findITerm SCD] connect $output
    lassign [chain_position $inst] port position
    log "Register $name: scan chain $port, position $position, after [$previous getName] and before\
        [$best getName] ([microns $best_distance] um away); its output [$output getName] has [net_loads $output] loads"
    dict set flop_report $name chain "$port position $position, [$previous getName] -> $name -> [$best getName]"
}

# Stop on a new cell with an open input
dict for {name unused} $new_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            if {[$iterm getNet] eq "NULL"} {
                error "supply pin [pin_name $iterm] is on no net"
            }
            continue
        }
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "input [pin_name $iterm] is on no net"
        }
    }
}

# Check the placement and the padding
check_placement -verbose
check_padding "functional ECO placement"
log "Connections and checks ([step_time])"

# Unroute each net whose pins changed
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed $name
    }
}
set unrouted 0
set clock_changed {}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_changed $name
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
log "Nets changed: [llength $changed] ([llength $clock_changed] clock nets), $unrouted wires removed"

# Log the changed nets over the fanout limit
# They are left to the repair rounds of the ECO stage.
foreach name $changed {
    set loads [net_loads [$block findNet $name]]
    if {$loads > $fanout_limit} {
        log "Warning: net $name has $loads loads, over the limit of $fanout_limit"
    }
}

# Route the changed nets globally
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
    write_db $::env(PNR_DIR)/5_2_functional_failed.odb
    error "the incremental global route left an overflow of $overflow, see 5_2_functional_failed.odb"
}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
        error "changed net $name has no global route"
    }
}

# Detailed route, counting the violations left
# An ECO route can stop on a pin without an access point (DRT-1231) or on a
# diagonal it reads into its own wires (DRT-1010), on nets that were not
# touched. Their wires are removed and the route runs again from the guides.
set retried {}
proc route_eco {pass} {
    global block
    set started [clock seconds]
    set violations $::env(PNR_DIR)/5_2_functional_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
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
            -verbose 1} message]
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
            write_db $::env(PNR_DIR)/5_2_functional_failed.odb
            error "detailed route, $pass: $message, see 5_2_functional_failed.odb"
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
            lappend ::retried [$net getName]
        }
        log "Detailed route, $pass: stopped with $message, [llength $names] nets unrouted, attempt [expr {$attempt + 1}]"
    }
    set count [count_violations $violations]
    log "Detailed route, $pass: $count violations after [expr {[clock seconds] - $started}] s"
    return $count
}

proc antenna_nets {} {
    utl::teeStringBegin
    check_antennas -report_file $::env(PNR_DIR)/5_2_functional_antennas.rpt
    set text [utl::teeStringEnd]
    if {![regexp -line {Found (\d+) net violations} $text line nets]} {
        error "no count in the antenna check"
    }
    return $nets
}

# Route with the trunk nets held
# The clock nets above the leaf level are held as special nets, so that the
# router keeps their wire on the clock layers (see clock_nets.tcl).
set held [hold_trunk_nets [trunk_clock_nets]]
log "Trunk nets held: [dict size $held]"
set violations [route_eco "first pass"]

# Repair antennas with diodes, legalized alone
set diodes [dict create]
set diode_nets {}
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
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend diode_nets [[$iterm getNet] getName]
                }
            }
        }
    }
    log "Antenna pass $pass: [dict size $inserted] diodes inserted"
    set diodes [dict merge $diodes $inserted]
    legalize_only $inserted
    set violations [route_eco "antenna pass $pass"]
    set nets [antenna_nets]
}
release_trunk_nets $held
set nets [antenna_nets]
log "Routing: $violations violations, $nets antenna nets ([step_time])"

# Stop on an unrouted net
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
        lappend open [$net getName]
    }
}

# Layers of the rerouted clock nets
proc wire_layers {net} {
    set lengths [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {}} {
                dict incr lengths [[$decoder getLayer] getName] [distance $point $last]
            }
            set last $point
        }
    }
    return [join [lmap {layer length} $lengths {format "%s %s um" $layer [microns $length]}] ", "]
}
foreach name $clock_changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        log "Clock net $name: [wire_layers $net]"
    }
}

# Stop if a base cell moved
relock_trunk_cells $trunk_states
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_states $name]} {
        continue
    }
    set before [dict get $base_states $name]
    set after [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$before ne $after} {
        lappend moved $name
        if {[llength $moved] <= 10} {
            log "Base cell $name changed: $before -> $after"
        }
    }
}

# Summary
set rerouted [lsort -unique [concat $changed $retried $diode_nets]]
set rerouted [lsearch -all -inline -not -exact $rerouted {}]
log "\nSummary"
log "Cells added: [dict size $new_cells] ([dict size $new_flops] flip-flops), antenna diodes added: [dict size $diodes]"
dict for {name unused} $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    log "  $name [[$inst getMaster] getName] at ([microns $x], [microns $y])"
}
dict for {name unused} $diodes {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    log "  $name [[$inst getMaster] getName] at ([microns $x], [microns $y])"
}
dict for {name figures} $flop_report {
    set clock [[[$block findInst $name] findITerm CLK] getNet]
    log "Register $name: clock net [$clock getName] ([net_loads $clock] loads); scan chain [dict get $figures chain]"
}
log "Cells removed: [llength $removed]"
foreach entry $removed {
    log "  [lindex $entry 0] [lindex $entry 1]"
}
log "Nets rerouted: [llength $rerouted] ([llength $changed] changed, [llength [lsort -unique $retried]] unrouted\
    on a router stop, [llength [lsort -unique $diode_nets]] given diodes)"
foreach name $rerouted {
    log "  $name"
}
log "Base cells moved or changed: [llength $moved]"
log "Routing violations: $violations"
log "Antenna nets: $nets"
log "Unrouted nets: [llength $open]"
log "Run time: [expr {[clock seconds] - $started}] s"

# Check and write the database
if {[catch {check_placement -verbose; check_padding "functional ECO"} message]} {
    write_db $::env(PNR_DIR)/5_2_functional_failed.odb
    error "placement check after routing: $message, see 5_2_functional_failed.odb"
}
if {$violations || $nets || [llength $moved] || [llength $open]} {
    write_db $::env(PNR_DIR)/5_2_functional_failed.odb
    error "the ECO left $violations routing violations, $nets antenna nets, [llength $moved] base cells moved and\
        [llength $open] unrouted nets (first [lindex $open 0]), see 5_2_functional_failed.odb"
}
write_db $::env(PNR_DIR)/5_2_route.odb
log "Wrote $::env(PNR_DIR)/5_2_route.odb"
