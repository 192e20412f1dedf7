# Core clock tree check

set most_insertion 2.7
set most_skew 0.6
set clock_port clk_core
set period 8.695

set design $::env(CLOCK_DESIGN)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

proc fail {message} {
    puts "check-clock-tree: $message, FAIL"
    exit 1
}

# Read the design at the slow corner
if {![file readable $design]} {
    fail "cannot read $design"
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
}
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
if {[file extension $design] ne ".odb"} {
    read_verilog $design
    link_design sic
}
set block [ord::get_db_block]
puts "clock-tree: read $design, [llength [$block getInsts]] instances, slow corner"

# Clock the core port and propagate it through the tree
set port [get_ports -quiet $clock_port]
if {$port eq ""} {
    fail "no port $clock_port"
}
create_clock -name $clock_port -period $period $port
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $port
set_propagated_clock [all_clocks]
if {[get_ports -quiet scan_en] ne ""} {
    set_case_analysis 0 [get_ports scan_en]
}

# Take parasitics from the SPEF, else from placement
if {$spef ne "" && [file readable $spef]} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} elseif {$spef ne ""} {
    fail "cannot read $spef"
} elseif {[file extension $design] eq ".odb"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set parasitics "none, a netlist without placement"
}
puts "clock-tree: parasitics $parasitics"

# Stop if no tree was built
set root_net [[$block findBTerm $clock_port] getNet]
set direct 0
set drivers 0
foreach iterm [$root_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] ne "NULL" || [$master findMTerm D] ne "NULL"} {
        incr direct
    } else {
        incr drivers
    }
}
puts "clock-tree: the port net feeds $drivers tree cells and $direct registers or SRAMs directly"
if {$direct > 0 || $drivers == 0} {
    fail "no clock tree in $design"
}

# Collect the core register and SRAM clock pins
set sinks [all_registers -clock $clock_port -edge_triggered -clock_pins]
set memories 0
set macro_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr memories
        set pin [get_pins -quiet "[$inst getName]/A_CLK"]
        if {$pin ne ""} {
            incr macro_pins
            if {[lsearch -exact $sinks $pin] < 0} {
                lappend sinks $pin
            }
        }
    }
}
puts "clock-tree: [llength $sinks] clock pins on $clock_port, $macro_pins of them SRAM clocks of $memories SRAMs"
if {[llength $sinks] == 0 || $macro_pins != $memories} {
    fail "[llength $sinks] clock pins found and $macro_pins of $memories SRAM clocks"
}

# Latency of the rising edge at every sink, from the edge at the port
set latest ""
set earliest ""
set missing 0
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        incr missing
        continue
    }
    if {$latest eq "" || $late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $late < $earliest} {
        set earliest $late
        set earliest_pin [get_full_name $pin]
    }
    if {![info exists earliest_early] || $early < $earliest_early} {
        set earliest_early $early
    }
}
if {$missing > 0} {
    fail "$missing clock pins have no arrival"
}
# Take the skew from the earliest early arrival to the latest late one
set skew [expr {$latest - $earliest_early}]
puts [format "clock-tree: latest %.3f ns at %s" $latest $latest_pin]
puts [format "clock-tree: earliest %.3f ns at %s, earliest early arrival %.3f ns" $earliest $earliest_pin $earliest_early]
report_clock_latency -clock $clock_port -digits 3

set verdict [expr {$latest <= $most_insertion && $skew <= $most_skew ? "PASS" : "FAIL"}]
puts [format "check-clock-tree: insertion %.2f ns (at most %.1f), skew %.2f ns (at most %.1f), %d clock pins, parasitics %s, %s" \
    $latest $most_insertion $skew $most_skew [llength $sinks] $parasitics $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
