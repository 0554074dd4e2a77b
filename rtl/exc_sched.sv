// Sample clock strobes, channel starts and symbol boundaries for the four partitions.
module exc_sched (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      ctrl_enable,
  input  logic [31:0]     cfg_ch0,
  input  logic [31:0]     cfg_ch1,
  input  logic [31:0]     cfg_ch2,
  input  logic [31:0]     cfg_ch3,
  output logic [3:0]      running,
  output logic [3:0]      underflow_event,
  output logic [3:0]      cell_error_event,

  output logic            sync_tick,
  output logic            sync_strobe,
  output logic [3:0]      sync_run,
  output logic [3:0]      sync_boundary,
  output logic [3:0]      sync_swap,
  output logic [3:0][1:0] cfg_constellation,
  output logic [3:0][1:0] cfg_guard,
  output logic [3:0][2:0] cfg_hierarchy,
  output logic [3:0][2:0] cfg_rate_hp,
  output logic [3:0][2:0] cfg_rate_lp,
  input  logic [3:0]      stat_ready,
  input  logic [3:0]      stat_cell_error,

  output logic            sample_strobe,
  output logic [3:0][2:0] slot
);

  localparam int FRAME_STROBES = 336;   // 16 MS/s strobes between start boundaries

  // SAMPLE CLOCK ACCUMULATORS
  // Every accumulator starts at its zero phase after reset, and each
  // strobe falls in the cycle where its phase is below the step.
  logic [6:0] phase_48;      // 48 c mod 103
  logic [1:0] third;
  logic [9:0] phase_64;      // 64 c mod 721
  logic [8:0] frame_count;
  logic       strobe_48;
  logic       strobe_16;
  logic       tick;
  logic       frame_boundary;

  assign strobe_48 = phase_48 < 7'd48;
  assign strobe_16 = strobe_48 && third == 2'd0;
  assign tick = phase_64 < 10'd64;
  assign frame_boundary = strobe_16 && frame_count == 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_48 <= '0;
      third <= '0;
      phase_64 <= '0;
      frame_count <= '0;
    end else begin
      phase_48 <= phase_48 >= 7'd55 ? phase_48 - 7'd55 : phase_48 + 7'd48;
      phase_64 <= phase_64 >= 10'd657 ? phase_64 - 10'd657 : phase_64 + 10'd64;
      if (strobe_48) begin
        third <= third == 2'd2 ? 2'd0 : third + 2'd1;
      end
      if (strobe_16) begin
        frame_count <= frame_count == 9'(FRAME_STROBES - 1) ? 9'd0 : frame_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_tick <= 1'b0;
      sync_strobe <= 1'b0;
      sample_strobe <= 1'b0;
    end else begin
      sync_tick <= tick;
      sync_strobe <= strobe_16;
      sample_strobe <= strobe_48;
    end
  end

  // PARTITION STATUS
  logic [3:0] ready_seen;
  logic [3:0] cell_error_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      cell_error_seen <= '0;
    end else begin
      ready_seen <= stat_ready;
      cell_error_seen <= stat_cell_error;
    end
  end

  // CHANNELS
  logic [3:0][31:0] cfg_word;

  assign cfg_word = {cfg_ch3, cfg_ch2, cfg_ch1, cfg_ch0};

  for (genvar n = 0; n < 4; n++) begin : g_channel
    logic        start_now;
    logic        keep;
    logic [11:0] symbol_ticks;
    logic [11:0] period;
    logic        at_boundary;
    logic        underflow_now;
    logic        underflow_first;
    logic        cell_error_first;

    assign start_now = frame_boundary && ctrl_enable[n] && !running[n];
    assign keep = running[n] && ctrl_enable[n];
    assign period = 12'd2048 + (12'd64 << cfg_guard[n]);
    assign at_boundary = keep && tick && symbol_ticks == period;
    assign underflow_now = at_boundary && !ready_seen[n];

    // Start latch
    // The partition latches the same copy two cycles later, so a CFG write
    // that lands during a start can never split the two.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_constellation[n] <= '0;
        cfg_guard[n] <= '0;
        cfg_hierarchy[n] <= '0;
        cfg_rate_hp[n] <= '0;
        cfg_rate_lp[n] <= '0;
        slot[n] <= '0;
      end else if (start_now) begin
        cfg_constellation[n] <= cfg_word[n][1:0];
        cfg_guard[n] <= cfg_word[n][3:2];
        cfg_hierarchy[n] <= cfg_word[n][6:4];
        cfg_rate_hp[n] <= cfg_word[n][9:7];
        cfg_rate_lp[n] <= cfg_word[n][12:10];
        slot[n] <= cfg_word[n][18:16];
      end
    end

    // Symbol boundaries
    // The start cycle carries tick 0, so the count restarts at 1 and the
    // boundary falls on the tick where the count equals the period.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running[n] <= 1'b0;
        symbol_ticks <= '0;
        sync_boundary[n] <= 1'b0;
        sync_swap[n] <= 1'b0;
      end else begin
        running[n] <= start_now || keep;
        if (start_now || at_boundary) begin
          symbol_ticks <= 12'd1;
        end else if (keep && tick) begin
          symbol_ticks <= symbol_ticks + 12'd1;
        end
        sync_boundary[n] <= at_boundary;
        sync_swap[n] <= at_boundary && ready_seen[n];
      end
    end

    // Status events
    // Each event is held for two core cycles so that exactly one AXI clock
    // edge samples it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        underflow_first <= 1'b0;
        cell_error_first <= 1'b0;
        underflow_event[n] <= 1'b0;
        cell_error_event[n] <= 1'b0;
      end else begin
        underflow_first <= underflow_now;
        cell_error_first <= cell_error_seen[n];
        underflow_event[n] <= underflow_now || underflow_first;
        cell_error_event[n] <= cell_error_seen[n] || cell_error_first;
      end
    end
  end

  assign sync_run = running;

endmodule
