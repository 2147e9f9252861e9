// Signed saturation

module saturate #(
    parameter int IN_WIDTH  = 19,
    parameter int OUT_WIDTH = 16
) (
    input  logic signed [IN_WIDTH-1:0]  value,
    output logic        [OUT_WIDTH-1:0] result,
    output logic                        clipped
);

    logic [IN_WIDTH-OUT_WIDTH:0] top_bits;

    // the value fits when every bit above the output's sign equals it
    assign top_bits = value[IN_WIDTH-1:OUT_WIDTH-1];
    assign clipped  = ~((&top_bits) | ~(|top_bits));

    always_comb begin
        if (!clipped) begin
            result = value[OUT_WIDTH-1:0];
        end else if (value[IN_WIDTH-1]) begin
            result = {1'b1, {(OUT_WIDTH-1){1'b0}}};
        end else begin
            result = {1'b0, {(OUT_WIDTH-1){1'b1}}};
        end
    end

endmodule
