# Message timing analyzer, stepping A
include = "signoff/mta.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/mta/synth.v"
odb = "build/flow/mta/final.odb"
gds = "build/flow/mta/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mta_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mta_shift.sdc"]
