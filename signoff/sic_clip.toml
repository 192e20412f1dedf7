# Sign-off configuration of release 1.3, the limiting flag ECO on release 1.2
include = ["signoff/sic.limits.toml", "signoff/sic.common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/sic.v"
odb = "build/eco/pnr/final.odb"
gds = "build/eco/pnr/final.gds"

# Release 1.2 as make rebuilds it is the start. Only the ECO's own cells may
# differ from it.
[frozen]
start = "build/pnr/final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
except = [
  "u_datapath.u_subtract.clip$_DFF_PN0_",
  "u_regs.status[4]$_DFF_PN0_",
  "u_regs.irq_en[4]$_DFFE_PN0P_",
]
reason = "the three flip-flops of the limiting flag join leaf clock nets of the tree"

# Goals of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 324

[[goal]]
figure = "power_mw"
max = 52.0

[[goal]]
figure = "cell_area_um2"
max = 950000
