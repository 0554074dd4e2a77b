// AXI4-Lite register file for channel control, configuration, status and the MBIST result.
module exc_axil_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [3:0]  ctrl_enable,
  output logic [31:0] cfg_ch0,
  output logic [31:0] cfg_ch1,
  output logic [31:0] cfg_ch2,
  output logic [31:0] cfg_ch3,

  input  logic [3:0]  underflow_event,
  input  logic [3:0]  cell_error_event,
  input  logic [3:0]  running,
  input  logic        mbist_done,
  input  logic [19:0] mbist_fail
);

  localparam logic [31:0] ID_VALUE = 32'hD0EC_0100;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Writable bits of CFG_CH<n>
  localparam logic [31:0] CFG_BITS = 32'h0007_1FFF;

  // Reset values, slots 4, 5, 1 and 2 with 64-QAM
  localparam logic [31:0] CFG_RESET_0 = 32'h0004_0002;
  localparam logic [31:0] CFG_RESET_1 = 32'h0005_0002;
  localparam logic [31:0] CFG_RESET_2 = 32'h0001_0002;
  localparam logic [31:0] CFG_RESET_3 = 32'h0002_0002;

  // Bits 1:0 of both addresses are ignored
  logic [3:0] unused_byte_offset;

  assign unused_byte_offset = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // WRITE HANDSHAKE
  // Ready is raised for one cycle once address and data are both valid, and
  // the next write waits for its response to be taken.
  logic write_ready;
  logic write_fire;

  assign write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && !s_axil_bvalid && s_axil_awvalid && s_axil_wvalid;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;

  // WRITE DECODE
  logic [5:0]  write_word;
  logic [31:0] write_bits;
  logic        write_ctrl;
  logic        write_status;
  logic [3:0]  write_cfg;
  logic        write_known;

  assign write_word = s_axil_awaddr[7:2];
  assign write_bits = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
  assign write_ctrl = write_fire && write_word == 6'h01;
  assign write_status = write_fire && write_word == 6'h02;
  assign write_cfg[0] = write_fire && write_word == 6'h04;
  assign write_cfg[1] = write_fire && write_word == 6'h05;
  assign write_cfg[2] = write_fire && write_word == 6'h06;
  assign write_cfg[3] = write_fire && write_word == 6'h07;

  always_comb begin
    case (write_word)
      6'h00, 6'h01, 6'h02, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08: write_known = 1'b1;
      default: write_known = 1'b0;
    endcase
  end

  // WRITE RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= '0;
    end else if (write_ctrl && s_axil_wstrb[0]) begin
      ctrl_enable <= s_axil_wdata[3:0];
    end
  end

  // CFG_CH<n>
  logic [31:0] cfg_mask;

  assign cfg_mask = write_bits & CFG_BITS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ch0 <= CFG_RESET_0;
      cfg_ch1 <= CFG_RESET_1;
      cfg_ch2 <= CFG_RESET_2;
      cfg_ch3 <= CFG_RESET_3;
    end else begin
      if (write_cfg[0]) begin
        cfg_ch0 <= (cfg_ch0 & ~cfg_mask) | (s_axil_wdata & cfg_mask);
      end
      if (write_cfg[1]) begin
        cfg_ch1 <= (cfg_ch1 & ~cfg_mask) | (s_axil_wdata & cfg_mask);
      end
      if (write_cfg[2]) begin
        cfg_ch2 <= (cfg_ch2 & ~cfg_mask) | (s_axil_wdata & cfg_mask);
      end
      if (write_cfg[3]) begin
        cfg_ch3 <= (cfg_ch3 & ~cfg_mask) | (s_axil_wdata & cfg_mask);
      end
    end
  end

  // STATUS
  // An event in the same cycle as a write-1-to-clear of its bit wins.
  logic [3:0] underflow;
  logic [3:0] cell_error;
  logic [3:0] underflow_clear;
  logic [3:0] cell_error_clear;

  assign underflow_clear = (write_status && s_axil_wstrb[0]) ? s_axil_wdata[3:0] : 4'd0;
  assign cell_error_clear = (write_status && s_axil_wstrb[0]) ? s_axil_wdata[7:4] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow <= '0;
      cell_error <= '0;
    end else begin
      underflow <= (underflow & ~underflow_clear) | underflow_event;
      cell_error <= (cell_error & ~cell_error_clear) | cell_error_event;
    end
  end

  // READ HANDSHAKE
  logic read_fire;

  assign read_fire = s_axil_arready && s_axil_arvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_arready <= !s_axil_arready && !s_axil_rvalid && s_axil_arvalid;
    end
  end

  // READ DATA
  logic [5:0]  read_word;
  logic [31:0] read_value;
  logic        read_known;

  assign read_word = s_axil_araddr[7:2];

  always_comb begin
    read_known = 1'b1;
    case (read_word)
      6'h00: read_value = ID_VALUE;
      6'h01: read_value = {28'd0, ctrl_enable};
      6'h02: read_value = {20'd0, running, cell_error, underflow};
      6'h04: read_value = cfg_ch0;
      6'h05: read_value = cfg_ch1;
      6'h06: read_value = cfg_ch2;
      6'h07: read_value = cfg_ch3;
      6'h08: read_value = {mbist_done, 11'd0, mbist_fail};
      default: begin
        read_value = '0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
