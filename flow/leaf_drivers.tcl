# Leaf drivers across macros

# Macros of the block
proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# A leaf net's driver and loads
# A leaf net is driven by a tree buffer and drives only registers. Any other
# net gives NULL and no loads.
proc leaf_net {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return {NULL {}}
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[$iterm isInputSignal]} {
            if {[[$inst getMaster] isBlock] || [tree_cell_input $iterm]} {
                return {NULL {}}
            }
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL" || $loads eq {} || ![regexp {^(clkbuf_|clock_split_)} [$driver getName]]} {
        return {NULL {}}
    }
    return [list $driver $loads]
}

# Driver and loads of every leaf net
proc leaf_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        lassign [leaf_net $net] driver loads
        if {$driver ne "NULL"} {
            lappend nets $driver $loads
        }
    }
    return $nets
}

# Span of the centres of the loads' cells
proc load_span {loads} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Leaf drivers beyond an SRAM
# The tree builder places a leaf buffer along its own tree, now and then on
# the far side of an SRAM from its registers, and the leaf net then runs round
# the SRAM. Each leaf driver (a tree buffer whose loads are all registers)
# whose straight line to the centre of its loads crosses a macro that none of
# its loads' span overlaps is listed, with that span and the nearest
# unblocked row position to its centre.
proc segment_crosses_box {x1 y1 x2 y2 box} {
    set t0 0.0
    set t1 1.0
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    foreach {p q} [list [expr {-$dx}] [expr {$x1 - [$box xMin]}] $dx [expr {[$box xMax] - $x1}] \
        [expr {-$dy}] [expr {$y1 - [$box yMin]}] $dy [expr {[$box yMax] - $y1}]] {
        if {$p == 0} {
            if {$q < 0} {
                return 0
            }
            continue
        }
        set r [expr {double($q) / $p}]
        if {$p < 0} {
            if {$r > $t1} {
                return 0
            }
            set t0 [expr {max($t0, $r)}]
        } else {
            if {$r < $t0} {
                return 0
            }
            set t1 [expr {min($t1, $r)}]
        }
    }
    return 1
}

proc row_position {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_x [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
        set row_x [expr {[$box xMin] + ($row_x - [$box xMin]) / $site * $site}]
        set blocked 0
        foreach blockage $blockages {
            if {$row_x < [$blockage xMax] && $row_x + $width > [$blockage xMin] &&
                [$box yMin] < [$blockage yMax] && [$box yMin] + $height > [$blockage yMin]} {
                set blocked 1
                break
            }
        }
        if {$blocked} {
            continue
        }
        set distance [expr {abs($row_x + $width / 2 - $x) + abs([$box yMin] + $height / 2 - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $row_x [$box yMin] [$row getOrient]]
        }
    }
    return [lrange $best 1 end]
}

proc leaf_drivers_across_macros {} {
    set macros [block_macros]
    set found {}
    foreach {driver loads} [leaf_nets] {
        lassign [load_span $loads] lx1 ly1 lx2 ly2
        set cx [expr {($lx1 + $lx2) / 2}]
        set cy [expr {($ly1 + $ly2) / 2}]
        set box [$driver getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {$lx1 < [$macro_box xMax] && $lx2 > [$macro_box xMin] && $ly1 < [$macro_box yMax] && $ly2 > [$macro_box yMin]} {
                continue
            }
            if {[segment_crosses_box $x $y $cx $cy $macro_box]} {
                lappend found [list $driver [$macro getName] [list $lx1 $ly1 $lx2 $ly2] {*}[row_position $driver $cx $cy]]
                break
            }
        }
    }
    return $found
}

# Leaf nets split by a macro
# The tree builder clusters registers by distance, and now and then puts
# registers on both sides of an SRAM in one cluster, so that the leaf net runs
# round the SRAM's end. Each such net whose far loads (those within the
# macro's span in x, beyond it in y from the driver) would take a detour of
# more than the given length (in um) round the nearer end of the macro that
# is at least 10 um from the core's edge, there and back, is listed with the
# macro, the driver, the far loads and the nearest unblocked row position to
# their centre.
proc leaf_nets_split_by_macros {least} {
    set block [ord::get_db_block]
    set least [ord::microns_to_dbu $least]
    set gap [ord::microns_to_dbu 10]
    set macros [block_macros]
    set found {}
    foreach {driver loads} [leaf_nets] {
        set box [$driver getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach macro $macros {
            set macro_box [$macro getBBox]
            set far {}
            set near 0
            foreach iterm $loads {
                set box [[$iterm getInst] getBBox]
                set lx [expr {([$box xMin] + [$box xMax]) / 2}]
                set ly [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$lx <= [$macro_box xMin] || $lx >= [$macro_box xMax]} {
                    incr near
                } elseif {($y > [$macro_box yMax]) == ($ly > [$macro_box yMax]) &&
                          ($y < [$macro_box yMin]) == ($ly < [$macro_box yMin])} {
                    incr near
                } else {
                    lappend far $iterm
                }
            }
            # Detour round the macro's nearer open end, there and back
            set core [$block getCoreArea]
            set detour {}
            foreach iterm $far {
                set box [[$iterm getInst] getBBox]
                set lx [expr {([$box xMin] + [$box xMax]) / 2}]
                if {[$macro_box xMin] - [$core xMin] > $gap} {
                    lappend detour [expr {2 * ($lx - [$macro_box xMin])}]
                }
                if {[$core xMax] - [$macro_box xMax] > $gap} {
                    lappend detour [expr {2 * ([$macro_box xMax] - $lx)}]
                }
            }
            if {[llength $far] && $near && [tcl::mathfunc::min {*}$detour] > $least} {
                lassign [load_span $far] x1 y1 x2 y2
                lappend found [list $driver [$macro getName] $far \
                    {*}[row_position $driver [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]]
                break
            }
        }
    }
    return $found
}


# Step up slow tree drivers
# Each listed driver takes the first stronger cell of CLOCK_LEAF_CELLS that
# brings its loads within CLOCK_LEAF_SLEW, or the strongest, and every one then
# takes the nearest sites where its pins keep their Metal4 columns.
proc size_leaf_drivers {slow prefix} {
    foreach entry $slow {
        lassign $entry inst net
        set from [[$inst getMaster] getName]
        set before [load_slew $net]
        foreach cell [lrange $::env(CLOCK_LEAF_CELLS) [lsearch -exact $::env(CLOCK_LEAF_CELLS) $from]+1 end] {
            replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$cell] 0]
            if {[load_slew $net] <= $::env(CLOCK_LEAF_SLEW)} {
                break
            }
        }
        $inst setPlacementStatus PLACED
        log [format "%s %s: %s to %s, %.3f to %.3f ns at its loads on %s" $prefix [$inst getName] $from $cell \
            $before [load_slew $net] [$net getName]]
    }
    place_pin_columns [trunk_clock_nets] $::padded_cells $::padding_sites $::env(TRUNK_PIN_REACH) \
        [lmap entry $slow {[lindex $entry 0] getName}]
}
