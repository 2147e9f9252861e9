// Bin delay for the tracker latency

module bin_delay
    import mtr_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_sop,
    input  logic [31:0] in_data,
    input  frame_tag_t  in_tag,
    input  logic        in_sat,

    output logic        out_sop,
    output logic [31:0] out_data,
    output frame_tag_t  out_tag,
    output logic        out_sat
);

    logic [TRACK_LATENCY-1:0] sop_delay;
    logic [TRACK_LATENCY-1:0] sat_delay;
    logic [31:0]              data_delay [TRACK_LATENCY];

    // delay the frame start
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sop_delay <= '0;
        end else begin
            sop_delay <= {sop_delay[TRACK_LATENCY-2:0], in_sop};
        end
    end

    // delay the words and the clip flag
    always_ff @(posedge clk) begin
        data_delay[0] <= in_data;
        for (int i = 1; i < TRACK_LATENCY; i++) begin
            data_delay[i] <= data_delay[i-1];
        end
        sat_delay <= {sat_delay[TRACK_LATENCY-2:0], in_sat};
    end

    // A frame's tag is latched at its start and is still held when the frame
    // leaves, because frames are far longer than the delay.
    always_ff @(posedge clk) begin
        if (in_sop) begin
            out_tag <= in_tag;
        end
    end

    assign out_sop  = sop_delay[TRACK_LATENCY-1];
    assign out_data = data_delay[TRACK_LATENCY-1];
    assign out_sat  = sat_delay[TRACK_LATENCY-1];

endmodule
