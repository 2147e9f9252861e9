// Drift tracker testbench

module drift_tracker_tb;

    import mtr_pkg::*;

    localparam int CYCLE_CAPACITY = 1 << 16;
    localparam int WRITE_CAPACITY = 1 << 14;
    localparam int SHOWN          = 10;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        fft0_sop = 1'b0;
    logic [31:0] fft0_data = '0;
    frame_tag_t  fft0_tag = '0;
    logic        fft1_sop = 1'b0;
    logic [31:0] fft1_data = '0;
    frame_tag_t  fft1_tag = '0;
    logic [1:0]  epoch = '0;
    logic [15:0] phasor_cos;
    logic [15:0] phasor_sin;

    logic [151:0] stimulus [CYCLE_CAPACITY];
    logic [35:0]  phasors [CYCLE_CAPACITY];
    logic [87:0]  writes [WRITE_CAPACITY];
    logic [51:0]  state [BINS];
    string        folder;
    int           cycles;
    int           write_count;
    int           next_write = 0;
    int           file;
    int           passed = 0;
    int           failed = 0;

    always #4 clk = ~clk;

    drift_tracker dut (
        .clk        (clk),
        .ram_clk    (clk),
        .rst_n      (rst_n),
        .fft0_sop   (fft0_sop),
        .fft0_data  (fft0_data),
        .fft0_tag   (fft0_tag),
        .fft1_data  (fft1_data),
        .epoch      (epoch),
        .phasor_cos (phasor_cos),
        .phasor_sin (phasor_sin)
    );

    task automatic fail(string message);
        failed++;
        if (failed <= SHOWN) begin
            $display("drift_tracker_tb: %s", message);
        end
    endtask

    // compare the phasor due in this cycle
    task automatic check_phasor(int cycle);
        logic [35:0] expected = phasors[cycle];
        if (!expected[32]) begin
            return;
        end
        if (phasor_cos === expected[31:16] && phasor_sin === expected[15:0]) begin
            passed++;
        end else begin
            fail($sformatf("cycle %0d: phasor (%0d, %0d), expected (%0d, %0d)", cycle,
                           $signed(phasor_cos), $signed(phasor_sin),
                           $signed(expected[31:16]), $signed(expected[15:0])));
        end
    endtask

    // compare a write on the state port with the next one expected
    task automatic check_write(int cycle);
        logic [87:0] expected;
        if (!(dut.u_state_ram.en === 1'b1 && dut.u_state_ram.wr === 1'b1)) begin
            return;
        end
        if (next_write >= write_count) begin
            fail($sformatf("cycle %0d: unexpected write of bin %0d", cycle, dut.u_state_ram.addr));
            return;
        end
        expected = writes[next_write];
        next_write++;
        if (expected[87:56] == 32'(cycle) && dut.u_state_ram.addr === expected[55:48]
                && dut.u_state_ram.wr_data === expected[47:0]) begin
            passed++;
        end else begin
            fail($sformatf("cycle %0d: wrote bin %0d = %012h, expected bin %0d = %012h in cycle %0d",
                           cycle, dut.u_state_ram.addr, dut.u_state_ram.wr_data,
                           expected[55:48], expected[47:0], expected[87:56]));
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "drift_tracker_tb: +vectors=DIR is missing");
        end
        file = $fopen({folder, "/counts.txt"}, "r");
        if (file == 0 || $fscanf(file, "%d %d", cycles, write_count) != 2
                || cycles > CYCLE_CAPACITY || write_count > WRITE_CAPACITY) begin
            $fatal(1, "drift_tracker_tb: cannot read the vector counts");
        end
        $fclose(file);
        $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycles - 1);
        $readmemh({folder, "/phasors.hex"}, phasors, 0, cycles - 1);
        if (write_count > 0) begin
            $readmemh({folder, "/writes.hex"}, writes, 0, write_count - 1);
        end
        $readmemh({folder, "/state.hex"}, state);
        $display("drift_tracker_tb: %0d cycles, %0d state writes expected", cycles, write_count);

        // check each cycle, then drive its inputs
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            check_phasor(cycle);
            check_write(cycle);
            {rst_n, epoch, fft1_sop, fft0_sop} = stimulus[cycle][148:144];
            {fft0_tag, fft0_data, fft1_tag, fft1_data} = stimulus[cycle][143:0];
            if (cycle % 4096 == 4095) begin
                $display("drift_tracker_tb: cycle %0d, %0d writes seen", cycle + 1, next_write);
            end
        end
        if (next_write != write_count) begin
            fail($sformatf("%0d of %0d state writes did not happen", write_count - next_write, write_count));
        end

        // compare the state left in the macro
        for (int bin = 0; bin < BINS; bin++) begin
            if (state[bin][48]) begin
                if (dut.u_state_ram.u_macro.memory[bin] === state[bin][47:0]) begin
                    passed++;
                end else begin
                    fail($sformatf("bin %0d holds %012h, expected %012h", bin,
                                   dut.u_state_ram.u_macro.memory[bin], state[bin][47:0]));
                end
            end
        end

        // Print the count first, because Verilator stops at the first $error.
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("drift_tracker_tb: %0d checks failed", failed);
        end
        $finish;
    end

endmodule
