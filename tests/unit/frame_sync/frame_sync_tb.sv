// Frame alignment testbench

module frame_sync_tb;

    localparam int MAX_CYCLES = 32768;
    localparam int SHOWN      = 10;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        smp_valid [2];
    logic        smp_frame [2];
    logic [31:0] smp_data [2];
    logic        in_valid [2];
    logic        in_frame [2];
    logic [31:0] in_data [2];

    logic        aligned;
    logic        sop;
    logic [8:0]  word_index;
    logic [15:0] frame_number;
    logic        frame_warm;
    logic [1:0]  epoch;
    logic        fault_gap;
    logic        fault_strobe;
    logic        fault_step;
    logic        lane_clock_en;

    always #4 clk = ~clk;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        lane_input u_input (
            .clk       (clk),
            .rst_n     (rst_n),
            .smp_valid (smp_valid[lane]),
            .smp_frame (smp_frame[lane]),
            .smp_data  (smp_data[lane]),
            .in_valid  (in_valid[lane]),
            .in_frame  (in_frame[lane]),
            .in_data   (in_data[lane])
        );
    end

    frame_sync dut (
        .clk           (clk),
        .rst_n         (rst_n),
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

    logic [71:0] stimulus [MAX_CYCLES];
    logic [39:0] expected [MAX_CYCLES];
    int          cycles;
    int          passed = 0;
    int          failed = 0;
    int          frames = 0;
    int          faults = 0;
    string       folder;

    task automatic check(bit ok, int cycle, string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= SHOWN) begin
                $display("frame_sync_tb: mismatch in cycle %0d: %s", cycle, what);
            end
        end
    endtask

    initial begin
        int file;
        logic [31:0] last_data [2];

        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "frame_sync_tb: +vectors=DIR is missing");
        end
        file = $fopen({folder, "/counts.txt"}, "r");
        if (file == 0 || $fscanf(file, "%d", cycles) != 1) begin
            $fatal(1, "frame_sync_tb: cannot read counts.txt");
        end
        $fclose(file);
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/expected.hex"}, expected);
        $display("frame_sync_tb: %0d cycles", cycles);

        // drive each cycle at the falling edge and compare shortly after
        for (int cycle = 0; cycle < cycles; cycle++) begin
            automatic logic [71:0] line = stimulus[cycle];
            automatic logic [39:0] want = expected[cycle];
            @(negedge clk);
            rst_n        = line[69];
            smp_valid[0] = line[67];
            smp_frame[0] = line[66];
            smp_valid[1] = line[65];
            smp_frame[1] = line[64];
            smp_data[0]  = line[63:32];
            smp_data[1]  = line[31:0];
            // Jump the frame counter close to its wrap by writing the register
            // itself. A force would not hold in Verilator after its release.
            if (line[68]) begin
                dut.frame_count = 16'hFFFD;
            end
            #1;
            check(aligned === want[35], cycle, $sformatf("aligned %b", aligned));
            check(sop === want[34], cycle, $sformatf("sop %b", sop));
            if (want[35]) begin
                check(word_index === want[33:25], cycle,
                      $sformatf("word_index %0d, expected %0d", word_index, want[33:25]));
            end
            if (want[34]) begin
                check(frame_number === want[24:9], cycle,
                      $sformatf("frame_number %h, expected %h", frame_number, want[24:9]));
            end
            check(frame_warm === want[8], cycle, $sformatf("frame_warm %b", frame_warm));
            check(epoch === want[7:6], cycle, $sformatf("epoch %0d, expected %0d", epoch, want[7:6]));
            check({fault_gap, fault_strobe, fault_step} === want[5:3], cycle,
                  $sformatf("faults %b%b%b, expected %b", fault_gap, fault_strobe, fault_step, want[5:3]));
            check(lane_clock_en === want[2], cycle, $sformatf("lane_clock_en %b", lane_clock_en));
            if (cycle > 0) begin
                check(in_data[0] === last_data[0] && in_data[1] === last_data[1], cycle, "captured data");
            end
            last_data[0] = smp_data[0];
            last_data[1] = smp_data[1];
            frames += sop ? 1 : 0;
            faults += (fault_gap || fault_strobe || fault_step) ? 1 : 0;
            if (cycle % 4096 == 4095) begin
                $display("frame_sync_tb: %0d cycles, %0d frames begun, %0d faults", cycle + 1, frames, faults);
            end
        end

        // Print the count first, because Verilator stops at the first $error.
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("frame_sync_tb: %0d checks failed", failed);
        end
        $finish;
    end

endmodule
