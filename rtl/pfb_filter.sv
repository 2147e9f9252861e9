// Polyphase filter bank, 256 channels of 4 taps

module pfb_filter
    import mtr_pkg::*;
(
    input  logic        clk,
    input  logic        ram_clk,
    input  logic        rst_n,
    input  logic        ram_enable,

    input  logic        in_sop,
    input  logic [31:0] in_data,
    input  frame_tag_t  in_tag,
    input  logic [63:0] coef,

    output logic        out_sop,
    output logic [31:0] out_data,
    output frame_tag_t  out_tag,
    output logic        out_sat
);

    // Coefficient word w/2 reaches the coef port COEF_LATENCY cycles after
    // word w reaches in_data. coef_store carries the same value.
    localparam int COEF_LATENCY = 4;
    localparam int LATENCY      = COEF_LATENCY + 4;

    // track the word position
    logic       running;
    logic [8:0] word;
    logic       word_running;
    logic [8:0] word_next;

    assign word_next    = in_sop ? 9'd0 : word + 9'd1;
    assign word_running = in_sop | (running & (word != 9'd511));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            word    <= 9'd0;
        end else begin
            running <= word_running;
            word    <= word_next;
        end
    end

    // latch the tag of the frame
    always_ff @(posedge clk) begin
        if (in_sop) begin
            out_tag <= in_tag;
        end
    end

    // delay the frame start with the data
    logic [LATENCY-1:0] sop_delay;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sop_delay <= '0;
        end else begin
            sop_delay <= {sop_delay[LATENCY-2:0], in_sop};
        end
    end

    assign out_sop = sop_delay[LATENCY-1];

    // read the history of word w
    logic       read_en;
    logic [8:0] read_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_en <= 1'b0;
        end else begin
            read_en <= word_running;
        end
    end

    always_ff @(posedge clk) begin
        read_addr <= word_next;
    end

    // follow the read address to the write, three cycles later
    logic [1:0] pending_en;
    logic [8:0] pending_addr [2];
    logic       write_en;
    logic [8:0] write_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_en <= 2'b00;
            write_en   <= 1'b0;
        end else begin
            pending_en <= {pending_en[0], read_en};
            // Drop a write that would meet the read of its own address. Only a
            // restart after the lane clock has stopped mid-frame can cause it,
            // and the frames involved are never warm.
            write_en <= pending_en[1] & ~(word_running & (word_next == pending_addr[1]));
        end
    end

    always_ff @(posedge clk) begin
        pending_addr[0] <= read_addr;
        pending_addr[1] <= pending_addr[0];
        write_addr      <= pending_addr[1];
    end

    // delay the current word to the write
    logic [31:0] sample [4];

    always_ff @(posedge clk) begin
        sample[0] <= in_data;
        sample[1] <= sample[0];
        sample[2] <= sample[1];
        sample[3] <= sample[2];
    end

    // Idle the macros while the lane clock is stopped. The enable is taken one
    // cycle late, so the access set up by the last lane clock edge still takes
    // place and only the repeats of the frozen one are dropped.
    logic ram_on;

    always_ff @(posedge ram_clk) begin
        if (!rst_n) begin
            ram_on <= 1'b0;
        end else begin
            ram_on <= ram_enable;
        end
    end

    logic tap_write;
    logic tap_read;

    assign tap_write = write_en & ram_on;
    assign tap_read  = read_en & ram_on;

    // move each word one macro older
    logic [31:0] tap_rd_data [3];
    logic [31:0] tap_word    [3];
    logic [31:0] tap_wr_data [3];

    assign tap_wr_data[0] = sample[3];
    assign tap_wr_data[1] = tap_word[0];
    assign tap_wr_data[2] = tap_word[1];

    sram_2p_512x32 u_tap1 (
        .clk     (ram_clk),
        .wr_en   (tap_write),
        .wr_addr (write_addr),
        .wr_data (tap_wr_data[0]),
        .rd_en   (tap_read),
        .rd_addr (read_addr),
        .rd_data (tap_rd_data[0])
    );

    sram_2p_512x32 u_tap2 (
        .clk     (ram_clk),
        .wr_en   (tap_write),
        .wr_addr (write_addr),
        .wr_data (tap_wr_data[1]),
        .rd_en   (tap_read),
        .rd_addr (read_addr),
        .rd_data (tap_rd_data[1])
    );

    sram_2p_512x32 u_tap3 (
        .clk     (ram_clk),
        .wr_en   (tap_write),
        .wr_addr (write_addr),
        .wr_data (tap_wr_data[2]),
        .rd_en   (tap_read),
        .rd_addr (read_addr),
        .rd_data (tap_rd_data[2])
    );

    always_ff @(posedge clk) begin
        for (int t = 0; t < 3; t++) begin
            tap_word[t] <= tap_rd_data[t];
        end
    end

    // register the multiplier operands
    logic signed [15:0] op_coef [4];
    logic signed [15:0] op_re   [4];
    logic signed [15:0] op_im   [4];

    always_ff @(posedge clk) begin
        for (int t = 0; t < 4; t++) begin
            op_coef[t] <= coef[16*t +: 16];
        end
        op_re[0] <= sample[3][15:0];
        op_im[0] <= sample[3][31:16];
        for (int t = 1; t < 4; t++) begin
            op_re[t] <= tap_word[t-1][15:0];
            op_im[t] <= tap_word[t-1][31:16];
        end
    end

    // multiply
    logic signed [31:0] product_re [4];
    logic signed [31:0] product_im [4];

    always_ff @(posedge clk) begin
        for (int t = 0; t < 4; t++) begin
            product_re[t] <= op_coef[t] * op_re[t];
            product_im[t] <= op_coef[t] * op_im[t];
        end
    end

    // add in pairs, with the rounding constant in the first pair
    localparam logic signed [32:0] HALF = 33'sd16384;

    logic signed [32:0] pair_re [2];
    logic signed [32:0] pair_im [2];

    always_ff @(posedge clk) begin
        pair_re[0] <= 33'(product_re[0]) + 33'(product_re[1]) + HALF;
        pair_re[1] <= 33'(product_re[2]) + 33'(product_re[3]);
        pair_im[0] <= 33'(product_im[0]) + 33'(product_im[1]) + HALF;
        pair_im[1] <= 33'(product_im[2]) + 33'(product_im[3]);
    end

    // add the pairs, shift and clip
    // The 15 low bits of the totals are shifted out.
    // verilator lint_off UNUSEDSIGNAL
    logic signed [33:0] total_re;
    logic signed [33:0] total_im;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [18:0] scaled_re;
    logic signed [18:0] scaled_im;
    logic               clip_re;
    logic               clip_im;
    logic [15:0]        result_re;
    logic [15:0]        result_im;

    assign total_re  = 34'(pair_re[0]) + 34'(pair_re[1]);
    assign total_im  = 34'(pair_im[0]) + 34'(pair_im[1]);
    assign scaled_re = total_re[33:15];
    assign scaled_im = total_im[33:15];

    saturate #(.IN_WIDTH(19), .OUT_WIDTH(16)) u_clip_re (
        .value   (scaled_re),
        .result  (result_re),
        .clipped (clip_re)
    );

    saturate #(.IN_WIDTH(19), .OUT_WIDTH(16)) u_clip_im (
        .value   (scaled_im),
        .result  (result_im),
        .clipped (clip_im)
    );

    always_ff @(posedge clk) begin
        out_data <= {result_im, result_re};
    end

    // collect the clips of the frame
    logic frame_clip;

    assign frame_clip = (clip_re | clip_im) | (out_sat & ~sop_delay[LATENCY-2]);

    always_ff @(posedge clk) begin
        out_sat <= frame_clip;
    end

endmodule
