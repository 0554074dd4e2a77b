// Plays the symbol in the play bank set, cyclic prefix first, one sample per tick.
module chan_playout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [1:0]  cfg_guard,
  input  logic        tick,
  input  logic        boundary,            // with a tick
  input  logic        symbol_start,        // with a boundary, the play set holds a new symbol

  output logic        play_read_en,
  output logic [10:0] play_read_addr,
  input  logic [31:0] ram0_read_data,
  input  logic [31:0] ram1_read_data,

  output logic [31:0] play_sample,
  output logic        play_valid
);

  // SAMPLE POSITION
  // Position s counts the ticks from the boundary. Sample s is x[(s - G) mod 2048],
  // which puts the last G samples first, and x[n] sits at address bitreverse(n).
  logic [11:0] guard_length;
  logic [11:0] last_position;
  logic        playing;
  logic [11:0] next_position;
  logic        playing_now;
  logic [11:0] position_now;
  logic [10:0] sample_index;
  logic [10:0] sample_address;

  assign guard_length = 12'd64 << cfg_guard;
  assign last_position = 12'd2047 + guard_length;
  assign playing_now = boundary ? symbol_start : playing;
  assign position_now = boundary ? 12'd0 : next_position;
  assign sample_index = position_now[10:0] - guard_length[10:0];

  for (genvar b = 0; b < 11; b++) begin : g_reverse
    assign sample_address[b] = sample_index[10 - b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      playing <= 1'b0;
      next_position <= 12'd0;
    end else if (!run) begin
      playing <= 1'b0;
    end else if (tick) begin
      playing <= playing_now && (position_now != last_position);
      next_position <= position_now + 12'd1;
    end
  end

  // BANK READ
  // The read is issued in the cycle after the tick and its data arrives two
  // cycles later. The tick and play flags follow it down to the output.
  logic [2:0] tick_pipe;
  logic [2:0] read_pipe;
  logic [2:0] parity_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_read_en <= 1'b0;
      play_read_addr <= 11'd0;
      tick_pipe <= 3'd0;
      read_pipe <= 3'd0;
      parity_pipe <= 3'd0;
    end else if (!run) begin
      play_read_en <= 1'b0;
      tick_pipe <= 3'd0;
      read_pipe <= 3'd0;
    end else begin
      play_read_en <= tick && playing_now;
      play_read_addr <= sample_address;
      tick_pipe <= {tick_pipe[1:0], tick};
      read_pipe <= {read_pipe[1:0], tick && playing_now};
      parity_pipe <= {parity_pipe[1:0], ^sample_address};
    end
  end

  // SAMPLE OUTPUT
  // play_valid follows every tick by four cycles, with zero when nothing plays.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_sample <= 32'd0;
      play_valid <= 1'b0;
    end else begin
      play_valid <= run && tick_pipe[2];
      if (!read_pipe[2]) begin
        play_sample <= 32'd0;
      end else if (parity_pipe[2]) begin
        play_sample <= ram1_read_data;
      end else begin
        play_sample <= ram0_read_data;
      end
    end
  end

endmodule
