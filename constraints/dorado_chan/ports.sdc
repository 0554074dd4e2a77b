source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# CELL STREAM
# The top gives the FEC block 3.9 ns at its pin, and its input buffer and the 30 um down to this edge take 0.4 ns more.
set cell_inputs [get_ports {s_cell_tdata* s_cell_tvalid s_cell_tlast}]
set_input_delay {*}$core_edge -max 4.3 $cell_inputs
set_input_delay {*}$core_edge -min 0.0 $cell_inputs
set_output_delay {*}$core_edge -max 4.3 [get_ports s_cell_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_cell_tready]

# TOP CORRIDOR
# Outside share 5.8 ns: top clock-to-Q 0.6, up to 3.7 mm of repeated corridor wire at 1.1 ns/mm 4.1, top setup 0.3, margin 0.8. The inside keeps 3.9 ns.
set top_inputs [get_ports {cfg_* sync_* mbist_en mbist_we mbist_re mbist_addr* mbist_data mbist_checker mbist_mask* mbist_fifo_only mbist_clear}]
set top_outputs [get_ports {smp_* stat_* mbist_fail*}]
set_input_delay {*}$core_edge -max 5.8 $top_inputs
set_input_delay {*}$core_edge -min 0.0 $top_inputs
set_output_delay {*}$core_edge -max 5.8 $top_outputs
set_output_delay {*}$core_edge -min 0.0 $top_outputs

# SCAN PORTS
# The top gives the tester 40% of the period at its own scan_in pins, and the north strip above the partition takes
# 0.4 ns more, as for the cell stream.
set scan_share [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max [expr {$scan_share + 0.4}] [get_ports scan_in*]
set_input_delay {*}$core_edge -max $scan_share [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_edge -max $scan_share [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# RESET
# rst_n is asynchronous and reaches only the reset synchronizer's flops, so it is bounded instead of timed to an edge.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_max_delay 9.708 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
