// Four-state reset check

// Level under test: dpd, the derivative with +define+DPD_TOP=dpd_h3 +define+DPD_HIDDEN=3,
// or the grade with +define+DPD_TOP=dpd_491 +define+DPD_PIPELINE=1
`ifndef DPD_TOP
`define DPD_TOP dpd
`endif
`ifndef DPD_HIDDEN
`define DPD_HIDDEN 6
`endif
`ifndef DPD_PIPELINE
`define DPD_PIPELINE 0
`endif
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.678168;
  localparam real HCLK_PERIOD = 2.5;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  RELEASE_CYCLES = 12;
  localparam int  HCLK_RESET_CYCLES = 2;
  localparam int  SHIFT_CYCLES = 1024;
  localparam int  CHECK_CYCLES = 2000;
  localparam int  REPORT_EVERY = 500;
  localparam int  SHOW_FAILURES = 20;
  localparam int  OUTPUTS = 6;
  localparam int  READS = 9;
  localparam int  BUS_WAIT_LIMIT = 400;

  // INFO value of the level
  localparam logic [31:0] INFO_VALUE = {8'd0, 8'(`DPD_PIPELINE), 8'd2, 8'(`DPD_HIDDEN)};

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic        tx_in_valid;
  logic [31:0] tx_in_data;
  logic        fb_in_valid;
  logic [31:0] fb_in_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hready;
  wire         clk_div4_out;
  wire         tx_out_valid;
  wire  [31:0] tx_out_data;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [15:0] scan_out;

  // Every flop and SRAM word starts unknown, as the simulator's four-state
  // default leaves them. No initial value is forced anywhere.
  `DPD_TOP dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_div4_out  (clk_div4_out),
    .tx_in_valid   (tx_in_valid),
    .tx_in_data    (tx_in_data),
    .fb_in_valid   (fb_in_valid),
    .fb_in_data    (fb_in_data),
    .tx_out_valid  (tx_out_valid),
    .tx_out_data   (tx_out_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hready    (ahb_hready),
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

  // Register groups, with RTL names or the netlist's flops
  // The include is written at run time, so that a netlist is read by its own
  // instance names. A netlist flop is read at QN and inverted.
  `include "register_groups.svh"

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // Close the bus around the only slave
  // An unknown ahb_hreadyout is taken as ready, so that the slave's inputs stay known
  // and an unknown output is caught by the checks rather than fed back.
  assign ahb_hready = (ahb_hreadyout !== 1'b0);

  // Drive the streams from an xorshift sequence
  logic [31:0] stream_state = 32'h1234_5678;

  assign tx_in_valid = stream_state[0];
  assign tx_in_data = stream_state;
  assign fb_in_valid = stream_state[1];
  assign fb_in_data = ~stream_state;

  always @(negedge clk_core) begin
    stream_state = stream_state ^ (stream_state << 13);
    stream_state = stream_state ^ (stream_state >> 17);
    stream_state = stream_state ^ (stream_state << 5);
  end

  // Sample the outputs at the end of the time step before each falling clk_core edge
  clocking sample @(negedge clk_core);
    input #1step tx_out_valid, tx_out_data, ahb_hreadyout, ahb_hresp, clk_div4_out, scan_out, flop_value;
  endclocking

  // Sample the bus just before each rising hclk edge
  clocking bus @(posedge hclk);
    input #1step ahb_hreadyout, ahb_hrdata, ahb_hresp;
  endclocking

  int passed = 0;
  int failed = 0;
  int failed_by_output [OUTPUTS];
  int high_by_output [OUTPUTS];
  int failed_by_group [GROUPS];
  string output_names [OUTPUTS] = '{"tx_out_valid", "tx_out_data", "ahb_hreadyout", "ahb_hresp",
                                    "clk_div4_out", "scan_out"};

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

  task automatic check(input int index, input int cycle, input bit ok, input bit high, input string seen);
    if (ok) begin
      high_by_output[index] += high;
    end else begin
      failed_by_output[index]++;
    end
    record(ok, $sformatf("cycle %0d: %s is %s", cycle, output_names[index], seen));
  endtask

  int reset_flops = 0;

  // Check that every reset gate is open on each functional edge that its reset asserts
  // An unknown gated clock edge still runs an RTL process, which then takes the
  // reset branch, so the flops alone cannot show a closed gate on the RTL.
  int reset_edges [RESET_GATES];
  int closed_edges [RESET_GATES];

  for (genvar gate = 0; gate < RESET_GATES; gate++) begin : g_reset_gate
    clocking edge_sample @(posedge reset_gate_clock[gate]);
      input #1step reset_gate_open, reset_gate_reset;
    endclocking

    always @(edge_sample) begin
      if (edge_sample.reset_gate_reset[gate] === 1'b1 && scan_en === 1'b0) begin
        reset_edges[gate]++;
        if (edge_sample.reset_gate_open[gate] !== 1'b1) begin
          closed_edges[gate]++;
          if (closed_edges[gate] <= SHOW_FAILURES) begin
            $display("  FAIL %0.3f ns: %s is %s on an edge with its reset asserted", $realtime,
                     reset_gate_names[gate], edge_sample.reset_gate_open[gate] === 1'b0 ? "closed" : "unknown");
          end
        end
      end
    end
  end

  task automatic check_reset_gates(input string pass);
    for (int gate = 0; gate < RESET_GATES; gate++) begin
      $display("  %s: %0d edges with its reset asserted, %0d with the gate not open", reset_gate_names[gate],
               reset_edges[gate], closed_edges[gate]);
      record(reset_edges[gate] > 0, $sformatf("%s: %s saw its reset", pass, reset_gate_names[gate]));
      record(closed_edges[gate] == 0, $sformatf("%s: %s open in reset", pass, reset_gate_names[gate]));
      reset_edges[gate] = 0;
      closed_edges[gate] = 0;
    end
  endtask

  // Registers read over the bus
  // INFO, STATUS and CAPTURE have a defined value from reset on. COMMAND,
  // SWAP_SLOT, CAPTURE_SLOT, the line buffer and the capture windows may
  // read unknown data until written, but every read must end with a known
  // response.
  typedef struct {
    logic [15:0] address;
    string       name;
    bit          error;
    bit          defined;
    logic [31:0] value;
  } read_t;

  read_t reads [READS] = '{
    '{16'h0000, "INFO", 1'b0, 1'b1, INFO_VALUE},
    '{16'h0004, "STATUS", 1'b0, 1'b1, 32'h0000_0000},
    '{16'h000C, "CAPTURE", 1'b0, 1'b1, 32'h0000_0000},
    '{16'h0008, "COMMAND", 1'b0, 1'b0, 32'h0},
    '{16'h0010, "SWAP_SLOT", 1'b0, 1'b0, 32'h0},
    '{16'h0014, "CAPTURE_SLOT", 1'b0, 1'b0, 32'h0},
    '{16'h0020, "LINE0", 1'b0, 1'b0, 32'h0},
    '{16'h0040, "unlisted address", 1'b1, 1'b0, 32'h0},
    '{16'h4000, "output capture window", 1'b0, 1'b0, 32'h0}
  };

  int reads_done [READS];
  int reads_unknown [READS];

  // Read one word over the bus
  // The transfer ends on the first rising edge that samples ahb_hreadyout high
  // after the address phase, and the data and response are taken there.
  task automatic bus_read(input int index);
    logic [31:0] data;
    logic        response;
    int          waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = reads[index].address;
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
    record(waited < BUS_WAIT_LIMIT, $sformatf("read of %s ends", reads[index].name));
    record(response === reads[index].error,
           $sformatf("read of %s ends with response %b, not %b", reads[index].name, response, reads[index].error));
    if (reads[index].defined) begin
      record(data === reads[index].value,
             $sformatf("read of %s returns %h, not %h", reads[index].name, data, reads[index].value));
    end
    reads_done[index]++;
    reads_unknown[index] += $isunknown(data);
  endtask

  // Keep the bus busy while the checks run
  bit bus_running = 1'b0;
  bit bus_idle = 1'b1;

  initial begin
    forever begin
      wait (bus_running);
      bus_idle = 1'b0;
      for (int index = 0; index < READS && bus_running; index++) begin
        bus_read(index);
      end
      bus_idle = 1'b1;
      @(negedge hclk);
    end
  end

  // Check the outputs and the reset groups on every clk_core cycle
  task automatic check_window(input string pass);
    int passed_before;
    int failed_before;
    int unknown_by_group [GROUPS];
    int flops_by_group [GROUPS];

    $display("%s: checking %0d outputs and %0d reset flops on each of %0d clk_core cycles", pass, OUTPUTS,
             reset_flops, CHECK_CYCLES);
    passed_before = passed;
    failed_before = failed;
    for (int index = 0; index < OUTPUTS; index++) begin
      failed_by_output[index] = 0;
      high_by_output[index] = 0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      failed_by_group[group] = 0;
    end
    for (int index = 0; index < READS; index++) begin
      reads_done[index] = 0;
      reads_unknown[index] = 0;
    end

    bus_running = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(sample);
      check(0, cycle, !$isunknown(sample.tx_out_valid), sample.tx_out_valid === 1'b1,
            $sformatf("%b", sample.tx_out_valid));
      check(1, cycle, sample.tx_out_data === 32'd0, 1'b0, $sformatf("%h, not 0", sample.tx_out_data));
      check(2, cycle, !$isunknown(sample.ahb_hreadyout), sample.ahb_hreadyout === 1'b1,
            $sformatf("%b", sample.ahb_hreadyout));
      check(3, cycle, !$isunknown(sample.ahb_hresp), sample.ahb_hresp === 1'b1, $sformatf("%b", sample.ahb_hresp));
      check(4, cycle, !$isunknown(sample.clk_div4_out), sample.clk_div4_out === 1'b1,
            $sformatf("%b", sample.clk_div4_out));
      check(5, cycle, sample.scan_out === 16'd0, 1'b0, $sformatf("%h, not 0", sample.scan_out));
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (group_reset[flop_group[flop]]) begin
          if (sample.flop_value[flop] !== flop_reset_value[flop]) begin
            failed_by_group[flop_group[flop]]++;
          end
          record(sample.flop_value[flop] === flop_reset_value[flop],
                 $sformatf("cycle %0d: %s (%s) is %b, not %b", cycle, flop_names[flop], group_names[flop_group[flop]],
                           sample.flop_value[flop], flop_reset_value[flop]));
        end
      end
      if (cycle % REPORT_EVERY == 0) begin
        $display("%s: cycle %0d, %0d passed, %0d failed", pass, cycle, passed - passed_before, failed - failed_before);
      end
    end
    bus_running = 1'b0;
    wait (bus_idle);

    // Count the unknown flops of every group
    for (int flop = 0; flop < FLOPS; flop++) begin
      flops_by_group[flop_group[flop]]++;
      unknown_by_group[flop_group[flop]] += $isunknown(sample.flop_value[flop]);
    end

    // Summarize by output, gate, group and register
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("  %s: %0d of %0d cycles failed, high in %0d", output_names[index], failed_by_output[index],
               CHECK_CYCLES, high_by_output[index]);
    end
    check_reset_gates(pass);
    for (int group = 0; group < GROUPS; group++) begin
      if (group_reset[group]) begin
        $display("  %s: %0d flops, %0d failed flop checks", group_names[group], flops_by_group[group],
                 failed_by_group[group]);
      end else begin
        $display("  %s: %0d of %0d flops unknown, allowed (%s)", group_names[group], unknown_by_group[group],
                 flops_by_group[group], group_reasons[group]);
      end
    end
    for (int index = 0; index < READS; index++) begin
      $display("  %s: %0d reads, %0d with unknown data%s", reads[index].name, reads_done[index],
               reads_unknown[index], reads[index].defined ? "" : ", allowed");
      record(reads_done[index] >= 2, $sformatf("%s read %0d times", reads[index].name, reads_done[index]));
    end
    $display("%s: %0d passed, %0d failed", pass, passed - passed_before, failed - failed_before);
  endtask

  // Shift unknown values into every chain
  // On a netlist this leaves every chained flop unknown, as at power-on. The
  // RTL has no chains, and its flops only see the held resets.
  task automatic scan_shift();
    int unknown;
    @(negedge hclk);
    @(negedge clk_core);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    $display("scan shift: %0d scan_clk cycles with unknown scan_in at %0.3f ns", SHIFT_CYCLES, $realtime);
    repeat (SHIFT_CYCLES) begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end
    unknown = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      unknown += $isunknown(flop_value[flop]);
    end
    if (SCAN_FLOPS) begin
      record(unknown == FLOPS, $sformatf("the shift left %0d of %0d listed flops unknown", unknown, FLOPS));
    end
    $display("scan shift: %0d of %0d listed flops unknown", unknown, FLOPS);

    // Leave scan shift with the clocks low, scan_en first
    @(negedge hclk);
    @(negedge clk_core);
    scan_en = 1'b0;
    scan_in = 16'd0;
    @(negedge hclk);
    @(negedge clk_core);
    scan_mode = 1'b0;
    $display("scan_mode released at %0.3f ns, with rst_core_n and hresetn high", $realtime);
  endtask

  // Stop a run that hangs
  initial begin
    #(100us);
    $fatal(1, "time-out at %0.3f ns", $realtime);
  end

  initial begin
    $display("four-state reset check: flops and SRAMs start unknown");

    // Count the flops of the groups that a reset or clear sets
    for (int flop = 0; flop < FLOPS; flop++) begin
      reset_flops += group_reset[flop_group[flop]];
    end
    $display("%0d listed flops in %0d groups, %0d of them reset or cleared, and %0d reset gates", FLOPS, GROUPS,
             reset_flops, RESET_GATES);
    if (reset_flops == 0 || RESET_GATES == 0) begin
      $fatal(1, "no reset flops or reset gates listed");
    end

    // Assert both resets from the start, then release them
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        $display("rst_core_n released at %0.3f ns after %0d clk_core cycles", $realtime, CORE_RESET_CYCLES);
      end
      begin
        repeat (HCLK_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
        $display("hresetn released at %0.3f ns after %0d hclk cycles", $realtime, HCLK_RESET_CYCLES);
      end
    join

    // Wait for the core's own release
    // The core leaves reset at most 12 clk_core cycles after rst_core_n rises,
    // and a netlist that starts unknown has no known divider phase before then.
    repeat (RELEASE_CYCLES) @(negedge clk_core);
    check_window("after port reset");

    // Shift and leave scan without a port reset
    // scan_mode holds both internal resets and releases them through their
    // synchronizers, so the core leaves reset as after rst_core_n.
    scan_shift();
    repeat (RELEASE_CYCLES) @(negedge clk_core);
    check_window("after scan exit");

    if (passed + failed < 2 * (OUTPUTS + reset_flops) * CHECK_CYCLES) begin
      failed++;
      $display("  FAIL only %0d checks ran", passed + failed - 1);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
