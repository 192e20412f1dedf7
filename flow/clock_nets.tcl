# Clock nets above the leaf level

# A tree cell passes its input straight on (one input, one output: buffers,
# inverters, delay cells) or gates a clock (CLK and GCLK).
proc tree_cell_input {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set name [[$iterm getMTerm] getName]
    if {[$master findMTerm GCLK] ne "NULL"} {
        return [expr {$name eq "CLK"}]
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } else {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [[$iterm getMTerm] getIoType] eq "INPUT"}]
}

# Every clock net that drives a tree cell, whatever else it drives
proc trunk_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [tree_cell_input $iterm]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Pin columns
# A trunk net climbs from each cell pin straight to Metal4. The via stack
# needs a Metal4 track over the pin's Metal1 that no reserved-track
# obstruction covers, within the spacing and half the width of the net's
# Metal4 wire. A double-width net therefore fits only on the tracks midway
# between two reserved ones.
proc column_reach {net} {
    set layer [[ord::get_db_tech] findLayer Metal4]
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    set rule [expr {$net eq "NULL" ? "NULL" : [$net getNonDefaultRule]}]
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            set width [$layer_rule getWidth]
            set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
        }
    }
    return [expr {$spacing + $width / 2}]
}

proc reserved_columns {reach} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer Metal4]
    set core [$block getCoreArea]
    set columns {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
            lappend columns [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        }
    }
    if {$columns eq {}} {
        error "no reserved-track obstruction on Metal4"
    }
    return [lsort -integer -index 0 $columns]
}

proc free_tracks {reach} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal4]]
    set columns [reserved_columns $reach]
    set index 0
    set free {}
    foreach x [$grid getGridX] {
        while {$index < [llength $columns] && [lindex $columns $index 1] < $x} {
            incr index
        }
        if {$index < [llength $columns] && [lindex $columns $index 0] <= $x} {
            continue
        }
        lappend free $x
    }
    return $free
}

# Free tracks for a pin's net, kept by reach
proc pin_tracks {iterm strict} {
    set reach [column_reach [expr {$strict ? [$iterm getNet] : "NULL"}]]
    if {![info exists ::free_tracks_by_reach] || ![dict exists $::free_tracks_by_reach $reach]} {
        dict set ::free_tracks_by_reach $reach [free_tracks $reach]
    }
    return [dict get $::free_tracks_by_reach $reach]
}

# Metal1 spans of a pin, in x, shifted by dx, that can hold a Via1 cut
proc pin_spans {iterm dx} {
    set half [expr {[[[ord::get_db_tech] findLayer Via1] getWidth] / 2}]
    set spans {}
    foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {[$layer getName] eq "Metal1"} {
            lappend spans [list [expr {[$box xMin] + $dx + $half}] [expr {[$box xMax] + $dx - $half}]]
        }
    }
    return $spans
}

# First free track at or after x, by bisection
proc track_at {free x} {
    set low 0
    set high [llength $free]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $free $middle] < $x} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    return [lindex $free $low]
}

# A strict column fits the net's own rule, any other the default width
proc pin_has_column {iterm dx {strict 0}} {
    set free [pin_tracks $iterm $strict]
    foreach span [pin_spans $iterm $dx] {
        lassign $span x1 x2
        set x [track_at $free $x1]
        if {$x ne "" && $x <= $x2} {
            return 1
        }
    }
    return 0
}

# Cells on trunk nets, with their pins there
proc trunk_cells {nets} {
    set cells [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                dict lappend cells [$inst getName] $iterm
            }
        }
    }
    return $cells
}

proc blocked_pins {nets {strict 0}} {
    set blocked {}
    dict for {name iterms} [trunk_cells $nets] {
        foreach iterm $iterms {
            if {![pin_has_column $iterm 0 $strict]} {
                lappend blocked $iterm
            }
        }
    }
    return $blocked
}

