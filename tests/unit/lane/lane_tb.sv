// Lane datapath testbench

module lane_tb;
    import mtr_pkg::*;

    localparam int MAX_CYCLES = 8192;
    localparam int MAX_FRAMES = 16;
    localparam int SHOWN      = 10;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        lane_en = 1'b1;
    logic        lane_en_latched;
    logic        lane_clk;

    logic        sop = 1'b0;
    logic [8:0]  word_index = '0;
    logic [31:0] in_data = '0;
    frame_tag_t  tag = '0;
    logic [63:0] coef;
    logic [15:0] phasor_cos = '0;
    logic [15:0] phasor_sin = '0;

    logic        mem_req = 1'b0;
    logic        mem_write = 1'b0;
    logic [7:0]  mem_addr = '0;
    logic [63:0] mem_wdata = '0;
    logic        mem_ack;
    logic [63:0] mem_rdata;

    logic        fft_sop;
    logic [31:0] fft_data;
    frame_tag_t  fft_tag;
    logic        frame_done;
    logic        frame_sat;
    logic        acc_rd_en = 1'b0;
    logic [8:0]  acc_rd_addr = '0;
    logic [31:0] acc_rd_i;
    logic [31:0] acc_rd_q;

    always #4 clk = ~clk;

    // gate the lane clock as the core's clock gate does
    always_latch begin
        if (!clk) begin
            lane_en_latched = lane_en;
        end
    end

    assign lane_clk = clk & lane_en_latched;

    coef_store u_coef (
        .clk           (clk),
        .rst_n         (rst_n),
        .word_index    (word_index),
        .sop           (sop),
        .filter_enable (lane_en),
        .coef          (coef),
        .mem_req       (mem_req),
        .mem_write     (mem_write),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_ack       (mem_ack),
        .mem_rdata     (mem_rdata)
    );

    lane dut (
        .clk         (lane_clk),
        .acc_clk     (clk),
        .ram_clk     (clk),
        .rst_n       (rst_n),
        .ram_enable  (lane_en),
        .in_data     (in_data),
        .sop         (sop),
        .tag         (tag),
        .coef        (coef),
        .epoch       (2'd0),
        .phasor_cos  (phasor_cos),
        .phasor_sin  (phasor_sin),
        .fft_sop     (fft_sop),
        .fft_data    (fft_data),
        .fft_tag     (fft_tag),
        .frame_done  (frame_done),
        .frame_sat   (frame_sat),
        .acc_rd_en   (acc_rd_en),
        .acc_rd_addr (acc_rd_addr),
        .acc_rd_i    (acc_rd_i),
        .acc_rd_q    (acc_rd_q)
    );

    logic [43:0] stimulus [MAX_CYCLES];
    logic [39:0] tags [MAX_FRAMES];
    logic [63:0] coefs [256];
    logic [31:0] phasors [256];
    logic [31:0] fft_expect [MAX_FRAMES * 512];
    logic [3:0]  fft_flags [MAX_FRAMES];
    logic [63:0] sums [512];
    int          lines;
    int          frames;
    int          frame_sat_expected;
    int          lead;
    int          last_frame;

    int          passed = 0;
    int          failed = 0;
    string       folder;

    task automatic check(bit ok, string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= SHOWN) begin
                $display("lane_tb: mismatch: %s", what);
            end
        end
    endtask

    // follow the FFT output, and give each bin its phasor 20 cycles later
    int cycle = 0;
    int sop_cycle [MAX_FRAMES];
    int fft_cycle [MAX_FRAMES];
    int bin_at [MAX_CYCLES];
    int frames_in = 0;
    int frames_out = 0;
    int fft_word = 512;
    int done_cycles [$];
    int frame_sats = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (fft_sop) begin
                fft_word = 0;
                fft_cycle[frames_out] = cycle;
                check(fft_tag === frame_tag_t'(tags[frames_out]),
                      $sformatf("FFT frame %0d tag %h, expected %h", frames_out, fft_tag, tags[frames_out]));
                frames_out++;
            end
            if (fft_word < 512) begin
                automatic int frame = frames_out - 1;
                bin_at[cycle] = fft_word / 2;
                if (fft_flags[frame][0]) begin
                    check(fft_data === fft_expect[frame * 512 + fft_word],
                          $sformatf("FFT frame %0d word %0d: %h, expected %h", frame, fft_word,
                                    fft_data, fft_expect[frame * 512 + fft_word]));
                    if (fft_word == 511) begin
                        check(dut.fft_sat === fft_flags[frame][1],
                              $sformatf("FFT frame %0d sat %b", frame, dut.fft_sat));
                    end
                end
                fft_word++;
            end else begin
                bin_at[cycle] = 0;
            end
            if (cycle >= TRACK_LATENCY) begin
                automatic int q = bin_at[cycle - TRACK_LATENCY];
                automatic logic [7:0] bin = {<<{8'(q)}};
                {phasor_cos, phasor_sin} = phasors[bin];
            end
            if (frame_done) begin
                done_cycles.push_back(cycle);
            end
            frame_sats += frame_sat ? 1 : 0;
        end
        cycle++;
    end

    // A lane stopped for a whole cycle leaves its filter bank and FFT macros
    // idle and the coefficient macro to the bus.
    logic lane_was_stopped = 1'b0;
    int   stopped_cycles = 0;

    always @(posedge clk) begin
        lane_was_stopped <= !lane_en;
    end

    always @(negedge clk) begin
        if (rst_n && lane_was_stopped) begin
            stopped_cycles++;
            check(!(dut.u_pfb.u_tap1.wr_en || dut.u_pfb.u_tap1.rd_en || dut.u_pfb.u_tap2.wr_en
                    || dut.u_pfb.u_tap2.rd_en || dut.u_pfb.u_tap3.wr_en || dut.u_pfb.u_tap3.rd_en),
                  $sformatf("history macro enabled in cycle %0d with the lane clock stopped", cycle));
            check(!(dut.u_fft.u_delay256.wr_en || dut.u_fft.u_delay256.rd_en || dut.u_fft.u_delay128.wr_en
                    || dut.u_fft.u_delay128.rd_en || dut.u_fft.u_delay64.wr_en || dut.u_fft.u_delay64.rd_en),
                  $sformatf("delay macro enabled in cycle %0d with the lane clock stopped", cycle));
            check(!u_coef.u_ram.en || u_coef.bus_pipe[0],
                  $sformatf("coefficient read in cycle %0d with the lane clock stopped", cycle));
        end
    end

    // bus access through the coefficient window
    task automatic bus_write(int address, logic [63:0] data);
        @(negedge clk);
        mem_req   = 1'b1;
        mem_write = 1'b1;
        mem_addr  = 8'(address);
        mem_wdata = data;
        do begin
            @(negedge clk);
        end while (!mem_ack);
        mem_req = 1'b0;
    endtask

    initial begin
        int file;
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "lane_tb: +vectors=DIR is missing");
        end
        file = $fopen({folder, "/counts.txt"}, "r");
        if (file == 0 || $fscanf(file, "%d %d %d %d %d", lines, frames, frame_sat_expected, lead, last_frame) != 5) begin
            $fatal(1, "lane_tb: cannot read counts.txt");
        end
        $fclose(file);
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/tags.hex"}, tags);
        $readmemh({folder, "/coef.hex"}, coefs);
        $readmemh({folder, "/phasors.hex"}, phasors);
        $readmemh({folder, "/fft_expect.hex"}, fft_expect);
        $readmemh({folder, "/fft_flags.hex"}, fft_flags);
        $readmemh({folder, "/sums.hex"}, sums);

        // reset with the lane clock running, then stop it
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        lane_en = 1'b0;

        $display("lane_tb: loading coefficients");
        for (int k = 0; k < 256; k++) begin
            bus_write(k, coefs[k]);
        end

        $display("lane_tb: streaming %0d frames, %0d of them broken before a realignment", frames, lead);
        for (int i = 0; i < lines; i++) begin
            @(negedge clk);
            lane_en    = stimulus[i][42];
            sop        = stimulus[i][41];
            word_index = stimulus[i][40:32];
            in_data    = stimulus[i][31:0];
            if (sop) begin
                tag = frame_tag_t'(tags[frames_in]);
                sop_cycle[frames_in] = cycle;
                frames_in++;
            end
        end
        sop = 1'b0;

        // one pulse when the last sum of the last frame is written
        check(frames_out == frames, $sformatf("%0d FFT frames, expected %0d", frames_out, frames));
        check(done_cycles.size() == 1, $sformatf("%0d frame_done pulses", done_cycles.size()));
        if (done_cycles.size() > 0) begin
            automatic int want = fft_cycle[last_frame] + 511 + TRACK_LATENCY + 8;
            check(done_cycles[0] == want, $sformatf("frame_done in cycle %0d, expected %0d", done_cycles[0], want));
        end
        check(frame_sats == frame_sat_expected, $sformatf("%0d frame_sat pulses, expected %0d", frame_sats, frame_sat_expected));
        for (int f = lead + 1; f < frames; f++) begin
            check(fft_cycle[f] - sop_cycle[f] == fft_cycle[lead] - sop_cycle[lead],
                  $sformatf("frame %0d took %0d cycles to the FFT output", f, fft_cycle[f] - sop_cycle[f]));
        end
        $display("lane_tb: %0d cycles from a frame's first sample to its first bin", fft_cycle[lead] - sop_cycle[lead]);
        $display("lane_tb: %0d cycles with the lane clock stopped", stopped_cycles);

        // read the sums back through the readout port
        $display("lane_tb: reading the sums");
        for (int addr = 0; addr < 514; addr++) begin
            @(negedge clk);
            if (addr >= 2) begin
                check({acc_rd_i, acc_rd_q} === sums[addr - 2],
                      $sformatf("sum %0d read %h %h, expected %h", addr - 2, acc_rd_i, acc_rd_q, sums[addr - 2]));
            end
            acc_rd_en   = addr < 512;
            acc_rd_addr = 9'(addr);
        end

        // Print the count first, because Verilator stops at the first $error.
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("lane_tb: %0d checks failed", failed);
        end
        $finish;
    end

endmodule
