// Reset synchronizer with asynchronous assertion and two-flop release.
module cell_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan bypass
  // In test mode the tester drives every register reset from rst_n directly.
  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
