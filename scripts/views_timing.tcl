# Port and crossing slack of the hand-off views

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set libraries [dict create slow LIB_SLOW typ LIB_TYP fast LIB_FAST]
if {![dict exists $libraries $corner]} {
    error "no corner named $corner"
}
foreach file [list $views/sic.v $views/sic_func.sdc $views/sic_$corner.spef $views/sic_$corner.lib] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# Read the timing view alone, to see that it parses
read_liberty $views/sic_$corner.lib
puts "views-timing: $corner, sic_$corner.lib holds [llength [get_lib_cells sic_$corner/*]] cell"

# Time the netlist with the constraints and parasitics views
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib $::env([dict get $libraries $corner]) {
    read_liberty $lib
}
read_verilog $views/sic.v
link_design sic
read_spef $views/sic_$corner.spef
utl::teeStringBegin
read_sdc $views/sic_func.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\]} $sdc_log]} {
    error "sic_func.sdc names objects that do not exist in sic.v"
}

# Worst slack of the paths between two groups, in ns
proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        error "no path $args"
    }
    return [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}

set groups [dict create \
    "converter inputs" [list -from [get_ports {cv_tx_* cv_rx_*}]] \
    "converter outputs" [list -to [get_ports cv_out_*]] \
    "AXI inputs" [list -from [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
        s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]] \
    "AXI outputs" [list -to [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
        s_axi_rdata* s_axi_rresp* s_axi_rvalid}]] \
    "irq" [list -to [get_ports irq]] \
    "clk_core to clk_axi" [list -from [get_clocks clk_core] -to [get_clocks clk_axi]] \
    "clk_axi to clk_core" [list -from [get_clocks clk_axi] -to [get_clocks clk_core]]]
foreach {kind check} {max setup min hold} {
    set figures {}
    dict for {name selection} $groups {
        lappend figures "$name [worst $kind {*}$selection]"
    }
    puts "views-timing: $corner $check slack, [join $figures {, }] ns"
}
puts [format "views-timing: %s, whole block: worst setup %.3f ns, worst hold %.3f ns" $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
