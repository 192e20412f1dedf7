# Scan chains of sic

set block [ord::get_db_block]
set chain_count 8
set conv_chain 7
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]

# Trace a clock pin back to its port through buffers and clock gates
proc clock_port {net} {
    global clock_of
    if {[info exists clock_of($net)]} {
        return $clock_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        switch -glob $master {
            sg13g2_buf_* { set port [clock_port [[$driver findITerm A] getNet]] }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set port [clock_port [[$driver findITerm CLK] getNet]] }
            default { error "clock net [$net getName] is driven by $master [$driver getName]" }
        }
    }
    if {$port eq ""} {
        error "clock net [$net getName] has no driver"
    }
    set clock_of($net) $port
    return $port
}

# Find what drives a data net through buffers: a port, a domain or logic
proc data_source {net} {
    foreach bterm [$net getBTerms] {
        return "port"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            return [data_source [[$driver findITerm A] getNet]]
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            return [clock_port [[$driver findITerm CLK] getNet]]
        }
    }
    return "logic"
}

# Sort the flip-flops by domain
# A flop that captures a port or another domain directly may be a
# synchronizer's first stage, so it never ends a chain.
foreach domain {clk_core clk_axi clk_conv} {
    set flops($domain) {}
}
set first_stages 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($domain)]} {
        error "flip-flop [$inst getName] is clocked from port $domain"
    }
    set source [data_source [[$inst findITerm D] getNet]]
    set ends_chain($inst) [expr {$source eq "logic" || $source eq $domain}]
    if {!$ends_chain($inst)} {
        incr first_stages
    }
    lassign [$inst getLocation] x y
    lappend flops($domain) [list $inst $x $y]
}
puts "stitch: flip-flops clk_core [llength $flops(clk_core)], clk_axi [llength $flops(clk_axi)],\
    clk_conv [llength $flops(clk_conv)]; $first_stages capture a port or another domain"

# Order flops in a snake of bands from south to north
# The band height that makes the shortest snake through n scattered flops in
# a w by h box is about sqrt(3 w h / n).
proc snake {items} {
    if {[llength $items] < 2} {
        return [lmap item $items {lindex $item 0}]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set band [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $items])))}]
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set row [expr {($y - $y0) / $band}]
        set key [expr {$row % 2 ? $x0 + $width - $x : $x - $x0}]
        lappend keyed [list $inst $row $key]
    }
    set sorted [lsort -integer -index 2 $keyed]
    return [lmap item [lsort -integer -index 1 $sorted] {lindex $item 0}]
}

# Split the core flops into strips by x, one chain each
# The AXI flops join the chain whose strip holds their centroid, behind a
# lockup latch, so every chain but the converter one has the same length.
set others [expr {$chain_count - 1}]
set total [expr {[llength $flops(clk_core)] + [llength $flops(clk_axi)]}]
set core_sorted [lsort -integer -index 1 $flops(clk_core)]
set axi_x [expr {[tcl::mathop::+ {*}[lmap item $flops(clk_axi) {lindex $item 1}]] / max(1, [llength $flops(clk_axi)])}]
set axi_chain [expr {$others - 1}]
for {set chain 0} {$chain < $others} {incr chain} {
    set last [lindex $core_sorted [expr {($chain + 1) * [llength $core_sorted] / $others - 1}] 1]
    if {$axi_x <= $last} {
        set axi_chain $chain
        break
    }
}
set start 0
for {set chain 0} {$chain < $others} {incr chain} {
    set length [expr {($chain + 1) * $total / $others - $chain * $total / $others}]
    if {$chain == $axi_chain} {
        set length [expr {$length - [llength $flops(clk_axi)]}]
    }
    set members($chain) [snake [lrange $core_sorted $start [expr {$start + $length - 1}]]]
    set domains($chain) [lrepeat [llength $members($chain)] clk_core]
    incr start $length
}
if {$start != [llength $core_sorted]} {
    error "the core flops were not all given a chain"
}
set axi_members [snake $flops(clk_axi)]
set members($axi_chain) [concat $members($axi_chain) $axi_members]
set domains($axi_chain) [concat $domains($axi_chain) [lrepeat [llength $axi_members] clk_axi]]
set members($conv_chain) [snake $flops(clk_conv)]
set domains($conv_chain) [lrepeat [llength $members($conv_chain)] clk_conv]

# End each chain on a flop that captures its own domain
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {[llength $members($chain)] - 1}]
    while {$index >= 0 && !$ends_chain([lindex $members($chain) $index])} {
        incr index -1
    }
    if {$index < 0} {
        error "chain $chain has no flop that can end it"
    }
    set end [lindex $members($chain) $index]
    set members($chain) [concat [lreplace $members($chain) $index $index] [list $end]]
    set domains($chain) [concat [lreplace $domains($chain) $index $index] [list [lindex $domains($chain) $index]]]
}

# Find a tie net for the lockup latches' reset
set tie_net ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $::env(SYNTH_TIEHI) 0]} {
        set tie_net [[$inst findITerm [lindex $::env(SYNTH_TIEHI) 1]] getNet]
        break
    }
}
if {$tie_net eq ""} {
    error "no [lindex $::env(SYNTH_TIEHI) 0] to hold the lockup latches' reset"
}

# Stitch each chain from scan_in to scan_out
# A lockup latch, open while the launching clock is low, joins two domains.
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    set previous_domain [lindex $domains($chain) 0]
    set previous_clock ""
    foreach inst $members($chain) domain $domains($chain) {
        if {$domain ne $previous_domain} {
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm RESET_B] connect $tie_net
            set previous [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            puts "stitch: chain $chain goes from $previous_domain to $domain through [$latch getName]"
            incr lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        set previous_domain $domain
        set previous_clock [[$inst findITerm CLK] getNet]
    }

    # The port buffer of scan_out takes the last Q in place of the tie
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        error "scan_out\[$chain\] has no port buffer"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    puts [format "stitch: chain %d, %s, %d flops, ends on %s" $chain [lsort -unique $domains($chain)] \
        [llength $members($chain)] [[lindex $members($chain) end] getName]]
}

# Remove the nets that held each scan input on its own flop
set removed 0
foreach net [$block getNets] {
    if {[string match *_scan_hold [$net getName]] && [llength [$net getITerms]] == 1} {
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "stitch: $chain_count chains, $lockups lockup latches, $removed holding nets removed"
