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

# MBIST REQUEST SKEW
# MBIST_CTRL's start bit and its four select bits leave u_tap on one TCK edge and enter clk_core through five
# two-flop synchronizers. The controller takes the start edge one core cycle after its synchronizer, so a select
# bit may be caught one core edge after start, but not two. These five paths are therefore bounded by half a core
# period, 4.854 ns, in place of the crossing's 9.708 ns. Start reaches its first stage no earlier than the TCK
# edge, and a select bit reaches its own less than 4.854 ns after that, so if start is caught at a core edge, every
# select bit is stable by the next, even where its first stage resolves late. The other half period holds the
# differences of the five registers' TCK arrivals and of the five first stages' core arrivals, all in the centre
# column.
set_max_delay 4.854 -ignore_clock_latency -from [get_cells {u_tap/control*$_DFFE_*}] \
  -to [get_cells {u_mbist/*_sync/first_stage*}]
