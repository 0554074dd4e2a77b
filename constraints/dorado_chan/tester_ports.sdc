source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# TESTER PORTS
# With the reset synchronizer bypassed, rst_n is a tester input like the others.
set tester_share [expr {0.4 * $core_period}]
set tester_inputs [get_ports -filter "direction == input" {rst_n test_mode scan_* s_cell_* cfg_* sync_* mbist_*}]
set tester_outputs [get_ports -filter "direction == output" {scan_* s_cell_* smp_* stat_* mbist_*}]
set_input_delay {*}$core_edge -max $tester_share $tester_inputs
set_input_delay {*}$core_edge -min 0.0 $tester_inputs
set_output_delay {*}$core_edge -max $tester_share $tester_outputs
set_output_delay {*}$core_edge -min 0.0 $tester_outputs
