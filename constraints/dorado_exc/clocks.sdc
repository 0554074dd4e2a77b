# CORE CLOCK
create_clock -name clk_core -period $core_period [get_ports clk]

# TAP CLOCK
create_clock -name clk_tck -period 50.0 [get_ports jtag_tck]

# AXI CLOCK
# clk_axi is defined on the output of the static clock mux, not on the divider flop, and its forwarded copy on
# s_axil_aclk. Under the tester the mux passes clk_core itself, so only the forwarded copy is defined then.
set axi_mux_out [get_pins u_clocks/u_axi_clock_mux/u_mux/X]
if {$core_period < 20.0} {
  create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 $axi_mux_out
  create_generated_clock -name clk_axi_out -source $axi_mux_out -divide_by 1 [get_ports s_axil_aclk]
} else {
  create_generated_clock -name clk_axi_out -source [get_ports clk] -divide_by 1 [get_ports s_axil_aclk]
}

set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
