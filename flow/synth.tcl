# Synthesis of sic

yosys -import
package require json

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set stdcell_lib $::env(STDCELL_LIB_SLOW)
set sram_libs $::env(SRAM_LIB_SLOW)
file mkdir $out_dir

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -lib $stdcell_lib {*}$sram_libs

# Read the RTL
set slang_args [list --top $top -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach dir $::env(SYNTH_INCLUDES) {
    lappend slang_args -I$dir
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Coarse synthesis with the hierarchy intact
synth -top $top -booth -run begin:fine

# Keep the units that the top instantiates and flatten everything inside them.
# The front end gives each instance a module of its own, so a unit module
# stands for exactly one instance. The units are flattened into the top once
# their cells are counted.
set units [tee -q -s result.string select -list-mod $top/c:* %M A:blackbox %d]
puts "synth: [llength $units] units under $top"
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 $unit
}
flatten

# Fine synthesis to generic gates, with parallel-prefix carry chains
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# Give every flip-flop the name of the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map flip-flops
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt -purge

# Map logic for delay. The script leaves out ABC's buffering: buffers are the
# placer's job, and ABC's own come out of placement anyway.
set abc_script [file join $out_dir abc.script]
set file [open $abc_script w]
puts $file "strash"
puts $file "dch"
puts $file "map -B 0.9 {D}"
puts $file "topo"
puts $file "stime -c"
puts $file "upsize -c {D}"
puts $file "dnsize -c {D}"
close $file
set abc_constr [file join $out_dir abc.constr]
set file [open $abc_constr w]
puts $file "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $file "set_load $::env(SYNTH_ABC_LOAD_FF)"
close $file
setundef -zero
abc -script $abc_script -liberty $stdcell_lib -constr $abc_constr -D $::env(SYNTH_ABC_DELAY_PS) {*}$dont_use
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
splitnets
opt_clean -purge

# Count cells by unit
set stat_args [list -json -liberty $stdcell_lib]
foreach lib $sram_libs {
    lappend stat_args -liberty $lib
}
tee -q -o [file join $out_dir stat.json] stat {*}$stat_args
set file [open [file join $out_dir stat.json]]
set stat [dict get [json::json2dict [read $file]] modules]
close $file

# Sort a cell into macro, buffer, tie, flop or logic
proc cell_kind {type} {
    if {[string match RM_IHPSG13_* $type]} { return macro }
    if {[regexp {^sg13g2_(buf|dlygate)} $type]} { return buffer }
    if {[regexp {^sg13g2_tie(hi|lo)$} $type]} { return tie }
    if {[regexp {^sg13g2_s?dfr|^sg13g2_sdfbbp|^sg13g2_dl[hl]} $type]} { return flop }
    return logic
}

proc count_module {stat module} {
    set counts [dict create cells 0 logic 0 flop 0 buffer 0 tie 0 macro 0 area 0.0 macro_area 0.0]
    dict for {type count} [dict get $stat "\\$module" num_cells_by_type] {
        set type [string trimleft $type \\]
        if {![rtlil::has_attr -mod $type area]} continue
        set kind [cell_kind $type]
        set area [expr {$count * [rtlil::get_attr -mod -string $type area]}]
        dict incr counts $kind $count
        if {$kind eq "flop"} {
            dict incr counts logic $count
        }
        if {$kind eq "macro"} {
            dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        } else {
            dict incr counts cells $count
            dict set counts area [expr {[dict get $counts area] + $area}]
        }
    }
    return $counts
}

set rows {}
foreach unit [lsort $units] {
    lappend rows [list [lindex [split $unit .] end] [lindex [split $unit $] 0] [count_module $stat $unit]]
}
lappend rows [list (top) $top [count_module $stat $top]]

set columns {cells logic flop buffer tie area macro macro_area}
set total [dict create]
foreach column $columns {
    dict set total $column 0
}
set report [open [file join $out_dir report.txt] w]
set line [format "%-20s %-16s %7s %7s %6s %7s %4s %10s %6s %10s" \
    unit module cells logic flops buffers ties area_um2 macros macro_um2]
puts $report $line
puts $line
foreach row $rows {
    lassign $row instance module counts
    foreach column $columns {
        dict set total $column [expr {[dict get $total $column] + [dict get $counts $column]}]
    }
    set line [format "%-20s %-16s %7d %7d %6d %7d %4d %10.1f %6d %10.1f" $instance $module \
        {*}[lmap column $columns {dict get $counts $column}]]
    puts $report $line
    puts $line
}
set line [format "%-20s %-16s %7d %7d %6d %7d %4d %10.1f %6d %10.1f" total "" \
    {*}[lmap column $columns {dict get $total $column}]]
puts $report $line
puts $line
puts $report ""
puts $report "Cells are standard cells, macros aside. Logic cells are cells less buffers and ties."
close $report

# Flatten and write the netlist
foreach unit $units {
    setattr -mod -unset keep_hierarchy $unit
}
flatten
opt_clean -purge
insbuf -buf {*}$::env(SYNTH_BUFFER)
tee -o [file join $out_dir check.txt] check -mapped -assert
write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir $top.v]
puts "synth: wrote [file join $out_dir $top.v]"
