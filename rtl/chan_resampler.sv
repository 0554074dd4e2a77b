// Polyphase 7:4 resampler from the playout rate to the 16 MS/s channel strobe.
module chan_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        strobe,
  input  logic [31:0] play_sample,
  input  logic        play_valid,
  output logic [31:0] smp_data,
  output logic        smp_valid
);

  localparam int PHASES = 7;
  localparam int LAST_TAP = dorado_tables_pkg::RS_TAPS / PHASES - 1;
  localparam int HISTORY = 8;

  // SAMPLE HISTORY
  // x[n] sits in entry n mod 8. Entries for n < 0 are masked at the read,
  // so a start needs no clear.
  logic [31:0] history [HISTORY];
  logic [2:0]  write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
    end else if (start) begin
      write_index <= {2'b00, play_valid};
      if (play_valid) begin
        history[0] <= play_sample;
      end
    end else if (play_valid) begin
      history[write_index] <= play_sample;
      write_index <= write_index + 3'd1;
    end
  end

  // ISSUE SEQUENCER
  // Output m is issued from three cycles after strobe m, one tap a cycle,
  // oldest sample first. The newest sample x[r] is read eight cycles after
  // the strobe, which leaves two cycles beyond the latest playout sample.
  logic [1:0] strobe_delay;
  logic       issuing;
  logic [2:0] tap;          // j, counts down to 0
  logic [2:0] phase;        // p = 4m mod 7
  logic [2:0] newest;       // r mod 8
  logic [2:0] newest_low;   // r, saturating at 5
  logic       issue_last;

  assign issue_last = issuing && tap == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay <= '0;
      issuing <= 1'b0;
      tap <= 3'(LAST_TAP);
      phase <= '0;
      newest <= '0;
      newest_low <= '0;
    end else if (start) begin
      strobe_delay <= {1'b0, strobe};
      issuing <= 1'b0;
      tap <= 3'(LAST_TAP);
      phase <= '0;
      newest <= '0;
      newest_low <= '0;
    end else begin
      strobe_delay <= {strobe_delay[0], strobe};
      if (strobe_delay[1]) begin
        issuing <= 1'b1;
        tap <= 3'(LAST_TAP);
      end else if (issue_last) begin
        issuing <= 1'b0;
      end else if (issuing) begin
        tap <= tap - 3'd1;
      end

      // Advance r and p by 4/7
      if (issue_last) begin
        if (phase >= 3'd3) begin
          phase <= phase - 3'd3;
          newest <= newest + 3'd1;
          if (newest_low != 3'(LAST_TAP)) begin
            newest_low <= newest_low + 3'd1;
          end
        end else begin
          phase <= phase + 3'd4;
        end
      end
    end
  end

  // OPERANDS
  logic [2:0]         sample_index;
  logic               before_start;
  logic [5:0]         coeff_index;
  logic [31:0]        operand_sample;
  logic signed [15:0] operand_coeff;
  logic               operand_valid;
  logic               operand_last;

  assign sample_index = newest - tap;
  assign before_start = tap > newest_low;
  assign coeff_index = 6'(tap) * 6'd7 + 6'(phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sample <= '0;
      operand_coeff <= '0;
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_sample <= before_start ? 32'd0 : history[sample_index];
      operand_coeff <= dorado_tables_pkg::RS_COEFF[coeff_index];
      operand_valid <= issuing && !start;
      operand_last <= issue_last;
    end
  end

  // MULTIPLY
  // Each product is split at bit 8 of the coefficient so that the two halves
  // and their sum fit one cycle each.
  logic signed [23:0] high_i;
  logic signed [23:0] high_q;
  logic signed [24:0] low_i;
  logic signed [24:0] low_q;
  logic               partial_valid;
  logic               partial_last;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic               product_valid;
  logic               product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_i <= '0;
      high_q <= '0;
      low_i <= '0;
      low_q <= '0;
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      product_i <= '0;
      product_q <= '0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      high_i <= $signed(operand_sample[31:16]) * $signed(operand_coeff[15:8]);
      high_q <= $signed(operand_sample[15:0]) * $signed(operand_coeff[15:8]);
      low_i <= $signed(operand_sample[31:16]) * $signed({1'b0, operand_coeff[7:0]});
      low_q <= $signed(operand_sample[15:0]) * $signed({1'b0, operand_coeff[7:0]});
      partial_valid <= operand_valid && !start;
      partial_last <= operand_last;

      product_i <= (32'(high_i) <<< 8) + 32'(low_i);
      product_q <= (32'(high_q) <<< 8) + 32'(low_q);
      product_valid <= partial_valid && !start;
      product_last <= partial_last;
    end
  end

  // ACCUMULATE AND ROUND
  // The accumulators restart from the rounding constant after every output.
  localparam logic signed [34:0] ROUNDING = 35'sd2048;

  logic signed [34:0] accumulator_i;
  logic signed [34:0] accumulator_q;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic [31:0]        result;

  assign sum_i = accumulator_i + 35'(product_i);
  assign sum_q = accumulator_q + 35'(product_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= ROUNDING;
      accumulator_q <= ROUNDING;
      result <= '0;
    end else if (start) begin
      accumulator_i <= ROUNDING;
      accumulator_q <= ROUNDING;
      result <= '0;
    end else if (product_valid && product_last) begin
      accumulator_i <= ROUNDING;
      accumulator_q <= ROUNDING;
      result <= {saturate(sum_i[34:12]), saturate(sum_q[34:12])};
    end else if (product_valid) begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // OUTPUT
  // y[m] leaves two cycles after strobe m + 2, so the first two strobes
  // after a start carry the cleared result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data <= '0;
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= strobe_delay[0];
      if (strobe_delay[0]) begin
        smp_data <= result;
      end
    end
  end

  function automatic logic [15:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'h7fff;
    end
    if (value < -23'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
