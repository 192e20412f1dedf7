# Sign-off configuration of release 1.4, spare cells added by an ECO on release 1.3
include = ["signoff/sic.limits.toml", "signoff/sic.common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/sic.v"
odb = "build/spare/pnr/final.odb"
gds = "build/spare/pnr/final.gds"

# Release 1.3 as make builds it is the start. Only the spares may differ
# from it.
[frozen]
start = "build/eco/pnr/final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
except = ["spare_c*_flop_0"]
reason = "the clock tree check counts every added flip-flop, and the spare flip-flops have their clocks tied low until a fix joins one to a leaf net"

# Goals of the ECO
# Sign-off counts no antenna diode among the cells added, so the goal is
# the plan's spares less their diodes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 378

[[goal]]
figure = "power_mw"
max = 52.0

[[goal]]
figure = "cell_area_um2"
max = 950000
