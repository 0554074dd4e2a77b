module tb_jtag_master (
    input  logic tck,
    input  logic trst_n,
    output logic tms,
    output logic tdi,
    input  logic tdo
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET, RUN_TEST_IDLE,
        SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    int         errors = 0;
    bit         checking = 1'b0;   // set once TRST has acted
    tap_state_t state = TEST_LOGIC_RESET;
    realtime    last_fall = 0.0;

    initial begin
        tms = 1'b1;
        tdi = 1'b0;
    end

    function automatic void fail(input string message);
        if (errors < 20)
            $display("BENCH FAIL tap: %s (time %0t)", message, $realtime);
        errors++;
    endfunction

    function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
        case (current)
            TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
            default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    endfunction

    // CONTROLLER MODEL AND TDO CHECKS
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            if (checking && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
                fail($sformatf("TDO is %b outside the shift states (%s)", tdo, state.name()));
            state <= next_state(state, tms);
        end
    end

    always @(negedge tck)
        last_fall = $realtime;

    always @(tdo) begin
        if (checking && trst_n && ($realtime - last_fall > 0.001 || tck !== 1'b0))
            fail($sformatf("TDO changed to %b away from a falling edge of TCK", tdo));
    end

    // SCAN TASKS
    task automatic step(input logic mode, input logic data, output logic out);
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
        out = tdo;
    endtask

    task automatic set_mode(input logic mode);
        tms = mode;
    endtask

    task automatic move(input logic mode);
        logic unused;
        step(mode, 1'b0, unused);
    endtask

    task automatic reset_logic();
        repeat (5)
            move(1'b1);
        move(1'b0);
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
        move(1'b1);
        move(1'b1);
        move(1'b0);
        move(1'b0);
        for (int i = 0; i < 4; i++)
            step(i == 3, code[i], captured[i]);
        move(1'b1);
        move(1'b0);
    endtask

    task automatic dr_scan(input int length, input logic [63:0] data, output logic [63:0] captured);
        captured = '0;
        move(1'b1);
        move(1'b0);
        move(1'b0);
        for (int i = 0; i < length; i++)
            step(i == length - 1, data[i], captured[i]);
        move(1'b1);
        move(1'b0);
    endtask

    task automatic load(input logic [3:0] code);
        logic [3:0] captured;
        ir_scan(code, captured);
        if (captured !== 4'b0001)
            fail($sformatf("IR captured %b, expected 0001", captured));
    endtask

endmodule
