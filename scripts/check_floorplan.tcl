# Floorplan and scan check of sic

# Targets
set target_utilization 0.52
set utilization_tolerance 0.005
set target_aspect 1.4
set aspect_tolerance 0.01
set least_halo 30.0
set least_channel 40.0
set corner_reach 40.0
set band_centre_tolerance 5.0
set top_signal_layer Metal5
set supply_pin_layer TopMetal2

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(PNR_DIR)/4_place.odb"}]
puts "Checking $database against $::env(PNR_NETLIST)"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {item ok} {
    global passed failed
    if {$ok} {
        puts "PASS $item"
        incr passed
    } else {
        puts "FAIL $item"
        incr failed
    }
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set netlist [open $::env(PNR_NETLIST)]
set instances 0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\S+\s*\($} $line -> master_name]} {
        continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    incr instances
}
close $netlist
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %d instances in the netlist, cells %.0f um2, macros %.0f um2, core %.0f um2, %.2f%% (target %.0f%% +- %.1f)" \
    $instances $cell_area $macro_area $core_area [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
verdict utilization [expr {$instances > 0 && abs($utilization - $target_utilization) <= $utilization_tolerance}]

# Aspect ratio of core and die
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "aspect: core %s x %s um (%.4f), die %s x %s um (%.4f), target %.2f +- %.2f" \
    [microns [$core dx]] [microns [$core dy]] $core_aspect \
    [microns [$die dx]] [microns [$die dy]] $die_aspect $target_aspect $aspect_tolerance]
verdict aspect [expr {abs($core_aspect - $target_aspect) <= $aspect_tolerance &&
    abs($die_aspect - $target_aspect) <= $aspect_tolerance}]

# Find the SRAMs by master and wrapper instance
# The inner coefficient SRAMs face the lane bands in rows and the middle in
# edges, so their orientation depends on the arrangement.
set arrangement [expr {[info exists ::env(SRAM_ARRANGEMENT)] ? $::env(SRAM_ARRANGEMENT) : ""}]
switch $arrangement {
    rows {set inner {R0 MX}}
    edges {set inner {MX R0}}
    default {set inner {none none}}
}
puts "arrangement: SRAM_ARRANGEMENT '$arrangement'"
set roles [list \
    S0 RM_IHPSG13_1P_256x48_c2_bm_bist u_stats   u_cross     R0 \
    S1 RM_IHPSG13_1P_256x48_c2_bm_bist u_stats   u_ref       MX \
    H0 RM_IHPSG13_1P_512x32_c2_bm_bist u_history u_bank0     R0 \
    H1 RM_IHPSG13_1P_512x32_c2_bm_bist u_history u_bank1     MX \
    C0 RM_IHPSG13_1P_64x64_c2_bm_bist  u_coef    u_bank_a_lo [lindex $inner 0] \
    C1 RM_IHPSG13_1P_64x64_c2_bm_bist  u_coef    u_bank_a_hi R0 \
    C2 RM_IHPSG13_1P_64x64_c2_bm_bist  u_coef    u_bank_b_lo MX \
    C3 RM_IHPSG13_1P_64x64_c2_bm_bist  u_coef    u_bank_b_hi [lindex $inner 1]]
set separator {[./\\]+}
set found 1
set macros {}
foreach {role master_name parent wrapper orient} $roles {
    set pattern "(^|$separator)$parent$separator$wrapper${separator}u_macro\$"
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    puts "macros: $role $master_name under $parent/$wrapper: [llength $matches] found"
    if {[llength $matches] == 1} {
        set macro($role) [lindex $matches 0]
        lappend macros [lindex $matches 0]
    } else {
        set found 0
    }
}
set blocks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr blocks
    }
}
puts "macros: $blocks in the database"
verdict macros [expr {$found && $blocks == 8}]
if {!$found} {
    puts "[expr {$passed + $failed}] checked, the rest need every SRAM"
    puts "$passed passed, [incr failed] failed"
    exit 1
}

