// Divider phase and core reset release

// Level under test: dpd, or the derivative with +define+DPD_TOP=dpd_h3 +define+DPD_HIDDEN=3
`ifndef DPD_TOP
`define DPD_TOP dpd
`endif
`ifndef DPD_HIDDEN
`define DPD_HIDDEN 6
`endif
`timescale 1ns/1ps

module divider_phase_tb;

  localparam real CORE_PERIOD = 0.678168;
  localparam real HCLK_PERIOD = 2.5;
  localparam real SCAN_PERIOD = 10.0;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;
  logic        clk_div4_out;
  logic        tx_out_valid;
  logic [31:0] tx_out_data;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  int passed = 0;
  int failed = 0;

  `DPD_TOP dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_div4_out  (clk_div4_out),
    .tx_in_valid   (1'b0),
    .tx_in_data    (32'd0),
    .fb_in_valid   (1'b0),
    .fb_in_data    (32'd0),
    .tx_out_valid  (tx_out_valid),
    .tx_out_data   (tx_out_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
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

  // Clocks and resets of the divider
  // A netlist is read through the probes that tests/register_groups.py writes.
  // Synthesis drops the rst_div2 flop, which drives nothing, so rst_div4
  // stands in for it there.
`ifdef NETLIST
  `include "register_groups.svh"

  wire       core_tree = probe_clk_core_tree;
  wire       div2_clock = probe_clk_div2;
  wire       div4_clock = probe_clk_div4;
  wire [1:0] phase_now = {probe_phase_1, probe_phase_0};
  wire       core_reset = probe_rst_core;
  wire       div2_reset = PROBE_RST_DIV2 ? probe_rst_div2 : probe_rst_div4;
  wire       div4_reset = probe_rst_div4;
  wire       reset_request = probe_core_reset_request;
  wire       resets_held = probe_core_reset_request & probe_hclk_scan_reset;

  initial begin
    if (!PROBE_RST_DIV2) begin
      $display("divider phase: the netlist has no rst_div2 flop, rst_div4 stands in for it");
    end
  end
`else
  wire       core_tree = dut.clk_core_tree;
  wire       div2_clock = dut.clk_div2;
  wire       div4_clock = dut.clk_div4;
  wire [1:0] phase_now = dut.phase;
  wire       core_reset = dut.rst_core;
  wire       div2_reset = dut.rst_div2;
  wire       div4_reset = dut.rst_div4;
  wire       reset_request = dut.u_clock_reset.core_reset_request;
  wire       resets_held = dut.rst_core & dut.rst_hclk;
`endif

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // Scan clock runs only when asked
  logic scan_clock_on = 1'b0;

  always begin
    #(SCAN_PERIOD / 2.0);
    if (scan_clock_on) begin
      scan_clk = ~scan_clk;
    end else begin
      scan_clk = 1'b0;
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // Record clock edges
  realtime core_rise_time = -1.0;
  realtime div2_rise_time = -1.0;
  realtime div4_rise_time = -1.0;
  longint  core_edges = 0;
  longint  div4_edges = 0;

  always @(posedge core_tree) begin
    core_rise_time = $realtime;
    core_edges++;
  end

  always @(posedge div2_clock) begin
    div2_rise_time = $realtime;
  end

  always @(posedge div4_clock) begin
    div4_rise_time = $realtime;
    div4_edges++;
  end

  // Check every cycle in functional mode
  // A divided edge must sit on the last clk_core edge, clk_div4 only where
  // the counter has just wrapped to 0, and clk_div2 where it is 0 or 2.
  bit      watching = 1'b0;
  longint  cycle_errors = 0;
  longint  cycles_watched = 0;

  logic [1:0] phase_before = 2'd0;
  longint     phase_loads = 0;

  always @(negedge core_tree) begin
    if (watching) begin
      bit div2_now;
      bit div4_now;
      div2_now = (div2_rise_time == core_rise_time);
      div4_now = (div4_rise_time == core_rise_time);
      cycles_watched++;
      // Skip the edge on which the counter loads phase 0 at the end of a
      // reset request, since the gates still followed the old count
      if (phase_now == 2'd0 && phase_before != 2'd3) begin
        phase_loads++;
        if (core_reset !== 1'b1) begin
          cycle_errors++;
          $display("FAIL %0t ps: phase loaded outside a core reset", $time);
        end
      end else begin
        if (div4_now != (phase_now == 2'd0)) begin
          cycle_errors++;
          $display("FAIL %0t ps: clk_div4 edge %0b in phase %0d", $time, div4_now, phase_now);
        end
        if (div2_now != (phase_now[0] == 1'b0)) begin
          cycle_errors++;
          $display("FAIL %0t ps: clk_div2 edge %0b in phase %0d", $time, div2_now, phase_now);
        end
      end
      if ((div4_rise_time > div2_rise_time) || (div2_rise_time > core_rise_time)) begin
        cycle_errors++;
        $display("FAIL %0t ps: divided edge off a clk_core edge", $time);
      end
    end
    phase_before = phase_now;
  end

  // Record reset edges
  realtime core_release = -1.0;
  realtime div2_release = -1.0;
  realtime div4_release = -1.0;
  realtime div4_assert = -1.0;

  longint  core_release_edge = 0;

  always @(negedge core_reset) begin
    core_release = $realtime;
    core_release_edge = core_edges;
  end

  always @(negedge div2_reset) begin
    div2_release = $realtime;
  end

  always @(negedge div4_reset) begin
    div4_release = $realtime;
  end

  always @(posedge div4_reset) begin
    div4_assert = $realtime;
  end

  task automatic clear_release();
    core_release = -1.0;
    div2_release = -1.0;
    div4_release = -1.0;
    if (div4_reset === 1'b1) begin
      div4_assert = $realtime;
    end else begin
      div4_assert = -1.0;
    end
  endtask

  // Wait for the release and check it
  // A request shorter than a slot can take up to 10 edges, because the
  // clk_div4 flops must first see rst_div4 on one edge, so the limit of 8
  // is checked only where asked.
  task automatic check_release(input string name, input longint start_edge, input bit timed);
    longint waited;
    waited = 0;
    while ((reset_request !== 1'b0) || (core_reset !== 1'b0)
           || (div2_reset !== 1'b0) || (div4_reset !== 1'b0)) begin
      @(negedge clk_core);
      waited++;
      if (waited > 64) begin
        break;
      end
    end
    check(waited <= 64, {name, ": all three resets released"});
    check(div4_assert >= 0.0, {name, ": rst_div4 was asserted before the release"});
    check((core_release == div2_release) && (core_release == div4_release),
          {name, ": rst_core, rst_div2 and rst_div4 released on one edge"});
    check(core_release == div4_rise_time, {name, ": release on a clk_div4 edge"});
    check(phase_now == 2'd0, {name, ": release on a phase-0 edge"});
    $display("%s: released on clk_core edge %0d after the reset was removed", name,
             core_release_edge - start_edge);
    if (timed) begin
      check(core_release_edge - start_edge <= 12, {name, ": release within 12 clk_core cycles"});
    end
  endtask

  // Watch the dividers for a while
  task automatic run_checked(input string name, input int cycles);
    longint errors_before;
    longint div4_before;
    errors_before = cycle_errors;
    div4_before = div4_edges;
    repeat (cycles) @(posedge clk_core);
    check(cycle_errors == errors_before, {name, ": divided edges follow the phase"});
    check(div4_edges - div4_before >= longint'(cycles / 4 - 1), {name, ": clk_div4 keeps running"});
  endtask

  // Check the phase load and the release edge of every reset request
  // The counter loads phase 0 on the clk_core edge after the synchronized request falls,
  // and the core leaves reset on the second phase-0 edge after that load, 9 edges after
  // the fall. A release that a force made, with the request still high, is not judged.
  longint request_fall_edge = -1;
  int     loads_checked = 0;

  always @(posedge reset_request) begin
    request_fall_edge = -1;
  end

  always @(negedge reset_request) begin
    request_fall_edge = core_edges;
    @(posedge core_tree);
    #0.01;
    loads_checked++;
    check(phase_now == 2'd0, $sformatf("phase 0 loaded on the edge after the reset request falls (phase %0d)",
                                       phase_now));
  end

  always @(negedge core_reset) begin
    if (request_fall_edge >= 0) begin
      check(core_edges - request_fall_edge == 9,
            $sformatf("release %0d clk_core edges after the reset request falls, expected 9",
                      core_edges - request_fall_edge));
      request_fall_edge = -1;
    end
  end

  always @(negedge scan_mode) begin
    check(reset_request === 1'b1, "core reset request held until scan_mode falls");
  end

  // Core reset pulse
  task automatic port_reset(input string name, input real offset, input int low_cycles);
    longint start_edge;
    longint div4_at_fall;
    #(offset);
    clear_release();
    rst_core_n = 1'b0;
    div4_at_fall = div4_edges;
    repeat (low_cycles) @(posedge clk_core);
    #(offset);
    if (low_cycles > 8) begin
      check(div4_reset === 1'b1, {name, ": rst_div4 asserted in reset"});
      check(div4_assert >= 0.0 && div4_edges - div4_at_fall >= 2, {name, ": dividers run in reset"});
    end
    rst_core_n = 1'b1;
    start_edge = core_edges;
    check_release(name, start_edge, low_cycles >= 4);
    run_checked(name, 200);
  endtask

  // Scan shift, leaving the counter at a chosen value
  logic [1:0] forced_phase;

  task automatic scan_exit(input string name, input logic [1:0] counter, input bit clear_resets);
    longint start_edge;
    watching = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clock_on = 1'b1;
`ifdef NETLIST
    // Shift the counter value in, and cleared resets if asked, on the last edge
    // A scan flop holds its SI after a shift edge, and a released net returns
    // to its driver, so the value cannot be forced after the shift.
    repeat (5) @(posedge scan_clk);
    forced_phase = counter;
    force `SCAN_IN_PHASE_0 = forced_phase[0];
    force `SCAN_IN_PHASE_1 = forced_phase[1];
    if (clear_resets) begin
      force `SCAN_IN_RST_CORE = 1'b0;
      force `SCAN_IN_RST_DIV4 = 1'b0;
    end
    @(posedge scan_clk);
    #0.01;
    release `SCAN_IN_PHASE_0;
    release `SCAN_IN_PHASE_1;
    release `SCAN_IN_RST_CORE;
    release `SCAN_IN_RST_DIV4;
    check(resets_held === 1'b1, {name, ": resets held in scan shift"});
    check(phase_now === counter, $sformatf("%s: counter shifted to %0d", name, counter));
    @(negedge scan_clk);
    clear_release();
    scan_clock_on = 1'b0;
    @(negedge clk_core);
`else
    repeat (6) @(posedge scan_clk);
    check(resets_held === 1'b1, {name, ": resets held in scan shift"});
    @(negedge scan_clk);
    clear_release();
    scan_clock_on = 1'b0;
    @(negedge clk_core);
    forced_phase = counter;
    force dut.u_clock_reset.phase = forced_phase;
    if (clear_resets) begin
      force dut.u_clock_reset.rst_core = 1'b0;
      force dut.u_clock_reset.rst_div2 = 1'b0;
      force dut.u_clock_reset.rst_div4 = 1'b0;
    end
    #0.01;
    release dut.u_clock_reset.phase;
    release dut.u_clock_reset.rst_core;
    release dut.u_clock_reset.rst_div2;
    release dut.u_clock_reset.rst_div4;
`endif
    scan_en = 1'b0;
    scan_mode = 1'b0;
    watching = 1'b1;
    start_edge = core_edges;
    check_release(name, start_edge, ~clear_resets);
    run_checked(name, 200);
  endtask

  initial begin
    $display("divider phase: start");

    // Power-on reset
    repeat (20) @(posedge clk_core);
    hresetn = 1'b1;
    #0.21;
    watching = 1'b1;
    rst_core_n = 1'b1;
    check_release("power-on reset", core_edges, 1'b1);
    run_checked("power-on reset", 200);
    $display("divider phase: power-on reset done");

    // Port resets at several offsets and lengths
    port_reset("port reset long", 0.05, 40);
    port_reset("port reset offset", 0.31, 23);
    port_reset("port reset short", 0.12, 1);
    port_reset("port reset two cycles", 0.45, 2);
    $display("divider phase: port resets done");

    // Scan exits with the counter at each value
    for (int value = 0; value < 4; value++) begin
      scan_exit($sformatf("scan exit counter %0d", value), 2'(value), 1'b0);
      scan_exit($sformatf("scan exit counter %0d, resets cleared", value), 2'(value), 1'b1);
    end
    $display("divider phase: scan exits done");

    check(cycles_watched > 2500, "enough cycles watched");
    check(loads_checked == 13, $sformatf("phase load checked after every reset (%0d of 13)", loads_checked));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "divider phase check failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "divider phase watchdog");
  end

endmodule
