# Sign-off configuration of the canceller block
include = "signoff/sic.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sic.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
