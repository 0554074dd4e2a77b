`timescale 1ns/1ps
// Holds both resets with the clocks running and checks after release that no control output is unknown.
module xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic [21:0] scan_out;
  int   unknown;

  gate_harness harness (
    .clk       (clk),
    .tck       (tck),
    .rst_n     (rst_n),
    .trst_n    (trst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (22'd0),
    .scan_out  (scan_out)
  );

  xprop_probe probe ();

  // 103 MHz core clock, 20 MHz TCK
  always #4.854 clk = ~clk;
  always #25 tck = ~tck;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #2;
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      harness.check_controls(unknown);
      if (unknown != 0) begin
        probe.dump_unknown();
        $display("XPROP FAIL: %0d control outputs unknown %0d cycles after reset", unknown, SETTLE_CYCLES + cycle);
        $finish;
      end
    end
    probe.dump_unknown();
    $display("XPROP PASS: control outputs known for %0d cycles from %0d cycles after reset", CHECK_CYCLES,
             SETTLE_CYCLES);
    $finish;
  end

endmodule
