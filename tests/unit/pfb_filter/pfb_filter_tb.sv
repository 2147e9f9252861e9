// Filter bank and coefficient store testbench

module pfb_filter_tb;
    import mtr_pkg::*;

    localparam int MAX_CYCLES = 8192;
    localparam int MAX_FRAMES = 64;
    localparam int LATENCY    = 8;
    localparam int SHOWN      = 10;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        lane_en = 1'b1;
    logic        lane_en_latched;
    logic        lane_clk;

    logic        sop = 1'b0;
    logic [8:0]  word_index = '0;
    logic [31:0] in_data = '0;
    frame_tag_t  in_tag = '0;
    logic [63:0] coef;

    logic        mem_req = 1'b0;
    logic        mem_write = 1'b0;
    logic [7:0]  mem_addr = '0;
    logic [63:0] mem_wdata = '0;
    logic        mem_ack;
    logic [63:0] mem_rdata;

    logic        out_sop;
    logic [31:0] out_data;
    frame_tag_t  out_tag;
    logic        out_sat;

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

    pfb_filter dut (
        .clk        (lane_clk),
        .ram_clk    (clk),
        .rst_n      (rst_n),
        .ram_enable (lane_en),
        .in_sop     (sop),
        .in_data    (in_data),
        .in_tag     (in_tag),
        .coef       (coef),
        .out_sop    (out_sop),
        .out_data   (out_data),
        .out_tag    (out_tag),
        .out_sat    (out_sat)
    );

    logic [43:0] stim_a [MAX_CYCLES];
    logic [43:0] stim_b [MAX_CYCLES];
    logic [63:0] coef_a [256];
    logic [63:0] coef_b [256];
    logic [63:0] coef_model [256];
    logic [31:0] expect_data [MAX_FRAMES * 512];
    logic [3:0]  expect_flags [MAX_FRAMES];
    int          cycles_a;
    int          cycles_b;
    int          frames;

    int          passed = 0;
    int          failed = 0;
    int          collisions = 0;
    int          longest_ack = 0;
    string       folder;

    function automatic frame_tag_t tag_of(int frame);
        return frame_tag_t'({24'(frame * 1234567 + 89), 16'(frame)});
    endfunction

    task automatic check(bit ok, string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= SHOWN) begin
                $display("pfb_filter_tb: mismatch: %s", what);
            end
        end
    endtask

    // count lane clock edges
    int lane_cycle = 0;

    always @(posedge lane_clk) begin
        lane_cycle <= lane_cycle + 1;
    end

    // compare the filter output in every lane cycle
    int sop_cycle [MAX_FRAMES];
    int frames_in = 0;
    int frames_out = 0;
    int out_word = 512;

    always @(negedge lane_clk) begin
        if (rst_n) begin
            if (out_sop) begin
                out_word = 0;
                frames_out++;
                check(out_tag === tag_of(frames_out - 1),
                      $sformatf("frame %0d tag %h", frames_out - 1, out_tag));
                check(lane_cycle - sop_cycle[frames_out - 1] == LATENCY,
                      $sformatf("frame %0d latency %0d", frames_out - 1,
                                lane_cycle - sop_cycle[frames_out - 1]));
            end
            if (out_word < 512 && expect_flags[frames_out - 1][0]) begin
                automatic int frame = frames_out - 1;
                automatic logic [31:0] want = expect_data[frame * 512 + out_word];
                check(out_data === want,
                      $sformatf("frame %0d word %0d: %h, expected %h", frame, out_word, out_data, want));
                if (out_word == 511) begin
                    check(out_sat === expect_flags[frame][1],
                          $sformatf("frame %0d sat %b, expected %b", frame, out_sat, expect_flags[frame][1]));
                end
            end
            if (out_word < 512) begin
                out_word++;
            end
        end
    end

    // watch the history macros for a read and a write of one address
    always @(negedge clk) begin
        if (dut.u_tap1.wr_en && dut.u_tap1.rd_en && dut.u_tap1.wr_addr == dut.u_tap1.rd_addr) begin
            collisions++;
            if (collisions <= SHOWN) begin
                $display("pfb_filter_tb: read and write of address %0d in one cycle", dut.u_tap1.wr_addr);
            end
        end
    end

    // A lane stopped for a whole cycle leaves the history macros idle and
    // the coefficient macro to the bus.
    logic lane_was_stopped = 1'b0;
    int   stopped_cycles = 0;

    always @(posedge clk) begin
        lane_was_stopped <= !lane_en;
    end

    always @(negedge clk) begin
        if (rst_n && lane_was_stopped) begin
            stopped_cycles++;
            check(!(dut.u_tap1.wr_en || dut.u_tap1.rd_en || dut.u_tap2.wr_en || dut.u_tap2.rd_en
                    || dut.u_tap3.wr_en || dut.u_tap3.rd_en),
                  "history macro enabled with the lane clock stopped");
            check(!u_coef.u_ram.en || u_coef.bus_pipe[0],
                  "coefficient read for the filter with the lane clock stopped");
        end
    end

    // bus access through the coefficient window
    task automatic bus_access(bit write, int address, logic [63:0] data, output logic [63:0] read_data);
        automatic int waited = 0;
        @(negedge clk);
        mem_req   = 1'b1;
        mem_write = write;
        mem_addr  = 8'(address);
        mem_wdata = data;
        do begin
            @(negedge clk);
            waited++;
        end while (!mem_ack);
        read_data = mem_rdata;
        mem_req   = 1'b0;
        if (waited > longest_ack) begin
            longest_ack = waited;
        end
    endtask

    task automatic load_coefs(logic [63:0] values [256]);
        logic [63:0] ignored;
        for (int k = 0; k < 256; k++) begin
            bus_access(1'b1, k, values[k], ignored);
            coef_model[k] = values[k];
        end
    endtask

    task automatic read_back_coefs();
        logic [63:0] value;
        for (int k = 0; k < 256; k++) begin
            bus_access(1'b0, k, '0, value);
            check(value === coef_model[k], $sformatf("coefficient %0d read %h, expected %h", k, value, coef_model[k]));
        end
    endtask

    // drive one segment of lane stimulus
    bit streaming = 1'b0;

    task automatic run_segment(logic [43:0] stim [MAX_CYCLES], int count);
        streaming = 1'b1;
        for (int i = 0; i < count; i++) begin
            @(negedge clk);
            lane_en    = stim[i][42];
            sop        = stim[i][41];
            word_index = stim[i][40:32];
            in_data    = stim[i][31:0];
            if (sop) begin
                in_tag = tag_of(frames_in);
                sop_cycle[frames_in] = lane_cycle;
                frames_in++;
            end
        end
        @(negedge clk);
        lane_en    = 1'b0;
        sop        = 1'b0;
        word_index = '0;
        streaming  = 1'b0;
    endtask

    // read and rewrite coefficients while the filter runs
    task automatic bus_traffic();
        logic [63:0] value;
        while (streaming) begin
            automatic int address = $urandom_range(255);
            repeat ($urandom_range(12)) @(negedge clk);
            if ($urandom_range(3) == 0) begin
                bus_access(1'b1, address, coef_model[address], value);
            end else begin
                bus_access(1'b0, address, '0, value);
                check(value === coef_model[address],
                      $sformatf("coefficient %0d read %h while filtering, expected %h", address, value, coef_model[address]));
            end
        end
    endtask

    initial begin
        int file;
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "pfb_filter_tb: +vectors=DIR is missing");
        end
        file = $fopen({folder, "/counts.txt"}, "r");
        if (file == 0 || $fscanf(file, "%d %d %d", cycles_a, cycles_b, frames) != 3) begin
            $fatal(1, "pfb_filter_tb: cannot read counts.txt");
        end
        $fclose(file);
        $readmemh({folder, "/stim_a.hex"}, stim_a);
        $readmemh({folder, "/stim_b.hex"}, stim_b);
        $readmemh({folder, "/coef_a.hex"}, coef_a);
        $readmemh({folder, "/coef_b.hex"}, coef_b);
        $readmemh({folder, "/expect_data.hex"}, expect_data);
        $readmemh({folder, "/expect_flags.hex"}, expect_flags);
        void'($urandom(7));

        // reset with the lane clock running, then stop it
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        lane_en = 1'b0;

        $display("pfb_filter_tb: loading coefficient set A");
        load_coefs(coef_a);
        read_back_coefs();

        $display("pfb_filter_tb: segment A, %0d cycles", cycles_a);
        fork
            run_segment(stim_a, cycles_a);
            bus_traffic();
        join

        $display("pfb_filter_tb: loading coefficient set B with the lanes stopped");
        load_coefs(coef_b);
        read_back_coefs();

        $display("pfb_filter_tb: segment B after realignment, %0d cycles", cycles_b);
        fork
            run_segment(stim_b, cycles_b);
            bus_traffic();
        join
        repeat (20) @(negedge clk);

        check(frames_out == frames, $sformatf("%0d frames came out, expected %0d", frames_out, frames));
        check(collisions == 0, $sformatf("%0d read and write collisions", collisions));
        check(longest_ack <= 6, $sformatf("a bus access waited %0d cycles", longest_ack));
        $display("pfb_filter_tb: %0d frames, longest bus access %0d cycles", frames_out, longest_ack);
        $display("pfb_filter_tb: %0d cycles with the lane clock stopped", stopped_cycles);

        // Print the count first, because Verilator stops at the first $error.
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("pfb_filter_tb: %0d checks failed", failed);
        end
        $finish;
    end

endmodule