# Orientation and arrangement
set ok 1
foreach {role master_name parent wrapper orient} $roles {
    set box [$macro($role) getBBox]
    puts [format "orientation: %s %-3s at %s %s" $role [$macro($role) getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
    if {[$macro($role) getOrient] ne $orient} {
        puts "orientation: $role should be $orient"
        set ok 0
    }
}
verdict orientation $ok

proc centre_x {role} {
    global macro
    set box [$macro($role) getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc above {upper lower} {
    global macro
    return [expr {[[$macro($upper) getBBox] yMin] >= [[$macro($lower) getBBox] yMax]}]
}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set ok 1
foreach role {S0 S1 H0 H1} {
    if {[centre_x $role] >= $middle_x} {
        puts "arrangement: $role is not in the west half"
        set ok 0
    }
}
foreach role {C0 C1 C2 C3} {
    if {[centre_x $role] <= $middle_x} {
        puts "arrangement: $role is not in the east half"
        set ok 0
    }
}
foreach {upper lower} {S0 S1 S1 H0 H0 H1 C1 C3 C3 C0 C0 C2} {
    if {![above $upper $lower]} {
        puts "arrangement: $upper is not above $lower"
        set ok 0
    }
}
if {$arrangement ni {rows edges}} {
    puts "arrangement: SRAM_ARRANGEMENT must be rows or edges"
    set ok 0
}
puts "arrangement: west S0 S1 H0 H1, east C1 C3 C0 C2, north to south"
verdict arrangement $ok

# Legal places: inside the core, on the grid, pins on tracks
proc tracked_pins {inst offset} {
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        set track [expr {(([$box xMin] + $offset + 479) / 480) * 480}]
        if {$track <= [$box xMax] + $offset} {
            incr count
        }
    }
    return $count
}
set grid [$tech getManufacturingGrid]
set ok 1
foreach {role master_name parent wrapper orient} $roles {
    set box [$macro($role) getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set placed [tracked_pins $macro($role) [expr {[$box xMin] % 480}]]
    set best 0
    for {set offset 0} {$offset < 480} {incr offset $grid} {
        set best [expr {max($best, [tracked_pins $macro($role) $offset])}]
    }
    puts "placement: $role inside core $inside, on grid $on_grid, [$macro($role) getPlacementStatus],\
        $placed signal pins on Metal2 tracks (best offset gives $best)"
    if {!$inside || !$on_grid || $placed < $best || [$macro($role) getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set ok 0
    }
}
verdict placement $ok

# Channels between SRAMs
set ok 1
set narrowest ""
foreach {role master_name parent wrapper orient} $roles {
    foreach {other other_master other_parent other_wrapper other_orient} $roles {
        if {[string compare $role $other] >= 0} {
            continue
        }
        set a [$macro($role) getBBox]
        set b [$macro($other) getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [expr {double(max($gap_x, $gap_y)) / $dbu}]
        if {$narrowest eq "" || $gap < $narrowest} {
            set narrowest $gap
            set narrowest_pair "$role $other"
        }
        if {$gap < $least_channel} {
            puts "channels: $role and $other are $gap um apart"
            set ok 0
        }
    }
}
puts "channels: narrowest [format %.2f $narrowest] um between $narrowest_pair (least $least_channel)"
verdict channels $ok

# Halos: no row and no cell within the halo of an SRAM
set reach [expr {round($least_halo * $dbu)}]
set ok 1
set rows_inside 0
set cells_inside 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
            incr rows_inside
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
            incr cells_inside
        }
    }
}
puts "halos: $rows_inside rows and $cells_inside cells within $least_halo um of an SRAM"
verdict halos [expr {$rows_inside == 0 && $cells_inside == 0}]

# Pin sides
set sides {
    west  {clk_core clk_axi rst_core_n}
    east  {clk_conv rst_conv_n cv_*}
    north {rst_axi_n s_axi_* irq}
    south {scan_*}
}
set ok 1
set corner_top [expr {[$die yMin] + round($corner_reach * $dbu)}]
set band_bottom [[$macro(C0) getBBox] yMax]
set band_top [[$macro(C3) getBBox] yMin]
set east_sum 0
set east_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        puts "pins: $name is not placed"
        set ok 0
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    set pin_side($name) $side
    set pin_layer($name) $layer
    if {$side ne $expected} {
        puts "pins: $name is on the $side side, expected $expected"
        set ok 0
    }
    if {$side eq "west" && $y > $corner_top} {
        puts "pins: $name is [microns [expr {$y - [$die yMin]}]] um from the southwest corner"
        set ok 0
    }
    if {$expected eq "east"} {
        if {$y < $band_bottom || $y > $band_top} {
            puts "pins: $name lies outside the middle band"
            set ok 0
        }
        incr east_sum $y
        incr east_count
    }
}
foreach side {west east north south} {
    set names [lsort -dictionary [array names pin_side]]
    set count [llength [lsearch -all -exact [lmap name $names {set pin_side($name)}] $side]]
    puts "pins: $count on the $side edge"
}
if {$east_count} {
    set offset [expr {(double($east_sum) / $east_count - ($band_bottom + $band_top) / 2.0) / $dbu}]
    puts [format "pins: east ports centred %.2f um from the middle of the band %s to %s" \
        $offset [microns $band_bottom] [microns $band_top]]
    if {abs($offset) > $band_centre_tolerance} {
        set ok 0
    }
} else {
    set ok 0
}
verdict pins $ok

# Every flip-flop a scan flip-flop, enabled from scan_en
proc has_pins {master names} {
    foreach name $names {
        if {[$master findMTerm $name] eq "NULL"} {
            return 0
        }
    }
    return 1
}
proc enable_source {net} {
    global source_of
    if {[info exists source_of($net)]} {
        return $source_of($net)
    }
    set source "undriven"
    foreach bterm [$net getBTerms] {
        set source "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set input [$driver findITerm A]
            if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && [$input getNet] ne "NULL"} {
                set source [enable_source [$input getNet]]
            } else {
                set source "cell [[$driver getMaster] getName]"
            }
        }
    }
    set source_of($net) $source
    return $source
}
set flops 0
set scan_flops 0
set enabled 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![has_pins $master {CLK D}]} {
        continue
    }
    incr flops
    if {![has_pins $master {SCD SCE}]} {
        continue
    }
    incr scan_flops
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [enable_source $net] eq "port scan_en"} {
        incr enabled
    }
}
puts "scan: $flops flip-flops, $scan_flops scan flip-flops, $enabled enabled from scan_en"
verdict scan [expr {$flops > 0 && $scan_flops == $flops && $enabled == $flops}]

