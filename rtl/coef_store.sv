// Filter coefficient store

module coef_store (
    input  logic        clk,
    input  logic        rst_n,

    // One coefficient word serves both receivers of a channel.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [8:0]  word_index,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        sop,
    input  logic        filter_enable,
    output logic [63:0] coef,

    input  logic        mem_req,
    input  logic        mem_write,
    input  logic [7:0]  mem_addr,
    input  logic [63:0] mem_wdata,
    output logic        mem_ack,
    output logic [63:0] mem_rdata
);

    // Word w/2 is on coef from the fourth cycle after word w is on the lane
    // input (address register, macro, capture flop, coef register), and holds
    // for two cycles. pfb_filter carries the same value.
    localparam int COEF_LATENCY = 4;

    logic        odd_next;
    logic        odd_slot;
    logic        filter_issue;
    logic        bus_issue;
    logic        bus_busy;

    logic        ram_en;
    logic        ram_wr;
    logic [7:0]  ram_addr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_rdata;

    logic [COEF_LATENCY-2:0] filter_pipe;
    logic [COEF_LATENCY-2:0] bus_pipe;

    // Even cycles of a frame read for the filter bank while the lanes run,
    // odd cycles serve the bus. The phase runs on while the lanes are
    // unaligned, so the bus is never starved.
    assign odd_slot     = sop ? 1'b0 : odd_next;
    assign filter_issue = ~odd_slot & filter_enable;
    assign bus_busy     = |bus_pipe;
    assign bus_issue    = odd_slot & mem_req & ~bus_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            odd_next <= 1'b0;
        end else begin
            odd_next <= ~odd_slot;
        end
    end

    // drive the macro from registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_en <= 1'b0;
        end else begin
            ram_en <= filter_issue | bus_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (odd_slot) begin
            ram_wr    <= mem_write;
            ram_addr  <= mem_addr;
            ram_wdata <= mem_wdata;
        end else begin
            ram_wr    <= 1'b0;
            ram_addr  <= word_index[8:1];
            ram_wdata <= mem_wdata;
        end
    end

    sram_1p_256x64 u_ram (
        .clk     (clk),
        .en      (ram_en),
        .wr      (ram_wr),
        .addr    (ram_addr),
        .wr_data (ram_wdata),
        .rd_data (ram_rdata)
    );

    // follow each access to its read data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            filter_pipe <= '0;
            bus_pipe    <= '0;
        end else begin
            filter_pipe <= {filter_pipe[COEF_LATENCY-3:0], filter_issue};
            bus_pipe    <= {bus_pipe[COEF_LATENCY-3:0], bus_issue};
        end
    end

    // hold the coefficient word for the filter bank
    always_ff @(posedge clk) begin
        if (filter_pipe[COEF_LATENCY-2]) begin
            coef <= ram_rdata;
        end
    end

    assign mem_ack   = bus_pipe[COEF_LATENCY-2];
    assign mem_rdata = ram_rdata;

endmodule
