// Complex correction product

module complex_multiply #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [TAG_WIDTH-1:0]  in_tag,
    input  logic signed [31:0]    in_c_re,
    input  logic signed [31:0]    in_c_im,
    input  logic signed [31:0]    in_s_re,
    input  logic signed [31:0]    in_s_im,
    output logic                  out_valid,
    output logic [TAG_WIDTH-1:0]  out_tag,
    output logic signed [34:0]    out_re,
    output logic signed [34:0]    out_im
);

    localparam logic signed [64:0] ROUND = 65'sd536870912;

    logic [3:0]           valid_pipe;
    logic [TAG_WIDTH-1:0] tag_pipe [4];

    // Three real products give the complex product:
    //   k0 = C.re (S.re + S.im), k1 = S.re (C.im - C.re), k2 = S.im (C.re + C.im)
    //   re = k0 - k2, im = k0 + k1
    // Every sum below is exact modulo 2^65, which holds re and im.
    logic signed [32:0] wide [3];
    logic signed [31:0] narrow [3];

    always_ff @(posedge clk) begin
        wide[0] <= 33'(in_s_re) + 33'(in_s_im);
        narrow[0] <= in_c_re;
        wide[1] <= 33'(in_c_im) - 33'(in_c_re);
        narrow[1] <= in_s_re;
        wide[2] <= 33'(in_c_re) + 33'(in_c_im);
        narrow[2] <= in_s_im;
    end

    logic signed [64:0] product [3];

    for (genvar index = 0; index < 3; index++) begin : g_product
        logic signed [48:0] upper;
        logic signed [49:0] lower;

        // split the narrow factor into halves, the low half unsigned
        always_ff @(posedge clk) begin
            upper <= wide[index] * $signed(narrow[index][31:16]);
            lower <= wide[index] * $signed({1'b0, narrow[index][15:0]});
        end

        // add the halves, with the rounding constant in k0
        always_ff @(posedge clk) begin
            product[index] <= (65'(upper) <<< 16)
                            + 65'(lower)
                            + (index == 0 ? ROUND : 65'sd0);
        end
    end

    // drop the 30 fraction bits
    // verilator lint_off UNUSEDSIGNAL
    logic signed [64:0] sum_re;
    logic signed [64:0] sum_im;
    // verilator lint_on UNUSEDSIGNAL

    assign sum_re = product[0] - product[2];
    assign sum_im = product[0] + product[1];

    always_ff @(posedge clk) begin
        out_re <= sum_re[64:30];
        out_im <= sum_im[64:30];
    end

    // carry the tag beside the data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag_pipe[0] <= in_tag;
        tag_pipe[1] <= tag_pipe[0];
        tag_pipe[2] <= tag_pipe[1];
        tag_pipe[3] <= tag_pipe[2];
    end

    assign out_valid = valid_pipe[3];
    assign out_tag = tag_pipe[3];

endmodule
