# Sign-off configuration of the canceller block
include = ["signoff/sic.limits.toml", "signoff/sic.common.toml"]
design = "build/design.json"

[files]
synth = "build/synth/sic.v"
odb = "build/spare/pnr/final.odb"
gds = "build/spare/pnr/final.gds"

# Power on the workload run and standard-cell area
[[goal]]
figure = "power_mw"
max = 52.0

[[goal]]
figure = "cell_area_um2"
max = 950000
