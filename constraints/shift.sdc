# Scan shift mode of sic

# The tester drives every clock port from one 25 MHz clock, so the three clocks
# are in phase. A chain that changes between clk_core and clk_axi does so
# through a lockup latch, which gives the hop half a period of hold margin
# against the skew of the two trees. That margin is proved only on a timed path,
# so there is no exception between these clocks. The crossing bound between
# clk_conv and clk_core in the common constraints stays in force, because the
# functional FIFO paths are still present, and it cuts hold there. No chain may
# therefore cross between clk_conv and the core clocks.
create_clock -name clk_core -period 40.0 -waveform {0 20.0} [get_ports clk_core]
create_clock -name clk_axi -period 40.0 -waveform {0 20.0} [get_ports clk_axi]
create_clock -name clk_conv -period 40.0 -waveform {0 20.0} [get_ports clk_conv]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_axi clk_conv}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_axi clk_conv}]

# Scan enable is held high while shifting. This opens every clock gate by its
# test enable and holds every synchronized reset inactive.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
