set core_period 9.708
source constraints/dorado_exc/clocks.sdc

# MODE
# At-speed memory BIST, with scan and test mode off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# BIST running on every partition, so the broadcast enable register is held high.
set_case_analysis 1 [get_pins u_mbist/chan_mbist_en*/Q]

source constraints/dorado_exc/ports.sdc
