// FFT radix-2 step

module fft_step
    import mtr_pkg::*;
#(
    parameter int STEP  = 0,
    parameter int DELAY = 256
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
    output logic        out_sat,

    output logic        ram_enable,
    output logic [7:0]  ram_wr_addr,
    output logic [31:0] ram_wr_data,
    output logic [7:0]  ram_rd_addr,
    // The register delay lines leave the read data unused.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] ram_rd_data
    // verilator lint_on UNUSEDSIGNAL
);

    // Even steps turn the last quarter of every block by -j.
    localparam bit ROTATE     = (STEP % 2) == 0;
    localparam bit USE_RAM    = DELAY >= 64;
    localparam int PHASE_BIT  = $clog2(DELAY);
    localparam logic [8:0] FIRST_OUT = 9'(DELAY);
    localparam logic [8:0] LAST_OUT  = 9'(DELAY - 1);

    function automatic logic [16:0] saturate(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return {1'b1, 16'h7fff};
        end
        if (value < -18'sd32768) begin
            return {1'b1, 16'h8000};
        end
        return {1'b0, value[15:0]};
    endfunction

    // value arrives with the rounding bit already added when halving
    function automatic logic [16:0] scale(input logic signed [17:0] value, input logic halve);
        logic signed [17:0] kept;
        kept = halve ? (value >>> 1) : value;
        return saturate(kept);
    endfunction

    logic [8:0]  last_word;
    logic [8:0]  word;
    frame_tag_t  tag;
    logic        halve;
    logic        phase_b;
    logic        rotate_now;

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
            tag <= in_tag;
        end
    end

    assign out_tag    = tag;
    assign halve      = tag.fft_scale[STEP];
    assign phase_b    = word[PHASE_BIT];
    assign rotate_now = ROTATE && !word[PHASE_BIT] && word[PHASE_BIT - 1];

    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [15:0] f_re;
    logic signed [15:0] f_im;
    logic [31:0]        delayed;

    assign x_re = in_data[15:0];
    assign x_im = in_data[31:16];
    assign f_re = delayed[15:0];
    assign f_im = delayed[31:16];

    // butterfly
    logic [16:0] sum_re;
    logic [16:0] sum_im;
    logic [16:0] diff_re;
    logic [16:0] diff_im;
    logic [16:0] turned_im;

    assign sum_re    = scale(18'(f_re) + 18'(x_re) + 18'(halve), halve);
    assign sum_im    = scale(18'(f_im) + 18'(x_im) + 18'(halve), halve);
    assign diff_re   = scale(18'(f_re) - 18'(x_re) + 18'(halve), halve);
    assign diff_im   = scale(18'(f_im) - 18'(x_im) + 18'(halve), halve);
    assign turned_im = saturate(-18'(f_re));

    logic [31:0] result;
    logic [31:0] feedback;
    logic        clip;

    always_comb begin
        if (phase_b) begin
            result   = {sum_im[15:0], sum_re[15:0]};
            feedback = {diff_im[15:0], diff_re[15:0]};
            clip     = sum_re[16] | sum_im[16] | diff_re[16] | diff_im[16];
        end else if (rotate_now) begin
            result   = {turned_im[15:0], f_im};
            feedback = in_data;
            clip     = turned_im[16];
        end else begin
            result   = delayed;
            feedback = in_data;
            clip     = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        out_data <= result;
    end

    // delay line
    if (USE_RAM) begin : g_ram
        localparam logic [7:0] READ_AHEAD = 8'((3 - DELAY) & 255);

        logic [7:0] rd_addr;

        // Read 2 - DELAY words ahead of the word now in; the write lags by one
        // cycle, so read and write addresses always differ by 3 - DELAY.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                rd_addr    <= 8'd255 + READ_AHEAD;
                ram_enable <= 1'b0;
            end else begin
                rd_addr    <= word[7:0] + READ_AHEAD;
                ram_enable <= 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            ram_wr_data <= feedback;
        end

        assign ram_wr_addr = last_word[7:0];
        assign ram_rd_addr = rd_addr;
        assign delayed     = ram_rd_data;
    end else begin : g_registers
        logic [31:0] line [DELAY];

        always_ff @(posedge clk) begin
            line[0] <= feedback;
            for (int index = 1; index < DELAY; index++) begin
                line[index] <= line[index - 1];
            end
        end

        assign ram_enable  = 1'b0;
        assign ram_wr_addr = '0;
        assign ram_wr_data = '0;
        assign ram_rd_addr = '0;
        assign delayed     = line[DELAY - 1];
    end

    // frame timing and saturation
    logic pending;
    logic start_out;
    logic frame_clip;
    logic clip_so_far;
    logic sat_held;

    assign start_out   = word == FIRST_OUT;
    assign clip_so_far = (start_out ? 1'b0 : frame_clip) | clip;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
            out_sop <= 1'b0;
            out_sat <= 1'b0;
        end else begin
            pending <= in_sop | (pending & !start_out);
            out_sop <= pending & start_out;
            out_sat <= (word == LAST_OUT) & (clip_so_far | sat_held);
        end
    end

    always_ff @(posedge clk) begin
        frame_clip <= clip_so_far;
        if (word == 9'd511) begin
            sat_held <= in_sat;
        end
    end

endmodule
