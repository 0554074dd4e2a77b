set core_period 9.708
source constraints/dorado_exc/clocks.sdc
source constraints/dorado_exc/ports.sdc

# TEST MODE PIN
# The flow view times every mode at once, so test_mode, scan_en and the MBIST enable stay free and shift paths get hold repair too.
set_input_delay {*}$core_edge -max $scan_share [get_ports test_mode]
set_input_delay {*}$core_edge -min 0.0 [get_ports test_mode]

# STATIC MODE PIN
# test_mode is held by case analysis in every sign-off mode, so no path starts at it there. Left free here for
# the shift paths' sake, it would send timing repair after its fanout of several thousand pins.
set_false_path -from [get_ports test_mode]

# AXI CLOCK HOLD
# With both corners loaded, clk_axi takes the slow corner's latency up to its divider at the fast corner too,
# which shows hold misses of several ns between clk_core and clk_axi that sign-off, one corner at a time, does
# not see. Hold between the two is left out of the flow view and repaired on the routed database in sessions of
# one corner (ECO_CORNER set), which keep it.
if {![info exists ::env(ECO_CORNER)]} {
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_axi]
  set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_core]
}

# SCAN PORTS
# scan_en is held at 0 in func and mbist, and shift and capture run from a 40 ns tester clock, so its setup
# paths and those into scan_out, which test_mode holds at 0 in func, are left to sign-off's shift and capture
# modes, which time them against the tester's 40% of that period. Their hold paths stay, so that shift gets hold
# repair.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_ports scan_out*]

# PORT HOLD AGAINST THE FLAT MEAN
# Port budgets count from the mean register arrival, and flat timing counts the partitions' registers into that
# mean. At fast they sit about 0.1 ns ahead of the top's own, which brought the scan input of
# u_fb/frame_value[105] 0.095 ns earlier in flat timing than in the top's run and left it 3 ps short of hold
# (exc-route-3). The flow therefore repairs hold on the core-clock inputs from an edge 0.15 ns earlier.
set_input_delay {*}$core_edge -min -0.15 [get_ports {s_cell*_tdata* s_cell*_tvalid s_cell*_tlast scan_in* scan_en}]
