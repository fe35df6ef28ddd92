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

# Scan ports in functional mode, where scan_en holds them off the data path.
# Chain 15 runs on clk_ring and takes the ring budget; chains 0 to 14 take the link budgets.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after global placement"
