source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set tck_edge [at_mean_arrival clk_tck]

# CELL STREAMS
set_input_delay {*}$core_edge -max 3.9 [get_ports {s_cell*_tdata* s_cell*_tvalid s_cell*_tlast}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {s_cell*_tdata* s_cell*_tvalid s_cell*_tlast}]
set_output_delay {*}$core_edge -max 3.9 [get_ports s_cell*_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_cell*_tready]

# SAMPLES
set_output_delay {*}$core_edge -max 4.9 [get_ports m_samp_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports m_samp_*]

# REGISTER PORT
# The AXI4-Lite master is clocked by s_axil_aclk, so its budget counts from that pin.
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]
set_input_delay -clock clk_axi_out -max 8.7 $axil_inputs
set_input_delay -clock clk_axi_out -min 0.0 $axil_inputs
set_output_delay -clock clk_axi_out -max 8.7 $axil_outputs
set_output_delay -clock clk_axi_out -min 0.0 $axil_outputs
# s_axil_aclk cannot be timed against the clock defined on it, so it is held to the same budget against its source.
set_output_delay -clock clk_axi -max 8.7 [get_ports s_axil_aclk]
set_output_delay -clock clk_axi -min 0.0 [get_ports s_axil_aclk]

# TAP
set_input_delay {*}$tck_edge -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_edge -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_edge -max 20.0 [get_ports jtag_tdo]
set_output_delay {*}$tck_edge -min 0.0 [get_ports jtag_tdo]

# SCAN PORTS
set scan_share [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $scan_share [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_edge -max $scan_share [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# CORE RESET
# rst_n is asynchronous and reaches only reset synchronizers, so it is bounded instead of timed to an edge.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_max_delay 9.708 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

source constraints/dorado_exc/crossings.sdc