# Place every trunk cell where each of its trunk pins has a column
# A cell takes the nearest sites where every pin has a column that fits its
# net's rule, or else the nearest where every pin has one of the default
# width: a delay buffer on a double-width net has no sites of the first kind.
# Rows are taken from left to right. A cell stays if it can, or moves by the
# fewest sites to where its pins have columns, clear of the trunk cells
# already settled and of the power grid's Metal2 beside its vias, which the
# legalizer keeps cells from. The other cells are then legalized round the
# trunk cells, which stay locked from here on, so that later legalizing
# does not move them. Given a list of names, only those cells move, clear of
# every locked cell.
proc place_pin_columns {nets padded_cells padding_sites reach {only {}}} {
    set block [ord::get_db_block]
    set cells [trunk_cells $nets]
    set site 0
    foreach row [$block getRows] {
        set site [[$row getSite] getWidth]
        break
    }
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    # Power grid Metal2 that reaches into a row past its rail
    set rail 0
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "Metal1"} {
                    set rail [expr {max($rail, min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]))}]
                } elseif {$layer eq "Metal2"} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set grid {}
    foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$y2 - $y1 > $rail} {
            lappend grid $shape
        }
    }
    set order [dict create]
    set locked [dict create]
    if {[llength $only]} {
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
                continue
            }
            set box [$inst getBBox]
            set pad [expr {[$master getName] in $padded_cells ? $padding_sites * $site : 0}]
            dict lappend locked [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
        }
    }
    dict for {name iterms} $cells {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ne "PLACED" || ([llength $only] && $name ni $only)} {
            continue
        }
        set box [$inst getBBox]
        dict lappend order [$box yMin] [list [$box xMin] $name]
    }
    set steps {0}
    for {set step 1} {$step <= $reach} {incr step} {
        lappend steps $step -$step
    }
    set moved 0
    set unmoved {}
    set loose {}
    dict for {y row_cells} $order {
        set settled [expr {[dict exists $locked $y] ? [dict get $locked $y] : {}}]
        set obstacles {}
        set row_y2 [lindex [dict get $rows $y] 0 2]
        foreach shape $grid {
            if {[lindex $shape 1] < $row_y2 && [lindex $shape 3] > $y} {
                lappend obstacles $shape
            }
        }
        foreach entry [lsort -integer -index 0 $row_cells] {
            set name [lindex $entry 1]
            set inst [$block findInst $name]
            set box [$inst getBBox]
            set x1 [$box xMin]
            set x2 [$box xMax]
            set pad [expr {[[$inst getMaster] getName] in $padded_cells ? $padding_sites * $site : 0}]
            set found ""
            set relaxed ""
            set fallback ""
            foreach step $steps {
                set dx [expr {$step * $site}]
                set new_x1 [expr {$x1 + $dx}]
                set new_x2 [expr {$x2 + $dx}]
                set inside 0
                foreach segment [dict get $rows $y] {
                    lassign $segment row_x1 row_x2
                    if {$new_x1 >= $row_x1 && $new_x2 <= $row_x2} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    continue
                }
                set clear 1
                foreach other $settled {
                    lassign $other other_x1 other_x2
                    if {$new_x1 - $pad < $other_x2 && $new_x2 + $pad > $other_x1} {
                        set clear 0
                        break
                    }
                }
                foreach obstacle $obstacles {
                    lassign $obstacle ox1 oy1 ox2 oy2
                    if {$new_x1 < $ox2 && $new_x2 > $ox1 && $y < $oy2 && $row_y2 > $oy1} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                if {$fallback eq ""} {
                    set fallback $dx
                }
                set ok 1
                set strict 1
                foreach iterm [dict get $cells $name] {
                    if {![pin_has_column $iterm $dx]} {
                        set ok 0
                        break
                    }
                    if {$strict && ![pin_has_column $iterm $dx 1]} {
                        set strict 0
                    }
                }
                if {$ok && $relaxed eq ""} {
                    set relaxed $dx
                }
                if {$ok && $strict} {
                    set found $dx
                    break
                }
            }
            if {$found eq "" && $relaxed ne ""} {
                lappend loose $name
                set found $relaxed
            }
            if {$found eq ""} {
                lappend unmoved $name
                set found $fallback
            }
            if {$found eq ""} {
                error "no free sites within $reach of trunk cell $name"
            }
            if {$found != 0} {
                lassign [$inst getLocation] x0 y0
                $inst setLocation [expr {$x0 + $found}] $y0
                incr moved
            }
            lappend settled [list [expr {$x1 + $found - $pad}] [expr {$x2 + $found + $pad}]]
        }
    }

    # Legalize the rest round the locked trunk cells
    dict for {name iterms} $cells {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED" && ([llength $only] == 0 || $name in $only)} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    return [list $moved [dict size $cells] $unmoved $loose]
}

# Leaf drivers on long leaf nets
# The tree stage sizes leaf buffers on placement estimates, but global route
# can detour a leaf net round an SRAM or a crowded region to several times its
# length. Each tree buffer whose loads see more than the given slew is listed
# with its net.
proc load_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL"} {
                error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

proc slow_leaf_drivers {slew cells} {
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(clkbuf_|clock_split_)} [$driver getName]] ||
            [lsearch -exact [lrange $cells 0 end-1] [[$driver getMaster] getName]] < 0} {
            continue
        }
        if {[load_slew $net] > $slew} {
            lappend slow [list $driver $net]
        }
    }
    return $slow
}

