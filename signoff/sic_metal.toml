# Sign-off configuration of release 1.5, the metal-only fix on release 1.4
include = ["signoff/sic.limits.toml", "signoff/sic.common.toml"]
design = "build/metal/src/design.json"


[files]
synth = "build/metal/synth/sic.v"
odb = "build/metal/pnr/final.odb"
gds = "build/metal/pnr/final.gds"

# Release 1.4 as make builds it is the start. Only wires and vias on Metal1
# to Metal4 may differ from it.
[frozen]
start = "build/spare/pnr/final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Goals of the fix
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4

[[goal]]
figure = "power_mw"
max = 52.0

[[goal]]
figure = "cell_area_um2"
max = 950000
