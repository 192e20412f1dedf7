# Nets across the coefficient SRAM rows

set db_file $::env(CROSSINGS_DB)
set out $::env(CROSSINGS_OUT)
set macro $::env(CROSSINGS_MACRO)
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_db $db_file
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
puts "Database $db_file"

# Collect the SRAM boxes
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro} {
        set box [$inst getBBox]
        lappend srams [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $srams] == 0} {
    error "no $macro in $db_file"
}
foreach sram $srams {
    lassign $sram name x0 y0 x1 y1
    puts [format "%s: x %.2f to %.2f, y %.2f to %.2f um" $name {*}[lmap v [list $x0 $x1 $y0 $y1] { expr {double($v) / $um} }]]
}

# Name the unit of an instance
# Up to three levels of hierarchy name a unit. Synthesis flattens the logic
# and keeps hierarchical names on registers only, so other cells count as
# flat.
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return flat
    }
    return [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .]
}

# Find the signal nets with pins on both sides of an SRAM
# A crossing net has a pin above and a pin below the macro, and the x span of
# its pins overlaps the macro's.
set crossing [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set points {}
    set units {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y]
        dict set units [unit_of [$inst getName]] 1
    }
    if {[llength $points] < 2} {
        continue
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    foreach sram $srams {
        lassign $sram sram_name x0 y0 x1 y1
        if {$right < $x0 || $left > $x1} {
            continue
        }
        set above [llength [lsearch -all -inline -not -exact [lmap y $ys { expr {$y >= $y1} }] 0]]
        set below [llength [lsearch -all -inline -not -exact [lmap y $ys { expr {$y <= $y0} }] 0]]
        if {$above && $below} {
            set hpwl [expr {double($right - $left + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $um}]
            dict set crossing [string map {\\ {}} [$net getName]] [dict create sram $sram_name hpwl $hpwl units [dict keys $units] route 0.0]
            break
        }
    }
}
puts "Crossing nets: [dict size $crossing]"

# Measure global-route length where the database holds a route
# Guide boxes are counted along their longer side, one route segment each.
set routed 0
foreach name [dict keys $crossing] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "cannot find net $name again"
    }
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    if {$length > 0} {
        incr routed
        dict set crossing $name route [expr {double($length) / $um}]
    }
}
puts "Crossing nets with a global route: $routed"

# Count the crossing nets on the worst setup paths
# Timing uses the global-route estimate, as the global-route stage does.
set on_paths [dict create]
set path_units [dict create]
set paths_with 0
set path_count 0
if {$routed > 0} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -global_routing
    set ends [sta::find_timing_paths -path_delay max -group_path_count $::env(CROSSINGS_PATHS) \
        -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange [lsort -real -command {apply {{x y} {
        expr {[$x slack] < [$y slack] ? -1 : [$x slack] > [$y slack]}
    }}} $ends] 0 [expr {$::env(CROSSINGS_PATHS) - 1}]]
    foreach end $ends {
        incr path_count
        set found 0
        foreach pin [[$end path] pins] {
            set net [$pin net]
            if {$net eq "NULL" || $net eq ""} {
                continue
            }
            set net [get_full_name $net]
            if {[dict exists $crossing $net]} {
                dict incr on_paths $net
                set found 1
            }
        }
        incr paths_with $found
        if {$found} {
            set from [unit_of [file dirname [get_full_name [get_property $end startpoint]]]]
            set to [unit_of [file dirname [get_full_name [$end pin]]]]
            dict incr path_units "$from to $to"
        }
    }
    puts "Worst $path_count setup paths: $paths_with carry a crossing net"
}

# Write the nets, longest route first
set table [open $out.tsv w]
puts $table [join {net sram hpwl_um route_um ratio worst_paths units} \t]
set order [lsort -decreasing -real -index 0 [lsort -decreasing -real -index 1 \
    [lmap name [dict keys $crossing] { list [dict get $crossing $name route] [dict get $crossing $name hpwl] $name }]]]
set pairs [dict create]
foreach entry $order {
    lassign $entry route hpwl name
    set record [dict get $crossing $name]
    set ratio [expr {$route > 0 ? $route / $hpwl : 0.0}]
    set hits [expr {[dict exists $on_paths $name] ? [dict get $on_paths $name] : 0}]
    puts $table [join [list $name [dict get $record sram] [format %.1f $hpwl] [format %.1f $route] \
        [format %.2f $ratio] $hits [join [dict get $record units] ,]] \t]
    dict incr pairs [join [lsort [dict get $record units]] " + "]
}
close $table

# Summarize by unit
set summary [open $out.txt w]
set lines [list "Crossing nets: [dict size $crossing] in $db_file" "With a global route: $routed"]
if {$routed > 0} {
    set hpwl_total 0.0
    set route_total 0.0
    dict for {name record} $crossing {
        if {[dict get $record route] > 0} {
            set hpwl_total [expr {$hpwl_total + [dict get $record hpwl]}]
            set route_total [expr {$route_total + [dict get $record route]}]
        }
    }
    lappend lines [format "Routed crossings: Manhattan %.0f um, global route %.0f um, ratio %.2f" \
        $hpwl_total $route_total [expr {$route_total / $hpwl_total}]]
    lappend lines "Worst $path_count setup paths at global route: $paths_with carry a crossing net"
}
lappend lines "Crossing nets by the units on their pins:"
foreach {units nets} [lrange [lsort -integer -decreasing -stride 2 -index 1 $pairs] 0 39] {
    lappend lines [format "%5d  %s" $nets $units]
}
if {[dict size $path_units]} {
    lappend lines "Worst setup paths with a crossing net, by start and end unit:"
    foreach {units paths} [lsort -integer -decreasing -stride 2 -index 1 $path_units] {
        lappend lines [format "%5d  %s" $paths $units]
    }
}
foreach line $lines {
    puts $line
    puts $summary $line
}
close $summary
puts "Wrote $out.tsv and $out.txt"
