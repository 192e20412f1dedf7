# Conformance report of a routed design

set design $::env(CONFORMANCE_DESIGN)
set rules_dir $::env(RULES_DIR)
set clock_ports {clk_core clk_axi clk_conv}
set clock_floor Metal4
set shown_per_figure 10

proc fail {message} {
    puts "check-conformance: $message, FAIL"
    exit 1
}

# Read the rules and the design
foreach file [list $design $rules_dir/padded_cells.txt $rules_dir/reserved_tracks.tcl] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_def $design
}
read_liberty $::env(STDCELL_LIB_SLOW)
source $rules_dir/reserved_tracks.tcl
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $design"
}
set tech [ord::get_db_tech]
set die [$block getDieArea]
set stream [open $rules_dir/padded_cells.txt]
set padded_masters [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
close $stream
if {[llength $padded_masters] == 0} {
    fail "no cell listed in $rules_dir/padded_cells.txt"
}
puts "conformance: read $design, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# Unpadded listed cells
# Every listed cell needs one free site on each side. Fill cells may fill
# that site, and every other cell, decaps included, counts as a neighbour.
set site_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
}
if {$site_width == 0} {
    fail "no rows in $design"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
set padded 0
set unpadded 0
foreach y [array names row_cells] {
    set cells [lsort -integer -index 0 $row_cells($y)]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x1 x2 inst
        if {[[$inst getMaster] getName] ni $padded_masters} {
            continue
        }
        incr padded
        set left_gap [expr {$index > 0 ? $x1 - [lindex $cells $index-1 1] : $site_width}]
        set right_gap [expr {$index < $count - 1 ? [lindex $cells $index+1 0] - $x2 : $site_width}]
        if {$left_gap < $site_width || $right_gap < $site_width} {
            incr unpadded
            if {$unpadded <= $shown_per_figure} {
                puts "conformance: unpadded [$inst getName] ([[$inst getMaster] getName]) at\
                    [microns $x1] [microns $y], gaps [microns $left_gap] and [microns $right_gap] um"
            }
        }
    }
}
puts "conformance: $padded listed cells placed, $unpadded without a free site on each side"
if {$padded == 0} {
    fail "no listed cell is placed in $design"
}

# Clock nets above the leaf level
# The clock network is traced from the clock ports through buffers,
# inverters and clock gates. A net that drives at least one of these is above
# the leaf level, even if it also drives a register, latch or SRAM. Antenna
# diodes and fill cells are left out, since antenna repair adds diodes to
# trunk nets.
proc tree_output {inst pin} {
    global tree_role
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists tree_role($name)]} {
        set tree_role($name) ""
        set cell [sta::find_liberty_cell $name]
        if {$cell ne "" && $cell ne "NULL" && ![$master isBlock]} {
            set inputs {}
            set outputs {}
            set ports [$cell liberty_port_iterator]
            while {[$ports has_next]} {
                set port [$ports next]
                if {[$port is_pwr_gnd]} continue
                if {[sta::liberty_port_direction $port] eq "input"} {
                    lappend inputs [$port bus_name]
                } else {
                    lappend outputs [list [$port bus_name] [string map {( "" ) "" " " ""} [$port function]]]
                }
            }
            $ports finish
            lassign [lindex $outputs 0] output function
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && $function in [list $inputs "!$inputs"]} {
                set tree_role($name) [list $inputs $output]
            } elseif {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
                set tree_role($name) {CLK GCLK}
            }
        }
    }
    lassign $tree_role($name) input output
    if {$pin ne $input} {
        return "NULL"
    }
    return [$inst findITerm $output]
}

set pending {}
foreach name $clock_ports {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}
if {[llength $pending] == 0} {
    fail "no clock port of $clock_ports in $design"
}
proc clock_sink {inst pin} {
    global sink_pins
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    set name [$master getName]
    if {![info exists sink_pins($name)]} {
        set cell [sta::find_liberty_cell $name]
        if {$cell eq "" || $cell eq "NULL"} {
            fail "no Liberty cell for $name on the clock network"
        }
        set sink_pins($name) {}
        foreach arcs [$cell timing_arc_sets] {
            if {[$arcs role] in {{Reg Clk to Q} {Latch En to Q}}} {
                lappend sink_pins($name) [[$arcs from] bus_name]
            }
        }
    }
    return [expr {$pin in $sink_pins($name)}]
}

