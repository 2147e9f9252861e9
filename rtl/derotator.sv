// Bin derotation by the conjugate phasor

module derotator
    import mtr_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_sop,
    input  logic [31:0] in_data,
    input  frame_tag_t  in_tag,
    input  logic        in_sat,
    input  logic [15:0] phasor_cos,
    input  logic [15:0] phasor_sin,

    output logic        out_sop,
    output logic [31:0] out_data,
    output frame_tag_t  out_tag,
    output logic        out_sat
);

    localparam int LATENCY = 3;

    // delay the frame start and the incoming clip flag
    logic [LATENCY-1:0] sop_delay;
    logic [LATENCY-2:0] sat_delay;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sop_delay <= '0;
        end else begin
            sop_delay <= {sop_delay[LATENCY-2:0], in_sop};
        end
    end

    always_ff @(posedge clk) begin
        sat_delay <= {sat_delay[LATENCY-3:0], in_sat};
    end

    assign out_sop = sop_delay[LATENCY-1];

    // latch the tag of the frame
    always_ff @(posedge clk) begin
        if (in_sop) begin
            out_tag <= in_tag;
        end
    end

    // register the operands of each multiplier
    // Each product has its own pair of operand registers. Shared operands were
    // placed beside their sources, and the wire from there to the farther of
    // their two multipliers made this the lane's slowest path.
    logic signed [15:0] bin_operand [4];
    logic signed [15:0] phasor_operand [4];

    always_ff @(posedge clk) begin
        bin_operand[0] <= in_data[15:0];
        bin_operand[1] <= in_data[31:16];
        bin_operand[2] <= in_data[31:16];
        bin_operand[3] <= in_data[15:0];
        phasor_operand[0] <= phasor_cos;
        phasor_operand[1] <= phasor_sin;
        phasor_operand[2] <= phasor_cos;
        phasor_operand[3] <= phasor_sin;
    end

    // multiply
    logic signed [31:0] re_cos;
    logic signed [31:0] im_sin;
    logic signed [31:0] im_cos;
    logic signed [31:0] re_sin;

    always_ff @(posedge clk) begin
        re_cos <= bin_operand[0] * phasor_operand[0];
        im_sin <= bin_operand[1] * phasor_operand[1];
        im_cos <= bin_operand[2] * phasor_operand[2];
        re_sin <= bin_operand[3] * phasor_operand[3];
    end

    // add with rounding, shift and clip
    localparam logic signed [32:0] HALF = 33'sd16384;

    // The 15 low bits of the sums are shifted out.
    // verilator lint_off UNUSEDSIGNAL
    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [17:0] scaled_re;
    logic signed [17:0] scaled_im;
    logic [15:0]        result_re;
    logic [15:0]        result_im;
    logic               clip_re;
    logic               clip_im;

    assign sum_re    = 33'(re_cos) + 33'(im_sin) + HALF;
    assign sum_im    = 33'(im_cos) - 33'(re_sin) + HALF;
    assign scaled_re = sum_re[32:15];
    assign scaled_im = sum_im[32:15];

    saturate #(.IN_WIDTH(18), .OUT_WIDTH(16)) u_clip_re (
        .value   (scaled_re),
        .result  (result_re),
        .clipped (clip_re)
    );

    saturate #(.IN_WIDTH(18), .OUT_WIDTH(16)) u_clip_im (
        .value   (scaled_im),
        .result  (result_im),
        .clipped (clip_im)
    );

    always_ff @(posedge clk) begin
        out_data <= {result_im, result_re};
    end

    // collect the clips of the frame and add the incoming flag
    logic frame_clip;
    logic frame_clip_next;

    assign frame_clip_next = clip_re | clip_im | (frame_clip & ~sop_delay[LATENCY-2]);

    always_ff @(posedge clk) begin
        frame_clip <= frame_clip_next;
        out_sat    <= frame_clip_next | sat_delay[LATENCY-2];
    end

endmodule
