# Functional mode
set ::mode func
source constraints/mta_clocks.sdc
source constraints/mta_common.sdc

# Hold the test controls inactive, because the functional mode has no scan shift or test bypass.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/mta_ports.sdc
