# Manufacturability rules

# Rule inputs
set padded_pin_count 6
set padding_sites 1
set reserved_layers {Metal4 Metal5}
set reserved_every 4
set clock_layers {Metal4 Metal5}
set clock_width_factor 2
set clock_ndr CLOCK_2W

set out_dir [expr {[info exists ::env(RULES_DIR)] ? $::env(RULES_DIR) : "build/rules"}]
file mkdir $out_dir

proc fail {message} {
    puts stderr "rules: FAIL: $message"
    exit 1
}

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Read the kit
foreach name {TECH_LEF STDCELL_LEF STDCELL_LIB_SLOW} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "$name is not set or not readable"
    }
}
if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    read_liberty $::env(STDCELL_LIB_SLOW)
} message]} {
    fail "the kit could not be read: $message"
}
set tech [ord::get_db_tech]
set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        lappend masters $master
    }
}
if {[llength $masters] == 0} {
    fail "no cell in $::env(STDCELL_LEF)"
}
puts "rules: [llength $masters] cells in the LEF"

# Signal pins by LEF and by Liberty
proc lef_signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

proc liberty_ports {cell} {
    set inputs {}
    set outputs {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        switch [sta::liberty_port_direction $port] {
            input { lappend inputs $port }
            output - tristate - bidirect { lappend outputs $port }
        }
    }
    $ports finish
    return [list $inputs $outputs]
}

set pin_counts {}
set unmatched {}
foreach master $masters {
    set name [$master getName]
    set lef_count [lef_signal_pins $master]
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} {
        lappend unmatched $name
        dict set pin_counts $name $lef_count
        continue
    }
    lassign [liberty_ports $cell] inputs outputs
    set lib_count [expr {[llength $inputs] + [llength $outputs]}]
    if {$lib_count != $lef_count} {
        fail "$name has $lef_count signal pins in the LEF and $lib_count in the Liberty"
    }
    dict set pin_counts $name $lef_count
}
puts "rules: LEF and Liberty agree on the signal pins of [expr {[llength $masters] - [llength $unmatched]}] cells"
if {[llength $unmatched]} {
    puts "rules: no Liberty view, counted from the LEF alone: [join $unmatched { }]"
}

# Truth tables over a cell's inputs
proc truth_table {function names} {
    set expression [string map {* && + || ^ ^} $function]
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)}]
    set table {}
    set count [llength $names]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        array unset value
        for {set bit 0} {$bit < $count} {incr bit} {
            set value([lindex $names $bit]) [expr {($row >> $bit) & 1}]
        }
        lappend table [expr "($expression) ? 1 : 0"]
    }
    return $table
}

proc variable_table {index count} {
    set table {}
    for {set row 0} {$row < (1 << $count)} {incr row} {
        lappend table [expr {($row >> $index) & 1}]
    }
    return $table
}

proc invert {table} {
    return [lmap bit $table {expr {1 - $bit}}]
}

proc uses_only {function names} {
    foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
        if {$word ni $names} {
            return 0
        }
    }
    return 1
}

# A full adder has one output that is the XOR of three inputs and one that is
# their majority, either possibly inverted.
proc is_full_adder {tables count} {
    for {set a 0} {$a < $count} {incr a} {
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            for {set c [expr {$b + 1}]} {$c < $count} {incr c} {
                set sum {}
                set carry {}
                for {set row 0} {$row < (1 << $count)} {incr row} {
                    set x [expr {($row >> $a) & 1}]
                    set y [expr {($row >> $b) & 1}]
                    set z [expr {($row >> $c) & 1}]
                    lappend sum [expr {$x ^ $y ^ $z}]
                    lappend carry [expr {($x + $y + $z) >= 2}]
                }
                set has_sum 0
                set has_carry 0
                foreach table $tables {
                    if {$table eq $sum || $table eq [invert $sum]} { set has_sum 1 }
                    if {$table eq $carry || $table eq [invert $carry]} { set has_carry 1 }
                }
                if {$has_sum && $has_carry} {
                    return 1
                }
            }
        }
    }
    return 0
}

# A 4:1 mux has two inputs whose four values each pass a different data input
proc is_mux4 {table count} {
    for {set s0 0} {$s0 < $count} {incr s0} {
        for {set s1 0} {$s1 < $count} {incr s1} {
            if {$s1 == $s0} continue
            set chosen {}
            foreach select {0 1 2 3} {
                set found -1
                for {set data 0} {$data < $count} {incr data} {
                    if {$data == $s0 || $data == $s1} continue
                    set same 1
                    for {set row 0} {$row < (1 << $count)} {incr row} {
                        if {(($row >> $s0) & 1) != ($select & 1)} continue
                        if {(($row >> $s1) & 1) != ($select >> 1)} continue
                        if {[lindex $table $row] != (($row >> $data) & 1)} {
                            set same 0
                            break
                        }
                    }
                    if {$same} {
                        set found $data
                        break
                    }
                }
                if {$found < 0 || $found in $chosen} break
                lappend chosen $found
            }
            if {[llength $chosen] == 4} {
                return 1
            }
        }
    }
    return 0
}

