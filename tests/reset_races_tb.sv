// Reset and handshake races

// Level under test: dpd, or +define+DPD_TOP=dpd_h3, dpd_m10, or dpd_491 with +define+DPD_PIPELINE=1
`ifndef DPD_TOP
`define DPD_TOP dpd
`endif
`ifndef DPD_PIPELINE
`define DPD_PIPELINE 0
`endif
`timescale 1ns/1ps

module reset_races_tb;

  // Register map
  localparam logic [15:0] STATUS_ADDRESS    = 16'h0004;
  localparam logic [15:0] COMMAND_ADDRESS   = 16'h0008;
  localparam logic [15:0] CAPTURE_ADDRESS   = 16'h000C;
  localparam logic [15:0] SWAP_SLOT_ADDRESS = 16'h0010;
  localparam logic [15:0] LINE_ADDRESS      = 16'h0020;

  // STATUS fields
  localparam int BUSY            = 0;
  localparam int CORE_RESET      = 1;
  localparam int ACTIVE_VALID    = 2;
  localparam int ACTIVE_BANK     = 3;
  localparam int CAPTURE_ARMED   = 8;
  localparam int CAPTURE_RUNNING = 9;
  localparam int CAPTURE_DONE    = 10;

  // Command fields
  localparam logic [1:0] OP_WRITE_LINE = 2'd1;
  localparam logic [1:0] OP_READ_LINE  = 2'd2;
  localparam logic [1:0] OP_ACTIVATE   = 2'd3;

  // Level
  localparam int  PIPELINE = `DPD_PIPELINE;
  localparam int  LATENCY = 8 + 2 * PIPELINE;
  localparam real CORE_PERIOD = PIPELINE != 0 ? 0.508626 : 0.678168;

  // Bus and bench limits
  localparam realtime AHB_DRIVE = 0.2;
  localparam realtime INPUT_DRIVE = 0.1;
  localparam int      BUS_WAIT_LIMIT = 400;
  localparam int      STATUS_POLLS = 200;
  localparam int      SHOW_FAILURES = 8;
  localparam int      CASES = 5;

  // Case 1: write line met by rst_core_n
  localparam int      WRITE_ATTEMPTS = 150;
  localparam realtime WRITE_FALL_FIRST = 3.0;
  localparam realtime WRITE_FALL_STEP = 0.05;
  localparam realtime WRITE_RESET_LOW = 4.0;
  localparam int      WRITE_LAYER = 1;
  localparam int      WRITE_WORD = 6'h25;

  // Case 2: activation and read line met by hresetn
  localparam int      HRESET_ATTEMPTS = 92;
  localparam realtime HRESET_FALL_FIRST = 2.5;
  localparam realtime HRESET_FALL_STEP = 0.125;
  localparam int      READ_LAYER = 2;
  localparam int      READ_WORD = 6'h1a;
  localparam int      SECOND_SET = 5;

  // Case 3: ARM after TRIGGER, STATUS read back to back
  localparam int      HCLK_SETTINGS = 4;
  localparam realtime HCLK_PERIODS [HCLK_SETTINGS] = '{2.5, 3.333, 5.0, 6.667};
  localparam int      HCLK_REPEATS [HCLK_SETTINGS] = '{40, 16, 16, 16};
  localparam int      BURST_LIMIT = 60;

  // Case 4: short core reset after a CAPTURE write
  localparam int      SHORT_BOTH_ATTEMPTS = 25;
  localparam int      SHORT_ARM_ATTEMPTS = 15;
  localparam int      QUIET_SLOTS = 40;
  localparam int      WIDTHS = 5;
  localparam realtime SHORT_WIDTHS [WIDTHS] = '{0.05, 0.4, 0.9, 1.4, 2.0};

  // Case 5: pulse inside phase 0, against a reference instance
  localparam int      PULSE_ATTEMPTS = 40;
  localparam realtime PULSE_FALL_FIRST = 0.01;
  localparam realtime PULSE_FALL_LAST = 0.49;
  localparam realtime PULSE_MARGIN = 0.015;
  localparam int      PULSE_EDGES = LATENCY + 8;
  localparam int      PULSE_SET = 3;

  localparam realtime WATCHDOG = 500us;

  // Clock periods on the simulation grid
  localparam realtime CORE_HALF = $rtoi(CORE_PERIOD * 500.0 + 0.5) / 1000.0;
  localparam realtime CORE_CYCLE = 2.0 * CORE_HALF;
  localparam realtime SLOT = 4.0 * CORE_CYCLE;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  realtime     hclk_period = 2.5;
  logic        rst_core_n = 1'b0;
  logic        reference_rst_core_n = 1'b0;
  logic        reference_clock_on = 1'b0;
  logic        hresetn = 1'b0;
  logic        tx_in_valid = 1'b0;
  logic [31:0] tx_in_data = 32'd0;
  logic        fb_in_valid = 1'b0;
  logic [31:0] fb_in_data = 32'd0;
  logic        ahb_hsel = 1'b0;
  logic        reference_selected = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'd0;

  wire         clk_div4_out;
  wire         tx_out_valid;
  wire  [31:0] tx_out_data;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [15:0] scan_out;

  wire         reference_clk_core = clk_core & reference_clock_on;
  wire         reference_clk_div4_out;
  wire         reference_tx_out_valid;
  wire  [31:0] reference_tx_out_data;
  wire         reference_hreadyout;
  wire  [31:0] reference_hrdata;
  wire         reference_hresp;
  wire  [15:0] reference_scan_out;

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
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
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

  // Reference for case 5
  // The same top with the same clocks and inputs and no reset pulse. Its clk_core is
  // stopped until case 5, so that it costs nothing before then.
  `DPD_TOP reference (
    .clk_core      (reference_clk_core),
    .rst_core_n    (reference_rst_core_n),
    .clk_div4_out  (reference_clk_div4_out),
    .tx_in_valid   (tx_in_valid),
    .tx_in_data    (tx_in_data),
    .fb_in_valid   (fb_in_valid),
    .fb_in_data    (fb_in_data),
    .tx_out_valid  (reference_tx_out_valid),
    .tx_out_data   (reference_tx_out_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel & reference_selected),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hready    (reference_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (reference_hreadyout),
    .ahb_hrdata    (reference_hrdata),
    .ahb_hresp     (reference_hresp),
    .slot_strobe   (1'b0),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (reference_scan_out)
  );

  // Probes of the slot counter and the running capture
  // SWAP_SLOT is checked against the slots that the counter held while the command
  // was in flight, and case 4 asks whether the capture had started when the reset fell.
  wire [15:0] probe_slot = dut.u_datapath.slot;
  wire        probe_running = dut.u_capture.capture_running;

  // Clocks
  initial begin
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #0.4;
    forever begin
      hclk = 1'b1;
      #($rtoi(hclk_period * 500.0 + 0.5) / 1000.0);
      hclk = 1'b0;
      #($rtoi(hclk_period * 500.0 + 0.5) / 1000.0);
    end
  end

  // Stream inputs, driven after each clk_div4_out edge of the instance under test
  always @(posedge clk_div4_out) begin
    #(INPUT_DRIVE);
    tx_in_valid = $urandom_range(9) != 0;
    tx_in_data = {16'($urandom_range(2047)) - 16'd1024, 16'($urandom_range(2047)) - 16'd1024};
    fb_in_valid = 1'b1;
    fb_in_data = $urandom();
  end

  // Last start of a capture
  realtime running_rise = -1.0;

  always @(posedge probe_running) begin
    running_rise = $realtime;
  end

  // Last two clk_div4_out rises of the instance under test
  realtime div4_rise = -1.0;
  realtime div4_rise_before = -1.0;

  always @(posedge clk_div4_out) begin
    div4_rise_before = div4_rise;
    div4_rise = $realtime;
  end

  // Outputs as a neighbour captures them
  // Both outputs change only just after a clk_core rising edge, so the value at the
  // falling edge before a clk_div4_out rise is what that rise captures.
  logic [32:0] output_shadow;
  logic [32:0] reference_shadow;

  always @(negedge clk_core) begin
    output_shadow = {tx_out_valid, tx_out_data};
    reference_shadow = {reference_tx_out_valid, reference_tx_out_data};
  end

  // Edge logs of case 5
  bit          logging = 1'b0;
  realtime     edge_times [$];
  logic [32:0] edge_captures [$];
  realtime     reference_times [$];
  logic [32:0] reference_captures [$];

  always @(posedge clk_div4_out) begin
    if (logging) begin
      edge_times.push_back($realtime);
      edge_captures.push_back(output_shadow);
    end
  end

  always @(posedge reference_clk_div4_out) begin
    if (logging) begin
      reference_times.push_back($realtime);
      reference_captures.push_back(reference_shadow);
    end
  end

  // Results
  string case_names [1:CASES] = '{"write line met by rst_core_n", "command met by hresetn",
                                  "STATUS ARMED with RUNNING", "short core reset and capture request",
                                  "short core reset and output sample"};
  int    attempts [1:CASES];
  int    failed_attempts [1:CASES];
  int    failed_checks [1:CASES];
  string outcomes [1:CASES];
  int    current_case = 1;
  bit    attempt_open = 1'b0;
  bit    attempt_failed = 1'b0;

  function automatic void fail(input string message);
    failed_checks[current_case]++;
    if (attempt_open) begin
      attempt_failed = 1'b1;
    end else begin
      failed_attempts[current_case]++;
    end
    if (failed_checks[current_case] <= SHOW_FAILURES) begin
      $display("  FAIL %0.3f ns, case %0d attempt %0d: %s", $realtime, current_case, attempts[current_case],
               message);
    end
  endfunction

  function automatic void begin_attempt();
    attempts[current_case]++;
    attempt_open = 1'b1;
    attempt_failed = 1'b0;
  endfunction

  function automatic void end_attempt();
    failed_attempts[current_case] += attempt_failed;
    attempt_open = 1'b0;
    attempt_failed = 1'b0;
  endfunction

  function automatic void report_case(input int index);
    $display("case %0d, %s: %0d attempts, %0d failed (%0d failed checks); %s", index, case_names[index],
             attempts[index], failed_attempts[index], failed_checks[index], outcomes[index]);
  endfunction

  function automatic void finish_run();
    int total;
    total = 0;
    $display("summary:");
    for (int index = 1; index <= CASES; index++) begin
      report_case(index);
      total += failed_checks[index];
      if (attempts[index] == 0) begin
        total++;
        $display("  FAIL case %0d ran no attempt", index);
      end
    end
    if (total == 0) begin
      $display("RACES PASS");
    end else begin
      $error("%0d failed checks", total);
      $display("RACES FAIL");
    end
    $finish;
  endfunction

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    fail("watchdog: the run did not end in time");
    end_attempt();
    finish_run();
  end

  // AHB-Lite master
  typedef enum {OKAY, ERROR, ABORTED, BROKEN} response_t;

  clocking bus @(posedge hclk);
    input #1step hresetn, ahb_hreadyout, ahb_hresp, ahb_hrdata, reference_hreadyout, reference_hresp,
                 reference_hrdata;
  endclocking

  realtime bus_edge_time = -1.0;
  realtime aligned_at = -1.0;

  function automatic void bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endfunction

  // Wait for an hclk edge, checking that the reference answers alike while it is selected
  task automatic bus_edge();
    @(bus);
    bus_edge_time = $realtime;
    if (reference_selected
        && {bus.reference_hreadyout, bus.reference_hresp} !== {bus.ahb_hreadyout, bus.ahb_hresp}) begin
      fail($sformatf("the reference answers HREADYOUT %b HRESP %b, the instance under test %b %b",
                     bus.reference_hreadyout, bus.reference_hresp, bus.ahb_hreadyout, bus.ahb_hresp));
    end
  endtask

  // Move to the drive point after an hclk edge
  task automatic bus_align();
    if ($realtime == aligned_at) begin
      return;
    end
    if ($realtime != bus_edge_time) begin
      bus_edge();
    end
    #(AHB_DRIVE);
    aligned_at = $realtime;
  endtask

  // Recover a bus that does not answer, with an hresetn pulse
  task automatic bus_recover();
    bus_idle();
    hresetn = 1'b0;
    repeat (3) bus_edge();
    #(AHB_DRIVE);
    hresetn = 1'b1;
    aligned_at = $realtime;
  endtask

  // One transfer, which returns on the hclk edge that ends it
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output response_t response);
    int waits;
    bus_align();
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    rdata = 'x;
    response = BROKEN;

    // Address phase
    waits = 0;
    do begin
      bus_edge();
      waits++;
    end while (bus.hresetn === 1'b1 && bus.ahb_hreadyout === 1'b0 && waits < BUS_WAIT_LIMIT);
    if (bus.hresetn !== 1'b1) begin
      bus_idle();
      response = ABORTED;
      return;
    end
    if (bus.ahb_hreadyout !== 1'b1) begin
      bus_idle();
      fail($sformatf("address phase at 0x%04h not taken, HREADYOUT %b", address, bus.ahb_hreadyout));
      bus_recover();
      return;
    end

    // Data phase
    #(AHB_DRIVE);
    bus_idle();
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    forever begin
      bus_edge();
      if (bus.hresetn !== 1'b1) begin
        response = ABORTED;
        return;
      end
      if (bus.ahb_hreadyout === 1'b1 && bus.ahb_hresp === 1'b0) begin
        response = OKAY;
        rdata = bus.ahb_hrdata;
        return;
      end
      if (bus.ahb_hreadyout === 1'b1 && bus.ahb_hresp === 1'b1) begin
        response = ERROR;
        return;
      end
      waits++;
      if (bus.ahb_hreadyout !== 1'b0 || $isunknown(bus.ahb_hresp) || waits > BUS_WAIT_LIMIT) begin
        fail($sformatf("data phase at 0x%04h: HREADYOUT %b, HRESP %b after %0d wait states", address,
                       bus.ahb_hreadyout, bus.ahb_hresp, waits));
        bus_recover();
        return;
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    response_t   response;
    transfer(1'b1, address, data, unused, response);
    if (response != OKAY) begin
      fail($sformatf("write 0x%04h = 0x%08h ended with %s", address, data, response.name()));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    response_t response;
    transfer(1'b0, address, 32'h0, data, response);
    if (response != OKAY) begin
      fail($sformatf("read 0x%04h ended with %s", address, response.name()));
    end else if ($isunknown(data)) begin
      fail($sformatf("read 0x%04h returned %h", address, data));
    end
    if (reference_selected && response == OKAY && bus.reference_hrdata !== data) begin
      fail($sformatf("read 0x%04h returned %h, the reference %h", address, data, bus.reference_hrdata));
    end
  endtask

  task automatic wait_status(input int field, input logic value, input string what, output logic [31:0] status);
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      read_register(STATUS_ADDRESS, status);
      if (status[field] === value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d never read %b (%s), last 0x%08h", field, value, what, status));
  endtask

  // Commands
  function automatic logic [31:0] command_word(input logic [1:0] op, input int layer, input int bank,
                                               input int word, input int set);
    logic [31:0] command;
    command = 32'h0;
    command[1:0] = op;
    command[3:2] = layer[1:0];
    command[4] = bank[0];
    command[13:8] = word[5:0];
    command[19:16] = set[3:0];
    return command;
  endfunction

  task automatic issue(input logic [31:0] command, output response_t response);
    logic [31:0] unused;
    transfer(1'b1, COMMAND_ADDRESS, command, unused, response);
  endtask

  task automatic load_line(input logic [255:0] line);
    for (int k = 0; k < 8; k++) begin
      write_register(LINE_ADDRESS + 16'(4 * k), line[32 * k +: 32]);
    end
  endtask

  task automatic read_line_buffer(output logic [255:0] line);
    logic [31:0] data;
    for (int k = 0; k < 8; k++) begin
      read_register(LINE_ADDRESS + 16'(4 * k), data);
      line[32 * k +: 32] = data;
    end
  endtask

  task automatic write_line(input int layer, input int bank, input int word, input logic [255:0] line);
    response_t response;
    load_line(line);
    issue(command_word(OP_WRITE_LINE, layer, bank, word, 0), response);
    if (response != OKAY) begin
      fail($sformatf("write line layer %0d bank %0d word %0d ended with %s", layer, bank, word, response.name()));
    end
  endtask

  task automatic read_line(input int layer, input int bank, input int word, output logic [255:0] line);
    response_t response;
    line = 'x;
    issue(command_word(OP_READ_LINE, layer, bank, word, 0), response);
    if (response != OKAY) begin
      fail($sformatf("read line layer %0d bank %0d word %0d ended with %s", layer, bank, word, response.name()));
    end else begin
      read_line_buffer(line);
    end
  endtask

  task automatic activate(input int bank, input int set, output logic [15:0] boundary);
    logic [31:0] status;
    logic [31:0] data;
    response_t   response;
    boundary = 'x;
    issue(command_word(OP_ACTIVATE, 0, bank, 0, set), response);
    if (response != OKAY) begin
      fail($sformatf("activation of bank %0d set %0d ended with %s", bank, set, response.name()));
      return;
    end
    wait_status(BUSY, 1'b0, "activation finished", status);
    if (status[ACTIVE_VALID] !== 1'b1 || status[ACTIVE_BANK] !== bank[0] || status[7:4] !== set[3:0]) begin
      fail($sformatf("STATUS 0x%08h after the activation of bank %0d set %0d", status, bank, set));
    end
    read_register(SWAP_SLOT_ADDRESS, data);
    boundary = data[15:0];
  endtask

  function automatic logic [255:0] random_line();
    logic [255:0] line;
    for (int k = 0; k < 8; k++) begin
      line[32 * k +: 32] = $urandom();
    end
    return line;
  endfunction

  // One word of a coefficient set with small weights and biases and scale 6
  function automatic logic [255:0] coefficient_line(input int phase);
    logic [255:0] line;
    line = '0;
    for (int lane = 0; lane < 28; lane++) begin
      line[8 * lane +: 8] = 8'($urandom_range(63)) - 8'd32;
    end
    if (phase < 3) begin
      line[239:224] = 16'($urandom_range(1023)) - 16'd512;
      line[255:240] = 16'($urandom_range(1023)) - 16'd512;
    end else begin
      line[251:248] = 4'd6;
    end
    return line;
  endfunction

  task automatic load_set(input int bank, input int set);
    for (int layer = 0; layer < 3; layer++) begin
      for (int phase = 0; phase < 4; phase++) begin
        write_line(layer, bank, 4 * set + phase, coefficient_line(phase));
      end
    end
  endtask

  // Resets
  task automatic wait_core_running();
    logic [31:0] status;
    repeat (16) @(posedge clk_core);
    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
  endtask

  // Pulse rst_core_n between clk_core edges, on the reference too while it is selected
  task automatic core_reset(input realtime low_time);
    @(negedge clk_core);
    #(CORE_HALF / 3.0);
    rst_core_n = 1'b0;
    if (reference_selected) begin
      reference_rst_core_n = 1'b0;
    end
    #(low_time);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    reference_rst_core_n = 1'b1;
    wait_core_running();
  endtask

  task automatic power_on();
    bus_idle();
    hresetn = 1'b0;
    rst_core_n = 1'b0;
    reference_rst_core_n = 1'b0;
    repeat (40) @(posedge clk_core);
    repeat (8) bus_edge();
    #(AHB_DRIVE);
    hresetn = 1'b1;
    aligned_at = $realtime;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    reference_rst_core_n = 1'b1;
    wait_core_running();
  endtask

  // Bring the capture back to idle: stop it with a core reset, clear TRIGGER with hresetn
  task automatic settle_capture();
    logic [31:0] status;
    logic [31:0] capture;
    logic [15:0] unused;
    read_register(STATUS_ADDRESS, status);
    read_register(CAPTURE_ADDRESS, capture);
    if (status[CAPTURE_DONE:CAPTURE_ARMED] === 3'b000 && capture === 32'h0 && status[ACTIVE_VALID] === 1'b1) begin
      return;
    end
    core_reset(4.0);
    read_register(CAPTURE_ADDRESS, capture);
    if (capture !== 32'h0) begin
      bus_recover();
    end
    activate(0, 0, unused);
    read_register(STATUS_ADDRESS, status);
    read_register(CAPTURE_ADDRESS, capture);
    if (status[CAPTURE_DONE:CAPTURE_ARMED] !== 3'b000 || capture !== 32'h0) begin
      fail($sformatf("capture not idle after a core reset and hresetn: STATUS 0x%08h, CAPTURE 0x%08h", status,
                     capture));
    end
  endtask

  // Case 1: write line met by rst_core_n
  // OKAY needs the new line in the word, and the old line needs ERROR.
  task automatic run_write_line_reset();
    logic [255:0] known;
    logic [255:0] commanded;
    logic [255:0] seen;
    logic [31:0]  command;
    logic [15:0]  unused;
    response_t    response;
    realtime      fall;
    int           okay_new = 0;
    int           error_new = 0;
    int           error_old = 0;

    current_case = 1;
    $display("case 1: %s, fall %0.3f to %0.3f ns after the COMMAND address phase", case_names[1],
             WRITE_FALL_FIRST, WRITE_FALL_FIRST + (WRITE_ATTEMPTS - 1) * WRITE_FALL_STEP);
    known = random_line();
    write_line(WRITE_LAYER, 1, WRITE_WORD, known);
    command = command_word(OP_WRITE_LINE, WRITE_LAYER, 1, WRITE_WORD, 0);

    for (int attempt = 0; attempt < WRITE_ATTEMPTS; attempt++) begin
      begin_attempt();
      fall = WRITE_FALL_FIRST + attempt * WRITE_FALL_STEP;
      commanded = random_line();
      load_line(commanded);

      // Issue the command and pull rst_core_n low during it
      bus_align();
      fork
        issue(command, response);
        begin
          #(fall);
          rst_core_n = 1'b0;
          #(WRITE_RESET_LOW);
          rst_core_n = 1'b1;
        end
      join
      wait_core_running();

      // Make bank B a shadow bank again and read the word back
      activate(0, 0, unused);
      read_line(WRITE_LAYER, 1, WRITE_WORD, seen);

      // Check the response against the word
      if (response != OKAY && response != ERROR) begin
        fail($sformatf("fall at %0.3f ns: the write line ended with %s", fall, response.name()));
      end
      if (seen === commanded) begin
        okay_new += response == OKAY;
        error_new += response == ERROR;
        known = seen;
      end else if (seen === known) begin
        error_old += response == ERROR;
        if (response == OKAY) begin
          fail($sformatf({"fall at %0.3f ns after the address phase: the write line ended with OKAY, ",
                          "word %0d holds the old line"}, fall, WRITE_WORD));
        end
      end else begin
        fail($sformatf("fall at %0.3f ns: word %0d reads %h after a write line with %s, neither old nor new",
                       fall, WRITE_WORD, seen, response.name()));
        known = random_line();
        write_line(WRITE_LAYER, 1, WRITE_WORD, known);
      end
      end_attempt();
      if ((attempt + 1) % 50 == 0) begin
        $display("case 1: %0d attempts, %0d failed", attempts[1], failed_attempts[1]);
      end
    end
    outcomes[1] = $sformatf("OKAY with the new line %0d, ERROR with the new line %0d, ERROR with the old line %0d",
                            okay_new, error_new, error_old);
    report_case(1);
  endtask

  // Pulse hresetn at an offset from the drive point, released two hclk edges later
  task automatic hresetn_pulse(input realtime fall);
    #(fall);
    hresetn = 1'b0;
    @(posedge hclk);
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
  endtask

  // Case 2: activation and read line met by hresetn
  task automatic run_hresetn_command();
    logic [31:0]  status;
    logic [31:0]  data;
    logic [15:0]  previous;
    logic [15:0]  slot_before;
    logic [15:0]  slot_after;
    logic [15:0]  boundary;
    logic [255:0] source;
    logic [255:0] pattern;
    logic [255:0] seen;
    response_t    response;
    realtime      fall;
    int           active_bank;
    int           active_set;
    int           bank;
    int           set;
    int           carried = 0;
    int           dropped = 0;
    int           loaded = 0;
    int           unchanged = 0;

    current_case = 2;
    $display("case 2: %s, fall %0.3f to %0.3f ns after the COMMAND address phase", case_names[2],
             HRESET_FALL_FIRST, HRESET_FALL_FIRST + (HRESET_ATTEMPTS - 1) * HRESET_FALL_STEP);
    core_reset(4.0);
    activate(0, 0, previous);
    active_bank = 0;
    active_set = 0;

    for (int attempt = 0; attempt < HRESET_ATTEMPTS; attempt++) begin
      begin_attempt();
      fall = HRESET_FALL_FIRST + attempt * HRESET_FALL_STEP;
      bank = 1 - active_bank;
      set = bank == 1 ? SECOND_SET : 0;

      // Leave the last boundary well behind the next command
      repeat (8) @(posedge clk_div4_out);
      bus_align();
      slot_before = probe_slot;
      fork
        issue(command_word(OP_ACTIVATE, 0, bank, 0, set), response);
        hresetn_pulse(fall);
      join
      wait_status(BUSY, 1'b0, "command finished after hresetn", status);
      slot_after = probe_slot;
      read_register(STATUS_ADDRESS, status);
      read_register(SWAP_SLOT_ADDRESS, data);
      boundary = data[15:0];

      // Check SWAP_SLOT against the outcome that STATUS shows
      if (status[ACTIVE_VALID] === 1'b1 && status[ACTIVE_BANK] === bank[0] && status[7:4] === set[3:0]) begin
        carried++;
        if (boundary === previous) begin
          fail($sformatf("fall at %0.3f ns: bank %0d set %0d active, SWAP_SLOT still %0d from the last activation",
                         fall, bank, set, previous));
        end else if (16'(boundary - slot_before) > 16'(slot_after - slot_before) + 16'd4) begin
          fail($sformatf("fall at %0.3f ns: bank %0d set %0d active, SWAP_SLOT %0d outside slots %0d to %0d",
                         fall, bank, set, boundary, slot_before, 16'(slot_after + 16'd4)));
        end
        previous = boundary;
        active_bank = bank;
        active_set = set;
      end else if (status[ACTIVE_VALID] === 1'b1 && status[ACTIVE_BANK] === active_bank[0]
                   && status[7:4] === active_set[3:0]) begin
        dropped++;
        if (boundary !== previous) begin
          fail($sformatf("fall at %0.3f ns: activation not carried out, SWAP_SLOT moved from %0d to %0d", fall,
                         previous, boundary));
        end
      end else begin
        fail($sformatf("fall at %0.3f ns: STATUS 0x%08h, neither bank %0d set %0d nor bank %0d set %0d", fall,
                       status, active_bank, active_set, bank, set));
      end
      end_attempt();
    end
    $display("case 2: %0d activations, %0d failed", attempts[2], failed_attempts[2]);

    // Read line of a shadow word into a line buffer that holds another pattern
    bank = 1 - active_bank;
    source = random_line();
    write_line(READ_LAYER, bank, READ_WORD, source);
    for (int attempt = 0; attempt < HRESET_ATTEMPTS; attempt++) begin
      begin_attempt();
      fall = HRESET_FALL_FIRST + attempt * HRESET_FALL_STEP;
      pattern = random_line();
      load_line(pattern);
      bus_align();
      fork
        issue(command_word(OP_READ_LINE, READ_LAYER, bank, READ_WORD, 0), response);
        hresetn_pulse(fall);
      join
      wait_status(BUSY, 1'b0, "command finished after hresetn", status);
      read_line_buffer(seen);
      if (seen === source) begin
        loaded++;
      end else if (seen === pattern) begin
        unchanged++;
      end else begin
        fail($sformatf("fall at %0.3f ns: LINE reads %h, neither the word %h nor the earlier %h", fall, seen,
                       source, pattern));
      end
      end_attempt();
    end
    outcomes[2] = $sformatf("activations carried out %0d, not carried out %0d; read lines loaded %0d, not loaded %0d",
                            carried, dropped, loaded, unchanged);
    report_case(2);
  endtask

  // Read STATUS back to back, pipelined, until RUNNING has shown in a few reads
  task automatic read_status_burst(output int reads, output int both, output int running);
    logic [31:0] status;
    bit          address_active;
    bit          data_active;
    bit          more;
    int          waits;
    reads = 0;
    both = 0;
    running = 0;
    bus_align();
    ahb_hsel = 1'b1;
    ahb_haddr = STATUS_ADDRESS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    address_active = 1'b1;
    data_active = 1'b0;
    more = 1'b1;
    waits = 0;
    while (address_active || data_active) begin
      bus_edge();
      if (bus.ahb_hreadyout !== 1'b1) begin
        waits++;
        if (bus.ahb_hreadyout !== 1'b0 || bus.ahb_hresp !== 1'b0 || waits > BUS_WAIT_LIMIT) begin
          fail($sformatf("STATUS burst: HREADYOUT %b, HRESP %b", bus.ahb_hreadyout, bus.ahb_hresp));
          bus_recover();
          return;
        end
        continue;
      end
      waits = 0;

      // Take the data of the transfer that ends here
      if (data_active) begin
        status = bus.ahb_hrdata;
        reads++;
        if (bus.ahb_hresp !== 1'b0 || $isunknown(status)) begin
          fail($sformatf("STATUS read %0d after ARM: HRESP %b, data %h", reads, bus.ahb_hresp, status));
        end else if (status[CAPTURE_ARMED] && status[CAPTURE_RUNNING]) begin
          both++;
          fail($sformatf("STATUS read %0d after ARM reads 0x%08h, ARMED and RUNNING both 1 (hclk %0.3f ns)",
                         reads, status, hclk_period));
        end
        running += status[CAPTURE_RUNNING] === 1'b1;
        more = running < 4 && reads < BURST_LIMIT;
      end

      // Issue the next address phase, or end
      data_active = address_active;
      #(AHB_DRIVE);
      aligned_at = $realtime;
      if (!more || (data_active && reads + 1 >= BURST_LIMIT)) begin
        bus_idle();
        address_active = 1'b0;
      end
    end
  endtask

  // Case 3: STATUS must never show ARMED and RUNNING together
  task automatic run_armed_running();
    logic [31:0] capture;
    logic [15:0] unused;
    int          reads;
    int          both;
    int          running;
    int          total_reads = 0;
    int          total_both = 0;
    int          setting_attempts;
    int          setting_failed;
    int          setting_reads;
    int          setting_both;

    current_case = 3;
    $display("case 3: %s, TRIGGER, then ARM, then STATUS back to back", case_names[3]);
    settle_capture();
    for (int setting = 0; setting < HCLK_SETTINGS; setting++) begin
      @(posedge hclk);
      hclk_period = HCLK_PERIODS[setting];
      repeat (4) bus_edge();
      setting_attempts = attempts[3];
      setting_failed = failed_attempts[3];
      setting_reads = total_reads;
      setting_both = total_both;
      for (int repeat_index = 0; repeat_index < HCLK_REPEATS[setting]; repeat_index++) begin
        begin_attempt();

        // Move the hclk phase against clk_core, then request the start and arm
        repeat ($urandom_range(11)) bus_edge();
        write_register(CAPTURE_ADDRESS, 32'h2);
        repeat (2 + $urandom_range(3)) @(posedge clk_div4_out);
        write_register(CAPTURE_ADDRESS, 32'h1);

        // Start the reads 0 to 2 cycles late, since the ARM write fixes the core's delay
        // to within a slot and would otherwise give every burst the same hclk parity
        repeat ($urandom_range(2)) bus_edge();
        read_status_burst(reads, both, running);
        total_reads += reads;
        total_both += both;
        if (running == 0) begin
          fail($sformatf("no STATUS read of %0d after ARM showed the capture running (hclk %0.3f ns)", reads,
                         hclk_period));
        end

        // Stop the capture
        core_reset(4.0);
        read_register(CAPTURE_ADDRESS, capture);
        if (capture !== 32'h0) begin
          fail($sformatf("CAPTURE reads 0x%08h after the capture ran", capture));
        end
        activate(0, 0, unused);
        settle_capture();
        end_attempt();
      end
      $display("case 3: hclk %0.3f ns, %0d attempts, %0d failed, %0d STATUS reads, %0d with ARMED and RUNNING",
               hclk_period, attempts[3] - setting_attempts, failed_attempts[3] - setting_failed,
               total_reads - setting_reads, total_both - setting_both);
    end
    @(posedge hclk);
    hclk_period = 2.5;
    repeat (4) bus_edge();
    outcomes[3] = $sformatf("%0d STATUS reads around the start, %0d with ARMED and RUNNING", total_reads, total_both);
    report_case(3);
  endtask

  // Case 4: short core reset after a CAPTURE write of 0x3 or 0x1
  // The core reset begins on the first clk_core edge after the fall. Only a capture that
  // started on that edge or before may have cleared TRIGGER, so only then may CAPTURE
  // read 0 after a write of 0x3.
  task automatic run_short_reset_capture();
    logic [31:0] status;
    logic [31:0] capture;
    logic [31:0] value;
    logic [15:0] unused;
    realtime     write_end;
    realtime     last_edge;
    realtime     fall;
    realtime     width;
    bit          started;
    realtime     reset_edge;
    int          variant_attempt;
    int          variant_attempts;
    int          kept = 0;
    int          cleared_after_start = 0;
    int          restarted = 0;
    int          arm_dropped = 0;

    current_case = 4;
    $display("case 4: %s, fall 1 to 4 slots after the last clk_div4 edge of the write, low 0.05 to 2 ns",
             case_names[4]);
    settle_capture();
    for (int attempt = 0; attempt < SHORT_BOTH_ATTEMPTS + SHORT_ARM_ATTEMPTS; attempt++) begin
      begin_attempt();
      value = attempt < SHORT_BOTH_ATTEMPTS ? 32'h3 : 32'h1;
      variant_attempt = attempt < SHORT_BOTH_ATTEMPTS ? attempt : attempt - SHORT_BOTH_ATTEMPTS;
      variant_attempts = attempt < SHORT_BOTH_ATTEMPTS ? SHORT_BOTH_ATTEMPTS : SHORT_ARM_ATTEMPTS;
      fall = SLOT * (1.0 + 3.0 * (variant_attempt + 0.5) / variant_attempts);
      width = SHORT_WIDTHS[attempt % WIDTHS];

      // Write CAPTURE and place the fall from the last clk_div4_out rise before its end
      repeat ($urandom_range(7)) bus_edge();
      write_register(CAPTURE_ADDRESS, value);
      write_end = bus_edge_time;
      last_edge = div4_rise < write_end ? div4_rise : div4_rise_before;
      if (last_edge + fall <= $realtime) begin
        fail($sformatf("the fall at %0.3f ns after the clk_div4 edge is already past", fall));
      end else begin
        #(last_edge + fall - $realtime);
      end
      started = probe_running === 1'b1;
      reset_edge = (($floor(($realtime - CORE_HALF) / (2.0 * CORE_HALF)) + 1.0) * 2.0 + 1.0) * CORE_HALF;
      rst_core_n = 1'b0;
      #(width);
      rst_core_n = 1'b1;

      // Look after 40 slots
      repeat (QUIET_SLOTS) @(posedge clk_div4_out);
      read_register(STATUS_ADDRESS, status);
      read_register(CAPTURE_ADDRESS, capture);
      if (status[CAPTURE_DONE:CAPTURE_ARMED] !== 3'b000 || status[CORE_RESET] !== 1'b0) begin
        fail($sformatf("CAPTURE 0x%0h, fall %0.3f slots after the edge at %0.3f ns, low %0.3f ns: %s 0x%08h",
                       value, fall / SLOT, last_edge + fall, width, "STATUS 40 slots later", status));
      end
      if (value == 32'h3) begin
        if (capture === 32'h2) begin
          kept++;

          // The first ARM after the reset starts a capture, since TRIGGER was kept
          write_register(CAPTURE_ADDRESS, 32'h1);
          wait_status(CAPTURE_RUNNING, 1'b1, "capture started by ARM with TRIGGER kept", status);
          restarted += status[CAPTURE_RUNNING] === 1'b1;
        end else if (capture === 32'h0 && (started || (running_rise > last_edge + fall
                                                        && running_rise <= reset_edge + 0.001))) begin
          cleared_after_start++;
        end else begin
          fail($sformatf({"CAPTURE 0x3, fall %0.3f slots after the edge at %0.3f ns, low %0.3f ns: ",
                          "CAPTURE reads 0x%08h, not 0x2%s%s"},
                         fall / SLOT, last_edge + fall, width, capture, started ? " or 0" : "",
                         running_rise > last_edge + fall ? $sformatf("; a capture started at %0.3f ns, after the fall",
                                                                     running_rise) : ""));
        end
      end else begin
        arm_dropped += capture === 32'h0;
        if (capture !== 32'h0) begin
          fail($sformatf("CAPTURE 0x1, fall %0.3f slots after the edge, low %0.3f ns: CAPTURE reads 0x%08h, not 0",
                         fall / SLOT, width, capture));
        end
      end

      // Stop any capture and clear the requests
      core_reset(4.0);
      activate(0, 0, unused);
      settle_capture();
      end_attempt();
      if ((attempt + 1) % 10 == 0) begin
        $display("case 4: %0d attempts, %0d failed", attempts[4], failed_attempts[4]);
      end
    end
    outcomes[4] = $sformatf({"0x3: TRIGGER kept %0d and restarted by ARM %0d, cleared by a start before the reset began %0d; ",
                             "0x1: ARM cleared %0d"}, kept, restarted, cleared_after_start, arm_dropped);
    report_case(4);
  endtask

  // Reset both instances together and activate the same set, so that they run in step
  task automatic restart_both();
    logic [15:0] unused;
    core_reset(8.0);
    activate(0, PULSE_SET, unused);
    repeat (LATENCY + 12) @(posedge clk_div4_out);
  endtask

  // Case 5: rst_core_n pulse inside phase 0 that covers no clk_core rising edge
  // Both instances leave reset on the same edge and take the same activation, so their
  // clk_div4_out rises and outputs agree until the pulse. The k-th clk_div4_out rise of
  // the pulsed instance after the fall captures what the pulse let through, and the k-th
  // rise of the reference after the same time captures the network output of the same
  // slot: both outputs were launched by rises that came before the fall, or by the first
  // rise after it, from inputs that both instances took on the same edges. A valid sample
  // must therefore equal the reference's, for k up to the latency. Later samples come
  // from slots after the reset, when no bank is active, and must carry zero data.
  task automatic run_short_reset_output();
    realtime     fall;
    realtime     last_fall;
    realtime     width;
    realtime     zero_time;
    logic [32:0] seen;
    logic [32:0] expected;
    int          first;
    int          reference_first;
    int          compared = 0;
    int          nonzero = 0;
    int          dropped = 0;

    current_case = 5;
    last_fall = PULSE_FALL_LAST < CORE_CYCLE - 2.0 * PULSE_MARGIN ? PULSE_FALL_LAST : CORE_CYCLE - 2.0 * PULSE_MARGIN;
    $display("case 5: %s, %0d pulses, fall %0.3f to %0.3f ns after a clk_div4 edge", case_names[5], PULSE_ATTEMPTS,
             PULSE_FALL_FIRST, last_fall);

    // Start the reference and take both through a power-on reset
    @(negedge clk_core);
    reference_clock_on = 1'b1;
    reference_selected = 1'b1;
    power_on();
    load_set(0, PULSE_SET);

    for (int attempt = 0; attempt < PULSE_ATTEMPTS; attempt++) begin
      begin_attempt();
      restart_both();

      // Check that both run in step
      logging = 1'b1;
      repeat (4) @(posedge reference_clk_div4_out);
      #0.001;
      logging = 1'b0;
      if (edge_times.size() != reference_times.size() || edge_times.size() == 0) begin
        fail($sformatf("%0d clk_div4_out rises against %0d of the reference", edge_times.size(),
                       reference_times.size()));
      end else begin
        for (int k = 0; k < edge_times.size(); k++) begin
          if (edge_times[k] != reference_times[k] || edge_captures[k] !== reference_captures[k]
              || $isunknown(edge_captures[k])) begin
            fail($sformatf("not in step with the reference before the pulse: %h at %0.3f ns against %h at %0.3f ns",
                           edge_captures[k], edge_times[k], reference_captures[k], reference_times[k]));
            break;
          end
        end
      end
      edge_times.delete();
      edge_captures.delete();
      reference_times.delete();
      reference_captures.delete();

      // Pulse rst_core_n after a clk_div4_out rise, back up before the next clk_core edge
      fall = PULSE_FALL_FIRST + (last_fall - PULSE_FALL_FIRST) * attempt / (PULSE_ATTEMPTS - 1);
      fall = $rtoi(fall * 1000.0) / 1000.0;
      width = (CORE_CYCLE - PULSE_MARGIN - fall) * (0.1 + 0.8 * ((attempt * 7) % 10) / 9.0);
      width = $rtoi(width * 1000.0) / 1000.0;
      if (width < 0.001) begin
        width = 0.001;
      end
      @(posedge reference_clk_div4_out);
      zero_time = $realtime;
      logging = 1'b1;
      #(fall);
      rst_core_n = 1'b0;
      #(width);
      rst_core_n = 1'b1;
      repeat (PULSE_EDGES + 2) @(posedge reference_clk_div4_out);
      logging = 1'b0;

      // Compare the k-th rises after the fall
      first = 0;
      while (first < edge_times.size() && edge_times[first] <= zero_time + fall) begin
        first++;
      end
      reference_first = 0;
      while (reference_first < reference_times.size() && reference_times[reference_first] <= zero_time + fall) begin
        reference_first++;
      end
      if (edge_times.size() < first + PULSE_EDGES || reference_times.size() < reference_first + PULSE_EDGES) begin
        fail($sformatf("only %0d clk_div4_out rises after the fall", edge_times.size() - first));
      end else begin
        for (int k = 1; k <= PULSE_EDGES; k++) begin
          seen = edge_captures[first + k - 1];
          expected = reference_captures[reference_first + k - 1];
          if ($isunknown(seen)) begin
            fail($sformatf("pulse %0.3f ns after the edge, %0.3f ns low: rise %0d after the fall captures %h", fall,
                           width, k, seen));
          end else if (seen[32] && k <= LATENCY) begin
            if (expected !== seen) begin
              fail($sformatf({"pulse %0.3f ns after the edge, %0.3f ns low: rise %0d after the fall (%0.3f ns) ",
                              "captures valid 0x%08h, the network output is %s0x%08h"},
                             fall, width, k, edge_times[first + k - 1], seen[31:0], expected[32] ? "" : "invalid ",
                             expected[31:0]));
            end else begin
              compared++;
              nonzero += seen[31:0] != 32'h0;
            end
          end else if (seen[31:0] !== 32'h0) begin
            fail($sformatf("pulse %0.3f ns after the edge, %0.3f ns low: rise %0d after the fall captures %s 0x%08h",
                           fall, width, k, seen[32] ? "valid" : "invalid", seen[31:0]));
          end else if (k <= 2) begin
            dropped += !seen[32] && expected[32];
          end
        end
      end
      edge_times.delete();
      edge_captures.delete();
      reference_times.delete();
      reference_captures.delete();
      end_attempt();
      if ((attempt + 1) % 10 == 0) begin
        $display("case 5: %0d pulses, %0d failed", attempts[5], failed_attempts[5]);
      end
    end

    // The comparison is real only if valid nonzero outputs were compared
    if (nonzero < PULSE_ATTEMPTS / 2) begin
      fail($sformatf("only %0d valid nonzero samples matched the reference", nonzero));
    end
    outcomes[5] = $sformatf("%0d valid samples equal to the reference (%0d nonzero), %0d valid samples dropped",
                            compared, nonzero, dropped);
    report_case(5);
  endtask

  initial begin
    logic [31:0] info;
    $display("reset and handshake races: clk_core %0.3f ns, latency %0d slots", CORE_CYCLE, LATENCY);
    power_on();
    read_register(16'h0000, info);
    $display("INFO reads 0x%08h", info);
    load_set(0, 0);
    load_set(1, SECOND_SET);
    settle_capture();

    run_write_line_reset();
    run_hresetn_command();
    run_armed_running();
    run_short_reset_capture();
    run_short_reset_output();
    finish_run();
  end

endmodule
