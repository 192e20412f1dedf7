# Floorplan of sic

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_verilog $::env(PNR_NETLIST)
link_design sic

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core from the utilization and aspect ratio
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite CoreSite]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) * $dbu / $site_width) * $site_width}]
set core_height [expr {round($core_area * $dbu * $dbu / $core_width / $row_height) * $row_height}]

# Keep the released outline
# Chip integration places the block by its outline, so a given core size
# takes the place of the one derived above. The outline check still holds
# the utilization to its target.
if {$::env(FLOORPLAN_CORE) ne ""} {
    lassign $::env(FLOORPLAN_CORE) width height
    set core_width [expr {round($width * $dbu / $site_width) * $site_width}]
    set core_height [expr {round($height * $dbu / $row_height) * $row_height}]
}

# Leave room for the supply rings between die and core. The core snaps to the
# row grid counted from the die origin, so the margin in y is whole rows, and
# the margin in x keeps the die at the aspect ratio of the core.
set margin_y [expr {6 * $row_height}]
set margin_x [expr {round($margin_y * $aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Standard-cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" \
    [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
    [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
puts [format "Utilization %.2f%% (target %.0f%%), core aspect ratio %.4f, die aspect ratio %.4f" \
    [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / (double($core_width) * $core_height)}] \
    [expr {100.0 * $utilization}] \
    [expr {double($core_width) / $core_height}] [expr {double($die_width) / $die_height}]]

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $margin_x] [microns $margin_y] \
        [microns [expr {$margin_x + $core_width}]] [microns [expr {$margin_y + $core_height}]]]

# Route on the cell grid
# Both pitches count from the die origin on Metal1 to Metal5, so that every
# fourth Metal4 and Metal5 track from the origin is the reserved one.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set track_x 480
set track_y 420

# Find the SRAMs by master and wrapper instance
set roles {
    S0 RM_IHPSG13_1P_256x48_c2_bm_bist u_stats   u_cross
    S1 RM_IHPSG13_1P_256x48_c2_bm_bist u_stats   u_ref
    H0 RM_IHPSG13_1P_512x32_c2_bm_bist u_history u_bank0
    H1 RM_IHPSG13_1P_512x32_c2_bm_bist u_history u_bank1
    C0 RM_IHPSG13_1P_64x64_c2_bm_bist  u_coef    u_bank_a_lo
    C1 RM_IHPSG13_1P_64x64_c2_bm_bist  u_coef    u_bank_a_hi
    C2 RM_IHPSG13_1P_64x64_c2_bm_bist  u_coef    u_bank_b_lo
    C3 RM_IHPSG13_1P_64x64_c2_bm_bist  u_coef    u_bank_b_hi
}
set separator {[./\\]+}
set placed_macros {}
foreach {role master_name parent wrapper} $roles {
    set pattern "(^|$separator)$parent$separator$wrapper${separator}u_macro\$"
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "expected one $master_name under $parent/$wrapper, found [llength $matches]"
    }
    set macro($role) [lindex $matches 0]
    lappend placed_macros [lindex $matches 0]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_macros $inst] < 0} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

# Choose the x offset that puts most connected signal pins on a Metal2 track.
# The SRAM pins sit on an 11.24 um bit pitch that no track pitch divides, so
# only about 57% of them can land on a track whatever the offset.
proc track_offset {inst} {
    global track_x grid
    set spans {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        lappend spans [$box xMin] [$box xMax]
    }
    set best_count -1
    for {set offset 0} {$offset < $track_x} {incr offset $grid} {
        set count 0
        foreach {x1 x2} $spans {
            set track [expr {(($x1 + $offset + $track_x - 1) / $track_x) * $track_x}]
            if {$track <= $x2 + $offset} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best_count $count
            set best_offset $offset
        }
    }
    return [list $best_offset $best_count [expr {[llength $spans] / 2}]]
}

proc align_x {inst x direction} {
    global track_x
    set offset [lindex [track_offset $inst] 0]
    set steps [expr {double($x - $offset) / $track_x}]
    if {$direction eq "up"} {
        set steps [expr {ceil($steps)}]
    } else {
        set steps [expr {floor($steps)}]
    }
    return [expr {int($steps) * $track_x + $offset}]
}

