# Metal-only fix of sic: a release write also clears BLOCK_DONE

read_db $::env(METAL_BASE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $::env(PNR_DIR)
set report $::env(PNR_DIR)/6_1_edit.rpt
file delete $report
set held_layers {Metal5 TopMetal1 TopMetal2}

# Procedures of the functional ECO
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/procs.tcl
load_eco_procs {log microns find_iterm pin_name inst_center distance net_driver wire_layers}

log "Metal-only fix on $::env(METAL_BASE_DB)"

# Pins of a net, sorted, as instance/pin
proc net_pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

# Layers that a net's wiring touches, vias included
proc wiring_layers {net} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            lappend layers [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend layers [[[$decoder getVia] getTopLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc find_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name in the base database"
    }
    return $inst
}

proc expect_master {inst master} {
    if {[[$inst getMaster] getName] ne $master} {
        error "[$inst getName] is [[$inst getMaster] getName], expected $master: the base is not the one planned"
    }
}

# Find the status bit's next-state cone
# STATUS[0] takes D = blk_done | (status & ~clear), built as a nand2b whose
# A_N is blk_done and whose B is the o21ai term ~(status & ~clear). The fix
# makes that term ~(status & ~clear) | rb_release with a spare mux.
set status_flop [find_register {u_regs.status\[0\]$_DFF_PN0_}]
set done_flop [find_register {u_stats.blk_done$_DFF_PN0_}]
set release_flop [find_register {u_regs.rb_release$_DFF_PN0_}]
set d_net [[find_iterm $status_flop D] getNet]
set next_gate [[net_driver $d_net] getInst]
expect_master $next_gate sg13g2_nand2b_1
set done_net [[find_iterm $done_flop Q] getNet]
if {[[find_iterm $next_gate A_N] getNet] ne $done_net} {
    error "[$next_gate getName]/A_N is not on [$done_net getName]"
}
set hold_net [[find_iterm $next_gate B] getNet]
set hold_gate [[net_driver $hold_net] getInst]
expect_master $hold_gate sg13g2_o21ai_1
if {[[find_iterm $hold_gate B1] getNet] ne [[find_iterm $status_flop Q] getNet]} {
    error "[$hold_gate getName]/B1 is not the status bit"
}
set release_net [[find_iterm $release_flop Q] getNet]
log "Cone: [$status_flop getName] D from [$next_gate getName] (A_N [$done_net getName], B [$hold_net getName] from [$hold_gate getName])"
log "Release pulse: [$release_net getName]"

# Choose the spare mux
# The nearest spare mux2 whose inputs are all still tied.
set spare ""
set best 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_mux2_1" || ![string match spare_c*_mux2_* [$inst getName]]} {
        continue
    }
    set tied 1
    foreach pin {A0 A1 S} {
        set net [[find_iterm $inst $pin] getNet]
        if {$net eq "NULL" || [net_driver $net] eq "NULL"
            || ![string match sg13g2_tie* [[[[net_driver $net] getInst] getMaster] getName]]} {
            set tied 0
        }
    }
    if {!$tied} {
        continue
    }
    set away [distance [inst_center $inst] [inst_center $next_gate]]
    if {$spare eq "" || $away < $best} {
        set spare $inst
        set best $away
    }
}
if {$spare eq ""} {
    error "no spare mux2 with tied inputs left"
}
set tie_net [[find_iterm $spare S] getNet]
foreach pin {A0 A1} {
    if {[[find_iterm $spare $pin] getNet] ne $tie_net} {
        error "[$spare getName] inputs sit on more than one tie net"
    }
}
log [format "Spare: %s, %.1f um from %s, %.1f um from %s" [$spare getName] [microns $best] [$next_gate getName] \
    [microns [distance [inst_center $spare] [inst_center $release_flop]]] [$release_flop getName]]

# Record the nets before the edit
set new_name metal_fix_release_hold
if {[$block findNet $new_name] ne "NULL"} {
    error "net $new_name already exists"
}
set changed [list $hold_net $release_net $tie_net]
set before [dict create]
foreach net $changed {
    dict set before [$net getName] [net_pin_list $net]
}
dict set before $new_name [list "(new net)"]

# Stop if a rerouted net has wiring on a held layer
foreach net $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach layer [wiring_layers $net] {
        if {$layer in $held_layers} {
            error "[$net getName] has wiring on $layer, which the fix must not change"
        }
    }
}

# Free the spare and cut its inputs from the tie
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
foreach pin {A0 A1 S} {
    [find_iterm $spare $pin] disconnect
}
$tie_net setDoNotTouch 1

# Join the spare to the logic
# X = S ? A1 : A0 with S = A1 = rb_release gives rb_release | hold term.
[find_iterm $spare A0] connect $hold_net
[find_iterm $spare A1] connect $release_net
[find_iterm $spare S] connect $release_net
[find_iterm $next_gate B] disconnect
set new_net [odb::dbNet_create $block $new_name]
[find_iterm $spare X] connect $new_net
[find_iterm $next_gate B] connect $new_net
lappend changed $new_net

# Remove the wiring of every changed net
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Report each changed net
set listing [open $::env(PNR_DIR)/6_1_edit.nets w]
foreach net $changed {
    set name [$net getName]
    log "Net $name"
    log "  before: [join [dict get $before $name] {, }]"
    log "  after:  [join [net_pin_list $net] {, }]"
    puts $listing $name
}
close $listing

# Hold every other net
# Each routed net that the fix does not touch becomes a special net whose
# shapes copy its wire, so that the router keeps it exactly and routes round
# it. The incremental router would otherwise reroute neighbours and trunks.
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/clock_nets.tcl
set changed_names [lmap net $changed {$net getName}]
set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $changed_names} {
        lappend others $net
    }
}
set touch_kept [concat [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}] \
    [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]]
foreach object $touch_kept {
    $object setDoNotTouch 0
}
set held [hold_trunk_nets $others]
log "Nets held: [dict size $held], dont_touch lifted meanwhile from [llength $touch_kept] cells and nets"
foreach net $changed {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}

# Route the changed nets on Metal1 to Metal4
set_thread_count $::env(THREADS)
set_routing_layers -signal Metal1-Metal4
global_route -verbose
set violations $::env(PNR_DIR)/6_1_route_drc.rpt
file delete $violations
detailed_route -output_drc $violations -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
set count [regexp -all -line {^violation type:} [read [open $violations]]]
utl::teeStringBegin
check_antennas -report_file $::env(PNR_DIR)/6_1_route_antennas.rpt
set text [utl::teeStringEnd]
if {![regexp -line {Found (\d+) net violations} $text -> antennas]} {
    error "no count in the antenna check"
}
release_trunk_nets $held
foreach object $touch_kept {
    $object setDoNotTouch 1
}

# Keep the used spare from later repairs, as it was while spare
$spare setDoNotTouch 1
log "Routing: $count violations, $antennas antenna nets"

# Report the new wiring
set failed {}
foreach net $changed {
    if {[$net getWire] eq "NULL"} {
        lappend failed "[$net getName] unrouted"
        continue
    }
    set layers [wiring_layers $net]
    log "Net [$net getName]: [wire_layers $net]"
    foreach layer $layers {
        if {$layer in $held_layers} {
            lappend failed "[$net getName] on $layer"
        }
    }
}
if {$count || $antennas || [llength $failed]} {
    write_db $::env(PNR_DIR)/6_1_failed.odb
    error "the fix left $count routing violations, $antennas antenna nets and [join $failed {, }], see 6_1_failed.odb"
}
write_db $::env(PNR_DIR)/5_3_eco.odb
log "Wrote 5_3_eco.odb"
