# Outline and utilization check

set target_utilization 0.52
set utilization_tolerance 0.005
set target_aspect 1.4
set aspect_tolerance 0.01

set design $::env(OUTLINE_DESIGN)
set netlist $::env(OUTLINE_NETLIST)

proc fail {message} {
    puts "check-outline: $message, FAIL"
    exit 1
}

# Read the layout
foreach file [list $design $netlist] {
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
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "outline: read $design"

# Sum the synthesized area by master
set counts [dict create]
set stream [open $netlist]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master_name]} {
        dict incr counts $master_name
    }
}
close $stream
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
dict for {master_name count} $counts {
    if {$master_name eq "module"} {
        continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "$count instances of $master_name in $netlist have no LEF view"
    }
    set area [expr {$count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros $count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells $count
    }
}
if {$cells == 0} {
    fail "no cell instance read from $netlist"
}
puts [format "outline: %s holds %d cells of %.0f um2 and %d macros of %.0f um2" \
    $netlist $cells $cell_area $macros $macro_area]

# Utilization of the core
set core [$block getCoreArea]
set die [$block getDieArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    fail "no core area in $design"
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "outline: core %.2f x %.2f um, %.0f um2, utilization %.2f%% (target %.0f%%, within %.1f)" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Aspect ratio, east-west over north-south
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "outline: die %.2f x %.2f um, aspect %.3f, core aspect %.3f (target %.1f, within %.2f)" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_aspect $core_aspect \
    $target_aspect $aspect_tolerance]

set ok [expr {abs($utilization - $target_utilization) <= $utilization_tolerance &&
    abs($die_aspect - $target_aspect) <= $aspect_tolerance &&
    abs($core_aspect - $target_aspect) <= $aspect_tolerance}]
puts [format "check-outline: utilization %.2f%%, die %.2f x %.2f um, aspect %.3f east-west, %s" \
    [expr {100 * $utilization}] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    $die_aspect [expr {$ok ? "PASS" : "FAIL"}]]
if {!$ok} {
    exit 1
}
