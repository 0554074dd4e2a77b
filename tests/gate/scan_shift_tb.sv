`timescale 1ns/1ps
// Shifts a pseudo-random stream through every scan chain at once and measures each chain's length.
module scan_shift_tb;

  localparam int CHAINS = 22;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 4096;

  logic        clk = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;

  int          chain_count;
  int          cycles;
  int          failures;
  int          expected [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  logic        received [CHAINS][MAX_CYCLES];
  logic [31:0] state = 32'h2545_f491;

  gate_harness harness (
    .clk       (clk),
    .tck       (1'b0),
    .rst_n     (1'b1),
    .trst_n    (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 25 MHz shift clock
  always #20 clk = ~clk;

  // xorshift32, one draw per chain and cycle
  function automatic logic next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // The first shift of the sent stream that the chain's output follows exactly
  function automatic int measure(int chain);
    int mismatches;
    for (int delay = 0; delay <= cycles - MARGIN; delay++) begin
      mismatches = 0;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        mismatches += received[chain][cycle] !== sent[chain][cycle - delay];
      end
      if (mismatches == 0) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string lengths;
    int longest;
    int measured;

    if (!$value$plusargs("lengths=%s", lengths) || !$value$plusargs("chains=%d", chain_count)) begin
      $fatal(1, "scan_shift_tb needs +lengths=FILE and +chains=N");
    end
    $readmemh(lengths, expected, 0, chain_count - 1);
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end

    // SHIFT
    // Outputs are read and inputs changed 10 ns before each rising edge, while the end latches are open.
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < chain_count; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit();
        scan_in[chain] = sent[chain][cycle];
      end
      #40;
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      measured = measure(chain);
      if (measured == expected[chain]) begin
        $display("chain %0d: %0d flops traced, %0d cycles measured", chain, expected[chain], measured);
      end else if (measured < 0) begin
        $display("chain %0d: %0d flops traced, scan_out follows scan_in at no delay, FAIL", chain, expected[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops traced, %0d cycles measured, FAIL", chain, expected[chain], measured);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", chain_count);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, chain_count);
    end
    $finish;
  end

endmodule