set trunk_nets {}
set leaf_nets 0
set mixed_nets 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists seen([$net getName])]} {
        continue
    }
    set seen([$net getName]) 1
    set tree_loads 0
    set sink_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {$master_name eq "sg13g2_antennanp" || [string match sg13g2_fill* $master_name]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set output [tree_output $inst $pin]
        if {$output ne "NULL"} {
            incr tree_loads
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        } elseif {[clock_sink $inst $pin]} {
            incr sink_loads
        }
    }
    if {$tree_loads == 0} {
        incr leaf_nets
        continue
    }
    lappend trunk_nets $net
    if {$sink_loads} {
        incr mixed_nets
        if {$mixed_nets <= $shown_per_figure} {
            puts "conformance: mixed net [$net getName], $tree_loads tree cells and $sink_loads register, latch or SRAM clock pins"
        }
    }
}
puts "conformance: clock network of $clock_ports, [llength $trunk_nets] nets above the leaf level,\
    $mixed_nets of them mixed, $leaf_nets leaf nets"

# Router patches of every net
# The wire walk below does not return the router's patches (RECT in DEF), so
# they are read from a DEF of the design. Each net's count must equal the
# patches that its wire holds.
proc read_patches {} {
    global block tech
    set channel [file tempfile path conformance.def]
    close $channel
    write_def $path
    set stream [open $path]
    set patches [dict create]
    set in_nets 0
    set name ""
    set point {\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)}
    set rect {RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)}
    while {[gets $stream line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != [$tech getDbUnitsPerMicron]} {
            fail "the DEF of the design has $units units per micron, the database [$tech getDbUnitsPerMicron]"
        }
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            set in_nets 0
        } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> name]} {
        } elseif {$in_nets && [regexp "(?:ROUTED|NEW)\\s+(\\S+)\[^(\]*$point\\s+$rect" $line -> layer x y dx1 dy1 dx2 dy2]} {
            dict lappend patches $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        } elseif {$in_nets && [string match *RECT* $line]} {
            fail "unparsed patch in the DEF of the design: [string trim $line]"
        }
    }
    close $stream
    file delete $path
    set by_net [dict create]
    set read 0
    dict for {def_name list} $patches {
        set net [$block findNet $def_name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $def_name]]
        }
        if {$net eq "NULL"} {
            fail "no net $def_name for patches in the DEF of the design"
        }
        dict set by_net [$net getName] $list
        incr read [llength $list]
    }
    set held 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set count 0
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_RECT} {
                incr count
            }
        }
        set found [expr {[dict exists $by_net [$net getName]] ? [llength [dict get $by_net [$net getName]]] : 0}]
        if {$found != $count} {
            fail "net [$net getName] holds $count patches, its DEF gave $found"
        }
        incr held $count
    }
    puts "conformance: $held router patches read"
    return $by_net
}
set patches [read_patches]

