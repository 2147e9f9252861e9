// Coherent bin sums

module accumulator
    import mtr_pkg::*;
(
    input  logic        clk,
    input  logic        ram_clk,
    input  logic        rst_n,

    input  logic        in_sop,
    input  logic [31:0] in_data,
    input  frame_tag_t  in_tag,
    input  logic        in_sat,
    input  logic [1:0]  epoch,

    input  logic        acc_rd_en,
    input  logic [8:0]  acc_rd_addr,
    output logic [31:0] acc_rd_i,
    output logic [31:0] acc_rd_q,

    output logic        frame_done,
    output logic        frame_sat
);

    typedef struct packed {
        logic        first;
        logic        done;
        logic        sat;
        logic [1:0]  epoch;
        logic [8:0]  addr;
        logic [31:0] data;
    } stage_t;

    // track the word position
    logic       running;
    logic [8:0] word;
    logic       word_running;
    logic [8:0] word_next;

    assign word_next    = in_sop ? 9'd0 : word + 9'd1;
    assign word_running = in_sop | (running & (word != 9'd511));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            word    <= 9'd0;
        end else begin
            running <= word_running;
            word    <= word_next;
        end
    end

    // latch the tag of the frame
    frame_tag_t tag;
    // The other fields of the tag serve other units.
    // verilator lint_off UNUSEDSIGNAL
    frame_tag_t frame_tag;
    // verilator lint_on UNUSEDSIGNAL

    always_ff @(posedge clk) begin
        if (in_sop) begin
            tag <= in_tag;
        end
    end

    assign frame_tag = in_sop ? in_tag : tag;

    // describe the incoming word
    stage_t incoming;
    logic   active_next;
    logic   read_next;

    assign active_next = word_running & frame_tag.accumulate & frame_tag.warm
                         & (frame_tag.epoch == epoch);
    assign read_next   = active_next & ~incoming.first;

    always_comb begin
        incoming.first  = frame_tag.first;
        incoming.done   = frame_tag.last & (word_next == 9'd511);
        incoming.sat    = in_sat & (word_next == 9'd511);
        incoming.epoch  = frame_tag.epoch;
        // word 2q + r holds bin bitreverse8(q) of receiver r
        for (int i = 0; i < 8; i++) begin
            incoming.addr[i+1] = word_next[8-i];
        end
        incoming.addr[0] = word_next[0];
        incoming.data    = in_data;
    end

    // carry the word to the read data
    logic [2:0] active;
    stage_t     stage [3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 3'b000;
        end else begin
            active <= {active[1:0], active_next};
        end
    end

    always_ff @(posedge clk) begin
        stage[0] <= incoming;
        stage[1] <= stage[0];
        stage[2] <= stage[1];
    end

    // share the read port, own reads first
    logic       own_read;
    logic       port_rd_en;
    logic [8:0] port_rd_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            own_read <= 1'b0;
        end else begin
            own_read <= read_next;
        end
    end

    assign port_rd_en   = own_read | acc_rd_en;
    assign port_rd_addr = own_read ? stage[0].addr : acc_rd_addr;

    // add to the old sums, or start them on the first frame
    logic [31:0] old_i;
    logic [31:0] old_q;
    logic [31:0] sum_i;
    logic [31:0] sum_q;

    assign old_i = stage[2].first ? 32'd0 : acc_rd_i;
    assign old_q = stage[2].first ? 32'd0 : acc_rd_q;
    assign sum_i = old_i + 32'(signed'(stage[2].data[15:0]));
    assign sum_q = old_q + 32'(signed'(stage[2].data[31:16]));

    // write the sums back
    logic        write_next;
    logic        write_en;
    logic [8:0]  write_addr;
    logic [31:0] write_i;
    logic [31:0] write_q;
    logic        done_next;
    logic        sat_next;

    // Recheck the epoch so that a fault stops the writes of the frame at once.
    // The address guard only acts on stale words after a clock restart.
    assign write_next = active[2] & (stage[2].epoch == epoch)
                        & ~(read_next & (incoming.addr == stage[2].addr));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_en  <= 1'b0;
            done_next <= 1'b0;
            sat_next  <= 1'b0;
        end else begin
            write_en  <= write_next;
            done_next <= write_next & stage[2].done;
            sat_next  <= write_next & stage[2].sat;
        end
    end

    always_ff @(posedge clk) begin
        write_addr <= stage[2].addr;
        write_i    <= sum_i;
        write_q    <= sum_q;
    end

    sram_2p_512x32 u_sum_i (
        .clk     (ram_clk),
        .wr_en   (write_en),
        .wr_addr (write_addr),
        .wr_data (write_i),
        .rd_en   (port_rd_en),
        .rd_addr (port_rd_addr),
        .rd_data (acc_rd_i)
    );

    sram_2p_512x32 u_sum_q (
        .clk     (ram_clk),
        .wr_en   (write_en),
        .wr_addr (write_addr),
        .wr_data (write_q),
        .rd_en   (port_rd_en),
        .rd_addr (port_rd_addr),
        .rd_data (acc_rd_q)
    );

    // report once the write has taken place
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_done <= 1'b0;
            frame_sat  <= 1'b0;
        end else begin
            frame_done <= done_next;
            frame_sat  <= sat_next;
        end
    end

endmodule
