// Readout unit testbench

module readout_tb;

    localparam int WORDS = 512;
    localparam int BEATS = 513;
    localparam int READOUT_LIMIT = 1600;
    localparam int BUS_WAIT_LIMIT = 6;
    localparam int PACKET_TIMEOUT = 200000;
    localparam int PLACES = 12;
    localparam int READ_PITCH = 5;
    localparam int FREE_READY_CYCLES = 1303;
    localparam int LAST_READ_AFTER_START = 1278;
    localparam int READING_DONE_AFTER_START = 1282;
    localparam int START_STALL = 100;
    localparam int BOUNDARY_STALL = 1300;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 clk = ~clk;

    // Device under test

    logic        readout_start = 1'b0;
    logic [15:0] meas_count = '0;
    logic [15:0] hdr_frames = '0;
    logic [15:0] hdr_first_frame = '0;
    logic [3:0]  hdr_flags = '0;
    logic        hdr_correct = 1'b0;
    logic        hdr_ref = 1'b0;
    logic        correct_active = 1'b0;

    logic        acc0_rd_en;
    logic [8:0]  acc0_rd_addr;
    logic [31:0] acc0_rd_i;
    logic [31:0] acc0_rd_q;
    logic        acc1_rd_en;
    logic [8:0]  acc1_rd_addr;
    logic [31:0] acc1_rd_i;
    logic [31:0] acc1_rd_q;

    logic        mem_req [2] = '{1'b0, 1'b0};
    logic        mem_write [2] = '{1'b0, 1'b0};
    logic [8:0]  mem_addr [2] = '{9'd0, 9'd0};
    logic [63:0] mem_wdata [2] = '{64'd0, 64'd0};
    logic        mem_ack [2];
    logic [63:0] mem_rdata [2];

    logic [63:0] res_tdata;
    logic        res_tvalid;
    logic        res_tlast;
    logic        res_tready = 1'b0;
    logic        reading_done;
    logic        packet_done;

    readout dut (
        .clk             (clk),
        .ram_clk         (clk),
        .rst_n           (rst_n),
        .readout_start   (readout_start),
        .meas_count      (meas_count),
        .hdr_frames      (hdr_frames),
        .hdr_first_frame (hdr_first_frame),
        .hdr_flags       (hdr_flags),
        .hdr_correct     (hdr_correct),
        .hdr_ref         (hdr_ref),
        .correct_active  (correct_active),
        .acc0_rd_en      (acc0_rd_en),
        .acc0_rd_addr    (acc0_rd_addr),
        .acc0_rd_i       (acc0_rd_i),
        .acc0_rd_q       (acc0_rd_q),
        .acc1_rd_en      (acc1_rd_en),
        .acc1_rd_addr    (acc1_rd_addr),
        .acc1_rd_i       (acc1_rd_i),
        .acc1_rd_q       (acc1_rd_q),
        .corr0_mem_req   (mem_req[0]),
        .corr0_mem_write (mem_write[0]),
        .corr0_mem_addr  (mem_addr[0]),
        .corr0_mem_wdata (mem_wdata[0]),
        .corr0_mem_ack   (mem_ack[0]),
        .corr0_mem_rdata (mem_rdata[0]),
        .corr1_mem_req   (mem_req[1]),
        .corr1_mem_write (mem_write[1]),
        .corr1_mem_addr  (mem_addr[1]),
        .corr1_mem_wdata (mem_wdata[1]),
        .corr1_mem_ack   (mem_ack[1]),
        .corr1_mem_rdata (mem_rdata[1]),
        .res_tdata       (res_tdata),
        .res_tvalid      (res_tvalid),
        .res_tlast       (res_tlast),
        .res_tready      (res_tready),
        .reading_done    (reading_done),
        .packet_done     (packet_done)
    );

    // Results

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("%0t: %s", $time, what);
        end
    endtask

    // Accumulator read ports

    // Each port gives the word two cycles after its address, like the
    // macro and its capture flop. The macro output is scrambled between
    // reads so that a sample taken in the wrong cycle shows.
    logic [127:0] sums [WORDS];
    logic [63:0]  acc0_macro;
    logic [63:0]  acc0_capture;
    logic [63:0]  acc1_macro;
    logic [63:0]  acc1_capture;

    always @(posedge clk) begin
        acc0_macro <= acc0_rd_en ? sums[acc0_rd_addr][63:0] : {$urandom, $urandom};
        acc1_macro <= acc1_rd_en ? sums[acc1_rd_addr][127:64] : {$urandom, $urandom};
        acc0_capture <= acc0_macro;
        acc1_capture <= acc1_macro;
    end

    assign acc0_rd_i = acc0_capture[31:0];
    assign acc0_rd_q = acc0_capture[63:32];
    assign acc1_rd_i = acc1_capture[31:0];
    assign acc1_rd_q = acc1_capture[63:32];

    // Read order: words 2k and 2k+1 of both lanes in consecutive cycles

    bit in_packet = 1'b0;
    int next_read = 0;
    int tones_read = 0;
    int last_read_cycle = 0;
    int reading_done_cycle = -1;
    int reading_done_count = 0;
    int cycle = 0;
    bit order_ok = 1'b1;
    int first_read_cycle = -1;
    int tone_read_cycle = -1;
    int tone_gaps = 0;
    int tone_gap_min = 0;
    int tone_gap_max = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && (acc0_rd_en || acc1_rd_en)) begin
            if (!(acc0_rd_en && acc1_rd_en && acc0_rd_addr == acc1_rd_addr)) begin
                order_ok = 1'b0;
                $error("%0t: lanes read apart (%0d %0d)", $time, acc0_rd_addr, acc1_rd_addr);
            end
            if (!in_packet || int'(acc0_rd_addr) != next_read || reading_done_count != 0) begin
                order_ok = 1'b0;
                $error("%0t: read of word %0d, expected %0d", $time, acc0_rd_addr, next_read);
            end
            next_read = int'(acc0_rd_addr) + 1;
            if (acc0_rd_addr[0]) begin
                tones_read = int'(acc0_rd_addr[8:1]) + 1;
            end else begin
                // measure the spacing of tone reads
                if (tone_read_cycle < 0) begin
                    first_read_cycle = cycle;
                end else begin
                    if (tone_gaps == 0 || cycle - tone_read_cycle < tone_gap_min) begin
                        tone_gap_min = cycle - tone_read_cycle;
                    end
                    if (tone_gaps == 0 || cycle - tone_read_cycle > tone_gap_max) begin
                        tone_gap_max = cycle - tone_read_cycle;
                    end
                    tone_gaps++;
                end
                tone_read_cycle = cycle;
            end
            last_read_cycle = cycle;
        end
        if (rst_n && reading_done) begin
            reading_done_count++;
            reading_done_cycle = cycle;
        end
    end

    // A tone's two words come in consecutive cycles
    bit prev_read_odd = 1'b1;

    always @(posedge clk) begin
        if (rst_n) begin
            if (!prev_read_odd && !(acc0_rd_en && acc0_rd_addr[0])) begin
                order_ok = 1'b0;
                $error("%0t: word B of a tone is late", $time);
            end
            prev_read_odd <= !(acc0_rd_en && !acc0_rd_addr[0]);
        end else begin
            prev_read_odd <= 1'b1;
        end
    end

    // Output FIFO

    // The FIFO has no guard of its own, so a write while it is full would
    // overwrite the oldest beat.
    int fifo_peak = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(dut.u_fifo.in_valid && dut.u_fifo.count == dut.u_fifo.DEPTH)) else begin
                failed++;
                $error("%0t: output FIFO written while full", $time);
            end
            if (int'(dut.u_fifo.count) + int'(res_tvalid) > fifo_peak) begin
                fifo_peak = int'(dut.u_fifo.count) + int'(res_tvalid);
            end
        end
    end

    // count the cycles that read the correction memories
    int correction_reads = 0;

    always @(posedge clk) begin
        if (rst_n && (dut.u_corr0_port.read || dut.u_corr1_port.read)) begin
            correction_reads++;
        end
    end

    // Result stream

    logic [63:0] expected [2 * BEATS];
    int          stream_beats = BEATS;
    int          boundary_cycle = -1;
    int          beat_index = 0;
    int          header_cycle = 0;
    int          last_cycle = 0;
    int          ready_cycles = 0;
    int          start_cycle = 0;
    int          packet_done_count = 0;
    int          packet_done_cycle = -1;
    bit          held = 1'b0;
    logic [64:0] held_beat;
    int          beat_mismatches = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            // hold the beat while stalled
            if (held && !(res_tvalid && {res_tlast, res_tdata} == held_beat)) begin
                failed++;
                $error("%0t: beat changed or dropped while stalled", $time);
            end
            held = res_tvalid && !res_tready;
            held_beat = {res_tlast, res_tdata};

            if (in_packet && beat_index % BEATS != 0 && beat_index < stream_beats && res_tready) begin
                ready_cycles++;
            end
            if (res_tvalid && res_tready) begin
                if (!in_packet || beat_index >= stream_beats) begin
                    failed++;
                    $error("%0t: beat outside a packet", $time);
                end else begin
                    if (res_tdata !== expected[beat_index]) begin
                        beat_mismatches++;
                        failed++;
                        $error("%0t: beat %0d is %016h, expected %016h", $time, beat_index,
                               res_tdata, expected[beat_index]);
                    end else begin
                        passed++;
                    end
                    if (res_tlast !== (beat_index % BEATS == BEATS - 1)) begin
                        failed++;
                        $error("%0t: tlast %0b on beat %0d", $time, res_tlast, beat_index);
                    end
                    if (beat_index % BEATS == 0) begin
                        header_cycle = cycle;
                        ready_cycles = 0;
                    end
                    if (beat_index == BEATS - 1 && stream_beats > BEATS) begin
                        boundary_cycle = cycle;
                    end
                    last_cycle = cycle;
                    beat_index++;
                end
            end
            if (packet_done) begin
                packet_done_count++;
                packet_done_cycle = cycle;
            end
        end else begin
            held = 1'b0;
        end
    end

    // Back-pressure

    int ready_mode = 0;
    int burst = 0;

    always @(negedge clk) begin
        case (ready_mode)
            0: res_tready <= 1'b1;
            1: res_tready <= ($urandom_range(99) < 70);
            2: res_tready <= ($urandom_range(99) < 30);
            // low from the readout start
            4: res_tready <= cycle - start_cycle >= START_STALL;
            // low from the last read of the first packet, and again after its last beat
            5: begin
                if (boundary_cycle >= 0) begin
                    res_tready <= cycle - boundary_cycle > START_STALL;
                end else if (tones_read == WORDS / 2 && stream_beats > BEATS) begin
                    res_tready <= cycle - last_read_cycle >= BOUNDARY_STALL;
                end else begin
                    res_tready <= 1'b1;
                end
            end
            default: begin
                if (burst == 0) begin
                    burst = $urandom_range(60, 1);
                    res_tready <= !res_tready;
                end
                burst--;
            end
        endcase
    end

    // Bus agent on the correction windows

    logic [63:0] table_model [2][WORDS];
    bit          table_known [2][WORDS];
    int          bus_wait_max = 0;
    int          bus_accesses = 0;
    int          bus_read_errors = 0;

    task automatic bus_access(input int lane, input bit write, input int address,
                              input logic [63:0] data);
        int waited;
        @(negedge clk);
        mem_req[lane] = 1'b1;
        mem_write[lane] = write;
        mem_addr[lane] = 9'(address);
        mem_wdata[lane] = write ? data : {$urandom, $urandom};
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
            if (waited > 100) begin
                break;
            end
        end while (!mem_ack[lane]);
        if (!mem_ack[lane]) begin
            failed++;
            $error("%0t: no acknowledge on correction window %0d", $time, lane);
        end
        if (waited > bus_wait_max) begin
            bus_wait_max = waited;
        end
        bus_accesses++;
        if (write) begin
            table_model[lane][address] = data;
            table_known[lane][address] = 1'b1;
        end else if (table_known[lane][address] && mem_rdata[lane] !== table_model[lane][address]) begin
            bus_read_errors++;
            $error("%0t: correction %0d word %0d reads %016h, expected %016h", $time, lane, address,
                   mem_rdata[lane], table_model[lane][address]);
        end
        @(negedge clk);
        mem_req[lane] = 1'b0;
    endtask

    // Plan

    string folder;
    int    plan;
    int    packet_count;
    int    plan_ref [64];
    int    plan_correct [64];
    int    plan_count [64];
    int    plan_frames [64];
    int    plan_first [64];
    int    plan_flags [64];
    int    plan_ready [64];
    int    plan_reset [64];
    int    plan_writes [64];
    int    plan_follow [64];
    int    write_packet [1024];
    int    write_lane [1024];
    int    write_address [1024];
    logic [63:0] write_data [1024];
    int    write_after [1024];
    int    write_total = 0;
    logic [127:0] table_words [WORDS];

    task automatic read_plan();
        int fields;
        int index;
        plan = $fopen({folder, "/packets.txt"}, "r");
        if (plan == 0) begin
            $fatal(1, "cannot open %s/packets.txt", folder);
        end
        fields = $fscanf(plan, "%d\n", packet_count);
        for (int packet = 0; packet < packet_count; packet++) begin
            fields = $fscanf(plan, "%d %d %d %d %d %d %d %d %d %d %d\n", index, plan_ref[packet],
                             plan_correct[packet], plan_count[packet], plan_frames[packet],
                             plan_first[packet], plan_flags[packet], plan_ready[packet],
                             plan_reset[packet], plan_writes[packet], plan_follow[packet]);
            write_total += plan_writes[packet];
        end
        for (int entry = 0; entry < write_total; entry++) begin
            fields = $fscanf(plan, "%d %d %d %h %d\n", write_packet[entry], write_lane[entry],
                             write_address[entry], write_data[entry], write_after[entry]);
        end
        $fclose(plan);
    endtask

    // load the corrections that differ from the table in force
    task automatic load_table(input int packet);
        int writes;
        $readmemh($sformatf("%s/corr_%0d.hex", folder, packet), table_words);
        writes = 0;
        for (int address = 0; address < WORDS; address++) begin
            for (int lane = 0; lane < 2; lane++) begin
                logic [63:0] value;
                value = lane == 0 ? table_words[address][63:0] : table_words[address][127:64];
                if (!table_known[lane][address] || table_model[lane][address] !== value) begin
                    bus_access(lane, 1'b1, address, value);
                    writes++;
                end
            end
        end
        // read a few words back
        for (int probe = 0; probe < 16; probe++) begin
            bus_access($urandom_range(1), 1'b0, $urandom_range(WORDS - 1), '0);
        end
        $display("packet %0d: %0d correction words written", packet, writes);
    endtask

    // bus traffic while the packet is read: planned writes and random reads
    bit aborted = 1'b0;
    bit gave_up = 1'b0;

    task automatic bus_traffic(input int packet);
        int first_write;
        first_write = 0;
        for (int earlier = 0; earlier < packet; earlier++) begin
            first_write += plan_writes[earlier];
        end
        for (int entry = first_write; entry < first_write + plan_writes[packet]; entry++) begin
            while (tones_read < write_after[entry] && reading_done_count == 0 && !aborted && !gave_up) begin
                bus_access($urandom_range(1), 1'b0, $urandom_range(WORDS - 1), '0);
            end
            bus_access(write_lane[entry], 1'b1, write_address[entry], write_data[entry]);
        end
        while (in_packet && beat_index < BEATS && !aborted && !gave_up) begin
            bus_access($urandom_range(1), 1'b0, $urandom_range(WORDS - 1), '0);
            repeat ($urandom_range(6)) @(posedge clk);
        end
    endtask

    // Packets

    logic [127:0] sums_next [WORDS];

    // start with the header fields held until the packet is done
    task automatic start_readout(input int packet);
        meas_count = 16'(plan_count[packet]);
        hdr_frames = 16'(plan_frames[packet]);
        hdr_first_frame = 16'(plan_first[packet]);
        hdr_flags = 4'(plan_flags[packet]);
        hdr_correct = plan_correct[packet][0];
        hdr_ref = plan_ref[packet][0];
        correct_active = plan_correct[packet][0];
        readout_start = 1'b1;
        in_packet = 1'b1;
        start_cycle = cycle;
        next_read = 0;
        tones_read = 0;
        reading_done_count = 0;
        first_read_cycle = -1;
        tone_read_cycle = -1;
        tone_gaps = 0;
        fifo_peak = 0;
        correction_reads = 0;
        @(negedge clk);
        readout_start = 1'b0;
    endtask

    task automatic check_packet(input int packet, input int part, input int bus_before);
        check(beat_index == (part + 1) * BEATS,
              $sformatf("packet %0d has %0d beats", packet, beat_index - part * BEATS));
        check(beat_mismatches == 0, $sformatf("packet %0d beats all match", packet));
        check(order_ok && next_read == WORDS, $sformatf("packet %0d read every word once in order", packet));
        check(reading_done_count == 1 && reading_done_cycle > last_read_cycle + 2,
              $sformatf("packet %0d reading_done once, after the last sums", packet));
        check(packet_done_count == part + 1 && packet_done_cycle == last_cycle + 1,
              $sformatf("packet %0d packet_done once, after the last beat", packet));
        check(ready_cycles <= READOUT_LIMIT,
              $sformatf("packet %0d readout_cycles %0d within %0d", packet, ready_cycles, READOUT_LIMIT));
        check(ready_cycles <= FREE_READY_CYCLES,
              $sformatf("packet %0d readout_cycles %0d, back-pressure adds none", packet, ready_cycles));
        check(bus_read_errors == 0, $sformatf("packet %0d correction reads", packet));
        check(correction_reads == (plan_correct[packet] ? WORDS : 0),
              $sformatf("packet %0d read the correction memories in %0d cycles", packet, correction_reads));
        check(bus_wait_max <= BUS_WAIT_LIMIT,
              $sformatf("packet %0d bus waits %0d cycles at most", packet, bus_wait_max));

        // check the figures without back-pressure
        if (plan_ready[packet] == 0) begin
            check(tone_gaps == WORDS / 2 - 1 && tone_gap_min == READ_PITCH && tone_gap_max == READ_PITCH,
                  $sformatf("packet %0d tone reads %0d to %0d cycles apart over %0d intervals",
                            packet, tone_gap_min, tone_gap_max, tone_gaps));
            check(ready_cycles == FREE_READY_CYCLES,
                  $sformatf("packet %0d readout_cycles %0d, expected %0d", packet, ready_cycles,
                            FREE_READY_CYCLES));
            // The enables reach the port from a register, a cycle after the read.
            check(last_read_cycle - 1 - start_cycle == LAST_READ_AFTER_START,
                  $sformatf("packet %0d last read at start + %0d, expected %0d", packet,
                            last_read_cycle - 1 - start_cycle, LAST_READ_AFTER_START));
            check(reading_done_cycle - start_cycle == READING_DONE_AFTER_START,
                  $sformatf("packet %0d reading_done at start + %0d, expected %0d", packet,
                            reading_done_cycle - start_cycle, READING_DONE_AFTER_START));
        end

        $display("packet %0d: %0d beats, readout_cycles %0d, header to last %0d, start to done %0d, last read at start + %0d, %0d beats queued at most, %0d bus accesses, longest %0d",
                 packet, beat_index - part * BEATS, ready_cycles, last_cycle - header_cycle,
                 packet_done_cycle - start_cycle, last_read_cycle - 1 - start_cycle, fifo_peak,
                 bus_accesses - bus_before, bus_wait_max);
    endtask

    task automatic run_packet(input int packet);
        int waited;
        int bus_before;
        int parts;

        parts = plan_follow[packet] ? 2 : 1;
        $readmemh($sformatf("%s/sums_%0d.hex", folder, packet), sums);
        $readmemh($sformatf("%s/expect_%0d.hex", folder, packet), expected, 0, BEATS - 1);
        if (parts == 2) begin
            $readmemh($sformatf("%s/sums_%0d.hex", folder, packet + 1), sums_next);
            $readmemh($sformatf("%s/expect_%0d.hex", folder, packet + 1), expected, BEATS, 2 * BEATS - 1);
        end
        load_table(packet);

        ready_mode = plan_ready[packet];
        stream_beats = parts * BEATS;
        boundary_cycle = -1;
        beat_index = 0;
        packet_done_count = 0;
        beat_mismatches = 0;
        bus_wait_max = 0;
        bus_read_errors = 0;
        bus_before = bus_accesses;
        aborted = 1'b0;
        gave_up = 1'b0;

        @(negedge clk);
        start_readout(packet);

        waited = 0;
        fork
            begin
                if (plan_writes[packet] > 0) begin
                    bus_traffic(packet);
                end
            end
            begin
                while (packet_done_count < parts && waited < PACKET_TIMEOUT) begin
                    @(posedge clk);
                    waited++;
                    if (plan_reset[packet] > 0 && beat_index == plan_reset[packet]) begin
                        aborted = 1'b1;
                        break;
                    end
                end
                gave_up = waited >= PACKET_TIMEOUT;
            end
            begin
                // check the places held at the end of a stall from the start
                if (ready_mode == 4) begin
                    while (cycle < start_cycle + START_STALL - 1) begin
                        @(negedge clk);
                    end
                    check(tones_read == (PLACES - 1) / 2 && fifo_peak == 1 + 2 * tones_read && beat_index == 0,
                          $sformatf("packet %0d stalled with the header and %0d tones, %0d beats queued",
                                    packet, tones_read, fifo_peak));
                end
            end
            begin
                // start the next packet two cycles after packet_done, as the measurement control does
                if (parts == 2) begin
                    while (packet_done_count == 0 && waited < PACKET_TIMEOUT) begin
                        @(posedge clk);
                    end
                    if (packet_done_count != 0) begin
                        check_packet(packet, 0, bus_before);
                        do begin
                            @(negedge clk);
                        end while (cycle < packet_done_cycle + 2);
                        sums = sums_next;
                        bus_before = bus_accesses;
                        start_readout(packet + 1);
                    end
                end
            end
        join

        if (aborted) begin
            // reset in the middle of the packet: the stream must stop at once
            @(negedge clk);
            rst_n = 1'b0;
            repeat (3) @(posedge clk);
            #1;
            check(!res_tvalid && !reading_done && !packet_done, "outputs idle in reset");
            @(negedge clk);
            rst_n = 1'b1;
            repeat (40) @(posedge clk);
            check(!res_tvalid && packet_done_count == 0, "no beat after the reset");
            check(beat_mismatches == 0, $sformatf("packet %0d beats before the reset", packet));
            $display("packet %0d: reset after %0d beats", packet, beat_index);
            in_packet = 1'b0;
            return;
        end

        repeat (2) @(posedge clk);
        in_packet = 1'b0;
        check(waited < PACKET_TIMEOUT, $sformatf("packet %0d finished", packet + parts - 1));
        check_packet(packet + parts - 1, parts - 1, bus_before);
        if (parts == 2) begin
            check(first_read_cycle > boundary_cycle && header_cycle > boundary_cycle,
                  $sformatf("packet %0d read after the last beat of packet %0d", packet + 1, packet));
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = ".";
        end
        read_plan();
        $display("readout: %0d packets from %s", packet_count, folder);

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        for (int packet = 0; packet < packet_count; packet += 1 + plan_follow[packet]) begin
            run_packet(packet);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