# Walk the shapes of a routed net: segments, patches and the metal of its vias
# A via's metal also carries the via's bottom layer and origin.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    if {[dict exists $::patches [$net getName]]} {
        foreach patch [dict get $::patches [$net getName]] {
            lappend shapes [list patch {*}$patch]
        }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set via_box [$via getBBox]
                set origin_x [expr {$centre_x - ([$via_box xMin] + [$via_box xMax]) / 2}]
                set origin_y [expr {$centre_y - ([$via_box yMin] + [$via_box yMax]) / 2}]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] eq "ROUTING"} {
                        lappend shapes [list via [$layer getName] [expr {$origin_x + [$box xMin]}] \
                            [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] \
                            [expr {$origin_y + [$box yMax]}] [[$via getBottomLayer] getName] $origin_x $origin_y]
                    }
                }
            } else {
                lappend shapes [list segment [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# Clock wire below Metal4, by cause
# Wire over a cell of the net and short pieces on the via stack at a cell pin
# are exempt, as the Design plan states under Manufacturability rules. The
# kit's minimum-area rule sets how long a stack piece may be.
set floor_level [[$tech findLayer $clock_floor] getRoutingLevel]
set causes {footprint pin_stack via_stack planar}
set exempt_causes {footprint pin_stack}
array set cause_text {
    footprint "over a cell of the net"
    pin_stack "at a cell pin's via stack"
    via_stack "at another via stack"
    planar "planar run"
}
foreach cause $causes {
    set cause_segments($cause) 0
    set cause_length($cause) 0
}

proc inside_box {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box box_x1 box_y1 box_x2 box_y2
        if {$x1 >= $box_x1 && $y1 >= $box_y1 && $x2 <= $box_x2 && $y2 <= $box_y2} {
            return 1
        }
    }
    return 0
}

proc near_point {x1 y1 x2 y2 points reach} {
    foreach point $points {
        lassign $point x y
        if {$x1 >= $x - $reach && $y1 >= $y - $reach && $x2 <= $x + $reach && $y2 <= $y + $reach} {
            return 1
        }
    }
    return 0
}

# Take each low layer's minimum-area length at minimum width
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $floor_level} {
        continue
    }
    set area [expr {[$layer getArea] * [ord::microns_to_dbu 1] ** 2}]
    set patch_length([$layer getName]) [expr {int(round($area / [$layer getWidth]))}]
    puts "conformance: [$layer getName] minimum area [$layer getArea] um2, [microns $patch_length([$layer getName])] um\
        at minimum width"
}

set planar_runs {}
set counted_nets 0
set unrouted 0
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        incr unrouted
    }
    set footprints {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set shapes [wire_shapes $net]

    # Find the vias, and those from Metal1 within a cell of the net
    set vias {}
    set pin_vias {}
    foreach shape $shapes {
        lassign $shape kind layer_name x1 y1 x2 y2 bottom x y
        if {$kind ne "via" || $layer_name ne $bottom} {
            continue
        }
        lappend vias [list $x $y]
        if {[[$tech findLayer $bottom] getRoutingLevel] == 1 && [inside_box $x $y $x $y $footprints]} {
            lappend pin_vias [list $x $y]
        }
    }

    # Sort each segment below the floor by cause
    set counted 0
    foreach shape $shapes {
        lassign $shape kind layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$kind ni {segment patch} || [$layer getRoutingLevel] >= $floor_level} {
            continue
        }
        set length [expr {max($x2 - $x1, $y2 - $y1)}]
        set reach $patch_length($layer_name)
        if {[inside_box $x1 $y1 $x2 $y2 $footprints]} {
            set cause footprint
        } elseif {$length <= $reach && [near_point $x1 $y1 $x2 $y2 $pin_vias $reach]} {
            set cause pin_stack
        } elseif {$length <= $reach && [near_point $x1 $y1 $x2 $y2 $vias $reach]} {
            set cause via_stack
        } else {
            set cause planar
            lappend planar_runs [list $length [$net getName] $layer_name $x1 $y1 $x2 $y2]
        }
        incr cause_segments($cause)
        incr cause_length($cause) $length
        if {$cause ni $exempt_causes} {
            incr counted
        }
    }
    if {$counted} {
        incr counted_nets
    }
}

# Report the causes and the longest planar runs
set exempt_segments 0
set exempt_length 0
set counted_segments 0
set counted_length 0
puts "conformance: clock wire below $clock_floor on nets above the leaf level, by cause:"
foreach cause $causes {
    set verdict [expr {$cause in $exempt_causes ? "exempt" : "counted"}]
    puts [format "conformance:   %-28s %6d segments %10.3f um, %s" $cause_text($cause) $cause_segments($cause) \
        [ord::dbu_to_microns $cause_length($cause)] $verdict]
    incr ${verdict}_segments $cause_segments($cause)
    incr ${verdict}_length $cause_length($cause)
}
set shown 0
foreach run [lsort -integer -decreasing -index 0 $planar_runs] {
    if {[incr shown] > $shown_per_figure} {
        break
    }
    lassign $run length net_name layer_name x1 y1 x2 y2
    puts "conformance: planar run of [microns $length] um on $layer_name in $net_name at\
        [microns $x1] [microns $y1] [microns $x2] [microns $y2]"
}
puts "conformance: $exempt_segments clock wire segments below $clock_floor exempt, [microns $exempt_length] um,\
    $counted_segments counted on $counted_nets nets, [microns $counted_length] um"
