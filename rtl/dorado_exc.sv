// Four-channel DVB-T modulator and channel synthesizer with its test access.
module dorado_exc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        jtag_trst_n,

  output logic        s_axil_aclk,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic [7:0]  s_cell0_tdata,
  input  logic        s_cell0_tvalid,
  input  logic        s_cell0_tlast,
  output logic        s_cell0_tready,
  input  logic [7:0]  s_cell1_tdata,
  input  logic        s_cell1_tvalid,
  input  logic        s_cell1_tlast,
  output logic        s_cell1_tready,
  input  logic [7:0]  s_cell2_tdata,
  input  logic        s_cell2_tvalid,
  input  logic        s_cell2_tlast,
  output logic        s_cell2_tready,
  input  logic [7:0]  s_cell3_tdata,
  input  logic        s_cell3_tvalid,
  input  logic        s_cell3_tlast,
  output logic        s_cell3_tready,

  output logic [31:0] m_samp_tdata,
  output logic        m_samp_tvalid,

  input  logic [20:0] scan_in,
  output logic [20:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_axi;
  logic core_rst_n;
  logic axi_rst_n;

  exc_clocks u_clocks (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .core_rst_n  (core_rst_n),
    .axi_rst_n   (axi_rst_n),
    .s_axil_aclk (s_axil_aclk)
  );

  // REGISTER FILE
  logic [3:0]  ctrl_enable;
  logic [31:0] cfg_ch0;
  logic [31:0] cfg_ch1;
  logic [31:0] cfg_ch2;
  logic [31:0] cfg_ch3;
  logic [3:0]  underflow_event;
  logic [3:0]  cell_error_event;
  logic [3:0]  running;
  logic        mbist_done;
  logic [19:0] mbist_fail;

  exc_axil_regs u_regs (
    .clk              (clk_axi),
    .rst_n            (axi_rst_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .ctrl_enable      (ctrl_enable),
    .cfg_ch0          (cfg_ch0),
    .cfg_ch1          (cfg_ch1),
    .cfg_ch2          (cfg_ch2),
    .cfg_ch3          (cfg_ch3),
    .underflow_event  (underflow_event),
    .cell_error_event (cell_error_event),
    .running          (running),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // SCHEDULER
  logic            sync_tick;
  logic            sync_strobe;
  logic [3:0]      sync_run;
  logic [3:0]      sync_boundary;
  logic [3:0]      sync_swap;
  logic [3:0][1:0] cfg_constellation;
  logic [3:0][1:0] cfg_guard;
  logic [3:0][2:0] cfg_hierarchy;
  logic [3:0][2:0] cfg_rate_hp;
  logic [3:0][2:0] cfg_rate_lp;
  logic [3:0]      stat_ready;
  logic [3:0]      stat_cell_error;
  logic            sample_strobe;
  logic [3:0][2:0] slot;

  exc_sched u_sched (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .ctrl_enable       (ctrl_enable),
    .cfg_ch0           (cfg_ch0),
    .cfg_ch1           (cfg_ch1),
    .cfg_ch2           (cfg_ch2),
    .cfg_ch3           (cfg_ch3),
    .running           (running),
    .underflow_event   (underflow_event),
    .cell_error_event  (cell_error_event),
    .sync_tick         (sync_tick),
    .sync_strobe       (sync_strobe),
    .sync_run          (sync_run),
    .sync_boundary     (sync_boundary),
    .sync_swap         (sync_swap),
    .cfg_constellation (cfg_constellation),
    .cfg_guard         (cfg_guard),
    .cfg_hierarchy     (cfg_hierarchy),
    .cfg_rate_hp       (cfg_rate_hp),
    .cfg_rate_lp       (cfg_rate_lp),
    .stat_ready        (stat_ready),
    .stat_cell_error   (stat_cell_error),
    .sample_strobe     (sample_strobe),
    .slot              (slot)
  );

  // FILTER BANK
  logic [3:0][31:0] smp_data;
  logic [3:0]       smp_valid;

  exc_synth_fb u_fb (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .sample_strobe (sample_strobe),
    .active        (running),
    .slot          (slot),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .m_samp_tdata  (m_samp_tdata),
    .m_samp_tvalid (m_samp_tvalid)
  );

  // TAP AND MBIST
  logic        mbist_start;
  logic [3:0]  mbist_select;
  logic [3:0]  chan_mbist_en;
  logic        chan_mbist_we;
  logic        chan_mbist_re;
  logic [9:0]  chan_mbist_addr;
  logic        chan_mbist_data;
  logic        chan_mbist_checker;
  logic [3:0]  chan_mbist_mask;
  logic        chan_mbist_fifo_only;
  logic        chan_mbist_clear;
  logic [19:0] chan_mbist_fail;

  exc_tap u_tap (
    .jtag_tck     (jtag_tck),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tdo     (jtag_tdo),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .mbist_start  (mbist_start),
    .mbist_select (mbist_select),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  exc_mbist u_mbist (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .mbist_start          (mbist_start),
    .mbist_select         (mbist_select),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .chan_mbist_en        (chan_mbist_en),
    .chan_mbist_we        (chan_mbist_we),
    .chan_mbist_re        (chan_mbist_re),
    .chan_mbist_addr      (chan_mbist_addr),
    .chan_mbist_data      (chan_mbist_data),
    .chan_mbist_checker   (chan_mbist_checker),
    .chan_mbist_mask      (chan_mbist_mask),
    .chan_mbist_fifo_only (chan_mbist_fifo_only),
    .chan_mbist_clear     (chan_mbist_clear),
    .chan_mbist_fail      (chan_mbist_fail)
  );

  // CHANNEL PARTITIONS
  logic [3:0][3:0] chan_scan_out;

  dorado_chan u_chan0 (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .s_cell_tdata      (s_cell0_tdata),
    .s_cell_tvalid     (s_cell0_tvalid),
    .s_cell_tlast      (s_cell0_tlast),
    .s_cell_tready     (s_cell0_tready),
    .scan_in           (scan_in[3:0]),
    .scan_out          (chan_scan_out[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .cfg_constellation (cfg_constellation[0]),
    .cfg_guard         (cfg_guard[0]),
    .cfg_hierarchy     (cfg_hierarchy[0]),
    .cfg_rate_hp       (cfg_rate_hp[0]),
    .cfg_rate_lp       (cfg_rate_lp[0]),
    .sync_run          (sync_run[0]),
    .sync_tick         (sync_tick),
    .sync_strobe       (sync_strobe),
    .sync_boundary     (sync_boundary[0]),
    .sync_swap         (sync_swap[0]),
    .smp_data          (smp_data[0]),
    .smp_valid         (smp_valid[0]),
    .stat_ready        (stat_ready[0]),
    .stat_cell_error   (stat_cell_error[0]),
    .mbist_en          (chan_mbist_en[0]),
    .mbist_we          (chan_mbist_we),
    .mbist_re          (chan_mbist_re),
    .mbist_addr        (chan_mbist_addr),
    .mbist_data        (chan_mbist_data),
    .mbist_checker     (chan_mbist_checker),
    .mbist_mask        (chan_mbist_mask),
    .mbist_fifo_only   (chan_mbist_fifo_only),
    .mbist_clear       (chan_mbist_clear),
    .mbist_fail        (chan_mbist_fail[4:0])
  );

  dorado_chan u_chan1 (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .s_cell_tdata      (s_cell1_tdata),
    .s_cell_tvalid     (s_cell1_tvalid),
    .s_cell_tlast      (s_cell1_tlast),
    .s_cell_tready     (s_cell1_tready),
    .scan_in           (scan_in[7:4]),
    .scan_out          (chan_scan_out[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .cfg_constellation (cfg_constellation[1]),
    .cfg_guard         (cfg_guard[1]),
    .cfg_hierarchy     (cfg_hierarchy[1]),
    .cfg_rate_hp       (cfg_rate_hp[1]),
    .cfg_rate_lp       (cfg_rate_lp[1]),
    .sync_run          (sync_run[1]),
    .sync_tick         (sync_tick),
    .sync_strobe       (sync_strobe),
    .sync_boundary     (sync_boundary[1]),
    .sync_swap         (sync_swap[1]),
    .smp_data          (smp_data[1]),
    .smp_valid         (smp_valid[1]),
    .stat_ready        (stat_ready[1]),
    .stat_cell_error   (stat_cell_error[1]),
    .mbist_en          (chan_mbist_en[1]),
    .mbist_we          (chan_mbist_we),
    .mbist_re          (chan_mbist_re),
    .mbist_addr        (chan_mbist_addr),
    .mbist_data        (chan_mbist_data),
    .mbist_checker     (chan_mbist_checker),
    .mbist_mask        (chan_mbist_mask),
    .mbist_fifo_only   (chan_mbist_fifo_only),
    .mbist_clear       (chan_mbist_clear),
    .mbist_fail        (chan_mbist_fail[9:5])
  );

  dorado_chan u_chan2 (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .s_cell_tdata      (s_cell2_tdata),
    .s_cell_tvalid     (s_cell2_tvalid),
    .s_cell_tlast      (s_cell2_tlast),
    .s_cell_tready     (s_cell2_tready),
    .scan_in           (scan_in[11:8]),
    .scan_out          (chan_scan_out[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .cfg_constellation (cfg_constellation[2]),
    .cfg_guard         (cfg_guard[2]),
    .cfg_hierarchy     (cfg_hierarchy[2]),
    .cfg_rate_hp       (cfg_rate_hp[2]),
    .cfg_rate_lp       (cfg_rate_lp[2]),
    .sync_run          (sync_run[2]),
    .sync_tick         (sync_tick),
    .sync_strobe       (sync_strobe),
    .sync_boundary     (sync_boundary[2]),
    .sync_swap         (sync_swap[2]),
    .smp_data          (smp_data[2]),
    .smp_valid         (smp_valid[2]),
    .stat_ready        (stat_ready[2]),
    .stat_cell_error   (stat_cell_error[2]),
    .mbist_en          (chan_mbist_en[2]),
    .mbist_we          (chan_mbist_we),
    .mbist_re          (chan_mbist_re),
    .mbist_addr        (chan_mbist_addr),
    .mbist_data        (chan_mbist_data),
    .mbist_checker     (chan_mbist_checker),
    .mbist_mask        (chan_mbist_mask),
    .mbist_fifo_only   (chan_mbist_fifo_only),
    .mbist_clear       (chan_mbist_clear),
    .mbist_fail        (chan_mbist_fail[14:10])
  );

  dorado_chan u_chan3 (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .s_cell_tdata      (s_cell3_tdata),
    .s_cell_tvalid     (s_cell3_tvalid),
    .s_cell_tlast      (s_cell3_tlast),
    .s_cell_tready     (s_cell3_tready),
    .scan_in           (scan_in[15:12]),
    .scan_out          (chan_scan_out[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .cfg_constellation (cfg_constellation[3]),
    .cfg_guard         (cfg_guard[3]),
    .cfg_hierarchy     (cfg_hierarchy[3]),
    .cfg_rate_hp       (cfg_rate_hp[3]),
    .cfg_rate_lp       (cfg_rate_lp[3]),
    .sync_run          (sync_run[3]),
    .sync_tick         (sync_tick),
    .sync_strobe       (sync_strobe),
    .sync_boundary     (sync_boundary[3]),
    .sync_swap         (sync_swap[3]),
    .smp_data          (smp_data[3]),
    .smp_valid         (smp_valid[3]),
    .stat_ready        (stat_ready[3]),
    .stat_cell_error   (stat_cell_error[3]),
    .mbist_en          (chan_mbist_en[3]),
    .mbist_we          (chan_mbist_we),
    .mbist_re          (chan_mbist_re),
    .mbist_addr        (chan_mbist_addr),
    .mbist_data        (chan_mbist_data),
    .mbist_checker     (chan_mbist_checker),
    .mbist_mask        (chan_mbist_mask),
    .mbist_fifo_only   (chan_mbist_fifo_only),
    .mbist_clear       (chan_mbist_clear),
    .mbist_fail        (chan_mbist_fail[19:15])
  );

  // SCAN OUTPUTS
  // Each partition chain is gated with test_mode after the partition pin, so
  // that scan_out is constant in func and mbist. The top chains 16 to 20 are
  // stitched by the flow, and the RTL ties their outputs low.
  logic [4:0] unused_scan_in;

  assign unused_scan_in = scan_in[20:16];

  for (genvar n = 0; n < 4; n++) begin : g_scan_out
    assign scan_out[4 * n +: 4] = {4{test_mode}} & chan_scan_out[n];
  end

  assign scan_out[20:16] = '0;

endmodule
