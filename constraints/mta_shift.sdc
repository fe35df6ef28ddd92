# Scan shift mode
set ::mode shift
source constraints/mta_clocks.sdc
source constraints/mta_common.sdc

# Hold test_mode active, because this mode times the tester's shift and capture through every chain.
# scan_en stays free, so that its distribution and its switch between shift and capture are timed at the
# 40 ns period with the scan controls' 18 ns port budget, against each clock's registers from either clock's
# reference, since the tester drives both clocks from one edge in this mode.
set_case_analysis 1 [get_ports test_mode]

source constraints/mta_ports.sdc
source constraints/mta_scan.sdc

