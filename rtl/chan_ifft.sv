// In-place 2048-point radix-2 DIF IFFT on the compute bank set, one butterfly per cycle.
module chan_ifft
  import dorado_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run,
  input  logic        fft_start,
  output logic        fft_done,

  output logic        ram0_read_en,
  output logic [9:0]  ram0_read_addr,
  input  logic [31:0] ram0_read_data,
  output logic        ram0_write_en,
  output logic [9:0]  ram0_write_addr,
  output logic [31:0] ram0_write_data,

  output logic        ram1_read_en,
  output logic [9:0]  ram1_read_addr,
  input  logic [31:0] ram1_read_data,
  output logic        ram1_write_en,
  output logic [9:0]  ram1_write_addr,
  output logic [31:0] ram1_write_data
);

  localparam int LAST_PASS = 10;

  // Bit k of stage_valid is high when a butterfly was read k cycles ago.
  // Bit 0 is the bank read and bit 5 the write-back.
  localparam int WRITE_STAGE = 5;

  // PAIR ADDRESSES
  // Pass s pairs i and i + h with h = 1024 >> s. The upper address i is the
  // butterfly number with a zero inserted at bit 10 - s.
  function automatic logic [10:0] upper_address(input logic [9:0] butterfly, input logic [3:0] pass);
    logic [9:0] low_mask;
    low_mask = 10'h3ff >> pass;
    return {butterfly & ~low_mask, 1'b0} | {1'b0, butterfly & low_mask};
  endfunction

  // Word offset of i + h from i. It is zero in the last pass, where both
  // addresses share word i >> 1 in the two macros.
  function automatic logic [9:0] half_span_words(input logic [3:0] pass);
    return 10'h200 >> pass;
  endfunction

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16:15] == 2'b01) begin
      return 16'h7fff;
    end
    if (value[16:15] == 2'b10) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ISSUE CONTROL
  // Passes follow each other without a gap or a stall. A word that pass s
  // reads is read again by pass s + 1 at least 512 cycles later, long after
  // its write-back, and no butterfly reads the word that is written in the
  // same cycle.
  logic       busy;
  logic [3:0] read_pass;
  logic [9:0] read_butterfly;
  logic       read_last;
  logic [WRITE_STAGE:0] stage_valid;
  logic [3:0] write_pass;
  logic [9:0] write_butterfly;

  assign read_last = (read_pass == 4'(LAST_PASS)) && (&read_butterfly);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_pass <= 4'd0;
      read_butterfly <= 10'd0;
    end else if (!run) begin
      busy <= 1'b0;
    end else if (fft_start) begin
      busy <= 1'b1;
      read_pass <= 4'd0;
      read_butterfly <= 10'd0;
    end else if (busy) begin
      read_butterfly <= read_butterfly + 10'd1;
      if (&read_butterfly) begin
        read_pass <= read_pass + 4'd1;
      end
      if (read_last) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (!run) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[WRITE_STAGE-1:0], busy};
    end
  end

  // The write side replays the read sequence WRITE_STAGE cycles later, which
  // is cheaper than carrying both addresses down the pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pass <= 4'd0;
      write_butterfly <= 10'd0;
    end else if (fft_start) begin
      write_pass <= 4'd0;
      write_butterfly <= 10'd0;
    end else if (stage_valid[WRITE_STAGE-1]) begin
      write_butterfly <= write_butterfly + 10'd1;
      if (&write_butterfly) begin
        write_pass <= write_pass + 4'd1;
      end
    end
  end

  // fft_done is high in the cycle after the last write-back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_done <= 1'b0;
    end else begin
      fft_done <= run && stage_valid[WRITE_STAGE] && !stage_valid[WRITE_STAGE-1];
    end
  end

  assign ram0_read_en = stage_valid[0];
  assign ram1_read_en = stage_valid[0];
  assign ram0_write_en = stage_valid[WRITE_STAGE];
  assign ram1_write_en = stage_valid[WRITE_STAGE];

  // DATAPATH CLOCK GATE
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = busy || (|stage_valid[WRITE_STAGE-1:0]);

  cell_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // READ ADDRESSES
  // Address i sits in macro (parity of i) at word i >> 1. The two addresses
  // of a pair differ in one bit, so they always sit in different macros.
  logic [10:0] read_upper;
  logic [9:0]  read_lower_word;
  logic        read_parity;
  logic [2:0]  parity_pipe;        // parity of the upper address, one bit per stage

  assign read_upper = upper_address(read_butterfly, read_pass);
  assign read_lower_word = read_upper[10:1] | half_span_words(read_pass);
  assign read_parity = ^read_upper;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_read_addr <= 10'd0;
      ram1_read_addr <= 10'd0;
      parity_pipe <= 3'd0;
    end else begin
      ram0_read_addr <= read_parity ? read_lower_word : read_upper[10:1];
      ram1_read_addr <= read_parity ? read_upper[10:1] : read_lower_word;
      parity_pipe <= {parity_pipe[1:0], read_parity};
    end
  end

  // TWIDDLE TABLES
  // Only the first octant is stored. Index 256 (45 degrees) is the one value
  // outside the 8-bit index and is handled as a constant.
  localparam logic [14:0] COS_45 = 15'(TWIDDLE_COS[256]);

  logic [14:0] cos_table [256];
  logic [14:0] sin_table [256];

  for (genvar k = 0; k < 256; k++) begin : g_table
    assign cos_table[k] = 15'(TWIDDLE_COS[k]);
    assign sin_table[k] = 15'(TWIDDLE_COS[512 - k]);
  end

  // TWIDDLE INDEX
  logic [9:0] twiddle_index;       // t = j 2^s, 0 to 1023

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_index <= 10'd0;
    end else begin
      twiddle_index <= 10'(read_butterfly << read_pass);
    end
  end

  // OCTANT FOLD
  // W(t) for t in the second quadrant is j times the first-quadrant value,
  // and above 45 degrees cosine and sine trade places.
  logic [8:0] quadrant_offset;
  logic       above_octant;
  logic [7:0] octant_index;
  logic       octant_middle;
  logic       fold_swap;
  logic       fold_quadrant;

  assign quadrant_offset = twiddle_index[8:0];
  assign above_octant = quadrant_offset[8] && (|quadrant_offset[7:0]);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      octant_index <= 8'd0;
      octant_middle <= 1'b0;
      fold_swap <= 1'b0;
      fold_quadrant <= 1'b0;
    end else begin
      octant_index <= above_octant ? (8'd0 - quadrant_offset[7:0]) : quadrant_offset[7:0];
      octant_middle <= quadrant_offset[8] && !(|quadrant_offset[7:0]);
      fold_swap <= above_octant;
      fold_quadrant <= twiddle_index[9];
    end
  end

  // TABLE LOOKUP
  logic [14:0] octant_cos;
  logic [14:0] octant_sin;
  logic        lookup_swap;
  logic        lookup_quadrant;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      octant_cos <= 15'd0;
      octant_sin <= 15'd0;
      lookup_swap <= 1'b0;
      lookup_quadrant <= 1'b0;
    end else begin
      octant_cos <= octant_middle ? COS_45 : cos_table[octant_index];
      octant_sin <= octant_middle ? COS_45 : sin_table[octant_index];
      lookup_swap <= fold_swap;
      lookup_quadrant <= fold_quadrant;
    end
  end

  // TWIDDLE DIGITS
  // The twiddle parts go to the multipliers as radix-4 Booth digits. A
  // negated part is the same digits with every sign flipped, so no adder is
  // needed for the second quadrant or for the -di wi term.
  function automatic logic [23:0] booth_digits(input logic [14:0] value);
    logic [16:0] padded;
    logic [2:0]  window;
    logic [23:0] digits;
    padded = {1'b0, value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      window = padded[2*k +: 3];
      digits[3*k+2] = window[2];
      digits[3*k+1] = (window == 3'b011) || (window == 3'b100);
      digits[3*k] = window[1] ^ window[0];
    end
    return digits;
  endfunction

  localparam logic [23:0] DIGIT_SIGNS = {8{3'b100}};

  logic [23:0] cos_digits;
  logic [23:0] sin_digits;
  logic [23:0] quadrant_cos_digits;
  logic [23:0] quadrant_sin_digits;
  logic [23:0] twiddle_re_digits;
  logic [23:0] twiddle_im_digits;

  assign cos_digits = booth_digits(octant_cos);
  assign sin_digits = booth_digits(octant_sin);
  assign quadrant_cos_digits = lookup_swap ? sin_digits : cos_digits;
  assign quadrant_sin_digits = lookup_swap ? cos_digits : sin_digits;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_re_digits <= 24'd0;
      twiddle_im_digits <= 24'd0;
    end else begin
      twiddle_re_digits <= lookup_quadrant ? (quadrant_sin_digits ^ DIGIT_SIGNS) : quadrant_cos_digits;
      twiddle_im_digits <= lookup_quadrant ? quadrant_cos_digits : quadrant_sin_digits;
    end
  end

  // SUM AND DIFFERENCE
  logic [31:0]        upper_word;
  logic [31:0]        lower_word;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic [31:0]        top_a;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;

  assign upper_word = parity_pipe[2] ? ram1_read_data : ram0_read_data;
  assign lower_word = parity_pipe[2] ? ram0_read_data : ram1_read_data;
  assign a_re = upper_word[31:16];
  assign a_im = upper_word[15:0];
  assign b_re = lower_word[31:16];
  assign b_im = lower_word[15:0];

  // The top output never saturates: (a + b + 1) >> 1 stays within 16 bits.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_a <= 32'd0;
      diff_re <= 17'sd0;
      diff_im <= 17'sd0;
    end else begin
      top_a[31:16] <= 16'((17'(a_re) + 17'(b_re) + 17'sd1) >>> 1);
      top_a[15:0] <= 16'((17'(a_im) + 17'(b_im) + 17'sd1) >>> 1);
      diff_re <= 17'(a_re) - 17'(b_re);
      diff_im <= 17'(a_im) - 17'(b_im);
    end
  end

  // COMPLEX PRODUCT
  // The products are reduced to carry-save form in this stage and added in
  // the next, which keeps each stage to about half of a full multiplier.
  logic [31:0] re_sum_next;
  logic [31:0] re_carry_next;
  logic [31:0] im_sum_next;
  logic [31:0] im_carry_next;
  logic [31:0] re_sum;
  logic [31:0] re_carry;
  logic [31:0] im_sum;
  logic [31:0] im_carry;
  logic [31:0] top_b;

  chan_product_sum u_product_re (
    .multiplicand_a (diff_re),
    .digits_a       (twiddle_re_digits),
    .multiplicand_b (diff_im),
    .digits_b       (twiddle_im_digits ^ DIGIT_SIGNS),
    .sum_word       (re_sum_next),
    .carry_word     (re_carry_next)
  );

  chan_product_sum u_product_im (
    .multiplicand_a (diff_re),
    .digits_a       (twiddle_im_digits),
    .multiplicand_b (diff_im),
    .digits_b       (twiddle_re_digits),
    .sum_word       (im_sum_next),
    .carry_word     (im_carry_next)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      re_sum <= 32'd0;
      re_carry <= 32'd0;
      im_sum <= 32'd0;
      im_carry <= 32'd0;
      top_b <= 32'd0;
    end else begin
      re_sum <= re_sum_next;
      re_carry <= re_carry_next;
      im_sum <= im_sum_next;
      im_carry <= im_carry_next;
      top_b <= top_a;
    end
  end

  // WRITE-BACK
  // Every product sum stays below 2^31 in magnitude because no twiddle part
  // exceeds 16384, so bits 31:15 of the 32-bit sum are the shifted result.
  logic [10:0] write_upper;
  logic [9:0]  write_lower_word;
  logic        write_parity;
  logic [31:0] bottom_word;

  assign write_upper = upper_address(write_butterfly, write_pass);
  assign write_lower_word = write_upper[10:1] | half_span_words(write_pass);
  assign write_parity = ^write_upper;
  assign bottom_word[31:16] = saturate(17'((re_sum + re_carry) >> 15));
  assign bottom_word[15:0] = saturate(17'((im_sum + im_carry) >> 15));

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_write_addr <= 10'd0;
      ram1_write_addr <= 10'd0;
      ram0_write_data <= 32'd0;
      ram1_write_data <= 32'd0;
    end else begin
      ram0_write_addr <= write_parity ? write_lower_word : write_upper[10:1];
      ram1_write_addr <= write_parity ? write_upper[10:1] : write_lower_word;
      ram0_write_data <= write_parity ? bottom_word : top_b;
      ram1_write_data <= write_parity ? top_b : bottom_word;
    end
  end

endmodule
