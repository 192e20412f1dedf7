# Constraints common to every mode

# Propagate the clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_axi clk_conv}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers. Before the
# tree is built, at_mean_arrival gives the ideal clock edge alone.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set axi_edge [at_mean_arrival clk_axi]
set conv_edge [at_mean_arrival clk_conv]

# Converter streams
set conv_inputs [get_ports {cv_tx_* cv_rx_*}]
set conv_outputs [get_ports cv_out_*]
set_input_delay {*}$conv_edge -max 7.3 $conv_inputs
set_input_delay {*}$conv_edge -min 0.0 $conv_inputs
set_output_delay {*}$conv_edge -max 7.3 $conv_outputs
set_output_delay {*}$conv_edge -min 0.0 $conv_outputs

# AXI4-Lite and interrupt
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
    s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay {*}$axi_edge -max 8.7 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 8.7 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# Scan chains
# Chain 7 holds the converter domain and chains 0 to 6 the core and AXI
# domains, so every scan port is timed against the clock of its own chain. The
# budget is 20% of that clock's period, in and out, in every mode.
foreach chain {0 1 2 3 4 5 6 7} {
    if {$chain == 7} {
        set clock clk_conv
        set edge $conv_edge
    } else {
        set clock clk_core
        set edge $core_edge
    }
    set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Converter crossings
# The three sample FIFOs and the flush handshake cross between clk_conv and
# clk_core through Gray pointers and two-stage synchronizers. Bound every such
# path to one core period, counted without clock latency, so that the bits of a
# pointer arrive within one cycle of each other.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_conv] -to [get_clocks clk_core]
# Same bound for the core-to-converter direction (output FIFO, flush acknowledge)
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_conv]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_conv] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_conv]

# Reset inputs
# Each reset enters its own domain through a two-stage synchronizer and is
# asynchronous to every clock. It is given its domain clock at zero delay only
# so that the timer starts paths there.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_axi [get_ports rst_axi_n]
set_input_delay 0.0 -clock clk_conv [get_ports rst_conv_n]
# Bound each reset path like a crossing
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n rst_conv_n}]
# An asynchronous input has no hold relation to the capturing clock
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n rst_conv_n}]
