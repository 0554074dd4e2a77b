// Six-branch polyphase synthesis filter bank from four 16 MS/s channels to 48 MS/s.
module exc_synth_fb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             sample_strobe,
  input  logic [3:0]       active,
  input  logic [3:0][2:0]  slot,
  input  logic [3:0][31:0] smp_data,
  input  logic [3:0]       smp_valid,
  output logic [31:0]      m_samp_tdata,
  output logic             m_samp_tvalid
);

  localparam int DEPTH = 2 * dorado_tables_pkg::FB_TAPS;   // frames in the polyphase sum
  localparam int CHAIN = 3 * DEPTH - 2;
  localparam int INDEX_WIDTH = $clog2(3 * DEPTH);
  localparam int V_WIDTH = 19;
  localparam int TOTAL_WIDTH = V_WIDTH + 20;
  localparam int OUTPUT_LATENCY = 7;

  // SAMPLE PHASE
  // n mod 6 of the sample whose strobe is in this cycle. Frames start on
  // samples 0 and 3, and sample 3 starts an odd frame.
  logic [2:0] sample_phase;
  logic       frame_start;
  logic [2:0] frame_delay;

  assign frame_start = sample_strobe && (sample_phase == 3'd0 || sample_phase == 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_phase <= '0;
      frame_delay <= '0;
    end else begin
      if (sample_strobe) begin
        sample_phase <= sample_phase == 3'd5 ? 3'd0 : sample_phase + 3'd1;
      end
      frame_delay <= {frame_delay[1:0], frame_start};
    end
  end

  // CHANNEL INPUTS
  // A partition holds smp_data from one smp_valid to the next, so the frame
  // takes it at its start. A sample counts only if its channel was running
  // when smp_valid came, which zeroes the frames before a start.
  logic [3:0]       sample_live;
  logic [3:0][31:0] frame_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_live <= '0;
      frame_value <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (smp_valid[n]) begin
          sample_live[n] <= active[n];
        end
        if (frame_start) begin
          frame_value[n] <= sample_live[n] ? smp_data[n] : 32'd0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      assert (!smp_valid[n] || frame_delay[2])
        else $error("exc_synth_fb: smp_valid of channel %0d is not three cycles after the frame start", n);
    end
  end

  // TRANSFORM SEQUENCE
  // Six branches a frame, one a cycle, alternating between the frame's own
  // half (3P to 3P + 2) and the other half, so that every own branch is
  // followed by two cycles in which it can be read.
  logic [2:0] issue_count;
  logic [2:0] issue_step;
  logic       frame_odd;
  logic [2:0] issue_branch;

  assign issue_branch = {1'b0, issue_step[2:1]} + ((issue_step[0] ^ frame_odd) ? 3'd3 : 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= '0;
      issue_step <= '0;
      frame_odd <= 1'b0;
    end else if (frame_start) begin
      issue_count <= 3'd6;
      issue_step <= '0;
      frame_odd <= sample_phase == 3'd3;
    end else if (issue_count != 3'd0) begin
      issue_count <= issue_count - 3'd1;
      issue_step <= issue_step + 3'd1;
    end
  end

  // TRANSFORM, WEIGHTED SUMS
  // Channel n enters branch p with T[(slot p) mod 6]. C is 16384 or 32768
  // and S is 0 or 28378, each with a sign, so the sums per channel need only
  // shifts and sign changes.
  logic [3:0][2:0]    channel_index;
  logic signed [19:0] next_cos_re;
  logic signed [19:0] next_cos_im;
  logic signed [19:0] next_sin_re;
  logic signed [19:0] next_sin_im;
  logic signed [19:0] cos_re;
  logic signed [19:0] cos_im;
  logic signed [19:0] sin_re;
  logic signed [19:0] sin_im;
  logic [2:0]         sum_branch;
  logic               sum_valid;

  for (genvar n = 0; n < 4; n++) begin : g_channel_index
    assign channel_index[n] = table_index(slot[n], issue_branch);
  end

  always_comb begin
    next_cos_re = '0;
    next_cos_im = '0;
    next_sin_re = '0;
    next_sin_im = '0;
    for (int n = 0; n < 4; n++) begin
      next_cos_re += cos_weight(frame_value[n][31:16], channel_index[n]);
      next_cos_im += cos_weight(frame_value[n][15:0], channel_index[n]);
      next_sin_re += sin_weight(frame_value[n][31:16], channel_index[n]);
      next_sin_im += sin_weight(frame_value[n][15:0], channel_index[n]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_re <= '0;
      cos_im <= '0;
      sin_re <= '0;
      sin_im <= '0;
      sum_branch <= '0;
      sum_valid <= 1'b0;
    end else begin
      cos_re <= next_cos_re;
      cos_im <= next_cos_im;
      sin_re <= next_sin_re;
      sin_im <= next_sin_im;
      sum_branch <= issue_branch;
      sum_valid <= issue_count != 3'd0;
    end
  end

  // TRANSFORM, ROUNDING
  // V = (16384 cos + 28378 sin + 2^14) >> 15 per component, where the real
  // part takes minus the sine sum of the imaginary inputs.
  localparam logic signed [33:0] V_ROUNDING = 34'sd16384;

  logic signed [33:0]        raw_re;
  logic signed [33:0]        raw_im;
  logic signed [V_WIDTH-1:0] branch_re;
  logic signed [V_WIDTH-1:0] branch_im;

  assign raw_re = (34'(cos_re) <<< 14) - times_28378(sin_im) + V_ROUNDING;
  assign raw_im = (34'(cos_im) <<< 14) + times_28378(sin_re) + V_ROUNDING;
  assign branch_re = V_WIDTH'(raw_re >>> 15);
  assign branch_im = V_WIDTH'(raw_im >>> 15);

  // BRANCH HISTORY
  // Chain A holds branches 0 to 2 and chain B branches 3 to 5. Each takes
  // three values a frame in branch order, so right after V(r)[p] enters,
  // V(r - t)[p] sits at position 3t for every t. Each chain has its own
  // clock gate and no load enable on its flops.
  logic signed [V_WIDTH-1:0] chain_a_re [CHAIN];
  logic signed [V_WIDTH-1:0] chain_a_im [CHAIN];
  logic signed [V_WIDTH-1:0] chain_b_re [CHAIN];
  logic signed [V_WIDTH-1:0] chain_b_im [CHAIN];
  logic                      write_a;
  logic                      write_b;
  logic                      clk_chain_a;
  logic                      clk_chain_b;

  assign write_a = sum_valid && sum_branch < 3'd3;
  assign write_b = sum_valid && sum_branch >= 3'd3;

  cell_clock_gate u_chain_a_gate (
    .clk         (clk),
    .enable      (write_a),
    .test_enable (test_mode),
    .gated_clk   (clk_chain_a)
  );

  cell_clock_gate u_chain_b_gate (
    .clk         (clk),
    .enable      (write_b),
    .test_enable (test_mode),
    .gated_clk   (clk_chain_b)
  );

  always_ff @(posedge clk_chain_a or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHAIN; k++) begin
        chain_a_re[k] <= '0;
        chain_a_im[k] <= '0;
      end
    end else begin
      chain_a_re[0] <= branch_re;
      chain_a_im[0] <= branch_im;
      for (int k = 1; k < CHAIN; k++) begin
        chain_a_re[k] <= chain_a_re[k - 1];
        chain_a_im[k] <= chain_a_im[k - 1];
      end
    end
  end

  always_ff @(posedge clk_chain_b or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHAIN; k++) begin
        chain_b_re[k] <= '0;
        chain_b_im[k] <= '0;
      end
    end else begin
      chain_b_re[0] <= branch_re;
      chain_b_im[0] <= branch_im;
      for (int k = 1; k < CHAIN; k++) begin
        chain_b_re[k] <= chain_b_re[k - 1];
        chain_b_im[k] <= chain_b_im[k - 1];
      end
    end
  end

  // READ SEQUENCE
  // Sample i of a frame reads its own chain three and four cycles after
  // branch 3P + i was issued, real parts first.
  logic [2:0] read_count;
  logic [2:0] read_step;
  logic       read_odd;
  logic       read_valid;
  logic       read_im;
  logic [1:0] read_offset;

  assign read_valid = read_count != 3'd0;
  assign read_im = read_step[0];
  assign read_offset = read_step[2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_step <= '0;
      read_odd <= 1'b0;
    end else if (frame_delay[1]) begin
      read_count <= 3'd6;
      read_step <= '0;
      read_odd <= frame_odd;
    end else if (read_valid) begin
      read_count <= read_count - 3'd1;
      read_step <= read_step + 3'd1;
    end
  end

  // LANE VALUES
  logic signed [V_WIDTH-1:0] lane_value [DEPTH];
  logic                      lane_valid;
  logic                      lane_im;
  logic [1:0]                lane_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < DEPTH; t++) begin
        lane_value[t] <= '0;
      end
      lane_valid <= 1'b0;
      lane_im <= 1'b0;
      lane_offset <= '0;
    end else begin
      for (int t = 0; t < DEPTH; t++) begin
        if (read_odd) begin
          lane_value[t] <= read_im ? chain_b_im[3 * t] : chain_b_re[3 * t];
        end else begin
          lane_value[t] <= read_im ? chain_a_im[3 * t] : chain_a_re[3 * t];
        end
      end
      lane_valid <= read_valid;
      lane_im <= read_im;
      lane_offset <= read_offset;
    end
  end

  // DOT PRODUCT
  // The sum over t of g[i + 3t] V(r - t). Every coefficient is recoded at
  // elaboration into eight radix-4 Booth digits for each of the three i, so
  // a lane adds at most eight rows of 0, V or 2V, inverted when the digit is
  // negative. Each row has its top bit flipped, which adds 2^20 and makes it
  // unsigned. Those offsets, the +1 of every inverted row and the rounding
  // constant are added once per sample in the last stage. The rows are cut
  // into partial sums of four lanes by four digits, each one carry-save tree
  // and one adder.
  localparam int ROW_WIDTH = V_WIDTH + 2;
  localparam int GROUPS = (DEPTH + 3) / 4;
  localparam int PARTIAL_WIDTH = ROW_WIDTH + 6 + 4;

  logic [PARTIAL_WIDTH-1:0] next_partial [GROUPS][2];
  logic [PARTIAL_WIDTH-1:0] partial_sum [GROUPS][2];
  logic                     partial_valid;
  logic                     partial_im;
  logic [1:0]               partial_offset;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int h = 0; h < 2; h++) begin
        next_partial[g][h] = '0;
        for (int t = 4 * g; t < 4 * g + 4 && t < DEPTH; t++) begin
          for (int k = 4 * h; k < 4 * h + 4; k++) begin
            if (digit_used(t, k)) begin
              next_partial[g][h] += PARTIAL_WIDTH'(booth_row(lane_value[t],
                                      booth_digit(INDEX_WIDTH'(3 * t) + INDEX_WIDTH'(lane_offset), k)))
                                    << (2 * (k - 4 * h));
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_sum[g][0] <= '0;
        partial_sum[g][1] <= '0;
      end
      partial_valid <= 1'b0;
      partial_im <= 1'b0;
      partial_offset <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_sum[g][0] <= next_partial[g][0];
        partial_sum[g][1] <= next_partial[g][1];
      end
      partial_valid <= lane_valid;
      partial_im <= lane_im;
      partial_offset <= lane_offset;
    end
  end

  // ROUND AND OUTPUT
  // The real half waits in a holding register so that both halves of
  // m_samp_tdata change in one cycle, between two tvalid pulses.
  localparam logic [TOTAL_WIDTH-1:0] ROW_CONSTANT [3] = '{
    row_constant(0),
    row_constant(1),
    row_constant(2)
  };

  logic [TOTAL_WIDTH-1:0]    total;
  logic [15:0]               rounded;
  logic [15:0]               real_hold;
  logic [OUTPUT_LATENCY-2:0] strobe_delay;

  always_comb begin
    total = ROW_CONSTANT[partial_offset];
    for (int g = 0; g < GROUPS; g++) begin
      total += TOTAL_WIDTH'(partial_sum[g][0]);
      total += TOTAL_WIDTH'(partial_sum[g][1]) << 8;
    end
  end

  assign rounded = saturate((TOTAL_WIDTH-15)'(total >> 15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_hold <= '0;
      m_samp_tdata <= '0;
      m_samp_tvalid <= 1'b0;
      strobe_delay <= '0;
    end else begin
      if (partial_valid && !partial_im) begin
        real_hold <= rounded;
      end
      if (partial_valid && partial_im) begin
        m_samp_tdata <= {real_hold, rounded};
      end
      strobe_delay <= {strobe_delay[OUTPUT_LATENCY-3:0], sample_strobe};
      m_samp_tvalid <= strobe_delay[OUTPUT_LATENCY-2];
    end
  end

  // ARITHMETIC
  function automatic logic [2:0] table_index(input logic [2:0] channel_slot, input logic [2:0] branch);
    logic [5:0] product;
    product = 6'(channel_slot) * 6'(branch);
    if (channel_slot >= 3'd6) begin
      return 3'd6;
    end
    return 3'(product % 6'd6);
  endfunction

  // C[q] / 16384 = 2, 1, -1, -2, -1, 1, and 0 for a channel placed nowhere
  function automatic logic signed [19:0] cos_weight(input logic signed [15:0] value, input logic [2:0] index);
    logic signed [19:0] wide;
    wide = 20'(value);
    case (index)
      3'd0: return wide <<< 1;
      3'd1, 3'd5: return wide;
      3'd2, 3'd4: return -wide;
      3'd3: return -(wide <<< 1);
      default: return '0;
    endcase
  endfunction

  // S[q] / 28378 = 0, 1, 1, 0, -1, -1
  function automatic logic signed [19:0] sin_weight(input logic signed [15:0] value, input logic [2:0] index);
    logic signed [19:0] wide;
    wide = 20'(value);
    case (index)
      3'd1, 3'd2: return wide;
      3'd4, 3'd5: return -wide;
      default: return '0;
    endcase
  endfunction

  // 28378 = 2^15 - 2^12 - 2^8 - 2^5 - 2^3 + 2^1
  function automatic logic signed [33:0] times_28378(input logic signed [19:0] value);
    logic signed [33:0] wide;
    wide = 34'(value);
    return (wide <<< 15) - (wide <<< 12) - (wide <<< 8) - (wide <<< 5) - (wide <<< 3) + (wide <<< 1);
  endfunction

  // Radix-4 Booth digit k of g[index], from -2 to 2
  function automatic int booth_digit(input logic [INDEX_WIDTH-1:0] index, input int k);
    logic [16:0] extended;
    extended = {dorado_tables_pkg::FB_COEFF[index], 1'b0};
    return int'(extended[2 * k]) + int'(extended[2 * k + 1]) - 2 * int'(extended[2 * k + 2]);
  endfunction

  function automatic logic digit_used(input int lane, input int k);
    for (int offset = 0; offset < 3; offset++) begin
      if (booth_digit(INDEX_WIDTH'(3 * lane + offset), k) != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // digit times value, inverted if negative, with its top bit flipped
  function automatic logic [ROW_WIDTH-1:0] booth_row(input logic signed [V_WIDTH-1:0] value, input int digit);
    logic signed [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0]        row;
    if (digit == 2 || digit == -2) begin
      magnitude = ROW_WIDTH'(value) <<< 1;
    end else if (digit == 0) begin
      magnitude = '0;
    end else begin
      magnitude = ROW_WIDTH'(value);
    end
    row = digit < 0 ? ~magnitude : magnitude;
    row[ROW_WIDTH-1] = ~row[ROW_WIDTH-1];
    return row;
  endfunction

  // Rounding, minus the row offsets, plus one for every inverted row
  function automatic logic [TOTAL_WIDTH-1:0] row_constant(input int offset);
    logic [TOTAL_WIDTH-1:0] constant;
    constant = TOTAL_WIDTH'(16384);
    for (int t = 0; t < DEPTH; t++) begin
      for (int k = 0; k < 8; k++) begin
        if (digit_used(t, k)) begin
          constant = constant - (TOTAL_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * k));
          if (booth_digit(INDEX_WIDTH'(3 * t + offset), k) < 0) begin
            constant = constant + (TOTAL_WIDTH'(1) << (2 * k));
          end
        end
      end
    end
    return constant;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [TOTAL_WIDTH-16:0] value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
