# Stage checks of sic

# Read one mode's constraints and stop on a gap in them
# OpenSTA only warns about a name that matches nothing, so every warning
# while reading is taken as one.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $log]
    if {$unmatched} {
        error "[file tail $sdc]: $unmatched warnings while reading, each a name that matches nothing"
    }

    utl::teeStringBegin
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock \
        -multiple_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    if {[regexp -line {^Warning: There (is|are) [0-9]+.*$} $log line]} {
        error "[file tail $sdc]: $line"
    }
    puts "constraints: [file tail $sdc] read, every name matched, check_setup clean"
}

# Hold every macro fixed, inside the core, on the grid, unrotated and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the [ord::dbu_to_microns $grid] um grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is rotated ([$inst getOrient])"
        }
        foreach other $macros {
            if {[string compare $name [$other getName]] >= 0} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {$macros eq {}} {
        lappend faults "no macro in the design"
    }
    foreach fault $faults {
        puts "macros: $fault"
    }
    if {$faults ne {}} {
        error "[llength $faults] illegal macro placements"
    }
    puts "macros: [llength $macros] fixed, inside the core, on the grid, unrotated, apart"
}

# Stop on a supply pin without its own supply net
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults 0
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                set on [expr {$net eq "NULL" ? "no net" : "[$net getName] ([$net getSigType])"}]
                if {$faults < 20} {
                    puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] ($type) on $on"
                }
                incr faults
            }
        }
    }
    if {$faults} {
        error "$faults of $pins supply pins are not on a supply net of their kind"
    }
    puts "supplies: all $pins supply pins on a supply net of their kind"
}
