// One bank set of two 1024x32 macros, shared by the mapper and IFFT or by the playout.
module chan_bank_set (
  input  logic        clk,
  input  logic        compute_role,        // 1: mapper and IFFT, 0: playout

  input  logic        bin_write_en,
  input  logic [10:0] bin_addr,
  input  logic [31:0] bin_data,

  input  logic        fft_ram0_read_en,
  input  logic [9:0]  fft_ram0_read_addr,
  input  logic        fft_ram0_write_en,
  input  logic [9:0]  fft_ram0_write_addr,
  input  logic [31:0] fft_ram0_write_data,
  input  logic        fft_ram1_read_en,
  input  logic [9:0]  fft_ram1_read_addr,
  input  logic        fft_ram1_write_en,
  input  logic [9:0]  fft_ram1_write_addr,
  input  logic [31:0] fft_ram1_write_data,

  input  logic        play_read_en,
  input  logic [10:0] play_read_addr,

  output logic [31:0] ram0_read_data,
  output logic [31:0] ram1_read_data,

  input  logic        bist_en,
  input  logic        bist_write_en,
  input  logic        bist_read_en,
  input  logic [9:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic [31:0] bist_mask
);

  // MACRO SELECT
  // Address i sits in macro (parity of i) at word i >> 1.
  logic bin_parity;
  logic play_parity;

  assign bin_parity = ^bin_addr;
  assign play_parity = ^play_read_addr;

  // PORT A, MAPPER OR IFFT
  // The mapper and the IFFT never write in the same cycle, so the IFFT
  // write enable alone picks the source.
  logic        ram0_write_en;
  logic [9:0]  ram0_write_addr;
  logic [31:0] ram0_write_data;
  logic        ram1_write_en;
  logic [9:0]  ram1_write_addr;
  logic [31:0] ram1_write_data;

  assign ram0_write_en = compute_role && (fft_ram0_write_en || (bin_write_en && !bin_parity));
  assign ram0_write_addr = fft_ram0_write_en ? fft_ram0_write_addr : bin_addr[10:1];
  assign ram0_write_data = fft_ram0_write_en ? fft_ram0_write_data : bin_data;
  assign ram1_write_en = compute_role && (fft_ram1_write_en || (bin_write_en && bin_parity));
  assign ram1_write_addr = fft_ram1_write_en ? fft_ram1_write_addr : bin_addr[10:1];
  assign ram1_write_data = fft_ram1_write_en ? fft_ram1_write_data : bin_data;

  // PORT B, IFFT OR PLAYOUT
  logic       ram0_read_en;
  logic [9:0] ram0_read_addr;
  logic       ram1_read_en;
  logic [9:0] ram1_read_addr;

  assign ram0_read_en = compute_role ? fft_ram0_read_en : (play_read_en && !play_parity);
  assign ram0_read_addr = compute_role ? fft_ram0_read_addr : play_read_addr[10:1];
  assign ram1_read_en = compute_role ? fft_ram1_read_en : (play_read_en && play_parity);
  assign ram1_read_addr = compute_role ? fft_ram1_read_addr : play_read_addr[10:1];

  // MACROS
  sram_2p_1024x32 u_ram0 (
    .clk           (clk),
    .write_en      (ram0_write_en),
    .write_addr    (ram0_write_addr),
    .write_data    (ram0_write_data),
    .read_en       (ram0_read_en),
    .read_addr     (ram0_read_addr),
    .read_data     (ram0_read_data),
    .bist_en       (bist_en),
    .bist_write_en (bist_write_en),
    .bist_read_en  (bist_read_en),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_mask     (bist_mask)
  );

  sram_2p_1024x32 u_ram1 (
    .clk           (clk),
    .write_en      (ram1_write_en),
    .write_addr    (ram1_write_addr),
    .write_data    (ram1_write_data),
    .read_en       (ram1_read_en),
    .read_addr     (ram1_read_addr),
    .read_data     (ram1_read_data),
    .bist_en       (bist_en),
    .bist_write_en (bist_write_en),
    .bist_read_en  (bist_read_en),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_mask     (bist_mask)
  );

endmodule
