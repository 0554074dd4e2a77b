set core_period 9.708
source constraints/dorado_chan/clocks.sdc

# MODE
# Functional operation, with scan and test mode off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# BIST idle, at the port and at the collar register (named after its bist_en output) that steers the macros' BIST pins.
set_case_analysis 0 [get_ports mbist_en]
set_case_analysis 0 [get_pins {u_mbist_collar/bist_en$_DFF_*/Q}]

source constraints/dorado_chan/ports.sdc
