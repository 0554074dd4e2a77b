module RM_IHPSG13_2P_1024x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [9:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [9:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [9:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [9:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    reg [31:0] memory [0:1023];

    // PORT A
    wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [9:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
    wire [31:0] a_merged  = (memory[a_address] & ~a_mask) | (a_data & a_mask);
    reg  [31:0] a_out;
    reg         a_last_bist_en = 1'b0;
    reg         a_last_access = 1'b0;
    integer     a_edges = 0;

    assign A_DOUT = a_out;

    // Both ports write with nonblocking assignments, so a read on one port
    // in the cycle of a write on the other returns the old word.
    always @(posedge a_clock) begin
        if (a_enable && a_write)
            memory[a_address] <= a_merged;
        if (a_enable && a_read)
            a_out <= a_write ? a_merged : memory[a_address];
    end

    // No access in the cycle before or after a change of BIST_EN
    always @(posedge a_clock) begin
        if (a_edges > 2 && A_BIST_EN !== a_last_bist_en) begin
            if (a_last_access)
                $error("%m: port A access in the cycle before A_BIST_EN changed to %b", A_BIST_EN);
            else if (a_enable && (a_read || a_write))
                $error("%m: port A access in the first cycle after A_BIST_EN changed to %b", A_BIST_EN);
        end
        a_last_bist_en <= A_BIST_EN;
        a_last_access <= a_enable && (a_read || a_write);
        a_edges <= a_edges + 1;
    end

    // PORT B
    wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
    wire [9:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;
    wire [31:0] b_merged  = (memory[b_address] & ~b_mask) | (b_data & b_mask);
    reg  [31:0] b_out;
    reg         b_last_bist_en = 1'b0;
    reg         b_last_access = 1'b0;
    integer     b_edges = 0;

    assign B_DOUT = b_out;

    always @(posedge b_clock) begin
        if (b_enable && b_write)
            memory[b_address] <= b_merged;
        if (b_enable && b_read)
            b_out <= b_write ? b_merged : memory[b_address];
    end

    always @(posedge b_clock) begin
        if (b_edges > 2 && B_BIST_EN !== b_last_bist_en) begin
            if (b_last_access)
                $error("%m: port B access in the cycle before B_BIST_EN changed to %b", B_BIST_EN);
            else if (b_enable && (b_read || b_write))
                $error("%m: port B access in the first cycle after B_BIST_EN changed to %b", B_BIST_EN);
        end
        b_last_bist_en <= B_BIST_EN;
        b_last_access <= b_enable && (b_read || b_write);
        b_edges <= b_edges + 1;
    end

    wire unused_delay = A_DLY ^ B_DLY;

endmodule
