// Two-port 512x32 SRAM with port A for masked writes and port B for reads.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        bist_en,
  input  logic        bist_write_en,
  input  logic        bist_read_en,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic [31:0] bist_mask
);

  logic [31:0] macro_dout;
  logic [31:0] unused_a_dout;

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_en),
    .A_WEN       (write_en),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_write_en),
    .A_BIST_WEN  (bist_write_en),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask),
    .B_CLK       (clk),
    .B_MEN       (read_en),
    .B_WEN       (1'b0),
    .B_REN       (read_en),
    .B_ADDR      (read_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_read_en),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read_en),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // READ REGISTER
  // Placed at the pin row with no logic in front, because clock to data is
  // up to 7.7 ns at the slow corner. It has no reset since the agreed port
  // list carries none and it only follows the macro output.
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  // COLLISION CHECKS
  // The macro returns the old word when one port writes the word that the
  // other reads in the same cycle. BIST drives one address to both ports.
  always @(posedge clk) begin
    if (write_en && read_en) begin
      assert (write_addr != read_addr)
        else $error("sram_2p_512x32: write and read of word %0d in one cycle", write_addr);
    end
    if (bist_en && bist_write_en) begin
      assert (!bist_read_en)
        else $error("sram_2p_512x32: BIST write and read of word %0d in one cycle", bist_addr);
    end
  end

endmodule
