// FFT unit testbench

module fft256_tb;

    import mtr_pkg::*;

    localparam int LATENCY    = 528;
    localparam int MAX_FRAMES = 256;
    localparam int MAX_WORDS  = MAX_FRAMES * FRAME_WORDS;
    localparam int SHOWN      = 12;

    logic clock = 1'b0;
    logic lane_enable = 1'b1;
    logic lane_clock;
    logic rst_n = 1'b0;

    always #4 clock = ~clock;

    // Gate the lane clock as the clock gate does; the enable only moves while the clock is low.
    assign lane_clock = clock & lane_enable;

    logic        in_sop = 1'b0;
    logic [31:0] in_data = '0;
    frame_tag_t  in_tag = '0;
    logic        in_sat = 1'b0;
    logic        out_sop;
    logic [31:0] out_data;
    frame_tag_t  out_tag;
    logic        out_sat;

    fft256 dut (
        .clk        (lane_clock),
        .ram_clk    (clock),
        .rst_n      (rst_n),
        .ram_enable (lane_enable),
        .in_sop     (in_sop),
        .in_data    (in_data),
        .in_tag     (in_tag),
        .in_sat     (in_sat),
        .out_sop    (out_sop),
        .out_data   (out_data),
        .out_tag    (out_tag),
        .out_sat    (out_sat)
    );

    // vectors
    int          frames;
    int          words;
    int          frame_length [MAX_FRAMES];
    logic [39:0] frame_tag    [MAX_FRAMES];
    logic        frame_in_sat [MAX_FRAMES];
    logic        frame_checked[MAX_FRAMES];
    logic        frame_out_sat[MAX_FRAMES];
    int          frame_stall  [MAX_FRAMES];
    logic [31:0] input_words  [MAX_WORDS];
    logic [31:0] expected     [MAX_WORDS];

    task automatic load_vectors();
        string directory;
        int    file;
        int    count;

        if (!$value$plusargs("vectors=%s", directory)) begin
            $fatal(1, "no +vectors=DIR given");
        end

        file = $fopen({directory, "/frames.txt"}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/frames.txt", directory);
        end
        count = $fscanf(file, "%d %d", frames, words);
        if (count != 2 || frames > MAX_FRAMES || words > MAX_WORDS) begin
            $fatal(1, "bad frame list header");
        end
        for (int frame = 0; frame < frames; frame++) begin
            count = $fscanf(file, "%d %h %b %b %b %d", frame_length[frame], frame_tag[frame],
                            frame_in_sat[frame], frame_checked[frame], frame_out_sat[frame],
                            frame_stall[frame]);
            if (count != 6) begin
                $fatal(1, "bad frame list line %0d", frame);
            end
        end
        $fclose(file);

        file = $fopen({directory, "/input.hex"}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/input.hex", directory);
        end
        for (int index = 0; index < words; index++) begin
            count = $fscanf(file, "%h", input_words[index]);
        end
        $fclose(file);

        file = $fopen({directory, "/expected.hex"}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/expected.hex", directory);
        end
        for (int index = 0; index < frames * FRAME_WORDS; index++) begin
            count = $fscanf(file, "%h", expected[index]);
        end
        $fclose(file);

        $display("fft256_tb: %0d frames, %0d input words from %s", frames, words, directory);
    endtask

    // Drive on the falling edge, so that every input is stable at the rising one.
    logic driving_done = 1'b0;

    initial begin
        int next_word;

        load_vectors();

        // reset with the stream idle
        repeat (8) @(negedge clock);
        rst_n = 1'b1;
        repeat (37) begin
            @(negedge clock);
            in_data = $urandom;
        end

        next_word = 0;
        for (int frame = 0; frame < frames; frame++) begin
            for (int word = 0; word < frame_length[frame]; word++) begin
                @(negedge clock);
                in_sop  = word == 0;
                in_data = input_words[next_word];
                in_tag  = word == 0 ? frame_tag_t'(frame_tag[frame]) : frame_tag_t'({$urandom, $urandom});
                in_sat  = word == FRAME_WORDS - 1 ? frame_in_sat[frame] : 1'($urandom);
                next_word++;
            end
            if (frame_stall[frame] > 0) begin
                @(negedge clock);
                lane_enable = 1'b0;
                repeat (frame_stall[frame]) @(negedge clock);
                lane_enable = 1'b1;
                $display("fft256_tb: lane clock stopped for %0d cycles after frame %0d",
                         frame_stall[frame], frame);
            end
            if (frame % 8 == 7) begin
                $display("fft256_tb: %0d frames driven", frame + 1);
            end
        end

        // flush with data that starts no frame
        repeat (LATENCY + FRAME_WORDS + 64) begin
            @(negedge clock);
            in_sop  = 1'b0;
            in_data = $urandom;
            in_tag  = frame_tag_t'({$urandom, $urandom});
            in_sat  = 1'($urandom);
        end
        driving_done = 1'b1;
    end

    // watch both ends
    longint cycle = 0;
    longint sop_cycle [MAX_FRAMES];
    int     seen      [MAX_FRAMES];
    int     errors    [MAX_FRAMES];
    int     latency_error [MAX_FRAMES];
    int     current = -1;
    int     out_word = 0;
    int     shown = 0;
    int     stray = 0;
    longint compared = 0;

    initial begin
        for (int frame = 0; frame < MAX_FRAMES; frame++) begin
            sop_cycle[frame]     = -1;
            seen[frame]          = 0;
            errors[frame]        = 0;
            latency_error[frame] = 0;
        end
    end

    function automatic void mismatch(int frame, string what);
        errors[frame]++;
        if (shown < SHOWN) begin
            $display("fft256_tb: MISMATCH frame %0d at cycle %0d: %s", frame, cycle, what);
            shown++;
        end
    endfunction

    // Count lane clock cycles, in which the latency is given.
    always @(posedge lane_clock) begin
        cycle <= cycle + 1;

        if (rst_n && in_sop && int'(in_tag.number) < frames) begin
            sop_cycle[int'(in_tag.number)] = cycle;
        end

        if (rst_n && out_sop) begin
            if (current >= 0 && frame_checked[current] && out_word < FRAME_WORDS) begin
                mismatch(current, $sformatf("next frame began after %0d words", out_word));
            end
            current  = int'(out_tag.number);
            out_word = 0;
            if (current >= frames) begin
                stray++;
                $display("fft256_tb: MISMATCH out_sop with unknown frame number %0d", current);
                current = -1;
            end else begin
                seen[current]++;
                if (frame_checked[current]) begin
                    if (cycle - sop_cycle[current] != longint'(LATENCY)) begin
                        latency_error[current]++;
                        mismatch(current, $sformatf("latency %0d, expected %0d",
                                                    cycle - sop_cycle[current], LATENCY));
                    end
                    if (out_tag !== frame_tag_t'(frame_tag[current])) begin
                        mismatch(current, $sformatf("tag %h, expected %h", out_tag, frame_tag[current]));
                    end
                end
            end
        end

        if (current >= 0 && out_word < FRAME_WORDS) begin
            if (frame_checked[current]) begin
                if (out_data !== expected[current * FRAME_WORDS + out_word]) begin
                    mismatch(current, $sformatf("word %0d is %h, expected %h", out_word, out_data,
                                                expected[current * FRAME_WORDS + out_word]));
                end
                if (out_word == FRAME_WORDS - 1 && out_sat !== frame_out_sat[current]) begin
                    mismatch(current, $sformatf("out_sat %b, expected %b", out_sat, frame_out_sat[current]));
                end
                compared++;
            end
            out_word++;
        end
    end

    // A lane stopped for a whole cycle leaves the delay macros idle.
    logic lane_was_stopped = 1'b0;
    int   stopped_cycles = 0;
    int   busy_macros = 0;

    always @(posedge clock) begin
        lane_was_stopped <= !lane_enable;
    end

    always @(negedge clock) begin
        if (rst_n && lane_was_stopped) begin
            stopped_cycles++;
            if (dut.u_delay256.wr_en || dut.u_delay256.rd_en || dut.u_delay128.wr_en
                || dut.u_delay128.rd_en || dut.u_delay64.wr_en || dut.u_delay64.rd_en) begin
                busy_macros++;
                if (busy_macros <= SHOWN) begin
                    $display("fft256_tb: MISMATCH delay macro enabled with the lane clock stopped");
                end
            end
        end
    end

    // summary
    initial begin
        int passed;
        int failed;
        int conflicts;

        wait (driving_done);
        @(posedge clock);

        passed = 0;
        failed = 0;
        for (int frame = 0; frame < frames; frame++) begin
            if (frame_checked[frame]) begin
                if (seen[frame] == 1 && errors[frame] == 0) begin
                    passed++;
                end else begin
                    failed++;
                    $display("fft256_tb: frame %0d FAILED: seen %0d times, %0d errors",
                             frame, seen[frame], errors[frame]);
                end
            end
        end
        failed += stray;

        // the delay lines must never read and write one address in one cycle
        conflicts = dut.u_delay256.u_macro.conflicts + dut.u_delay128.u_macro.conflicts
                  + dut.u_delay64.u_macro.conflicts;
        if (conflicts == 0) begin
            passed++;
        end else begin
            failed++;
            $display("fft256_tb: %0d read-write conflicts in the delay lines", conflicts);
        end

        if (stopped_cycles > 0 && busy_macros == 0) begin
            passed++;
        end else begin
            failed++;
            $display("fft256_tb: delay macros enabled in %0d of %0d cycles with the lane clock stopped",
                     busy_macros, stopped_cycles);
        end

        $display("fft256_tb: %0d words compared, latency %0d cycles", compared, LATENCY);
        $display("fft256_tb: %0d cycles with the lane clock stopped", stopped_cycles);
        if (failed > 0) begin
            $error("fft256_tb: %0d checks failed", failed);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
