// Register bank and memory windows

module reg_bank (
    input  logic        clk,
    input  logic        reg_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    output logic        reg_clock_en,

    input  logic        x_req,
    input  logic [13:0] x_addr,
    input  logic        x_write,
    input  logic [31:0] x_wdata,
    output logic        x_ack,
    output logic [31:0] x_rdata,
    input  logic        x_down_seen,

    input  logic        sop,
    input  logic        aligned,
    input  logic        busy,
    input  logic        warm,
    input  logic        readout_active,
    input  logic [15:0] meas_count,
    input  logic        fault_gap,
    input  logic        fault_strobe,
    input  logic        fault_step,
    input  logic        packet_done,

    output logic        start,
    output logic        continuous,
    output logic        correct,
    output logic        ref_sel,
    output logic [15:0] frames,
    output logic [3:0]  gain_phase,
    output logic [3:0]  gain_rate,
    output logic [7:0]  fft_scale,
    output logic [3:0]  settle,

    output logic        coef_mem_req,
    output logic        coef_mem_write,
    output logic [7:0]  coef_mem_addr,
    output logic [63:0] coef_mem_wdata,
    input  logic        coef_mem_ack,
    input  logic [63:0] coef_mem_rdata,

    output logic        corr0_mem_req,
    output logic        corr0_mem_write,
    output logic [8:0]  corr0_mem_addr,
    output logic [63:0] corr0_mem_wdata,
    input  logic        corr0_mem_ack,
    input  logic [63:0] corr0_mem_rdata,

    output logic        corr1_mem_req,
    output logic        corr1_mem_write,
    output logic [8:0]  corr1_mem_addr,
    output logic [63:0] corr1_mem_wdata,
    input  logic        corr1_mem_ack,
    input  logic [63:0] corr1_mem_rdata,

    output logic        irq_core
);

    localparam logic [31:0] ID_VALUE = 32'h4D54_5201;

    // word offsets of the registers
    localparam logic [9:0] ADDR_ID          = 10'd0;
    localparam logic [9:0] ADDR_CTRL        = 10'd1;
    localparam logic [9:0] ADDR_STATUS      = 10'd2;
    localparam logic [9:0] ADDR_FAULT       = 10'd3;
    localparam logic [9:0] ADDR_REFSEL      = 10'd4;
    localparam logic [9:0] ADDR_FRAMES      = 10'd5;
    localparam logic [9:0] ADDR_GAIN        = 10'd6;
    localparam logic [9:0] ADDR_FFT_SCALE   = 10'd7;
    localparam logic [9:0] ADDR_SETTLE      = 10'd8;
    localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'd9;
    localparam logic [9:0] ADDR_IRQ_STATUS  = 10'd10;
    localparam logic [9:0] ADDR_MEAS_COUNT  = 10'd11;
    localparam logic [9:0] ADDR_FRAME_COUNT = 10'd12;
    localparam logic [9:0] ADDR_STAGING     = 10'd13;

    typedef enum logic [1:0] {
        S_IDLE,
        S_ACCESS,
        S_MEMORY,
        S_ACK
    } state_t;

    state_t state;

    logic        req_sync;
    logic        armed;
    logic [13:0] addr;
    logic        write;
    logic [31:0] wdata;

    // Synchronize the request without reset. The core's reset is synchronous,
    // and the armed flag ignores a request left over from before it.
    sync_2ff u_req_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (x_req),
        .sync_out (req_sync)
    );

    // Wait after each reset until the slave has seen it. A request raised
    // before that may have left while this side was already in reset. The
    // reset clears the synchronizer, so a level left from an earlier reset
    // never counts. Test mode holds that clear off, so that the reset pin
    // reaches no asynchronous check of the core clock while shifting.
    logic down_seen_sync;
    logic down_seen_rst_n;
    logic slave_clear;

    assign down_seen_rst_n = rst_n | test_mode;

    sync_2ff u_down_seen_sync (
        .clk      (clk),
        .rst_n    (down_seen_rst_n),
        .async_in (x_down_seen),
        .sync_out (down_seen_sync)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slave_clear <= 1'b0;
        end else if (down_seen_sync) begin
            slave_clear <= 1'b1;
        end
    end

    // decode the captured address
    logic       in_registers;
    logic       in_coef;
    logic       in_corr0;
    logic       in_corr1;
    logic       high_half;
    logic [8:0] word_index;

    assign in_registers = (addr[13:10] == 4'h0);
    assign in_coef      = (addr[13:10] == 4'h1);
    assign in_corr0     = (addr[13:10] == 4'h2);
    assign in_corr1     = (addr[13:10] == 4'h3);
    assign high_half    = addr[0];
    assign word_index   = addr[9:1];

    logic access;
    logic reg_write;
    logic staging_write;
    logic memory_access;

    assign access        = (state == S_ACCESS);
    assign reg_write     = access && write && in_registers;
    assign memory_access = access && !in_registers && (!write || high_half);
    assign staging_write = (reg_write && addr[9:0] == ADDR_STAGING)
                           || (access && write && !in_registers && !high_half);

    // Run the settings clock during writes and while in reset, because
    // their registers reset synchronously.
    assign reg_clock_en = !rst_n || reg_write || staging_write;

    logic memory_ack;
    logic [63:0] memory_rdata;

    assign memory_ack   = (in_coef && coef_mem_ack) || (in_corr0 && corr0_mem_ack)
                          || (in_corr1 && corr1_mem_ack);
    assign memory_rdata = in_coef  ? coef_mem_rdata  :
                          in_corr0 ? corr0_mem_rdata : corr1_mem_rdata;

    // Capture the request once and answer it. A request seen low after its
    // capture was withdrawn by a fabric reset or a refused transfer, so the
    // access completes without an acknowledge, and the armed flag then lets
    // the next request in. After a reset the flag waits for the slave too.
    logic complete;

    assign complete = (access && !memory_access) || (state == S_MEMORY && memory_ack);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            armed <= 1'b0;
            x_ack <= 1'b0;
        end else begin
            if (!req_sync && slave_clear) begin
                armed <= 1'b1;
            end
            case (state)
                S_IDLE: begin
                    if (req_sync && armed) begin
                        armed <= 1'b0;
                        state <= S_ACCESS;
                    end
                end
                S_ACCESS, S_MEMORY: begin
                    if (access && memory_access) begin
                        state <= S_MEMORY;
                    end else if (complete && req_sync && !armed) begin
                        state <= S_ACK;
                        x_ack <= 1'b1;
                    end else if (complete) begin
                        state <= S_IDLE;
                    end
                end
                default: begin
                    if (!req_sync) begin
                        state <= S_IDLE;
                        x_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Capture the fabric's registers when the request is seen. They have
    // been stable since before the request rose.
    always_ff @(posedge clk) begin
        if (state == S_IDLE && req_sync && armed) begin
            addr  <= x_addr;
            write <= x_write;
            wdata <= x_wdata;
        end
    end

    // drive the memory ports
    logic [31:0] staging;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coef_mem_req  <= 1'b0;
            corr0_mem_req <= 1'b0;
            corr1_mem_req <= 1'b0;
        end else begin
            if (memory_access) begin
                coef_mem_req  <= in_coef;
                corr0_mem_req <= in_corr0;
                corr1_mem_req <= in_corr1;
            end
            if (coef_mem_ack) begin
                coef_mem_req <= 1'b0;
            end
            if (corr0_mem_ack) begin
                corr0_mem_req <= 1'b0;
            end
            if (corr1_mem_ack) begin
                corr1_mem_req <= 1'b0;
            end
        end
    end

    logic        memory_write;
    logic [8:0]  memory_addr;
    logic [63:0] memory_wdata;

    always_ff @(posedge clk) begin
        if (memory_access) begin
            memory_write <= write;
            memory_addr  <= word_index;
            memory_wdata <= {wdata, staging};
        end
    end

    assign coef_mem_write  = memory_write;
    assign coef_mem_addr   = memory_addr[7:0];
    assign coef_mem_wdata  = memory_wdata;
    assign corr0_mem_write = memory_write;
    assign corr0_mem_addr  = memory_addr;
    assign corr0_mem_wdata = memory_wdata;
    assign corr1_mem_write = memory_write;
    assign corr1_mem_addr  = memory_addr;
    assign corr1_mem_wdata = memory_wdata;

    // hold the settings on the gated clock
    logic        ctrl_continuous;
    logic        ctrl_correct;
    logic        refsel;
    logic [15:0] frames_reg;
    logic [3:0]  gain_phase_reg;
    logic [3:0]  gain_rate_reg;
    logic [7:0]  fft_scale_reg;
    logic [3:0]  settle_reg;
    logic [1:0]  irq_enable;

    always_ff @(posedge reg_clk) begin
        if (!rst_n) begin
            ctrl_continuous <= 1'b0;
            ctrl_correct    <= 1'b0;
            refsel          <= 1'b0;
            frames_reg      <= 16'd1;
            gain_phase_reg  <= 4'd1;
            gain_rate_reg   <= 4'd4;
            fft_scale_reg   <= 8'hFF;
            settle_reg      <= 4'd0;
            irq_enable      <= 2'b00;
            staging         <= 32'd0;
        end else begin
            if (reg_write) begin
                case (addr[9:0])
                    ADDR_CTRL: begin
                        ctrl_continuous <= wdata[1];
                        ctrl_correct    <= wdata[2];
                    end
                    ADDR_REFSEL:     refsel         <= wdata[0];
                    ADDR_FRAMES:     frames_reg     <= wdata[15:0];
                    ADDR_GAIN: begin
                        gain_phase_reg <= wdata[3:0];
                        gain_rate_reg  <= wdata[11:8];
                    end
                    ADDR_FFT_SCALE:  fft_scale_reg  <= wdata[7:0];
                    ADDR_SETTLE:     settle_reg     <= wdata[3:0];
                    ADDR_IRQ_ENABLE: irq_enable     <= wdata[1:0];
                    default: ;
                endcase
            end
            if (staging_write) begin
                staging <= wdata;
            end
        end
    end

    assign continuous = ctrl_continuous;
    assign correct    = ctrl_correct;
    assign ref_sel    = refsel;
    assign frames     = frames_reg;
    assign gain_phase = gain_phase_reg;
    assign gain_rate  = gain_rate_reg;
    assign fft_scale  = fft_scale_reg;
    assign settle     = settle_reg;

    // pulse START for one cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= reg_write && (addr[9:0] == ADDR_CTRL) && wdata[0];
        end
    end

    // Keep the sticky bits on the free clock. A set in the cycle of its
    // clear wins.
    logic [2:0] fault;
    logic [1:0] irq_status;
    logic [2:0] fault_set;
    logic [2:0] fault_clear;
    logic [1:0] irq_set;
    logic [1:0] irq_clear;

    assign fault_set   = {fault_step, fault_strobe, fault_gap};
    assign fault_clear = (reg_write && addr[9:0] == ADDR_FAULT) ? wdata[2:0] : 3'b000;
    assign irq_set     = {|fault_set, packet_done};
    assign irq_clear   = (reg_write && addr[9:0] == ADDR_IRQ_STATUS) ? wdata[1:0] : 2'b00;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fault      <= 3'b000;
            irq_status <= 2'b00;
        end else begin
            fault      <= (fault & ~fault_clear) | fault_set;
            irq_status <= (irq_status & ~irq_clear) | irq_set;
        end
    end

    // Register the interrupt so that its synchronizer sees no glitch.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_core <= 1'b0;
        end else begin
            irq_core <= |(irq_status & irq_enable);
        end
    end

    // count frames begun
    logic [15:0] frame_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_count <= 16'd0;
        end else if (sop) begin
            frame_count <= frame_count + 16'd1;
        end
    end

    // select the read data
    logic [31:0] reg_rdata;

    always_comb begin
        reg_rdata = 32'd0;
        case (addr[9:0])
            ADDR_ID:          reg_rdata = ID_VALUE;
            ADDR_CTRL:        reg_rdata = {29'd0, ctrl_correct, ctrl_continuous, 1'b0};
            ADDR_STATUS:      reg_rdata = {28'd0, readout_active, warm, aligned, busy};
            ADDR_FAULT:       reg_rdata = {29'd0, fault};
            ADDR_REFSEL:      reg_rdata = {31'd0, refsel};
            ADDR_FRAMES:      reg_rdata = {16'd0, frames_reg};
            ADDR_GAIN:        reg_rdata = {20'd0, gain_rate_reg, 4'd0, gain_phase_reg};
            ADDR_FFT_SCALE:   reg_rdata = {24'd0, fft_scale_reg};
            ADDR_SETTLE:      reg_rdata = {28'd0, settle_reg};
            ADDR_IRQ_ENABLE:  reg_rdata = {30'd0, irq_enable};
            ADDR_IRQ_STATUS:  reg_rdata = {30'd0, irq_status};
            ADDR_MEAS_COUNT:  reg_rdata = {16'd0, meas_count};
            ADDR_FRAME_COUNT: reg_rdata = {16'd0, frame_count};
            ADDR_STAGING:     reg_rdata = staging;
            default:          reg_rdata = 32'd0;
        endcase
    end

    // hold the read data for the fabric while the acknowledge is high
    always_ff @(posedge clk) begin
        if (access && !write && in_registers) begin
            x_rdata <= reg_rdata;
        end else if (state == S_MEMORY && memory_ack) begin
            x_rdata <= high_half ? memory_rdata[63:32] : memory_rdata[31:0];
        end
    end

endmodule
