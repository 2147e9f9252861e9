// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 40ns;
  localparam realtime DRIVE_DELAY = 10ns;
  localparam logic [3:0] WALK = 4'b0011;

  // shift mode, with both clocks in phase
  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;

  bandaisan_mtr dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .smp0_valid    (1'b0),
    .smp0_frame    (1'b0),
    .smp0_data     (32'h0),
    .smp1_valid    (1'b0),
    .smp1_frame    (1'b0),
    .smp1_data     (32'h0),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_fabric = ~clk_fabric;

  // ---------------------------------------------------------------------------
  // Length and output inversion of each chain

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  task automatic read_reference(string path);
    int handle;
    int chain;
    int chain_length;
    int chain_invert;
    int fields;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "scan shift: cannot open %s", path);
    for (int index = 0; index < CHAINS; index++) length[index] = -1;
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d\n", chain, chain_length, chain_invert);
      if (fields != 3) break;
      if (chain < 0 || chain >= CHAINS) $fatal(1, "scan shift: chain %0d in %s", chain, path);
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
    end
    $fclose(handle);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 1) $fatal(1, "scan shift: %s gives no length for chain %0d", path, index);
      if (length[index] > longest) longest = length[index];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Walking 0011 to fill each chain, then a pseudo-random tail

  logic [31:0] noise [CHAINS];

  function automatic bit input_bit(int chain, int cycle);
    if (cycle < length[chain]) return WALK[(cycle + chain) % 4];
    return noise[chain][0];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string name, string detail);
    if (ok) passed++;
    else failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endfunction

  initial begin
    string   path;
    int      cycles;
    int      early_known [CHAINS];
    int      mismatches [CHAINS];
    int      compared [CHAINS];
    int      first_mismatch [CHAINS];
    bit      sent [CHAINS][$];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=FILE");
    read_reference(path);
    cycles = 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      noise[chain] = 32'h1F35_A3C7 ^ (chain * 32'h0101_0101);
      early_known[chain] = 0;
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("scan shift: %0d chains of up to %0d flops, %0d shift cycles at %0.0f ns", CHAINS, longest, cycles,
             PERIOD / 1ns);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // drive the next bit a quarter cycle after the rising edge
      @(posedge clk_core);
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = input_bit(chain, cycle);
        sent[chain].push_back(scan_in[chain]);
        if (cycle >= length[chain]) noise[chain] = {noise[chain][30:0], noise[chain][31] ^ noise[chain][21] ^
                                                    noise[chain][1] ^ noise[chain][0]};
      end

      // after this edge the last flop of a chain of L holds the bit sent L cycles ago
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) early_known[chain]++;
          continue;
        end
        expected = sent[chain][cycle - length[chain]] ^ invert[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
      end
      if (cycle % 500 == 499) $display("scan shift: %0d cycles shifted", cycle + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check(mismatches[chain] == 0 && early_known[chain] == 0 && compared[chain] > length[chain],
            $sformatf("chain_%0d", chain),
            $sformatf("%0d flops, %0d bits compared, %0d differ%s%s", length[chain], compared[chain],
                      mismatches[chain],
                      first_mismatch[chain] >= 0 ? $sformatf(" from shift %0d", first_mismatch[chain]) : "",
                      early_known[chain] > 0 ? $sformatf(", known %0d shifts early", early_known[chain]) : ""));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("scan shift: %0d chains failed", failed);
    $finish;
  end

endmodule
