# Implementation constraints
# The flow leaves scan_en and test_mode free, so that the shift paths are repaired for hold as well.
set ::mode func
source constraints/mta_clocks.sdc
source constraints/mta_common.sdc
source constraints/mta_ports.sdc
source constraints/mta_scan.sdc

# Drop the scan controls' delay against one clock on the way to the other clock's registers.
# The functional periods have no common multiple, and in shift, where the pairing is real, both clocks run at 40 ns.
set_false_path -from [get_clocks clk_core] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_ring]
set_false_path -from [get_clocks clk_ring] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_core]

# Give the scan controls five clk_core cycles for setup and keep hold at the launch edge.
# They change only in shift, where clk_core runs at 40 ns, so the functional period would over-constrain their trees.
set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}] -to [get_clocks clk_core]
set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}] -to [get_clocks clk_core]
