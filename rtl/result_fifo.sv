// Result FIFO with a registered head

module result_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    logic [WIDTH-1:0]         storage [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   count;
    logic                     load;

    // The writer never overruns: it reserves room before each entry is made.
    assign load = (count != 0) && (!out_valid || out_ready);

    // store entries
    always_ff @(posedge clk) begin
        if (in_valid && in_range(write_pointer)) begin
            storage[write_pointer] <= in_data;
        end
    end

    // move the oldest entry into the head register
    always_ff @(posedge clk) begin
        if (load) begin
            out_data <= in_range(read_pointer) ? storage[read_pointer] : '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            out_valid <= 1'b0;
        end else begin
            if (in_valid) begin
                write_pointer <= following(write_pointer);
            end
            if (load) begin
                read_pointer <= following(read_pointer);
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
            count <= count + (POINTER_WIDTH+1)'(in_valid) - (POINTER_WIDTH+1)'(load);
        end
    end

    // A pointer at or past DEPTH is never reached from reset, but the netlist
    // must not write or read a row for it either, so that the equivalence
    // proof finds the same storage from any start.
    function automatic logic in_range(input logic [POINTER_WIDTH-1:0] pointer);
        return {1'b0, pointer} < (POINTER_WIDTH+1)'(DEPTH);
    endfunction

    function automatic logic [POINTER_WIDTH-1:0] following(input logic [POINTER_WIDTH-1:0] pointer);
        if (pointer == POINTER_WIDTH'(DEPTH - 1)) begin
            return '0;
        end
        return POINTER_WIDTH'(pointer + 1'b1);
    endfunction

endmodule
