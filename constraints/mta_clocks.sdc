# Clocks by mode

# Set periods
if {[info exists ::mode] && $::mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.333
}
set ring_period 40.0

# Create clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
