# Scan shift mode
set ::mode shift
source constraints/mta_clocks.sdc
source constraints/mta_common.sdc

# Hold the test controls active, because this mode times the shift through every chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/mta_ports.sdc
source constraints/mta_scan.sdc
