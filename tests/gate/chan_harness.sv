// Partition netlist with its functional inputs held idle.
module gate_harness (
  input  logic        clk,
  input  logic        tck,       // unused at this level
  input  logic        rst_n,
  input  logic        trst_n,    // unused at this level
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [21:0] scan_in,
  output logic [21:0] scan_out
);

  logic        s_cell_tready;
  logic [31:0] smp_data;
  logic        smp_valid;
  logic        stat_ready;
  logic        stat_cell_error;
  logic [4:0]  mbist_fail;

  dorado_chan dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_cell_tdata      (8'd0),
    .s_cell_tvalid     (1'b0),
    .s_cell_tlast      (1'b0),
    .s_cell_tready     (s_cell_tready),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .cfg_constellation (2'd2),
    .cfg_guard         (2'd0),
    .cfg_hierarchy     (3'd0),
    .cfg_rate_hp       (3'd0),
    .cfg_rate_lp       (3'd0),
    .sync_run          (1'b0),
    .sync_tick         (1'b0),
    .sync_strobe       (1'b0),
    .sync_boundary     (1'b0),
    .sync_swap         (1'b0),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .stat_ready        (stat_ready),
    .stat_cell_error   (stat_cell_error),
    .mbist_en          (1'b0),
    .mbist_we          (1'b0),
    .mbist_re          (1'b0),
    .mbist_addr        (10'd0),
    .mbist_data        (1'b0),
    .mbist_checker     (1'b0),
    .mbist_mask        (4'd0),
    .mbist_fifo_only   (1'b0),
    .mbist_clear       (1'b0),
    .mbist_fail        (mbist_fail)
  );

  assign scan_out[21:4] = '0;

  // SDF
  initial begin
    string sdf;
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
    end
  end

  // CONTROL OUTPUTS
  task automatic note(input string name, input logic value, inout int unknown);
    if ($isunknown(value)) begin
      $display("XOUT %s", name);
      unknown++;
    end
  endtask

  task automatic check_controls(output int unknown);
    unknown = 0;
    note("s_cell_tready", s_cell_tready, unknown);
    note("smp_valid", smp_valid, unknown);
    note("stat_ready", stat_ready, unknown);
    note("stat_cell_error", stat_cell_error, unknown);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      note($sformatf("mbist_fail[%0d]", bit_index), mbist_fail[bit_index], unknown);
    end
  endtask

endmodule
