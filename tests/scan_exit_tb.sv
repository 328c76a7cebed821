// Scan exit without a port reset

// Level under test: dpd, the derivative with +define+DPD_TOP=dpd_h3 +define+DPD_HIDDEN=3,
// the grade with +define+DPD_TOP=dpd_491 +define+DPD_PIPELINE=1, or the ten-macro
// derivative with +define+DPD_TOP=dpd_m10 +define+DPD_PAIRS_PER_WORD=8
`ifndef DPD_TOP
`define DPD_TOP dpd
`endif
`ifndef DPD_HIDDEN
`define DPD_HIDDEN 6
`endif
`ifndef DPD_PIPELINE
`define DPD_PIPELINE 0
`endif
`ifndef DPD_PAIRS_PER_WORD
`define DPD_PAIRS_PER_WORD 2
`endif
`timescale 1ns/1ps

module scan_exit_tb;

  localparam int  CHAINS = 16;
  localparam int  MARGIN = 200;
  localparam int  MOST = 4096;
  localparam real CORE_PERIOD = 0.678168;
  localparam real HCLK_PERIOD = 2.5;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  RELEASE_LIMIT = 12;
  localparam int  RUN_CYCLES = 3000;
  localparam int  STATUS_POLLS = 40;
  localparam int  BUS_WAIT_LIMIT = 400;
  localparam int  SHOW_FAILURES = 30;

  // Capture word of the level
  // More than two pairs to a word stage each lane in a register behind a gate of
  // its own, and fill each record's 4096 pairs into 256-word macros.
  localparam int  PAIRS_PER_WORD = `DPD_PAIRS_PER_WORD;
  localparam bit  WIDE = PAIRS_PER_WORD != 2;
  localparam int  RECORD_MACROS = 4096 / (256 * PAIRS_PER_WORD);
  localparam int  REGISTER_GATES = 18 + (WIDE ? PAIRS_PER_WORD : 0);

  // INFO value of the level
  localparam logic [31:0] INFO_VALUE = {8'd0, 8'(`DPD_PIPELINE), 8'd2, 8'(`DPD_HIDDEN)};

  logic               clk_core = 1'b0;
  logic               hclk = 1'b0;
  logic               scan_clk = 1'b0;
  logic               scan_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  logic [31:0]        tx_in_data = 32'h1234_5678;
  logic               ahb_hsel = 1'b0;
  logic [15:0]        ahb_haddr = 16'd0;
  logic [1:0]         ahb_htrans = 2'd0;
  wire                clk_div4_out;
  wire                tx_out_valid;
  wire  [31:0]        tx_out_data;
  wire                ahb_hreadyout;
  wire  [31:0]        ahb_hrdata;
  wire                ahb_hresp;

  // Neither port reset is ever asserted, and tx_in_valid stays low, so that
  // tx_out_valid must stay low and tx_out_data zero.
  `DPD_TOP dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_div4_out  (clk_div4_out),
    .tx_in_valid   (1'b0),
    .tx_in_data    (tx_in_data),
    .fb_in_valid   (1'b1),
    .fb_in_data    (~tx_in_data),
    .tx_out_valid  (tx_out_valid),
    .tx_out_data   (tx_out_data),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hready    (ahb_hreadyout !== 1'b0),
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

  // Register groups and divider probes of the netlist under test
  `include "register_groups.svh"

  int passed = 0;
  int failed = 0;

  task automatic record(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= SHOW_FAILURES) begin
        $display("  FAIL %0.3f ns: %s", $realtime, what);
      end
    end
  endtask

  // Start the functional clocks only after scan exit
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(negedge clk_core) begin
    tx_in_data = tx_in_data ^ (tx_in_data << 13);
    tx_in_data = tx_in_data ^ (tx_in_data >> 17);
    tx_in_data = tx_in_data ^ (tx_in_data << 5);
  end

  // Chain map
  int    length [CHAINS];
  bit    inverting [CHAINS];
  int    longest = 0;
  int    chain_of [string];
  int    stage_of [string];
  bit    parity [CHAINS][MOST];
  bit    target [CHAINS][MOST];
  bit    pattern [CHAINS][MOST + MARGIN];

  // Read each chain's length and inversion, and where every flop sits
  // A stage's parity is the number of inversions between scan_in and the
  // stage's own input, so the value that it holds is the bit shifted in at
  // that stage's depth, inverted once for each.
  task automatic read_map();
    string path;
    string line;
    string flop_name;
    string master;
    string polarity;
    int    file;
    int    chain;
    int    flops;
    int    lockups;
    int    order;
    int    found = 0;
    int    others [CHAINS];
    bit    inversions [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain map given, use +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain map %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      others[index] = 0;
      inversions[index] = 1'b0;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d flops %d lockups %d inverting %s", chain, flops, lockups, polarity) == 4) begin
        if (chain < 0 || chain >= CHAINS || flops < 1 || flops >= MOST) begin
          $fatal(1, "chain map line out of range: %s", line);
        end
        length[chain] = flops;
        inverting[chain] = (polarity == "yes");
        longest = flops > longest ? flops : longest;
        found++;
      end else if ($sscanf(line, "%d %d %s %s %s", chain, order, flop_name, master, polarity) == 5) begin
        if (chain < 0 || chain >= CHAINS) begin
          $fatal(1, "chain map line out of range: %s", line);
        end
        if (master.substr(0, 2) == "SDF") begin
          chain_of[flop_name] = chain;
          stage_of[flop_name] = order - others[chain];
          if (order - others[chain] < MOST) begin
            parity[chain][order - others[chain]] = inversions[chain];
          end
        end else begin
          others[chain]++;
        end
        inversions[chain] ^= (polarity == "yes");
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "the chain map lists %0d chains, not %0d", found, CHAINS);
    end
    $display("chain map %s: %0d chains of up to %0d flops, %0d flops on chains", path, CHAINS, longest, chain_of.size());
  endtask

  // Count the flops behind each register gate that sit on a chain
  task automatic check_gated_flops();
    int on_chain [GROUPS];
    int listed [GROUPS];
    int gates = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      listed[flop_group[flop]]++;
      if (chain_of.exists(flop_cells[flop])) begin
        on_chain[flop_group[flop]]++;
      end else if (group_gates[flop_group[flop]] != "") begin
        record(1'b0, $sformatf("%s behind %s is on no chain", flop_cells[flop], group_gates[flop_group[flop]]));
      end
    end
    $display("flops behind the register gates on the chains:");
    for (int group = 0; group < GROUPS; group++) begin
      if (group_gates[group] != "") begin
        gates++;
        $display("  %s (%s): %0d of %0d on chains", group_gates[group], group_names[group], on_chain[group],
                 listed[group]);
        record(listed[group] > 0, $sformatf("%s has flops", group_gates[group]));
        record(on_chain[group] == listed[group], $sformatf("every flop behind %s is on a chain", group_gates[group]));
      end
    end
`ifdef RELEASE_1_2
    record(gates == 0, $sformatf("%0d register gates listed, where release 1.2 has none", gates));
`else
    record(gates == REGISTER_GATES, $sformatf("%0d register gates listed, not %0d", gates, REGISTER_GATES));
`endif
  endtask

  // Plan the shift
  // Every flop of a reset group is loaded with the opposite of its reset value,
  // so that only the reset at scan exit can bring it back. Other flops take an
  // xorshift pattern, which +start=N moves to another start. +zero_load loads
  // every flop with 0 instead, as a test program can before it leaves scan.
  int cycles;
  bit zero_load;

  task automatic plan_load();
    logic [31:0] state;
    logic [31:0] start = 32'd0;
    int chain;
    int stage;
    cycles = longest + MARGIN;
    if ($value$plusargs("start=%d", start)) begin
      $display("shift pattern from start %0d", start);
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (chain * 32'h9e37_79b9) ^ (start * 32'h6c07_8965);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      for (stage = 0; stage < length[chain]; stage++) begin
        target[chain][stage] = pattern[chain][cycles - 1 - stage] ^ parity[chain][stage];
      end
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (group_reset[flop_group[flop]] && chain_of.exists(flop_cells[flop])) begin
        target[chain_of[flop_cells[flop]]][stage_of[flop_cells[flop]]] = ~flop_reset_value[flop];
      end
    end
    zero_load = $test$plusargs("zero_load");
    if (zero_load) begin
      $display("shift pattern: every flop on a chain loaded with 0");
      for (chain = 0; chain < CHAINS; chain++) begin
        for (stage = 0; stage < length[chain]; stage++) begin
          target[chain][stage] = 1'b0;
        end
      end
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      for (stage = 0; stage < length[chain]; stage++) begin
        pattern[chain][cycles - 1 - stage] = target[chain][stage] ^ parity[chain][stage];
      end
    end
  endtask

  // Shift the plan in and check each chain's output
  task automatic shift();
    int mismatches [CHAINS];
    logic [CHAINS-1:0] seen;
    $display("scan shift: %0d cycles", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD / 2.0 - 1.0);
      seen = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && seen[chain] !== (pattern[chain][cycle - length[chain]] ^ inverting[chain])) begin
          mismatches[chain]++;
        end
      end
      #1.0 scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      record(mismatches[chain] == 0, $sformatf("chain %0d: %0d bits out of place", chain, mismatches[chain]));
    end
  endtask

  // Check that every listed flop holds its planned value
  task automatic check_load();
    int loaded [GROUPS];
    int listed [GROUPS];
    logic expected;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (chain_of.exists(flop_cells[flop])) begin
        listed[flop_group[flop]]++;
        expected = target[chain_of[flop_cells[flop]]][stage_of[flop_cells[flop]]];
        if (flop_value[flop] === expected) begin
          loaded[flop_group[flop]]++;
        end
        record(flop_value[flop] === expected, $sformatf("%s holds %b after the shift, not %b", flop_cells[flop],
                                                       flop_value[flop], expected));
      end
    end
    $display("flops holding their planned value after the shift:");
    for (int group = 0; group < GROUPS; group++) begin
      $display("  %s: %0d of %0d%s", group_names[group], loaded[group], listed[group],
               group_reset[group] && !zero_load ? ", each the opposite of its reset value" : "");
    end
    $display("divider counter left at phase %0d", {probe_phase_1, probe_phase_0});
  endtask

  // Watch the divider and the core reset after scan exit
  int      core_edges = 0;
  realtime core_rise_time = -1.0;
  realtime release_time = -1.0;
  int      release_edge = -1;
  int      core_releases = 0;
  int      div4_rises = 0;
  int      div4_rises_after = 0;
  int      div4_off_edge = 0;
  int      div4_period_errors = 0;
  int      div4_last_edge = -1;
  int      phase_errors = 0;
  bit      check_phase = 1'b0;

  always @(posedge clk_core) begin
    core_edges++;
    core_rise_time = $realtime;
  end

  always @(negedge probe_rst_core) begin
    if (clocks_on) begin
      core_releases++;
      release_time = $realtime;
      release_edge = core_edges;
      record(probe_rst_div4 === 1'b0, "rst_div4 released on the rst_core edge");
    end
  end

  always @(posedge clk_div4_out) begin
    if (clocks_on) begin
      div4_rises++;
      if (core_rise_time != $realtime) begin
        div4_off_edge++;
      end
      if (release_edge >= 0) begin
        div4_rises_after++;
        if (div4_last_edge >= release_edge && core_edges - div4_last_edge != 4) begin
          div4_period_errors++;
          $display("  clk_div4_out rose %0d clk_core edges after the last rise", core_edges - div4_last_edge);
        end
        check_phase = 1'b1;
      end
      div4_last_edge = core_edges;
    end
  end

  always @(negedge clk_core) begin
    if (check_phase) begin
      check_phase = 1'b0;
      if ({probe_phase_1, probe_phase_0} !== 2'd0) begin
        phase_errors++;
      end
    end
  end

  // Sample the outputs and flops at the end of the time step before each falling clk_core edge
  clocking sample @(negedge clk_core);
    input #1step tx_out_valid, tx_out_data, flop_value;
  endclocking

  clocking bus @(posedge hclk);
    input #1step ahb_hreadyout, ahb_hrdata, ahb_hresp;
  endclocking

  // Read one word over the bus
  task automatic bus_read(input logic [15:0] address, input string name, output logic [31:0] data,
                          output logic response);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    waited = 0;
    do begin
      @(bus);
      waited++;
    end while (bus.ahb_hreadyout !== 1'b1 && waited < BUS_WAIT_LIMIT);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      @(bus);
      waited++;
    end while (bus.ahb_hreadyout !== 1'b1 && waited < BUS_WAIT_LIMIT);
    data = bus.ahb_hrdata;
    response = bus.ahb_hresp;
    record(waited < BUS_WAIT_LIMIT, $sformatf("read of %s ends", name));
    record(response === 1'b0, $sformatf("read of %s ends with OKAY (hresp %b)", name, response));
  endtask

  task automatic read_expect(input logic [15:0] address, input string name, input logic [31:0] value);
    logic [31:0] data;
    logic        response;
    bus_read(address, name, data, response);
    record(data === value, $sformatf("%s reads %h, not %h", name, data, value));
  endtask

  // Read the registers until the pass ends
  bit bus_running = 1'b0;
  bit bus_idle = 1'b1;
  int status_reads = 0;
  int other_reads = 0;

  initial begin
    logic [31:0] data;
    logic        response;
    int          polls;
    wait (clocks_on);
    bus_idle = 1'b0;

    // Check INFO and wait for the core to leave reset
    // The hclk side leaves reset on the second hclk edge after the clocks start.
    repeat (3) @(posedge hclk);
    bus_read(16'h0000, "INFO", data, response);
    $display("INFO reads %h, interface version %0d", data, data[15:8]);
    record(data === INFO_VALUE, $sformatf("INFO reads %h, not %h (version 2, HIDDEN %0d, PIPELINE %0d)", data, INFO_VALUE,
                                          `DPD_HIDDEN, `DPD_PIPELINE));
    polls = 0;
    do begin
      bus_read(16'h0004, "STATUS", data, response);
      polls++;
      record(!$isunknown(data), $sformatf("STATUS reads %h while the core leaves reset", data));
      if (polls == 1) begin
        $display("STATUS reads %h at %0.3f ns, the first read after scan exit", data, $realtime);
      end
    end while (data !== 32'd0 && polls < STATUS_POLLS);
    $display("STATUS reads %h after %0d reads", data, polls);
    record(data === 32'd0, $sformatf("STATUS reads 0 within %0d reads", STATUS_POLLS));

    // Read on while the pass runs
    wait (bus_running);
    while (bus_running) begin
      read_expect(16'h0004, "STATUS", 32'd0);
      read_expect(16'h000C, "CAPTURE", 32'd0);
      read_expect(16'h0000, "INFO", INFO_VALUE);
      bus_read(16'h0008, "COMMAND", data, response);
      bus_read(16'h0010, "SWAP_SLOT", data, response);
      bus_read(16'h0014, "CAPTURE_SLOT", data, response);
      bus_read(16'h0020, "LINE0", data, response);
      bus_read(16'h4000, "output capture window", data, response);
      status_reads++;
      other_reads += 5;
    end
    bus_idle = 1'b1;
  end

  // Count SRAM writes
  // The run writes no SRAM, so a write from the shift on means that a chip enable
  // and write enable shifted in at scan exit reached a macro with a clock edge.
  int macro_writes = 0;
  int capture_writes = 0;

  always @(posedge dut.\u_datapath.u_layer1.u_bank_a.u_macro .clk)
    if (dut.\u_datapath.u_layer1.u_bank_a.u_macro .ce_in !== 1'b0 && dut.\u_datapath.u_layer1.u_bank_a.u_macro .we_in !== 1'b0) macro_writes++;
  always @(posedge dut.\u_datapath.u_layer1.u_bank_b.u_macro .clk)
    if (dut.\u_datapath.u_layer1.u_bank_b.u_macro .ce_in !== 1'b0 && dut.\u_datapath.u_layer1.u_bank_b.u_macro .we_in !== 1'b0) macro_writes++;
  always @(posedge dut.\u_datapath.u_layer2.u_bank_a.u_macro .clk)
    if (dut.\u_datapath.u_layer2.u_bank_a.u_macro .ce_in !== 1'b0 && dut.\u_datapath.u_layer2.u_bank_a.u_macro .we_in !== 1'b0) macro_writes++;
  always @(posedge dut.\u_datapath.u_layer2.u_bank_b.u_macro .clk)
    if (dut.\u_datapath.u_layer2.u_bank_b.u_macro .ce_in !== 1'b0 && dut.\u_datapath.u_layer2.u_bank_b.u_macro .we_in !== 1'b0) macro_writes++;
  always @(posedge dut.\u_datapath.u_layer3.u_bank_a.u_macro .clk)
    if (dut.\u_datapath.u_layer3.u_bank_a.u_macro .ce_in !== 1'b0 && dut.\u_datapath.u_layer3.u_bank_a.u_macro .we_in !== 1'b0) macro_writes++;
  always @(posedge dut.\u_datapath.u_layer3.u_bank_b.u_macro .clk)
    if (dut.\u_datapath.u_layer3.u_bank_b.u_macro .ce_in !== 1'b0 && dut.\u_datapath.u_layer3.u_bank_b.u_macro .we_in !== 1'b0) macro_writes++;

  // The capture macros of the level
  // A flat netlist keeps each macro's escaped name, so the two sets are listed in full.
  if (WIDE) begin : g_wide_writes
    initial
      if (RECORD_MACROS != 2) $fatal(1, "%0d capture macros a record, the counters list 2", RECORD_MACROS);

    always @(posedge dut.\u_capture.g_wide.g_record_macro[0].u_output.u_macro .clk)
      if (dut.\u_capture.g_wide.g_record_macro[0].u_output.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_wide.g_record_macro[0].u_output.u_macro .we_in !== 1'b0) begin
        macro_writes++;
        capture_writes++;
      end

    always @(posedge dut.\u_capture.g_wide.g_record_macro[0].u_feedback.u_macro .clk)
      if (dut.\u_capture.g_wide.g_record_macro[0].u_feedback.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_wide.g_record_macro[0].u_feedback.u_macro .we_in !== 1'b0) begin
        macro_writes++;
        capture_writes++;
      end

    always @(posedge dut.\u_capture.g_wide.g_record_macro[1].u_output.u_macro .clk)
      if (dut.\u_capture.g_wide.g_record_macro[1].u_output.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_wide.g_record_macro[1].u_output.u_macro .we_in !== 1'b0) begin
        macro_writes++;
        capture_writes++;
      end

    always @(posedge dut.\u_capture.g_wide.g_record_macro[1].u_feedback.u_macro .clk)
      if (dut.\u_capture.g_wide.g_record_macro[1].u_feedback.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_wide.g_record_macro[1].u_feedback.u_macro .we_in !== 1'b0) begin
        macro_writes++;
        capture_writes++;
      end
  end else begin : g_narrow_writes
    always @(posedge dut.\u_capture.g_macro[0].u_output.u_macro .clk)
      if (dut.\u_capture.g_macro[0].u_output.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[0].u_output.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[0].u_feedback.u_macro .clk)
      if (dut.\u_capture.g_macro[0].u_feedback.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[0].u_feedback.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[1].u_output.u_macro .clk)
      if (dut.\u_capture.g_macro[1].u_output.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[1].u_output.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[1].u_feedback.u_macro .clk)
      if (dut.\u_capture.g_macro[1].u_feedback.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[1].u_feedback.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[2].u_output.u_macro .clk)
      if (dut.\u_capture.g_macro[2].u_output.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[2].u_output.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[2].u_feedback.u_macro .clk)
      if (dut.\u_capture.g_macro[2].u_feedback.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[2].u_feedback.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[3].u_output.u_macro .clk)
      if (dut.\u_capture.g_macro[3].u_output.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[3].u_output.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[3].u_feedback.u_macro .clk)
      if (dut.\u_capture.g_macro[3].u_feedback.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[3].u_feedback.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[4].u_output.u_macro .clk)
      if (dut.\u_capture.g_macro[4].u_output.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[4].u_output.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[4].u_feedback.u_macro .clk)
      if (dut.\u_capture.g_macro[4].u_feedback.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[4].u_feedback.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[5].u_output.u_macro .clk)
      if (dut.\u_capture.g_macro[5].u_output.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[5].u_output.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[5].u_feedback.u_macro .clk)
      if (dut.\u_capture.g_macro[5].u_feedback.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[5].u_feedback.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[6].u_output.u_macro .clk)
      if (dut.\u_capture.g_macro[6].u_output.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[6].u_output.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[6].u_feedback.u_macro .clk)
      if (dut.\u_capture.g_macro[6].u_feedback.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[6].u_feedback.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[7].u_output.u_macro .clk)
      if (dut.\u_capture.g_macro[7].u_output.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[7].u_output.u_macro .we_in !== 1'b0) macro_writes++;
    always @(posedge dut.\u_capture.g_macro[7].u_feedback.u_macro .clk)
      if (dut.\u_capture.g_macro[7].u_feedback.u_macro .ce_in !== 1'b0 && dut.\u_capture.g_macro[7].u_feedback.u_macro .we_in !== 1'b0) macro_writes++;
  end

`ifdef RELEASE_1_2
  // Show each write with its address and data
  // Release 1.2's macros see every clock edge, so the report names the macro and
  // edge, and known address and data bits after a start from x come from the shift.
  `define SHOW_WRITE(MACRO, NAME) \
    always @(posedge dut.MACRO.clk) \
      if (dut.MACRO.ce_in !== 1'b0 && dut.MACRO.we_in !== 1'b0) \
        $display("  SRAM write on clk_core edge %0d after scan exit: %s word %0d, data %h, %s", core_edges, NAME, \
                 dut.MACRO.addr_in, dut.MACRO.wd_in, \
                 $isunknown({dut.MACRO.addr_in, dut.MACRO.wd_in}) ? "address or data unknown" : "address and data from the shift");

  `SHOW_WRITE(\u_datapath.u_layer1.u_bank_a.u_macro , "layer 1 bank A")
  `SHOW_WRITE(\u_datapath.u_layer1.u_bank_b.u_macro , "layer 1 bank B")
  `SHOW_WRITE(\u_datapath.u_layer2.u_bank_a.u_macro , "layer 2 bank A")
  `SHOW_WRITE(\u_datapath.u_layer2.u_bank_b.u_macro , "layer 2 bank B")
  `SHOW_WRITE(\u_datapath.u_layer3.u_bank_a.u_macro , "layer 3 bank A")
  `SHOW_WRITE(\u_datapath.u_layer3.u_bank_b.u_macro , "layer 3 bank B")
  `SHOW_WRITE(\u_capture.g_macro[0].u_output.u_macro , "capture output 0")
  `SHOW_WRITE(\u_capture.g_macro[0].u_feedback.u_macro , "capture feedback 0")
  `SHOW_WRITE(\u_capture.g_macro[1].u_output.u_macro , "capture output 1")
  `SHOW_WRITE(\u_capture.g_macro[1].u_feedback.u_macro , "capture feedback 1")
  `SHOW_WRITE(\u_capture.g_macro[2].u_output.u_macro , "capture output 2")
  `SHOW_WRITE(\u_capture.g_macro[2].u_feedback.u_macro , "capture feedback 2")
  `SHOW_WRITE(\u_capture.g_macro[3].u_output.u_macro , "capture output 3")
  `SHOW_WRITE(\u_capture.g_macro[3].u_feedback.u_macro , "capture feedback 3")
  `SHOW_WRITE(\u_capture.g_macro[4].u_output.u_macro , "capture output 4")
  `SHOW_WRITE(\u_capture.g_macro[4].u_feedback.u_macro , "capture feedback 4")
  `SHOW_WRITE(\u_capture.g_macro[5].u_output.u_macro , "capture output 5")
  `SHOW_WRITE(\u_capture.g_macro[5].u_feedback.u_macro , "capture feedback 5")
  `SHOW_WRITE(\u_capture.g_macro[6].u_output.u_macro , "capture output 6")
  `SHOW_WRITE(\u_capture.g_macro[6].u_feedback.u_macro , "capture feedback 6")
  `SHOW_WRITE(\u_capture.g_macro[7].u_output.u_macro , "capture output 7")
  `SHOW_WRITE(\u_capture.g_macro[7].u_feedback.u_macro , "capture feedback 7")
`endif

  // Stop a run that hangs
  initial begin
    #(200us);
    $fatal(1, "time-out at %0.3f ns", $realtime);
  end

  initial begin
    int reset_flops;
    int output_errors;
    int flop_errors;
    int checked_cycles;

    $display("scan exit: shift, leave scan and run without a port reset");
    read_map();
    check_gated_flops();
    plan_load();

    // Shift with the functional clocks stopped
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    shift();
    check_load();

    // Leave scan shift, scan_en first, then start the functional clocks
    #(SCAN_PERIOD);
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    scan_mode = 1'b0;
    #(SCAN_PERIOD);
    $display("scan exit at %0.3f ns: starting clk_core and hclk with rst_core_n and hresetn high", $realtime);
    clocks_on = 1'b1;

    // Wait for the core's release
    repeat (RELEASE_LIMIT + 8) @(negedge clk_core);
    record(core_releases == 1, $sformatf("rst_core released once (%0d times)", core_releases));
    record(release_edge >= 1 && release_edge <= RELEASE_LIMIT,
           $sformatf("core released on clk_core edge %0d, at most %0d", release_edge, RELEASE_LIMIT));
    $display("core released on clk_core edge %0d after the clocks started, at %0.3f ns", release_edge, release_time);

    // Check the outputs and reset groups on every cycle from the release on
    bus_running = 1'b1;
    reset_flops = 0;
    output_errors = 0;
    flop_errors = 0;
    checked_cycles = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      reset_flops += group_reset[flop_group[flop]];
    end
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(sample);
      checked_cycles++;
      output_errors += (sample.tx_out_valid !== 1'b0 || sample.tx_out_data !== 32'd0);
      record(sample.tx_out_valid === 1'b0 && sample.tx_out_data === 32'd0,
             $sformatf("cycle %0d: tx_out_valid %b, tx_out_data %h", cycle, sample.tx_out_valid, sample.tx_out_data));
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (group_reset[flop_group[flop]]) begin
          flop_errors += (sample.flop_value[flop] !== flop_reset_value[flop]);
          record(sample.flop_value[flop] === flop_reset_value[flop],
                 $sformatf("cycle %0d: %s (%s) is %b, not %b", cycle, flop_names[flop], group_names[flop_group[flop]],
                           sample.flop_value[flop], flop_reset_value[flop]));
        end
      end
      if (cycle % 1000 == 0) begin
        $display("functional pass: cycle %0d, %0d passed, %0d failed", cycle, passed, failed);
      end
    end
    bus_running = 1'b0;
    wait (bus_idle);

    // Summarize the pass
    $display("functional pass of %0d clk_core cycles after the release:", checked_cycles);
    $display("  tx_out_valid low and tx_out_data zero: %0d of %0d cycles failed", output_errors, checked_cycles);
    $display("  %0d reset flops at their reset values: %0d failed flop checks", reset_flops, flop_errors);
    $display("  clk_div4_out: %0d rises, %0d off a clk_core edge, %0d after the release, %0d periods not 4 cycles",
             div4_rises, div4_off_edge, div4_rises_after, div4_period_errors);
    $display("  phase 0 after %0d of %0d clk_div4_out rises", div4_rises_after - phase_errors, div4_rises_after);
    $display("  bus: %0d rounds of STATUS, CAPTURE and INFO, %0d other reads", status_reads, other_reads);
    record(checked_cycles == RUN_CYCLES, "every cycle checked");
    record(reset_flops > 0, "reset flops listed");
    record(div4_off_edge == 0, "every clk_div4_out rise on a clk_core rise");
    record(div4_period_errors == 0, "clk_div4_out period 4 clk_core cycles after the release");
    record(div4_rises_after >= RUN_CYCLES / 4 - 2, "clk_div4_out runs");
    record(phase_errors == 0, "phase 0 after every clk_div4_out rise");
    record(status_reads >= 10, $sformatf("STATUS read %0d times", status_reads));
    $display("  SRAM writes from the shift on: %0d", macro_writes);
    if (WIDE) begin
      $display("  writes to the %0d capture macros of %0d pairs to a word: %0d", 2 * RECORD_MACROS, PAIRS_PER_WORD,
               capture_writes);
    end
    record(macro_writes == 0, $sformatf("%0d SRAM writes from the shift on, where the run makes none", macro_writes));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan exit check failed");
    end
    $finish;
  end

endmodule
