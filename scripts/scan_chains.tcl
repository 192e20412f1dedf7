# Scan chain tracer

set design $::env(SCAN_DESIGN)
set work $::env(SCAN_WORK)
set chain_count $::env(SCAN_CHAIN_COUNT)

proc fail {message} {
    puts "check-scan: $message, FAIL"
    exit 1
}

# Read a database or a netlist
if {![file readable $design]} {
    fail "cannot read $design"
}
if {[file extension $design] eq ".odb"} {
    read_db $design
    read_liberty $::env(STDCELL_LIB_SLOW)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(STDCELL_LIB_SLOW)
    read_verilog $design
    link_design sic
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $design"
}
puts "scan: read $design, [llength [$block getInsts]] instances"

# Sort each master by its part in a chain
# A single-input cell whose Liberty function is A or !A passes the chain on,
# and so does a latch, which is transparent for half of every shift cycle.
proc master_role {master} {
    global role
    set name [$master getName]
    if {[info exists role($name)]} {
        return $role($name)
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    set role($name) other
    if {[$master isBlock]} {
        return $role($name)
    }
    if {{SCD} in $pins && {SCE} in $pins && {CLK} in $pins} {
        set role($name) flop
    } elseif {{D} in $pins && {CLK} ni $pins && ({GATE} in $pins || {GATE_N} in $pins)} {
        set role($name) latch
    } elseif {[llength $pins] == 2} {
        set cell [sta::find_liberty_cell $name]
        if {$cell ne "" && $cell ne "NULL"} {
            set ports [$cell liberty_port_iterator]
            set input ""
            set function ""
            while {[$ports has_next]} {
                set port [$ports next]
                if {[sta::liberty_port_direction $port] eq "input"} {
                    set input [$port bus_name]
                } else {
                    set function [string map {( "" ) "" " " ""} [$port function]]
                }
            }
            $ports finish
            if {$function eq $input} {
                set role($name) buffer
            } elseif {$function eq "!$input"} {
                set role($name) inverter
            }
        }
    }
    return $role($name)
}

proc output_terms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# Find where a net leads: chain flops by their SCD pin and scan outputs,
# through buffers, inverters and latches, with the number of inversions
proc follow {net parity depth} {
    set found {}
    if {$depth > 64} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [master_role [$inst getMaster]] {
            flop {
                if {$pin eq "SCD"} {
                    lappend found [list flop $inst $parity]
                }
            }
            latch {
                if {$pin eq "D"} {
                    foreach output [output_terms $inst] {
                        set flip [expr {[[$output getMTerm] getName] eq "Q_N"}]
                        lappend found {*}[follow [$output getNet] [expr {$parity ^ $flip}] [expr {$depth + 1}]]
                    }
                    lappend ::latches $inst
                }
            }
            buffer - inverter {
                set flip [expr {[master_role [$inst getMaster]] eq "inverter"}]
                foreach output [output_terms $inst] {
                    lappend found {*}[follow [$output getNet] [expr {$parity ^ $flip}] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Spare flip-flops
# A spare is kept for metal-only fixes: its clock, scan enable and scan data
# come from tie cells, and no output drives a load. It is known by this
# structure, not by its name, and belongs on no chain.
proc tie_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master getName] in {sg13g2_tiehi sg13g2_tielo}
        || [$master getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}

# The tie cells that drive a pin, or nothing when any other cell or a port
# drives its net or the pin is open
proc tie_drivers {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
        return {}
    }
    set ties {}
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        if {![tie_cell [$driver getInst]]} {
            return {}
        }
        lappend ties [[$driver getInst] getName]
    }
    return $ties
}

# Whether any output of an instance reaches a port or another pin
proc loaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set pin [[$iterm getMTerm] getName]
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$other getInst] ne $inst || [[$other getMTerm] getName] ne $pin} {
                return 1
            }
        }
    }
    return 0
}

proc spare {inst} {
    foreach pin {CLK SCE SCD} {
        if {![llength [tie_drivers $inst $pin]]} {
            return 0
        }
    }
    return [expr {![loaded $inst]}]
}

proc describe {target} {
    lassign $target kind object
    if {$kind eq "port"} {
        return "port $object"
    }
    return "[$object getName] ([[$object getMaster] getName])"
}

# Count the chain flops
set flops {}
foreach inst [$block getInsts] {
    if {[master_role [$inst getMaster]] eq "flop"} {
        lappend flops $inst
    }
}
puts "scan: [llength $flops] scan flip-flops"
if {[llength $flops] == 0} {
    fail "no scan flip-flop in $design"
}

