set core_period 9.708
source constraints/dorado_exc/clocks.sdc

# MODE
# Functional operation, with scan and test mode off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# BIST idle: the controller's broadcast enable register holds every partition's mbist_en low.
set_case_analysis 0 [get_pins u_mbist/chan_mbist_en*/Q]

source constraints/dorado_exc/ports.sdc
