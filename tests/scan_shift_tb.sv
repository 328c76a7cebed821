// Scan shift testbench

// Level under test: dpd, or the derivative with +define+DPD_TOP=dpd_h3 +define+DPD_HIDDEN=3
`ifndef DPD_TOP
`define DPD_TOP dpd
`endif
`ifndef DPD_HIDDEN
`define DPD_HIDDEN 6
`endif
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 200;
  localparam int MOST = 4096;
  localparam realtime PERIOD = 10ns;

  logic               scan_clk = 1'b0;
  logic               scan_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire                clk_div4_out;
  wire                tx_out_valid;
  wire  [31:0]        tx_out_data;
  wire                ahb_hreadyout;
  wire  [31:0]        ahb_hrdata;
  wire                ahb_hresp;

  `DPD_TOP dut (
    .clk_core      (1'b0),
    .rst_core_n    (1'b0),
    .clk_div4_out  (clk_div4_out),
    .tx_in_valid   (1'b0),
    .tx_in_data    (32'd0),
    .fb_in_valid   (1'b0),
    .fb_in_data    (32'd0),
    .tx_out_valid  (tx_out_valid),
    .tx_out_data   (tx_out_data),
    .hclk          (1'b0),
    .hresetn       (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .slot_strobe   (1'b0),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][MOST];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int passed = 0;
  int failed = 0;
  int longest = 0;

  task automatic record(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("  pass  %s", what);
    end else begin
      failed++;
      $display("  FAIL  %s", what);
    end
  endtask

  // Read each chain's length and inversion from the chain map
  task automatic read_map();
    string path;
    string line;
    string polarity;
    int file;
    int chain;
    int flops;
    int lockups;
    int found = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain map given, use +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain map %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d flops %d lockups %d inverting %s", chain, flops, lockups, polarity) == 4) begin
        if (chain < 0 || chain >= CHAINS || flops < 1 || flops + MARGIN >= MOST) begin
          $fatal(1, "chain map line out of range: %s", line);
        end
        length[chain] = flops;
        inverting[chain] = (polarity == "yes");
        longest = flops > longest ? flops : longest;
        found++;
        $display("chain %2d: %0d flops, %0d lockups, %s", chain, flops, lockups,
                 inverting[chain] ? "inverting" : "not inverting");
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "the chain map lists %0d chains, not %0d", found, CHAINS);
    end
  endtask

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  initial begin
    int cycles;
    logic [31:0] state;
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] expected;

    read_map();
    cycles = longest + MARGIN;

    // Draw a pattern for each chain from its own xorshift sequence
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (chain * 32'h9e37_79b9);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      mismatches[chain] = 0;
      first_bad[chain] = -1;
    end

    // Check scan_out in functional mode from the unknown start state
    $display("functional mode, state unknown");
    repeat (3) @(negedge scan_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      record(scan_out[chain] === 1'b0, $sformatf("chain %0d: scan_out is 0 with scan_mode 0", chain));
    end

    // Enter scan shift while the clock is low
    @(negedge scan_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    $display("scan shift: %0d cycles of the pattern", cycles);

    // Shift the pattern and watch every output before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2 - 1ns);
      seen = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected[chain] = pattern[chain][cycle - length[chain]] ^ inverting[chain];
          if (seen[chain] !== expected[chain]) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end
      if (cycle % 100 == 0) begin
        $display("  cycle %0d", cycle);
      end
      @(negedge scan_clk);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      record(mismatches[chain] == 0,
             $sformatf("chain %0d: pattern out after exactly %0d cycles (%0d of %0d bits wrong, first at cycle %0d)",
                       chain, length[chain], mismatches[chain], cycles - length[chain], first_bad[chain]));
    end

    // Fill every chain so that its output is 1
    $display("scan shift: filling every chain with ones at its output");
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = ~inverting[chain];
    end
    repeat (longest + 1) @(negedge scan_clk);
    #(PERIOD / 2 - 1ns);
    seen = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      record(seen[chain] === 1'b1, $sformatf("chain %0d: scan_out is 1 in scan shift", chain));
    end

    // Leave scan shift while the clock is low and check the outputs again
    @(negedge scan_clk);
    scan_mode = 1'b0;
    scan_en = 1'b0;
    $display("functional mode, chains full of ones");
    repeat (2) @(negedge scan_clk);
    seen = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      record(seen[chain] === 1'b0, $sformatf("chain %0d: scan_out is 0 with scan_mode 0", chain));
    end

    if (failed > 0) begin
      $error("%0d scan checks failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
