// Memory BIST collar that drives the partition's five macros and keeps their fail bits.
module chan_mbist_collar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_en,
  input  logic        mbist_we,
  input  logic        mbist_re,
  input  logic [9:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_checker,
  input  logic [3:0]  mbist_mask,
  input  logic        mbist_fifo_only,
  input  logic        mbist_clear,
  output logic [4:0]  mbist_fail,

  output logic        bist_en,
  output logic [9:0]  bist_addr,
  output logic [31:0] bist_data,
  output logic [31:0] bist_mask,
  output logic        fifo_bist_write_en,
  output logic        fifo_bist_read_en,
  output logic        bank_bist_write_en,
  output logic        bank_bist_read_en,

  input  logic [31:0] fifo_read_data,
  input  logic [31:0] bank_a_ram0_read_data,
  input  logic [31:0] bank_a_ram1_read_data,
  input  logic [31:0] bank_b_ram0_read_data,
  input  logic [31:0] bank_b_ram1_read_data
);

  // INPUT REGISTER
  logic       enable;
  logic       write;
  logic       read;
  logic [9:0] address;
  logic       value;
  logic       checkerboard;
  logic [3:0] byte_mask;
  logic       fifo_only;
  logic       clear;

  // The enable follows the top's register, which a reset clears, so it
  // falls on the first clock edge of a reset. The macros allow no access in
  // the cycle before BIST_EN changes, and by then the strobes below are
  // already cleared.
  always_ff @(posedge clk) begin
    enable <= mbist_en;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      read <= 1'b0;
      address <= '0;
      value <= 1'b0;
      checkerboard <= 1'b0;
      byte_mask <= '0;
      fifo_only <= 1'b0;
      clear <= 1'b0;
    end else begin
      write <= mbist_we;
      read <= mbist_re;
      address <= mbist_addr;
      value <= mbist_data;
      checkerboard <= mbist_checker;
      byte_mask <= mbist_mask;
      fifo_only <= mbist_fifo_only;
      clear <= mbist_clear;
    end
  end

  // MACRO PINS
  // A word of value d at address a is P(a) XOR d, with P(a) zero for the
  // solid background and 0x55555555 XOR (a[0] XOR a[1]) for the checkerboard.
  logic        fifo_active;
  logic        bank_active;
  logic [31:0] background;
  logic        row_flip;

  assign fifo_active = enable && !address[9];
  assign bank_active = enable && !fifo_only;
  assign row_flip = checkerboard && (address[0] ^ address[1]);
  assign background = ({32{checkerboard}} & 32'h5555_5555) ^ {32{row_flip}};

  assign bist_en = enable;
  assign bist_addr = address;
  assign bist_data = background ^ {32{value}};
  assign bist_mask = {{8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}};
  assign fifo_bist_write_en = fifo_active && write;
  assign fifo_bist_read_en = fifo_active && read;
  assign bank_bist_write_en = bank_active && write;
  assign bank_bist_read_en = bank_active && read;

  // EXPECTED WORD PIPELINE
  // Read data leaves the wrapper register two cycles after the read, so the
  // expected word and the macros that took the read follow it by two stages.
  logic [4:0]  check_first;
  logic [4:0]  check_second;
  logic [31:0] expected_first;
  logic [31:0] expected_second;
  logic [31:0] expected_now;

  assign expected_now = bist_data ^ ~bist_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first <= '0;
      check_second <= '0;
      expected_first <= '0;
      expected_second <= '0;
    end else begin
      check_first <= {{4{bank_bist_read_en}}, fifo_bist_read_en};
      check_second <= check_first;
      expected_first <= expected_now;
      expected_second <= expected_first;
    end
  end

  // COMPARE
  logic [4:0] mismatch;
  logic [4:0] mismatch_seen;

  assign mismatch[0] = |(fifo_read_data ^ expected_second);
  assign mismatch[1] = |(bank_a_ram0_read_data ^ expected_second);
  assign mismatch[2] = |(bank_a_ram1_read_data ^ expected_second);
  assign mismatch[3] = |(bank_b_ram0_read_data ^ expected_second);
  assign mismatch[4] = |(bank_b_ram1_read_data ^ expected_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_seen <= '0;
    end else begin
      mismatch_seen <= mismatch & check_second;
    end
  end

  // STICKY FAIL BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else if (clear) begin
      mbist_fail <= '0;
    end else begin
      mbist_fail <= mbist_fail | mismatch_seen;
    end
  end

endmodule