if {$unrouted} {
    fail "$unrouted clock nets above the leaf level have no routing"
}

# Block shapes on reserved tracks
# A shape counts when its edge comes within the kit's spacing of a reserved
# wire. Shapes wholly inside an SRAM are the SRAM's own, not block wire.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc inside_macro {x1 y1 x2 y2} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box mx1 my1 mx2 my2
        if {$x1 >= $mx1 && $y1 >= $my1 && $x2 <= $mx2 && $y2 <= $my2} {
            return 1
        }
    }
    return 0
}

foreach layer_name {Metal4 Metal5} {
    set rule [dict get $reserved_tracks $layer_name]
    set reserved_period($layer_name) [ord::microns_to_dbu [dict get $rule period]]
    set reserved_offset($layer_name) [ord::microns_to_dbu [dict get $rule offset]]
    set reserved_axis($layer_name) [dict get $rule axis]
    puts "conformance: $layer_name reserved every [dict get $rule period] um in [dict get $rule axis]\
        from the die origin, reserved wire [dict get $rule width] um"
}

proc on_reserved_track {layer_name x1 y1 x2 y2} {
    global reserved_period reserved_offset reserved_axis die keepout_cache
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    if {![info exists keepout_cache($layer_name,$width)]} {
        set keepout_cache($layer_name,$width) \
            [ord::microns_to_dbu [reserved_keepout $layer_name [ord::dbu_to_microns $width]]]
    }
    set keepout $keepout_cache($layer_name,$width)
    if {$reserved_axis($layer_name) eq "x"} {
        set origin [expr {[$die xMin] + $reserved_offset($layer_name)}]
        set low [expr {$x1 - $keepout - $origin}]
        set high [expr {$x2 + $keepout - $origin}]
    } else {
        set origin [expr {[$die yMin] + $reserved_offset($layer_name)}]
        set low [expr {$y1 - $keepout - $origin}]
        set high [expr {$y2 + $keepout - $origin}]
    }
    set period $reserved_period($layer_name)
    set track [expr {(int(floor(double($low) / $period)) + 1) * $period}]
    return [expr {$track < $high}]
}

set checked 0
set reserved_hits 0
proc judge {kind net_name layer_name x1 y1 x2 y2} {
    global checked reserved_hits shown_per_figure
    if {$layer_name ni {Metal4 Metal5} || [inside_macro $x1 $y1 $x2 $y2]} {
        return
    }
    incr checked
    if {[on_reserved_track $layer_name $x1 $y1 $x2 $y2]} {
        incr reserved_hits
        if {$reserved_hits <= $shown_per_figure} {
            puts "conformance: $kind of $net_name on a reserved $layer_name track at\
                [microns $x1] [microns $y1] [microns $x2] [microns $y2]"
        }
    }
}

set routed_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
    foreach shape [wire_shapes $net] {
        lassign $shape kind layer_name x1 y1 x2 y2
        judge [dict get {via via segment wire patch patch} $kind] $name $layer_name $x1 $y1 $x2 $y2
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] via_x via_y
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                foreach part [$via getBoxes] {
                    set layer [$part getTechLayer]
                    if {[$layer getType] eq "ROUTING"} {
                        judge "power via" $name [$layer getName] [expr {$via_x + [$part xMin]}] \
                            [expr {$via_y + [$part yMin]}] [expr {$via_x + [$part xMax]}] [expr {$via_y + [$part yMax]}]
                    }
                }
            } else {
                judge "power wire" $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            judge "pin" [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
puts "conformance: $checked block shapes on Metal4 and Metal5 outside the SRAMs, $reserved_hits on or within spacing of a reserved track"
if {$checked == 0} {
    fail "no routed shape on Metal4 or Metal5 in $design"
}

puts "conformance: $routed_nets routed nets"

# Judge only a routed design, since the clock figure means nothing before
set ok [expr {$unpadded == 0 && $counted_segments == 0 && $reserved_hits == 0 && $routed_nets > 0}]
puts "check-conformance: unpadded cells $unpadded, clock wire below $clock_floor $counted_segments,\
    reserved-track shapes $reserved_hits[expr {$routed_nets ? {} : {, no routed net}}], [expr {$ok ? {PASS} : {FAIL}}]"
if {!$ok} {
    exit 1
}
