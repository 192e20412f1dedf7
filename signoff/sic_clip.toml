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
  # flip-flops of the limiting flag, new sinks of leaf clock nets
  "u_datapath.u_subtract.clip$_DFF_PN0_",
  "u_regs.status[4]$_DFF_PN0_",
  "u_regs.irq_en[4]$_DFFE_PN0P_",
  # gates and repair buffers of the old irq_core, irq_settle and ack_rdata[4] cones, which nothing reads once those pins are rewired
  "place6760", "wire11334", "_58053_", "_58054_", "_58055_", "_58056_", "_58057_",
  "_58059_", "_58061_", "_58062_", "_58063_", "_58064_", "_58065_", "_58066_",
  "_58067_", "_58068_", "_58069_", "_58070_", "_58071_", "_58072_", "_58073_",
  "_58075_", "_58076_", "_58077_", "_58079_", "_58764_", "_58765_", "_58766_",
  "_58767_", "_58769_", "_58770_", "_58771_"
]
reason = "the three new flip-flops join leaf clock nets of the tree, and the sweep removes the cells of the three replaced cones that no longer drive anything"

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
