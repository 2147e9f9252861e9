// Complex correction products of one tone

module complex_multiply #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_start,
    input  logic [TAG_WIDTH-1:0]  in_tag,
    input  logic signed [31:0]    in_ref_c_re,
    input  logic signed [31:0]    in_ref_c_im,
    input  logic signed [31:0]    in_ref_s_re,
    input  logic signed [31:0]    in_ref_s_im,
    input  logic signed [31:0]    in_t1_c_re,
    input  logic signed [31:0]    in_t1_c_im,
    input  logic signed [31:0]    in_t1_s_re,
    input  logic signed [31:0]    in_t1_s_im,
    input  logic signed [31:0]    in_t2_c_re,
    input  logic signed [31:0]    in_t2_c_im,
    input  logic signed [31:0]    in_t2_s_re,
    input  logic signed [31:0]    in_t2_s_im,
    output logic                  out_valid,
    output logic [1:0]            out_kind,
    output logic [TAG_WIDTH-1:0]  out_tag,
    output logic signed [34:0]    out_re,
    output logic signed [34:0]    out_im
);

    localparam logic [1:0] KIND_REF = 2'd0;
    localparam logic [1:0] KIND_T1 = 2'd1;
    localparam logic [1:0] KIND_T2 = 2'd2;

    // Three real products give each complex product:
    //   k0 = C.re (S.re + S.im), k1 = S.re (C.im - C.re), k2 = S.im (C.re + C.im)
    //   re = k0 - k2, im = k0 + k1
    // Two multipliers share the nine products of a tone over five slots:
    //   slot     0       1       2       3       4
    //   first    R.k0    R.k2    T1.k2   T2.k0   T2.k2
    //   second   R.k1    T1.k0   T1.k1   T2.k1   -
    // The operands of each value must hold from the start to its last slot
    // (R for slots 0 and 1, T1 for 1 and 2, T2 for 3 and 4), and starts must
    // be at least five cycles apart.
    // Every sum below is exact modulo 2^65, which holds re and im.

    // phase[n] is high n + 1 cycles after in_start
    logic [6:0] phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            phase <= {phase[5:0], in_start};
        end
    end

    // Slot s of a tone feeds the multipliers s cycles after in_start, and
    // its products reach the combination three cycles later.
    logic [3:0] input_slot;
    logic       combine_ref;
    logic       combine_t1;
    logic       combine_t2;

    assign input_slot = {phase[2:0], in_start};
    assign combine_ref = phase[3];
    assign combine_t1 = phase[4];
    assign combine_t2 = phase[6];

    // Operand selection

    logic signed [31:0] first_c_re;
    logic signed [31:0] first_c_im;
    logic signed [31:0] first_s_re;
    logic signed [31:0] first_s_im;
    logic               first_k0;
    logic signed [31:0] second_c_re;
    logic signed [31:0] second_c_im;
    logic signed [31:0] second_s_re;
    logic signed [31:0] second_s_im;
    logic               second_k0;

    always_comb begin
        if (input_slot[0] || input_slot[1]) begin
            {first_c_re, first_c_im, first_s_re, first_s_im} = {in_ref_c_re, in_ref_c_im, in_ref_s_re, in_ref_s_im};
        end else if (input_slot[2]) begin
            {first_c_re, first_c_im, first_s_re, first_s_im} = {in_t1_c_re, in_t1_c_im, in_t1_s_re, in_t1_s_im};
        end else begin
            {first_c_re, first_c_im, first_s_re, first_s_im} = {in_t2_c_re, in_t2_c_im, in_t2_s_re, in_t2_s_im};
        end
        first_k0 = input_slot[0] || input_slot[3];

        if (input_slot[0]) begin
            {second_c_re, second_c_im, second_s_re, second_s_im} = {in_ref_c_re, in_ref_c_im, in_ref_s_re, in_ref_s_im};
        end else if (input_slot[1] || input_slot[2]) begin
            {second_c_re, second_c_im, second_s_re, second_s_im} = {in_t1_c_re, in_t1_c_im, in_t1_s_re, in_t1_s_im};
        end else begin
            {second_c_re, second_c_im, second_s_re, second_s_im} = {in_t2_c_re, in_t2_c_im, in_t2_s_re, in_t2_s_im};
        end
        second_k0 = input_slot[1];
    end

    // form the factors: the first multiplier takes k0 or k2, the second k0 or k1
    logic signed [32:0] wide [2];
    logic signed [31:0] narrow [2];
    logic               round [2];

    always_ff @(posedge clk) begin
        wide[0] <= first_k0 ? 33'(first_s_re) + 33'(first_s_im)
                            : 33'(first_c_re) + 33'(first_c_im);
        narrow[0] <= first_k0 ? first_c_re : first_s_im;
        round[0] <= first_k0;
        wide[1] <= second_k0 ? 33'(second_s_re) + 33'(second_s_im)
                             : 33'(second_c_im) - 33'(second_c_re);
        narrow[1] <= second_k0 ? second_c_re : second_s_re;
        round[1] <= second_k0;
    end

    logic signed [64:0] product [2];

    for (genvar index = 0; index < 2; index++) begin : g_product
        logic signed [48:0] upper;
        logic signed [49:0] lower;
        logic               round_k0;

        // split the narrow factor into halves, the low half unsigned
        always_ff @(posedge clk) begin
            upper <= wide[index] * $signed(narrow[index][31:16]);
            lower <= wide[index] * $signed({1'b0, narrow[index][15:0]});
            round_k0 <= round[index];
        end

        // add the halves, with the rounding constant in k0
        always_ff @(posedge clk) begin
            product[index] <= (65'(upper) <<< 16)
                            + 65'(lower)
                            + (round_k0 ? 65'sd536870912 : 65'sd0);
        end
    end

    // Combination

    // k0 of R and T2 comes with k1, so im is formed at once and held; k0 of
    // T1 comes a slot before its k1 and k2. k0 is kept for re in every case.
    logic signed [64:0] kept_k0;
    logic signed [34:0] held_im;

    // verilator lint_off UNUSEDSIGNAL
    logic signed [64:0] sum_re;
    logic signed [64:0] sum_im;
    // verilator lint_on UNUSEDSIGNAL

    assign sum_re = kept_k0 - product[0];
    assign sum_im = (combine_t1 ? kept_k0 : product[0]) + product[1];

    always_ff @(posedge clk) begin
        kept_k0 <= combine_ref ? product[1] : product[0];
        held_im <= sum_im[64:30];
    end

    // drop the 30 fraction bits
    always_ff @(posedge clk) begin
        out_re <= sum_re[64:30];
        out_im <= combine_t1 ? sum_im[64:30] : held_im;
        out_kind <= combine_ref ? KIND_REF : combine_t1 ? KIND_T1 : KIND_T2;
    end

    // carry the tag beside the data
    logic [TAG_WIDTH-1:0] tag_pipe [7];

    always_ff @(posedge clk) begin
        tag_pipe[0] <= in_tag;
        for (int stage = 1; stage < 7; stage++) begin
            tag_pipe[stage] <= tag_pipe[stage-1];
        end
        out_tag <= combine_ref ? tag_pipe[3] : combine_t1 ? tag_pipe[4] : tag_pipe[6];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= combine_ref || combine_t1 || combine_t2;
        end
    end

endmodule
