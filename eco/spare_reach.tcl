# Spare reach by unit

read_db $::env(REACH_DB)
set block [ord::get_db_block]
set reach [expr {$::env(REACH_UM) * [$block getDbUnitsPerMicron]}]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the spare muxes whose inputs are still tied
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_mux2_\d+$} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm S] getNet]
    if {$net eq "NULL" || ![string match spare_c*_low_* [$net getName]]} {
        continue
    }
    lappend spares [center $inst]
}
if {[llength $spares] == 0} {
    error "no unused spare mux in $::env(REACH_DB)"
}
puts "reach: [llength $spares] unused spare muxes, reach [expr {$reach / [$block getDbUnitsPerMicron]}] um"

# Measure each flip-flop's distance to the nearest one, by unit
# A unit is the first level of the hierarchy, or the second under the data
# path and the statistics engine, whose own registers count as "control".
set units [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set parts [split [$inst getName] .]
    set unit [lindex $parts 0]
    if {$unit in {u_datapath u_stats}} {
        set unit [expr {[llength $parts] > 2 ? "$unit.[lindex $parts 1]" : "$unit control"}]
    }
    lassign [center $inst] x y
    set nearest inf
    foreach point $spares {
        set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    dict lappend units $unit $nearest
}
dict for {unit distances} [lsort -stride 2 -index 0 $units] {
    set within 0
    foreach distance $distances {
        if {$distance <= $reach} {
            incr within
        }
    }
    puts [format "reach: %-28s %5d flip-flops, %5d within reach, farthest %4.0f um" $unit [llength $distances] $within \
        [expr {[tcl::mathfunc::max {*}$distances] / [$block getDbUnitsPerMicron]}]]
}
