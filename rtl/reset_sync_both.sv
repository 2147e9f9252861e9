// Reset synchronizer, synchronous assertion and release

module reset_sync_both (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // Both edges pass through the stages, so registers that drive SRAM inputs
    // only ever change at a clock edge, even when the reset pin falls.
    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // bypass the stages in test mode so that scan controls the reset
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
