# Implementation constraints
# The flow leaves scan_en and test_mode free, so that the shift paths are repaired for hold as well.
# Its own mode name keeps the functional periods and budgets, and the hold checks on the resets and CAN RX lines.
set ::mode flow
source constraints/mta_clocks.sdc
source constraints/mta_common.sdc
source constraints/mta_ports.sdc
source constraints/mta_scan.sdc

# Drop test_mode's delay against one clock on the way to the other clock's registers.
# test_mode is held by case analysis in every sign-off mode, and the functional periods have no common multiple.
set_false_path -from [get_clocks clk_core] -through [get_ports test_mode] -to [get_clocks clk_ring]
set_false_path -from [get_clocks clk_ring] -through [get_ports test_mode] -to [get_clocks clk_core]

# Bound the scan controls' setup by the shift period of 40 ns; hold stays at the launch edge.
# They change only in shift, where both clocks run at 40 ns, so the functional period would over-constrain their trees.
# scan_en keeps both clocks' references on both clocks' registers, as the shift mode times it, so that hold is
# repaired against the later of the two trees; the bound replaces the setup edges that the two functional periods,
# which have no common multiple, would give.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}] -to [get_clocks clk_core]
set_max_delay 40.0 -from [get_ports scan_en] -to [get_clocks clk_ring]
