// Derotator and accumulator testbench

module accumulator_tb;
    import mtr_pkg::*;

    localparam int MAX_CYCLES = 16384;
    localparam int SHOWN      = 10;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;

    logic        in_sop;
    logic [31:0] in_data;
    frame_tag_t  in_tag;
    logic        in_sat;
    logic [15:0] phasor_cos;
    logic [15:0] phasor_sin;
    logic [1:0]  epoch;
    logic        acc_rd_en;
    logic [8:0]  acc_rd_addr;
    logic [31:0] acc_rd_i;
    logic [31:0] acc_rd_q;
    logic        frame_done;
    logic        frame_sat;

    logic        delay_sop;
    logic [31:0] delay_data;
    frame_tag_t  delay_tag;
    logic        delay_sat;
    logic        rot_sop;
    logic [31:0] rot_data;
    frame_tag_t  rot_tag;
    logic        rot_sat;

    always #4 clk = ~clk;

    bin_delay u_bin_delay (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_sop   (in_sop),
        .in_data  (in_data),
        .in_tag   (in_tag),
        .in_sat   (in_sat),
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

    accumulator dut (
        .clk         (clk),
        .ram_clk     (clk),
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

    logic [119:0] stimulus [MAX_CYCLES];
    logic [67:0]  expected [MAX_CYCLES];
    logic [63:0]  preload [512];
    int           lines;
    int           cycles;
    int           reset_cycles;
    int           passed = 0;
    int           failed = 0;
    int           collisions = 0;
    int           pulses = 0;
    string        folder;

    task automatic check(bit ok, int cycle, string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= SHOWN) begin
                $display("accumulator_tb: mismatch in cycle %0d: %s", cycle, what);
            end
        end
    endtask

    // watch the sum macros for a read and a write of one address
    always @(negedge clk) begin
        if (dut.u_sum_i.wr_en && dut.u_sum_i.rd_en && dut.u_sum_i.wr_addr == dut.u_sum_i.rd_addr) begin
            collisions++;
            if (collisions <= SHOWN) begin
                $display("accumulator_tb: read and write of address %0d in one cycle", dut.u_sum_i.wr_addr);
            end
        end
    end

    initial begin
        int file;
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "accumulator_tb: +vectors=DIR is missing");
        end
        file = $fopen({folder, "/counts.txt"}, "r");
        if (file == 0 || $fscanf(file, "%d %d %d", lines, cycles, reset_cycles) != 3) begin
            $fatal(1, "accumulator_tb: cannot read counts.txt");
        end
        $fclose(file);
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/expected.hex"}, expected);
        $readmemh({folder, "/preload.hex"}, preload);

        // start the sums near their limits, so that some wrap around
        for (int addr = 0; addr < 512; addr++) begin
            dut.u_sum_i.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr] = preload[addr][63:32];
            dut.u_sum_q.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr] = preload[addr][31:0];
        end
        $display("accumulator_tb: %0d cycles of stimulus", lines);

        // drive each cycle at the falling edge and compare shortly after
        for (int cycle = 0; cycle < cycles; cycle++) begin
            automatic logic [119:0] line = cycle < lines ? stimulus[cycle] : '0;
            automatic logic [67:0]  want = expected[cycle];
            @(negedge clk);
            rst_n       = cycle >= reset_cycles;
            in_sop      = line[119];
            in_sat      = line[118];
            epoch       = cycle < lines ? line[117:116] : epoch;
            acc_rd_en   = line[115];
            acc_rd_addr = line[114:106];
            in_tag      = frame_tag_t'(line[103:64]);
            phasor_cos  = line[63:48];
            phasor_sin  = line[47:32];
            in_data     = line[31:0];
            #1;
            if (rst_n) begin
                check({frame_done, frame_sat} === want[65:64], cycle,
                      $sformatf("pulses done %b frame_sat %b, expected %b",
                                frame_done, frame_sat, want[65:64]));
            end
            if (want[66]) begin
                check(acc_rd_i === want[63:32] && acc_rd_q === want[31:0], cycle,
                      $sformatf("read %h %h, expected %h %h", acc_rd_i, acc_rd_q, want[63:32], want[31:0]));
            end
            if (frame_done) begin
                pulses++;
                $display("accumulator_tb: frame_done in cycle %0d", cycle);
            end
        end

        check(collisions == 0, cycles, $sformatf("%0d read and write collisions", collisions));

        // Print the count first, because Verilator stops at the first $error.
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("accumulator_tb: %0d checks failed", failed);
        end
        $finish;
    end

endmodule
