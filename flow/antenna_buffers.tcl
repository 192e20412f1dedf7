# Antenna buffers at SRAM pins

# Macro pins over the ratio in an antenna report, as {net instance pin}
proc violated_macro_pins {report} {
    set block [ord::get_db_block]
    set stream [open $report]
    set found {}
    set net {}
    set pin {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
            set pin {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> instance term]} {
            set pin [list $net $instance $term]
        } elseif {[string match *VIOLATED* $line] && $pin ne {} && $pin ni $found} {
            set inst [$block findInst [lindex $pin 1]]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                lappend found $pin
            }
        }
    }
    close $stream
    return $found
}

# Drive each pin from a buffer of its own on the row beyond the SRAM's halo,
# in line with the pin. Returns the buffers' names.
proc buffer_macro_pins {pins cell} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set clear [expr {($::env(MACRO_HALO) + 2.0) * $units}]
    set buffers {}
    foreach entry $pins {
        lassign $entry net_name instance term
        set inst [$block findInst $instance]
        set iterm [$inst findITerm $term]
        lassign [$iterm getAvgXY] placed x y
        if {!$placed} {
            error "no position for pin $instance/$term"
        }
        set box [$inst getBBox]
        if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
            set y [expr {[$box yMin] - $clear}]
        } else {
            set y [expr {[$box yMax] + $clear}]
        }
        set name antenna_buffer_[llength $buffers]
        set load {}
        foreach candidate [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $instance]]] {
            if {[get_name $candidate] eq $term} {
                set load $candidate
            }
        }
        if {$load eq {}} {
            error "no timing pin for $instance/$term"
        }
        insert_buffer -buffer_cell $cell -net [get_nets [string map {[ \\[ ] \\]} $net_name]] -load_pins $load \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $name -net_name ${name}_net
        set made {}
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set made [[$candidate getInst] getName]
            }
        }
        puts "Antenna buffer $made ($cell) drives $instance/$term alone, from net $net_name"
        lappend buffers $made
    }
    return $buffers
}
