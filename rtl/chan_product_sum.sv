// Sum of two 17x16 radix-4 Booth products and the rounding constant 2^14, in carry-save form.
module chan_product_sum (
  input  logic [16:0] multiplicand_a,
  input  logic [23:0] digits_a,            // eight digits {negative, two, one}, lowest first
  input  logic [16:0] multiplicand_b,
  input  logic [23:0] digits_b,
  output logic [31:0] sum_word,
  output logic [31:0] carry_word
);

  // sum_word + carry_word equals a x + b y + 2^14 modulo 2^32.

  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LEVELS = 6;

  // Rows left after a number of 3:2 levels, 17 12 8 6 4 3 2.
  function automatic int level_rows(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Each row has its sign bit inverted, which adds 2^17 4^k to row k of both
  // products. This constant takes those offsets out again. Its bits 15:14
  // are zero, so the rounding term can be merged into the same row.
  function automatic logic [31:0] sign_offset();
    logic [31:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (32'd2 << (17 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [31:0] SIGN_OFFSET = sign_offset();

  function automatic logic [17:0] booth_row(input logic [16:0] multiplicand, input logic [2:0] digit);
    logic [17:0] magnitude;
    magnitude = digit[1] ? {multiplicand, 1'b0} : (digit[0] ? {multiplicand[16], multiplicand} : 18'd0);
    return magnitude ^ {18{digit[2]}};
  endfunction

  function automatic logic [31:0] majority(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [31:0] rows [ROWS];

  // PARTIAL PRODUCTS
  // A negative row is the complement of its magnitude. The missing +1 of
  // row k goes into the free bit 2k of row k + 1, and that of the last row
  // into the constant row.
  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic [17:0] row_a;
    logic [17:0] row_b;

    assign row_a = booth_row(multiplicand_a, digits_a[3*k +: 3]);
    assign row_b = booth_row(multiplicand_b, digits_b[3*k +: 3]);

    if (k == 0) begin : g_first
      assign rows[0] = {14'd0, ~row_a[17], row_a[16:0]};
      assign rows[1] = {14'd0, ~row_b[17], row_b[16:0]};
    end else begin : g_next
      assign rows[2*k] = 32'({~row_a[17], row_a[16:0], 1'b0, digits_a[3*k-1]}) << (2*k - 2);
      assign rows[2*k+1] = 32'({~row_b[17], row_b[16:0], 1'b0, digits_b[3*k-1]}) << (2*k - 2);
    end
  end

  // CONSTANT ROW
  // Bits 15:14 hold 1 + (the two last negative digits), which is the
  // rounding term plus both missing +1s.
  logic last_negative_a;
  logic last_negative_b;

  assign last_negative_a = digits_a[3*DIGITS-1];
  assign last_negative_b = digits_b[3*DIGITS-1];
  assign rows[2*DIGITS] = SIGN_OFFSET | {16'd0, last_negative_a || last_negative_b, !(last_negative_a ^ last_negative_b), 14'd0};

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [31:0] words [level_rows(level)];

    if (level == 0) begin : g_load
      assign words = rows;
    end else begin : g_reduce
      localparam int GROUPS = level_rows(level - 1) / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        assign words[2*group] = g_level[level-1].words[3*group] ^ g_level[level-1].words[3*group+1] ^ g_level[level-1].words[3*group+2];
        assign words[2*group+1] = majority(g_level[level-1].words[3*group], g_level[level-1].words[3*group+1], g_level[level-1].words[3*group+2]) << 1;
      end

      for (genvar row = 3 * GROUPS; row < level_rows(level - 1); row++) begin : g_pass
        assign words[row - GROUPS] = g_level[level-1].words[row];
      end
    end
  end

  assign sum_word = g_level[LEVELS].words[0];
  assign carry_word = g_level[LEVELS].words[1];

endmodule
