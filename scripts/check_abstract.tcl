# Abstract check: reserved tracks and pins

set supply_layer TopMetal2
set shown_per_layer 10

set abstract $::env(ABSTRACT_LEF)
set design $::env(ABSTRACT_DESIGN)
set rules_dir $::env(RULES_DIR)

proc fail {message} {
    puts "check-abstract: $message, FAIL"
    exit 1
}

# Read the layout, then the abstract beside it
foreach file [list $abstract $design $rules_dir/reserved_tracks.tcl] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $design"
}
if {[catch {read_lef -library $abstract} message]} {
    fail "cannot read $abstract: $message"
}
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
    fail "$abstract has no macro named [$block getName]"
}
source $rules_dir/reserved_tracks.tcl
set tech [ord::get_db_tech]

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# Compare the outline
# The abstract's origin is the die's lower-left corner, where the reserved
# tracks are counted from.
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "the abstract is [microns [$master getWidth]] x [microns [$master getHeight]] um,\
        the layout [microns [$die dx]] x [microns [$die dy]] um"
}
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [expr {[$box xMin] - $die_x0}] [expr {[$box yMin] - $die_y0}] \
            [expr {[$box xMax] - $die_x0}] [expr {[$box yMax] - $die_y0}]]
    }
}
puts "abstract: read $abstract beside $design, macro [$master getName]\
    [microns [$master getWidth]] x [microns [$master getHeight]] um, [llength $sram_boxes] SRAMs"

# Compare the pins
set layout_pins {}
foreach bterm [$block getBTerms] {
    dict set layout_pins [$bterm getName] [$bterm getSigType]
}
set signal_pins 0
set signal_layers {}
set supply_shapes {}
set supply_types {}
set pin_faults 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {![dict exists $layout_pins $name]} {
        puts "abstract: pin $name is not a port of the layout"
        incr pin_faults
    } elseif {[llength $layers] == 0} {
        puts "abstract: pin $name has no shape"
        incr pin_faults
    } elseif {$type in {POWER GROUND}} {
        if {[lsort -unique $layers] ne [list $supply_layer]} {
            puts "abstract: supply pin $name is on [lsort -unique $layers], not on $supply_layer alone"
            incr pin_faults
        }
        dict set supply_shapes $name [llength $layers]
        lappend supply_types $type
    } else {
        incr signal_pins
        lappend signal_layers {*}$layers
    }
    dict unset layout_pins $name
}
dict for {name type} $layout_pins {
    puts "abstract: port $name ($type) of the layout has no pin"
    incr pin_faults
}
foreach type {POWER GROUND} {
    if {$type ni $supply_types} {
        puts "abstract: no $type pin"
        incr pin_faults
    }
}
puts "abstract: $signal_pins signal pins on [lsort -unique $signal_layers],\
    [join [lmap {name count} $supply_shapes {string cat "$name $count shapes"}] { and }] on $supply_layer"

# Distance from a track's centre that a shape must keep its edge beyond
# A chip wire on the track is the reserved wire, and the shape's width for
# spacing is its declared design-rule width where it has one.
proc clearance {layer reserved shape_width run} {
    set spacing [$layer getSpacing [expr {max($reserved, $shape_width)}] $run]
    return [expr {$reserved / 2 + $spacing}]
}

# Put a box in track terms: across the track, then along it
proc along_track {vertical x0 y0 x1 y1} {
    return [expr {$vertical ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}]
}

# Merge intervals and tell whether they cover another one
proc covered {low high intervals} {
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval from to
        if {$from > $low} {
            return 0
        }
        set low [expr {max($low, $to)}]
        if {$low >= $high} {
            return 1
        }
    }
    return 0
}

# Reserved tracks of each layer
set figures {}
set blocked_total 0
dict for {layer_name rule} $reserved_tracks {
    set layer [$tech findLayer $layer_name]
    set period [ord::microns_to_dbu [dict get $rule period]]
    set offset [ord::microns_to_dbu [dict get $rule offset]]
    set reserved [ord::microns_to_dbu [dict get $rule width]]
    set vertical [expr {[dict get $rule axis] eq "x"}]
    set across_end [expr {$vertical ? [$die dx] : [$die dy]}]
    set along_end [expr {$vertical ? [$die dy] : [$die dx]}]
    set tracks [expr {($across_end - $offset) / $period + 1}]

    # collect what blocks each track
    array unset blocked
    set shapes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne $layer} {
            continue
        }
        set rule_width [$box getDesignRuleWidth]
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $rule_width]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1]
                }
            }
        }
    }
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1 rule_width
        lassign [along_track $vertical $x0 $y0 $x1 $y1] low high from to
        set width [expr {$rule_width >= 0 ? $rule_width : min($x1 - $x0, $y1 - $y0)}]
        set keep [clearance $layer $reserved $width [expr {$to - $from}]]
        set first [expr {max(0, int(floor(double($low - $keep - $offset) / $period)) + 1)}]
        for {set track $first} {$track < $tracks} {incr track} {
            set centre [expr {$offset + $track * $period}]
            if {$centre >= $high + $keep} {
                break
            }
            if {$centre > $low - $keep} {
                lappend blocked($track) [list [expr {max(0, $from)}] [expr {min($along_end, $to)}]]
            }
        }
    }

    # the stretches of a track beside an SRAM belong to the SRAM
    array unset over_sram
    foreach box $sram_boxes {
        lassign [along_track $vertical {*}$box] low high from to
        set keep [clearance $layer $reserved [expr {min($high - $low, $to - $from)}] [expr {$to - $from}]]
        for {set track 0} {$track < $tracks} {incr track} {
            set centre [expr {$offset + $track * $period}]
            if {$centre > $low - $keep && $centre < $high + $keep} {
                lappend over_sram($track) [list [expr {$from - $keep}] [expr {$to + $keep}]]
            }
        }
    }

    # judge every track
    set open 0
    set whole 0
    set shown 0
    for {set track 0} {$track < $tracks} {incr track} {
        set centre [expr {$offset + $track * $period}]
        set stretches [expr {[info exists blocked($track)] ? $blocked($track) : {}}]
        set sram_stretches [expr {[info exists over_sram($track)] ? $over_sram($track) : {}}]
        set outside {}
        foreach stretch $stretches {
            lassign $stretch from to
            if {$to > $from && ![covered $from $to $sram_stretches]} {
                lappend outside $stretch
            }
        }
        if {[llength $stretches] == 0} {
            incr whole
        }
        if {[llength $outside] == 0} {
            incr open
        } elseif {$shown < $shown_per_layer} {
            incr shown
            lassign [lindex $outside 0] from to
            puts "abstract: $layer_name track at [dict get $rule axis] [microns [expr {$centre + ($vertical ? $die_x0 : $die_y0)}]]\
                blocked outside the SRAMs from [microns $from] to [microns $to] um along it"
        }
    }
    puts "abstract: $layer_name reserved every [dict get $rule period] um in [dict get $rule axis], $tracks tracks,\
        $open open outside the SRAMs, $whole of them over their whole length"
    lappend figures "$layer_name $tracks reserved tracks, $open open outside the SRAMs"
    incr blocked_total [expr {$tracks - $open}]
}

set ok [expr {$blocked_total == 0 && $pin_faults == 0}]
puts "check-abstract: [join $figures {, }], $signal_pins signal pins, supply on $supply_layer,\
    $pin_faults pin faults, [expr {$ok ? {PASS} : {FAIL}}]"
if {!$ok} {
    exit 1
}
