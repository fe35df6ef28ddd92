# Common constraints for every mode

# Set clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Model the neighbors
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Limit transitions
set_max_transition 1.2 [current_design]

# Asynchronous inputs
# In shift the tester drives the CAN RX lines and both resets like any other input, and test_mode takes each reset pin
# straight to its domain's flops, so the port constraints time them there with the shift budget and keep recovery,
# removal and hold.
if {$::mode ne "shift"} {
  set asynchronous_inputs [get_ports {can_rx[*] rst_core_n rst_ring_n}]

  # Bound the CAN RX lines and both resets to one clk_core period, ignoring clock latency.
  # Each enters a two-flop synchronizer or the asynchronous reset of a register, so a period keeps every bit of a line within one sample of the others.
  set_max_delay $core_period -ignore_clock_latency -from $asynchronous_inputs
}

# Drop hold checks on the asynchronous inputs in the functional mode, because their arrival has no relation to either clock.
# The flow keeps them, so that its hold repair also meets the shift mode's removal and hold from a 0 ns arrival.
if {$::mode eq "func"} {
  set_false_path -hold -from $asynchronous_inputs
}

# Crossing between clk_core and clk_ring
set core_registers [all_registers -clock clk_core]
set ring_registers [all_registers -clock clk_ring]

# Bound the crossing both ways to one clk_core period, ignoring clock latency.
# The ring request register holds address and data for at least two clk_core cycles before the core samples it, and the acknowledge and status bits pass through synchronizers, so one clk_core period keeps every bit of a word within one destination sample.
set_max_delay 8.333 -ignore_clock_latency -from $ring_registers -to $core_registers
set_max_delay 8.333 -ignore_clock_latency -from $core_registers -to $ring_registers

# Drop hold checks across the crossing, because the two clocks have no phase relation.
set_false_path -hold -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
