# Finishing of sic

foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_db $::env(PNR_DIR)/5_3_eco.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Fill the rows
# Plain fill cells only: the kit's decap cells break M1.b next to routed
# Metal1.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        incr fill
    }
}
puts "Fill cells: $fill"

# Stop on a supply pin off its net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are not on a supply net of their kind"
}

# Final database, layout and netlist
write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(PNR_DIR)/final.v

# Constraints as the tree resolves them
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
write_sdc -no_timestamp $::env(PNR_DIR)/final.sdc

# Parasitics by corner
# The kit's extraction rules are nominal. The slow and fast corners take
# their capacitance 12% above and below it, the spread of the kit's other
# rule sets.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    if {$factor != 1.0} {
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    }
    set spef $::env(PNR_DIR)/final_$corner.spef
    file delete $spef
    write_spef $spef
    if {![file exists $spef] || [catch {exec grep -c {^\*D_NET} $spef} nets] || $nets == 0} {
        error "no parasitics written for the $corner corner"
    }
    puts "Parasitics at the $corner corner: $nets nets in final_$corner.spef"
}

# Timing at the slow corner on the extracted parasitics
read_spef $::env(PNR_DIR)/final_slow.spef
puts [format "Final, slow corner: WNS %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(PNR_DIR)/final.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $::env(PNR_DIR)/final.rpt
report_design_area