# Trace the scan chains from scan_in to scan_out
proc clock_domain {net} {
    global domain_of
    if {[info exists domain_of($net)]} {
        return $domain_of($net)
    }
    set domain "undriven"
    foreach bterm [$net getBTerms] {
        set domain [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                set input [$driver findITerm CLK]
            }
            set domain [expr {$input eq "NULL" ? "cell [$driver getName]" : [clock_domain [$input getNet]]}]
        }
    }
    set domain_of($net) $domain
    return $domain
}
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst]
        } elseif {$pin eq "D" && [string match sg13g2_dllrq_* $master]} {
            lappend loads [list latch $inst]
        } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    return $loads
}
proc source_kind {net} {
    foreach bterm [$net getBTerms] {
        return port
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [source_kind [[$driver findITerm A] getNet]]
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            return [clock_domain [[$driver findITerm CLK] getNet]]
        }
    }
    return logic
}
set ok 1
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops_in_chain 0
    set latches 0
    set domains {}
    set domain ""
    set last ""
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            puts "chains: chain $chain has [llength $loads] scan loads on net [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        set item_domain [clock_domain [[$item findITerm [expr {$kind eq "latch" ? "GATE_N" : "CLK"}]] getNet]]
        if {$kind eq "latch"} {
            if {$item_domain ne $domain} {
                puts "chains: lockup latch [$item getName] is not clocked from $domain"
                set ok 0
            }
            incr latches
            set domain ""
        } else {
            if {[info exists in_chain($item)]} {
                puts "chains: [$item getName] is in chains $in_chain($item) and $chain"
                set ok 0
                break
            }
            set in_chain($item) $chain
            if {$domain ne "" && $domain ne $item_domain} {
                puts "chains: chain $chain goes from $domain to $item_domain without a lockup latch"
                set ok 0
            }
            if {$item_domain ni $domains} {
                lappend domains $item_domain
            }
            set domain $item_domain
            set last $item
            incr flops_in_chain
        }
        set net [[$item findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        puts "chains: chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
        set ok 0
        continue
    }
    set captures [source_kind [[$last findITerm D] getNet]]
    puts "chains: $chain, [join $domains { }], $flops_in_chain flops, $latches lockup latches, ends on [$last getName]"
    if {$captures ne "logic" && $captures ne $domain} {
        puts "chains: chain $chain ends on a flop that captures [expr {$captures eq "port" ? "a port" : $captures}]"
        set ok 0
    }
    if {$chain == 7 ? $domains ne "clk_conv" : "clk_conv" in $domains} {
        puts "chains: chain $chain mixes the converter domain with the others"
        set ok 0
    }
    incr chained $flops_in_chain
}
puts "chains: $chained of $scan_flops scan flip-flops in a chain"
verdict chains [expr {$ok && $chained == $scan_flops && $scan_flops > 0}]

