// Measurement sequence and frame tags

module measure_ctrl
    import mtr_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sop,
    input  logic        frame_warm,
    input  logic [15:0] frame_number,
    input  logic [1:0]  epoch,

    input  logic        start,
    input  logic        continuous,
    input  logic        correct,
    input  logic        ref_sel,
    input  logic [15:0] frames,
    input  logic [3:0]  gain_phase,
    input  logic [3:0]  gain_rate,
    input  logic [7:0]  fft_scale,
    input  logic [3:0]  settle,

    input  logic        frame_done,
    input  logic        frame_sat,
    input  logic        reading_done,
    input  logic        packet_done,
    input  logic        corr_pending,

    output frame_tag_t  tag,
    output logic        readout_start,
    output logic [15:0] meas_count,
    output logic [15:0] hdr_frames,
    output logic [15:0] hdr_first_frame,
    output logic [3:0]  hdr_flags,
    output logic        hdr_correct,
    output logic        hdr_ref,
    output logic        correct_active,
    output logic        busy,
    output logic        readout_active,
    output logic        warm,
    output logic        acc_clock_en,
    output logic        readout_clock_en
);

    typedef enum logic [2:0] {
        P_IDLE,
        P_GAP,
        P_ACQUIRE,
        P_SETTLE,
        P_ACCUMULATE,
        P_DONE,
        P_READ
    } phase_t;

    phase_t phase;

    // latched settings
    logic        lat_ref;
    logic [15:0] lat_frames;
    logic [15:0] last_index;
    logic [3:0]  lat_gain_phase;
    logic [3:0]  lat_gain_rate;
    logic [7:0]  lat_fft_scale;
    logic [3:0]  lat_settle;
    logic        lat_correct;

    logic        start_pending;
    logic        align_pending;
    logic        need_full;
    logic        start_faulted;
    logic        read_faulted;
    logic        readout_pending;
    logic        acc_on;
    logic [1:0]  epoch_seen;
    logic [2:0]  gap_count;
    logic [3:0]  settle_left;
    logic [15:0] accum_count;
    logic [15:0] first_frame;
    logic        flag_acquired;
    logic        flag_restarted;
    logic        flag_fft_sat;

    // find a fault and its restart
    logic epoch_changed;
    logic done_now;
    logic restart;

    assign epoch_changed = (epoch != epoch_seen);
    assign done_now      = (phase == P_DONE) && frame_done;

    // A last sum written in the cycle of the fault counts as read out.
    assign restart = epoch_changed && !done_now
                     && (phase == P_GAP || phase == P_ACQUIRE || phase == P_SETTLE
                         || phase == P_ACCUMULATE || phase == P_DONE);

    phase_t phase_now;

    assign phase_now = restart ? P_ACQUIRE : phase;

    // Latch the settings when the core sees START, and again when a
    // continuous run begins its next measurement.
    logic start_accept;
    logic continue_now;

    assign start_accept = start && !busy;
    assign continue_now = (phase == P_READ) && reading_done && !readout_pending && continuous;

    // decide the frame whose first word is now
    logic        begin_start;
    logic        gap_open;
    logic        use_ref;
    logic [3:0]  use_settle;
    logic        meas_acquire;
    logic        accumulate_now;
    logic        first_now;
    logic        last_now;

    assign begin_start = sop && phase_now == P_IDLE && (start_pending || start_accept);
    assign gap_open    = sop && phase_now == P_GAP && gap_count >= 3'd4;

    assign use_ref     = start_accept ? ref_sel : lat_ref;
    assign use_settle  = start_accept ? settle : lat_settle;

    assign meas_acquire   = sop && frame_warm
                            && (begin_start || phase_now == P_ACQUIRE || (gap_open && need_full));
    assign accumulate_now = sop && frame_warm
                            && (phase_now == P_ACCUMULATE || (gap_open && !need_full));
    assign first_now      = accumulate_now && (accum_count == 16'd0);
    assign last_now       = accumulate_now && (accum_count == last_index);

    always_comb begin
        tag            = '0;
        tag.epoch      = epoch;
        tag.warm       = frame_warm;
        tag.acquire    = meas_acquire || (sop && frame_warm && align_pending);
        tag.accumulate = accumulate_now;
        tag.first      = first_now;
        tag.last       = last_now;
        tag.ref_lane   = use_ref;
        tag.gain_phase = start_accept ? gain_phase : lat_gain_phase;
        tag.gain_rate  = start_accept ? gain_rate : lat_gain_rate;
        tag.fft_scale  = start_accept ? fft_scale : lat_fft_scale;
        tag.number     = frame_number;
    end

    logic start_readout;

    assign start_readout = !readout_active
                           && (done_now || (phase == P_READ && readout_pending));

    // step the sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase           <= P_IDLE;
            lat_ref         <= 1'b0;
            lat_frames      <= 16'd1;
            last_index      <= 16'd0;
            lat_gain_phase  <= 4'd1;
            lat_gain_rate   <= 4'd4;
            lat_fft_scale   <= 8'hFF;
            lat_settle      <= 4'd0;
            lat_correct     <= 1'b0;
            start_pending   <= 1'b0;
            align_pending   <= 1'b1;
            need_full       <= 1'b0;
            start_faulted   <= 1'b0;
            read_faulted    <= 1'b0;
            readout_pending <= 1'b0;
            epoch_seen      <= 2'd0;
            gap_count       <= 3'd7;
            settle_left     <= 4'd0;
            accum_count     <= 16'd0;
            first_frame     <= 16'd0;
            flag_acquired   <= 1'b0;
            flag_restarted  <= 1'b0;
            flag_fft_sat    <= 1'b0;
        end else begin
            epoch_seen <= epoch;

            // remember a fault, also one between a start and its first
            // frame, and one after the readout of a packet has begun
            if (epoch_changed) begin
                align_pending <= 1'b1;
                if (start_pending) begin
                    start_faulted <= 1'b1;
                end
                if (phase == P_READ || done_now) begin
                    read_faulted <= 1'b1;
                end
            end

            // restart a measurement whose readout has not begun
            if (restart) begin
                phase          <= P_ACQUIRE;
                accum_count    <= 16'd0;
                flag_acquired  <= 1'b0;
                flag_restarted <= 1'b1;
                flag_fft_sat   <= 1'b0;
            end else if (phase == P_ACCUMULATE || phase == P_DONE) begin
                if (frame_sat) begin
                    flag_fft_sat <= 1'b1;
                end
            end

            // take a start that arrives between frames
            if (start_accept && !sop) begin
                start_pending <= 1'b1;
            end
            if (start_accept || continue_now) begin
                lat_ref        <= ref_sel;
                lat_frames     <= frames;
                last_index     <= (frames == 16'd0) ? 16'd0 : frames - 16'd1;
                lat_gain_phase <= gain_phase;
                lat_gain_rate  <= gain_rate;
                lat_fft_scale  <= fft_scale;
                lat_settle     <= settle;
                lat_correct    <= correct;
            end

            // count frames after the last accumulated one
            if (sop) begin
                if (last_now) begin
                    gap_count <= 3'd0;
                end else if (gap_count != 3'd7) begin
                    gap_count <= gap_count + 3'd1;
                end
            end

            if (sop && frame_warm) begin
                align_pending <= 1'b0;
            end

            // begin a started measurement at its first frame
            if (begin_start) begin
                start_pending  <= 1'b0;
                start_faulted  <= 1'b0;
                accum_count    <= 16'd0;
                flag_acquired  <= 1'b0;
                flag_restarted <= start_faulted || (epoch_changed && start_pending);
                flag_fft_sat   <= 1'b0;
                phase          <= P_ACQUIRE;
            end

            // advance at the first word of a warm frame
            if (meas_acquire) begin
                flag_acquired <= 1'b1;
                settle_left   <= use_settle;
                phase         <= (use_settle == 4'd0) ? P_ACCUMULATE : P_SETTLE;
            end else if (gap_open && !frame_warm) begin
                phase <= P_ACQUIRE;
            end else if (sop && frame_warm && phase_now == P_SETTLE) begin
                settle_left <= settle_left - 4'd1;
                if (settle_left == 4'd1) begin
                    phase <= P_ACCUMULATE;
                end
            end else if (accumulate_now) begin
                accum_count <= accum_count + 16'd1;
                if (first_now) begin
                    first_frame <= frame_number;
                end
                phase <= last_now ? P_DONE : P_ACCUMULATE;
            end

            // start the readout once the last sum is written and the
            // previous packet has gone
            if (done_now) begin
                phase           <= P_READ;
                readout_pending <= readout_active;
            end
            if (start_readout) begin
                readout_pending <= 1'b0;
            end

            // Begin the next measurement when the last sums have been read.
            // It acquires and settles when REFSEL has changed or when a
            // fault came after the readout of the packet began, in this
            // cycle included; otherwise its first frame is accumulated at
            // once. A first frame that is not warm waits for warm-up and
            // acquires.
            if (phase == P_READ && reading_done && !readout_pending) begin
                read_faulted <= 1'b0;
                if (continuous) begin
                    phase          <= P_GAP;
                    need_full      <= (ref_sel != lat_ref) || read_faulted || epoch_changed;
                    accum_count    <= 16'd0;
                    flag_acquired  <= 1'b0;
                    flag_restarted <= 1'b0;
                    flag_fft_sat   <= 1'b0;
                end else begin
                    phase <= P_IDLE;
                end
            end
        end
    end

    // hold the header from the readout start to the last beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            readout_start   <= 1'b0;
            readout_active  <= 1'b0;
            meas_count      <= 16'd0;
            hdr_frames      <= 16'd1;
            hdr_first_frame <= 16'd0;
            hdr_flags       <= 4'd0;
            hdr_correct     <= 1'b0;
            hdr_ref         <= 1'b0;
        end else begin
            readout_start <= start_readout;
            if (start_readout) begin
                readout_active  <= 1'b1;
                hdr_frames      <= (lat_frames == 16'd0) ? 16'd1 : lat_frames;
                hdr_first_frame <= first_frame;
                hdr_flags       <= {flag_acquired, flag_restarted,
                                    1'b0,
                                    flag_fft_sat || (done_now && frame_sat)};
                hdr_correct     <= lat_correct;
                hdr_ref         <= lat_ref;
            end else if (packet_done) begin
                readout_active <= 1'b0;
                meas_count     <= meas_count + 16'd1;
            end
        end
    end

    assign correct_active = hdr_correct;

    // run the accumulate clock from the first summed frame to the end of the readout
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc_on <= 1'b0;
        end else if (sop && first_now) begin
            acc_on <= 1'b1;
        end else if (start_readout) begin
            acc_on <= 1'b0;
        end
    end

    assign acc_clock_en     = acc_on || readout_active || first_now;
    assign readout_clock_en = readout_active || corr_pending;
    assign busy             = (phase != P_IDLE) || readout_active || start_pending;

    // report the history state of the latest frame
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            warm <= 1'b0;
        end else if (sop) begin
            warm <= frame_warm;
        end else if (epoch_changed) begin
            warm <= 1'b0;
        end
    end

endmodule
