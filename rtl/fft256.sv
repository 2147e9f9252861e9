// Streaming 256-point FFT of one lane

module fft256
    import mtr_pkg::*;
(
    input  logic        clk,
    input  logic        ram_clk,
    input  logic        rst_n,
    input  logic        ram_enable,

    input  logic        in_sop,
    input  logic [31:0] in_data,
    input  frame_tag_t  in_tag,
    input  logic        in_sat,

    output logic        out_sop,
    output logic [31:0] out_data,
    output frame_tag_t  out_tag,
    output logic        out_sat
);

    // A frame takes 528 cycles from in_sop to out_sop: the input register,
    // DELAY + 1 in each of the eight steps and three in each twiddle
    // multiplier.

    // Links between the units, in stream order:
    // entry, step 0, step 1, twiddle 0, step 2, step 3, twiddle 1,
    // step 4, step 5, twiddle 2, step 6, step 7.
    localparam int LINKS = 12;

    logic        link_sop  [LINKS];
    logic [31:0] link_data [LINKS];
    frame_tag_t  link_tag  [LINKS];
    logic        link_sat  [LINKS];

    // register the input
    logic        entry_sop;
    logic [31:0] entry_data;
    frame_tag_t  entry_tag;
    logic        entry_sat;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_sop <= 1'b0;
        end else begin
            entry_sop <= in_sop;
        end
    end

    always_ff @(posedge clk) begin
        entry_data <= in_data;
        entry_sat  <= in_sat;
        if (in_sop) begin
            entry_tag <= in_tag;
        end
    end

    assign link_sop[0]  = entry_sop;
    assign link_data[0] = entry_data;
    assign link_tag[0]  = entry_tag;
    assign link_sat[0]  = entry_sat;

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

    // stage 0
    logic        delay256_enable;
    logic [7:0]  delay256_wr_addr;
    logic [31:0] delay256_wr_data;
    logic [7:0]  delay256_rd_addr;
    logic [31:0] delay256_rd_data;

    fft_step #(.STEP(0), .DELAY(256)) u_step0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_sop      (link_sop[0]),
        .in_data     (link_data[0]),
        .in_tag      (link_tag[0]),
        .in_sat      (link_sat[0]),
        .out_sop     (link_sop[1]),
        .out_data    (link_data[1]),
        .out_tag     (link_tag[1]),
        .out_sat     (link_sat[1]),
        .ram_enable  (delay256_enable),
        .ram_wr_addr (delay256_wr_addr),
        .ram_wr_data (delay256_wr_data),
        .ram_rd_addr (delay256_rd_addr),
        .ram_rd_data (delay256_rd_data)
    );

    sram_2p_256x32 u_delay256 (
        .clk     (ram_clk),
        .wr_en   (delay256_enable & ram_on),
        .wr_addr (delay256_wr_addr),
        .wr_data (delay256_wr_data),
        .rd_en   (delay256_enable & ram_on),
        .rd_addr (delay256_rd_addr),
        .rd_data (delay256_rd_data)
    );

    logic        delay128_enable;
    logic [7:0]  delay128_wr_addr;
    logic [31:0] delay128_wr_data;
    logic [7:0]  delay128_rd_addr;
    logic [31:0] delay128_rd_data;

    fft_step #(.STEP(1), .DELAY(128)) u_step1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_sop      (link_sop[1]),
        .in_data     (link_data[1]),
        .in_tag      (link_tag[1]),
        .in_sat      (link_sat[1]),
        .out_sop     (link_sop[2]),
        .out_data    (link_data[2]),
        .out_tag     (link_tag[2]),
        .out_sat     (link_sat[2]),
        .ram_enable  (delay128_enable),
        .ram_wr_addr (delay128_wr_addr),
        .ram_wr_data (delay128_wr_data),
        .ram_rd_addr (delay128_rd_addr),
        .ram_rd_data (delay128_rd_data)
    );

    sram_2p_256x32 u_delay128 (
        .clk     (ram_clk),
        .wr_en   (delay128_enable & ram_on),
        .wr_addr (delay128_wr_addr),
        .wr_data (delay128_wr_data),
        .rd_en   (delay128_enable & ram_on),
        .rd_addr (delay128_rd_addr),
        .rd_data (delay128_rd_data)
    );

    fft_twiddle_multiply #(.STAGE(0)) u_twiddle0 (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_sop   (link_sop[2]),
        .in_data  (link_data[2]),
        .in_tag   (link_tag[2]),
        .in_sat   (link_sat[2]),
        .out_sop  (link_sop[3]),
        .out_data (link_data[3]),
        .out_tag  (link_tag[3]),
        .out_sat  (link_sat[3])
    );

    // stage 1
    logic        delay64_enable;
    logic [7:0]  delay64_wr_addr;
    logic [31:0] delay64_wr_data;
    logic [7:0]  delay64_rd_addr;
    logic [31:0] delay64_rd_data;

    fft_step #(.STEP(2), .DELAY(64)) u_step2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_sop      (link_sop[3]),
        .in_data     (link_data[3]),
        .in_tag      (link_tag[3]),
        .in_sat      (link_sat[3]),
        .out_sop     (link_sop[4]),
        .out_data    (link_data[4]),
        .out_tag     (link_tag[4]),
        .out_sat     (link_sat[4]),
        .ram_enable  (delay64_enable),
        .ram_wr_addr (delay64_wr_addr),
        .ram_wr_data (delay64_wr_data),
        .ram_rd_addr (delay64_rd_addr),
        .ram_rd_data (delay64_rd_data)
    );

    sram_2p_256x32 u_delay64 (
        .clk     (ram_clk),
        .wr_en   (delay64_enable & ram_on),
        .wr_addr (delay64_wr_addr),
        .wr_data (delay64_wr_data),
        .rd_en   (delay64_enable & ram_on),
        .rd_addr (delay64_rd_addr),
        .rd_data (delay64_rd_data)
    );

    // Steps 3 to 7 delay in registers and leave their memory ports open.
    // verilator lint_off PINCONNECTEMPTY
    fft_step #(.STEP(3), .DELAY(32)) u_step3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_sop      (link_sop[4]),
        .in_data     (link_data[4]),
        .in_tag      (link_tag[4]),
        .in_sat      (link_sat[4]),
        .out_sop     (link_sop[5]),
        .out_data    (link_data[5]),
        .out_tag     (link_tag[5]),
        .out_sat     (link_sat[5]),
        .ram_enable  (),
        .ram_wr_addr (),
        .ram_wr_data (),
        .ram_rd_addr (),
        .ram_rd_data ('0)
    );

    fft_twiddle_multiply #(.STAGE(1)) u_twiddle1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_sop   (link_sop[5]),
        .in_data  (link_data[5]),
        .in_tag   (link_tag[5]),
        .in_sat   (link_sat[5]),
        .out_sop  (link_sop[6]),
        .out_data (link_data[6]),
        .out_tag  (link_tag[6]),
        .out_sat  (link_sat[6])
    );

    // stage 2
    fft_step #(.STEP(4), .DELAY(16)) u_step4 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_sop      (link_sop[6]),
        .in_data     (link_data[6]),
        .in_tag      (link_tag[6]),
        .in_sat      (link_sat[6]),
        .out_sop     (link_sop[7]),
        .out_data    (link_data[7]),
        .out_tag     (link_tag[7]),
        .out_sat     (link_sat[7]),
        .ram_enable  (),
        .ram_wr_addr (),
        .ram_wr_data (),
        .ram_rd_addr (),
        .ram_rd_data ('0)
    );

    fft_step #(.STEP(5), .DELAY(8)) u_step5 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_sop      (link_sop[7]),
        .in_data     (link_data[7]),
        .in_tag      (link_tag[7]),
        .in_sat      (link_sat[7]),
        .out_sop     (link_sop[8]),
        .out_data    (link_data[8]),
        .out_tag     (link_tag[8]),
        .out_sat     (link_sat[8]),
        .ram_enable  (),
        .ram_wr_addr (),
        .ram_wr_data (),
        .ram_rd_addr (),
        .ram_rd_data ('0)
    );

    fft_twiddle_multiply #(.STAGE(2)) u_twiddle2 (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_sop   (link_sop[8]),
        .in_data  (link_data[8]),
        .in_tag   (link_tag[8]),
        .in_sat   (link_sat[8]),
        .out_sop  (link_sop[9]),
        .out_data (link_data[9]),
        .out_tag  (link_tag[9]),
        .out_sat  (link_sat[9])
    );

    // stage 3
    fft_step #(.STEP(6), .DELAY(4)) u_step6 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_sop      (link_sop[9]),
        .in_data     (link_data[9]),
        .in_tag      (link_tag[9]),
        .in_sat      (link_sat[9]),
        .out_sop     (link_sop[10]),
        .out_data    (link_data[10]),
        .out_tag     (link_tag[10]),
        .out_sat     (link_sat[10]),
        .ram_enable  (),
        .ram_wr_addr (),
        .ram_wr_data (),
        .ram_rd_addr (),
        .ram_rd_data ('0)
    );

    fft_step #(.STEP(7), .DELAY(2)) u_step7 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_sop      (link_sop[10]),
        .in_data     (link_data[10]),
        .in_tag      (link_tag[10]),
        .in_sat      (link_sat[10]),
        .out_sop     (link_sop[11]),
        .out_data    (link_data[11]),
        .out_tag     (link_tag[11]),
        .out_sat     (link_sat[11]),
        .ram_enable  (),
        .ram_wr_addr (),
        .ram_wr_data (),
        .ram_rd_addr (),
        .ram_rd_data ('0)
    );
    // verilator lint_on PINCONNECTEMPTY

    assign out_sop  = link_sop[11];
    assign out_data = link_data[11];
    assign out_tag  = link_tag[11];
    assign out_sat  = link_sat[11];

endmodule
