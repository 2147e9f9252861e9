// Frame alignment and sample faults

module frame_sync (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid0,
    input  logic        in_frame0,
    input  logic        in_valid1,
    input  logic        in_frame1,

    output logic        aligned,
    output logic        sop,
    output logic [8:0]  word_index,
    output logic [15:0] frame_number,
    output logic        frame_warm,
    output logic [1:0]  epoch,
    output logic        fault_gap,
    output logic        fault_strobe,
    output logic        fault_step,
    output logic        lane_clock_en
);

    logic        locked;
    logic [8:0]  word_count;
    logic [15:0] frame_count;
    logic [1:0]  history;
    logic [2:0]  hold;

    logic strobe_pair;
    logic gap;
    logic strobe;
    logic step;
    logic fault;

    // classify the word now on the bus
    assign strobe_pair = in_valid0 & in_frame0 & in_valid1 & in_frame1;
    assign gap         = locked & ~(in_valid0 & in_valid1);
    assign strobe      = locked & (strobe_pair ^ (word_count == 9'd0));
    assign step        = locked & (((in_valid0 & in_frame0) ^ (in_valid1 & in_frame1)) | (in_valid0 ^ in_valid1));
    assign fault       = gap | strobe | step;

    // A strobe pair starts a frame on word 0 while locked, and realigns the
    // lanes while unlocked. In a fault cycle it starts nothing.
    assign sop          = strobe_pair & (~locked | (word_count == 9'd0));
    assign aligned      = locked ? ~fault : strobe_pair;
    assign word_index   = locked ? word_count : 9'd0;
    assign frame_number = frame_count;
    assign frame_warm   = sop & locked & (history == 2'd3);

    // Keep the lane clock running during reset, so that the synchronous resets
    // of the lanes take effect, and for 4 cycles after alignment is lost.
    assign lane_clock_en = ~rst_n | aligned | (hold != 3'd0);

    // track alignment and the word counter
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            locked     <= 1'b0;
            word_count <= 9'd0;
        end else begin
            locked <= aligned;
            if (sop) begin
                word_count <= 9'd1;
            end else begin
                word_count <= word_count + 9'd1;
            end
        end
    end

    // count frames and the clean history
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_count <= 16'd0;
            history     <= 2'd0;
        end else begin
            if (sop) begin
                frame_count <= frame_count + 16'd1;
            end
            if (fault) begin
                history <= 2'd0;
            end else if (locked && word_count == 9'd511 && history != 2'd3) begin
                history <= history + 2'd1;
            end
        end
    end

    // count faults into the epoch and report them
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            epoch        <= 2'd0;
            fault_gap    <= 1'b0;
            fault_strobe <= 1'b0;
            fault_step   <= 1'b0;
        end else begin
            if (fault) begin
                epoch <= epoch + 2'd1;
            end
            fault_gap    <= gap;
            fault_strobe <= strobe;
            fault_step   <= step;
        end
    end

    // hold the lane clock after alignment is lost
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold <= 3'd0;
        end else if (aligned) begin
            hold <= 3'd4;
        end else if (hold != 3'd0) begin
            hold <= hold - 3'd1;
        end
    end

endmodule
