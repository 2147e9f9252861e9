// Block normalization of a complex value

module vector_normalize #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [TAG_WIDTH-1:0]  in_tag,
    input  logic signed [34:0]    in_re,
    input  logic signed [34:0]    in_im,
    output logic                  out_valid,
    output logic [TAG_WIDTH-1:0]  out_tag,
    output logic signed [17:0]    out_re,
    output logic signed [17:0]    out_im,
    output logic signed [5:0]     out_exponent
);

    logic                 middle_valid;
    logic [TAG_WIDTH-1:0] middle_tag;
    logic signed [34:0]   middle_re;
    logic signed [34:0]   middle_im;
    logic [5:0]           middle_length;

    // find the bit length of the larger magnitude
    logic [34:0] magnitude_re;
    logic [34:0] magnitude_im;
    logic [34:0] magnitude_any;
    logic [5:0]  length;

    assign magnitude_re = in_re[34] ? 35'(-in_re) : 35'(in_re);
    assign magnitude_im = in_im[34] ? 35'(-in_im) : 35'(in_im);
    assign magnitude_any = magnitude_re | magnitude_im;

    always_comb begin
        length = '0;
        for (int position = 0; position < 35; position++) begin
            if (magnitude_any[position]) begin
                length = 6'(position + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        middle_tag <= in_tag;
        middle_re <= in_re;
        middle_im <= in_im;
        middle_length <= length;
    end

    // scale to 17 magnitude bits: V * 2^17 >>> length covers both directions
    // Only the 18 low bits of the shifted value are significant.
    // verilator lint_off UNUSEDSIGNAL
    logic signed [51:0] scaled_re;
    logic signed [51:0] scaled_im;
    // verilator lint_on UNUSEDSIGNAL

    assign scaled_re = $signed({middle_re, 17'd0}) >>> middle_length;
    assign scaled_im = $signed({middle_im, 17'd0}) >>> middle_length;

    // The outputs hold between values, since the readout uses a test value
    // in two cycles.
    always_ff @(posedge clk) begin
        if (middle_valid) begin
            out_tag <= middle_tag;
            out_re <= scaled_re[17:0];
            out_im <= scaled_im[17:0];
            out_exponent <= $signed(middle_length - 6'd17);
        end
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
