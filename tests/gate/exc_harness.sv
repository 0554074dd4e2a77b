// Top netlist with its functional inputs held idle and the TAP left in reset state.
module gate_harness (
  input  logic        clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [21:0] scan_in,
  output logic [21:0] scan_out
);

  logic        jtag_tdo;
  logic        s_axil_aclk;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [3:0]  s_cell_tready;
  logic [31:0] m_samp_tdata;
  logic        m_samp_tvalid;

  dorado_exc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .jtag_tck       (tck),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'b0),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (trst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_cell0_tdata  (8'd0),
    .s_cell0_tvalid (1'b0),
    .s_cell0_tlast  (1'b0),
    .s_cell0_tready (s_cell_tready[0]),
    .s_cell1_tdata  (8'd0),
    .s_cell1_tvalid (1'b0),
    .s_cell1_tlast  (1'b0),
    .s_cell1_tready (s_cell_tready[1]),
    .s_cell2_tdata  (8'd0),
    .s_cell2_tvalid (1'b0),
    .s_cell2_tlast  (1'b0),
    .s_cell2_tready (s_cell_tready[2]),
    .s_cell3_tdata  (8'd0),
    .s_cell3_tvalid (1'b0),
    .s_cell3_tlast  (1'b0),
    .s_cell3_tready (s_cell_tready[3]),
    .m_samp_tdata   (m_samp_tdata),
    .m_samp_tvalid  (m_samp_tvalid),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // SDF
  // The partition netlist is annotated once for each of its four instances.
  initial begin
    string sdf;
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
    end
    if ($value$plusargs("partition_sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut.u_chan0);
      $sdf_annotate(sdf, dut.u_chan1);
      $sdf_annotate(sdf, dut.u_chan2);
      $sdf_annotate(sdf, dut.u_chan3);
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
    for (int channel = 0; channel < 4; channel++) begin
      note($sformatf("s_cell%0d_tready", channel), s_cell_tready[channel], unknown);
    end
    note("s_axil_awready", s_axil_awready, unknown);
    note("s_axil_wready", s_axil_wready, unknown);
    note("s_axil_arready", s_axil_arready, unknown);
    note("s_axil_bvalid", s_axil_bvalid, unknown);
    note("s_axil_rvalid", s_axil_rvalid, unknown);
    note("m_samp_tvalid", m_samp_tvalid, unknown);
    note("jtag_tdo", jtag_tdo, unknown);
    note("s_axil_aclk", s_axil_aclk, unknown);
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      note($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index], unknown);
    end
  endtask

endmodule
