// Two-port 256x32 macro, behavioural model for simulation

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic [31:0] memory [256];
    int          conflicts;

    initial begin
        conflicts = 0;
    end

    // Port A writes and port B reads, as the wrappers use them; both ports
    // share one clock there, so the conflict check runs on A_CLK alone.
    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
        end
        if (A_MEN && A_WEN && B_MEN && B_REN && A_ADDR == B_ADDR) begin
            conflicts = conflicts + 1;
            $error("%m: read and write of address %0d in one cycle", A_ADDR);
        end
    end

    // A read in the cycle of a write to the same address returns unknown data.
    always @(posedge B_CLK) begin
        if (B_MEN && B_REN) begin
            if (A_MEN && A_WEN && A_ADDR == B_ADDR) begin
                B_DOUT <= 'x;
            end else begin
                B_DOUT <= memory[B_ADDR];
            end
        end
    end

    assign A_DOUT = '0;

endmodule
