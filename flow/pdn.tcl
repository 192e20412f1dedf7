# Power grid of sic

read_db $::env(PNR_DIR)/2_1_scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Geometry from the technology LEF, in um
#   Metal4 and Metal5 wires are at least 0.20 wide and 0.21 apart, or 0.24
#   beside a shape 0.39 wide or more over a run of 1 um or more.
#   The rules script reserves every fourth Metal4 track (every 1.92 in x) and
#   every fourth Metal5 track (every 1.68 in y), counted from the die origin.
#   Via1 to Via4 cuts are 0.19 square. Two cuts on a 0.48 pitch (0.29 apart,
#   the array spacing) with 0.05 of enclosure give 0.77 x 0.29 pads.
#   A TopVia1 cut is 0.42 square, enclosed by 0.10 on Metal5 and 0.42 on
#   TopMetal1, so its Metal5 pad is 0.62 tall and its TopMetal1 pad 1.26 wide.
#   A 0.62 pad clears a reserved Metal5 wire when its centre lies 0.62 to
#   1.06 from the track (0.10 + 0.21 + 0.31), so every pad is centred 0.84
#   from the reserved track below it, halfway to the next.
#   Rails lie on row edges 3.78 apart, nine Metal5 pitches, so successive
#   rails sit 0, 0.42, 0.84 and 1.26 from the reserved track below them and
#   their stacks step on Metal2 by +0.84, +0.42, 0 and -0.42. A step of one
#   Metal2 pitch (0.48) would leave a pad 0.07 from the reserved wire.
#   A 0.77 pad centred between reserved Metal4 tracks keeps 0.475 from each.
source $::env(RULES_DIR)/reserved_tracks.tcl
foreach layer {Metal4 Metal5} {
    if {[dict get $reserved_tracks $layer offset] != 0} {
        error "reserved $layer tracks do not start at the die origin"
    }
}
set reserved_x_pitch [ord::microns_to_dbu [dict get $reserved_tracks Metal4 period]]
set reserved_y_pitch [ord::microns_to_dbu [dict get $reserved_tracks Metal5 period]]
set pad_offset [expr {$reserved_y_pitch / 2}]

# Draw the ring, rails and top straps
# TopMetal1 straps are centred between reserved Metal4 tracks, where the via
# stacks below them can stand. VSS and VDD straps are 38.4 um apart, 20
# reserved pitches, so both nets keep that phase.
set core [$block getCoreArea]
set first_strap [expr {(([$core xMin] + 20 * $dbu - $reserved_x_pitch / 2 + $reserved_x_pitch - 1) \
    / $reserved_x_pitch) * $reserved_x_pitch + $reserved_x_pitch / 2}]
set strap_offset [expr {double($first_strap - [$core xMin]) / $dbu}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 36.2 -pitch 76.8 \
    -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -spacing 35.6 -pitch 75.6 \
    -offset 18.9 -extend_to_core_ring
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
pdngen

# Collect rails and TopMetal1 straps by net
foreach name {VDD VSS} {
    set rails($name) {}
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set layer [[$box getTechLayer] getName]
            if {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails($name) $shape
            } elseif {$layer eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
                if {(([$box xMin] + [$box xMax]) / 2) % $reserved_x_pitch != $reserved_x_pitch / 2} {
                    error "TopMetal1 strap at [$box xMin] is not centred between reserved Metal4 tracks"
                }
                lappend straps($name) $shape
            }
        }
    }
}

# Define the vias of the stacks
proc via_array {name cut rows columns size spacing bottom_enclosure top_enclosure} {
    global block tech
    set params [odb::dbViaParams]
    set cut_layer [$tech findLayer $cut]
    $params setCutLayer $cut_layer
    $params setBottomLayer [$cut_layer getLowerLayer]
    $params setTopLayer [$cut_layer getUpperLayer]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setXBottomEnclosure [lindex $bottom_enclosure 0]
    $params setYBottomEnclosure [lindex $bottom_enclosure 1]
    $params setXTopEnclosure [lindex $top_enclosure 0]
    $params setYTopEnclosure [lindex $top_enclosure 1]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    return $via
}
foreach cut {Via1 Via2 Via3 Via4} {
    set stack_via($cut) [via_array stack_[string tolower $cut] $cut 1 2 190 290 {50 50} {50 50}]
}
set stack_via(TopVia1) [via_array stack_topvia1 TopVia1 1 1 420 420 {175 100} {420 420}]
set pad_half_width 385
set pad_half_height 145

