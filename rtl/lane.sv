// Lane datapath

module lane
    import mtr_pkg::*;
(
    input  logic        clk,
    input  logic        acc_clk,
    input  logic        ram_clk,
    input  logic        rst_n,
    input  logic        ram_enable,

    input  logic [31:0] in_data,
    input  logic        sop,
    input  frame_tag_t  tag,
    input  logic [63:0] coef,
    input  logic [1:0]  epoch,
    input  logic [15:0] phasor_cos,
    input  logic [15:0] phasor_sin,

    output logic        fft_sop,
    output logic [31:0] fft_data,
    output frame_tag_t  fft_tag,

    output logic        frame_done,
    output logic        frame_sat,

    input  logic        acc_rd_en,
    input  logic [8:0]  acc_rd_addr,
    output logic [31:0] acc_rd_i,
    output logic [31:0] acc_rd_q
);

    logic        pfb_sop;
    logic [31:0] pfb_data;
    frame_tag_t  pfb_tag;
    logic        pfb_sat;

    logic        fft_sat;

    logic        delay_sop;
    logic [31:0] delay_data;
    frame_tag_t  delay_tag;
    logic        delay_sat;

    logic        rot_sop;
    logic [31:0] rot_data;
    frame_tag_t  rot_tag;
    logic        rot_sat;

    pfb_filter u_pfb (
        .clk        (clk),
        .ram_clk    (ram_clk),
        .rst_n      (rst_n),
        .ram_enable (ram_enable),
        .in_sop     (sop),
        .in_data    (in_data),
        .in_tag     (tag),
        .coef       (coef),
        .out_sop    (pfb_sop),
        .out_data   (pfb_data),
        .out_tag    (pfb_tag),
        .out_sat    (pfb_sat)
    );

    fft256 u_fft (
        .clk        (clk),
        .ram_clk    (ram_clk),
        .rst_n      (rst_n),
        .ram_enable (ram_enable),
        .in_sop     (pfb_sop),
        .in_data    (pfb_data),
        .in_tag     (pfb_tag),
        .in_sat     (pfb_sat),
        .out_sop    (fft_sop),
        .out_data   (fft_data),
        .out_tag    (fft_tag),
        .out_sat    (fft_sat)
    );

    bin_delay u_bin_delay (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_sop   (fft_sop),
        .in_data  (fft_data),
        .in_tag   (fft_tag),
        .in_sat   (fft_sat),
        .out_sop  (delay_sop),
        .out_data (delay_data),
        .out_tag  (delay_tag),
        .out_sat  (delay_sat)
    );

    derotator u_derotator (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_sop     (delay_sop),
        .in_data    (delay_data),
        .in_tag     (delay_tag),
        .in_sat     (delay_sat),
        .phasor_cos (phasor_cos),
        .phasor_sin (phasor_sin),
        .out_sop    (rot_sop),
        .out_data   (rot_data),
        .out_tag    (rot_tag),
        .out_sat    (rot_sat)
    );

    accumulator u_accumulator (
        .clk         (acc_clk),
        .ram_clk     (ram_clk),
        .rst_n       (rst_n),
        .in_sop      (rot_sop),
        .in_data     (rot_data),
        .in_tag      (rot_tag),
        .in_sat      (rot_sat),
        .epoch       (epoch),
        .acc_rd_en   (acc_rd_en),
        .acc_rd_addr (acc_rd_addr),
        .acc_rd_i    (acc_rd_i),
        .acc_rd_q    (acc_rd_q),
        .frame_done  (frame_done),
        .frame_sat   (frame_sat)
    );

endmodule
