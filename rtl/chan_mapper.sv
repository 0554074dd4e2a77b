// Carrier mapper that writes the data cells, pilots and TPS of a symbol into its bins.

module chan_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  cfg_constellation,
  input  logic [1:0]  cfg_guard,
  input  logic [2:0]  cfg_hierarchy,
  input  logic [2:0]  cfg_rate_hp,
  input  logic [2:0]  cfg_rate_lp,
  input  logic        map_start,
  output logic        map_done,

  // CELL FIFO
  output logic        cell_read_en,
  output logic [10:0] cell_position,
  input  logic [5:0]  cell_data,
  output logic        symbol_release,

  // COMPUTE BANK SET
  output logic        bin_write_en,
  output logic [10:0] bin_addr,
  output logic [31:0] bin_data
);

  localparam int CELL_LATENCY = 4;  // cell_read_en to cell_data in chan_cell_fifo

  localparam logic [10:0] LAST_CARRIER = 11'd1704;
  localparam logic [10:0] LAST_INDEX = 11'd2047;
  localparam logic [10:0] LAST_CELL = 11'd1511;
  localparam logic [10:0] DATA_CELLS = 11'd1512;
  localparam logic [10:0] FIRST_BIN = 11'd1196;
  localparam logic [10:0] LAST_BIN = 11'd1195;
  localparam logic [3:0]  LAST_SCATTER_PHASE = 4'd11;
  localparam logic [6:0]  LAST_SYMBOL = 7'd67;

  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_PILOT = 2'd2;
  localparam logic [1:0] KIND_TPS = 2'd3;

  localparam logic [15:0] PILOT_LEVEL = 16'd21845;
  localparam logic [15:0] TPS_LEVEL = 16'd16384;

  // WALK STATE
  logic        walking;
  logic [10:0] walk_index;        // carrier k, then the zero bins
  logic [3:0]  scatter_phase;     // k mod 12
  logic [5:0]  continual_index;   // next continual pilot in the list
  logic [4:0]  tps_index;         // next TPS carrier in the list
  logic [10:0] cell_count;        // data carrier q
  logic [6:0]  symbol;            // l
  logic [1:0]  frame;             // f

  logic        reference_bit;
  logic        tps_phase;
  logic [10:0] interleaved;

  logic        carrier;
  logic        continual;
  logic        scattered;
  logic        tps;
  logic        data;
  logic [3:0]  scatter_offset;
  logic [1:0]  kind;
  logic        negative;

  // PIPELINE TO THE CELL DATA
  logic [CELL_LATENCY:0]      valid_delay;
  logic [CELL_LATENCY:0][1:0] kind_delay;
  logic [CELL_LATENCY:0]      negative_delay;
  logic                       last_cell;
  logic [10:0]                bin_next;
  logic                       finishing;
  logic [15:0]                value_i;
  logic [15:0]                value_q;

  // CARRIER LISTS (EN 300 744, continual pilots and TPS carriers, 2K mode)
  function automatic logic [10:0] continual_carrier(input logic [5:0] index);
    case (index)
      6'd0:  continual_carrier = 11'd0;
      6'd1:  continual_carrier = 11'd48;
      6'd2:  continual_carrier = 11'd54;
      6'd3:  continual_carrier = 11'd87;
      6'd4:  continual_carrier = 11'd141;
      6'd5:  continual_carrier = 11'd156;
      6'd6:  continual_carrier = 11'd192;
      6'd7:  continual_carrier = 11'd201;
      6'd8:  continual_carrier = 11'd255;
      6'd9:  continual_carrier = 11'd279;
      6'd10: continual_carrier = 11'd282;
      6'd11: continual_carrier = 11'd333;
      6'd12: continual_carrier = 11'd432;
      6'd13: continual_carrier = 11'd450;
      6'd14: continual_carrier = 11'd483;
      6'd15: continual_carrier = 11'd525;
      6'd16: continual_carrier = 11'd531;
      6'd17: continual_carrier = 11'd618;
      6'd18: continual_carrier = 11'd636;
      6'd19: continual_carrier = 11'd714;
      6'd20: continual_carrier = 11'd759;
      6'd21: continual_carrier = 11'd765;
      6'd22: continual_carrier = 11'd780;
      6'd23: continual_carrier = 11'd804;
      6'd24: continual_carrier = 11'd873;
      6'd25: continual_carrier = 11'd888;
      6'd26: continual_carrier = 11'd918;
      6'd27: continual_carrier = 11'd939;
      6'd28: continual_carrier = 11'd942;
      6'd29: continual_carrier = 11'd969;
      6'd30: continual_carrier = 11'd984;
      6'd31: continual_carrier = 11'd1050;
      6'd32: continual_carrier = 11'd1101;
      6'd33: continual_carrier = 11'd1107;
      6'd34: continual_carrier = 11'd1110;
      6'd35: continual_carrier = 11'd1137;
      6'd36: continual_carrier = 11'd1140;
      6'd37: continual_carrier = 11'd1146;
      6'd38: continual_carrier = 11'd1206;
      6'd39: continual_carrier = 11'd1269;
      6'd40: continual_carrier = 11'd1323;
      6'd41: continual_carrier = 11'd1377;
      6'd42: continual_carrier = 11'd1491;
      6'd43: continual_carrier = 11'd1683;
      6'd44: continual_carrier = 11'd1704;
      default: continual_carrier = 11'd2047;
    endcase
  endfunction

  function automatic logic [10:0] tps_carrier(input logic [4:0] index);
    case (index)
      5'd0:  tps_carrier = 11'd34;
      5'd1:  tps_carrier = 11'd50;
      5'd2:  tps_carrier = 11'd209;
      5'd3:  tps_carrier = 11'd346;
      5'd4:  tps_carrier = 11'd413;
      5'd5:  tps_carrier = 11'd569;
      5'd6:  tps_carrier = 11'd595;
      5'd7:  tps_carrier = 11'd688;
      5'd8:  tps_carrier = 11'd790;
      5'd9:  tps_carrier = 11'd901;
      5'd10: tps_carrier = 11'd1073;
      5'd11: tps_carrier = 11'd1219;
      5'd12: tps_carrier = 11'd1262;
      5'd13: tps_carrier = 11'd1286;
      5'd14: tps_carrier = 11'd1469;
      5'd15: tps_carrier = 11'd1594;
      5'd16: tps_carrier = 11'd1687;
      default: tps_carrier = 11'd2047;
    endcase
  endfunction

  // GRAY LEVELS
  // bits holds the sign bit first (y0 or y1), then the lower bits of the axis.
  function automatic logic [15:0] data_level(input logic [1:0] constellation, input logic [2:0] bits);
    case (constellation)
      2'd0: data_level = bits[2] ? -16'sd11585 : 16'sd11585;
      2'd1: begin
        case (bits[2:1])
          2'b00: data_level = 16'sd15543;
          2'b01: data_level = 16'sd5181;
          2'b11: data_level = -16'sd5181;
          default: data_level = -16'sd15543;
        endcase
      end
      default: begin
        case (bits)
          3'b000: data_level = 16'sd17696;
          3'b001: data_level = 16'sd12640;
          3'b010: data_level = 16'sd2528;
          3'b011: data_level = 16'sd7584;
          3'b100: data_level = -16'sd17696;
          3'b101: data_level = -16'sd12640;
          3'b110: data_level = -16'sd2528;
          default: data_level = -16'sd7584;
        endcase
      end
    endcase
  endfunction

  // REFERENCE SEQUENCE, TPS AND INTERLEAVER
  chan_pilot_prbs u_prbs (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (map_start),
    .advance       (carrier),
    .reference_bit (reference_bit)
  );

  chan_tps u_tps (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .advance           (finishing),
    .symbol            (symbol),
    .frame             (frame),
    .cfg_constellation (cfg_constellation),
    .cfg_guard         (cfg_guard),
    .cfg_hierarchy     (cfg_hierarchy),
    .cfg_rate_hp       (cfg_rate_hp),
    .cfg_rate_lp       (cfg_rate_lp),
    .phase             (tps_phase)
  );

  chan_interleaver u_interleaver (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (map_start),
    .advance (data),
    .address (interleaved)
  );

  // CARRIER ROLES
  assign scatter_offset = {1'b0, symbol[1:0], 1'b0} + {2'b00, symbol[1:0]};

  assign carrier = walking && (walk_index <= LAST_CARRIER);
  assign continual = (walk_index == continual_carrier(continual_index));
  assign scattered = (scatter_phase == scatter_offset);
  assign tps = (walk_index == tps_carrier(tps_index));
  assign data = carrier && !continual && !scattered && !tps;

  always_comb begin
    if (!carrier)
      kind = KIND_ZERO;
    else if (continual || scattered)
      kind = KIND_PILOT;
    else if (tps)
      kind = KIND_TPS;
    else
      kind = KIND_DATA;
  end

  assign negative = (continual || scattered) ? reference_bit : (reference_bit ^ tps_phase);

  // WALK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking         <= 1'b0;
      walk_index      <= '0;
      scatter_phase   <= '0;
      continual_index <= '0;
      tps_index       <= '0;
      cell_count      <= '0;
    end else if (start) begin
      walking <= 1'b0;
    end else if (map_start) begin
      walking         <= 1'b1;
      walk_index      <= '0;
      scatter_phase   <= '0;
      continual_index <= '0;
      tps_index       <= '0;
      cell_count      <= '0;
    end else if (walking) begin
      walk_index <= walk_index + 11'd1;
      if (walk_index == LAST_INDEX)
        walking <= 1'b0;
      if (scatter_phase == LAST_SCATTER_PHASE)
        scatter_phase <= '0;
      else
        scatter_phase <= scatter_phase + 4'd1;
      if (carrier && continual)
        continual_index <= continual_index + 6'd1;
      if (carrier && tps)
        tps_index <= tps_index + 5'd1;
      if (data)
        cell_count <= cell_count + 11'd1;
    end
  end

  // CELL READS
  // Even symbols were scattered by the FIFO and are read in order. Odd ones
  // are gathered here at H(q).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_read_en   <= 1'b0;
      cell_position  <= '0;
      last_cell      <= 1'b0;
      symbol_release <= 1'b0;
    end else begin
      cell_read_en   <= data && !start;
      cell_position  <= symbol[0] ? interleaved : cell_count;
      last_cell      <= (cell_count == LAST_CELL);
      symbol_release <= cell_read_en && last_cell && !start;
    end
  end

  // ROLE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay    <= '0;
      kind_delay     <= '0;
      negative_delay <= '0;
    end else if (start) begin
      valid_delay <= '0;
    end else begin
      valid_delay    <= {valid_delay[CELL_LATENCY-1:0], walking};
      kind_delay     <= {kind_delay[CELL_LATENCY-1:0], kind};
      negative_delay <= {negative_delay[CELL_LATENCY-1:0], negative};
    end
  end

  // BIN VALUES
  always_comb begin
    case (kind_delay[CELL_LATENCY])
      KIND_DATA: begin
        value_i = data_level(cfg_constellation, {cell_data[0], cell_data[2], cell_data[4]});
        value_q = data_level(cfg_constellation, {cell_data[1], cell_data[3], cell_data[5]});
      end
      KIND_PILOT: begin
        value_i = negative_delay[CELL_LATENCY] ? -PILOT_LEVEL : PILOT_LEVEL;
        value_q = '0;
      end
      KIND_TPS: begin
        value_i = negative_delay[CELL_LATENCY] ? -TPS_LEVEL : TPS_LEVEL;
        value_q = '0;
      end
      default: begin
        value_i = '0;
        value_q = '0;
      end
    endcase
  end

  assign finishing = valid_delay[CELL_LATENCY] && (bin_next == LAST_BIN);

  // BIN WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_write_en <= 1'b0;
      bin_addr     <= '0;
      bin_data     <= '0;
      bin_next     <= FIRST_BIN;
      map_done     <= 1'b0;
    end else begin
      bin_write_en <= valid_delay[CELL_LATENCY] && !start;
      bin_addr     <= bin_next;
      bin_data     <= {value_i, value_q};
      map_done     <= finishing && !start;
      if (map_start)
        bin_next <= FIRST_BIN;
      else if (valid_delay[CELL_LATENCY])
        bin_next <= bin_next + 11'd1;
    end
  end

  // SYMBOL AND FRAME COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
      frame  <= '0;
    end else if (start) begin
      symbol <= '0;
      frame  <= '0;
    end else if (finishing) begin
      if (symbol == LAST_SYMBOL) begin
        symbol <= '0;
        frame  <= frame + 2'd1;
      end else begin
        symbol <= symbol + 7'd1;
      end
    end
  end

  // CHECKS
  // Every symbol of the 2K mode has exactly 1512 data carriers. Checked out
  // of reset only, as in the cell FIFO.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(walking && walk_index == LAST_INDEX) || cell_count == DATA_CELLS)
        else $error("chan_mapper: symbol %0d has %0d data carriers", symbol, cell_count);
    end
  end

endmodule