# Join every rail to the TopMetal1 straps of its net
# Each stack lands on its rail with Via1, steps on Metal2 to the centre of
# the next gap between reserved Metal5 tracks, and rises from there.
set metal2 [$tech findLayer Metal2]
set stack_count 0
set floating {}
foreach name {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
    foreach rail $rails($name) {
        lassign $rail rail_x1 rail_y1 rail_x2 rail_y2
        set y [expr {($rail_y1 + $rail_y2) / 2}]
        set pad_y [expr {($y / $reserved_y_pitch) * $reserved_y_pitch + $pad_offset}]
        set joined 0
        foreach strap $straps($name) {
            lassign $strap strap_x1 strap_y1 strap_x2 strap_y2
            set x [expr {($strap_x1 + $strap_x2) / 2}]
            if {$x - $pad_half_width < $rail_x1 || $x + $pad_half_width > $rail_x2 ||
                $y < $strap_y1 || $y > $strap_y2} {
                continue
            }
            odb::dbSBox_create $swire $stack_via(Via1) $x $y STRIPE
            odb::dbSBox_create $swire $metal2 [expr {$x - $pad_half_width}] \
                [expr {min($y, $pad_y) - $pad_half_height}] [expr {$x + $pad_half_width}] \
                [expr {max($y, $pad_y) + $pad_half_height}] STRIPE
            foreach cut {Via2 Via3 Via4 TopVia1} {
                odb::dbSBox_create $swire $stack_via($cut) $x $pad_y STRIPE
            }
            incr joined
        }
        if {$joined == 0} {
            lappend floating "$name rail at y [expr {double($y) / $dbu}] from\
                [expr {double($rail_x1) / $dbu}] to [expr {double($rail_x2) / $dbu}]"
        }
        incr stack_count $joined
    }
}
puts "Rails: [llength $rails(VDD)] VDD, [llength $rails(VSS)] VSS; via stacks: $stack_count"

# Stop here if a rail does not reach TopMetal1
if {$floating ne {}} {
    foreach rail $floating {
        puts "Floating: $rail"
    }
    error "[llength $floating] rails have no via stack to TopMetal1"
}