proc snap_row {y direction} {
    global core_bottom row_height
    set rows [expr {double($y - $core_bottom) / $row_height}]
    if {$direction eq "up"} {
        set rows [expr {ceil($rows)}]
    } else {
        set rows [expr {floor($rows)}]
    }
    return [expr {$core_bottom + int($rows) * $row_height}]
}

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set coef_width [[$macro(C0) getMaster] getWidth]
set coef_height [[$macro(C0) getMaster] getHeight]
set stats_height [[$macro(S0) getMaster] getHeight]
set history_height [[$macro(H0) getMaster] getHeight]

# Keep a band of rows along the south edge free of macros. The clock trunk
# runs east in it from the corner ports, and the scan ports enter it.
set south_rows [expr {40 * $dbu}]
set lowest [snap_row [expr {$core_bottom + $south_rows + $halo}] up]

# Stack the coefficient SRAMs in the east half, flush with the east edge
set east_x [align_x $macro(C0) [expr {$core_right - $coef_width}] down]
set place(C2) [list $east_x $lowest MX]

# Keep cells out of the rows south of C2
# C2's pins face north, so a cell placed south of it reaches the lane band
# only round one end of the strip. Lane cells placed there missed setup at
# global route (record "Release 1.6"). The clock trunk turns north and the
# scan ports enter west of C2's halo, outside the blockage.
create_blockage -region [list [microns [expr {$east_x - $halo}]] [microns $core_bottom] \
    [microns $core_right] [microns [expr {$lowest - $halo}]]]
set top_coef [snap_row [expr {$core_top - $coef_height}] down]
set place(C1) [list $east_x $top_coef R0]
switch $::env(SRAM_ARRANGEMENT) {
    rows {
        # C0 and C2 face lanes 0 to 3 from above and below, C1 and C3 lanes
        # 4 to 7. Each lane band takes 36% of the height between the outer
        # SRAMs, and the middle band with the converter FIFOs the rest.
        set bands [expr {$top_coef - $lowest - 3 * $coef_height}]
        set lane_band [expr {round(0.36 * $bands / $row_height) * $row_height}]
        set place(C0) [list $east_x [snap_row [expr {$lowest + $coef_height + $lane_band}] up] R0]
        set place(C3) [list $east_x [snap_row [expr {$top_coef - $lane_band - $coef_height}] down] MX]
    }
    edges {
        # Put C0 and C3 just inside C2 and C1, facing the open middle of the
        # east half. The rows between each pair hold the outer SRAM's capture
        # register, whose data reach the active-word register round the west
        # end of the inner SRAM.
        set pair_gap [expr {2 * $halo + 12 * $row_height}]
        set place(C0) [list $east_x [snap_row [expr {$lowest + $coef_height + $pair_gap}] up] MX]
        set place(C3) [list $east_x [snap_row [expr {$top_coef - $pair_gap - $coef_height}] down] R0]

        # Hold the rows between each pair to half their area, so that
        # they take the capture register and little else. Lane cells placed
        # there reach the rest of their lane round the inner SRAM. The limit
        # also pushes most outer capture registers out of these rows (record
        # "Coefficient SRAM arrangement").
        create_blockage -max_density 50 -region [list [microns $east_x] \
            [microns [expr {$lowest + $coef_height}]] [microns $core_right] [microns [lindex $place(C0) 1]]]
        create_blockage -max_density 50 -region [list [microns $east_x] \
            [microns [expr {[lindex $place(C3) 1] + $coef_height}]] [microns $core_right] [microns $top_coef]]
    }
    default {
        error "unknown SRAM_ARRANGEMENT $::env(SRAM_ARRANGEMENT), expected rows or edges"
    }
}
puts "SRAM arrangement: $::env(SRAM_ARRANGEMENT)"

