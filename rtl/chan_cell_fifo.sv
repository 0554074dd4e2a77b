// Cell FIFO that stores the AXI4-Stream cells of a symbol in interleaver order.

module chan_cell_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  // CELL STREAM
  input  logic [7:0]  s_cell_tdata,
  input  logic        s_cell_tvalid,
  input  logic        s_cell_tlast,
  output logic        s_cell_tready,
  output logic        stat_cell_error,

  // RAM PORT A
  output logic        write_en,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data,
  output logic [31:0] write_mask,

  // RAM PORT B
  output logic        read_en,
  output logic [8:0]  read_addr,
  input  logic [31:0] read_data,

  // MAPPER SIDE
  output logic        symbol_ready,
  input  logic        cell_read_en,
  input  logic [10:0] cell_position,
  output logic [5:0]  cell_data,       // four cycles after cell_read_en
  input  logic        symbol_release
);

  localparam logic [10:0] LAST_CELL = 11'd1511;
  localparam logic [8:0]  SYMBOL_WORDS = 9'd378;
  localparam logic [9:0]  SPARE_WORDS = 10'd134;  // 512 - 378

  logic [7:0]  input_data;
  logic        input_valid;
  logic        input_last;
  logic        ready_delay;   // tready of the cycle the input register sampled
  logic        take;

  logic        write_parity;   // 0 for an even symbol
  logic [8:0]  write_base;
  logic [10:0] write_count;    // q of the next cell
  logic        discarding;
  logic [1:0]  stored_symbols; // complete and not yet released
  logic [10:0] scatter_position;
  logic [10:0] write_position;
  logic        store;
  logic        commit;
  logic        drop;
  logic        symbol_end;
  logic [3:0]  byte_enable;
  logic [7:0]  byte_data;

  logic        read_parity;
  logic [8:0]  read_base;
  logic [8:0]  read_word;      // word of the even symbol now being read
  logic [1:0]  byte_delay_1;
  logic [1:0]  byte_delay_2;
  logic [1:0]  byte_delay_3;
  logic [7:0]  selected_byte;
  logic [1:0]  unused_cell_bits;  // y6 and y7 are stored but never mapped

  logic [10:0] lookahead_count;
  logic [9:0]  odd_limit;
  logic        room_even;
  logic        room_odd;
  logic        room;

  // INPUT REGISTER
  // The stream pins go straight into flops. The transfer is decided one
  // cycle later from the tready copy of the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data  <= '0;
      input_valid <= 1'b0;
      input_last  <= 1'b0;
      ready_delay <= 1'b0;
    end else begin
      input_data  <= s_cell_tdata;
      input_valid <= s_cell_tvalid;
      input_last  <= s_cell_tlast;
      ready_delay <= s_cell_tready;
    end
  end

  assign take = input_valid && ready_delay && run;

  // SCATTER ADDRESS FOR EVEN SYMBOLS
  chan_interleaver u_scatter (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (!run || symbol_end),
    .advance (store && !write_parity),
    .address (scatter_position)
  );

  // SYMBOL BOUNDARIES
  // A cell stored at q = 1511 must carry tlast, and tlast may come on no
  // other cell. Both faults drop the symbol and keep its parity.
  assign store = take && !discarding;
  assign commit = store && input_last && (write_count == LAST_CELL);
  assign drop = store && (input_last != (write_count == LAST_CELL));
  assign symbol_end = commit || drop;
  assign write_position = write_parity ? write_count : scatter_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_parity    <= 1'b0;
      write_base      <= '0;
      write_count     <= '0;
      discarding      <= 1'b0;
      stat_cell_error <= 1'b0;
    end else if (!run) begin
      write_parity    <= 1'b0;
      write_base      <= '0;
      write_count     <= '0;
      discarding      <= 1'b0;
      stat_cell_error <= 1'b0;
    end else begin
      stat_cell_error <= drop;
      if (commit) begin
        write_parity <= !write_parity;
        write_base   <= write_base + SYMBOL_WORDS;
        write_count  <= '0;
      end else if (drop) begin
        write_count <= '0;
        discarding  <= !input_last;
      end else if (store) begin
        write_count <= write_count + 11'd1;
      end else if (take && input_last) begin
        discarding <= 1'b0;
      end
    end
  end

  // PORT A
  // Every cell is a byte write under its mask, so odd and even symbols take
  // the same path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en    <= 1'b0;
      write_addr  <= '0;
      byte_data   <= '0;
      byte_enable <= '0;
    end else begin
      write_en    <= store;
      write_addr  <= write_base + write_position[10:2];
      byte_data   <= input_data;
      byte_enable <= 4'b0001 << write_position[1:0];
    end
  end

  assign write_data = {4{byte_data}};
  assign write_mask = {{8{byte_enable[3]}}, {8{byte_enable[2]}}, {8{byte_enable[1]}}, {8{byte_enable[0]}}};

  // STORED SYMBOLS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_symbols <= '0;
      read_parity    <= 1'b0;
      read_base      <= '0;
      read_word      <= '0;
      symbol_ready   <= 1'b0;
    end else if (!run) begin
      stored_symbols <= '0;
      read_parity    <= 1'b0;
      read_base      <= '0;
      read_word      <= '0;
      symbol_ready   <= 1'b0;
    end else begin
      symbol_ready <= (stored_symbols != 2'd0);
      if (commit && !symbol_release)
        stored_symbols <= stored_symbols + 2'd1;
      else if (symbol_release && !commit)
        stored_symbols <= stored_symbols - 2'd1;
      if (symbol_release) begin
        read_parity <= !read_parity;
        read_base   <= read_base + SYMBOL_WORDS;
        read_word   <= '0;
      end else if (cell_read_en && !read_parity) begin
        read_word <= cell_position[10:2];
      end
    end
  end

  // ROOM
  // The input and tready are both registers, so the cell that the next
  // tready admits comes after the one in the input register and after one
  // that the present tready may be admitting. Room is judged for that cell.
  // An even symbol scatters over its whole region and needs every earlier
  // symbol released. An odd one trails the in-order read of the even symbol
  // before it and stays below the word being read.
  assign lookahead_count = write_count + {10'd0, take} + {10'd0, s_cell_tready};
  assign odd_limit = SPARE_WORDS + {1'b0, read_word};
  assign room_even = (stored_symbols == 2'd0);
  assign room_odd = room_even || ({1'b0, lookahead_count[10:2]} < odd_limit);

  always_comb begin
    if (discarding)
      room = write_parity || room_even;
    else if (lookahead_count > LAST_CELL)
      room = 1'b0;
    else if (write_parity)
      room = room_odd;
    else
      room = room_even;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s_cell_tready <= 1'b0;
    else
      s_cell_tready <= run && room;
  end

  // PORT B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en      <= 1'b0;
      read_addr    <= '0;
      byte_delay_1 <= '0;
      byte_delay_2 <= '0;
      byte_delay_3 <= '0;
      cell_data    <= '0;
    end else begin
      read_en      <= cell_read_en;
      read_addr    <= read_base + cell_position[10:2];
      byte_delay_1 <= cell_position[1:0];
      byte_delay_2 <= byte_delay_1;
      byte_delay_3 <= byte_delay_2;
      cell_data    <= selected_byte[5:0];
    end
  end

  assign unused_cell_bits = selected_byte[7:6];

  always_comb begin
    case (byte_delay_3)
      2'd0: selected_byte = read_data[7:0];
      2'd1: selected_byte = read_data[15:8];
      2'd2: selected_byte = read_data[23:16];
      default: selected_byte = read_data[31:24];
    endcase
  end

  // CHECKS
  // An odd cell never lands on a word of the previous symbol that is still
  // unread, and an even one only goes into an empty ring. Checked out of
  // reset only, since a simulation from a random start meets the first
  // clock edge before the registers have taken their reset.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(store && write_parity && stored_symbols != 2'd0) || {1'b0, write_count[10:2]} < odd_limit)
        else $error("chan_cell_fifo: odd cell %0d overruns the unread symbol", write_count);
      assert (!(store && !write_parity) || stored_symbols == 2'd0)
        else $error("chan_cell_fifo: even cell %0d stored over a held symbol", write_count);
    end
  end

endmodule
