// Measurement sequence testbench

module measure_ctrl_tb;

    import mtr_pkg::*;

    // Frames are shortened to 64 cycles. The pipeline to the accumulator
    // and the readout keep their proportions to a frame.
    localparam int FRAME_LENGTH = 64;
    localparam int PIPELINE     = 80;
    localparam int READ_CYCLES  = 124;
    localparam int TAIL_CYCLES  = 10;

    typedef struct {
        int count;
        int frames;
        int first;
        bit acquired;
        bit restarted;
        bit spare;
        bit fft_sat;
        bit correct;
        bit ref_lane;
    } header_t;

    typedef struct {
        frame_tag_t tag;
        int         sop_cycle;
    } flight_t;

    int passed = 0;
    int failed = 0;

    function automatic void check(bit ok, string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $error("FAIL %s", what);
        end
    endfunction

    // clock and reset
    logic clk   = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    always #4 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // inputs
    logic        sop          = 1'b0;
    logic        frame_warm   = 1'b0;
    logic [15:0] frame_number = '0;
    logic [1:0]  epoch        = '0;
    logic        start        = 1'b0;
    logic        continuous   = 1'b0;
    logic        correct      = 1'b0;
    logic        ref_sel      = 1'b0;
    logic [15:0] frames       = 16'd1;
    logic [3:0]  gain_phase   = 4'd1;
    logic [3:0]  gain_rate    = 4'd4;
    logic [7:0]  fft_scale    = 8'hFF;
    logic [3:0]  settle       = 4'd0;
    logic        frame_done   = 1'b0;
    logic        frame_sat    = 1'b0;
    logic        reading_done = 1'b0;
    logic        packet_done  = 1'b0;
    logic        corr_pending = 1'b0;

    // outputs
    frame_tag_t  tag;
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
    logic        acc_clock_en;
    logic        readout_clock_en;

    measure_ctrl u_measure (
        .clk              (clk),
        .rst_n            (rst_n),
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
        .frame_done       (frame_done),
        .frame_sat        (frame_sat),
        .reading_done     (reading_done),
        .packet_done      (packet_done),
        .corr_pending     (corr_pending),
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

    // Frame source. A frame begins every FRAME_LENGTH cycles while the lanes
    // are aligned. The fourth frame after an alignment is the first warm one.
    bit streaming      = 1'b0;
    int phase_in_frame = 0;
    int since_align    = 0;
    int next_number    = 0;

    always @(posedge clk) begin
        sop <= 1'b0;
        if (streaming) begin
            if (phase_in_frame == 0) begin
                sop          <= 1'b1;
                frame_number <= 16'(next_number);
                frame_warm   <= (since_align >= 3);
                next_number  <= next_number + 1;
                since_align  <= since_align + 1;
            end
            phase_in_frame <= (phase_in_frame + 1) % FRAME_LENGTH;
        end
    end

    // tag log, one entry per frame number
    frame_tag_t tag_log [int];
    flight_t    flights [$];
    bit         sat_fft [int];

    always @(posedge clk) begin
        if (rst_n && sop) begin
            flight_t f;
            tag_log[int'(frame_number)] = tag;
            check(tag.number == frame_number && tag.warm == frame_warm && tag.epoch == epoch,
                  $sformatf("frame %0d tag carries number, warm and epoch", frame_number));
            check(frame_warm || !(tag.acquire || tag.accumulate || tag.first || tag.last),
                  $sformatf("frame %0d not warm has no acquire or accumulate", frame_number));
            check(!tag.first || tag.accumulate, "first only on an accumulated frame");
            check(!tag.last || tag.accumulate, "last only on an accumulated frame");
            f.tag       = tag;
            f.sop_cycle = cycle;
            flights.push_back(f);
        end
    end

    // Accumulator stand-in. Each frame reaches the accumulator PIPELINE
    // cycles after its first word, and its last sum is written at its end.
    always @(posedge clk) begin
        frame_done <= 1'b0;
        frame_sat  <= 1'b0;
        while (flights.size() > 0 && flights[0].sop_cycle + PIPELINE + FRAME_LENGTH - 1 <= cycle) begin
            flight_t f;
            f = flights.pop_front();
            if (rst_n && f.tag.warm && f.tag.accumulate && f.tag.epoch == epoch) begin
                if (sat_fft.exists(int'(f.tag.number))) begin
                    frame_sat <= 1'b1;
                end
                if (f.tag.last) begin
                    frame_done <= 1'b1;
                end
            end
        end
    end

    // check the clocks while an accumulated frame is in flight
    int acc_clock_misses = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            foreach (flights[i]) begin
                if (flights[i].tag.accumulate && flights[i].tag.epoch == epoch && !acc_clock_en
                    && flights[i].sop_cycle < cycle) begin
                    acc_clock_misses++;
                end
            end
        end
    end

    // Readout stand-in, with a read time that a test can stretch
    header_t headers [$];
    int      read_cycles   = READ_CYCLES;
    int      tail_cycles   = TAIL_CYCLES;
    bit      reading       = 1'b0;
    int      read_left     = 0;
    int      tail_left     = 0;
    int      frame_done_at = -10;
    int      start_at      = -10;
    int      start_faults  = 0;
    int      readout_clock_misses = 0;

    always @(posedge clk) begin
        reading_done <= 1'b0;
        packet_done  <= 1'b0;
        if (!rst_n) begin
            reading   = 1'b0;
            read_left = 0;
            tail_left = 0;
        end else begin
            if (frame_done) begin
                frame_done_at = cycle;
            end
            if (reading && !(acc_clock_en && readout_clock_en)) begin
                readout_clock_misses++;
            end
            if (readout_start) begin
                header_t h;
                start_at = cycle;
                if (reading) begin
                    start_faults++;
                end
                h.count     = int'(meas_count);
                h.frames    = int'(hdr_frames);
                h.first     = int'(hdr_first_frame);
                h.acquired  = hdr_flags[3];
                h.restarted = hdr_flags[2];
                h.spare     = hdr_flags[1];
                h.fft_sat   = hdr_flags[0];
                h.correct   = hdr_correct;
                h.ref_lane  = hdr_ref;
                headers.push_back(h);
                check(correct_active == hdr_correct, "correct_active follows the packet");
                check(readout_active, "readout active with its start");
                reading   = 1'b1;
                read_left = read_cycles;
                tail_left = read_cycles + tail_cycles;
            end else if (reading) begin
                read_left--;
                tail_left--;
                if (read_left == 0) begin
                    reading_done <= 1'b1;
                end
                if (tail_left == 0) begin
                    packet_done <= 1'b1;
                    reading     = 1'b0;
                end
            end
        end
    end

    // stimulus tasks
    task automatic reset_all();
        @(negedge clk);
        rst_n      = 1'b0;
        streaming  = 1'b0;
        start      = 1'b0;
        continuous = 1'b0;
        correct    = 1'b0;
        ref_sel    = 1'b0;
        frames     = 16'd1;
        gain_phase = 4'd1;
        gain_rate  = 4'd4;
        fft_scale  = 8'hFF;
        settle     = 4'd0;
        epoch      = 2'd0;
        read_cycles = READ_CYCLES;
        tail_cycles = TAIL_CYCLES;
        repeat (4) @(negedge clk);
        next_number    = 0;
        since_align    = 0;
        phase_in_frame = 0;
        tag_log.delete();
        flights.delete();
        headers.delete();
        sat_fft.delete();
        acc_clock_misses     = 0;
        readout_clock_misses = 0;
        start_faults         = 0;
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
    endtask

    task automatic align();
        @(negedge clk);
        since_align    = 0;
        phase_in_frame = 0;
        streaming      = 1'b1;
    endtask

    // wait until a frame has begun, then move a few cycles into it
    task automatic wait_frame(int number);
        int guard_cycles;
        guard_cycles = 0;
        while (next_number <= number && guard_cycles < 200000) begin
            @(posedge clk);
            guard_cycles++;
        end
        repeat (5) @(negedge clk);
    endtask

    task automatic pulse_start();
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
    endtask

    // break the stream: the epoch moves on and the lanes realign after a gap
    task automatic fault(int gap);
        @(negedge clk);
        epoch     = epoch + 2'd1;
        streaming = 1'b0;
        repeat (gap) @(negedge clk);
        align();
    endtask

    task automatic wait_packets(int count);
        int guard_cycles;
        guard_cycles = 0;
        while (int'(meas_count) < count && guard_cycles < 200000) begin
            @(posedge clk);
            guard_cycles++;
        end
        check(int'(meas_count) >= count, $sformatf("%0d packets sent", count));
        repeat (3) @(negedge clk);
    endtask

    task automatic wait_idle();
        int guard_cycles;
        guard_cycles = 0;
        while (busy && guard_cycles < 200000) begin
            @(posedge clk);
            guard_cycles++;
        end
        check(!busy, "BUSY falls");
    endtask

    // frame and header checks
    function automatic void expect_frame(int number, bit acquire, bit accumulate, bit first,
                                         bit last, string what);
        frame_tag_t t;
        if (!tag_log.exists(number)) begin
            check(1'b0, $sformatf("%s: frame %0d was seen", what, number));
            return;
        end
        t = tag_log[number];
        check(t.acquire == acquire && t.accumulate == accumulate && t.first == first && t.last == last,
              $sformatf("%s: frame %0d acquire %0d accumulate %0d first %0d last %0d, expected %0d %0d %0d %0d",
                        what, number, t.acquire, t.accumulate, t.first, t.last,
                        acquire, accumulate, first, last));
    endfunction

    function automatic void expect_plain(int from, int to, string what);
        for (int n = from; n <= to; n++) begin
            expect_frame(n, 1'b0, 1'b0, 1'b0, 1'b0, what);
        end
    endfunction

    function automatic void expect_settings(int number, bit ref_lane, bit [3:0] phase_gain,
                                            bit [3:0] rate_gain, bit [7:0] scale, string what);
        frame_tag_t t;
        t = tag_log[number];
        check(t.ref_lane == ref_lane && t.gain_phase == phase_gain && t.gain_rate == rate_gain
              && t.fft_scale == scale,
              $sformatf("%s: frame %0d settings ref %0d gains %0d/%0d scale %02h", what, number,
                        t.ref_lane, t.gain_phase, t.gain_rate, t.fft_scale));
    endfunction

    // sequence: acquire, settle, then accumulate frames first..first+count-1
    function automatic void expect_sequence(int acquire_frame, int settle_count, int count,
                                            string what);
        int first;
        first = acquire_frame + 1 + settle_count;
        if (acquire_frame >= 0) begin
            expect_frame(acquire_frame, 1'b1, 1'b0, 1'b0, 1'b0, what);
        end
        expect_plain(acquire_frame + 1, first - 1, what);
        for (int n = 0; n < count; n++) begin
            expect_frame(first + n, 1'b0, 1'b1, n == 0, n == count - 1, what);
        end
    endfunction

    function automatic void expect_header(int index, int count, int frames_averaged, int first,
                                          bit acquired, bit restarted, bit fft_sat,
                                          bit correct_flag, bit ref_lane, string what);
        header_t h;
        if (index >= headers.size()) begin
            check(1'b0, $sformatf("%s: header %0d was sent", what, index));
            return;
        end
        h = headers[index];
        check(h.count == count && h.frames == frames_averaged && h.first == first
              && h.acquired == acquired && h.restarted == restarted && !h.spare
              && h.fft_sat == fft_sat && h.correct == correct_flag && h.ref_lane == ref_lane,
              $sformatf("%s: header count %0d frames %0d first %0d flags A%0d R%0d S%0d FS%0d correct %0d ref %0d",
                        what, h.count, h.frames, h.first, h.acquired, h.restarted, h.spare,
                        h.fft_sat, h.correct, h.ref_lane));
    endfunction

    function automatic void expect_clean(string what);
        check(acc_clock_misses == 0, $sformatf("%s: accumulate clock on for every summed frame", what));
        check(readout_clock_misses == 0, $sformatf("%s: clocks on during the readout", what));
        check(start_faults == 0, $sformatf("%s: no readout start during a readout", what));
    endfunction

    // tests
    initial begin
        $display("measure_ctrl: alignment and idle frames");
        reset_all();
        check(!busy && !readout_active && !acc_clock_en && !readout_clock_en, "idle after reset");
        align();
        wait_frame(7);
        expect_plain(0, 2, "warm-up");
        expect_frame(3, 1'b1, 1'b0, 1'b0, 1'b0, "first warm frame acquires");
        expect_plain(4, 6, "idle frames");
        check(warm, "STATUS.WARM after warm-up");
        expect_settings(5, 1'b0, 4'd1, 4'd4, 8'hFF, "reset settings");
        check(!busy, "idle without a start");

        $display("measure_ctrl: single measurement");
        @(negedge clk);
        ref_sel    = 1'b1;
        frames     = 16'd3;
        settle     = 4'd2;
        gain_phase = 4'd3;
        gain_rate  = 4'd7;
        fft_scale  = 8'h5A;
        correct    = 1'b1;
        wait_frame(8);
        pulse_start();
        @(negedge clk);
        check(busy, "BUSY after START");
        wait_frame(10);
        fft_scale = 8'h11;
        ref_sel   = 1'b0;
        pulse_start();
        wait_packets(1);
        wait_idle();
        expect_plain(7, 8, "before the start");
        expect_sequence(9, 2, 3, "single");
        expect_plain(15, 17, "after the measurement");
        expect_settings(8, 1'b0, 4'd1, 4'd4, 8'hFF, "frame before the start");
        expect_settings(9, 1'b1, 4'd3, 4'd7, 8'h5A, "start frame latches");
        expect_settings(16, 1'b1, 4'd3, 4'd7, 8'h5A, "writes wait for the next start");
        expect_header(0, 0, 3, 12, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, "single");
        check(headers.size() == 1, "START while BUSY is ignored");
        check(meas_count == 16'd1, "MEAS_COUNT after one packet");
        check(!acc_clock_en && !readout_clock_en, "gated clocks off after the packet");
        expect_clean("single");

        $display("measure_ctrl: readout starts in the cycle after the last sum");
        begin
            reset_all();
            align();
            wait_frame(4);
            pulse_start();
            wait_packets(1);
            check(start_at == frame_done_at + 1, $sformatf("readout start %0d after frame_done %0d",
                                                           start_at, frame_done_at));
            expect_sequence(5, 0, 1, "FRAMES=1");
            expect_header(0, 0, 1, 6, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, "FRAMES=1");
        end

        $display("measure_ctrl: settings written after START belong to the next measurement");
        reset_all();
        @(negedge clk);
        frames = 16'd2;
        align();
        wait_frame(4);
        pulse_start();
        @(negedge clk);
        check(busy, "BUSY rises with the start");
        ref_sel   = 1'b1;
        fft_scale = 8'h33;
        frames    = 16'd5;
        correct   = 1'b1;
        wait_packets(1);
        expect_sequence(5, 0, 2, "latched at START");
        expect_settings(5, 1'b0, 4'd1, 4'd4, 8'hFF, "first frame uses the settings at START");
        expect_header(0, 0, 2, 6, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, "latched at START");
        wait_idle();
        pulse_start();
        wait_packets(2);
        expect_header(1, 1, 5, headers.size() > 1 ? headers[1].first : -1, 1'b1, 1'b0, 1'b0,
                      1'b1, 1'b1, "next start latches the later writes");

        $display("measure_ctrl: START in the cycle of a first word");
        reset_all();
        align();
        wait_frame(5);
        @(negedge clk);
        settle    = 4'd1;
        fft_scale = 8'h44;
        @(negedge clk iff sop);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        wait_packets(1);
        expect_sequence(6, 1, 1, "start with the first word");
        expect_settings(6, 1'b0, 4'd1, 4'd4, 8'h44, "frame of the start carries its settings");
        expect_header(0, 0, 1, 8, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, "start with the first word");

        $display("measure_ctrl: start during warm-up, FRAMES=0");
        reset_all();
        @(negedge clk);
        frames = 16'd0;
        align();
        wait_frame(0);
        pulse_start();
        wait_packets(1);
        expect_plain(0, 2, "warm-up before the acquire");
        expect_sequence(3, 0, 1, "start during warm-up");
        expect_header(0, 0, 1, 4, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, "FRAMES=0 counts as 1");
        expect_clean("warm-up start");

        $display("measure_ctrl: continuous with the reference unchanged");
        reset_all();
        @(negedge clk);
        frames     = 16'd2;
        settle     = 4'd1;
        continuous = 1'b1;
        align();
        wait_frame(5);
        pulse_start();
        wait_packets(3);
        @(negedge clk);
        continuous = 1'b0;
        wait_idle();
        // first: acquire 6, settle 7, sum 8 and 9; next ones begin at L + 5
        expect_sequence(6, 1, 2, "continuous first");
        expect_plain(10, 13, "continuous gap");
        expect_frame(14, 1'b0, 1'b1, 1'b1, 1'b0, "continuous second");
        expect_frame(15, 1'b0, 1'b1, 1'b0, 1'b1, "continuous second");
        expect_plain(16, 19, "continuous gap");
        expect_frame(20, 1'b0, 1'b1, 1'b1, 1'b0, "continuous third");
        expect_frame(21, 1'b0, 1'b1, 1'b0, 1'b1, "continuous third");
        expect_header(0, 0, 2, 8, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, "continuous first");
        expect_header(1, 1, 2, 14, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "continuous second");
        expect_header(2, 2, 2, 20, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "continuous third");
        check(headers.size() >= 3, "continuous packets");
        expect_clean("continuous");

        $display("measure_ctrl: continuous with a short readout");
        reset_all();
        @(negedge clk);
        frames      = 16'd1;
        continuous  = 1'b1;
        read_cycles = 20;
        align();
        wait_frame(3);
        pulse_start();
        wait_packets(2);
        @(negedge clk);
        continuous = 1'b0;
        wait_idle();
        // L = 5; the last sums are read in frame 7, and the next begins at L + 5
        expect_sequence(4, 0, 1, "short first");
        expect_plain(6, 9, "short readout gap");
        expect_frame(10, 1'b0, 1'b1, 1'b1, 1'b1, "first frame at L + 5");
        expect_header(1, 1, 1, 10, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "short second");
        expect_clean("short readout");

        $display("measure_ctrl: continuous with a late readout");
        reset_all();
        @(negedge clk);
        frames      = 16'd1;
        continuous  = 1'b1;
        read_cycles = 6 * FRAME_LENGTH + 20;
        align();
        wait_frame(3);
        pulse_start();
        wait_packets(2);
        @(negedge clk);
        continuous = 1'b0;
        wait_idle();
        // L = 5; the last sums are read in frame 13, after L + 5
        expect_sequence(4, 0, 1, "late first");
        expect_plain(6, 13, "late readout gap");
        expect_frame(14, 1'b0, 1'b1, 1'b1, 1'b1, "first frame after the last sums are read");
        expect_header(1, 1, 1, 14, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "late second");
        expect_clean("late readout");

        $display("measure_ctrl: continuous with REFSEL changed");
        reset_all();
        @(negedge clk);
        frames     = 16'd2;
        settle     = 4'd2;
        continuous = 1'b1;
        align();
        wait_frame(3);
        pulse_start();
        wait_frame(6);
        ref_sel    = 1'b1;
        gain_phase = 4'd5;
        wait_frame(14);
        continuous = 1'b0;
        wait_idle();
        // first: acquire 4, settle 5-6, sum 7-8; second at 13: acquire, settle 14-15, sum 16-17
        expect_sequence(4, 2, 2, "REFSEL first");
        expect_settings(7, 1'b0, 4'd1, 4'd4, 8'hFF, "old reference while running");
        expect_plain(9, 12, "REFSEL gap");
        expect_sequence(13, 2, 2, "REFSEL changed acquires");
        expect_settings(13, 1'b1, 4'd5, 4'd4, 8'hFF, "new reference latched");
        expect_header(0, 0, 2, 7, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, "REFSEL first");
        expect_header(1, 1, 2, 16, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, "REFSEL second");
        check(headers.size() == 2, "CONTINUOUS cleared stops after the running measurement");
        expect_clean("REFSEL change");

        $display("measure_ctrl: CONTINUOUS cleared while busy");
        reset_all();
        @(negedge clk);
        frames     = 16'd4;
        continuous = 1'b1;
        align();
        wait_frame(3);
        pulse_start();
        wait_frame(6);
        continuous = 1'b0;
        wait_idle();
        repeat (6 * FRAME_LENGTH) @(negedge clk);
        check(headers.size() == 1, "one packet after CONTINUOUS cleared");
        expect_sequence(4, 0, 4, "CONTINUOUS cleared");
        check(!acc_clock_en, "accumulate clock off when idle");

        $display("measure_ctrl: fault during settle");
        reset_all();
        @(negedge clk);
        frames = 16'd2;
        settle = 4'd3;
        align();
        wait_frame(3);
        pulse_start();
        wait_frame(5);
        fault(100);
        wait_packets(1);
        // 4 acquires, 5 settles, fault; 6, 7, 8 warm up, 9 acquires, 10-12 settle, 13-14 sum
        expect_frame(4, 1'b1, 1'b0, 1'b0, 1'b0, "acquire before the fault");
        expect_plain(6, 8, "warm-up after the fault");
        expect_sequence(9, 3, 2, "restarted");
        expect_header(0, 0, 2, 13, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, "restarted after settle");
        expect_clean("fault in settle");

        $display("measure_ctrl: fault during accumulate clears the flags");
        reset_all();
        @(negedge clk);
        frames = 16'd8;
        align();
        wait_frame(3);
        pulse_start();
        sat_fft[5] = 1'b1;
        wait_frame(8);
        repeat (PIPELINE + FRAME_LENGTH) @(negedge clk);
        check(u_measure.flag_fft_sat, "saturation seen before the fault");
        fault(40);
        sat_fft[17] = 1'b1;
        wait_packets(1);
        // 4 acquires, 5-12 to be summed, fault in frame 10; 11-13 warm up
        expect_frame(4, 1'b1, 1'b0, 1'b0, 1'b0, "before the fault");
        expect_frame(5, 1'b0, 1'b1, 1'b1, 1'b0, "before the fault");
        expect_frame(6, 1'b0, 1'b1, 1'b0, 1'b0, "before the fault");
        expect_frame(8, 1'b0, 1'b1, 1'b0, 1'b0, "before the fault");
        begin
            int restart_acquire;
            restart_acquire = -1;
            foreach (tag_log[n]) begin
                if (n > 8 && tag_log[n].acquire && restart_acquire < 0) begin
                    restart_acquire = n;
                end
            end
            check(restart_acquire == 14, "acquire at the first warm frame after the fault");
            expect_sequence(restart_acquire, 0, 8, "after the fault");
            expect_header(0, 0, 8, 15, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, "restarted flags");
        end
        expect_clean("fault in accumulate");

        $display("measure_ctrl: saturation flags");
        reset_all();
        @(negedge clk);
        frames = 16'd3;
        align();
        wait_frame(3);
        pulse_start();
        sat_fft[7] = 1'b1;
        wait_packets(1);
        expect_header(0, 0, 3, 5, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, "saturation on the last frame");
        sat_fft.delete();
        sat_fft[13] = 1'b1;
        pulse_start();
        wait_packets(2);
        expect_header(1, 1, 3, 13, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, "saturation on the first frame");

        $display("measure_ctrl: fault during readout");
        reset_all();
        @(negedge clk);
        frames     = 16'd1;
        continuous = 1'b1;
        align();
        wait_frame(3);
        pulse_start();
        @(posedge clk iff readout_start);
        repeat (20) @(negedge clk);
        fault(3 * FRAME_LENGTH);
        wait_packets(2);
        @(negedge clk);
        continuous = 1'b0;
        wait_idle();
        // the packet completes; the next measurement waits for warm-up and acquires
        expect_sequence(4, 0, 1, "before the fault");
        expect_header(0, 0, 1, 5, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, "packet in readout completes");
        begin
            int acquire_frame;
            acquire_frame = -1;
            foreach (tag_log[n]) begin
                if (n > 5 && tag_log[n].acquire && acquire_frame < 0) begin
                    acquire_frame = n;
                end
            end
            check(acquire_frame >= 10, "acquire after the warm-up");
            check(tag_log[acquire_frame - 1].warm == 1'b0, "the acquire is the first warm frame");
            expect_sequence(acquire_frame, 0, 1, "after the fault");
            expect_header(1, 1, 1, acquire_frame + 1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0,
                          "next after a fault in readout");
        end
        expect_clean("fault in readout");

        $display("measure_ctrl: fault during a long readout, warm again before the next");
        reset_all();
        @(negedge clk);
        frames      = 16'd1;
        continuous  = 1'b1;
        read_cycles = 8 * FRAME_LENGTH;
        align();
        wait_frame(3);
        pulse_start();
        @(posedge clk iff readout_start);
        repeat (5) @(negedge clk);
        fault(1);
        wait_packets(2);
        @(negedge clk);
        continuous = 1'b0;
        wait_idle();
        // fault in frame 7; 8-10 warm up, 11 acquires for the tracker; the
        // last sums are read in frame 15, and the next measurement, warm at
        // its first frame 16, still acquires there before it sums 17
        expect_sequence(4, 0, 1, "before the fault");
        expect_plain(8, 10, "warm-up after the fault");
        expect_frame(11, 1'b1, 1'b0, 1'b0, 1'b0, "first warm frame after the fault acquires");
        expect_plain(12, 15, "long readout");
        expect_sequence(16, 0, 1, "next measurement acquires");
        expect_header(1, 1, 1, 17, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, "acquired after a fault in readout");
        expect_clean("fault in a long readout");

        $display("measure_ctrl: fault during a held-up readout, next starts at the first warm frame");
        begin
            int f;
            reset_all();
            @(negedge clk);
            frames      = 16'd2;
            settle      = 4'd2;
            continuous  = 1'b1;
            read_cycles = 3 * FRAME_LENGTH;
            align();
            wait_frame(3);
            pulse_start();
            @(posedge clk iff readout_start);
            repeat (20) @(negedge clk);
            fault(1);
            f = next_number;
            wait_packets(2);
            @(negedge clk);
            continuous = 1'b0;
            wait_idle();
            // 4 acquires, 5-6 settle, 7-8 summed (L = 8); fault in frame 10,
            // f = 11 after it; the last sums are read in frame f + 2, so the
            // first frame after the start is f + 3, the first warm one
            check(f == 11, $sformatf("frame after the realignment is %0d", f));
            expect_sequence(4, 2, 2, "before the fault");
            expect_header(0, 0, 2, 7, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, "packet in readout completes");
            expect_plain(9, f + 2, "readout and warm-up");
            expect_sequence(f + 3, 2, 2, "first warm frame acquires and settles");
            expect_header(1, 1, 2, f + 6, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0,
                          "acquired after a fault in a held-up readout");
            expect_clean("fault in a held-up readout");
        end

        $display("measure_ctrl: fault in the cycle in which the next measurement starts");
        begin
            int acquire_frame;
            reset_all();
            @(negedge clk);
            frames      = 16'd1;
            settle      = 4'd1;
            continuous  = 1'b1;
            read_cycles = 6 * FRAME_LENGTH;
            align();
            wait_frame(3);
            pulse_start();
            @(posedge clk iff readout_start);
            @(negedge clk iff reading_done);
            check(u_measure.phase == u_measure.P_READ && !u_measure.readout_pending,
                  "the next measurement starts at this edge");
            epoch     = epoch + 2'd1;
            streaming = 1'b0;
            @(negedge clk);
            align();
            wait_packets(2);
            @(negedge clk);
            continuous = 1'b0;
            wait_idle();
            acquire_frame = -1;
            foreach (tag_log[n]) begin
                if (n > 5 && tag_log[n].acquire && acquire_frame < 0) begin
                    acquire_frame = n;
                end
            end
            check(acquire_frame > 5 && tag_log[acquire_frame - 1].warm == 1'b0,
                  "the acquire is the first warm frame after the fault");
            expect_sequence(acquire_frame, 1, 1, "fault at the start");
            expect_header(1, 1, 1, acquire_frame + 2, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0,
                          "acquired after a fault at the start");
            expect_clean("fault at the start");
        end

        $display("measure_ctrl: fault between START and its first frame");
        reset_all();
        align();
        wait_frame(4);
        repeat (20) @(negedge clk);
        pulse_start();
        fault(10);
        wait_packets(1);
        // fault in frame 4 after the start; 5-7 warm up, 8 acquires, 9 is summed
        expect_sequence(8, 0, 1, "fault before the first frame");
        expect_header(0, 0, 1, 9, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, "fault before the first frame");

        $display("measure_ctrl: readout start waits for the previous packet");
        reset_all();
        @(negedge clk);
        frames      = 16'd1;
        continuous  = 1'b1;
        read_cycles = 100;
        tail_cycles = 8 * FRAME_LENGTH;
        align();
        wait_frame(3);
        pulse_start();
        wait_packets(2);
        @(negedge clk);
        continuous = 1'b0;
        wait_idle();
        check(headers.size() >= 2 && headers[1].count == 1, "second header counts the first packet");
        expect_clean("stalled packet");

        $display("measure_ctrl: readout clock follows correction accesses");
        @(negedge clk);
        corr_pending = 1'b1;
        @(negedge clk);
        check(readout_clock_en, "readout clock on for a correction access");
        corr_pending = 1'b0;
        @(negedge clk);
        check(!readout_clock_en, "readout clock off after it");

        $display("measure_ctrl: reset in a measurement");
        reset_all();
        align();
        wait_frame(3);
        pulse_start();
        wait_frame(6);
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        @(negedge clk);
        check(!busy && !readout_active && meas_count == 0, "core reset stops the measurement");
        rst_n = 1'b1;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("measure_ctrl: %0d checks failed", failed);
        end
        $finish;
    end

    initial begin
        #50ms;
        $error("measure_ctrl: timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
