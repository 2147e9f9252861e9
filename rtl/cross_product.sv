// Sum or difference of two products against the reference

module cross_product #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [TAG_WIDTH-1:0]  in_tag,
    input  logic                  in_subtract,
    input  logic signed [17:0]    in_x,
    input  logic signed [17:0]    in_y,
    input  logic signed [17:0]    in_r_re,
    input  logic signed [17:0]    in_r_im,
    output logic                  out_valid,
    output logic [TAG_WIDTH-1:0]  out_tag,
    output logic signed [36:0]    out_value
);

    logic                 middle_valid;
    logic [TAG_WIDTH-1:0] middle_tag;
    logic                 middle_subtract;

    // multiply against both parts of the reference
    logic signed [35:0] with_re;
    logic signed [35:0] with_im;

    always_ff @(posedge clk) begin
        with_re <= in_x * in_r_re;
        with_im <= in_y * in_r_im;
        middle_tag <= in_tag;
        middle_subtract <= in_subtract;
    end

    // add or subtract them
    always_ff @(posedge clk) begin
        if (middle_subtract) begin
            out_value <= 37'(with_re) - 37'(with_im);
        end else begin
            out_value <= 37'(with_re) + 37'(with_im);
        end
        out_tag <= middle_tag;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            middle_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            middle_valid <= in_valid;
            out_valid <= middle_valid;
        end
    end

endmodule
