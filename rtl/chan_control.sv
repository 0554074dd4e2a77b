// Channel sequencing: start, latched settings, bank roles and the mapper and IFFT starts.
module chan_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] cfg_constellation,
  input  logic [1:0] cfg_guard,
  input  logic [2:0] cfg_hierarchy,
  input  logic [2:0] cfg_rate_hp,
  input  logic [2:0] cfg_rate_lp,
  input  logic       sync_run,
  input  logic       sync_tick,
  input  logic       sync_strobe,
  input  logic       sync_boundary,
  input  logic       sync_swap,

  input  logic       symbol_ready,
  input  logic       map_done,
  input  logic       fft_done,

  output logic       run,
  output logic       start,
  output logic [1:0] latched_constellation,
  output logic [1:0] latched_guard,
  output logic [2:0] latched_hierarchy,
  output logic [2:0] latched_rate_hp,
  output logic [2:0] latched_rate_lp,
  output logic       tick,
  output logic       strobe,
  output logic       boundary,
  output logic       symbol_start,
  output logic       map_start,
  output logic       fft_start,
  output logic       bank_b_compute,
  output logic       stat_ready
);

  // INPUT REGISTERS
  logic [1:0] cfg_constellation_q;
  logic [1:0] cfg_guard_q;
  logic [2:0] cfg_hierarchy_q;
  logic [2:0] cfg_rate_hp_q;
  logic [2:0] cfg_rate_lp_q;
  logic       swap;
  logic       run_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_constellation_q <= 2'd0;
      cfg_guard_q <= 2'd0;
      cfg_hierarchy_q <= 3'd0;
      cfg_rate_hp_q <= 3'd0;
      cfg_rate_lp_q <= 3'd0;
      run <= 1'b0;
      tick <= 1'b0;
      strobe <= 1'b0;
      boundary <= 1'b0;
      swap <= 1'b0;
      run_before <= 1'b0;
    end else begin
      cfg_constellation_q <= cfg_constellation;
      cfg_guard_q <= cfg_guard;
      cfg_hierarchy_q <= cfg_hierarchy;
      cfg_rate_hp_q <= cfg_rate_hp;
      cfg_rate_lp_q <= cfg_rate_lp;
      run <= sync_run;
      tick <= sync_tick;
      strobe <= sync_strobe;
      boundary <= sync_boundary;
      swap <= sync_swap;
      run_before <= run;
    end
  end

  // START AND SETTINGS
  // The latched settings change at the end of the start cycle and hold
  // for the whole run.
  assign start = run && !run_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_constellation <= 2'd0;
      latched_guard <= 2'd0;
      latched_hierarchy <= 3'd0;
      latched_rate_hp <= 3'd0;
      latched_rate_lp <= 3'd0;
    end else if (start) begin
      latched_constellation <= cfg_constellation_q;
      latched_guard <= cfg_guard_q;
      latched_hierarchy <= cfg_hierarchy_q;
      latched_rate_hp <= cfg_rate_hp_q;
      latched_rate_lp <= cfg_rate_lp_q;
    end
  end

  // COMPUTE SET SEQUENCE
  // The compute set is free, mapping, transforming or ready (stat_ready).
  // A swap is taken only for a ready set, so a late swap request plays
  // zeros instead of a half-computed symbol.
  logic mapping;
  logic transforming;
  logic take_symbol;

  assign take_symbol = !mapping && !transforming && !stat_ready && symbol_ready;
  assign symbol_start = run && tick && boundary && swap && stat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapping <= 1'b0;
      transforming <= 1'b0;
      stat_ready <= 1'b0;
      map_start <= 1'b0;
      fft_start <= 1'b0;
    end else if (!run) begin
      mapping <= 1'b0;
      transforming <= 1'b0;
      stat_ready <= 1'b0;
      map_start <= 1'b0;
      fft_start <= 1'b0;
    end else begin
      map_start <= take_symbol;
      fft_start <= mapping && map_done;
      if (take_symbol) begin
        mapping <= 1'b1;
      end
      if (mapping && map_done) begin
        mapping <= 1'b0;
        transforming <= 1'b1;
      end
      if (transforming && fft_done) begin
        transforming <= 1'b0;
        stat_ready <= 1'b1;
      end
      if (symbol_start) begin
        stat_ready <= 1'b0;
      end
    end
  end

  // BANK ROLES
  // Bank set A computes first after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_b_compute <= 1'b0;
    end else if (symbol_start) begin
      bank_b_compute <= !bank_b_compute;
    end
  end

endmodule
