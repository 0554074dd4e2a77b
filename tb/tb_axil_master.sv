module tb_axil_master (
    input  logic        clk,
    input  logic        aclk,
    output logic [7:0]  awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [7:0]  araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);

    localparam int RESPONSE_LIMIT = 64;

    int          errors = 0;
    int unsigned edges = 0;        // rising edges of aclk
    int          response_delay = 0;
    bit          strict = 1'b1;    // check the ready timing of the interface

    int unsigned aw_raised;
    int unsigned w_raised;
    int unsigned ar_raised;
    int unsigned aw_taken;
    int unsigned w_taken;
    int unsigned ar_taken;

    initial begin
        awaddr = '0;
        awvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        wvalid = 1'b0;
        bready = 1'b0;
        araddr = '0;
        arvalid = 1'b0;
        rready = 1'b0;
    end

    always @(posedge aclk)
        edges <= edges + 1;

    function automatic void fail(input string message);
        if (errors < 20)
            $display("BENCH FAIL axil: %s (time %0t)", message, $realtime);
        errors++;
    endfunction

    // Inputs change and outputs are sampled half a core cycle after the
    // rising edge of aclk, so nothing races the edge.
    task automatic tick();
        @(posedge aclk);
        @(negedge clk);
    endtask

    task automatic idle(input int count);
        repeat (count)
            tick();
    endtask

    // CHANNEL TASKS
    task automatic send_aw(input logic [7:0] address, input int delay);
        bit taken;
        repeat (delay)
            tick();
        awaddr = address;
        awvalid = 1'b1;
        aw_raised = edges;
        do begin
            taken = awready;
            tick();
        end while (!taken);
        aw_taken = edges;
        awvalid = 1'b0;
    endtask

    task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
        bit taken;
        repeat (delay)
            tick();
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        w_raised = edges;
        do begin
            taken = wready;
            tick();
        end while (!taken);
        w_taken = edges;
        wvalid = 1'b0;
    endtask

    task automatic send_ar(input logic [7:0] address, input int delay);
        bit taken;
        repeat (delay)
            tick();
        araddr = address;
        arvalid = 1'b1;
        ar_raised = edges;
        do begin
            taken = arready;
            tick();
        end while (!taken);
        ar_taken = edges;
        arvalid = 1'b0;
    endtask

    task automatic take_b(output logic [1:0] response);
        int wait_count = 0;
        bit taken;
        repeat (response_delay)
            tick();
        bready = 1'b1;
        do begin
            taken = bvalid;
            response = bresp;
            if (!taken)
                tick();
            wait_count++;
        end while (!taken && wait_count < RESPONSE_LIMIT);
        if (!taken)
            fail("no write response");
        else
            tick();
        bready = 1'b0;
    endtask

    task automatic take_r(output logic [31:0] data, output logic [1:0] response);
        int wait_count = 0;
        bit taken;
        repeat (response_delay)
            tick();
        rready = 1'b1;
        do begin
            taken = rvalid;
            data = rdata;
            response = rresp;
            if (!taken)
                tick();
            wait_count++;
        end while (!taken && wait_count < RESPONSE_LIMIT);
        if (!taken)
            fail("no read response");
        else
            tick();
        rready = 1'b0;
    endtask

    // TIMING CHECKS
    task automatic check_write_timing(input logic [7:0] address);
        int unsigned seen;
        seen = ((aw_raised > w_raised) ? aw_raised : w_raised) + 1;
        if (aw_taken != w_taken)
            fail($sformatf("write 0x%02h: awready and wready not raised together (edges %0d, %0d)",
                           address, aw_taken, w_taken));
        else if (strict && aw_taken != seen + 1)
            fail($sformatf("write 0x%02h: taken %0d edges after both valids were seen, expected 1",
                           address, aw_taken - seen));
    endtask

    task automatic check_read_timing(input logic [7:0] address);
        if (strict && ar_taken != ar_raised + 2)
            fail($sformatf("read 0x%02h: taken %0d edges after arvalid was seen, expected 1",
                           address, ar_taken - ar_raised - 1));
    endtask

    // WHOLE ACCESSES
    // An access starts at once, so call it right after tick() or while aclk
    // is stopped in reset.
    task automatic write_now(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_delay, input int w_delay, output logic [1:0] response);
        fork
            send_aw(address, aw_delay);
            send_w(data, strobe, w_delay);
        join
        check_write_timing(address);
        take_b(response);
    endtask

    task automatic read_now(input logic [7:0] address, input int delay,
                            output logic [31:0] data, output logic [1:0] response);
        send_ar(address, delay);
        check_read_timing(address);
        take_r(data, response);
    endtask

    task automatic write(input logic [7:0] address, input logic [31:0] data,
                         input logic [3:0] strobe = 4'hF, input logic [1:0] expected = 2'b00);
        logic [1:0] response;
        tick();
        write_now(address, data, strobe, 0, 0, response);
        if (response !== expected)
            fail($sformatf("write 0x%02h: bresp %b, expected %b", address, response, expected));
    endtask

    task automatic read(input logic [7:0] address, output logic [31:0] data,
                        input logic [1:0] expected = 2'b00);
        logic [1:0] response;
        tick();
        read_now(address, 0, data, response);
        if (response !== expected)
            fail($sformatf("read 0x%02h: rresp %b, expected %b", address, response, expected));
    endtask

    task automatic read_check(input logic [7:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        read(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("read 0x%02h: 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
    endtask

endmodule
