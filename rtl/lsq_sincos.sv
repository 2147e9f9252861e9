// Polynomial sine and cosine

module lsq_sincos
    import lsq_sincos_pkg::*;
(
    input  logic        clk,
    input  logic [17:0] phase,
    output logic [15:0] cos,
    output logic [15:0] sin
);

    // fold the phase into one octant
    logic [2:0]  octant1;
    logic [15:0] point1;

    always_ff @(posedge clk) begin
        octant1 <= phase[17:15];
        point1  <= {phase[14:0] ^ {15{phase[15]}}, 1'b1};
    end

    // square the point
    logic [2:0]  octant2;
    logic [15:0] point2;
    logic [17:0] square2;
    // The low bits of each power are dropped.
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] square_full;
    // verilator lint_on UNUSEDSIGNAL

    assign square_full = point1 * point1;

    always_ff @(posedge clk) begin
        octant2 <= octant1;
        point2  <= point1;
        square2 <= square_full[31:14];
    end

    // form the cube and fourth power
    logic [2:0]  octant3;
    logic [17:0] power1_3;
    logic [17:0] power2_3;
    logic [17:0] power3_3;
    logic [17:0] power4_3;
    // verilator lint_off UNUSEDSIGNAL
    logic [33:0] cube_full;
    logic [35:0] fourth_full;
    // verilator lint_on UNUSEDSIGNAL

    assign cube_full   = square2 * point2;
    assign fourth_full = square2 * square2;

    always_ff @(posedge clk) begin
        octant3  <= octant2;
        power1_3 <= {point2, 2'b00};
        power2_3 <= square2;
        power3_3 <= cube_full[33:16];
        power4_3 <= fourth_full[35:18];
    end

    // multiply by the coefficients
    logic signed [18:0] power1;
    logic signed [18:0] power2;
    logic signed [18:0] power3;
    logic signed [18:0] power4;

    assign power1 = {1'b0, power1_3};
    assign power2 = {1'b0, power2_3};
    assign power3 = {1'b0, power3_3};
    assign power4 = {1'b0, power4_3};

    logic [2:0]         octant4;
    logic signed [36:0] sin_term1;
    logic signed [36:0] sin_term2;
    logic signed [36:0] sin_term3;
    logic signed [36:0] sin_term4;
    logic signed [36:0] cos_term1;
    logic signed [36:0] cos_term2;
    logic signed [36:0] cos_term3;
    logic signed [36:0] cos_term4;

    always_ff @(posedge clk) begin
        octant4   <= octant3;
        sin_term1 <= SIN_K1 * power1;
        sin_term2 <= SIN_K2 * power2;
        sin_term3 <= SIN_K3 * power3;
        sin_term4 <= SIN_K4 * power4;
        cos_term1 <= COS_K1 * power1;
        cos_term2 <= COS_K2 * power2;
        cos_term3 <= COS_K3 * power3;
        cos_term4 <= COS_K4 * power4;
    end

    // sum, round and clip
    localparam logic signed [39:0] ROUND    = 40'sd1 <<< 19;
    localparam logic signed [39:0] SIN_BASE = (40'(SIN_K0) <<< 18) + ROUND;
    localparam logic signed [39:0] COS_BASE = (40'(COS_K0) <<< 18) + ROUND;

    logic signed [39:0] sin_sum;
    logic signed [39:0] cos_sum;
    logic [14:0]        sin_octant;
    logic [14:0]        cos_octant;

    assign sin_sum = SIN_BASE + 40'(sin_term1) + 40'(sin_term2) + 40'(sin_term3) + 40'(sin_term4);
    assign cos_sum = COS_BASE + 40'(cos_term1) + 40'(cos_term2) + 40'(cos_term3) + 40'(cos_term4);

    // The 20 low bits of a sum are rounded off.
    // verilator lint_off UNUSEDSIGNAL
    function automatic logic [14:0] clip(logic signed [39:0] sum);
    // verilator lint_on UNUSEDSIGNAL
        if (sum[39]) begin
            return '0;
        end
        if (sum[38:35] != '0) begin
            return '1;
        end
        return sum[34:20];
    endfunction

    assign sin_octant = clip(sin_sum);
    assign cos_octant = clip(cos_sum);

    // unfold the octant
    logic        swap;
    logic        negate_sin;
    logic        negate_cos;
    logic [15:0] sin_folded;
    logic [15:0] cos_folded;

    assign swap       = octant4[0] ^ octant4[1];
    assign negate_sin = octant4[2];
    assign negate_cos = octant4[1] ^ octant4[2];
    assign sin_folded = {1'b0, swap ? cos_octant : sin_octant};
    assign cos_folded = {1'b0, swap ? sin_octant : cos_octant};

    always_ff @(posedge clk) begin
        sin <= negate_sin ? -sin_folded : sin_folded;
        cos <= negate_cos ? -cos_folded : cos_folded;
    end

endmodule