# Tree cell states
# Antenna repair unlocks a cell when it puts a diode on one of its pins, and
# the legalizer then mirrors it to its row, which can put a pin under a
# reserved track. Each stage that repairs keeps the tree cells' states from
# its start and puts back any that a repair unlocked.
proc trunk_cell_states {nets} {
    set block [ord::get_db_block]
    set states [dict create]
    dict for {name iterms} [trunk_cells $nets] {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            dict set states $name [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}

proc relock_trunk_cells {states} {
    set block [ord::get_db_block]
    set relocked 0
    dict for {name state} $states {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "tree cell $name is gone"
        }
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            lassign $state x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            incr relocked
        }
    }
    if {$relocked} {
        puts "Tree cells: $relocked unlocked by a repair, put back and locked"
    }
    return $relocked
}

# Guides of the other nets
# The clock pass routes the trunk nets alone, so the other nets' guides are
# taken off for it and put back after.
proc take_net_guides {net} {
    set taken {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend taken [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        odb::dbGuide_destroy $guide
    }
    return $taken
}

proc take_guides {keep} {
    set taken {}
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $keep [$net getName]]} {
            lappend taken {*}[take_net_guides $net]
        }
    }
    return $taken
}

proc put_guides {taken} {
    foreach entry $taken {
        lassign $entry net layer via_layer x1 y1 x2 y2 congested jumper term
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
    }
}

# Hold routed trunk nets
# While the other nets route, each trunk net is a special net whose wire is
# copied into special shapes, which the router keeps and routes round. The
# wire itself is detached, since the router rewrites every net's wire when it
# ends, and the guides are taken off. Release removes the copy, makes the net
# a signal net again, attaches its wire as it was and gives back its guides.
# The net's cell pins are disconnected meanwhile: the router's pin access
# skips the pins of special nets and then fails as it writes the access
# points back.
proc wire_boxes {wire} {
    set boxes {}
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
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                lappend boxes [list via $via $x $y]
            } else {
                lappend boxes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# Patches of the given nets, by net name
# The path walk leaves out the router's patches and the Tcl interface cannot
# read them, so they are read from a DEF of the block. Each is checked
# against the wire's own count.
proc wire_patches {nets} {
    set wanted [dict create]
    foreach net $nets {
        dict set wanted [$net getName] {}
    }
    set file [file join $::env(PNR_DIR) patches.def]
    write_def $file
    set tech [ord::get_db_tech]
    set pattern {(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+MASK\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)}
    set patches [dict create]
    set stream [open $file]
    set section ""
    set name ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
            error "the DEF of the block has $units units per micron, the database [$tech getDbUnitsPerMicron]"
        }
        if {[regexp {^(NETS|SPECIALNETS|END) } $line -> word]} {
            set section $word
            continue
        }
        if {$section ne "NETS"} {
            continue
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            if {![dict exists $wanted $name]} {
                set name ""
            }
            continue
        }
        if {$name ne "" && [regexp -- $pattern $line -> layer x y dx1 dy1 dx2 dy2]} {
            dict lappend patches $name [list rect [$tech findLayer $layer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
    }
    close $stream
    file delete $file
    foreach net $nets {
        set count 0
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_RECT} {
                incr count
            }
        }
        set read [expr {[dict exists $patches [$net getName]] ? [llength [dict get $patches [$net getName]]] : 0}]
        if {$read != $count} {
            error "net [$net getName] has $count patches, the DEF gave $read"
        }
    }
    return $patches
}

proc hold_trunk_nets {nets} {
    set held [dict create]
    set routed {}
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            lappend routed $net
        }
    }
    set all_patches [wire_patches $routed]
    foreach net $routed {
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        set patches [expr {[dict exists $all_patches [$net getName]] ? [dict get $all_patches [$net getName]] : {}}]
        foreach box [concat [wire_boxes $wire] $patches] {
            if {[lindex $box 0] eq "via"} {
                lassign $box kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $box kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
        }
        set guides [take_net_guides $net]
        set iterms [$net getITerms]
        foreach iterm $iterms {
            $iterm disconnect
        }
        $wire detach
        $net setSpecial
        dict set held [$net getName] [list $wire $guides $iterms]
    }
    return $held
}

proc release_trunk_nets {held} {
    set block [ord::get_db_block]
    dict for {name state} $held {
        lassign $state wire guides iterms
        set net [$block findNet $name]
        foreach iterm $iterms {
            $iterm connect $net
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
        put_guides $guides
    }
}

