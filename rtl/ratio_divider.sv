// Pipelined quotient of num * 2^22 by den, rounded toward zero

module ratio_divider #(
    parameter int TAG_WIDTH = 1,
    parameter int STEPS = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [TAG_WIDTH-1:0]  in_tag,
    input  logic signed [36:0]    in_num,
    input  logic [35:0]           in_den,
    output logic                  out_valid,
    output logic [TAG_WIDTH-1:0]  out_tag,
    output logic signed [24:0]    out_quotient
);

    // The quotient magnitude is below 2^24 because |num| <= |T'| |R'| and
    // |R'| >= 2^16, so |num| < 4 den. Division starts from |num| >>> 2 and
    // shifts in the two low bits and then 22 zeros, one per step.
    localparam int BITS = 24;
    localparam int STAGES = BITS / STEPS;

    logic                 start_valid;
    logic [TAG_WIDTH-1:0] start_tag;
    logic                 start_negative;
    logic [35:0]          start_remainder;
    logic [1:0]           start_tail;
    logic [35:0]          start_den;

    // take the magnitude
    logic [35:0] magnitude;

    assign magnitude = in_num[36] ? 36'(-in_num) : 36'(in_num);

    always_ff @(posedge clk) begin
        start_tag <= in_tag;
        start_negative <= in_num[36];
        start_remainder <= {2'd0, magnitude[35:2]};
        start_tail <= magnitude[1:0];
        start_den <= in_den;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_valid <= 1'b0;
        end else begin
            start_valid <= in_valid;
        end
    end

    // restoring steps, STEPS per register stage
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        localparam int FIRST_STEP = stage * STEPS;
        localparam int WIDTH = STEPS * (stage + 1);

        logic                 valid;
        logic [TAG_WIDTH-1:0] tag;
        logic                 negative;
        logic [WIDTH-1:0]     quotient;

        logic                 previous_valid;
        logic [TAG_WIDTH-1:0] previous_tag;
        logic                 previous_negative;
        logic [WIDTH-1:0]     previous_quotient;
        logic [35:0]          previous_remainder;
        logic [35:0]          previous_den;
        logic [1:0]           previous_tail;

        if (stage == 0) begin : g_first
            assign previous_valid = start_valid;
            assign previous_tag = start_tag;
            assign previous_negative = start_negative;
            assign previous_quotient = '0;
            assign previous_remainder = start_remainder;
            assign previous_den = start_den;
            assign previous_tail = start_tail;
        end else begin : g_next
            assign previous_valid = g_stage[stage-1].valid;
            assign previous_tag = g_stage[stage-1].tag;
            assign previous_negative = g_stage[stage-1].negative;
            assign previous_quotient = {g_stage[stage-1].quotient, STEPS'(0)};
            assign previous_remainder = g_stage[stage-1].g_carry.remainder;
            assign previous_den = g_stage[stage-1].g_carry.den;
            if (FIRST_STEP < 2) begin : g_tail_in
                assign previous_tail = g_stage[stage-1].g_tail.tail;
            end else begin : g_tail_done
                assign previous_tail = '0;
            end
        end

        logic [WIDTH-1:0] next_quotient;
        logic [35:0]      next_remainder;

        always_comb begin
            logic [36:0] shifted;
            logic [36:0] difference;
            logic        feed;

            next_quotient = previous_quotient;
            next_remainder = previous_remainder;
            for (int step = 0; step < STEPS; step++) begin
                if (FIRST_STEP + step == 0) begin
                    feed = previous_tail[1];
                end else if (FIRST_STEP + step == 1) begin
                    feed = previous_tail[0];
                end else begin
                    feed = 1'b0;
                end
                shifted = {next_remainder, feed};
                difference = shifted - {1'b0, previous_den};
                if (!difference[36]) begin
                    next_remainder = difference[35:0];
                    next_quotient[STEPS - 1 - step] = 1'b1;
                end else begin
                    next_remainder = shifted[35:0];
                end
            end
        end

        always_ff @(posedge clk) begin
            tag <= previous_tag;
            negative <= previous_negative;
            quotient <= next_quotient;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid <= 1'b0;
            end else begin
                valid <= previous_valid;
            end
        end

        // keep the remainder and divisor only where a stage follows
        if (stage < STAGES - 1) begin : g_carry
            logic [35:0] remainder;
            logic [35:0] den;

            always_ff @(posedge clk) begin
                remainder <= next_remainder;
                den <= previous_den;
            end
        end

        // keep the low dividend bits only until they are shifted in
        if (FIRST_STEP + STEPS < 2) begin : g_tail
            logic [1:0] tail;

            always_ff @(posedge clk) begin
                tail <= previous_tail;
            end
        end
    end

    // apply the sign
    logic [BITS-1:0] final_quotient;

    assign final_quotient = g_stage[STAGES-1].quotient;

    always_ff @(posedge clk) begin
        out_tag <= g_stage[STAGES-1].tag;
        if (g_stage[STAGES-1].negative) begin
            out_quotient <= -$signed({1'b0, final_quotient});
        end else begin
            out_quotient <= $signed({1'b0, final_quotient});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= g_stage[STAGES-1].valid;
        end
    end

endmodule
