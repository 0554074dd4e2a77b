source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set tck_edge [at_mean_arrival clk_tck]

# TESTER PORTS
# With the reset synchronizers bypassed, rst_n is a tester input like the others.
set tester_share [expr {0.4 * $core_period}]
set core_inputs [get_ports -filter "direction == input" {rst_n test_mode scan_* s_cell*}]
set core_outputs [get_ports -filter "direction == output" {scan_* s_cell* m_samp_*}]
set_input_delay {*}$core_edge -max $tester_share $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $tester_share $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# REGISTER PORT
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]
set_input_delay -clock clk_axi_out -max $tester_share $axil_inputs
set_input_delay -clock clk_axi_out -min 0.0 $axil_inputs
set_output_delay -clock clk_axi_out -max $tester_share $axil_outputs
set_output_delay -clock clk_axi_out -min 0.0 $axil_outputs
# s_axil_aclk cannot be timed against the clock defined on it, so it is held to the same budget against its source.
set_output_delay -clock clk_core -max $tester_share [get_ports s_axil_aclk]
set_output_delay -clock clk_core -min 0.0 [get_ports s_axil_aclk]

# TAP
set_input_delay {*}$tck_edge -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_edge -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_edge -max 20.0 [get_ports jtag_tdo]
set_output_delay {*}$tck_edge -min 0.0 [get_ports jtag_tdo]

source constraints/dorado_exc/crossings.sdc
