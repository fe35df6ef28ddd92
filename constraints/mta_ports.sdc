# Port budgets by interface

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set ring_side [at_mean_arrival clk_ring]

# Interfaces
set pdu_inputs [get_ports {pdu_valid pdu_data[*]}]
set pdu_outputs [get_ports pdu_ready]
set event_inputs [get_ports event_ready]
set event_outputs [get_ports {event_valid event_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains 0 to 14 run on clk_core and chain 15 on clk_ring
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_inputs [get_ports {scan_in[15]}]
set ring_scan_outputs [get_ports {scan_out[15]}]

# Set budgets
# In shift every port gets 18 ns. Otherwise the links get 2.9 ns in and 3.3 ns out, and the scan ports on clk_core borrow the link budgets.
if {[info exists ::mode] && $::mode eq "shift"} {
  set core_in 18.0
  set core_out 18.0
} else {
  set core_in 2.9
  set core_out 3.3
}
set ring_in 18.0
set ring_out 18.0

# Time the resets and CAN RX lines
# In shift they are ordinary inputs with the shift budget, and the reset pins count from the mean arrival of their own domain.
# Otherwise they start from a clock edge with no delay, because their real bound is the set_max_delay in the common constraints.
if {$::mode eq "shift"} {
  set_input_delay {*}$core_side -max $core_in [get_ports {can_rx[*] rst_core_n}]
  set_input_delay {*}$core_side -min 0.0 [get_ports {can_rx[*] rst_core_n}]
  set_input_delay {*}$ring_side -max $ring_in [get_ports rst_ring_n]
  set_input_delay {*}$ring_side -min 0.0 [get_ports rst_ring_n]
} else {
  set_input_delay {*}$core_side 0.0 [get_ports {can_rx[*] rst_core_n}]
  set_input_delay {*}$ring_side 0.0 [get_ports rst_ring_n]
}

# Core links
set_input_delay {*}$core_side -max $core_in [concat $pdu_inputs $event_inputs $core_scan_inputs]
set_input_delay {*}$core_side -min 0.0 [concat $pdu_inputs $event_inputs $core_scan_inputs]
set_output_delay {*}$core_side -max $core_out [concat $pdu_outputs $event_outputs $core_scan_outputs]
set_output_delay {*}$core_side -min 0.0 [concat $pdu_outputs $event_outputs $core_scan_outputs]

# Ring
set_input_delay {*}$ring_side -max $ring_in [concat $ring_inputs $ring_scan_inputs]
set_input_delay {*}$ring_side -min 0.0 [concat $ring_inputs $ring_scan_inputs]
set_output_delay {*}$ring_side -max $ring_out [concat $ring_outputs $ring_scan_outputs]
set_output_delay {*}$ring_side -min 0.0 [concat $ring_outputs $ring_scan_outputs]
