# Scan controls

source /opt/signoff/sdc.tcl
set scan_controls [get_ports {scan_en test_mode}]

# Time the controls against each clock that their registers use
set_input_delay {*}[at_mean_arrival clk_core] -max 18.0 $scan_controls
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $scan_controls
set_input_delay {*}[at_mean_arrival clk_ring] -max 18.0 $scan_controls -add_delay
set_input_delay {*}[at_mean_arrival clk_ring] -min 0.0 $scan_controls -add_delay
