// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST registers.
module exc_tap (
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,

  input  logic        rst_n,
  input  logic        test_mode,

  output logic        mbist_start,
  output logic [3:0]  mbist_select,
  input  logic        mbist_done,
  input  logic [19:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0D0E_0001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // 1149.1 state codes
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  // RESETS
  // The MBIST control register is also cleared by the core reset, brought
  // into the TCK domain through its own synchronizer, so a core reset alone
  // aborts a test and can never start one.
  logic core_reset_tck_n;
  logic control_rst_n;
  logic tap_core_rst_n;

  // Under the tester rst_n is an ordinary input timed to the tester clock,
  // so test mode keeps it out of the TCK domain, where it could not be
  // bounded, and the MBIST control then answers to jtag_trst_n alone.
  assign tap_core_rst_n = rst_n || test_mode;

  cell_reset_sync u_core_reset_sync (
    .clk        (jtag_tck),
    .rst_n      (tap_core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_tck_n)
  );

  assign control_rst_n = jtag_trst_n && core_reset_tck_n;

  // CONTROLLER
  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // MBIST STATUS
  // Done crosses through a synchronizer. The fail bits are only sampled once
  // done is seen, and the controller holds them static from then on.
  logic        done_sync;
  logic [21:0] status;

  cell_sync u_done_sync (
    .clk   (jtag_tck),
    .rst_n (control_rst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  assign status[0] = done_sync;
  assign status[1] = done_sync && (mbist_fail != 20'd0);
  assign status[21:2] = done_sync ? mbist_fail : 20'd0;

  // DATA REGISTERS
  logic [31:0] data_shift;
  logic [4:0]  control;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL: data_shift[4:0] <= control;
        IR_MBIST_STATUS: data_shift[21:0] <= status;
        default: data_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= {jtag_tdi, data_shift[31:1]};
        IR_MBIST_CTRL: data_shift[4:0] <= {jtag_tdi, data_shift[4:1]};
        IR_MBIST_STATUS: data_shift[21:0] <= {jtag_tdi, data_shift[21:1]};
        default: data_shift[0] <= jtag_tdi;
      endcase
    end
  end

  always_ff @(posedge jtag_tck or negedge control_rst_n) begin
    if (!control_rst_n) begin
      control <= '0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      control <= data_shift[4:0];
    end
  end

  assign mbist_start = control[0];
  assign mbist_select = control[4:1];

  // TDO ON THE FALLING EDGE
  logic tdo_next;

  assign tdo_next = (state == SHIFT_IR) ? instruction_shift[0] : (state == SHIFT_DR) ? data_shift[0] : 1'b0;

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else begin
      jtag_tdo <= tdo_next;
    end
  end

endmodule
