// Vectoring CORDIC

module cordic_vector (
    input  logic               clk,
    input  logic signed [15:0] re,
    input  logic signed [15:0] im,
    output logic        [23:0] theta
);

    localparam int STAGES = 8;

    // round(atan(2^-n) / (2 pi) * 2^24)
    localparam logic [23:0] ANGLE [16] = '{
        24'd2097152, 24'd1238021, 24'd654136, 24'd332050,
        24'd166669,  24'd83416,   24'd41718,  24'd20860,
        24'd10430,   24'd5215,    24'd2608,   24'd1304,
        24'd652,     24'd326,     24'd163,    24'd81
    };

    typedef struct packed {
        logic [20:0] x;
        logic [20:0] y;
        logic [23:0] z;
    } vector_t;

    function automatic vector_t rotate(vector_t v, int n);
        logic signed [20:0] x;
        logic signed [20:0] y;
        vector_t result;
        x = v.x;
        y = v.y;
        if (!y[20]) begin
            result.x = x + (y >>> n);
            result.y = y - (x >>> n);
            result.z = v.z + ANGLE[n];
        end else begin
            result.x = x - (y >>> n);
            result.y = y + (x >>> n);
            result.z = v.z - ANGLE[n];
        end
        return result;
    endfunction

    // turn the left half plane over by a half turn
    logic signed [20:0] re_wide;
    logic signed [20:0] im_wide;
    vector_t            start;

    assign re_wide = {{5{re[15]}}, re};
    assign im_wide = {{5{im[15]}}, im};

    always_comb begin
        if (re[15]) begin
            start.x = -(re_wide <<< 2);
            start.y = -(im_wide <<< 2);
            start.z = 24'h800000;
        end else begin
            start.x = re_wide <<< 2;
            start.y = im_wide <<< 2;
            start.z = '0;
        end
    end

    // rotate twice per stage
    vector_t stage_q [STAGES];

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        vector_t stage_in;

        if (stage == 0) begin : g_first
            assign stage_in = start;
        end else begin : g_next
            assign stage_in = stage_q[stage - 1];
        end

        always_ff @(posedge clk) begin
            stage_q[stage] <= rotate(rotate(stage_in, 2 * stage), 2 * stage + 1);
        end
    end

    assign theta = stage_q[STAGES - 1].z;

endmodule
