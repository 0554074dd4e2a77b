// 2K symbol interleaver address H(q), one valid address per step.

module chan_interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        advance,
  output logic [10:0] address
);

  localparam logic [9:0] ODD_LIMIT = 10'd488;  // 1024 + R must stay below 1512

  logic [9:0] shift;      // R'_i
  logic       odd;        // i mod 2
  logic       first;      // i = 0

  logic [9:0] shift_next;
  logic [9:0] shift_after;
  logic [9:0] permuted_next;
  logic       skip;

  // R'_i to R_i bit wiring (EN 300 744, symbol interleaver, 2K mode)
  function automatic logic [9:0] permute(input logic [9:0] value);
    permute = {value[2], value[5], value[8], value[3], value[7],
               value[0], value[1], value[4], value[6], value[9]};
  endfunction

  function automatic logic [9:0] lfsr_step(input logic [9:0] value);
    lfsr_step = {value[0] ^ value[3], value[9:1]};
  endfunction

  // NEXT CANDIDATES
  // R'_0 = R'_1 = 0 and R'_2 = 1, after which the register runs on its own.
  always_comb begin
    if (first)
      shift_next = '0;
    else if (shift == '0)
      shift_next = 10'd1;
    else
      shift_next = lfsr_step(shift);
  end

  assign shift_after = lfsr_step(shift_next);
  assign permuted_next = permute(shift_next);

  // An odd candidate at or above 1512 is passed over. The even one after it
  // is always below 1024, so one step never skips more than one candidate.
  assign skip = !odd && (permuted_next >= ODD_LIMIT);

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      odd   <= 1'b0;
      first <= 1'b1;
    end else if (restart) begin
      shift <= '0;
      odd   <= 1'b0;
      first <= 1'b1;
    end else if (advance) begin
      first <= 1'b0;
      if (skip) begin
        shift <= shift_after;
        odd   <= 1'b0;
      end else begin
        shift <= shift_next;
        odd   <= !odd;
      end
    end
  end

  assign address = {odd, permute(shift)};

endmodule
