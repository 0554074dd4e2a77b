// Pilot reference sequence w_k of x^11 + x^2 + 1, one bit per carrier.

module chan_pilot_prbs (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic advance,
  output logic reference_bit
);

  logic [10:0] state;  // bit i holds w_(k+i)

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= '1;
    else if (restart)
      state <= '1;
    else if (advance)
      state <= {state[0] ^ state[2], state[10:1]};
  end

  assign reference_bit = state[0];

endmodule
