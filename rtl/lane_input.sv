// Sample bus capture

module lane_input (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic        smp_frame,
    input  logic [31:0] smp_data,

    output logic        in_valid,
    output logic        in_frame,
    output logic [31:0] in_data
);

    // capture the strobes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_frame <= 1'b0;
        end else begin
            in_valid <= smp_valid;
            in_frame <= smp_frame;
        end
    end

    // capture the word
    always_ff @(posedge clk) begin
        in_data <= smp_data;
    end

endmodule
