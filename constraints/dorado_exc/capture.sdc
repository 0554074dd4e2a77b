set core_period 40.0
source constraints/dorado_exc/clocks.sdc

# MODE
# Stuck-at capture at the tester clock. scan_en is left free, as in shift, so that its switch back to shift is
# timed too.
set_case_analysis 1 [get_ports test_mode]

source constraints/dorado_exc/tester_ports.sdc
