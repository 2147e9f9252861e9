// CORDIC testbench

module cordic_vector_tb;

    localparam int CAPACITY = 1 << 17;
    localparam int LATENCY  = 8;
    localparam int SHOWN    = 10;

    logic               clk = 1'b0;
    logic signed [15:0] re = '0;
    logic signed [15:0] im = '0;
    logic [23:0]        theta;

    logic [55:0] vectors [CAPACITY];
    string       folder;
    int          count;
    int          file;
    int          passed = 0;
    int          failed = 0;

    always #4 clk = ~clk;

    cordic_vector dut (
        .clk   (clk),
        .re    (re),
        .im    (im),
        .theta (theta)
    );

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "cordic_vector_tb: +vectors=DIR is missing");
        end
        file = $fopen({folder, "/count.txt"}, "r");
        if (file == 0 || $fscanf(file, "%d", count) != 1 || count > CAPACITY) begin
            $fatal(1, "cordic_vector_tb: cannot read the vector count");
        end
        $fclose(file);
        $readmemh({folder, "/vectors.hex"}, vectors, 0, count - 1);
        $display("cordic_vector_tb: %0d vectors, latency %0d", count, LATENCY);

        // apply vector n in cycle n and compare it in cycle n + LATENCY
        for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
            @(negedge clk);
            if (cycle >= LATENCY) begin
                automatic int index = cycle - LATENCY;
                automatic logic [23:0] expected = vectors[index][23:0];
                if (theta === expected) begin
                    passed++;
                end else begin
                    failed++;
                    if (failed <= SHOWN) begin
                        $display("cordic_vector_tb: (%0d, %0d) gave theta %0d, expected %0d",
                                 $signed(vectors[index][55:40]), $signed(vectors[index][39:24]),
                                 theta, expected);
                    end
                end
                if (index % 20000 == 19999) begin
                    $display("cordic_vector_tb: %0d vectors checked", index + 1);
                end
            end
            if (cycle < count) begin
                re = vectors[cycle][55:40];
                im = vectors[cycle][39:24];
            end
        end

        // Print the count first, because Verilator stops at the first $error.
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("cordic_vector_tb: %0d vectors mismatched", failed);
        end
        $finish;
    end

endmodule