# Stack the statistics and history SRAMs in the west, flush with the west
# edge. Each pair faces its own band of logic, and the pinless edges of S1
# and H0 face each other across the channel.
set west_x [align_x $macro(S0) $core_left up]
set top_stats [snap_row [expr {$core_top - $stats_height}] down]
set place(S0) [list $west_x $top_stats R0]
set place(H1) [list [align_x $macro(H1) $core_left up] $lowest MX]
set free [expr {$top_stats - $lowest - $stats_height - 2 * $history_height - $channel}]
set west_band [expr {int(($free - 2 * $row_height) / 2 / $row_height) * $row_height}]
set place(H0) [list [align_x $macro(H0) $core_left up] \
    [snap_row [expr {$lowest + $history_height + $west_band}] up] R0]
set place(S1) [list [align_x $macro(S1) $core_left up] \
    [snap_row [expr {$top_stats - $west_band - $stats_height}] down] MX]

# Place and fix the SRAMs
puts [format "%-4s %-42s %-32s %-6s %10s %10s %s" role instance master orient x y "pins on tracks"]
foreach {role master_name parent wrapper} $roles {
    lassign $place($role) x y orient
    set inst $macro($role)
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lassign [track_offset $inst] offset on_track pins
    puts [format "%-4s %-42s %-32s %-6s %10s %10s %d of %d" $role [$inst getName] $master_name \
        $orient [microns $x] [microns $y] $on_track $pins]
}

# Keep a channel between every two SRAMs
foreach {role master_name parent wrapper} $roles {
    set box [$macro($role) getBBox]
    foreach {other other_master other_parent other_wrapper} $roles {
        if {$other eq $role} {
            continue
        }
        set other_box [$macro($other) getBBox]
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap < $channel} {
            error "$role and $other are [microns $gap] um apart, less than the channel"
        }
    }
}

# Cut the rows under each SRAM and its halo
# cut_rows left whole rows where the halos of S1 and H0 meet, so the rows
# are cut here, each against the union of the halo boxes it crosses.
set halo_boxes {}
foreach inst $placed_macros {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set least_sites 10
set row_count 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set blocked {}
    foreach halo_box $halo_boxes {
        lassign $halo_box x1 y1 x2 y2
        if {$y1 < [$row_box yMax] && $y2 > [$row_box yMin] && $x1 < [$row_box xMax] && $x2 > [$row_box xMin]} {
            lappend blocked [list $x1 $x2]
        }
    }
    if {$blocked eq {}} {
        incr row_count
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set free_from [$row_box xMin]
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row
    set pieces 0
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span x1 x2
        set sites [expr {($x1 - $free_from) / $site_width}]
        if {$sites >= $least_sites} {
            odb::dbRow_create $block ${name}_$pieces $site $free_from $y $orient HORIZONTAL $sites $site_width
            incr pieces
        }
        set free_from [expr {max($free_from, $core_left + (($x2 - $core_left + $site_width - 1) / $site_width) * $site_width)}]
    }
    set sites [expr {($row_end - $free_from) / $site_width}]
    if {$sites >= $least_sites} {
        odb::dbRow_create $block ${name}_$pieces $site $free_from $y $orient HORIZONTAL $sites $site_width
        incr pieces
    }
    incr row_count $pieces
}
puts "Rows after cutting around the SRAMs and their halos: $row_count"

# Place the ports by side
# Each list runs west to east or south to north.
proc side_ports {patterns} {
    global block assigned
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {$matched eq {}} {
            error "no port matches $pattern"
        }
        foreach name [lsort -dictionary $matched] {
            if {[info exists assigned($name)]} {
                error "port $name is given two sides"
            }
            set assigned($name) 1
            lappend names $name
        }
    }
    return $names
}

