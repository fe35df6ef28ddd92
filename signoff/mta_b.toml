# Message timing analyzer, stepping B
include = ["signoff/mta.limits.toml", "signoff/mta.power.toml"]
design = "design.json"
patience = 4

# Stepping A's build folder; stepping B's ECO writes into its subfolder b.
# A run record can judge a saved copy with -D flow=FOLDER.
[vars]
flow = "build/flow"

# The ECO changes no function, so the final netlist is compared with stepping A's synthesis.
[files]
synth = "$flow/synth.v"
odb = "$flow/b/final.odb"
gds = "$flow/b/final.gds"

# Stepping B's margins
# The transition limit of 0.8 ns stands in constraints/stepping_b.sdc, which the electrical check reads.
[[timing.clock]]
name = "clk_core"
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "clk_ring"
uncertainty_ns = [0.06, 0.25]

# Start of the ECO
# Legalization may shift neighbours of new and resized cells, so placement is not kept.
[frozen]
start = "$flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "stepping B only adds, resizes and legalizes cells around the clock tree, SRAMs and flops of stepping A"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mta_func.sdc", "constraints/stepping_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mta_shift.sdc", "constraints/stepping_b.sdc"]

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

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["can_rx"]
reason = "CAN receive lines come from the transceiver pads with no relation to clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer of its own domain"

# In shift, scan_en is free, so the search follows the capture paths, on which test_mode's reset
# bypass reaches the registers' data and reset pins directly.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test_mode each reset pin drives its domain's resets directly, under the tester's control, and the shift mode times it as an input with the 18 ns shift budget from its domain's mean clock arrival, with recovery and removal checked from 0 ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request"]
reason = "ring request flag, synchronized in clk_core before the core copies the request register"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_station.acknowledge", "u_core_station.core_ready"]
reason = "acknowledge and core-ready flags, synchronized in clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.request_write", "u_config_ring.request_address", "u_config_ring.request_data"]
reason = "held while the request flag is up; the core copies them only after it has seen the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_station.acknowledge_data"]
reason = "held while the acknowledge is up; the ring station captures it only after it has seen the synchronized acknowledge"

# PDU header bits that the block does not read
[[allow]]
what = "unread_input"
names = ["pdu_data[30]", "pdu_data[31]", "pdu_data[32]", "pdu_data[33]", "pdu_data[34]", "pdu_data[35]", "pdu_data[36]", "pdu_data[37]", "pdu_data[38]", "pdu_data[39]", "pdu_data[40]", "pdu_data[41]", "pdu_data[42]", "pdu_data[43]", "pdu_data[44]", "pdu_data[45]", "pdu_data[46]", "pdu_data[47]", "pdu_data[49]", "pdu_data[50]", "pdu_data[51]", "pdu_data[52]", "pdu_data[53]", "pdu_data[54]", "pdu_data[55]", "pdu_data[56]", "pdu_data[57]", "pdu_data[58]", "pdu_data[59]", "pdu_data[60]", "pdu_data[61]", "pdu_data[62]", "pdu_data[63]"]
reason = "reserved bits of the PDU header beat, and the length code, which no record or map key carries"

# The lost-route record's kind field is a constant, so synthesis ties those two register bits.
# The record is read only with lost_record_valid, which is reset.
[[retimed]]
registers = ["lost_record[61]", "lost_record[62]"]
reason = "the kind field of the lost-route record register is constant, and synthesis replaced its two set bits by constants"