# Search the Liberty by function
set full_adders {}
set muxes {}
set scan_flops {}
set searched 0
foreach master $masters {
    set name [$master getName]
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} continue
    incr searched
    if {[$cell test_cell] ne "NULL"} {
        lappend scan_flops $name
    }
    lassign [liberty_ports $cell] inputs outputs
    set names [lmap port $inputs {$port bus_name}]
    set count [llength $names]
    if {$count < 3 || $count > 10} continue
    set tables {}
    foreach port $outputs {
        set function [$port function]
        if {$function eq "" || ![uses_only $function $names]} continue
        lappend tables [truth_table $function $names]
    }
    if {[llength $tables] >= 2 && [is_full_adder $tables $count]} {
        lappend full_adders $name
    }
    if {$count >= 6} {
        foreach table $tables {
            if {[is_mux4 $table $count]} {
                lappend muxes $name
                break
            }
        }
    }
}
puts "rules: searched $searched Liberty cells by function"
puts "rules: full adders found: [llength $full_adders] [join $full_adders { }]"
puts "rules: 4:1 muxes found: [llength $muxes] [join $muxes { }]"
puts "rules: scan flip-flops found: [llength $scan_flops] [join $scan_flops { }]"
if {[llength $scan_flops] == 0} {
    fail "no scan flip-flop in the Liberty, so the search cannot be trusted"
}

# Padded cells
set padded {}
dict for {name count} $pin_counts {
    set reasons {}
    if {$name in $full_adders} { lappend reasons "full adder" }
    if {$name in $muxes} { lappend reasons "4:1 mux" }
    if {$count >= $padded_pin_count} { lappend reasons "$count signal pins" }
    if {[llength $reasons]} {
        dict set padded $name [join $reasons ", "]
    }
}
foreach name $scan_flops {
    if {![dict exists $padded $name]} {
        fail "scan flip-flop $name has only [dict get $pin_counts $name] signal pins and would not be padded"
    }
}
puts "rules: padded cells ($padding_sites site each side): [dict size $padded]"
dict for {name reason} $padded {
    puts [format "rules:   %-20s %s" $name $reason]
}

set file [open $out_dir/padded_cells.txt w]
puts $file [join [dict keys $padded] \n]
close $file

set file [open $out_dir/padding.tcl w]
puts $file "# Padded cells, derived from [file tail $::env(STDCELL_LEF)] and [file tail $::env(STDCELL_LIB_SLOW)]"
puts $file "set padded_cells [list [dict keys $padded]]"
puts $file "set padding_sites $padding_sites"
close $file

# Reserved tracks
set reserved {}
foreach name $reserved_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        fail "routing layer $name not found in $::env(TECH_LEF)"
    }
    set direction [$layer getDirection]
    switch $direction {
        VERTICAL { set pitch [$layer getPitchX] }
        HORIZONTAL { set pitch [$layer getPitchY] }
        default { fail "$name has no preferred direction" }
    }
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    if {$pitch <= 0 || $width <= 0 || $spacing <= 0} {
        fail "$name has pitch [um $pitch], width [um $width] and spacing [um $spacing]"
    }
    if {$pitch < $width + $spacing} {
        fail "$name pitch [um $pitch] is below its width and spacing"
    }
    set axis [expr {$direction eq "VERTICAL" ? "x" : "y"}]
    set period [expr {$reserved_every * $pitch}]
    dict set reserved $name [dict create direction $direction axis $axis \
        pitch [um $pitch] offset [um [$layer getOffset]] every $reserved_every \
        period [um $period] width [um $width]]
    set neighbour_gap [expr {$pitch - $width}]
    puts "rules: $name $direction, $axis pitch [um $pitch], offset [um [$layer getOffset]]:\
        every ${reserved_every}th track reserved, period [um $period] um"
    puts "rules:   reserved wire [um $width] wide, minimum spacing [um $spacing],\
        gap to a wire on the next track [um $neighbour_gap]"
    if {$neighbour_gap < $spacing} {
        fail "$name: a minimum wire on the track next to a reserved one breaks spacing"
    }
}

