# Functional mode of sic

# Core clock, 115 MHz
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# AXI clock, the core clock divided by two outside the block. Its rising edges
# coincide with every other core edge, so paths to and from clk_core are timed
# as ordinary synchronous paths.
create_clock -name clk_axi -period 17.39 -waveform {0 8.695} [get_ports clk_axi]
set_clock_uncertainty -setup 0.522 [get_clocks clk_axi]
set_clock_uncertainty -hold 0.050 [get_clocks clk_axi]

# Converter clock, 61.44 MHz, asynchronous to the other two
create_clock -name clk_conv -period 16.276 [get_ports clk_conv]
set_clock_uncertainty -setup 0.489 [get_clocks clk_conv]
set_clock_uncertainty -hold 0.050 [get_clocks clk_conv]

# Scan enable is held low in operation. This opens the functional enable of
# every clock gate and lets the synchronized resets through.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