# Trace every chain from its input port
set problems 0
set chains {}
set total 0
set latches {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        fail "no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set ::latches {}
    set elements {}
    set net [$in_port getNet]
    set parity 0
    set length 0
    set ok 0
    while {$net ne "NULL"} {
        set targets [follow $net $parity 0]
        set from [expr {$length ? "[[lindex $elements end] getName]" : "scan_in\[$chain\]"}]
        if {[llength $targets] != 1} {
            puts "scan: chain $chain, $from leads to [llength $targets] chain elements:\
                [join [lmap target $targets {describe $target}] {, }]"
            break
        }
        lassign [lindex $targets 0] kind object parity
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                puts "scan: chain $chain, $from leads to port $object"
                break
            }
            set ok 1
            break
        }
        if {[info exists owner($object)]} {
            puts "scan: chain $chain, $from leads to [$object getName], already in chain $owner($object)"
            break
        }
        set owner($object) $chain
        lappend elements $object
        incr length

        # Go on from Q, or from Q_N with one more inversion
        set next "NULL"
        foreach output {Q Q_N} {
            set iterm [$object findITerm $output]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [follow [$iterm getNet] 0 0]]} {
                if {$next ne "NULL"} {
                    puts "scan: chain $chain, [$object getName] goes on from both Q and Q_N"
                    set next "NULL"
                    break
                }
                set next [$iterm getNet]
                set parity [expr {$parity ^ ($output eq "Q_N")}]
            }
        }
        if {$next eq "NULL"} {
            puts "scan: chain $chain breaks after [$object getName]"
            break
        }
        set net $next
    }
    if {!$ok} {
        incr problems
        puts "scan: chain $chain is broken after $length flip-flops"
        continue
    }
    set latch_count [llength [lsort -unique $::latches]]
    puts [format "scan: chain %d, %d flip-flops, %d latches, %s, first %s, last %s" $chain $length \
        $latch_count [expr {$parity ? "inverting" : "not inverting"}] \
        [[lindex $elements 0] getName] [[lindex $elements end] getName]]
    lappend chains [list $chain $length $parity $elements [lsort -unique $::latches]]
    incr total $length
}

# Every scan flip-flop on a chain, but for the spares
set outside {}
set spares {}
foreach inst $flops {
    if {[info exists owner($inst)]} {
        continue
    }
    if {[spare $inst]} {
        lappend spares $inst
    } else {
        lappend outside $inst
    }
}
puts "scan: $total flip-flops on [llength $chains] chains, [llength $outside] scan flip-flops on no chain"
puts "scan: [llength $spares] spare flip-flops, tied and unloaded, on no chain"
foreach inst $spares {
    puts "spare flip-flop: [$inst getName] ([[$inst getMaster] getName]),\
        CLK, SCE and SCD from [join [lsort -unique [concat {*}[lmap pin {CLK SCE SCD} {tie_drivers $inst $pin}]]] {, }]"
}
if {[llength $outside]} {
    foreach inst [lrange $outside 0 9] {
        puts "scan: on no chain: [$inst getName]"
    }
    incr problems
}
if {$problems} {
    fail "$problems chain faults, [llength $chains] of $chain_count chains complete,\
        [llength $outside] scan flip-flops on no chain"
}

# Write the bench inputs
# Instance names go in as escaped identifiers, which also suits names that
# the netlist holds as escaped ones.
proc verilog_name {name} {
    return "\\[string map {\\ {}} $name] "
}

file mkdir $work
if {[file extension $design] eq ".odb"} {
    write_verilog $work/netlist.v
}
set file [open $work/chains.txt w]
foreach chain $chains {
    lassign $chain index length parity
    puts $file "$index $length $parity"
}
close $file

set file [open $work/scan_chains.vh w]
puts $file "// Chains traced from $design"
puts $file "localparam integer CHAINS = $chain_count;"
puts $file "localparam integer ELEMENTS = [expr {$total + [llength [concat {*}[lmap chain $chains {lindex $chain 4}]]]}];"
puts $file "initial begin"
foreach chain $chains {
    lassign $chain index length parity
    puts $file "  chain_length\[$index\] = $length;"
    puts $file "  chain_parity\[$index\] = $parity;"
}
puts $file "end"
close $file

# Clock pins of every chain element, as the tree drives them and as forced
set file [open $work/scan_clocks.vh w]
set pins {}
set forces {}
foreach chain $chains {
    lassign $chain index length parity elements chain_latches
    foreach inst $elements {
        lappend pins "dut.[verilog_name [$inst getName]].CLK"
        lappend forces "force dut.[verilog_name [$inst getName]].CLK = ideal_clock;"
    }
    foreach inst $chain_latches {
        if {[$inst findITerm GATE_N] ne "NULL"} {
            lappend pins "dut.[verilog_name [$inst getName]].GATE_N"
            lappend forces "force dut.[verilog_name [$inst getName]].GATE_N = ideal_clock;"
        } else {
            lappend pins "~dut.[verilog_name [$inst getName]].GATE"
            lappend forces "force dut.[verilog_name [$inst getName]].GATE = ~ideal_clock;"
        }
    }
}
puts $file "wire \[ELEMENTS-1:0\] clock_pins = \{\n  [join $pins ",\n  "]\n\};"
puts $file "task force_clocks;\n  begin\n    [join $forces "\n    "]\n  end\nendtask"
close $file

# Connect the ports for shift mode
set file [open $work/scan_instance.vh w]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        set width($base) [expr {max([info exists width($base)] ? $width($base) : 0, $bit + 1)}]
    } else {
        set base $name
        set width($base) 0
    }
    set direction($base) [$bterm getIoType]
}
foreach base [lsort [array names width]] {
    set bits [expr {max(1, $width($base))}]
    if {[string match clk_* $base]} {
        set value shift_clock
    } elseif {[string match rst_*_n $base]} {
        set value "1'b1"
    } elseif {$base in {scan_en scan_in scan_out}} {
        set value $base
    } elseif {$direction($base) eq "INPUT"} {
        set value "${bits}'d0"
    } else {
        set value ""
    }
    lappend ports "  .$base ($value)"
}
puts $file "sic dut (\n[join $ports ",\n"]\n);"
close $file
puts "scan: wrote chains.txt, scan_chains.vh, scan_clocks.vh and scan_instance.vh to $work"