set file [open $out_dir/reserved_tracks.tcl w]
puts $file "# Reserved tracks, derived from [file tail $::env(TECH_LEF)]"
puts $file "set reserved_tracks [list $reserved]"
puts $file {
# Obstruct every reserved track across the die, as wide as the reserved wire.
# The router keeps its spacing table (0.21 um, more for wide shapes) from each
# obstruction, so no wire, via pad or patch comes within spacing of the track.
# Tracks are counted from the die origin and must already be made, on the
# same pitch and offset. The track on the die edge itself is not made by
# make_tracks, but is obstructed all the same.
proc reserve_tracks {die} {
    global reserved_tracks
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    lassign [lmap value $die {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set created 0
    dict for {name rule} $reserved_tracks {
        set layer [$tech findLayer $name]
        set pitch [ord::microns_to_dbu [dict get $rule pitch]]
        set offset [ord::microns_to_dbu [dict get $rule offset]]
        set period [ord::microns_to_dbu [dict get $rule period]]
        set half [expr {[ord::microns_to_dbu [dict get $rule width]] / 2}]
        set vertical [expr {[dict get $rule axis] eq "x"}]
        set start [expr {$vertical ? $x0 : $y0}]
        set end [expr {$vertical ? $x1 : $y1}]

        # check the track grid
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "reserve_tracks: $name has no tracks yet"
        }
        set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        if {[llength $positions] < 2 || [lindex $positions 1] - [lindex $positions 0] != $pitch} {
            error "reserve_tracks: $name tracks are not on the [dict get $rule pitch] um pitch"
        }
        set tracks [dict create {*}[concat {*}[lmap position $positions {list $position 1}]]]

        # obstruct every reserved track
        for {set center [expr {$start + $offset}]} {$center <= $end} {incr center $period} {
            if {$center > $start && $center < $end && ![dict exists $tracks $center]} {
                error "reserve_tracks: no $name track at [ord::dbu_to_microns $center] um"
            }
            set low [expr {max($start, $center - $half)}]
            set high [expr {min($end, $center + $half)}]
            if {$vertical} {
                odb::dbObstruction_create $block $layer $low $y0 $high $y1
            } else {
                odb::dbObstruction_create $block $layer $x0 $low $x1 $high
            }
            incr created
        }
        puts "reserve_tracks: $name, [expr {$created}] obstructions so far"
    }
    return $created
}

# Distance from a reserved track's centre that a shape of the given width must
# keep its edge beyond, by the kit's spacing table at long parallel runs.
proc reserved_keepout {name width} {
    global reserved_tracks
    set layer [[ord::get_db_tech] findLayer $name]
    set reserved [ord::microns_to_dbu [dict get $reserved_tracks $name width]]
    set wide [expr {max($reserved, [ord::microns_to_dbu $width])}]
    set spacing [$layer getSpacing $wide [ord::microns_to_dbu 100]]
    return [ord::dbu_to_microns [expr {$reserved / 2 + $spacing}]]
}
}
close $file

# Clock layer rule
set clock_rule [dict create layers $clock_layers ndr $clock_ndr width {} spacing {}]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    if {$name in $clock_layers} {
        set width [expr {$clock_width_factor * $width}]
        set spacing [$layer getSpacing $width [ord::microns_to_dbu 100]]
    }
    dict lappend clock_rule width $name [um $width]
    dict lappend clock_rule spacing $name [um $spacing]
}
foreach name $clock_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "clock layer $name not found in $::env(TECH_LEF)"
    }
    set width [ord::microns_to_dbu [dict get [dict get $clock_rule width] $name]]
    set spacing [$layer getSpacing $width [ord::microns_to_dbu 100]]
    set free {}
    if {$name in $reserved_layers} {
        set rule [dict get $reserved $name]
        set pitch [ord::microns_to_dbu [dict get $rule pitch]]
        set reserved_width [ord::microns_to_dbu [dict get $rule width]]
        for {set track 1} {$track < $reserved_every} {incr track} {
            set near [expr {min($track, $reserved_every - $track) * $pitch}]
            if {$near - $width / 2 - $reserved_width / 2 >= $spacing} {
                lappend free $track
            }
        }
        dict set clock_rule tracks $name $free
    }
    puts "rules: clock $name: width [um $width], spacing [um $spacing],\
        tracks usable between reserved ones: [expr {[llength $free] ? [join $free {, }] : {none}}]"
}

set file [open $out_dir/clock_rule.tcl w]
puts $file "# Clock routing rule, derived from [file tail $::env(TECH_LEF)]"
puts $file "# Nets above the leaf level route on these layers only, with this"
puts $file "# non-default rule. A double-width wire fits only on the listed tracks of"
puts $file "# each reserved period (counted from the reserved track)."
puts $file "set clock_rule [list $clock_rule]"
close $file

puts "rules: wrote padded_cells.txt, padding.tcl, reserved_tracks.tcl and clock_rule.tcl to $out_dir"
