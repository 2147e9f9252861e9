// Bandaisan-MTR multi-tone receiver core

module bandaisan_mtr
    import mtr_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic        clk_core,
    // The slave's core-down flag is set asynchronously from this pin, while
    // the core's reset synchronizer samples it.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_core_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,

    input  logic        smp0_valid,
    input  logic        smp0_frame,
    input  logic [31:0] smp0_data,
    input  logic        smp1_valid,
    input  logic        smp1_frame,
    input  logic [31:0] smp1_data,

    output logic [63:0] res_tdata,
    output logic        res_tvalid,
    output logic        res_tlast,
    input  logic        res_tready,

    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        irq,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // resets
    logic rst_core;
    logic rst_fabric;

    reset_sync_both u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core)
    );

    reset_sync u_fabric_reset (
        .clk       (clk_fabric),
        .rst_in_n  (rst_fabric_n),
        .test_mode (test_mode),
        .rst_out_n (rst_fabric)
    );

    // Gated clocks. Every enable also holds during a core reset, because the
    // gated registers reset synchronously.
    logic lane_clock_en;
    logic acc_clock_en;
    logic readout_clock_en;
    logic reg_clock_en;
    logic lane_clk;
    logic acc_clk;
    logic readout_clk;
    logic reg_clk;

    clock_gate u_lane_gate (
        .clk       (clk_core),
        .enable    (lane_clock_en || !rst_core),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    clock_gate u_acc_gate (
        .clk       (clk_core),
        .enable    (acc_clock_en || !rst_core),
        .scan_en   (scan_en),
        .gated_clk (acc_clk)
    );

    clock_gate u_readout_gate (
        .clk       (clk_core),
        .enable    (readout_clock_en || !rst_core),
        .scan_en   (scan_en),
        .gated_clk (readout_clk)
    );

    clock_gate u_reg_gate (
        .clk       (clk_core),
        .enable    (reg_clock_en),
        .scan_en   (scan_en),
        .gated_clk (reg_clk)
    );

    // sample capture
    logic        in_valid [LANES];
    logic        in_frame [LANES];
    logic [31:0] in_data  [LANES];

    lane_input u_input0 (
        .clk       (clk_core),
        .rst_n     (rst_core),
        .smp_valid (smp0_valid),
        .smp_frame (smp0_frame),
        .smp_data  (smp0_data),
        .in_valid  (in_valid[0]),
        .in_frame  (in_frame[0]),
        .in_data   (in_data[0])
    );

    lane_input u_input1 (
        .clk       (clk_core),
        .rst_n     (rst_core),
        .smp_valid (smp1_valid),
        .smp_frame (smp1_frame),
        .smp_data  (smp1_data),
        .in_valid  (in_valid[1]),
        .in_frame  (in_frame[1]),
        .in_data   (in_data[1])
    );

    logic        aligned;
    logic        sop;
    logic [8:0]  word_index;
    logic [15:0] frame_number;
    logic        frame_warm;
    logic [1:0]  epoch;
    logic        fault_gap;
    logic        fault_strobe;
    logic        fault_step;

    frame_sync u_frame_sync (
        .clk           (clk_core),
        .rst_n         (rst_core),
        .in_valid0     (in_valid[0]),
        .in_frame0     (in_frame[0]),
        .in_valid1     (in_valid[1]),
        .in_frame1     (in_frame[1]),
        .aligned       (aligned),
        .sop           (sop),
        .word_index    (word_index),
        .frame_number  (frame_number),
        .frame_warm    (frame_warm),
        .epoch         (epoch),
        .fault_gap     (fault_gap),
        .fault_strobe  (fault_strobe),
        .fault_step    (fault_step),
        .lane_clock_en (lane_clock_en)
    );

    // coefficients
    logic [63:0] coef;
    logic        coef_mem_req;
    logic        coef_mem_write;
    logic [7:0]  coef_mem_addr;
    logic [63:0] coef_mem_wdata;
    logic        coef_mem_ack;
    logic [63:0] coef_mem_rdata;

    coef_store u_coef (
        .clk           (clk_core),
        .rst_n         (rst_core),
        .word_index    (word_index),
        .sop           (sop),
        .filter_enable (lane_clock_en),
        .coef          (coef),
        .mem_req       (coef_mem_req),
        .mem_write     (coef_mem_write),
        .mem_addr      (coef_mem_addr),
        .mem_wdata     (coef_mem_wdata),
        .mem_ack       (coef_mem_ack),
        .mem_rdata     (coef_mem_rdata)
    );

    // lanes
    frame_tag_t  tag;
    logic [15:0] phasor_cos;
    logic [15:0] phasor_sin;
    logic        fft_sop     [LANES];
    logic [31:0] fft_data    [LANES];
    frame_tag_t  fft_tag     [LANES];
    logic        frame_done  [LANES];
    logic        frame_sat   [LANES];
    logic        acc_rd_en   [LANES];
    logic [8:0]  acc_rd_addr [LANES];
    logic [31:0] acc_rd_i    [LANES];
    logic [31:0] acc_rd_q    [LANES];

    lane u_lane0 (
        .clk         (lane_clk),
        .acc_clk     (acc_clk),
        .ram_clk     (clk_core),
        .rst_n       (rst_core),
        .ram_enable  (lane_clock_en),
        .in_data     (in_data[0]),
        .sop         (sop),
        .tag         (tag),
        .coef        (coef),
        .epoch       (epoch),
        .phasor_cos  (phasor_cos),
        .phasor_sin  (phasor_sin),
        .fft_sop     (fft_sop[0]),
        .fft_data    (fft_data[0]),
        .fft_tag     (fft_tag[0]),
        .frame_done  (frame_done[0]),
        .frame_sat   (frame_sat[0]),
        .acc_rd_en   (acc_rd_en[0]),
        .acc_rd_addr (acc_rd_addr[0]),
        .acc_rd_i    (acc_rd_i[0]),
        .acc_rd_q    (acc_rd_q[0])
    );

    lane u_lane1 (
        .clk         (lane_clk),
        .acc_clk     (acc_clk),
        .ram_clk     (clk_core),
        .rst_n       (rst_core),
        .ram_enable  (lane_clock_en),
        .in_data     (in_data[1]),
        .sop         (sop),
        .tag         (tag),
        .coef        (coef),
        .epoch       (epoch),
        .phasor_cos  (phasor_cos),
        .phasor_sin  (phasor_sin),
        .fft_sop     (fft_sop[1]),
        .fft_data    (fft_data[1]),
        .fft_tag     (fft_tag[1]),
        .frame_done  (frame_done[1]),
        .frame_sat   (frame_sat[1]),
        .acc_rd_en   (acc_rd_en[1]),
        .acc_rd_addr (acc_rd_addr[1]),
        .acc_rd_i    (acc_rd_i[1]),
        .acc_rd_q    (acc_rd_q[1])
    );

    // drift tracker
    drift_tracker u_tracker (
        .clk        (clk_core),
        .ram_clk    (clk_core),
        .rst_n      (rst_core),
        .fft0_sop   (fft_sop[0]),
        .fft0_data  (fft_data[0]),
        .fft0_tag   (fft_tag[0]),
        .fft1_data  (fft_data[1]),
        .epoch      (epoch),
        .phasor_cos (phasor_cos),
        .phasor_sin (phasor_sin)
    );

    // measurement sequence
    logic        start;
    logic        continuous;
    logic        correct;
    logic        ref_sel;
    logic [15:0] frames;
    logic [3:0]  gain_phase;
    logic [3:0]  gain_rate;
    logic [7:0]  fft_scale;
    logic [3:0]  settle;
    logic        readout_start;
    logic [15:0] meas_count;
    logic [15:0] hdr_frames;
    logic [15:0] hdr_first_frame;
    logic [3:0]  hdr_flags;
    logic        hdr_correct;
    logic        hdr_ref;
    logic        correct_active;
    logic        busy;
    logic        readout_active;
    logic        warm;
    logic        reading_done;
    logic        packet_done;
    logic        corr0_mem_req;
    logic        corr1_mem_req;

    measure_ctrl u_measure (
        .clk              (clk_core),
        .rst_n            (rst_core),
        .sop              (sop),
        .frame_warm       (frame_warm),
        .frame_number     (frame_number),
        .epoch            (epoch),
        .start            (start),
        .continuous       (continuous),
        .correct          (correct),
        .ref_sel          (ref_sel),
        .frames           (frames),
        .gain_phase       (gain_phase),
        .gain_rate        (gain_rate),
        .fft_scale        (fft_scale),
        .settle           (settle),
        .frame_done       (frame_done[0]),
        .frame_sat        (frame_sat[0] || frame_sat[1]),
        .reading_done     (reading_done),
        .packet_done      (packet_done),
        .corr_pending     (corr0_mem_req || corr1_mem_req),
        .tag              (tag),
        .readout_start    (readout_start),
        .meas_count       (meas_count),
        .hdr_frames       (hdr_frames),
        .hdr_first_frame  (hdr_first_frame),
        .hdr_flags        (hdr_flags),
        .hdr_correct      (hdr_correct),
        .hdr_ref          (hdr_ref),
        .correct_active   (correct_active),
        .busy             (busy),
        .readout_active   (readout_active),
        .warm             (warm),
        .acc_clock_en     (acc_clock_en),
        .readout_clock_en (readout_clock_en)
    );

    // readout
    logic        corr0_mem_write;
    logic [8:0]  corr0_mem_addr;
    logic [63:0] corr0_mem_wdata;
    logic        corr0_mem_ack;
    logic [63:0] corr0_mem_rdata;
    logic        corr1_mem_write;
    logic [8:0]  corr1_mem_addr;
    logic [63:0] corr1_mem_wdata;
    logic        corr1_mem_ack;
    logic [63:0] corr1_mem_rdata;

    readout u_readout (
        .clk             (readout_clk),
        .ram_clk         (clk_core),
        .rst_n           (rst_core),
        .readout_start   (readout_start),
        .meas_count      (meas_count),
        .hdr_frames      (hdr_frames),
        .hdr_first_frame (hdr_first_frame),
        .hdr_flags       (hdr_flags),
        .hdr_correct     (hdr_correct),
        .hdr_ref         (hdr_ref),
        .correct_active  (correct_active),
        .acc0_rd_en      (acc_rd_en[0]),
        .acc0_rd_addr    (acc_rd_addr[0]),
        .acc0_rd_i       (acc_rd_i[0]),
        .acc0_rd_q       (acc_rd_q[0]),
        .acc1_rd_en      (acc_rd_en[1]),
        .acc1_rd_addr    (acc_rd_addr[1]),
        .acc1_rd_i       (acc_rd_i[1]),
        .acc1_rd_q       (acc_rd_q[1]),
        .corr0_mem_req   (corr0_mem_req),
        .corr0_mem_write (corr0_mem_write),
        .corr0_mem_addr  (corr0_mem_addr),
        .corr0_mem_wdata (corr0_mem_wdata),
        .corr0_mem_ack   (corr0_mem_ack),
        .corr0_mem_rdata (corr0_mem_rdata),
        .corr1_mem_req   (corr1_mem_req),
        .corr1_mem_write (corr1_mem_write),
        .corr1_mem_addr  (corr1_mem_addr),
        .corr1_mem_wdata (corr1_mem_wdata),
        .corr1_mem_ack   (corr1_mem_ack),
        .corr1_mem_rdata (corr1_mem_rdata),
        .res_tdata       (res_tdata),
        .res_tvalid      (res_tvalid),
        .res_tlast       (res_tlast),
        .res_tready      (res_tready),
        .reading_done    (reading_done),
        .packet_done     (packet_done)
    );

    // registers and the crossing
    logic        x_req;
    logic [13:0] x_addr;
    logic        x_write;
    logic [31:0] x_wdata;
    logic        x_ack;
    logic [31:0] x_rdata;
    logic        x_down_seen;
    logic        irq_core;

    reg_bank u_regs (
        .clk             (clk_core),
        .reg_clk         (reg_clk),
        .rst_n           (rst_core),
        .test_mode       (test_mode),
        .reg_clock_en    (reg_clock_en),
        .x_req           (x_req),
        .x_addr          (x_addr),
        .x_write         (x_write),
        .x_wdata         (x_wdata),
        .x_ack           (x_ack),
        .x_rdata         (x_rdata),
        .x_down_seen     (x_down_seen),
        .sop             (sop),
        .aligned         (aligned),
        .busy            (busy),
        .warm            (warm),
        .readout_active  (readout_active),
        .meas_count      (meas_count),
        .fault_gap       (fault_gap),
        .fault_strobe    (fault_strobe),
        .fault_step      (fault_step),
        .packet_done     (packet_done),
        .start           (start),
        .continuous      (continuous),
        .correct         (correct),
        .ref_sel         (ref_sel),
        .frames          (frames),
        .gain_phase      (gain_phase),
        .gain_rate       (gain_rate),
        .fft_scale       (fft_scale),
        .settle          (settle),
        .coef_mem_req    (coef_mem_req),
        .coef_mem_write  (coef_mem_write),
        .coef_mem_addr   (coef_mem_addr),
        .coef_mem_wdata  (coef_mem_wdata),
        .coef_mem_ack    (coef_mem_ack),
        .coef_mem_rdata  (coef_mem_rdata),
        .corr0_mem_req   (corr0_mem_req),
        .corr0_mem_write (corr0_mem_write),
        .corr0_mem_addr  (corr0_mem_addr),
        .corr0_mem_wdata (corr0_mem_wdata),
        .corr0_mem_ack   (corr0_mem_ack),
        .corr0_mem_rdata (corr0_mem_rdata),
        .corr1_mem_req   (corr1_mem_req),
        .corr1_mem_write (corr1_mem_write),
        .corr1_mem_addr  (corr1_mem_addr),
        .corr1_mem_wdata (corr1_mem_wdata),
        .corr1_mem_ack   (corr1_mem_ack),
        .corr1_mem_rdata (corr1_mem_rdata),
        .irq_core        (irq_core)
    );

    ahb_slave u_ahb (
        .clk           (clk_fabric),
        .rst_n         (rst_fabric),
        .rst_core_n    (rst_core_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .x_req         (x_req),
        .x_addr        (x_addr),
        .x_write       (x_write),
        .x_wdata       (x_wdata),
        .x_ack         (x_ack),
        .x_rdata       (x_rdata),
        .x_down_seen   (x_down_seen),
        .irq_core      (irq_core),
        .irq           (irq)
    );

    // Scan chains are stitched in the layout, so the ports stay open here.
    logic [15:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out       = '0;

endmodule
