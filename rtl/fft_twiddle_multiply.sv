// FFT twiddle multiplier

module fft_twiddle_multiply
    import mtr_pkg::*;
#(
    parameter int STAGE = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_sop,
    input  logic [31:0] in_data,
    input  frame_tag_t  in_tag,
    input  logic        in_sat,

    output logic        out_sop,
    output logic [31:0] out_data,
    output frame_tag_t  out_tag,
    output logic        out_sat
);

    localparam int BLOCK_BITS = 8 - 2 * STAGE;

    logic [8:0] last_word;
    logic [8:0] word;

    // count words from the frame's first one
    assign word = in_sop ? 9'd0 : last_word + 9'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_word <= 9'd511;
        end else begin
            last_word <= word;
        end
    end

    // latch the frame's tag
    always_ff @(posedge clk) begin
        if (in_sop) begin
            out_tag <= in_tag;
        end
    end

    // Word 2n + r holds sample n; its place in the block of the stage gives
    // the quarter {g, h} and the index i, and the entry is i (h + 2g) 4^STAGE.
    logic [1:0]              quarter;
    logic [BLOCK_BITS - 3:0] index;
    logic [7:0]              entry;

    assign quarter = {word[BLOCK_BITS - 1], word[BLOCK_BITS]};
    assign index   = word[BLOCK_BITS - 2:1];
    assign entry   = 8'(index * quarter) << (2 * STAGE);

    // register the operands
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [15:0] c;
    logic signed [15:0] d;

    always_ff @(posedge clk) begin
        a <= in_data[15:0];
        b <= in_data[31:16];
        c <= fft_twiddle_pkg::TWIDDLE_RE[entry];
        d <= fft_twiddle_pkg::TWIDDLE_IM[entry];
    end

    // multiply
    logic signed [31:0] product_ac;
    logic signed [31:0] product_bd;
    logic signed [31:0] product_ad;
    logic signed [31:0] product_bc;

    always_ff @(posedge clk) begin
        product_ac <= a * c;
        product_bd <= b * d;
        product_ad <= a * d;
        product_bc <= b * c;
    end

    // add, round and saturate
    function automatic logic [16:0] round_saturate(input logic signed [32:0] value);
        logic signed [32:0] rounded;
        rounded = (value + 33'sd16384) >>> 15;
        if (rounded > 33'sd32767) begin
            return {1'b1, 16'h7fff};
        end
        if (rounded < -33'sd32768) begin
            return {1'b1, 16'h8000};
        end
        return {1'b0, rounded[15:0]};
    endfunction

    logic [16:0] result_re;
    logic [16:0] result_im;

    assign result_re = round_saturate(33'(product_ac) - 33'(product_bd));
    assign result_im = round_saturate(33'(product_ad) + 33'(product_bc));

    always_ff @(posedge clk) begin
        out_data <= {result_im[15:0], result_re[15:0]};
    end

    // frame timing and saturation
    logic [1:0] sop_delay;
    logic [1:0] last_delay;
    logic       frame_clip;
    logic       clip_so_far;
    logic       sat_held;

    assign clip_so_far = (sop_delay[1] ? 1'b0 : frame_clip) | result_re[16] | result_im[16];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sop_delay  <= 2'b00;
            last_delay <= 2'b00;
            out_sop    <= 1'b0;
            out_sat    <= 1'b0;
        end else begin
            sop_delay  <= {sop_delay[0], in_sop};
            last_delay <= {last_delay[0], word == 9'd511};
            out_sop    <= sop_delay[1];
            out_sat    <= last_delay[1] & (clip_so_far | sat_held);
        end
    end

    always_ff @(posedge clk) begin
        frame_clip <= clip_so_far;
        if (word == 9'd511) begin
            sat_held <= in_sat;
        end
    end

endmodule
