// Stand-in for the hardened partition whose four chains are three flops long each.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
module dorado_chan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  s_cell_tdata,
  input  logic        s_cell_tvalid,
  input  logic        s_cell_tlast,
  output logic        s_cell_tready,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  cfg_constellation,
  input  logic [1:0]  cfg_guard,
  input  logic [2:0]  cfg_hierarchy,
  input  logic [2:0]  cfg_rate_hp,
  input  logic [2:0]  cfg_rate_lp,
  input  logic        sync_run,
  input  logic        sync_tick,
  input  logic        sync_strobe,
  input  logic        sync_boundary,
  input  logic        sync_swap,
  output logic [31:0] smp_data,
  output logic        smp_valid,
  output logic        stat_ready,
  output logic        stat_cell_error,
  input  logic        mbist_en,
  input  logic        mbist_we,
  input  logic        mbist_re,
  input  logic [9:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_checker,
  input  logic [3:0]  mbist_mask,
  input  logic        mbist_fifo_only,
  input  logic        mbist_clear,
  output logic [4:0]  mbist_fail
);

  logic [3:0] first;
  logic [3:0] second;
  logic [3:0] third;

  // Ignores scan_en, so only shift runs can use it.
  always_ff @(posedge clk) begin
    first <= scan_in;
    second <= first;
    third <= second;
  end

  // Lockup latch at the chain ends, as in the partition
  always_latch begin
    if (!clk) begin
      scan_out = third;
    end
  end

  assign s_cell_tready = 1'b0;
  assign smp_data = '0;
  assign smp_valid = 1'b0;
  assign stat_ready = 1'b0;
  assign stat_cell_error = 1'b0;
  assign mbist_fail = '0;

endmodule
