// Kit buffer that gives a clock its own branch, for example to an output pin.
module cell_clock_buffer (
  input  logic clk,
  output logic clk_out
);

  sg13g2_buf_4 u_buffer (
    .A (clk),
    .X (clk_out)
  );

endmodule
