// Correction macro port shared by the readout and the bus

module correction_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        read,
    input  logic [8:0]  read_addr,
    input  logic        mem_req,
    input  logic        mem_write,
    input  logic [8:0]  mem_addr,
    output logic        mem_ack,
    output logic        ram_en,
    output logic        ram_wr,
    output logic [8:0]  ram_addr
);

    logic       busy;
    logic [1:0] ack_pipe;
    logic       grant;

    // let the bus in where the readout leaves the macro free
    assign grant = mem_req && !busy && !read;

    // register the macro controls for the next cycle
    always_ff @(posedge clk) begin
        if (read) begin
            ram_addr <= read_addr;
        end else begin
            ram_addr <= mem_addr;
        end
    end

    // acknowledge when the read data leaves the capture flop
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_en <= 1'b0;
            ram_wr <= 1'b0;
            busy <= 1'b0;
            ack_pipe <= '0;
            mem_ack <= 1'b0;
        end else begin
            ram_en <= read || grant;
            ram_wr <= grant && mem_write;
            ack_pipe <= {ack_pipe[0], grant};
            mem_ack <= ack_pipe[1];
            if (grant) begin
                busy <= 1'b1;
            end else if (mem_ack) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
