set core_period 9.708
source constraints/dorado_chan/clocks.sdc

# MODE
# At-speed memory BIST, with scan and test mode off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# BIST running, so the macros' BIST pins are selected from the collar.
set_case_analysis 1 [get_ports mbist_en]
set_case_analysis 1 [get_pins {u_mbist_collar/bist_en$_DFF_*/Q}]

source constraints/dorado_chan/ports.sdc
