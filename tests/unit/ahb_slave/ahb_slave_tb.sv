// AHB slave and register bank testbench

module ahb_slave_tb;

    typedef struct {
        bit        sel;
        bit [1:0]  trans;
        bit [15:0] addr;
        bit        write;
        bit [2:0]  size;
        bit [31:0] wdata;
    } transfer_t;

    typedef struct {
        transfer_t t;
        bit        error;
        bit [31:0] rdata;
        int        waits;
        bit        shape_ok;
    } result_t;

    localparam bit [1:0] IDLE   = 2'b00;
    localparam bit [1:0] BUSY   = 2'b01;
    localparam bit [1:0] NONSEQ = 2'b10;
    localparam bit [1:0] SEQ    = 2'b11;

    localparam bit [15:0] A_ID          = 16'h000;
    localparam bit [15:0] A_CTRL        = 16'h004;
    localparam bit [15:0] A_STATUS      = 16'h008;
    localparam bit [15:0] A_FAULT       = 16'h00C;
    localparam bit [15:0] A_REFSEL      = 16'h010;
    localparam bit [15:0] A_FRAMES      = 16'h014;
    localparam bit [15:0] A_GAIN        = 16'h018;
    localparam bit [15:0] A_FFT_SCALE   = 16'h01C;
    localparam bit [15:0] A_SETTLE      = 16'h020;
    localparam bit [15:0] A_IRQ_ENABLE  = 16'h024;
    localparam bit [15:0] A_IRQ_STATUS  = 16'h028;
    localparam bit [15:0] A_MEAS_COUNT  = 16'h02C;
    localparam bit [15:0] A_FRAME_COUNT = 16'h030;
    localparam bit [15:0] A_STAGING     = 16'h034;

    int passed = 0;
    int failed = 0;

    // clocks
    logic clk_core   = 1'b0;
    logic clk_fabric = 1'b0;

    // Delay the next core edge by core_slip when it is set, to move the
    // phase between the clocks. The period is otherwise fixed.
    real core_slip = 0.0;

    always begin
        #4;
        if (core_slip > 0.0) begin
            pause(core_slip);
            core_slip = 0.0;
        end
        clk_core = !clk_core;
    end

    initial begin
        #3.3;
        forever #10 clk_fabric = !clk_fabric;
    end

    // resets
    logic rst_core_pin   = 1'b0;
    logic rst_fabric_pin = 1'b0;
    logic rst_core;
    logic rst_fabric;

    reset_sync_both u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_pin),
        .test_mode (1'b0),
        .rst_out_n (rst_core)
    );

    reset_sync u_fabric_reset (
        .clk       (clk_fabric),
        .rst_in_n  (rst_fabric_pin),
        .test_mode (1'b0),
        .rst_out_n (rst_fabric)
    );

    // bus
    logic        hsel   = 1'b0;
    logic [15:0] haddr  = '0;
    logic [1:0]  htrans = IDLE;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize  = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hready;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic        irq;

    // crossing
    logic        x_req;
    logic [13:0] x_addr;
    logic        x_write;
    logic [31:0] x_wdata;
    logic        x_ack;
    logic [31:0] x_rdata;
    logic        x_down_seen;
    logic        irq_core;

    // core-side inputs
    logic        sop            = 1'b0;
    logic        aligned        = 1'b0;
    logic        busy           = 1'b0;
    logic        warm           = 1'b0;
    logic        readout_active = 1'b0;
    logic [15:0] meas_count     = '0;
    logic        fault_gap      = 1'b0;
    logic        fault_strobe   = 1'b0;
    logic        fault_step     = 1'b0;
    logic        packet_done    = 1'b0;

    logic        start;
    logic        continuous;
    logic        correct;
    logic        ref_sel;
    logic [15:0] frames;
    logic [3:0]  gain_phase;
    logic [3:0]  gain_rate;
    logic [7:0]  fft_scale;
    logic [3:0]  settle;

    logic        coef_req;
    logic        coef_write;
    logic [7:0]  coef_addr;
    logic [63:0] coef_wdata;
    logic        coef_ack;
    logic [63:0] coef_rdata;
    logic        corr0_req;
    logic        corr0_write;
    logic [8:0]  corr0_addr;
    logic [63:0] corr0_wdata;
    logic        corr0_ack;
    logic [63:0] corr0_rdata;
    logic        corr1_req;
    logic        corr1_write;
    logic [8:0]  corr1_addr;
    logic [63:0] corr1_wdata;
    logic        corr1_ack;
    logic [63:0] corr1_rdata;

    logic        reg_clk;
    logic        reg_clock_en;

    ahb_slave u_ahb (
        .clk           (clk_fabric),
        .rst_n         (rst_fabric),
        .rst_core_n    (rst_core_pin),
        .ahb_hsel      (hsel),
        .ahb_haddr     (haddr),
        .ahb_htrans    (htrans),
        .ahb_hwrite    (hwrite),
        .ahb_hsize     (hsize),
        .ahb_hwdata    (hwdata),
        .ahb_hready    (hready),
        .ahb_hreadyout (hreadyout),
        .ahb_hrdata    (hrdata),
        .ahb_hresp     (hresp),
        .x_req         (x_req),
        .x_addr        (x_addr),
        .x_write       (x_write),
        .x_wdata       (x_wdata),
        .x_ack         (x_ack),
        .x_rdata       (x_rdata),
`ifndef RELEASE_1_1
        .x_down_seen   (x_down_seen),
`endif
        .irq_core      (irq_core),
        .irq           (irq)
    );

    clock_gate u_reg_gate (
        .clk       (clk_core),
        .enable    (reg_clock_en),
        .scan_en   (1'b0),
        .gated_clk (reg_clk)
    );

    reg_bank u_regs (
        .clk             (clk_core),
        .reg_clk         (reg_clk),
        .rst_n           (rst_core),
`ifndef RELEASE_1_1
        .test_mode       (1'b0),
`endif
        .reg_clock_en    (reg_clock_en),
        .x_req           (x_req),
        .x_addr          (x_addr),
        .x_write         (x_write),
        .x_wdata         (x_wdata),
        .x_ack           (x_ack),
        .x_rdata         (x_rdata),
`ifndef RELEASE_1_1
        .x_down_seen     (x_down_seen),
`endif
        .sop             (sop),
        .aligned         (aligned),
        .busy            (busy),
        .warm            (warm),
        .readout_active  (readout_active),
        .meas_count      (meas_count),
        .fault_gap       (fault_gap),
        .fault_strobe    (fault_strobe),
        .fault_step      (fault_step),
        .packet_done     (packet_done),
        .start           (start),
        .continuous      (continuous),
        .correct         (correct),
        .ref_sel         (ref_sel),
        .frames          (frames),
        .gain_phase      (gain_phase),
        .gain_rate       (gain_rate),
        .fft_scale       (fft_scale),
        .settle          (settle),
        .coef_mem_req    (coef_req),
        .coef_mem_write  (coef_write),
        .coef_mem_addr   (coef_addr),
        .coef_mem_wdata  (coef_wdata),
        .coef_mem_ack    (coef_ack),
        .coef_mem_rdata  (coef_rdata),
        .corr0_mem_req   (corr0_req),
        .corr0_mem_write (corr0_write),
        .corr0_mem_addr  (corr0_addr),
        .corr0_mem_wdata (corr0_wdata),
        .corr0_mem_ack   (corr0_ack),
        .corr0_mem_rdata (corr0_rdata),
        .corr1_mem_req   (corr1_req),
        .corr1_mem_write (corr1_write),
        .corr1_mem_addr  (corr1_addr),
        .corr1_mem_wdata (corr1_wdata),
        .corr1_mem_ack   (corr1_ack),
        .corr1_mem_rdata (corr1_rdata),
        .irq_core        (irq_core)
    );

    memory_responder #(.ADDR_BITS(8)) u_coef_mem (
        .clk   (clk_core),
        .rst_n (rst_core),
        .req   (coef_req),
        .write (coef_write),
        .addr  (coef_addr),
        .wdata (coef_wdata),
        .ack   (coef_ack),
        .rdata (coef_rdata)
    );

    memory_responder #(.ADDR_BITS(9)) u_corr0_mem (
        .clk   (clk_core),
        .rst_n (rst_core),
        .req   (corr0_req),
        .write (corr0_write),
        .addr  (corr0_addr),
        .wdata (corr0_wdata),
        .ack   (corr0_ack),
        .rdata (corr0_rdata)
    );

    memory_responder #(.ADDR_BITS(9)) u_corr1_mem (
        .clk   (clk_core),
        .rst_n (rst_core),
        .req   (corr1_req),
        .write (corr1_write),
        .addr  (corr1_addr),
        .wdata (corr1_wdata),
        .ack   (corr1_ack),
        .rdata (corr1_rdata)
    );

    // checks
    function automatic void check(bit ok, string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $error("FAIL %s", what);
        end
    endfunction

    // Master and interconnect. HREADY follows the slave only while a
    // transfer to it is in its data phase, as a default slave would.
    transfer_t requests[$];
    result_t   results[$];
    transfer_t address_phase;
    bit        address_valid = 1'b0;
    transfer_t data_phase;
    bit        data_active   = 1'b0;
    int        data_waits    = 0;
    int        data_errors   = 0;
    bit        data_last_err = 1'b0;
    int        fabric_cycle  = 0;
    int        address_cycle = 0;
    int        data_start    = 0;

    assign hready = data_active ? hreadyout : 1'b1;

    always @(posedge clk_fabric) begin
        fabric_cycle <= fabric_cycle + 1;
        if (hready) begin
            if (data_active) begin
                result_t r;
                r.t     = data_phase;
                r.error = hresp;
                r.rdata = hrdata;
                r.waits = data_waits;
                if (hresp) begin
                    r.shape_ok = (data_errors == 1) && data_last_err;
                end else begin
                    r.shape_ok = (data_errors == 0);
                end
                results.push_back(r);
            end
            data_active   <= address_valid && address_phase.sel;
            data_phase    <= address_phase;
            data_start    <= fabric_cycle;
            hwdata        <= address_valid ? address_phase.wdata : 32'hDEAD_BEEF;
            data_waits    <= 0;
            data_errors   <= 0;
            data_last_err <= 1'b0;
            if (requests.size() > 0) begin
                address_phase = requests.pop_front();
                address_valid = 1'b1;
                address_cycle = fabric_cycle;
                hsel   <= address_phase.sel;
                haddr  <= address_phase.addr;
                htrans <= address_phase.trans;
                hwrite <= address_phase.write;
                hsize  <= address_phase.size;
            end else begin
                address_valid = 1'b0;
                hsel   <= 1'b0;
                htrans <= IDLE;
                haddr  <= 16'h0;
                hwrite <= 1'b0;
            end
        end else begin
            data_waits    <= data_waits + 1;
            data_errors   <= data_errors + (hresp ? 1 : 0);
            data_last_err <= hresp;
        end
    end

    // check that the crossing registers hold while the request is high
    logic [13:0] held_addr;
    logic        held_write;
    logic [31:0] held_wdata;
    logic        req_seen = 1'b0;

    always @(negedge clk_fabric) begin
        if (x_req && req_seen) begin
            if (x_addr !== held_addr || x_write !== held_write || x_wdata !== held_wdata) begin
                failed++;
                $error("FAIL crossing registers changed while the request was high");
            end
        end
        req_seen   <= x_req;
        held_addr  <= x_addr;
        held_write <= x_write;
        held_wdata <= x_wdata;
    end

    // time the request and the core reset
    realtime request_rise    = 0;
    realtime core_reset_fall = 0;

    always @(posedge x_req) begin
        request_rise = $realtime;
    end

    always @(negedge rst_core) begin
        core_reset_fall = $realtime;
    end

    // time the core clock edges
    realtime core_edge = 0;

    always @(posedge clk_core) begin
        core_edge = $realtime;
    end

    // count start pulses
    int starts = 0;

    always @(posedge clk_core) begin
        if (start) begin
            starts <= starts + 1;
        end
    end

    // transfers
    function automatic transfer_t make(bit [15:0] addr, bit write, bit [31:0] wdata);
        transfer_t t;
        t.sel   = 1'b1;
        t.trans = NONSEQ;
        t.addr  = addr;
        t.write = write;
        t.size  = 3'd2;
        t.wdata = wdata;
        return t;
    endfunction

    task automatic wait_result(output result_t r);
        int guard_cycles;
        guard_cycles = 0;
        while (results.size() == 0 && guard_cycles < 1000) begin
            @(posedge clk_fabric);
            guard_cycles++;
        end
        if (results.size() == 0) begin
            failed++;
            $error("FAIL transfer never completed");
            r.error = 1'b1;
            r.rdata = 'x;
            r.shape_ok = 1'b0;
        end else begin
            r = results.pop_front();
        end
    endtask

    task automatic transfer(input transfer_t t, output result_t r);
        requests.push_back(t);
        wait_result(r);
    endtask

    task automatic write_word(bit [15:0] addr, bit [31:0] data, string what);
        result_t r;
        transfer(make(addr, 1'b1, data), r);
        check(!r.error && r.shape_ok, $sformatf("%s: write 0x%04h OKAY", what, addr));
    endtask

    task automatic read_word(bit [15:0] addr, output bit [31:0] data, input string what);
        result_t r;
        transfer(make(addr, 1'b0, 32'h0), r);
        check(!r.error && r.shape_ok, $sformatf("%s: read 0x%04h OKAY", what, addr));
        data = r.rdata;
    endtask

    task automatic expect_word(bit [15:0] addr, bit [31:0] expected, string what);
        bit [31:0] data;
        read_word(addr, data, what);
        check(data === expected,
              $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    task automatic expect_error(input transfer_t t, input string what);
        result_t r;
        transfer(t, r);
        check(r.error && r.shape_ok, $sformatf("%s: two-cycle ERROR", what));
    endtask

    // register model
    bit [31:0] reset_value [14];
    bit [31:0] rw_mask [14];

    initial begin
        reset_value = '{32'h4D545201, 0, 0, 0, 0, 1, 32'h0401, 32'hFF, 0, 0, 0, 0, 0, 0};
        rw_mask     = '{0, 32'h6, 0, 0, 32'h1, 32'hFFFF, 32'h0F0F, 32'hFF, 32'hF, 32'h3, 0, 0, 0,
                        32'hFFFF_FFFF};
    end

    task automatic expect_reset_values(string what);
        for (int i = 0; i < 14; i++) begin
            expect_word(16'(i * 4), reset_value[i], what);
        end
    endtask

    // wait a computed time in steps of 0.1 ns
    task automatic pause(real duration);
        repeat (int'(duration * 10.0)) #0.1;
    endtask

    // reset tasks
    task automatic reset_core(real width);
        rst_core_pin = 1'b0;
        pause(width);
        rst_core_pin = 1'b1;
    endtask

    task automatic wait_fabric(int cycles);
        repeat (cycles) @(posedge clk_fabric);
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    // pulse a core input in the cycle of a register write
    task automatic pulse_in_write(bit [15:0] offset, int which);
        int guard_cycles;
        guard_cycles = 0;
        @(negedge clk_core);
        while (!(u_regs.reg_write && u_regs.addr[9:0] == offset[11:2]) && guard_cycles < 2000) begin
            @(negedge clk_core);
            guard_cycles++;
        end
        case (which)
            0: fault_gap = 1'b1;
            1: fault_strobe = 1'b1;
            2: fault_step = 1'b1;
            default: packet_done = 1'b1;
        endcase
        @(posedge clk_core);
        #1;
        fault_gap    = 1'b0;
        fault_strobe = 1'b0;
        fault_step   = 1'b0;
        packet_done  = 1'b0;
    endtask

    task automatic pulse_core(int which);
        @(negedge clk_core);
        case (which)
            0: fault_gap = 1'b1;
            1: fault_strobe = 1'b1;
            2: fault_step = 1'b1;
            default: packet_done = 1'b1;
        endcase
        @(negedge clk_core);
        fault_gap    = 1'b0;
        fault_strobe = 1'b0;
        fault_step   = 1'b0;
        packet_done  = 1'b0;
    endtask

    // memory tasks
    task automatic window_write(bit [15:0] base, int word, bit [63:0] value, string what);
        write_word(base + 16'(word * 8), value[31:0], what);
        write_word(base + 16'(word * 8) + 16'h4, value[63:32], what);
    endtask

    task automatic window_read(bit [15:0] base, int word, output bit [63:0] value, input string what);
        bit [31:0] low;
        bit [31:0] high;
        read_word(base + 16'(word * 8), low, what);
        read_word(base + 16'(word * 8) + 16'h4, high, what);
        value = {high, low};
    endtask

    // wait for the fabric edge that samples the address phase at ADDR
    task automatic wait_address(bit [15:0] addr);
        int guard_cycles;
        guard_cycles = 0;
        @(negedge clk_fabric);
        while (!(hsel && htrans == NONSEQ && hready && haddr == addr) && guard_cycles < 1000) begin
            @(negedge clk_fabric);
            guard_cycles++;
        end
        if (guard_cycles == 1000) begin
            failed++;
            $error("FAIL address phase at 0x%04h never came", addr);
        end
        @(posedge clk_fabric);
    endtask

    // Queue two transfers back to back and pull the core reset pin low for
    // three core cycles and 3 ns, FALL ns after the edge that samples the
    // second. PHASE is that edge's time after the last core edge.
    task automatic reset_behind(input transfer_t first, input transfer_t second, input real fall,
                                output result_t first_result, output result_t second_result,
                                output real phase);
        requests.push_back(first);
        requests.push_back(second);
        fork
            begin
                wait_address(second.addr);
                phase = $realtime - core_edge;
                pause(fall);
                reset_core(27.0);
            end
            begin
                wait_result(first_result);
                wait_result(second_result);
            end
        join
        wait_fabric(6);
    endtask

    // Pull the fabric reset pin low for CYCLES fabric cycles with the core
    // running, wait out the ERROR response that follows the release, then
    // wait GAP more cycles.
    task automatic reset_fabric_alone(int cycles, int gap);
        int guard_cycles;
        @(negedge clk_fabric);
        rst_fabric_pin = 1'b0;
        wait_fabric(cycles);
        pause(3.0);
        rst_fabric_pin = 1'b1;

        // find the last cycle of the ERROR response
        guard_cycles = 0;
        @(negedge clk_fabric);
        while (!(hresp && hreadyout) && guard_cycles < 20) begin
            @(negedge clk_fabric);
            guard_cycles++;
        end
        check(guard_cycles < 20, "ERROR response after a fabric reset");
        wait_fabric(gap);
    endtask

    // Assert both resets, release the core pin CORE_AT ns after a fabric
    // edge and the fabric pin GAP cycles and FABRIC_AT ns after that edge.
    task automatic power_up(real core_at, int gap, real fabric_at);
        @(negedge clk_fabric);
        rst_core_pin   = 1'b0;
        rst_fabric_pin = 1'b0;
        wait_fabric(3);
        fork
            begin
                pause(core_at);
                rst_core_pin = 1'b1;
            end
            begin
                wait_fabric(gap);
                pause(fabric_at);
                rst_fabric_pin = 1'b1;
            end
        join
    endtask

    // Reset the core for three core cycles and 3 ns, and have the address
    // phase of T sampled at fabric edge SAMPLE_EDGE, counted from the first
    // edge after the pin rises. Edge 5 is the first whose transfer the slave
    // takes. With SECOND set, a second reset of the same width falls
    // SECOND_FALL ns after edge 4, where the slave's core-down flag clears.
    // PHASE is edge 4's time after the last core edge, and RAISED tells
    // whether the request rose before (1) or after (2) the second fall.
    task automatic reset_then_transfer(input transfer_t t, input int sample_edge, input bit second,
                                       input real second_fall, output result_t r,
                                       output real phase, output int raised);
        realtime second_time;
        second_time  = 0;
        request_rise = 0;
        @(posedge clk_fabric);
        pause(4.0);
        reset_core(27.0);
        @(posedge clk_fabric);
        fork
            begin
                wait_fabric(sample_edge - 3);
                @(negedge clk_fabric);
                requests.push_back(t);
            end
            begin
                wait_fabric(3);
                phase = $realtime - core_edge;
            end
            begin
                if (second) begin
                    pause(60.0 + second_fall);
                    second_time = $realtime;
                    reset_core(27.0);
                end
            end
            begin
                wait_result(r);
            end
        join
        wait_fabric(6);
        raised = (request_rise == 0) ? 0 : (request_rise < second_time || !second) ? 1 : 2;
    endtask

    function automatic bit [63:0] memory_word(bit [15:0] base, int word);
        case (base)
            16'h1000: return u_coef_mem.words[word];
            16'h2000: return u_corr0_mem.words[word];
            default:  return u_corr1_mem.words[word];
        endcase
    endfunction

    task automatic set_memory_delay(int low, int high);
        u_coef_mem.delay_min  = low;
        u_coef_mem.delay_max  = high;
        u_corr0_mem.delay_min = low;
        u_corr0_mem.delay_max = high;
        u_corr1_mem.delay_min = low;
        u_corr1_mem.delay_max = high;
    endtask

    // tests
    initial begin
        result_t   r;
        bit [31:0] data;
        bit [63:0] word;
        int        latency;

        $display("ahb_slave: reset");
        rst_core_pin   = 1'b0;
        rst_fabric_pin = 1'b0;
        wait_fabric(4);
        rst_core_pin = 1'b1;
        wait_fabric(8);

        // present a transfer in the cycle in which the fabric reset rises
        $display("ahb_slave: transfer in the first cycle after the fabric reset");
        @(negedge clk_fabric);
        requests.push_back(make(A_ID, 1'b0, 0));
        @(posedge clk_fabric);
        #1;
        rst_fabric_pin = 1'b1;
        wait_result(r);
        check(r.error && r.shape_ok, "first cycle after fabric reset: two-cycle ERROR");
        expect_word(A_ID, 32'h4D545201, "after fabric reset");

        $display("ahb_slave: reset values");
        expect_reset_values("reset value");

        $display("ahb_slave: read and write every register");
        for (int i = 0; i < 14; i++) begin
            bit [31:0] pattern;
            pattern = 32'hA5C3_96F0 ^ (32'h1111_1111 * i);
            write_word(16'(i * 4), pattern, "register write");
            expect_word(16'(i * 4), (i == 1) ? (pattern & 32'h6) :
                        (rw_mask[i] != 0) ? (pattern & rw_mask[i]) : reset_value[i],
                        "register readback");
            write_word(16'(i * 4), ~pattern, "register write");
            expect_word(16'(i * 4), (i == 1) ? (~pattern & 32'h6) :
                        (rw_mask[i] != 0) ? (~pattern & rw_mask[i]) : reset_value[i],
                        "register readback");
        end
        check(frames == 16'(~(32'hA5C3_96F0 ^ 32'h5555_5555)), "FRAMES drives its output");
        check(gain_phase == 4'(~(32'hA5C3_96F0 ^ 32'h6666_6666)), "GAIN_PHASE drives its output");

        $display("ahb_slave: START pulse");
        begin
            int previous;
            previous = starts;
            write_word(A_CTRL, 32'h7, "start");
            wait_core(4);
            check(starts == previous + 1, "CTRL.START gives one pulse");
            expect_word(A_CTRL, 32'h6, "START reads 0");
            check(continuous && correct, "CONTINUOUS and CORRECT drive their outputs");
            write_word(A_CTRL, 32'h0, "ctrl clear");
            wait_core(4);
            check(starts == previous + 1, "CTRL write without START gives no pulse");
        end

        $display("ahb_slave: idle, busy and deselected transfers");
        write_word(A_REFSEL, 32'h0, "refsel");
        begin
            transfer_t t;
            t = make(A_REFSEL, 1'b1, 32'h1);
            t.trans = IDLE;
            transfer(t, r);
            check(!r.error && r.waits == 0 && r.shape_ok, "IDLE gives a zero-wait OKAY");
            t.trans = BUSY;
            transfer(t, r);
            check(!r.error && r.waits == 0 && r.shape_ok, "BUSY gives a zero-wait OKAY");
            t.trans = NONSEQ;
            t.sel   = 1'b0;
            requests.push_back(t);
            wait_fabric(30);
            check(results.size() == 0, "deselected transfer has no data phase");
            expect_word(A_REFSEL, 32'h0, "IDLE, BUSY and deselected have no effect");
            t = make(A_FRAMES, 1'b1, 32'h33);
            t.trans = SEQ;
            transfer(t, r);
            check(!r.error && r.shape_ok, "SEQ accepted");
            expect_word(A_FRAMES, 32'h33, "SEQ write");
        end

        $display("ahb_slave: error responses");
        begin
            transfer_t t;
            bit [15:0] unmapped [8];
            unmapped = '{16'h0038, 16'h0FFC, 16'h0800, 16'h1800, 16'h1FFC,
                         16'h4000, 16'h8004, 16'hFFFC};
            for (int size = 0; size < 8; size++) begin
                if (size != 2) begin
                    t = make(A_REFSEL, 1'b1, 32'h1);
                    t.size = 3'(size);
                    expect_error(t, $sformatf("size %0d write", size));
                    t.write = 1'b0;
                    expect_error(t, $sformatf("size %0d read", size));
                end
            end
            for (int offset = 1; offset < 4; offset++) begin
                t = make(A_REFSEL + 16'(offset), 1'b1, 32'h1);
                expect_error(t, $sformatf("unaligned +%0d write", offset));
                t = make(16'h2000 + 16'(offset), 1'b1, 32'h1);
                expect_error(t, $sformatf("unaligned window +%0d write", offset));
            end
            for (int i = 0; i < 8; i++) begin
                t = make(unmapped[i], 1'b1, 32'h1);
                expect_error(t, $sformatf("unmapped 0x%04h write", unmapped[i]));
                t.write = 1'b0;
                expect_error(t, $sformatf("unmapped 0x%04h read", unmapped[i]));
            end
            expect_word(A_REFSEL, 32'h0, "errors have no effect");
            expect_word(A_STAGING, ~(32'hA5C3_96F0 ^ 32'hDDDD_DDDD), "errors leave STAGING");
        end

        $display("ahb_slave: latency");
        wait_fabric(20);
        transfer(make(A_ID, 1'b0, 0), r);
        latency = r.waits;
        $display("ahb_slave: single register read, %0d wait states", latency);
        check(!r.error && latency >= 4 && latency <= 12, "single read latency");
        wait_fabric(20);
        set_memory_delay(0, 0);
        transfer(make(16'h2000, 1'b0, 0), r);
        $display("ahb_slave: single window read with an immediate memory, %0d wait states", r.waits);

        $display("ahb_slave: back-to-back transfers");
        begin
            int total;
            bit [31:0] values [8];
            total = 0;
            for (int i = 0; i < 8; i++) begin
                values[i] = $urandom;
                requests.push_back(make(A_STAGING, 1'b1, values[i]));
                requests.push_back(make(A_STAGING, 1'b0, 0));
            end
            for (int i = 0; i < 8; i++) begin
                wait_result(r);
                check(!r.error && r.shape_ok, "pipelined write");
                total += r.waits;
                wait_result(r);
                check(!r.error && r.shape_ok && r.rdata == values[i], "pipelined read back");
                total += r.waits;
            end
            $display("ahb_slave: 16 back-to-back transfers, %0d wait states on average", total / 16);
        end

        $display("ahb_slave: status inputs and counters");
        @(negedge clk_core);
        busy = 1'b1;
        warm = 1'b1;
        meas_count = 16'hBEEF;
        expect_word(A_STATUS, 32'h5, "STATUS busy and warm");
        @(negedge clk_core);
        busy = 1'b0;
        warm = 1'b0;
        aligned = 1'b1;
        readout_active = 1'b1;
        expect_word(A_STATUS, 32'hA, "STATUS aligned and readout");
        expect_word(A_MEAS_COUNT, 32'hBEEF, "MEAS_COUNT");
        meas_count = 16'h0;
        aligned = 1'b0;
        readout_active = 1'b0;
        for (int i = 0; i < 37; i++) begin
            @(negedge clk_core);
            sop = 1'b1;
            @(negedge clk_core);
            sop = 1'b0;
        end
        expect_word(A_FRAME_COUNT, 32'd37, "FRAME_COUNT counts frames begun");

        $display("ahb_slave: FAULT and IRQ_STATUS");
        write_word(A_IRQ_ENABLE, 32'h0, "irq enable");
        write_word(A_FAULT, 32'h7, "fault clear");
        write_word(A_IRQ_STATUS, 32'h3, "irq clear");
        expect_word(A_FAULT, 32'h0, "FAULT clear");
        pulse_core(0);
        expect_word(A_FAULT, 32'h1, "FAULT.GAP set");
        expect_word(A_IRQ_STATUS, 32'h2, "IRQ_STATUS.FAULT set by a fault");
        pulse_core(1);
        pulse_core(2);
        expect_word(A_FAULT, 32'h7, "FAULT all set");
        write_word(A_FAULT, 32'h0, "fault write 0");
        expect_word(A_FAULT, 32'h7, "FAULT write 0 keeps");
        write_word(A_FAULT, 32'h2, "fault clear strobe");
        expect_word(A_FAULT, 32'h5, "FAULT W1C");
        fork
            write_word(A_FAULT, 32'h5, "fault clear and set");
            pulse_in_write(A_FAULT, 0);
        join
        expect_word(A_FAULT, 32'h1, "FAULT set wins over clear");
        write_word(A_IRQ_STATUS, 32'h2, "irq clear fault");
        expect_word(A_IRQ_STATUS, 32'h0, "IRQ_STATUS W1C");
        pulse_core(3);
        expect_word(A_IRQ_STATUS, 32'h1, "IRQ_STATUS.PACKET set");
        fork
            write_word(A_IRQ_STATUS, 32'h1, "irq clear and set");
            pulse_in_write(A_IRQ_STATUS, 3);
        join
        expect_word(A_IRQ_STATUS, 32'h1, "IRQ_STATUS set wins over clear");
        fork
            write_word(A_FAULT, 32'h1, "fault clear and set other");
            pulse_in_write(A_FAULT, 2);
        join
        expect_word(A_FAULT, 32'h4, "FAULT clear of one bit while another is set");

        $display("ahb_slave: interrupt");
        wait_fabric(10);
        check(irq == 1'b0, "irq low while disabled");
        write_word(A_IRQ_ENABLE, 32'h1, "irq enable packet");
        wait_fabric(6);
        check(irq == 1'b1, "irq follows PACKET");
        write_word(A_IRQ_STATUS, 32'h3, "irq clear all");
        wait_fabric(6);
        check(irq == 1'b0, "irq falls after clear");
        write_word(A_IRQ_ENABLE, 32'h2, "irq enable fault");
        pulse_core(1);
        wait_fabric(6);
        check(irq == 1'b1, "irq follows FAULT");
        write_word(A_IRQ_STATUS, 32'h2, "irq clear fault");
        wait_fabric(6);
        check(irq == 1'b0, "irq falls after fault clear");

        $display("ahb_slave: memory windows");
        set_memory_delay(0, 6);
        for (int pass = 0; pass < 3; pass++) begin
            bit [15:0] base;
            int words;
            base  = (pass == 0) ? 16'h1000 : (pass == 1) ? 16'h2000 : 16'h3000;
            words = (pass == 0) ? 256 : 512;
            for (int i = 0; i < 12; i++) begin
                int index;
                bit [63:0] value;
                index = (i == 0) ? 0 : (i == 1) ? words - 1 : $urandom_range(words - 1);
                value = {$urandom, $urandom};
                window_write(base, index, value, "window write");
                check(memory_word(base, index) == value,
                      $sformatf("window 0x%04h word %0d written whole", base, index));
                expect_word(A_STAGING, value[31:0], "low half loads STAGING");
                write_word(A_STAGING, 32'h1234_5678, "staging");
                window_read(base, index, word, "window read");
                check(word == value, $sformatf("window 0x%04h word %0d reads back", base, index));
                expect_word(A_STAGING, 32'h1234_5678, "reads leave STAGING");
            end
        end
        begin
            bit [63:0] previous;
            previous = memory_word(16'h2000, 5);
            write_word(16'h2028, 32'h0BAD_0BAD, "low half only");
            check(memory_word(16'h2000, 5) == previous, "low-half write leaves the memory");
            write_word(A_STAGING, 32'hCAFE_F00D, "staging direct");
            write_word(16'h202C, 32'h600D_600D, "high half");
            check(memory_word(16'h2000, 5) == 64'h600D_600D_CAFE_F00D,
                  "high half writes with STAGING below");
        end

        $display("ahb_slave: core reset during a waiting transfer");
        set_memory_delay(60, 60);
        requests.push_back(make(16'h2010, 1'b0, 0));
        wait_fabric(8);
        check(x_req == 1'b1, "transfer waiting for its acknowledge");
        reset_core(40);
        wait_result(r);
        check(r.error && r.shape_ok, "waiting transfer ends with ERROR on core reset");
        set_memory_delay(0, 4);

        $display("ahb_slave: transfers while the core is in reset");
        write_word(A_REFSEL, 32'h1, "refsel");
        rst_core_pin = 1'b0;
        wait_fabric(3);
        expect_error(make(A_ID, 1'b0, 0), "read during core reset");
        expect_error(make(A_REFSEL, 1'b1, 1), "write during core reset");
        rst_core_pin = 1'b1;
        wait_fabric(8);
        expect_reset_values("after core reset");

        $display("ahb_slave: transfers at each cycle after a core reset");
        for (int k = 0; k < 9; k++) begin
            rst_core_pin = 1'b0;
            wait_fabric(4);
            @(negedge clk_fabric);
            if (k == 0) begin
                requests.push_back(make(A_ID, 1'b0, 0));
            end
            @(posedge clk_fabric);
            #1;
            rst_core_pin = 1'b1;
            if (k > 0) begin
                repeat (k - 1) @(posedge clk_fabric);
                @(negedge clk_fabric);
                requests.push_back(make(A_ID, 1'b0, 0));
            end
            wait_result(r);
            if (k <= 2) begin
                check(r.error && r.shape_ok, $sformatf("address phase %0d cycles after core reset: ERROR", k));
            end else if (k >= 6) begin
                check(!r.error && r.shape_ok && r.rdata == 32'h4D545201,
                      $sformatf("address phase %0d cycles after core reset: OKAY", k));
            end else begin
                check(r.shape_ok, $sformatf("address phase %0d cycles after core reset: well formed", k));
                $display("ahb_slave: address phase %0d cycles after the core reset rise: %s",
                         k, r.error ? "ERROR" : "OKAY");
            end
            wait_fabric(10);
        end

        $display("ahb_slave: core reset swept across a register write");
        begin
            int late;
            late = 0;
            for (int k = 0; k < 40; k++) begin
                write_word(A_REFSEL, 32'h0, "refsel clear");
                wait_fabric(4);
                request_rise = 0;
                requests.push_back(make(A_REFSEL, 1'b1, 32'h1));
                pause(4.0 * k + 0.7);
                reset_core(24.5 + (k % 3) * 8);
                wait_result(r);
                check(r.shape_ok, "write during core reset well formed");
                wait_fabric(8);
                read_word(A_REFSEL, data, "refsel after core reset");
                if (request_rise != 0 && request_rise < core_reset_fall) begin
                    check(data == 32'h0,
                          $sformatf("request raised before a core reset has no effect after it, offset %0d", k));
                end else begin
                    // raised while the core was already in reset, before the slave saw it
                    check(r.error || data == 32'h0, "write raised in a core reset ends with ERROR");
                    late += (data == 32'h1) ? 1 : 0;
                end
            end
            $display("ahb_slave: %0d writes raised during a core reset took effect after it", late);
        end

        $display("ahb_slave: core reset behind the address phase of a high-half write");
        set_memory_delay(0, 3);
        for (int pass = 0; pass < 3; pass++) begin
            bit [15:0] base;
            int        index;
            bit [63:0] old_word;
            bit [63:0] new_word;
            bit [7:0]  phases;
            int        old_count;
            int        new_count;
            int        half_count;
            base       = (pass == 0) ? 16'h2000 : (pass == 1) ? 16'h3000 : 16'h1000;
            index      = 162;
            old_word   = 64'h12E1_AE9F_A5AA_2AA4;
            new_word   = 64'h9AB7_B208_AB97_3F0E;
            phases     = '0;
            old_count  = 0;
            new_count  = 0;
            half_count = 0;
            for (int shift = 0; shift < 8; shift++) begin
                core_slip = 1.0;
                for (int j = 0; j < 8; j++) begin
                    result_t low_result;
                    real     phase;

                    // load STAGING, then reset the core behind the high half
                    window_write(base, index, old_word, "word before core reset");
                    reset_behind(make(base + 16'(index * 8), 1'b1, new_word[31:0]),
                                 make(base + 16'(index * 8) + 16'h4, 1'b1, new_word[63:32]), 0.5 + j,
                                 low_result, r, phase);
                    phases[$rtoi(phase)] = 1'b1;
                    check(!low_result.error && low_result.shape_ok, "low half ahead of the core reset: OKAY");
                    check(r.error && r.shape_ok, "high half behind the core reset: two-cycle ERROR");

                    // read the word back
                    window_read(base, index, word, "word after core reset");
                    check(word == memory_word(base, index), "word after core reset reads as stored");
                    check(word == old_word || word == new_word,
                          $sformatf("window 0x%04h, phase %.1f ns, fall %.1f ns: word 0x%016h old or new",
                                    base, phase, 0.5 + j, word));
                    old_count  += (word == old_word) ? 1 : 0;
                    new_count  += (word == new_word) ? 1 : 0;
                    half_count += (word != old_word && word != new_word) ? 1 : 0;
                end
            end
            check(phases == 8'hFF, "core resets at every nanosecond of the core period");
            $display("ahb_slave: window 0x%04h, 64 core resets: %0d old, %0d new, %0d half written",
                     base, old_count, new_count, half_count);
        end

        // A register write in the same timing is raised no later than the
        // edge at which the slave sees the core-down flag. It must not be
        // performed after the reset, and FRAMES keeps its reset value.
        begin
            int reset_count;
            int new_count;
            reset_count = 0;
            new_count   = 0;
            for (int shift = 0; shift < 8; shift++) begin
                core_slip = 1.0;
                for (int j = 0; j < 8; j++) begin
                    result_t staging_result;
                    real     phase;

                    write_word(A_FRAMES, 32'hAE9F, "FRAMES before core reset");
                    reset_behind(make(A_STAGING, 1'b1, 32'hAB97_3F0E),
                                 make(A_FRAMES, 1'b1, 32'h9AB7_B208), 0.5 + j,
                                 staging_result, r, phase);
                    check(!staging_result.error && staging_result.shape_ok, "STAGING ahead of the core reset: OKAY");
                    check(r.error && r.shape_ok, "FRAMES behind the core reset: two-cycle ERROR");

                    read_word(A_FRAMES, data, "FRAMES after core reset");
                    check(data == 32'h1,
                          $sformatf("phase %.1f ns, fall %.1f ns: FRAMES 0x%04h, write not performed after the core reset",
                                    phase, 0.5 + j, data));
                    reset_count += (data == 32'h1) ? 1 : 0;
                    new_count   += (data == 32'hB208) ? 1 : 0;
                end
            end
            $display("ahb_slave: FRAMES, 64 core resets: %0d reset value, %0d new value",
                     reset_count, new_count);
        end

        $display("ahb_slave: fabric reset, then a core reset behind a high-half write");
        begin
            int old_count;
            int new_count;
            int half_count;
            int reset_count;
            int frames_count;
            old_count    = 0;
            new_count    = 0;
            half_count   = 0;
            reset_count  = 0;
            frames_count = 0;
            for (int k = 0; k < 16; k++) begin
                bit [15:0] base;
                int        index;
                bit [15:0] address;
                bit [63:0] old_word;
                bit [63:0] new_word;
                real       fall;
                real       phase;
                result_t   low_result;

                base      = (k % 3 == 0) ? 16'h2000 : (k % 3 == 1) ? 16'h3000 : 16'h1000;
                index     = 100 + k;
                address   = base + 16'(index * 8);
                old_word  = {$urandom, $urandom};
                new_word  = {$urandom, $urandom};
                fall      = 0.5 + (3 * k) % 8;
                core_slip = 1.0;

                // reset the slave alone, then cut the high half
                window_write(base, index, old_word, "word before fabric reset");
                reset_fabric_alone(2 + k % 3, 1 + k % 5);
                reset_behind(make(address, 1'b1, new_word[31:0]), make(address + 16'h4, 1'b1, new_word[63:32]),
                             fall, low_result, r, phase);
                check(!low_result.error && low_result.shape_ok, "low half after a fabric reset: OKAY");
                check(r.error && r.shape_ok, "high half behind a core reset after a fabric reset: two-cycle ERROR");

                // read the word back
                window_read(base, index, word, "word after fabric and core resets");
                check(word == memory_word(base, index), "word after fabric and core resets reads as stored");
                check(word == old_word || word == new_word,
                      $sformatf("fabric reset first, window 0x%04h, phase %.1f ns, fall %.1f ns: word 0x%016h old or new",
                                base, phase, fall, word));
                old_count  += (word == old_word) ? 1 : 0;
                new_count  += (word == new_word) ? 1 : 0;
                half_count += (word != old_word && word != new_word) ? 1 : 0;

                // repeat with a FRAMES write
                reset_fabric_alone(2 + (k + 1) % 3, 1 + (k + 2) % 5);
                reset_behind(make(A_STAGING, 1'b1, 32'hAB97_3F0E), make(A_FRAMES, 1'b1, 32'h9AB7_B208),
                             fall, low_result, r, phase);
                check(!low_result.error && low_result.shape_ok, "STAGING after a fabric reset: OKAY");
                check(r.error && r.shape_ok, "FRAMES behind a core reset after a fabric reset: two-cycle ERROR");
                read_word(A_FRAMES, data, "FRAMES after fabric and core resets");
                check(data == 32'h1,
                      $sformatf("fabric reset first, phase %.1f ns, fall %.1f ns: FRAMES 0x%04h, write not performed after the core reset",
                                phase, fall, data));
                reset_count  += (data == 32'h1) ? 1 : 0;
                frames_count += (data == 32'hB208) ? 1 : 0;
            end
            $display("ahb_slave: fabric reset first, 16 core resets: %0d old, %0d new, %0d half written; FRAMES %0d reset value, %0d new value",
                     old_count, new_count, half_count, reset_count, frames_count);
        end

        $display("ahb_slave: power-up with the core released first, then a core reset behind a high-half write");
        begin
            int old_count;
            int new_count;
            int half_count;
            int reset_count;
            int frames_count;
            old_count    = 0;
            new_count    = 0;
            half_count   = 0;
            reset_count  = 0;
            frames_count = 0;
            for (int k = 0; k < 16; k++) begin
                bit [15:0] base;
                int        index;
                bit [15:0] address;
                bit [63:0] old_word;
                bit [63:0] new_word;
                real       fall;
                real       phase;
                result_t   low_result;

                base      = (k % 3 == 0) ? 16'h3000 : (k % 3 == 1) ? 16'h1000 : 16'h2000;
                index     = 140 + k;
                address   = base + 16'(index * 8);
                old_word  = {$urandom, $urandom};
                new_word  = {$urandom, $urandom};
                fall      = 0.5 + (5 * k) % 8;
                core_slip = 1.0;

                // power up, then cut the high half
                window_write(base, index, old_word, "word before power-up");
                power_up(2.0 + (k % 4) * 4.5, 1 + k % 6, 0.7 + (7 * k) % 19);
                wait_fabric(6 + k % 3);
                reset_behind(make(address, 1'b1, new_word[31:0]), make(address + 16'h4, 1'b1, new_word[63:32]),
                             fall, low_result, r, phase);
                check(!low_result.error && low_result.shape_ok, "low half after power-up: OKAY");
                check(r.error && r.shape_ok, "high half behind a core reset after power-up: two-cycle ERROR");

                // read the word back
                window_read(base, index, word, "word after power-up and core reset");
                check(word == memory_word(base, index), "word after power-up and core reset reads as stored");
                check(word == old_word || word == new_word,
                      $sformatf("power-up first, window 0x%04h, phase %.1f ns, fall %.1f ns: word 0x%016h old or new",
                                base, phase, fall, word));
                old_count  += (word == old_word) ? 1 : 0;
                new_count  += (word == new_word) ? 1 : 0;
                half_count += (word != old_word && word != new_word) ? 1 : 0;

                // repeat with a FRAMES write
                power_up(2.0 + ((k + 2) % 4) * 4.5, 1 + (k + 3) % 6, 0.7 + (11 * k) % 19);
                wait_fabric(6 + (k + 1) % 3);
                reset_behind(make(A_STAGING, 1'b1, 32'hAB97_3F0E), make(A_FRAMES, 1'b1, 32'h9AB7_B208),
                             fall, low_result, r, phase);
                check(!low_result.error && low_result.shape_ok, "STAGING after power-up: OKAY");
                check(r.error && r.shape_ok, "FRAMES behind a core reset after power-up: two-cycle ERROR");
                read_word(A_FRAMES, data, "FRAMES after power-up and core reset");
                check(data == 32'h1,
                      $sformatf("power-up first, phase %.1f ns, fall %.1f ns: FRAMES 0x%04h, write not performed after the core reset",
                                phase, fall, data));
                reset_count  += (data == 32'h1) ? 1 : 0;
                frames_count += (data == 32'hB208) ? 1 : 0;
            end
            $display("ahb_slave: power-up first, 16 core resets: %0d old, %0d new, %0d half written; FRAMES %0d reset value, %0d new value",
                     old_count, new_count, half_count, reset_count, frames_count);
        end

        $display("ahb_slave: second core reset as the slave sees the first one end");
        begin
            bit [15:0] base;
            int        index;
            bit [15:0] address;
            bit [63:0] old_word;
            bit [63:0] new_word;
            real       phase;
            int        raised;
            int        runs;
            int        raised_count [3];
            int        old_count;
            int        new_count;
            int        half_count;
            int        reset_count;
            int        frames_count;

            // find the earliest address phase after a core reset
            reset_then_transfer(make(A_STAGING, 1'b1, 32'h5A5A_0004), 4, 1'b0, 0.0, r, phase, raised);
            check(r.error && r.shape_ok, "address phase at edge 4 after a core reset: ERROR");
            reset_then_transfer(make(A_STAGING, 1'b1, 32'h5A5A_0005), 5, 1'b0, 0.0, r, phase, raised);
            check(!r.error && r.shape_ok, "address phase at edge 5 after a core reset: OKAY");
            expect_word(A_STAGING, 32'h5A5A_0005, "earliest write after a core reset");

            // The first reset clears STAGING, so a high half that is
            // performed lands above a low half of zero.
            base         = 16'h2000;
            index        = 77;
            address      = base + 16'(index * 8) + 16'h4;
            old_word     = 64'h3C5D_19E4_77A1_0B62;
            new_word     = 64'hC1F0_8E2B_0000_0000;
            runs         = 0;
            raised_count = '{0, 0, 0};
            old_count    = 0;
            new_count    = 0;
            half_count   = 0;
            reset_count  = 0;
            frames_count = 0;
            window_write(base, index, old_word, "word before two core resets");
            for (int shift = 0; shift < 4; shift++) begin
                core_slip = 2.0;
                for (int step = 0; step < 46; step++) begin
                    real second_fall;
                    second_fall = -45.0 + 2.0 * step + 0.5 * shift;

                    // cut the high half with the second reset
                    reset_then_transfer(make(address, 1'b1, new_word[63:32]), 5, 1'b1, second_fall,
                                        r, phase, raised);
                    check(r.error && r.shape_ok, "high half between two core resets: two-cycle ERROR");
                    raised_count[raised]++;

                    // read the word back
                    window_read(base, index, word, "word after two core resets");
                    check(word == memory_word(base, index), "word after two core resets reads as stored");
                    check(word == old_word || word == new_word,
                          $sformatf("two core resets, phase %.1f ns, second fall %.1f ns: word 0x%016h old or new",
                                    phase, second_fall, word));
                    old_count  += (word == old_word) ? 1 : 0;
                    new_count  += (word == new_word) ? 1 : 0;
                    half_count += (word != old_word && word != new_word) ? 1 : 0;
                    if (word != old_word) begin
                        window_write(base, index, old_word, "word restored");
                    end

                    // repeat with a FRAMES write
                    reset_then_transfer(make(A_FRAMES, 1'b1, 32'h9AB7_B208), 5, 1'b1, second_fall,
                                        r, phase, raised);
                    check(r.error && r.shape_ok, "FRAMES between two core resets: two-cycle ERROR");
                    read_word(A_FRAMES, data, "FRAMES after two core resets");
                    check(data == 32'h1,
                          $sformatf("two core resets, phase %.1f ns, second fall %.1f ns: FRAMES 0x%04h, write not performed after the second reset",
                                    phase, second_fall, data));
                    reset_count  += (data == 32'h1) ? 1 : 0;
                    frames_count += (data == 32'hB208) ? 1 : 0;
                    runs++;
                end
            end
            $display("ahb_slave: two core resets, %0d second falls from -45.0 to +46.5 ns of the slave's release: requests %0d none, %0d before, %0d after the second fall",
                     runs, raised_count[0], raised_count[1], raised_count[2]);
            $display("ahb_slave: two core resets: %0d old, %0d new, %0d half written; FRAMES %0d reset value, %0d new value",
                     old_count, new_count, half_count, reset_count, frames_count);
        end

        $display("ahb_slave: short core reset pulses");
        for (int k = 0; k < 24; k++) begin
            bit [31:0] value;
            value = $urandom;
            write_word(A_STAGING, value, "staging");
            set_memory_delay(0, 8);
            requests.push_back(make(16'h3000 + 16'(8 * (k % 16)), 1'b0, 0));
            pause(3.1 * k + 1.3);
            reset_core(0.5 + (k % 4) * 3.0);
            wait_result(r);
            check(r.shape_ok, "transfer around a short reset well formed");
            wait_fabric(10);
            read_word(A_STAGING, data, "after short reset");
            check(data == value || data == 32'h0, "short reset leaves STAGING old or reset");
            value = $urandom;
            write_word(A_STAGING, value, "staging after short reset");
            expect_word(A_STAGING, value, "access after a short reset");
            window_read(16'h3000, k % 16, word, "window after short reset");
            check(word == memory_word(16'h3000, k % 16), "window after a short reset");
        end

        $display("ahb_slave: fabric reset during a crossing");
        for (int k = 0; k < 30; k++) begin
            bit [31:0] old_value;
            bit [31:0] new_value;
            bit [63:0] old_word;
            bit [63:0] new_word;
            old_value = $urandom;
            new_value = $urandom;
            write_word(A_STAGING, old_value, "staging");
            set_memory_delay(10 + k, 10 + k);
            requests.push_back(make(A_STAGING, 1'b1, new_value));
            pause(3.7 * k + 0.4);
            rst_fabric_pin = 1'b0;
            pause(25.0 + k % 5);
            rst_fabric_pin = 1'b1;
            wait_result(r);
            check(r.shape_ok, "write around a fabric reset well formed");
            read_word(A_STAGING, data, "after fabric reset");
            check(data == old_value || data == new_value,
                  $sformatf("register old or new after fabric reset, offset %0d", k));
            if (!r.error) begin
                check(data == new_value, "completed write took effect");
            end
        end

        $display("ahb_slave: fabric reset while the core waits on a slow memory");
        for (int k = 0; k < 48; k++) begin
            bit [63:0] old_word;
            bit [63:0] new_word;
            old_word = memory_word(16'h1000, k);
            new_word = {$urandom, $urandom};
            write_word(A_STAGING, new_word[31:0], "staging");
            set_memory_delay(50, 50);
            requests.push_back(make(16'h1000 + 16'(8 * k + 4), 1'b1, new_word[63:32]));
            pause(6.1 * k + 10.0);
            rst_fabric_pin = 1'b0;
            pause(21.0 + k % 7);
            rst_fabric_pin = 1'b1;
            set_memory_delay(0, 3);
            wait_result(r);
            check(r.shape_ok, "window write around a fabric reset well formed");
            expect_word(A_ID, 32'h4D545201, "first read after fabric reset");
            read_word(A_STAGING, data, "staging after fabric reset");
            check(data == new_word[31:0], "staging after fabric reset");
            wait_core(60);
            check(memory_word(16'h1000, k) == old_word || memory_word(16'h1000, k) == new_word,
                  $sformatf("memory word old or new after fabric reset, offset %0d", k));
            window_read(16'h1000, k, word, "window after fabric reset");
            check(word == memory_word(16'h1000, k), "window read after fabric reset");
        end

        $display("ahb_slave: random traffic");
        set_memory_delay(0, 5);
        begin
            bit [31:0] model [14];
            for (int i = 0; i < 14; i++) begin
                read_word(16'(i * 4), model[i], "model load");
            end
            for (int n = 0; n < 120; n++) begin
                int        count;
                int        index [4];
                bit        write [4];
                bit [31:0] expected [4];
                count = 1 + $urandom_range(3);
                for (int j = 0; j < count; j++) begin
                    bit [31:0] value;
                    index[j] = 1 + $urandom_range(12);
                    if (index[j] == 2 || index[j] == 3 || index[j] == 10 || index[j] >= 11) begin
                        index[j] = 13;
                    end
                    write[j] = 1'($urandom_range(1));
                    value = $urandom;
                    if (write[j]) begin
                        model[index[j]] = value & rw_mask[index[j]];
                    end
                    expected[j] = model[index[j]];
                    requests.push_back(make(16'(index[j] * 4), write[j], value));
                end
                for (int j = 0; j < count; j++) begin
                    wait_result(r);
                    check(!r.error && r.shape_ok && (write[j] || r.rdata == expected[j]),
                          $sformatf("random %s 0x%03h", write[j] ? "write" : "read", index[j] * 4));
                end
            end
        end

        wait_fabric(10);
        $display("ahb_slave: crossing latency %0d wait states for a single register read", latency);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("ahb_slave: %0d checks failed", failed);
        end
        $finish;
    end

    // stop a run that hangs
    initial begin
        #20ms;
        $error("ahb_slave: timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
