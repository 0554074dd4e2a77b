// Core and AXI clocks with their synchronized resets.
module exc_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_core,
  output logic clk_axi,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic s_axil_aclk
);

  assign clk_core = clk;

  // CORE RESET
  cell_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // DIVIDER
  // Held by the synchronized core reset, never by the raw reset, so the
  // first AXI clock edge after reset is a full one and the clock stops low.
  logic clk_half;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clk_half <= 1'b0;
    end else begin
      clk_half <= !clk_half;
    end
  end

  // AXI CLOCK
  // The divided clock is defined on the mux output rather than on the
  // divider flop. Test mode selects the core clock so that every scanned
  // register shifts on one clock.
  cell_clock_mux u_axi_clock_mux (
    .clk0    (clk_half),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_axi)
  );

  cell_clock_buffer u_axi_clock_forward (
    .clk     (clk_axi),
    .clk_out (s_axil_aclk)
  );

  // AXI RESET
  cell_reset_sync u_axi_reset_sync (
    .clk        (clk_axi),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_rst_n)
  );

endmodule
