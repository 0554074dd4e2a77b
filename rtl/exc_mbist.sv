// March C- memory BIST controller for the twenty macros of the four partitions.
module exc_mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_start,
  input  logic [3:0]  mbist_select,
  output logic        mbist_done,
  output logic [19:0] mbist_fail,

  output logic [3:0]  chan_mbist_en,
  output logic        chan_mbist_we,
  output logic        chan_mbist_re,
  output logic [9:0]  chan_mbist_addr,
  output logic        chan_mbist_data,
  output logic        chan_mbist_checker,
  output logic [3:0]  chan_mbist_mask,
  output logic        chan_mbist_fifo_only,
  output logic        chan_mbist_clear,
  input  logic [19:0] chan_mbist_fail
);

  localparam int DRAIN_CYCLES = 10;  // the last read reaches fail_collected after 7

  // The macros allow no access in the cycle before or after BIST_EN
  // changes, so SETUP and STOP hold the enable for one idle cycle.
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MARCH,
    BYTE_MASK,
    DRAIN,
    STOP,
    DONE
  } state_t;

  // REQUEST SYNCHRONIZERS
  logic       start_sync;
  logic [3:0] select_sync;

  cell_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_start),
    .q     (start_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_select
    cell_sync u_select_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (mbist_select[i]),
      .q     (select_sync[i])
    );
  end

  // START EDGE
  // The edge is taken one cycle after the synchronizer, so every select bit,
  // written in the same update as start, has settled when it is sampled.
  logic start_delayed;
  logic start_previous;
  logic start_rise;
  logic begin_test;
  logic abort_test;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      start_previous <= 1'b0;
    end else begin
      start_delayed <= start_sync;
      start_previous <= start_delayed;
    end
  end

  assign start_rise = start_delayed && !start_previous;

  // SEQUENCER
  state_t     state;
  logic [3:0] selected;
  logic       checkerboard;     // second background
  logic [2:0] element;          // March C- element 0 to 5
  logic       second_op;
  logic [9:0] address;
  logic       mask_half;        // byte-mask check with 1 and 0 exchanged
  logic [3:0] mask_step;
  logic [3:0] drain_count;

  logic       testing;
  logic       descending;
  logic       last_address;
  logic [2:0] next_element;

  assign testing = state == SETUP || state == MARCH || state == BYTE_MASK || state == DRAIN;
  assign begin_test = start_rise && (select_sync != 4'd0) && !testing;
  assign abort_test = !start_delayed && testing;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 10'd0 : address == 10'd1023;
  assign next_element = element + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      selected <= '0;
      checkerboard <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      mask_half <= 1'b0;
      mask_step <= '0;
      drain_count <= '0;
    end else if (abort_test) begin
      state <= STOP;
    end else if (begin_test) begin
      state <= SETUP;
      selected <= select_sync;
      checkerboard <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      mask_half <= 1'b0;
      mask_step <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        SETUP: begin
          state <= MARCH;
        end

        STOP: begin
          state <= IDLE;
        end

        MARCH: begin
          if (element != 3'd0 && element != 3'd5 && !second_op) begin
            second_op <= 1'b1;
          end else if (!last_address) begin
            second_op <= 1'b0;
            address <= descending ? address - 10'd1 : address + 10'd1;
          end else if (element != 3'd5) begin
            second_op <= 1'b0;
            element <= next_element;
            address <= (next_element == 3'd3 || next_element == 3'd4) ? 10'd1023 : 10'd0;
          end else if (!checkerboard) begin
            element <= '0;
            address <= '0;
            checkerboard <= 1'b1;
          end else begin
            address <= '0;
            state <= BYTE_MASK;
          end
        end

        BYTE_MASK: begin
          if (mask_step != 4'd8) begin
            mask_step <= mask_step + 4'd1;
          end else if (!mask_half) begin
            mask_step <= '0;
            mask_half <= 1'b1;
          end else begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= DONE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // OPERATION DECODE
  // March elements: 0 any(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 any(r0). A read of the byte-mask check carries every
  // byte written so far as its mask, because the collar expects the inverse
  // value in each byte whose mask bit is clear.
  logic       op_write;
  logic       op_read;
  logic       op_value;
  logic [3:0] op_mask;
  logic       march_write;
  logic       march_read;
  logic       march_value;
  logic       mask_write;
  logic       mask_read;
  logic       mask_value;
  logic [3:0] mask_bytes;

  assign march_write = element == 3'd0 || (element != 3'd5 && second_op);
  assign march_read = element == 3'd5 || (element != 3'd0 && !second_op);
  assign march_value = (element == 3'd0 || element == 3'd5) ? 1'b0 : (second_op ? element[0] : !element[0]);

  always_comb begin
    mask_write = 1'b1;
    mask_read = 1'b0;
    mask_value = !mask_half;
    mask_bytes = 4'b1111;
    case (mask_step)
      4'd0: mask_value = mask_half;
      4'd1: mask_bytes = 4'b0001;
      4'd3: mask_bytes = 4'b0010;
      4'd5: mask_bytes = 4'b0100;
      4'd7: mask_bytes = 4'b1000;
      4'd2: begin
        mask_write = 1'b0;
        mask_read = 1'b1;
        mask_bytes = 4'b0001;
      end
      4'd4: begin
        mask_write = 1'b0;
        mask_read = 1'b1;
        mask_bytes = 4'b0011;
      end
      4'd6: begin
        mask_write = 1'b0;
        mask_read = 1'b1;
        mask_bytes = 4'b0111;
      end
      default: begin
        mask_write = 1'b0;
        mask_read = 1'b1;
        mask_bytes = 4'b1111;
      end
    endcase
  end

  always_comb begin
    op_write = 1'b0;
    op_read = 1'b0;
    op_value = 1'b0;
    op_mask = 4'b1111;
    if (state == MARCH) begin
      op_write = march_write;
      op_read = march_read;
      op_value = march_value;
    end else if (state == BYTE_MASK) begin
      op_write = mask_write;
      op_read = mask_read;
      op_value = mask_value;
      op_mask = mask_bytes;
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_mbist_en <= '0;
      chan_mbist_we <= 1'b0;
      chan_mbist_re <= 1'b0;
      chan_mbist_addr <= '0;
      chan_mbist_data <= 1'b0;
      chan_mbist_checker <= 1'b0;
      chan_mbist_mask <= '0;
      chan_mbist_fifo_only <= 1'b0;
      chan_mbist_clear <= 1'b0;
    end else begin
      chan_mbist_en <= (testing || state == STOP) ? selected : 4'd0;
      chan_mbist_we <= op_write && !abort_test;
      chan_mbist_re <= op_read && !abort_test;
      chan_mbist_addr <= address;
      chan_mbist_data <= op_value;
      chan_mbist_checker <= checkerboard && state == MARCH;
      chan_mbist_mask <= op_mask;
      chan_mbist_fifo_only <= state == BYTE_MASK;
      chan_mbist_clear <= begin_test || abort_test;
    end
  end

  // RESULT
  // The fail bits are loaded once, as the test ends, so they are static
  // whenever done is read as 1 in another clock domain.
  logic [19:0] fail_collected;
  logic        finish;

  assign finish = state == DRAIN && drain_count == 4'(DRAIN_CYCLES - 1) && !abort_test;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_collected <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      fail_collected <= chan_mbist_fail;
      if (begin_test || abort_test) begin
        mbist_done <= 1'b0;
        mbist_fail <= '0;
      end else if (finish) begin
        mbist_done <= 1'b1;
        mbist_fail <= fail_collected;
      end
    end
  end

endmodule
