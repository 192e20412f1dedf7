# Free row space for spare cells

# Spans taken on each row segment
# A span is a placed cell, fill aside, or a supply via stack. The stacks
# step on Metal2 over the rails, and the placement check rejects a cell
# under them (blocked layers). Each span says whether it is a listed cell
# that needs a free site beside it.
proc load_row_space {} {
    global row_segments row_spans padded_cells
    set block [ord::get_db_block]
    set row_segments {}
    set rows_at [dict create]
    array unset row_spans
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_segments [list [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth]]
        set row_spans([$row getName]) {}
        dict lappend rows_at [$box yMin] [lindex $row_segments end]
    }
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$master getName] in $padded_cells}]]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {$layer eq "Metal2" || ([$box isVia] && $layer eq "Metal1")} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
                }
            }
        }
    }
    set origin [tcl::mathfunc::min {*}[dict keys $rows_at]]
    set height [expr {[lindex $row_segments 0 4] - [lindex $row_segments 0 2]}]
    foreach entry $boxes {
        lassign $entry x0 y0 x1 y1 padded
        set segments {}
        for {set row_y [expr {$origin + (($y0 - $origin) / $height) * $height}]} {$row_y < $y1} {incr row_y $height} {
            if {[dict exists $rows_at $row_y]} {
                lappend segments {*}[dict get $rows_at $row_y]
            }
        }
        foreach segment $segments {
            lassign $segment name row_x0 row_y0 row_x1 row_y1
            if {$y0 < $row_y1 && $y1 > $row_y0 && $x0 < $row_x1 && $x1 > $row_x0} {
                lappend row_spans($name) [list $x0 $x1 $padded]
            }
        }
    }
    foreach segment $row_segments {
        set name [lindex $segment 0]
        set row_spans($name) [lsort -integer -index 0 $row_spans($name)]
    }
}

# Free place nearest a point for a master
# Returns the distance, the row segment, x, y and the orientation. The
# legalizer pads a listed cell and a listed neighbour apart, so two of them
# stand two free sites apart.
proc find_place {master target} {
    global row_segments row_spans padded_cells padding_sites
    lassign $target target_x target_y
    set width [$master getWidth]
    set half_height [expr {[$master getHeight] / 2}]
    set padded [expr {[$master getName] in $padded_cells}]
    set best {}
    set by_distance [lsort -integer -index 0 [lmap segment $row_segments {
        list [expr {abs([lindex $segment 2] + $half_height - $target_y)}] $segment
    }]]
    foreach entry $by_distance {
        lassign $entry dy segment
        if {$best ne {} && $dy >= [lindex $best 0]} {
            break
        }
        lassign $segment name x0 y0 x1 y1 orient site
        set left $x0
        set left_padded 0
        foreach span [concat $row_spans($name) [list [list $x1 $x1 0]]] {
            lassign $span span_x0 span_x1 span_padded
            set low [expr {$left + ($padded + $left_padded) * $padding_sites * $site}]
            set high [expr {min($span_x0, $x1) - $width - ($padded + $span_padded) * $padding_sites * $site}]
            set low [expr {$x0 + (($low - $x0 + $site - 1) / $site) * $site}]
            set high [expr {$x0 + (($high - $x0) / $site) * $site}]
            if {$high >= $low} {
                set x [expr {$x0 + (($target_x - $width / 2 - $x0) / $site) * $site}]
                set x [expr {min(max($x, $low), $high)}]
                set gap [expr {abs($x + $width / 2 - $target_x) + $dy}]
                if {$best eq {} || $gap < [lindex $best 0]} {
                    set best [list $gap $name $x $y0 $orient]
                }
            }
            if {$span_x1 > $left} {
                set left $span_x1
                set left_padded $span_padded
            }
        }
    }
    if {$best eq {}} {
        error "no free place for [$master getName]"
    }
    return $best
}

# Take a place found for a master
proc take_place {master place} {
    global row_spans padded_cells
    lassign $place gap name x y orient
    lappend row_spans($name) [list $x [expr {$x + [$master getWidth]}] [expr {[$master getName] in $padded_cells}]]
    set row_spans($name) [lsort -integer -index 0 $row_spans($name)]
}

# Put a cell at the free place nearest a point
proc place_near {inst target} {
    set master [$inst getMaster]
    set place [find_place $master $target]
    lassign $place gap name x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    take_place $master $place
    return $gap
}
