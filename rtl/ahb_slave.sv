// AHB-Lite slave, fabric side

module ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_core_n,

    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    output logic        x_req,
    output logic [13:0] x_addr,
    output logic        x_write,
    output logic [31:0] x_wdata,
    input  logic        x_ack,
    input  logic [31:0] x_rdata,
    output logic        x_down_seen,

    input  logic        irq_core,
    output logic        irq
);

    // Quiet cycles with the acknowledge low before a request may follow a
    // withdrawn one. The core can still raise a late acknowledge for about
    // three core cycles after the request falls, and the synchronizer needs
    // up to three fabric cycles to show it.
    localparam logic [2:0] GUARD_CYCLES = 3'd6;

    typedef enum logic [2:0] {
        S_RESET,
        S_IDLE,
        S_WAIT,
        S_ERROR1,
        S_ERROR2
    } state_t;

    state_t state;

    logic       ack_sync;
    logic       core_up_sync;
    logic       core_up_stage1;
    logic       core_up_d1;
    logic       core_up_d2;
    logic       core_down;
    logic [2:0] guard;
    logic       sample;
    logic       legal;
    logic       mapped;
    logic       launch;
    logic       unused_htrans;

    // IDLE and BUSY are answered alike
    assign unused_htrans = ahb_htrans[0];

    // synchronize the acknowledge
    sync_2ff u_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (x_ack),
        .sync_out (ack_sync)
    );

    // set the core-down flag asynchronously and release it through two stages
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_up_stage1 <= 1'b0;
            core_up_sync   <= 1'b0;
        end else begin
            core_up_stage1 <= 1'b1;
            core_up_sync   <= core_up_stage1;
        end
    end

    // Delay the flag by two more stages without reset, so that the slave
    // sees the core come up only after the core's own reset synchronizer
    // has released it.
    always_ff @(posedge clk) begin
        core_up_d1 <= core_up_sync;
        core_up_d2 <= core_up_d1;
    end

    assign core_down = !core_up_d2;

    // Tell the core once no request from before its reset can still be on
    // the way. A request that left in the two cycles before the flag was seen
    // has been withdrawn by then, and no new one leaves while the flag is set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_down_seen <= 1'b1;
        end else begin
            x_down_seen <= core_down && !x_req;
        end
    end

    // decode the address phase
    always_comb begin
        case (ahb_haddr[15:12])
            4'h0:    mapped = (ahb_haddr[11:2] <= 10'd13);
            4'h1:    mapped = !ahb_haddr[11];
            4'h2:    mapped = 1'b1;
            4'h3:    mapped = 1'b1;
            default: mapped = 1'b0;
        endcase
    end

    assign legal  = mapped && (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
    assign sample = ahb_hsel && ahb_htrans[1] && ahb_hready
                    && (state != S_WAIT) && (state != S_RESET);
    assign launch = (state == S_WAIT) && !x_req && !core_down
                    && !ack_sync && (guard == 3'd0);

    // load the crossing address only while the request is low
    always_ff @(posedge clk) begin
        if (sample && !x_req) begin
            x_addr  <= ahb_haddr[15:2];
            x_write <= ahb_hwrite;
        end
        if (launch) begin
            x_wdata <= ahb_hwdata;
        end
    end

    // count quiet cycles after a withdrawn request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard <= GUARD_CYCLES;
        end else if (state == S_WAIT && x_req && core_down) begin
            guard <= GUARD_CYCLES;
        end else if (ack_sync) begin
            if (guard != 3'd0) begin
                guard <= GUARD_CYCLES;
            end
        end else if (guard != 3'd0) begin
            guard <= guard - 3'd1;
        end
    end

    // sequence the transfer and its response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= S_RESET;
            x_req         <= 1'b0;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
        end else begin
            case (state)
                S_RESET: begin
                    state         <= S_ERROR1;
                    ahb_hreadyout <= 1'b0;
                    ahb_hresp     <= 1'b1;
                end
                S_WAIT: begin
                    if (core_down) begin
                        state         <= S_ERROR1;
                        x_req         <= 1'b0;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b1;
                    end else if (launch) begin
                        x_req <= 1'b1;
                    end else if (x_req && ack_sync) begin
                        state         <= S_IDLE;
                        x_req         <= 1'b0;
                        ahb_hreadyout <= 1'b1;
                        ahb_hresp     <= 1'b0;
                    end
                end
                default: begin
                    if (sample && (!legal || core_down)) begin
                        state         <= S_ERROR1;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b1;
                    end else if (sample) begin
                        state         <= S_WAIT;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b0;
                    end else if (state == S_ERROR1) begin
                        state         <= S_ERROR2;
                        ahb_hreadyout <= 1'b1;
                        ahb_hresp     <= 1'b1;
                    end else begin
                        state         <= S_IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hresp     <= 1'b0;
                    end
                end
            endcase
        end
    end

    // capture the read data when the acknowledge arrives
    always_ff @(posedge clk) begin
        if (state == S_WAIT && x_req && ack_sync && !core_down) begin
            ahb_hrdata <= x_rdata;
        end
    end

    // synchronize the interrupt and drive it from a flop
    logic irq_sync;

    sync_2ff u_irq_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (irq_core),
        .sync_out (irq_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_sync;
        end
    end

endmodule
