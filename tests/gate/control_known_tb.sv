// Control outputs after reset

`timescale 1ns/1ps

module control_known_tb;

  localparam realtime DRIVE_DELAY = 1ns;
  localparam int FRAME_WORDS = 512;
  localparam int PACKET_BEATS = 513;
  localparam int WATCHED = 6;

  localparam logic [15:0] REG_ID         = 16'h000;
  localparam logic [15:0] REG_CTRL       = 16'h004;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h024;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h028;
  localparam logic [15:0] UNMAPPED       = 16'h0800;
  localparam logic [31:0] ID_VALUE       = 32'h4D54_5201;

  // clocks, resets and test controls
  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_fabric_n = 1'bx;
  logic        test_mode = 1'bx;
  logic        scan_en = 1'bx;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  // sample buses
  logic        smp0_valid = 1'bx;
  logic        smp0_frame = 1'bx;
  logic [31:0] smp0_data = 'x;
  logic        smp1_valid = 1'bx;
  logic        smp1_frame = 1'bx;
  logic [31:0] smp1_data = 'x;

  // result stream
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready = 1'bx;

  // configuration bus
  logic        ahb_hsel = 1'bx;
  logic [15:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 'x;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  bit          data_phase = 1'b0;

  // only this slave is on the bus, so it drives the bus ready in its data phases
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  bandaisan_mtr dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .smp0_valid    (smp0_valid),
    .smp0_frame    (smp0_frame),
    .smp0_data     (smp0_data),
    .smp1_valid    (smp1_valid),
    .smp1_frame    (smp1_frame),
    .smp1_data     (smp1_data),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run the clocks; the fabric clock starts 3.5 ns late so that no edge meets a core edge
  always #4ns clk_core = ~clk_core;

  initial begin
    #3.5ns;
    forever #10ns clk_fabric = ~clk_fabric;
  end

  // ---------------------------------------------------------------------------
  // Results

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string name, string detail);
    if (ok) passed++;
    else failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime / 1ns, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Watch the control outputs at the falling edges of both clocks

  string       watched_name [WATCHED] = '{"res_tvalid", "res_tlast", "ahb_hreadyout", "ahb_hresp", "irq", "scan_out"};
  bit          watching = 0;
  int          samples = 0;
  int          unknown_samples [WATCHED];
  realtime     first_unknown [WATCHED];
  realtime     watch_start;
  logic [15:0] scan_unknown = '0;
  logic [15:0] scan_unknown_last = '0;

  function automatic void look(string clock);
    bit unknown [WATCHED];
    unknown[0] = $isunknown(res_tvalid);
    unknown[1] = $isunknown(res_tlast);
    unknown[2] = $isunknown(ahb_hreadyout);
    unknown[3] = $isunknown(ahb_hresp);
    unknown[4] = $isunknown(irq);
    unknown[5] = $isunknown(scan_out);
    for (int bit_index = 0; bit_index < 16; bit_index++) scan_unknown_last[bit_index] = $isunknown(scan_out[bit_index]);
    scan_unknown |= scan_unknown_last;
    samples++;
    for (int index = 0; index < WATCHED; index++) begin
      if (!unknown[index]) continue;
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
        note($sformatf("%s is unknown at the %s clock's falling edge", watched_name[index], clock));
      end
      unknown_samples[index]++;
    end
  endfunction

  always @(negedge clk_core) if (watching) look("core");
  always @(negedge clk_fabric) if (watching) look("fabric");

  // ---------------------------------------------------------------------------
  // Bus transfers, one at a time

  task automatic fabric_step();
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
  endtask

  task automatic transfer(logic [15:0] address, bit write, logic [31:0] wdata, output bit error,
                          output logic [31:0] rdata);
    int   waits = 0;
    logic ready;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    fabric_step();
    data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;

    // read the response in mid-cycle, where it has settled before the edge that ends the phase
    do begin
      @(negedge clk_fabric);
      ready = ahb_hreadyout;
      error = (ahb_hresp !== 1'b0);
      rdata = ahb_hrdata;
      waits++;
    end while (ready !== 1'b1 && waits < 200);
    if (ready !== 1'b1) error = 1'b1;
    fabric_step();
    data_phase = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value, string name);
    bit          error;
    logic [31:0] unused;
    transfer(address, 1, value, error, unused);
    if (error) begin
      check(0, name, $sformatf("write %04h ended with ERROR", address));
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value, output bit error);
    transfer(address, 0, '0, error, value);
  endtask

  // ---------------------------------------------------------------------------
  // Sample frames, one word a core cycle while streaming

  bit          streaming = 0;
  logic [15:0] noise = 16'hACE1;

  function automatic logic [15:0] next_noise(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  initial begin
    static int word = 0;
    wait (streaming);
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      if (!streaming) begin
        smp0_valid = 1'b0;
        smp1_valid = 1'b0;
        smp0_frame = 1'b0;
        smp1_frame = 1'b0;
        word = 0;
        continue;
      end
      noise = next_noise(noise);
      smp0_valid = 1'b1;
      smp1_valid = 1'b1;
      smp0_frame = (word == 0);
      smp1_frame = (word == 0);
      smp0_data = {noise >> 4, noise >> 5};
      smp1_data = {noise >> 6, ~noise >> 4};
      word = (word + 1) % FRAME_WORDS;
    end
  end

  // count beats taken, and hold res_tready low on some cycles so that the readout stalls
  int          beats = 0;
  int          packets = 0;
  logic [15:0] stall = 16'h5EED;

  always @(negedge clk_core) begin
    if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
      beats++;
      if (res_tlast === 1'b1) packets++;
    end
  end

  always @(posedge clk_core) begin
    #(DRIVE_DELAY);
    stall = next_noise(stall);
    if (streaming) res_tready = stall[3] | stall[7];
  end

  // ---------------------------------------------------------------------------
  // Scenario

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  initial begin
    bit          error;
    logic [31:0] value;
    realtime     limit;

    // start from unknown inputs and state, then assert both resets
    wait_core(2);
    #(DRIVE_DELAY);
    check($isunknown({res_tvalid, res_tlast, ahb_hreadyout, ahb_hresp, irq}), "unknown_start",
          $sformatf("before reset res_tvalid %b, res_tlast %b, ahb_hreadyout %b, ahb_hresp %b, irq %b", res_tvalid,
                    res_tlast, ahb_hreadyout, ahb_hresp, irq));
    note("asserting both resets");
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp0_valid = 1'b0;
    smp0_frame = 1'b0;
    smp0_data = '0;
    smp1_valid = 1'b0;
    smp1_frame = 1'b0;
    smp1_data = '0;
    res_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    // watch once both resets have been low for several cycles of their clocks
    wait_core(12);
    watching = 1;
    watch_start = $realtime;
    note("watching the control outputs");
    wait_core(12);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    note("resets released");
    repeat (10) fabric_step();

    // bus traffic, with a refused transfer
    read_register(REG_ID, value, error);
    check(!error && value === ID_VALUE, "bus_id", $sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    write_register(REG_IRQ_ENABLE, 32'h3, "bus_write");
    read_register(REG_IRQ_ENABLE, value, error);
    check(!error && value === 32'h3, "bus_write", $sformatf("IRQ_ENABLE reads %08h after writing 3", value));
    read_register(UNMAPPED, value, error);
    check(error, "bus_error", $sformatf("unmapped %04h %s", UNMAPPED, error ? "refused" : "accepted"));

    // stream frames and take one packet with back-pressure
    note("streaming frames and starting a measurement");
    streaming = 1;
    fabric_step();
    write_register(REG_CTRL, 32'h1, "measurement");
    limit = $realtime + 120us;
    while (packets == 0 && $realtime < limit) @(posedge clk_core);
    check(packets == 1 && beats == PACKET_BEATS, "packet",
          $sformatf("%0d beats and %0d packets taken", beats, packets));
    repeat (12) fabric_step();
    check(irq === 1'b1, "irq_set", $sformatf("irq is %b after the packet", irq));
    write_register(REG_IRQ_STATUS, 32'h1, "irq_clear");
    repeat (8) fabric_step();
    check(irq === 1'b0, "irq_clear", $sformatf("irq is %b after clearing IRQ_STATUS", irq));

    // reset each domain alone while the frames run
    note("core reset while streaming");
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    wait_core(4);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    repeat (10) fabric_step();
    note("fabric reset while streaming");
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    repeat (3) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (10) fabric_step();
    read_register(REG_ID, value, error);
    check(!error && value === ID_VALUE, "bus_after_resets", $sformatf("ID reads %08h", value));
    wait_core(2 * FRAME_WORDS);
    streaming = 0;
    wait_core(16);

    // report each output
    watching = 0;
    note($sformatf("%0d samples of each output from %0.1f ns", samples, watch_start / 1ns));
    for (int index = 0; index < WATCHED; index++) begin
      automatic string bits = (index == 5) ? $sformatf(", bits %04h unknown at times and %04h at the end", scan_unknown,
                                              scan_unknown_last) : "";
      check(unknown_samples[index] == 0, watched_name[index],
            unknown_samples[index] == 0 ? "never unknown" :
            $sformatf("unknown in %0d samples, first at %0.1f ns%s", unknown_samples[index],
                      first_unknown[index] / 1ns, bits));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("control outputs: %0d checks failed", failed);
    $finish;
  end

endmodule
