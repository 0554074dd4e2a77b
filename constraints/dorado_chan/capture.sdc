set core_period 40.0
source constraints/dorado_chan/clocks.sdc

# MODE
# Stuck-at capture at the tester clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/dorado_chan/tester_ports.sdc