# Cross each SRAM with Metal5 stripes between reserved tracks
# Stripes are 0.9 um wide, 0.29 from each reserved wire, and every fifth gap
# carries one, VDD and VSS in turn. Via4 arrays join them to the Metal4 supply
# pins inside the gaps between reserved Metal4 tracks, and TopVia1 pairs to
# the TopMetal1 straps above.
set metal5 [$tech findLayer Metal5]
set stripe_half_width 450
set stripe_gaps 5
set sram_via4 [via_array sram_via4 Via4 2 2 190 290 {50 50} {50 50}]
set sram_topvia1 [via_array sram_topvia1 TopVia1 1 2 420 420 {100 100} {420 420}]
set via4_half_width 385
set metal4_keepout [expr {100 + 240}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_height [[$inst getMaster] getHeight]
    set pins(VDD) {}
    set pins(VSS) {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set name [[$iterm getNet] getName]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set x1 [expr {[$box xMin] + [$shape xMin]}]
                set x2 [expr {[$box xMin] + [$shape xMax]}]
                if {[$inst getOrient] eq "MX"} {
                    set y1 [expr {[$box yMin] + $macro_height - [$shape yMax]}]
                    set y2 [expr {[$box yMin] + $macro_height - [$shape yMin]}]
                } else {
                    set y1 [expr {[$box yMin] + [$shape yMin]}]
                    set y2 [expr {[$box yMin] + [$shape yMax]}]
                }
                lappend pins($name) [list $x1 $y1 $x2 $y2]
            }
        }
    }
    set lowest_centre [expr {[$box yMin] + $dbu + $stripe_half_width - $pad_offset}]
    set gap [expr {($lowest_centre + $reserved_y_pitch - 1) / $reserved_y_pitch}]
    set index 0
    while {1} {
        set y [expr {$gap * $reserved_y_pitch + $pad_offset}]
        if {$y + $stripe_half_width > [$box yMax] - $dbu} {
            break
        }
        set name [lindex {VDD VSS} [expr {$index % 2}]]
        set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
        odb::dbSBox_create $swire $metal5 [$box xMin] [expr {$y - $stripe_half_width}] \
            [$box xMax] [expr {$y + $stripe_half_width}] STRIPE
        foreach pin $pins($name) {
            lassign $pin x1 y1 x2 y2
            if {$y - $stripe_half_width < $y1 || $y + $stripe_half_width > $y2} {
                continue
            }
            # Centre the array in the gap whose legal band overlaps the pin most
            set best_length 0
            set track [expr {($x1 / $reserved_x_pitch) * $reserved_x_pitch}]
            while {$track < $x2} {
                set low [expr {max($x1, $track + $metal4_keepout)}]
                set high [expr {min($x2, $track + $reserved_x_pitch - $metal4_keepout)}]
                if {$high - $low > $best_length} {
                    set best_length [expr {$high - $low}]
                    set best_x [expr {($low + $high) / 2}]
                }
                incr track $reserved_x_pitch
            }
            if {$best_length < 2 * $via4_half_width} {
                error "no room for a Via4 array on [$inst getName] at x [expr {double($x1) / $dbu}]"
            }
            odb::dbSBox_create $swire $sram_via4 [expr {($best_x / 5) * 5}] $y STRIPE
        }
        foreach strap $straps($name) {
            lassign $strap strap_x1 strap_y1 strap_x2 strap_y2
            if {$strap_x1 >= [$box xMin] && $strap_x2 <= [$box xMax]} {
                odb::dbSBox_create $swire $sram_topvia1 [expr {($strap_x1 + $strap_x2) / 2}] $y STRIPE
            }
        }
        incr gap $stripe_gaps
        incr index
    }
}

# Check power layers and clearance from the reserved tracks
# Power may use Metal5 and the top metals, the Metal1 rails and the Metal2
# steps. Metal3 and Metal4 appear only as via pads.
set violations 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                lassign [$box getViaXY] via_x via_y
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                foreach part [$via getBoxes] {
                    lappend shapes [list [[$part getTechLayer] getName] [expr {$via_x + [$part xMin]}] \
                        [expr {$via_y + [$part yMin]}] [expr {$via_x + [$part xMax]}] [expr {$via_y + [$part yMax]}]]
                }
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer in {Metal3 Metal4} || ($layer eq "Metal1" && [$box getWireShapeType] ne "FOLLOWPIN")} {
                    puts "Power wire on $layer at [$box xMin] [$box yMin]"
                    incr violations
                }
                lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach shape $shapes {
                lassign $shape layer x1 y1 x2 y2
                if {$layer eq "Metal4"} {
                    set low $x1
                    set high $x2
                    set pitch $reserved_x_pitch
                } elseif {$layer eq "Metal5"} {
                    set low $y1
                    set high $y2
                    set pitch $reserved_y_pitch
                } else {
                    continue
                }
                set width [expr {min($x2 - $x1, $y2 - $y1)}]
                set reach [ord::microns_to_dbu [reserved_keepout $layer [ord::dbu_to_microns $width]]]
                set track [expr {(($low - $reach) / $pitch + 1) * $pitch}]
                if {$track < $high + $reach} {
                    puts "Power shape on $layer from $low to $high is within spacing of the reserved track at $track"
                    incr violations
                }
            }
        }
    }
}
if {$violations} {
    error "$violations power shapes break the layer or reserved-track rules"
}
puts "Power shapes clear of the reserved tracks"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR_DIR)/3_pdn.odb
