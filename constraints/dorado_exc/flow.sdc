set core_period 9.708
source constraints/dorado_exc/clocks.sdc
source constraints/dorado_exc/ports.sdc

# TEST MODE PIN
# The flow view times every mode at once, so test_mode, scan_en and the MBIST enable stay free and shift paths get hold repair too.
set_input_delay {*}$core_edge -max $scan_share [get_ports test_mode]
set_input_delay {*}$core_edge -min 0.0 [get_ports test_mode]
