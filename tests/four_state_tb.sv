// Four-state reset check
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.678168;
  localparam real HCLK_PERIOD = 2.5;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  RELEASE_CYCLES = 12;
  localparam int  HCLK_RESET_CYCLES = 2;
  localparam int  CHECK_CYCLES = 2000;
  localparam int  REPORT_EVERY = 250;
  localparam int  SHOW_FAILURES = 20;
  localparam int  OUTPUTS = 6;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn = 1'b0;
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
  dpd dut (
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
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

`ifdef TRIGGER_FLOPS
  // Release 1.2's TRIGGER register and its two synchronizer stages
  // They are read at the QN pins of their spare flops, which release 1.1's netlist
  // also has but never clocks. The bench writes no register, so TRIGGER stays clear
  // and every QN must be 1.
  localparam int FLOPS = 3;

  wire [FLOPS-1:0] flop_qn = {dut.spare_capture_02_flop_1.QN, dut.spare_capture_02_flop_0.QN,
                              dut.spare_control_02_flop_0.QN};
  string flop_names [FLOPS] = '{"TRIGGER (spare_control_02_flop_0)", "trigger first stage (spare_capture_02_flop_0)",
                                "trigger second stage (spare_capture_02_flop_1)"};
  int failed_by_flop [FLOPS];

  // Report when each flop first turns known
  for (genvar index = 0; index < FLOPS; index++) begin : g_flop_known
    initial begin
      wait (!$isunknown(flop_qn[index]));
      $display("%s: QN known (%b) at %0.3f ns", flop_names[index], flop_qn[index], $realtime);
    end
  end
`else
  localparam int FLOPS = 0;
`endif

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
    input #1step tx_out_valid, tx_out_data, ahb_hreadyout, ahb_hresp, clk_div4_out, scan_out;
`ifdef TRIGGER_FLOPS
    input #1step flop_qn;
`endif
  endclocking

  int passed = 0;
  int failed = 0;
  int failed_by_output [OUTPUTS];
  int high_by_output [OUTPUTS];
  string output_names [OUTPUTS] = '{"tx_out_valid", "tx_out_data", "ahb_hreadyout", "ahb_hresp",
                                    "clk_div4_out", "scan_out"};

  task automatic check(input int index, input int cycle, input bit ok, input bit high, input string seen);
    if (ok) begin
      passed++;
      high_by_output[index] += high;
    end else begin
      failed++;
      failed_by_output[index]++;
      if (failed <= SHOW_FAILURES) begin
        $display("  FAIL cycle %0d (%0.3f ns): %s is %s", cycle, $realtime, output_names[index], seen);
      end
    end
  endtask

`ifdef TRIGGER_FLOPS
  task automatic check_flop(input int index, input int cycle, input logic qn);
    if (qn === 1'b1) begin
      passed++;
    end else begin
      failed++;
      failed_by_flop[index]++;
      if (failed <= SHOW_FAILURES) begin
        $display("  FAIL cycle %0d (%0.3f ns): %s QN is %b, not 1", cycle, $realtime, flop_names[index], qn);
      end
    end
  endtask
`endif

  // Read one word over the bus
  int bus_reads = 0;

  task automatic bus_read(input logic [15:0] address);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    bus_reads++;
  endtask

  // Keep the bus busy while the checks run
  // STATUS answers OKAY, an unlisted address ERROR, and a capture window read
  // crosses into clk_div4 and back with wait states.
  bit bus_running = 1'b0;

  initial begin
    wait (bus_running);
    while (bus_running) begin
      bus_read(16'h0004);
      bus_read(16'h0040);
      bus_read(16'h4000);
    end
  end

  // Stop a run that hangs
  initial begin
    #(50us);
    $fatal(1, "time-out at %0.3f ns", $realtime);
  end

  initial begin
    $display("four-state reset check: flops and SRAMs start unknown");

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

    // Check every clk_core cycle from there on
    $display("checking %0d outputs on each of %0d clk_core cycles from %0d cycles after the release",
             OUTPUTS, CHECK_CYCLES, RELEASE_CYCLES);
    if (FLOPS > 0) begin
      $display("checking %0d trigger flops on the same cycles", FLOPS);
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
`ifdef TRIGGER_FLOPS
      for (int index = 0; index < FLOPS; index++) begin
        check_flop(index, cycle, sample.flop_qn[index]);
      end
`endif
      if (cycle % REPORT_EVERY == 0) begin
        $display("cycle %0d: %0d passed, %0d failed", cycle, passed, failed);
      end
    end
    bus_running = 1'b0;

    // Summarize by output
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("  %s: %0d of %0d cycles failed, high in %0d", output_names[index], failed_by_output[index],
               CHECK_CYCLES, high_by_output[index]);
    end
`ifdef TRIGGER_FLOPS
    for (int index = 0; index < FLOPS; index++) begin
      $display("  %s: %0d of %0d cycles failed", flop_names[index], failed_by_flop[index], CHECK_CYCLES);
    end
`endif
    $display("  %0d bus reads completed", bus_reads);
    if (passed + failed != (OUTPUTS + FLOPS) * CHECK_CYCLES) begin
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