# Routing layers: signals up to Metal5, power on its own layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set ok 1
puts "layers: flow settings route signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
    set ok 0
}
foreach name [array names pin_layer] {
    if {[[$tech findLayer $pin_layer($name)] getRoutingLevel] > $top_level} {
        puts "layers: port $name is on $pin_layer($name)"
        set ok 0
    }
}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            puts "layers: net [$net getName] has wire on [$layer getName]"
            set ok 0
            break
        }
    }
}
puts "layers: $routed routed signal nets"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "layers: no $name net"
        set ok 0
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    puts "layers: supply pin $name on [[$box getTechLayer] getName]"
                    set ok 0
                }
            }
        }
    }
    set count [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            dict incr count $layer
            set short_side [expr {min([$box getDX], [$box getDY])}]
            set long_side [expr {max([$box getDX], [$box getDY])}]
            switch $layer {
                Metal1 {
                    set allowed [expr {[$box getWireShapeType] eq "FOLLOWPIN"}]
                }
                Metal2 {
                    set allowed [expr {$long_side <= 2 * $dbu && $short_side <= $dbu}]
                }
                Metal5 - TopMetal1 - TopMetal2 {
                    set allowed 1
                }
                default {
                    set allowed 0
                }
            }
            if {!$allowed} {
                puts "layers: $name wire on $layer at [microns [$box xMin]] [microns [$box yMin]]"
                set ok 0
            }
        }
    }
    puts "layers: $name wires by layer: $count"
    if {[dict size $count] == 0} {
        set ok 0
    }
}
verdict layers $ok

# Reserved tracks obstructed and clear of the power grid
source $::env(RULES_DIR)/reserved_tracks.tcl
set ok 1
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer eq "Metal4" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        set blocked(Metal4,[expr {([$box xMin] + [$box xMax]) / 2}]) [$box getDX]
    }
    if {$layer eq "Metal5" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        set blocked(Metal5,[expr {([$box yMin] + [$box yMax]) / 2}]) [$box getDY]
    }
}
foreach layer {Metal4 Metal5} {
    set period [ord::microns_to_dbu [dict get $reserved_tracks $layer period]]
    set offset [ord::microns_to_dbu [dict get $reserved_tracks $layer offset]]
    set width [ord::microns_to_dbu [dict get $reserved_tracks $layer width]]
    if {$layer eq "Metal4"} {
        set start [$die xMin]
        set end [$die xMax]
    } else {
        set start [$die yMin]
        set end [$die yMax]
    }
    set tracks 0
    set open 0
    for {set centre [expr {$start + $offset}]} {$centre <= $end} {incr centre $period} {
        incr tracks
        if {$centre == $start || $centre == $end} {
            continue
        }
        if {![info exists blocked($layer,$centre)] || $blocked($layer,$centre) < $width} {
            incr open
        }
    }
    puts "reserved: $layer $tracks tracks every [dict get $reserved_tracks $layer period] um, $open not obstructed"
    if {$open || $tracks == 0} {
        set ok 0
    }
}
set reserved_x [ord::microns_to_dbu [dict get $reserved_tracks Metal4 period]]
set reserved_y [ord::microns_to_dbu [dict get $reserved_tracks Metal5 period]]
set close 0
set shapes 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set parts {}
            if {[$box isVia]} {
                lassign [$box getViaXY] via_x via_y
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                foreach part [$via getBoxes] {
                    lappend parts [list [[$part getTechLayer] getName] [expr {$via_x + [$part xMin]}] \
                        [expr {$via_y + [$part yMin]}] [expr {$via_x + [$part xMax]}] [expr {$via_y + [$part yMax]}]]
                }
            } else {
                lappend parts [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach part $parts {
                lassign $part layer x1 y1 x2 y2
                if {$layer eq "Metal4"} {
                    lassign [list $x1 $x2 $reserved_x] low high period
                } elseif {$layer eq "Metal5"} {
                    lassign [list $y1 $y2 $reserved_y] low high period
                } else {
                    continue
                }
                incr shapes
                set keepout [ord::microns_to_dbu [reserved_keepout $layer \
                    [ord::dbu_to_microns [expr {min($x2 - $x1, $y2 - $y1)}]]]]
                set track [expr {(($low - $keepout) / $period + 1) * $period}]
                if {$track < $high + $keepout} {
                    incr close
                }
            }
        }
    }
}
puts "reserved: $shapes power shapes on Metal4 and Metal5, $close within spacing of a reserved track"
verdict reserved [expr {$ok && $close == 0 && $shapes > 0}]

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
