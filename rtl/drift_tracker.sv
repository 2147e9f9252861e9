// Drift tracker

module drift_tracker
    import mtr_pkg::*;
(
    input  logic        clk,
    input  logic        ram_clk,
    input  logic        rst_n,
    input  logic        fft0_sop,
    input  logic [31:0] fft0_data,
    input  frame_tag_t  fft0_tag,
    input  logic [31:0] fft1_data,
    input  logic [1:0]  epoch,
    output logic [15:0] phasor_cos,
    output logic [15:0] phasor_sin
);

    // Stage n holds the word that was on the FFT outputs n cycles ago.
    localparam int LAST_STAGE    = 11;
    localparam int READ_STAGE    = 6;
    localparam int PREDICT_STAGE = 9;
    localparam int UPDATE_STAGE  = 10;
    localparam int WRITE_STAGE   = 11;

    // A frame is tracked by its warm flag and epoch alone.
    // verilator lint_off UNUSEDSIGNAL
    function automatic logic tracked(frame_tag_t tag, logic [1:0] current);
    // verilator lint_on UNUSEDSIGNAL
        return tag.warm && tag.epoch == current;
    endfunction

    function automatic logic [7:0] bin_of(logic [8:0] word);
        logic [7:0] bin;
        for (int i = 0; i < 8; i++) begin
            bin[i] = word[8 - i];
        end
        return bin;
    endfunction

    // capture both lanes
    // Lane 1 runs in step with lane 0 and carries the same tag, so only lane 0's strobe and tag come in.
    logic [31:0] lane0_word;
    logic [31:0] lane1_word;
    logic        start [1:LAST_STAGE];
    logic [8:0]  word [1:LAST_STAGE];
    frame_tag_t  frame_tag;

    always_ff @(posedge clk) begin
        lane0_word <= fft0_data;
        lane1_word <= fft1_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start[1]  <= 1'b0;
            word[1]   <= '0;
            frame_tag <= '0;
        end else begin
            start[1] <= fft0_sop;
            word[1]  <= fft0_sop ? 9'd0 : word[1] + 9'd1;
            if (fft0_sop) begin
                frame_tag <= fft0_tag;
            end
        end
    end

    // follow each word down the pipeline
    for (genvar n = 2; n <= LAST_STAGE; n++) begin : g_pipe
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                start[n] <= 1'b0;
            end else begin
                start[n] <= start[n - 1];
            end
        end

        always_ff @(posedge clk) begin
            word[n] <= word[n - 1];
        end
    end

    // copy the tag where it is used
    frame_tag_t read_tag;
    // The update reads only the acquire flag and the gains.
    // verilator lint_off UNUSEDSIGNAL
    frame_tag_t update_tag;
    // verilator lint_on UNUSEDSIGNAL
    frame_tag_t write_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_tag   <= '0;
            update_tag <= '0;
            write_tag  <= '0;
        end else begin
            if (start[READ_STAGE - 1]) begin
                read_tag <= frame_tag;
            end
            if (start[UPDATE_STAGE - 1]) begin
                update_tag <= frame_tag;
            end
            if (start[WRITE_STAGE - 1]) begin
                write_tag <= frame_tag;
            end
        end
    end

    // select the reference bin
    logic [31:0] reference;

    always_ff @(posedge clk) begin
        if (!word[1][0]) begin
            reference <= frame_tag.ref_lane ? lane1_word : lane0_word;
        end
    end

    // measure its phase
    logic [23:0] theta;

    cordic_vector u_cordic (
        .clk   (clk),
        .re    (reference[15:0]),
        .im    (reference[31:16]),
        .theta (theta)
    );

    // schedule the state port
    // Reads fall in odd and writes in even cycles of a frame, so they never meet while frames run back to back.
    // The write wins if a broken frame ever lines them up, because a read is only ever needed by a valid frame.
    logic        read_slot;
    logic        write_slot;
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [23:0] phase_next;
    logic [23:0] rate_next;
    logic [47:0] state_read;

    assign read_slot  = !word[READ_STAGE][0] && tracked(read_tag, epoch) && !read_tag.acquire;
    assign write_slot = !word[WRITE_STAGE][0] && tracked(write_tag, epoch);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
        end else begin
            ram_enable <= read_slot || write_slot;
            ram_write  <= write_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (write_slot) begin
            ram_address <= bin_of(word[WRITE_STAGE]);
        end else if (read_slot) begin
            ram_address <= bin_of(word[READ_STAGE]);
        end
    end

    sram_1p_256x48 u_state_ram (
        .clk     (ram_clk),
        .en      (ram_enable),
        .wr      (ram_write),
        .addr    (ram_address),
        .wr_data ({rate_next, phase_next}),
        .rd_data (state_read)
    );

    // predict from the stored state
    logic [23:0] prediction;
    logic [23:0] rate;

    always_ff @(posedge clk) begin
        if (!word[PREDICT_STAGE][0]) begin
            prediction <= state_read[23:0] + state_read[47:24];
            rate       <= state_read[47:24];
        end
    end

    // scale the phase error
    logic signed [23:0] error;
    logic [23:0]        phase_base;
    logic [23:0]        phase_step;
    logic [23:0]        rate_base;
    logic [23:0]        rate_step;

    assign error = theta - prediction;

    always_ff @(posedge clk) begin
        if (!word[UPDATE_STAGE][0]) begin
            if (update_tag.acquire) begin
                phase_base <= theta;
                phase_step <= '0;
                rate_base  <= '0;
                rate_step  <= '0;
            end else begin
                phase_base <= prediction;
                phase_step <= error >>> update_tag.gain_phase;
                rate_base  <= rate;
                rate_step  <= error >>> update_tag.gain_rate;
            end
        end
    end

    // update the state
    always_ff @(posedge clk) begin
        if (!word[WRITE_STAGE][0]) begin
            phase_next <= phase_base + phase_step;
            rate_next  <= rate_base + rate_step;
        end
    end

    // form the phasor
    logic [15:0] sincos_cos;
    logic [15:0] sincos_sin;

    lsq_sincos u_sincos (
        .clk   (clk),
        .phase (phase_next[23:6]),
        .cos   (sincos_cos),
        .sin   (sincos_sin)
    );

    // carry it to both lanes
    // The budget of 19 cycles leaves one spare, spent on a third flop for the long run to the lanes.
    logic [15:0] transport_cos [3];
    logic [15:0] transport_sin [3];

    always_ff @(posedge clk) begin
        transport_cos[0] <= sincos_cos;
        transport_sin[0] <= sincos_sin;
        transport_cos[1] <= transport_cos[0];
        transport_sin[1] <= transport_sin[0];
        transport_cos[2] <= transport_cos[1];
        transport_sin[2] <= transport_sin[1];
    end

    assign phasor_cos = transport_cos[2];
    assign phasor_sin = transport_sin[2];

endmodule
