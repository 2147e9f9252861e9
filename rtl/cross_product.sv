// Numerator of a ratio: T times the conjugate of R

module cross_product #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [TAG_WIDTH-1:0]  in_tag,
    input  logic signed [17:0]    in_t_re,
    input  logic signed [17:0]    in_t_im,
    input  logic signed [17:0]    in_r_re,
    input  logic signed [17:0]    in_r_im,
    output logic                  out_valid,
    output logic [TAG_WIDTH-1:0]  out_tag,
    output logic signed [36:0]    out_re,
    output logic signed [36:0]    out_im
);

    logic                 middle_valid;
    logic [TAG_WIDTH-1:0] middle_tag;

    // multiply the components
    logic signed [35:0] re_re;
    logic signed [35:0] im_im;
    logic signed [35:0] im_re;
    logic signed [35:0] re_im;

    always_ff @(posedge clk) begin
        re_re <= in_t_re * in_r_re;
        im_im <= in_t_im * in_r_im;
        im_re <= in_t_im * in_r_re;
        re_im <= in_t_re * in_r_im;
        middle_tag <= in_tag;
    end

    // add them
    always_ff @(posedge clk) begin
        out_re <= 37'(re_re) + 37'(im_im);
        out_im <= 37'(im_re) - 37'(re_im);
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
