// Sine and cosine testbench

module lsq_sincos_tb;

    localparam int PHASES  = 1 << 18;
    localparam int LATENCY = 5;
    localparam int SHOWN   = 10;

    logic        clk = 1'b0;
    logic [17:0] phase = '0;
    logic [15:0] cos;
    logic [15:0] sin;

    logic [31:0] expected [PHASES];
    string       folder;
    int          passed = 0;
    int          failed = 0;

    always #4 clk = ~clk;

    lsq_sincos dut (
        .clk   (clk),
        .phase (phase),
        .cos   (cos),
        .sin   (sin)
    );

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "lsq_sincos_tb: +vectors=DIR is missing");
        end
        $readmemh({folder, "/expected.hex"}, expected);
        $display("lsq_sincos_tb: %0d phases, latency %0d", PHASES, LATENCY);

        // apply phase n in cycle n and compare it in cycle n + LATENCY
        for (int cycle = 0; cycle < PHASES + LATENCY; cycle++) begin
            @(negedge clk);
            if (cycle >= LATENCY) begin
                automatic int index = cycle - LATENCY;
                if ({cos, sin} === expected[index]) begin
                    passed++;
                end else begin
                    failed++;
                    if (failed <= SHOWN) begin
                        $display("lsq_sincos_tb: phase %0d gave cos %0d sin %0d, expected cos %0d sin %0d",
                                 index, $signed(cos), $signed(sin),
                                 $signed(expected[index][31:16]), $signed(expected[index][15:0]));
                    end
                end
                if (index % 65536 == 65535) begin
                    $display("lsq_sincos_tb: %0d phases checked", index + 1);
                end
            end
            if (cycle < PHASES) begin
                phase = 18'(cycle);
            end
        end

        // Print the count first, because Verilator stops at the first $error.
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("lsq_sincos_tb: %0d phases mismatched", failed);
        end
        $finish;
    end

endmodule
