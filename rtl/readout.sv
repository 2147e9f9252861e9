// Readout of corrected ratios

module readout (
    input  logic        clk,
    input  logic        ram_clk,
    input  logic        rst_n,

    input  logic        readout_start,
    input  logic [15:0] meas_count,
    input  logic [15:0] hdr_frames,
    input  logic [15:0] hdr_first_frame,
    input  logic [3:0]  hdr_flags,
    input  logic        hdr_correct,
    input  logic        hdr_ref,
    input  logic        correct_active,

    output logic        acc0_rd_en,
    output logic [8:0]  acc0_rd_addr,
    input  logic [31:0] acc0_rd_i,
    input  logic [31:0] acc0_rd_q,
    output logic        acc1_rd_en,
    output logic [8:0]  acc1_rd_addr,
    input  logic [31:0] acc1_rd_i,
    input  logic [31:0] acc1_rd_q,

    input  logic        corr0_mem_req,
    input  logic        corr0_mem_write,
    input  logic [8:0]  corr0_mem_addr,
    input  logic [63:0] corr0_mem_wdata,
    output logic        corr0_mem_ack,
    output logic [63:0] corr0_mem_rdata,
    input  logic        corr1_mem_req,
    input  logic        corr1_mem_write,
    input  logic [8:0]  corr1_mem_addr,
    input  logic [63:0] corr1_mem_wdata,
    output logic        corr1_mem_ack,
    output logic [63:0] corr1_mem_rdata,

    output logic [63:0] res_tdata,
    output logic        res_tvalid,
    output logic        res_tlast,
    input  logic        res_tready,

    output logic        reading_done,
    output logic        packet_done
);

    // The output FIFO and its head register hold CAPACITY beats. A tone is
    // read only when both of its beats have room, so the datapath never
    // stalls and back-pressure only delays the reads. With res_tready high a
    // tone holds two places until its second beat is taken, 29 cycles after
    // its read, so the five tones before hold at most 10 places when the next
    // is due and 11 entries never delay a read.
    localparam int FIFO_DEPTH = 11;
    localparam int CAPACITY = FIFO_DEPTH + 1;
    localparam int BEAT_WIDTH = 61;

    localparam logic [1:0] KIND_REF = 2'd0;
    localparam logic [1:0] KIND_T2 = 2'd2;

    localparam logic [63:0] UNITY = 64'h0000_0000_4000_0000;

    typedef struct packed {
        logic [1:0] kind;
        logic       last;
    } value_tag_t;

    typedef struct packed {
        logic       zero;
        logic [7:0] exponent;
        logic       last;
    } beat_info_t;

    typedef struct packed {
        logic       imaginary;
        beat_info_t info;
    } division_tag_t;

    typedef struct packed {
        logic          ratio;
        division_tag_t division;
    } ratio_tag_t;

    // Packet control

    logic       active;
    logic       reading;
    logic [7:0] tone;
    logic [2:0] slot;
    logic       ref_sel;
    logic       correct;
    logic [4:0] reserved;
    logic       start;
    logic       issue_a;
    logic       issue_b;
    logic       beat_taken;
    logic       start_request;

    // The start pulse fans out to the whole FIFO, so it is registered first.
    // The header fields stay stable until packet_done.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_request <= 1'b0;
        end else begin
            start_request <= readout_start;
        end
    end

    assign start = start_request && !active;
    assign issue_a = reading && slot == 3'd0 && reserved <= 5'(CAPACITY - 2);
    assign issue_b = slot == 3'd1;
    assign beat_taken = res_tvalid && res_tready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            reading <= 1'b0;
            tone <= '0;
            slot <= '0;
            reserved <= '0;
            ref_sel <= 1'b0;
            correct <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
                reading <= 1'b1;
                tone <= '0;
                ref_sel <= hdr_ref;
                correct <= correct_active;
            end else if (beat_taken && res_tlast) begin
                active <= 1'b0;
            end

            // read one tone every five cycles at most
            if (issue_a || slot != 3'd0) begin
                slot <= slot == 3'd4 ? 3'd0 : slot + 3'd1;
            end
            if (issue_b) begin
                tone <= tone + 8'd1;
                if (tone == 8'd255) begin
                    reading <= 1'b0;
                end
            end

            // reserve room for the header and for both beats of a tone
            reserved <= reserved
                      + (start ? 5'd1 : 5'd0)
                      + (issue_a ? 5'd2 : 5'd0)
                      - (beat_taken ? 5'd1 : 5'd0);
        end
    end

    // Sum and correction reads

    // Each lane has its own address register, because the lanes lie apart.
    always_ff @(posedge clk) begin
        acc0_rd_addr <= {tone, issue_b};
        acc1_rd_addr <= {tone, issue_b};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc0_rd_en <= 1'b0;
            acc1_rd_en <= 1'b0;
        end else begin
            acc0_rd_en <= issue_a || issue_b;
            acc1_rd_en <= issue_a || issue_b;
        end
    end

    logic       correction_read;
    logic [8:0] correction_addr;

    assign correction_read = (issue_a || issue_b) && correct;
    assign correction_addr = {tone, issue_b};

    logic       corr0_en;
    logic       corr0_wr;
    logic [8:0] corr0_addr;
    logic [63:0] corr0_data;
    logic       corr1_en;
    logic       corr1_wr;
    logic [8:0] corr1_addr;
    logic [63:0] corr1_data;

    correction_port u_corr0_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .read      (correction_read),
        .read_addr (correction_addr),
        .mem_req   (corr0_mem_req),
        .mem_write (corr0_mem_write),
        .mem_addr  (corr0_mem_addr),
        .mem_ack   (corr0_mem_ack),
        .ram_en    (corr0_en),
        .ram_wr    (corr0_wr),
        .ram_addr  (corr0_addr)
    );

    correction_port u_corr1_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .read      (correction_read),
        .read_addr (correction_addr),
        .mem_req   (corr1_mem_req),
        .mem_write (corr1_mem_write),
        .mem_addr  (corr1_mem_addr),
        .mem_ack   (corr1_mem_ack),
        .ram_en    (corr1_en),
        .ram_wr    (corr1_wr),
        .ram_addr  (corr1_addr)
    );

    // The bus holds its write data until the acknowledge, so it goes to the
    // macros without a register.
    sram_1p_512x64 u_corr0 (
        .clk     (ram_clk),
        .en      (corr0_en),
        .wr      (corr0_wr),
        .addr    (corr0_addr),
        .wr_data (corr0_mem_wdata),
        .rd_data (corr0_data)
    );

    sram_1p_512x64 u_corr1 (
        .clk     (ram_clk),
        .en      (corr1_en),
        .wr      (corr1_wr),
        .addr    (corr1_addr),
        .wr_data (corr1_mem_wdata),
        .rd_data (corr1_data)
    );

    assign corr0_mem_rdata = corr0_data;
    assign corr1_mem_rdata = corr1_data;

    // Arrival of the read data

    // A word read at the issue cycle c is on the inputs at c + 3.
    logic [2:0] history_a;
    logic [2:0] history_b;
    logic [2:0] history_last;
    logic       arrive_a;
    logic       arrive_b;
    logic       reading_done_q;
    logic       packet_done_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            history_a <= '0;
            history_b <= '0;
            reading_done_q <= 1'b0;
            packet_done_q <= 1'b0;
        end else begin
            history_a <= {history_a[1:0], issue_a};
            history_b <= {history_b[1:0], issue_b};
            reading_done_q <= arrive_b && history_last[2];
            packet_done_q <= beat_taken && res_tlast;
        end
    end

    always_ff @(posedge clk) begin
        history_last <= {history_last[1:0], tone == 8'd255};
    end

    assign arrive_a = history_a[2];
    assign arrive_b = history_b[2];
    assign reading_done = reading_done_q;
    assign packet_done = packet_done_q;

    // Operand registers

    // Receiver A brings the reference and receiver B both tests. Each value
    // stays until the correction multiplier has taken its last product.
    logic [63:0] ref_sum;
    logic [63:0] ref_correction;
    logic [63:0] t1_sum;
    logic [63:0] t1_correction;
    logic [63:0] t2_sum;
    logic [63:0] t2_correction;
    logic        multiply_start;
    logic        multiply_last;

    always_ff @(posedge clk) begin
        if (arrive_a) begin
            ref_sum <= ref_sel ? {acc1_rd_q, acc1_rd_i} : {acc0_rd_q, acc0_rd_i};
            ref_correction <= !correct ? UNITY : ref_sel ? corr1_data : corr0_data;
        end
        if (arrive_b) begin
            t1_sum <= {acc0_rd_q, acc0_rd_i};
            t1_correction <= correct ? corr0_data : UNITY;
            t2_sum <= {acc1_rd_q, acc1_rd_i};
            t2_correction <= correct ? corr1_data : UNITY;
        end
        multiply_last <= history_last[2];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            multiply_start <= 1'b0;
        end else begin
            multiply_start <= arrive_a;
        end
    end

    // Correction and normalization

    logic               corrected_valid;
    logic [1:0]         corrected_kind;
    logic               corrected_last;
    logic signed [34:0] corrected_re;
    logic signed [34:0] corrected_im;

    complex_multiply #(
        .TAG_WIDTH (1)
    ) u_correct (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_start    (multiply_start),
        .in_tag      (multiply_last),
        .in_ref_c_re (ref_correction[31:0]),
        .in_ref_c_im (ref_correction[63:32]),
        .in_ref_s_re (ref_sum[31:0]),
        .in_ref_s_im (ref_sum[63:32]),
        .in_t1_c_re  (t1_correction[31:0]),
        .in_t1_c_im  (t1_correction[63:32]),
        .in_t1_s_re  (t1_sum[31:0]),
        .in_t1_s_im  (t1_sum[63:32]),
        .in_t2_c_re  (t2_correction[31:0]),
        .in_t2_c_im  (t2_correction[63:32]),
        .in_t2_s_re  (t2_sum[31:0]),
        .in_t2_s_im  (t2_sum[63:32]),
        .out_valid   (corrected_valid),
        .out_kind    (corrected_kind),
        .out_tag     (corrected_last),
        .out_re      (corrected_re),
        .out_im      (corrected_im)
    );

    value_tag_t corrected_tag;

    assign corrected_tag = '{kind: corrected_kind, last: corrected_last};

    logic               normal_valid;
    value_tag_t         normal_tag;
    logic signed [17:0] normal_re;
    logic signed [17:0] normal_im;
    logic signed [5:0]  normal_exponent;

    vector_normalize #(
        .TAG_WIDTH ($bits(value_tag_t))
    ) u_normalize (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (corrected_valid),
        .in_tag       (corrected_tag),
        .in_re        (corrected_re),
        .in_im        (corrected_im),
        .out_valid    (normal_valid),
        .out_tag      (normal_tag),
        .out_re       (normal_re),
        .out_im       (normal_im),
        .out_exponent (normal_exponent)
    );

    // Reference of the tone

    logic               normal_is_ref;
    logic signed [17:0] ref_re;
    logic signed [17:0] ref_im;
    logic signed [5:0]  ref_exponent;

    assign normal_is_ref = normal_valid && normal_tag.kind == KIND_REF;

    always_ff @(posedge clk) begin
        if (normal_is_ref) begin
            ref_re <= normal_re;
            ref_im <= normal_im;
            ref_exponent <= normal_exponent;
        end
    end

    // Numerators and denominator

    // The reference against itself gives den. A test value gives the real
    // part of its numerator when it arrives and the imaginary part in the
    // next cycle, while the normalization holds it.
    logic               second_part;
    logic               cross_valid;
    logic signed [17:0] cross_x;
    logic signed [17:0] cross_y;
    logic signed [17:0] cross_r_re;
    logic signed [17:0] cross_r_im;
    ratio_tag_t         cross_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_part <= 1'b0;
        end else begin
            second_part <= normal_valid && !normal_is_ref;
        end
    end

    assign cross_valid = normal_valid || second_part;
    assign cross_x = second_part ? normal_im : normal_re;
    assign cross_y = second_part ? normal_re : normal_im;
    assign cross_r_re = normal_is_ref ? normal_re : ref_re;
    assign cross_r_im = normal_is_ref ? normal_im : ref_im;

    always_comb begin
        cross_tag.ratio = !normal_is_ref;
        cross_tag.division.imaginary = second_part;
        cross_tag.division.info.zero = ref_exponent == -6'sd17;
        cross_tag.division.info.exponent = 8'(normal_exponent) - 8'(ref_exponent);
        cross_tag.division.info.last = normal_tag.last && normal_tag.kind == KIND_T2;
    end

    logic               product_valid;
    ratio_tag_t         product_tag;
    logic signed [36:0] product;

    cross_product #(
        .TAG_WIDTH ($bits(ratio_tag_t))
    ) u_cross (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (cross_valid),
        .in_tag      (cross_tag),
        .in_subtract (second_part),
        .in_x        (cross_x),
        .in_y        (cross_y),
        .in_r_re     (cross_r_re),
        .in_r_im     (cross_r_im),
        .out_valid   (product_valid),
        .out_tag     (product_tag),
        .out_value   (product)
    );

    // Division: real and imaginary parts in consecutive cycles

    logic [35:0] den;

    always_ff @(posedge clk) begin
        if (product_valid && !product_tag.ratio) begin
            den <= product[35:0];
        end
    end

    logic               quotient_valid;
    division_tag_t      quotient_tag;
    logic signed [24:0] quotient;

    ratio_divider #(
        .TAG_WIDTH ($bits(division_tag_t)),
        .STEPS     (3)
    ) u_divide (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (product_valid && product_tag.ratio),
        .in_tag       (product_tag.division),
        .in_num       (product),
        .in_den       (den),
        .out_valid    (quotient_valid),
        .out_tag      (quotient_tag),
        .out_quotient (quotient)
    );

    // Beat assembly

    logic signed [24:0] quotient_re;

    always_ff @(posedge clk) begin
        if (quotient_valid && !quotient_tag.imaginary) begin
            quotient_re <= quotient;
        end
    end

    // A zero reference gives q = 0 and exp = 0 with its flag.
    logic [63:0] ratio_beat;
    logic [63:0] header_beat;
    logic        beat_write;
    // Bits 5:2 are zero in every beat and are not stored.
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] beat_data;
    // verilator lint_on UNUSEDSIGNAL
    logic        beat_last;

    always_comb begin
        if (quotient_tag.info.zero) begin
            ratio_beat = {25'd0, 25'd0, 8'd0, 5'd0, 1'b1};
        end else begin
            ratio_beat = {quotient_re, quotient, quotient_tag.info.exponent, 5'd0, 1'b0};
        end
    end

    assign header_beat = {meas_count, hdr_frames, hdr_first_frame, 4'd0, hdr_flags, 6'd0, hdr_correct, hdr_ref};

    assign beat_write = start || (quotient_valid && quotient_tag.imaginary);
    assign beat_data = start ? header_beat : ratio_beat;
    assign beat_last = !start && quotient_tag.info.last;

    // Output FIFO

    logic [BEAT_WIDTH-1:0] head;

    result_fifo #(
        .WIDTH (BEAT_WIDTH),
        .DEPTH (FIFO_DEPTH)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (beat_write),
        .in_data   ({beat_data[63:6], beat_data[1:0], beat_last}),
        .out_valid (res_tvalid),
        .out_data  (head),
        .out_ready (res_tready)
    );

    // The head register has no reset, so qualify tlast to keep it known between beats.
    assign res_tdata = {head[60:3], 4'd0, head[2:1]};
    assign res_tlast = res_tvalid & head[0];

endmodule
