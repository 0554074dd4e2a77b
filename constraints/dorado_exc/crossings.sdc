# TAP RESET
# jtag_trst_n is asynchronous and reaches only the TAP's reset pins and its synchronizer, so it is bounded
# instead of timed to an edge.
set_input_delay -clock clk_tck 0.0 [get_ports jtag_trst_n]
set_max_delay 9.708 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# TAP CROSSINGS
# The MBIST request enters the core through two-flop synchronizers and done returns to TCK the same way. The
# fail bits are read only once done is seen, so each crossing is bounded by one core period and has no hold check.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tck]
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tck]
