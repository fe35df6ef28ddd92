# Stepping B margins
# Read after the flow's or a mode's constraints, so that these two values replace stepping A's.
# The name stays outside constraints/mta_*.sdc, because every stage of stepping A hashes those files.

# Raise hold uncertainty on both clocks
set_clock_uncertainty -hold 0.06 [all_clocks]

# Tighten transitions
set_max_transition 0.8 [current_design]