proc place_side {names side from to most_tracks} {
    global dbu track_x track_y die_width die_height
    if {$side in {north south}} {
        set layer Metal2
        set track $track_x
        set size {0.2 0.8}
    } else {
        set layer Metal3
        set track $track_y
        set size {0.8 0.2}
    }
    set count [llength $names]
    set tracks [expr {min($most_tracks, ($to - $from) / ($count * $track))}]
    if {$tracks < 1} {
        error "[llength $names] ports do not fit on the $side edge"
    }
    set pitch [expr {$tracks * $track}]
    set start [expr {(($from + $to - ($count - 1) * $pitch) / 2 / $track) * $track}]
    set inset 0.4
    foreach name $names {
        switch $side {
            north {set location [list [microns $start] [expr {[microns $die_height] - $inset}]]}
            south {set location [list [microns $start] $inset]}
            east {set location [list [expr {[microns $die_width] - $inset}] [microns $start]]}
            west {set location [list $inset [microns $start]]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr start $pitch
    }
}

# Bring the core and AXI clocks and the core reset in at the southwest corner
set corner_ports [side_ports {clk_core clk_axi rst_core_n}]
set corner_from [expr {$core_bottom + 4 * $track_y}]
place_side $corner_ports west $corner_from [expr {$corner_from + 3 * 8 * $track_y}] 8

# Centre the converter streams on the east middle band
set middle_bottom [expr {[lindex $place(C0) 1] + $coef_height}]
set middle_top [lindex $place(C3) 1]
place_side [side_ports {cv_out_q* cv_out_i* cv_out_valid rst_conv_n clk_conv
    cv_tx_valid cv_tx_i* cv_tx_q* cv_rx_valid cv_rx_i* cv_rx_q*}] \
    east $middle_bottom $middle_top 3

# Put AXI4-Lite and the interrupt on the north edge between S0 and C1
set north_from [expr {[lindex $place(S0) 0] + [[$macro(S0) getMaster] getWidth] + 10 * $dbu}]
set north_to [expr {[lindex $place(C1) 0] - 10 * $dbu}]
place_side [side_ports {rst_axi_n s_axi_awaddr* s_axi_awvalid s_axi_awready s_axi_wdata*
    s_axi_wstrb* s_axi_wvalid s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid
    s_axi_rready irq}] north $north_from $north_to 3

# Put the scan ports on the south edge
set south_middle [expr {($core_left + $core_right) / 2}]
place_side [side_ports {scan_en scan_in* scan_out*}] south \
    [expr {$south_middle - 100 * $dbu}] [expr {$south_middle + 100 * $dbu}] 3

# Clock ports between reserved tracks
# A clock net leaves its port with the double-width rule, which fits only on
# the Metal4 and Metal5 tracks midway between two reserved ones. Each clock
# port moves to such a Metal5 track, and its pin reaches in past such a
# Metal4 track, so that the wire can leave by either layer.
source $::env(RULES_DIR)/reserved_tracks.tcl
set period [ord::microns_to_dbu [dict get $reserved_tracks Metal5 period]]
set offset [ord::microns_to_dbu [dict get $reserved_tracks Metal5 offset]]
set length [microns [expr {[ord::microns_to_dbu [dict get $reserved_tracks Metal4 period]] / 2 + $track_x}]]
foreach name {clk_core clk_axi clk_conv} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne "Metal3"} {
        error "clock port $name is not on an east or west edge"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift [expr {$period / 2 - ($y - $offset) % $period}]
    place_pin -pin_name $name -layer Metal3 -location [list [microns $x] [microns [expr {$y + $shift}]]] \
        -pin_size [list $length [microns [expr {[$box yMax] - [$box yMin]}]]] -force_to_die_boundary
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $name} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach other [$bpin getBoxes] {
                if {[$other getTechLayer] eq [$box getTechLayer] && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] &&
                    abs(([$other yMin] + [$other yMax]) / 2 - $y - $shift) < 2 * $track_y} {
                    error "clock port $name moved within two tracks of port [$bterm getName]"
                }
            }
        }
    }
    puts "Clock port $name: [microns $shift] um in y, to [microns [expr {$y + $shift}]] um,\
        pin [microns [$box xMin]] to [microns [$box xMax]] um in x"
}

foreach bterm [$block getBTerms] {
    if {![info exists assigned([$bterm getName])]} {
        error "port [$bterm getName] has no side"
    }
}

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Block the reserved tracks
reserve_tracks [list 0 0 [microns $die_width] [microns $die_height]]

write_db $::env(PNR_DIR)/2_floorplan.odb
save_image -resolution [expr {double($die_width) / $dbu / 1400}] $::env(PNR_DIR)/floorplan.png
