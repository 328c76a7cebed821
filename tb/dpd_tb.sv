// Campobasso-DPD top-level testbench
`timescale 1ns/1ps

module dpd_tb;

  // Register map
  localparam logic [15:0] INFO_ADDRESS         = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS       = 16'h0004;
  localparam logic [15:0] COMMAND_ADDRESS      = 16'h0008;
  localparam logic [15:0] CAPTURE_ADDRESS      = 16'h000C;
  localparam logic [15:0] SWAP_SLOT_ADDRESS    = 16'h0010;
  localparam logic [15:0] CAPTURE_SLOT_ADDRESS = 16'h0014;
  localparam logic [15:0] LINE_ADDRESS         = 16'h0020;
  localparam logic [15:0] OUTPUT_RECORD        = 16'h4000;
  localparam logic [15:0] FEEDBACK_RECORD      = 16'h8000;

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

  localparam int          HIDDEN         = 6;
  localparam int          LATENCY        = 8;
  localparam int          RECORD_PAIRS   = 4096;
  localparam int          EDGE_LIMIT     = 65536;
  localparam int          AHB_WAIT_LIMIT = 4000;
  localparam logic [15:0] FEEDBACK_KEY   = 16'h5AC3;
  localparam realtime     DRIVE_DELAY    = 0.1;
  localparam realtime     AHB_DRIVE      = 0.2;
  localparam realtime     WATCHDOG_NS    = 150000.0;

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_core_n;
  wire         clk_div4_out;
  logic        tx_in_valid;
  logic [31:0] tx_in_data;
  logic        fb_in_valid;
  logic [31:0] fb_in_data;
  wire         tx_out_valid;
  wire  [31:0] tx_out_data;
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  wire         ahb_hready;
  logic [31:0] ahb_hwdata;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  logic        slot_strobe;
  logic        scan_clk = 1'b0;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // Single slave, so the bus HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .slot_strobe   (slot_strobe),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Reporting
  string test_name;
  int    error_count = 0;

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) $display("[%0.3f ns] ERROR: %s", $realtime, message);
    if (error_count == 60) $display("[%0.3f ns] further errors are counted only", $realtime);
  endfunction

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // Clocks
  realtime core_half_period;

  initial begin
    real period_ns;
    period_ns = 0.678168;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_period = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever #(core_half_period) clk_core = ~clk_core;
  end

  initial begin
    #0.4;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #1.1;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // Core clock edges
  longint  core_edges = 0;
  realtime last_core_rise = -1.0;

  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
    last_core_rise = $realtime;
  end

  // Sample what a neighbour would see just before each edge
  logic [32:0] output_shadow;
  logic        scan_mode_shadow;
  logic [15:0] scan_out_shadow;

  always @(negedge clk_core) begin
    output_shadow = {tx_out_valid, tx_out_data};
    scan_mode_shadow = scan_mode;
    scan_out_shadow = scan_out;
  end

  // Case vectors
  logic [255:0] case_coef [384];
  logic [32:0]  case_in [8192];
  logic [32:0]  case_out [16384];
  logic [31:0]  case_info [7];
  int           case_length;
  int           case_blocks;
  int           case_first_boundary;
  int           first_bank;
  int           first_set;
  int           second_bank;
  int           second_set;

  // Edge logs, indexed by the bench's own clk_div4_out edge count
  int          edge_number = 0;
  realtime     edge_time [EDGE_LIMIT];
  longint      edge_core [EDGE_LIMIT];
  logic [32:0] drive_log [EDGE_LIMIT];
  logic [32:0] feedback_log [EDGE_LIMIT];
  logic [32:0] seen_log [EDGE_LIMIT];

  // Stream engine settings
  bit      stream_pending = 0;
  realtime stream_after;
  int      stream_first_edge = -1000000;
  int      stream_length = 0;
  int      feedback_valid_percent = 100;

  // Divider monitor
  // A release (rst_core_n rising, or scan_mode falling) may leave irregular clk_div4_out periods
  // until edge 0, one at the divider load and one more at a scan exit, where the gates change from
  // open to counted. Every other period is four clk_core cycles.
  localparam int RELEASE_LIMIT = 12;
  localparam int RELEASE_EDGE = 11;

  bit      divider_check = 0;
  bit      divider_skip = 1;
  int      divider_faults = 0;
  int      scan_out_faults = 0;
  realtime core_release_time = -1.0;
  longint  core_release_edges = -1;
  int      irregular_allowed = 0;
  int      irregular_count = 0;
  int      irregular_edge = -1;
  int      irregular_gap = 0;

  task automatic open_release(input int allowed);
    core_release_time = $realtime;
    core_release_edges = core_edges;
    irregular_allowed = allowed;
    irregular_count = 0;
    irregular_edge = -1;
  endtask

  always @(posedge rst_core_n) open_release(1);

  // Skip the period that spans the mode change
  always @(negedge scan_mode) begin
    divider_skip = 1;
    open_release(2);
  end

  function automatic void divider_fault(string message);
    divider_faults++;
    if (divider_faults <= 5) fail(message);
  endfunction

  function automatic void check_divider_edge(int this_edge, realtime this_time);
    longint gap;
    longint since_release;
    if (last_core_rise != this_time)
      divider_fault($sformatf("clk_div4_out rose at %0.3f ns, not on a clk_core rising edge (last at %0.3f ns)",
                              this_time, last_core_rise));
    gap = edge_core[this_edge] - edge_core[this_edge - 1];
    since_release = edge_core[this_edge] - core_release_edges;
    if (!divider_skip && gap != 4) begin
      if (rst_core_n === 1'b1 && core_release_edges >= 0 && since_release <= RELEASE_LIMIT &&
          irregular_count < irregular_allowed && gap >= 1 && gap <= 7) begin
        irregular_count++;
        irregular_edge = this_edge;
        irregular_gap = int'(gap);
      end
      else divider_fault($sformatf("clk_div4_out rose %0d clk_core cycles after its previous rising edge, %0d after the release",
                                   gap, since_release));
    end
    divider_skip = 0;
  endfunction

  // Check the release against edge 0 once the bench has found it
  task automatic check_release(input int zero_edge);
    longint core_cycles;
    core_cycles = edge_core[zero_edge] - core_release_edges;
    if (edge_time[zero_edge] <= core_release_time || core_cycles > RELEASE_LIMIT)
      fail($sformatf("edge 0 comes %0d clk_core cycles after the release, expected 1 to %0d", core_cycles, RELEASE_LIMIT));
    if (irregular_edge > zero_edge)
      fail($sformatf("a %0d-cycle clk_div4_out period ends %0d slots after edge 0, when the core is out of reset",
                     irregular_gap, irregular_edge - zero_edge));
    if (irregular_edge >= 0)
      note($sformatf("one %0d-cycle clk_div4_out period at the release, %0d slots before edge 0", irregular_gap,
                     zero_edge - irregular_edge));

    // Check the phase load behind edge 0
    // The request leaves the synchronizer on the second clk_core edge after the release, the
    // counter loads phase 0 on the third, and edge 0 is the second phase-0 edge after that load.
    // Whatever the counter held, edge 0 is therefore clk_core edge 11 after the release.
    if (core_cycles != RELEASE_EDGE)
      fail($sformatf("edge 0 comes %0d clk_core cycles after the release, not on edge %0d after a phase-0 load",
                     core_cycles, RELEASE_EDGE));
  endtask

  function automatic logic [31:0] feedback_pattern(int edge_index);
    logic [15:0] low;
    low = edge_index[15:0];
    return {low ^ FEEDBACK_KEY, low};
  endfunction

  always @(posedge clk_div4_out) begin : stream_engine
    int          this_edge;
    int          line;
    realtime     this_time;
    logic [32:0] word;
    logic [32:0] feedback;

    // Log the edge and what the neighbour captured on it
    this_time = $realtime;
    edge_number = edge_number + 1;
    this_edge = edge_number;
    if (this_edge >= EDGE_LIMIT - 2) begin
      fail("the edge log is full");
      finish_run();
    end
    edge_time[this_edge] = this_time;
    seen_log[this_edge] = output_shadow;
    if (divider_check && scan_mode_shadow === 1'b0 && scan_out_shadow !== 16'h0) begin
      scan_out_faults++;
      if (scan_out_faults <= 3) fail($sformatf("scan_out = %h in functional mode", scan_out_shadow));
    end

    // Check the divider after every clk_core process of this time step
    #0.01;
    edge_core[this_edge] = core_edges;
    if (divider_check && scan_mode === 1'b0) check_divider_edge(this_edge, this_time);

    // Drive the words for the next edge
    #(DRIVE_DELAY - 0.01);
    if (stream_pending && $realtime > stream_after) begin
      stream_first_edge = this_edge + 1;
      stream_pending = 0;
    end
    line = this_edge + 1 - stream_first_edge;
    if (line >= 0 && line < stream_length) word = case_in[line];
    else word = {1'b0, $urandom()};
    tx_in_valid = word[32];
    tx_in_data = word[31:0];
    drive_log[this_edge + 1] = word;

    if ($urandom_range(99) < feedback_valid_percent) feedback = {1'b1, feedback_pattern(this_edge + 1)};
    else feedback = {1'b0, $urandom()};
    fb_in_valid = feedback[32];
    fb_in_data = feedback[31:0];
    feedback_log[this_edge + 1] = feedback;
  end

  // Slot timing
  task automatic wait_until_edge(int target);
    while (edge_number < target) begin
      @(posedge clk_div4_out);
      #0.2;
    end
  endtask

  task automatic wait_slots(int count);
    wait_until_edge(edge_number + count);
  endtask

  function automatic int current_line();
    return edge_number + 1 - stream_first_edge;
  endfunction

  task automatic wait_until_line(int line);
    wait_until_edge(stream_first_edge + line - 1);
  endtask

  function automatic int unwrap16(logic [15:0] value, int near);
    logic [15:0] delta;
    delta = value - near[15:0];
    return near + int'($signed(delta));
  endfunction

  // AHB-Lite master
  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED, AHB_BROKEN} ahb_result_t;

  realtime ahb_aligned_at = -1.0;
  bit      ahb_in_data_phase = 0;
  bit      bus_broken = 0;
  int      ahb_last_waits = 0;
  int      last_command_line = 0;
  int      last_response_line = 0;
  logic [31:0] last_command_word = 32'h0;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'h0;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_align();
    if ($realtime != ahb_aligned_at) begin
      @(posedge hclk);
      #(AHB_DRIVE);
      ahb_aligned_at = $realtime;
    end
  endtask

  // Sample the slave in mid-cycle, then move to the next drive point
  task automatic ahb_cycle(output logic ready, output logic response, output logic [31:0] data,
                           output bit reset_seen);
    @(negedge hclk);
    ready = ahb_hreadyout;
    response = ahb_hresp;
    data = ahb_hrdata;
    reset_seen = (hresetn !== 1'b1);
    @(posedge hclk);
    #(AHB_DRIVE);
    ahb_aligned_at = $realtime;
  endtask

  // One transfer, starting at an aligned address phase
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output ahb_result_t result);
    logic        ready;
    logic        response;
    logic [31:0] data;
    bit          reset_seen;
    int          waits;

    // Address phase
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    rdata = 32'h0;
    waits = 0;
    forever begin
      ahb_cycle(ready, response, data, reset_seen);
      if (reset_seen) begin
        ahb_idle();
        result = AHB_ABORTED;
        return;
      end
      if (ready === 1'b1) break;
      waits++;
      if (ready !== 1'b0 || waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("address phase at 0x%04h not accepted (HREADYOUT %b)", address, ready));
        ahb_idle();
        bus_broken = 1;
        result = AHB_BROKEN;
        return;
      end
    end

    // Data phase
    ahb_idle();
    ahb_hwdata = write ? wdata : $urandom();
    ahb_in_data_phase = 1;
    result = AHB_BROKEN;
    waits = 0;
    forever begin
      ahb_cycle(ready, response, data, reset_seen);
      if (reset_seen) begin
        result = AHB_ABORTED;
        break;
      end
      if (ready === 1'b1 && response === 1'b0) begin
        result = AHB_OKAY;
        rdata = data;
        break;
      end
      if (ready === 1'b0 && response === 1'b1) begin
        // Second cycle of the ERROR response
        ahb_cycle(ready, response, data, reset_seen);
        if (reset_seen) result = AHB_ABORTED;
        else if (ready === 1'b1 && response === 1'b1) result = AHB_ERROR;
        else begin
          fail($sformatf("ERROR response at 0x%04h not held for its second cycle (HREADYOUT %b, HRESP %b)",
                         address, ready, response));
          result = AHB_ERROR;
        end
        break;
      end
      if (ready === 1'b1 && response === 1'b1) begin
        fail($sformatf("one-cycle ERROR response at 0x%04h", address));
        result = AHB_ERROR;
        break;
      end
      if (ready !== 1'b0 || response !== 1'b0) begin
        fail($sformatf("HREADYOUT %b, HRESP %b in the data phase at 0x%04h", ready, response, address));
        bus_broken = 1;
        break;
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("no response at 0x%04h after %0d wait states", address, waits));
        bus_broken = 1;
        break;
      end
    end
    ahb_in_data_phase = 0;
    ahb_last_waits = waits;
  endtask

  // Run every ordinary transfer in one process, so the transfer code is compiled once and
  // not inlined at each of the several hundred call sites.
  bit          agent_request = 0;
  bit          agent_done = 0;
  bit          agent_write;
  logic [15:0] agent_address;
  logic [2:0]  agent_size;
  logic [31:0] agent_wdata;
  logic [31:0] agent_rdata;
  ahb_result_t agent_result;

  initial begin : ahb_agent
    forever begin
      wait (agent_request == 1'b1);
      agent_request = 0;
      agent_rdata = 32'h0;
      if (bus_broken) agent_result = AHB_BROKEN;
      else begin
        ahb_align();
        ahb_transfer(agent_write, agent_address, agent_size, agent_wdata, agent_rdata, agent_result);
      end
      agent_done = 1;
    end
  end

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output ahb_result_t result);
    agent_write = write;
    agent_address = address;
    agent_size = size;
    agent_wdata = wdata;
    agent_done = 0;
    agent_request = 1;
    wait (agent_done == 1'b1);
    agent_done = 0;
    rdata = agent_rdata;
    result = agent_result;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_result_t result;
    ahb_access(1'b1, address, 3'd2, data, unused, result);
    if (result != AHB_OKAY) fail($sformatf("write 0x%04h = 0x%08h ended with %s", address, data, result.name()));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    ahb_result_t result;
    ahb_access(1'b0, address, 3'd2, 32'h0, data, result);
    if (result != AHB_OKAY) fail($sformatf("read 0x%04h ended with %s", address, result.name()));
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] unused;
    ahb_result_t result;
    ahb_access(write, address, size, $urandom(), unused, result);
    if (result != AHB_ERROR) fail($sformatf("%s: %s 0x%04h size %0d ended with %s, expected ERROR",
                                             what, write ? "write" : "read", address, size, result.name()));
  endtask

  task automatic wait_status(input int field, input logic value, input string what, output logic [31:0] status);
    for (int tries = 0; tries < 300; tries++) begin
      read_register(STATUS_ADDRESS, status);
      if (status[field] === value) return;
      if (bus_broken) break;
    end
    fail($sformatf("STATUS bit %0d never became %b (%s), STATUS 0x%08h", field, value, what, status));
  endtask

  task automatic wait_not_busy(output logic [31:0] status);
    wait_status(BUSY, 1'b0, "command and activation finished", status);
  endtask

  // Commands
  function automatic logic [31:0] command_word(logic [1:0] op, int layer, int bank, int word, int set);
    logic [31:0] command;
    command = 32'h0;
    command[1:0] = op;
    command[3:2] = layer[1:0];
    command[4] = bank[0];
    command[13:8] = word[5:0];
    command[19:16] = set[3:0];
    return command;
  endfunction

  task automatic issue_command(input logic [31:0] command, output ahb_result_t result);
    logic [31:0] unused;
    last_command_line = current_line();
    ahb_access(1'b1, COMMAND_ADDRESS, 3'd2, command, unused, result);
    last_response_line = current_line();
    if (result == AHB_OKAY || result == AHB_ERROR) last_command_word = command;
  endtask

  task automatic load_line_buffer(input logic [255:0] line);
    for (int k = 0; k < 8; k++) write_register(LINE_ADDRESS + 16'(4 * k), line[32 * k +: 32]);
  endtask

  task automatic read_line_buffer(output logic [255:0] line);
    logic [31:0] data;
    for (int k = 0; k < 8; k++) begin
      read_register(LINE_ADDRESS + 16'(4 * k), data);
      line[32 * k +: 32] = data;
    end
  endtask

  task automatic write_line(input int layer, input int bank, input int word, input logic [255:0] line);
    ahb_result_t result;
    load_line_buffer(line);
    issue_command(command_word(OP_WRITE_LINE, layer, bank, word, 0), result);
    if (result != AHB_OKAY)
      fail($sformatf("write line layer %0d bank %0d word %0d ended with %s", layer, bank, word, result.name()));
  endtask

  task automatic read_line(input int layer, input int bank, input int word, output logic [255:0] line,
                           output ahb_result_t result);
    line = 256'h0;
    issue_command(command_word(OP_READ_LINE, layer, bank, word, 0), result);
    if (result == AHB_OKAY) read_line_buffer(line);
  endtask

  task automatic check_line(input int layer, input int bank, input int word, input logic [255:0] expected,
                            input string what);
    logic [255:0] line;
    ahb_result_t  result;
    read_line(layer, bank, word, line, result);
    if (result != AHB_OKAY) fail($sformatf("%s: read line ended with %s", what, result.name()));
    else if (line !== expected)
      fail($sformatf("%s: layer %0d bank %0d word %0d reads %h, expected %h", what, layer, bank, word, line, expected));
  endtask

  task automatic activate(input int bank, input int set, output logic [15:0] boundary, output ahb_result_t result);
    logic [31:0] data;
    boundary = 16'h0;
    issue_command(command_word(OP_ACTIVATE, 0, bank, 0, set), result);
    if (result == AHB_OKAY) begin
      read_register(SWAP_SLOT_ADDRESS, data);
      boundary = data[15:0];
      if (data[31:16] !== 16'h0) fail($sformatf("SWAP_SLOT reads 0x%08h, bits 31:16 must be 0", data));
    end
  endtask

  task automatic check_active(input int bank, input int set, input string what);
    logic [31:0] status;
    wait_not_busy(status);
    if (status[ACTIVE_VALID] !== 1'b1 || status[ACTIVE_BANK] !== bank[0] || status[7:4] !== set[3:0])
      fail($sformatf("%s: STATUS 0x%08h, expected bank %0d set %0d active", what, status, bank, set));
  endtask

  function automatic logic [255:0] random_line();
    logic [255:0] line;
    for (int k = 0; k < 8; k++) line[32 * k +: 32] = $urandom();
    return line;
  endfunction

  function automatic logic [255:0] coefficient_word(int layer, int bank, int set, int phase);
    return case_coef[layer * 128 + bank * 64 + set * 4 + phase];
  endfunction

  // Load one set of the case into a bank and set of the block, which may differ from the case's own
  task automatic load_set(input int bank, input int set, input int to_bank, input int to_set);
    note($sformatf("loading set %0d of bank %0d into bank %0d set %0d", set, bank, to_bank, to_set));
    for (int layer = 0; layer < 3; layer++)
      for (int phase = 0; phase < 4; phase++)
        write_line(layer, to_bank, to_set * 4 + phase, coefficient_word(layer, bank, set, phase));
  endtask

  // Case files
  function automatic int count_lines(string path);
    int    file;
    int    count;
    int    first;
    string text;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    count = 0;
    while ($fgets(text, file) > 0) begin
      first = 0;
      while (first < text.len() && (text.getc(first) == " " || text.getc(first) == "\t" ||
                                    text.getc(first) == "\n" || text.getc(first) == "\r"))
        first++;
      if (first >= text.len()) continue;
      if (first + 1 < text.len() && text.substr(first, first + 1) == "//") continue;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  task automatic load_case(input string name);
    string prefix;
    int    lines;
    bit    ok;
    prefix = {"tests/cases/", name};
    ok = 1;

    lines = count_lines({prefix, "_case.hex"});
    if (lines != 7) begin
      fail($sformatf("%s_case.hex has %0d lines, expected 7 (-1: missing)", prefix, lines));
      finish_run();
    end
    $readmemh({prefix, "_case.hex"}, case_info);
    case_length = int'(case_info[0]);
    case_blocks = int'(case_info[1]);
    case_first_boundary = int'(case_info[2]);
    first_bank = int'(case_info[3]);
    first_set = int'(case_info[4]);
    second_bank = int'(case_info[5]);
    second_set = int'(case_info[6]);
    if (case_length < 1 || case_length > 8192 || case_blocks < 1 || case_length * case_blocks > 16384) begin
      fail($sformatf("case %s: S = %0d, K = %0d do not fit the bench", name, case_length, case_blocks));
      finish_run();
    end

    lines = count_lines({prefix, "_coef.hex"});
    if (lines != 384) begin
      fail($sformatf("%s_coef.hex has %0d lines, expected 384", prefix, lines));
      ok = 0;
    end
    lines = count_lines({prefix, "_in.hex"});
    if (lines != case_length) begin
      fail($sformatf("%s_in.hex has %0d lines, expected %0d", prefix, lines, case_length));
      ok = 0;
    end
    lines = count_lines({prefix, "_out.hex"});
    if (lines != case_length * case_blocks) begin
      fail($sformatf("%s_out.hex has %0d lines, expected %0d", prefix, lines, case_length * case_blocks));
      ok = 0;
    end
    if (!ok) finish_run();

    $readmemh({prefix, "_coef.hex"}, case_coef);
    $readmemh({prefix, "_in.hex"}, case_in, 0, case_length - 1);
    $readmemh({prefix, "_out.hex"}, case_out, 0, case_length * case_blocks - 1);

    // Expected valid bits must follow the input
    for (int block = 0; block < case_blocks; block++)
      for (int line = 0; line < case_length; line++) begin
        logic [32:0] expected;
        expected = case_out[block * case_length + line];
        if (expected[32] !== case_in[line][32] || (expected[32] === 1'b0 && expected[31:0] !== 32'h0)) begin
          fail($sformatf("case %s: output line %0d of block %0d disagrees with the input valid", name, line, block));
          finish_run();
        end
      end
    note($sformatf("case %s: S = %0d, K = %0d, B0 = %0d, first bank %0d set %0d, second bank %0d set %0d",
                   name, case_length, case_blocks, case_first_boundary, first_bank, first_set,
                   second_bank, second_set));
  endtask

  // Resets
  int      core_fall_edge;

  task automatic power_on_reset();
    logic [31:0] status;
    note("power-on reset");
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (40) @(posedge clk_core);
    divider_skip = 1;
    divider_check = 1;
    repeat (8) @(posedge hclk);

    // Release hresetn synchronously, then the core between clk_core edges
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
    if (status !== 32'h0) fail($sformatf("STATUS after power-on reset reads 0x%08h, expected 0", status));
  endtask

  // Assert the core reset between clk_core edges
  task automatic core_reset_assert();
    @(negedge clk_core);
    #(core_half_period / 3.0);
    rst_core_n = 1'b0;
    core_fall_edge = edge_number;
  endtask

  task automatic core_reset_release();
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Stream segments
  typedef struct {
    int first_edge;
    int zero_edge;
    int length;
    bit activated;
    int boundary_line;
    int block;
    int check_from;
    int check_to;
    int record_edge;
  } segment_t;

  int latency_min = 1000;
  int latency_max = -1;

  // Map a slot number to the case line driven in that slot
  function automatic int line_of_slot(segment_t segment, logic [15:0] slot);
    int near;
    near = edge_number - segment.zero_edge;
    return unwrap16(slot, near) + segment.zero_edge - segment.first_edge;
  endfunction

  task automatic begin_stream(input int length);
    stream_length = length;
    stream_after = $realtime;
    stream_pending = 1;
  endtask

  task automatic stream_started(inout segment_t segment);
    while (stream_pending) begin
      @(posedge clk_div4_out);
      #0.2;
    end
    segment.first_edge = stream_first_edge;
    segment.length = stream_length;
  endtask

  // Open a segment with a core reset pulse, slot 0 near line 0
  task automatic open_segment(output segment_t segment, input int length);
    logic [31:0] status;
    segment.activated = 0;
    segment.block = 0;
    segment.zero_edge = 0;
    segment.record_edge = 0;
    core_reset_assert();
    segment.check_from = core_fall_edge + 3;
    wait_slots(4);
    begin_stream(length);
    core_reset_release();
    stream_started(segment);
    note($sformatf("stream of %0d lines from edge %0d", length, segment.first_edge));
    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
  endtask

  // Find edge 0 from the feedback record, whose pair n holds the word fed at edge c + n
  task automatic locate_edge_zero(inout segment_t segment);
    logic [31:0] status;
    logic [31:0] capture_slot;
    logic [31:0] pair;
    int          strobe_edge;
    int          pair_edge;
    int          zero_edge;
    longint      core_cycles;
    bit          found;

    write_register(CAPTURE_ADDRESS, 32'h1);
    wait_status(CAPTURE_ARMED, 1'b1, "capture armed", status);

    // Raise the strobe in mid-slot, so it is first seen at the next edge
    @(posedge clk_div4_out);
    @(negedge clk_core);
    slot_strobe = 1'b1;
    strobe_edge = edge_number + 1;
    repeat (6) @(posedge clk_div4_out);
    @(negedge clk_core);
    slot_strobe = 1'b0;

    wait_status(CAPTURE_RUNNING, 1'b1, "capture running", status);
    read_register(CAPTURE_SLOT_ADDRESS, capture_slot);
    if (capture_slot[31:16] !== 16'h0) fail($sformatf("CAPTURE_SLOT reads 0x%08h, bits 31:16 must be 0", capture_slot));
    wait_until_edge(strobe_edge + 24);

    found = 0;
    for (int n = 0; n < 16 && !found; n++) begin
      read_register(FEEDBACK_RECORD + 16'(4 * n), pair);
      if (pair !== 32'h0) begin
        found = 1;
        if (pair[31:16] !== (pair[15:0] ^ FEEDBACK_KEY)) begin
          fail($sformatf("feedback pair %0d reads 0x%08h, which the bench never fed", n, pair));
          found = 0;
          break;
        end
        pair_edge = unwrap16(pair[15:0], strobe_edge);
        segment.record_edge = pair_edge - n;
        zero_edge = segment.record_edge - int'(capture_slot[15:0]);
      end
    end
    if (!found) begin
      fail("no fed word found in the first 16 feedback pairs, edge 0 assumed at the first streamed edge");
      segment.zero_edge = segment.first_edge;
      return;
    end
    if (zero_edge < 1 || zero_edge > edge_number) begin
      fail($sformatf("CAPTURE_SLOT %0d and the feedback record put edge 0 at bench edge %0d, which is impossible",
                     capture_slot[15:0], zero_edge));
      segment.zero_edge = segment.first_edge;
      return;
    end
    segment.zero_edge = zero_edge;

    if (segment.record_edge < strobe_edge + 2 || segment.record_edge > strobe_edge + 4)
      fail($sformatf("capture starts %0d slots after the strobe was first seen, expected 2 to 4",
                     segment.record_edge - strobe_edge));
    core_cycles = edge_core[zero_edge] - core_release_edges;
    check_release(zero_edge);
    note($sformatf("edge 0 is bench edge %0d, %0d clk_core cycles after the release, line offset %0d",
                   zero_edge, core_cycles, zero_edge - segment.first_edge));
  endtask

  task automatic first_activation(inout segment_t segment, input int bank, input int set);
    logic [15:0] boundary;
    ahb_result_t result;
    activate(bank, set, boundary, result);
    if (result != AHB_OKAY) begin
      logic [31:0] status;
      fail($sformatf("activation of bank %0d set %0d ended with %s", bank, set, result.name()));
      wait_slots(16);
      read_register(STATUS_ADDRESS, status);
      if (status[ACTIVE_VALID] !== 1'b0)
        fail($sformatf("the activation ended with %s but STATUS 0x%08h shows a bank active", result.name(), status));
      return;
    end
    segment.activated = 1;
    segment.boundary_line = int'(boundary);
    note($sformatf("bank %0d set %0d activated, SWAP_SLOT %0d", bank, set, boundary));
  endtask

  // Check that the last activation's boundary lies from its issue to 4 slots after its response
  task automatic check_boundary_range(input int boundary_line);
    if (boundary_line < last_command_line || boundary_line > last_response_line + 4)
      fail($sformatf("boundary line %0d lies outside lines %0d to %0d of the activation", boundary_line,
                     last_command_line, last_response_line + 4));
  endtask

  // Convert a boundary slot once edge 0 is known
  task automatic resolve_boundary(inout segment_t segment, input logic [15:0] slot);
    segment.boundary_line = line_of_slot(segment, slot);
  endtask

  function automatic logic [32:0] expected_output(segment_t segment, int input_edge);
    logic [32:0] word;
    int          line;
    if (input_edge < segment.zero_edge) return 33'h0;
    word = drive_log[input_edge];
    if (word[32] !== 1'b1) return 33'h0;
    line = input_edge - segment.first_edge;
    if (line < 0 || line >= segment.length) return 33'h1_DEAD_BEEF;
    if (!segment.activated || line < segment.boundary_line + 4) return {1'b1, 32'h0};
    return case_out[segment.block * case_length + line];
  endfunction

  function automatic int measure_latency(segment_t segment, output bit exact);
    int best_lag;
    int best_misses;
    int fits;
    best_lag = -1;
    best_misses = 1 << 30;
    fits = 0;
    for (int lag = 1; lag <= 15; lag++) begin
      int misses;
      misses = 0;
      for (int e = segment.check_from; e <= segment.check_to; e++) begin
        logic accepted;
        accepted = (e - lag >= segment.zero_edge) ? drive_log[e - lag][32] : 1'b0;
        if (seen_log[e][32] !== accepted) misses++;
      end
      if (misses == 0) fits++;
      if (misses < best_misses) begin
        best_misses = misses;
        best_lag = lag;
      end
    end
    exact = (fits == 1);
    return best_lag;
  endfunction

  task automatic check_segment(input segment_t segment, input string label);
    int          mismatches;
    int          compared;
    int          data_checked;
    int          latency;
    int          dropped;
    bit          exact;
    logic [32:0] expected;

    dropped = segment.zero_edge - segment.first_edge;
    if (dropped < 0) dropped = 0;
    if (segment.activated && segment.boundary_line + 4 < dropped + 6)
      fail($sformatf("%s: boundary line %0d leaves too little history for the comparison", label,
                     segment.boundary_line));

    mismatches = 0;
    compared = 0;
    data_checked = 0;
    for (int e = segment.check_from; e <= segment.check_to; e++) begin
      expected = expected_output(segment, e - LATENCY);
      compared++;
      if (expected[32] === 1'b1 && expected[31:0] !== 32'h0) data_checked++;
      if (seen_log[e] !== expected) begin
        mismatches++;
        if (mismatches <= 12)
          fail($sformatf("%s: edge %0d (line %0d, slot %0d): tx_out valid %b data %h, expected valid %b data %h",
                         label, e, e - LATENCY - segment.first_edge, e - LATENCY - segment.zero_edge,
                         seen_log[e][32], seen_log[e][31:0], expected[32], expected[31:0]));
        else error_count++;
      end
    end
    if (data_checked == 0) fail($sformatf("%s: no nonzero output was compared", label));

    latency = measure_latency(segment, exact);
    if (!exact || latency != LATENCY)
      fail($sformatf("%s: the valid pattern fits no single latency of 8 slots (best fit %0d slots)", label, latency));
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    note($sformatf("%s: %0d output slots compared (%0d with data), %0d mismatches, latency %0d slots",
                   label, compared, data_checked, mismatches, latency));
  endtask

  task automatic report_latency();
    if (latency_max < 0) return;
    $display("FIGURE latency_samples %0d", latency_max);
    if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d slots", latency_min, latency_max));
  endtask

  // Wait for the stream's last output, then close the segment
  task automatic finish_stream(inout segment_t segment);
    segment.check_to = segment.first_edge + segment.length + LATENCY + 2;
    wait_until_edge(segment.check_to + 1);
  endtask

  // Standard stream run: load, reset, activate, locate edge 0, compare
  task automatic stream_case(input string name, input int length, output segment_t segment,
                             input bit equal_swaps = 0);
    logic [15:0] boundary;
    load_case(name);
    if (length > case_length) length = case_length;
    power_on_reset();
    load_set(first_bank, first_set, first_bank, first_set);
    check_line(2, first_bank, first_set * 4 + 3, coefficient_word(2, first_bank, first_set, 3), "loaded line");
    open_segment(segment, length);
    first_activation(segment, first_bank, first_set);
    boundary = segment.boundary_line[15:0];
    locate_edge_zero(segment);
    resolve_boundary(segment, boundary);
    check_boundary_range(segment.boundary_line);
    check_active(first_bank, first_set, "first activation");
    if (equal_swaps) swap_equal_sets(segment);
    finish_stream(segment);
    check_segment(segment, name);
  endtask

  // Double every weight of a word and raise the scale exponent of word 3 by one
  // With r doubled as well, acc becomes 2 acc + (1 for e = 0), so every layer output is unchanged.
  function automatic logic [255:0] doubled_word(logic [255:0] word, int phase, output bit fits);
    logic signed [7:0] weight;
    fits = 1;
    for (int j = 0; j < 28; j++) begin
      weight = word[8 * j +: 8];
      if (weight > 63 || weight < -64) fits = 0;
      word[8 * j +: 8] = weight <<< 1;
    end
    if (phase == 3) begin
      if (word[251:248] == 4'd15) fits = 0;
      word[251:248] = word[251:248] + 4'd1;
    end
    return word;
  endfunction

  task automatic load_doubled_set(input int bank, input int set, input int to_bank, input int to_set);
    logic [255:0] word;
    bit           fits;
    note($sformatf("loading set %0d of bank %0d, doubled, into bank %0d set %0d", set, bank, to_bank, to_set));
    for (int layer = 0; layer < 3; layer++)
      for (int phase = 0; phase < 4; phase++) begin
        word = doubled_word(coefficient_word(layer, bank, set, phase), phase, fits);
        if (!fits) fail($sformatf("layer %0d word %0d of the case cannot be doubled", layer, phase));
        write_line(layer, to_bank, to_set * 4 + phase, word);
      end
  endtask

  // Switch between the set and its doubled copy in mid-stream, which must not change a single output
  task automatic swap_equal_sets(input segment_t segment);
    logic [15:0] boundary;
    ahb_result_t result;
    int          bank;
    int          set;
    int          boundary_line;
    load_doubled_set(first_bank, first_set, 1 - first_bank, 10);
    for (int swap = 1; swap <= 3; swap++) begin
      bank = (swap % 2 == 1) ? 1 - first_bank : first_bank;
      set = (swap % 2 == 1) ? 10 : first_set;
      wait_until_line(swap * segment.length / 4 + $urandom_range(3));
      activate(bank, set, boundary, result);
      if (result != AHB_OKAY) fail($sformatf("activation of bank %0d set %0d ended with %s", bank, set, result.name()));
      boundary_line = line_of_slot(segment, boundary);
      note($sformatf("bank %0d set %0d active from line %0d, issued at line %0d and answered at line %0d", bank, set,
                     boundary_line, last_command_line, last_response_line));
      check_boundary_range(boundary_line);
      check_active(bank, set, "activation of an equal set");
    end
  endtask

  // Runs
  task automatic run_workload();
    segment_t segment;
    int       run_start;
    int       run_length;
    int       best_start;
    int       best_length;
    realtime  span;

    stream_case("workload", 5000, segment, 1);

    // Longest run of consecutive valid outputs
    best_length = 0;
    run_length = 0;
    for (int e = segment.check_from; e <= segment.check_to; e++) begin
      if (seen_log[e][32] === 1'b1) begin
        if (run_length == 0) run_start = e;
        run_length++;
        if (run_length > best_length) begin
          best_length = run_length;
          best_start = run_start;
        end
      end
      else run_length = 0;
    end
    if (best_length < RECORD_PAIRS) begin
      fail($sformatf("only %0d consecutive valid outputs, at least %0d needed for throughput", best_length, RECORD_PAIRS));
      return;
    end
    span = edge_time[best_start + best_length - 1] - edge_time[best_start];
    note($sformatf("%0d consecutive valid outputs in %0.3f ns", best_length, span));
    $display("FIGURE throughput_msps %0.2f", (best_length - 1) * 1000.0 / span);
  endtask

  task automatic run_invalid();
    segment_t segment;
    stream_case("invalid", 400, segment);
  endtask

  task automatic run_saturation();
    segment_t segment;
    stream_case("saturation", 600, segment);
  endtask

  // Second activation through the transition, then commands aimed at the active bank
  task automatic run_swap();
    segment_t     segment;
    logic [15:0]  first_boundary;
    logic [15:0]  second_boundary;
    logic [31:0]  swap_slot;
    logic [255:0] garbage;
    logic [255:0] line;
    ahb_result_t  result;
    int           aims [3] = '{3, 16, 28};

    load_case("swap");
    power_on_reset();
    load_set(first_bank, first_set, first_bank, first_set);
    load_set(second_bank, second_set, second_bank, second_set);
    swap_segment(8, segment, first_boundary, second_boundary);

    // Commands naming the active bank fail and change nothing
    note("commands aimed at the active bank");
    garbage = random_line();
    load_line_buffer(garbage);
    issue_command(command_word(OP_WRITE_LINE, 1, second_bank, second_set * 4 + 2, 0), result);
    if (result != AHB_ERROR) fail($sformatf("write line to the active bank ended with %s", result.name()));
    issue_command(command_word(OP_READ_LINE, 0, second_bank, second_set * 4, 0), result);
    if (result != AHB_ERROR) fail($sformatf("read line from the active bank ended with %s", result.name()));
    read_line_buffer(line);
    if (line !== garbage) fail("a failed read line changed the line buffer");
    issue_command(command_word(OP_ACTIVATE, 0, second_bank, 0, 7), result);
    if (result != AHB_ERROR) fail($sformatf("activation naming the active bank ended with %s", result.name()));
    check_active(second_bank, second_set, "after the failed commands");
    read_register(SWAP_SLOT_ADDRESS, swap_slot);
    if (swap_slot[15:0] !== second_boundary) fail($sformatf("SWAP_SLOT changed to %0d after a failed activation", swap_slot[15:0]));

    finish_stream(segment);
    check_segment(segment, "swap");

    // The failed write left the word alone
    activate(first_bank, first_set, first_boundary, result);
    if (result != AHB_OKAY) fail($sformatf("activation back to bank %0d ended with %s", first_bank, result.name()));
    check_line(1, second_bank, second_set * 4 + 2, coefficient_word(1, second_bank, second_set, 2),
               "word aimed at by the failed write");

    // Move the second boundary over the rest of the case, so other samples meet the switch
    foreach (aims[i]) begin
      swap_segment(aims[i], segment, first_boundary, second_boundary);
      finish_stream(segment);
      check_segment(segment, $sformatf("swap at block %0d", segment.block));
    end
  endtask

  // Stream the case from a core reset, with the second boundary aimed at line B0 + aim
  task automatic swap_segment(input int aim, output segment_t segment, output logic [15:0] first_boundary,
                              output logic [15:0] second_boundary);
    ahb_result_t result;
    int          command_lag;
    int          boundary_line;

    open_segment(segment, case_length);
    first_activation(segment, first_bank, first_set);
    first_boundary = segment.boundary_line[15:0];
    locate_edge_zero(segment);
    resolve_boundary(segment, first_boundary);
    check_boundary_range(segment.boundary_line);
    command_lag = segment.boundary_line - last_command_line;
    check_active(first_bank, first_set, "first activation");

    wait_until_line(case_first_boundary + aim - command_lag);
    note($sformatf("second activation issued at line %0d", current_line()));
    activate(second_bank, second_set, second_boundary, result);
    if (result != AHB_OKAY) fail($sformatf("second activation ended with %s", result.name()));
    boundary_line = line_of_slot(segment, second_boundary);
    check_boundary_range(boundary_line);
    segment.block = boundary_line - case_first_boundary;
    note($sformatf("second boundary: SWAP_SLOT %0d, line %0d, block %0d", second_boundary, boundary_line, segment.block));
    if (segment.block < 0 || segment.block >= case_blocks) begin
      fail($sformatf("second boundary at line %0d lies outside lines %0d to %0d of the case", boundary_line,
                     case_first_boundary, case_first_boundary + case_blocks - 1));
      segment.block = 0;
    end
  endtask

  // Core reset alone in mid-traffic with a partly loaded shadow bank, and during an activation
  task automatic run_core_reset();
    segment_t     first;
    segment_t     second;
    segment_t     third;
    logic [15:0]  boundary;
    logic [31:0]  status;
    logic [31:0]  data;
    logic [255:0] old_line;
    logic [255:0] new_line;
    logic [255:0] line;
    ahb_result_t  result;
    logic [255:0] first_cycle_line;
    bit           first_write_done;
    bit           in_flight;

    load_case("swap");
    power_on_reset();
    load_set(first_bank, first_set, first_bank, first_set);
    old_line = random_line();
    write_line(2, first_bank, 9 * 4, old_line);
    first_cycle_line = random_line();
    write_line(1, second_bank, second_set * 4 + 2, first_cycle_line);

    // Most of the shadow bank, without layer 2 words 2 and 3 and layer 1 word 2
    note("loading part of the shadow bank");
    for (int word = 0; word < 4; word++)
      write_line(0, second_bank, second_set * 4 + word, coefficient_word(0, second_bank, second_set, word));
    for (int word = 0; word < 4; word++)
      if (word != 2) write_line(1, second_bank, second_set * 4 + word, coefficient_word(1, second_bank, second_set, word));
    for (int word = 0; word < 2; word++)
      write_line(2, second_bank, second_set * 4 + word, coefficient_word(2, second_bank, second_set, word));

    // Segment 1, cut by a core reset in mid-traffic
    open_segment(first, case_first_boundary - 4);
    first_activation(first, first_bank, first_set);
    boundary = first.boundary_line[15:0];
    locate_edge_zero(first);
    resolve_boundary(first, boundary);
    wait_until_line(first.boundary_line + 60);
    note("core reset in mid-traffic");
    core_reset_assert();
    first.check_to = core_fall_edge;
    check_segment(first, "before the reset");

    // Requests while the core is in reset
    wait_status(CORE_RESET, 1'b1, "core in reset", status);
    if (status[ACTIVE_VALID] !== 1'b0) fail($sformatf("STATUS 0x%08h shows an active bank in reset", status));
    wait_status(CAPTURE_RUNNING, 1'b0, "capture stopped", status);
    if (status[CAPTURE_DONE] !== 1'b0 || status[CAPTURE_ARMED] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after a capture was stopped by the reset", status));
    issue_command(command_word(OP_ACTIVATE, 0, second_bank, 0, second_set), result);
    if (result != AHB_ERROR) fail($sformatf("activation in core reset ended with %s", result.name()));
    new_line = random_line();
    load_line_buffer(new_line);
    issue_command(command_word(OP_WRITE_LINE, 2, first_bank, 9 * 4, 0), result);
    if (result != AHB_ERROR) fail($sformatf("write line in core reset ended with %s", result.name()));
    expect_error(1'b0, OUTPUT_RECORD, 3'd2, "capture read in core reset");
    expect_error(1'b0, FEEDBACK_RECORD + 16'h4, 3'd2, "capture read in core reset");

    // Segment 2: valid samples through the release, the rest of the bank loaded, activation late
    load_line_buffer(coefficient_word(1, second_bank, second_set, 2));
    begin_stream(case_length);
    stream_started(second);
    second.activated = 0;
    second.block = 0;
    second.check_from = first.check_to + 3;
    wait_slots(3);
    core_reset_release();
    ahb_align();
    issue_command(command_word(OP_WRITE_LINE, 1, second_bank, second_set * 4 + 2, 0), result);
    first_write_done = (result == AHB_OKAY);
    if (result != AHB_OKAY && result != AHB_ERROR)
      fail($sformatf("write line in the first cycle after the core reset ended with %s", result.name()));
    note($sformatf("write line in the first hclk cycle after the release: %s", result.name()));
    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
    wait_slots(30);
    read_line(1, second_bank, second_set * 4 + 2, line, result);
    if (result != AHB_OKAY) fail($sformatf("read line after the core reset ended with %s", result.name()));
    else if (first_write_done && line !== coefficient_word(1, second_bank, second_set, 2))
      fail("the write line in the first cycle after the core reset ended with OKAY but was not carried out");
    else if (!first_write_done && line !== first_cycle_line)
      fail("the write line in the first cycle after the core reset ended with ERROR but was carried out");
    if (!first_write_done)
      write_line(1, second_bank, second_set * 4 + 2, coefficient_word(1, second_bank, second_set, 2));
    for (int word = 2; word < 4; word++)
      write_line(2, second_bank, second_set * 4 + word, coefficient_word(2, second_bank, second_set, word));
    read_register(STATUS_ADDRESS, status);
    if (status[ACTIVE_VALID] !== 1'b0 || status[CORE_RESET] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after the core reset, expected no active bank", status));
    locate_edge_zero(second);
    wait_until_line(case_first_boundary + 6);
    read_register(STATUS_ADDRESS, status);
    if (status[ACTIVE_VALID] !== 1'b0) fail($sformatf("STATUS 0x%08h: a bank became active by itself", status));
    first_activation(second, second_bank, second_set);
    resolve_boundary(second, 16'(second.boundary_line));
    if (second.boundary_line < case_first_boundary + 4)
      fail($sformatf("late activation landed on line %0d, before the case's new-set region", second.boundary_line));
    check_line(2, first_bank, 9 * 4, old_line, "word aimed at while the core was in reset");
    finish_stream(second);
    check_segment(second, "after the mid-traffic reset");

    // Core reset while an activation is in flight
    note("core reset during an activation command");
    in_flight = 0;
    fork
      issue_command(command_word(OP_ACTIVATE, 0, first_bank, 0, first_set), result);
      begin
        wait (ahb_in_data_phase == 1'b1);
        #0.5;
        in_flight = ahb_in_data_phase;
        rst_core_n = 1'b0;
        core_fall_edge = edge_number;
      end
    join
    if (!in_flight) fail("the activation finished before the core reset fell");
    if (result != AHB_ERROR) fail($sformatf("activation in flight at a core reset ended with %s", result.name()));
    wait_slots(8);
    begin_stream(case_length);
    third.activated = 0;
    third.block = 0;
    third.check_from = core_fall_edge + 3;
    core_reset_release();

    // Accesses in the first cycle after the release
    ahb_align();
    read_register(STATUS_ADDRESS, status);
    write_register(LINE_ADDRESS, 32'hA5C3_0F96);
    check_register(LINE_ADDRESS, 32'hA5C3_0F96, "LINE0 after the core reset");
    stream_started(third);

    // No bank becomes active by itself
    for (int probe = 0; probe < 8; probe++) begin
      wait_slots(8);
      read_register(STATUS_ADDRESS, status);
      if (status[ACTIVE_VALID] !== 1'b0 || status[BUSY] !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h after a core reset that met an activation", status));
        break;
      end
    end
    locate_edge_zero(third);
    wait_until_line(case_first_boundary + 6);
    first_activation(third, second_bank, second_set);
    resolve_boundary(third, 16'(third.boundary_line));
    if (third.boundary_line < case_first_boundary + 4)
      fail($sformatf("late activation landed on line %0d, before the case's new-set region", third.boundary_line));
    finish_stream(third);
    check_segment(third, "after the reset during an activation");

    // Activation in the first hclk cycle after a core reset, carried out exactly when OKAY
    note("activation in the first hclk cycle after a core reset");
    core_reset_assert();
    wait_slots(6);
    core_reset_release();
    ahb_align();
    activate(second_bank, second_set, boundary, result);
    note($sformatf("activation in the first cycle after the release: %s", result.name()));
    wait_slots(40);
    read_register(STATUS_ADDRESS, status);
    if (result == AHB_OKAY) begin
      if (status[ACTIVE_VALID] !== 1'b1 || status[ACTIVE_BANK] !== second_bank[0] || status[7:4] !== second_set[3:0])
        fail($sformatf("the activation ended with OKAY but STATUS reads 0x%08h", status));
    end
    else if (result == AHB_ERROR) begin
      if (status[ACTIVE_VALID] !== 1'b0)
        fail($sformatf("the activation ended with ERROR but STATUS 0x%08h shows bank %0d set %0d active", status,
                       status[ACTIVE_BANK], status[7:4]));
    end
    else fail($sformatf("activation in the first cycle after the release ended with %s", result.name()));

    // Commands that meet the release at every point, each carried out exactly when it ends with OKAY
    note("write lines and activations across the core release");
    for (int step = 0; step < 20; step++) begin
      release_meets_write_line(step - 12);
      release_meets_activation(step - 12);
    end
  endtask

  // Release the core offset clk_core cycles after the command is queued, the command going out on
  // the next hclk edge, so the steps move the release over the command in units finer than hclk
  task automatic command_across_release(input logic [31:0] command, input int offset, output ahb_result_t result);
    core_reset_assert();
    wait_slots(3);
    fork
      begin
        repeat (12) @(posedge clk_core);
        issue_command(command, result);
      end
      begin
        repeat (12 + offset) @(posedge clk_core);
        core_reset_release();
      end
    join
    if (result != AHB_OKAY && result != AHB_ERROR)
      fail($sformatf("command 0x%08h with the release %0d clk_core cycles after it ended with %s", command, offset,
                     result.name()));
  endtask

  task automatic release_meets_write_line(input int offset);
    logic [255:0] old_line;
    logic [255:0] offered;
    logic [255:0] line;
    logic [31:0]  status;
    ahb_result_t  result;
    ahb_result_t  read_result;
    old_line = random_line();
    write_line(0, 0, 61, old_line);
    offered = random_line();
    load_line_buffer(offered);
    command_across_release(command_word(OP_WRITE_LINE, 0, 0, 61, 0), offset, result);
    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
    read_line(0, 0, 61, line, read_result);
    if (read_result != AHB_OKAY) fail($sformatf("read line after the release ended with %s", read_result.name()));
    else if (result == AHB_OKAY && line !== offered)
      fail($sformatf("a write line with the release %0d clk_core cycles after it ended with OKAY but was not carried out",
                     offset));
    else if (result == AHB_ERROR && line !== old_line)
      fail($sformatf("a write line with the release %0d clk_core cycles after it ended with ERROR but was carried out",
                     offset));
    note($sformatf("write line, release %0d clk_core cycles after it: %s", offset, result.name()));
  endtask

  task automatic release_meets_activation(input int offset);
    logic [31:0] status;
    ahb_result_t result;
    command_across_release(command_word(OP_ACTIVATE, 0, 1, 0, 12), offset, result);
    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
    wait_slots(12);
    wait_not_busy(status);
    if (result == AHB_OKAY && (status[ACTIVE_VALID] !== 1'b1 || status[ACTIVE_BANK] !== 1'b1 || status[7:4] !== 4'd12))
      fail($sformatf("an activation with the release %0d clk_core cycles after it ended with OKAY, STATUS 0x%08h",
                     offset, status));
    else if (result == AHB_ERROR && status[ACTIVE_VALID] !== 1'b0)
      fail($sformatf("an activation with the release %0d clk_core cycles after it ended with ERROR, STATUS 0x%08h",
                     offset, status));
    note($sformatf("activation, release %0d clk_core cycles after it: %s", offset, result.name()));
  endtask

  // Core reset swept across an activation in mid-traffic
  // Each step drops rst_core_n one clk_core cycle later against the activation, and its reset opens
  // the segment of the next step. Offsets count from the first clk_core edge after the hclk edge that
  // ends the first data-phase cycle, the earliest edge on which the command can reach the core.
  localparam int SWEEP_FIRST = -6;
  localparam int SWEEP_LAST  = 48;

  realtime hclk_rise = -1.0;
  realtime hclk_period = -1.0;

  always @(posedge hclk) begin
    if (hclk_rise >= 0.0) hclk_period = $realtime - hclk_rise;
    hclk_rise = $realtime;
  end

  task automatic run_core_reset_activate();
    segment_t segment;
    int       late_steps;

    load_case("swap");
    power_on_reset();
    load_set(first_bank, first_set, first_bank, first_set);
    load_set(second_bank, second_set, second_bank, second_set);
    open_segment(segment, case_length);

    // Sweep until two resets have fallen after the bus response
    late_steps = 0;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST && late_steps < 2; offset++) begin
      activate_after_reset(segment);
      reset_meets_activation(segment, offset, late_steps);
    end
    if (late_steps < 2)
      fail($sformatf("a reset %0d clk_core cycles after the origin still fell before the bus response", SWEEP_LAST));
    activate_after_reset(segment);
  endtask

  // Find edge 0, check that no bank is active, then activate bank A of the case and check the quiet outputs
  task automatic activate_after_reset(inout segment_t segment);
    logic [31:0] status;
    locate_edge_zero(segment);
    read_register(STATUS_ADDRESS, status);
    if (status[ACTIVE_VALID] !== 1'b0 || status[BUSY] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after a core reset, before any activation", status));
    segment.check_to = edge_number + LATENCY;
    first_activation(segment, first_bank, first_set);
    if (segment.activated) begin
      resolve_boundary(segment, segment.boundary_line[15:0]);
      check_boundary_range(segment.boundary_line);
      check_active(first_bank, first_set, "activation after a core reset");
    end
    check_quiet_outputs(segment);
  endtask

  // Outputs from the reset to the first activation carry no data, and the valid follows the input by the latency
  task automatic check_quiet_outputs(input segment_t segment);
    logic [32:0] expected;
    int          mismatches;
    int          valid_outputs;
    int          latency;
    bit          exact;
    segment.activated = 0;
    wait_until_edge(segment.check_to + 1);
    mismatches = 0;
    valid_outputs = 0;
    for (int e = segment.check_from; e <= segment.check_to; e++) begin
      expected = expected_output(segment, e - LATENCY);
      if (expected[32] === 1'b1) valid_outputs++;
      if (seen_log[e] !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("after a core reset: edge %0d (slot %0d): tx_out valid %b data %h, expected valid %b data %h",
                         e, e - LATENCY - segment.zero_edge, seen_log[e][32], seen_log[e][31:0], expected[32],
                         expected[31:0]));
        else error_count++;
      end
    end
    if (valid_outputs == 0) fail("after a core reset: no valid output was compared");
    latency = measure_latency(segment, exact);
    if (!exact || latency != LATENCY)
      fail($sformatf("after a core reset: the valid pattern fits no single latency of 8 slots (best fit %0d slots)",
                     latency));
  endtask

  // Activate bank B of the case with rst_core_n falling in the low phase before clk_core edge offset
  task automatic reset_meets_activation(inout segment_t segment, input int offset, inout int late_steps);
    logic [31:0] previous;
    logic [31:0] swap_slot;
    logic [31:0] status;
    ahb_result_t result;
    realtime     core_period;
    realtime     origin;
    realtime     fall_time;
    realtime     data_time;
    realtime     response_time;
    int          issue_edge;
    int          response_edge;
    int          first_slot;
    int          last_slot;
    int          swap;

    // Place the fall from the origin of this command
    read_register(SWAP_SLOT_ADDRESS, previous);
    ahb_align();
    core_period = 2.0 * core_half_period;
    origin = last_core_rise;
    while (origin <= hclk_rise + 2.0 * hclk_period) origin += core_period;
    fall_time = origin + (offset - 1) * core_period + 2.0 * core_period / 3.0;
    if (fall_time <= $realtime) begin
      fail($sformatf("the reset %0d clk_core cycles after the origin lies in the past", offset));
      return;
    end
    issue_edge = edge_number;
    if (issue_edge + 1 - segment.first_edge >= segment.length) fail("the stream ended before the activation");

    fork
      begin
        issue_command(command_word(OP_ACTIVATE, 0, second_bank, 0, second_set), result);
        response_time = $realtime - AHB_DRIVE;
        response_edge = edge_number;
      end
      begin
        wait (ahb_in_data_phase == 1'b1);
        data_time = $realtime - AHB_DRIVE;
      end
      begin
        #(fall_time - $realtime);
        rst_core_n = 1'b0;
        core_fall_edge = edge_number;
      end
    join

    // Judge the answer by where the reset fell
    read_register(SWAP_SLOT_ADDRESS, swap_slot);
    if (swap_slot[31:16] !== 16'h0) fail($sformatf("SWAP_SLOT reads 0x%08h, bits 31:16 must be 0", swap_slot));
    swap = unwrap16(swap_slot[15:0], edge_number - segment.zero_edge);
    first_slot = issue_edge + 1 - segment.zero_edge;
    last_slot = ((fall_time < response_time) ? core_fall_edge : response_edge) + 1 - segment.zero_edge + 4;
    note($sformatf("offset %0d: rst_core_n fell %0.3f ns from the data phase, %0.3f ns from the response: %s, SWAP_SLOT %0d",
                   offset, fall_time - data_time, fall_time - response_time, result.name(), swap));
    if (fall_time < data_time && result != AHB_ERROR)
      fail($sformatf("a core reset before the data phase: the activation ended with %s, expected ERROR", result.name()));
    else if (fall_time > response_time && result != AHB_OKAY)
      fail($sformatf("a core reset after the response: the activation ended with %s, expected OKAY", result.name()));
    else if (result != AHB_OKAY && result != AHB_ERROR)
      fail($sformatf("a core reset at offset %0d: the activation ended with %s", offset, result.name()));
    if (result == AHB_OKAY && (swap < first_slot || swap > last_slot))
      fail($sformatf("a core reset at offset %0d: the activation ended with OKAY, but SWAP_SLOT reads %0d, not %0d to %0d",
                     offset, swap, first_slot, last_slot));
    if (result == AHB_ERROR && swap_slot !== previous && (swap < first_slot || swap > last_slot))
      fail($sformatf("a core reset at offset %0d: the activation ended with ERROR, and SWAP_SLOT changed to %0d",
                     offset, swap));
    if (fall_time > response_time) late_steps++;

    // Release into the next segment
    segment.activated = 0;
    segment.block = 0;
    segment.zero_edge = 0;
    segment.record_edge = 0;
    segment.check_from = core_fall_edge + 3;
    wait_slots(4);
    begin_stream(case_length);
    core_reset_release();
    stream_started(segment);
    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
    if (status[ACTIVE_VALID] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after a core reset that met an activation, expected no active bank", status));
  endtask

  // hresetn alone during a write line and during an activation, with accesses right after
  task automatic run_hclk_reset();
    segment_t     segment;
    logic [15:0]  boundary;
    logic [31:0]  status;
    logic [31:0]  data;
    logic [31:0]  command;
    logic [255:0] old_line;
    logic [255:0] commanded_line;
    logic [255:0] line;
    logic [255:0] mixed_line;
    ahb_result_t  result;
    int           other_bank;
    int           other_set;
    int           hreset_edge;
    int           command_waits;

    load_case("workload");
    power_on_reset();
    load_set(first_bank, first_set, first_bank, first_set);

    // The same coefficients in the other bank, so either outcome streams the same words
    other_bank = 1 - first_bank;
    other_set = 15 - first_set;
    load_set(first_bank, first_set, other_bank, other_set);
    old_line = random_line();
    write_line(1, other_bank, 7 * 4 + 1, old_line);

    open_segment(segment, 1500);
    first_activation(segment, first_bank, first_set);
    boundary = segment.boundary_line[15:0];
    locate_edge_zero(segment);
    resolve_boundary(segment, boundary);

    // hresetn at three points of a write line, spread over its measured wait states
    for (int attempt = 0; attempt < 3; attempt++) begin
      logic [31:0] previous;
      old_line = random_line();
      write_line(1, other_bank, 7 * 4 + 1, old_line);
      command_waits = ahb_last_waits;
      note($sformatf("hresetn %0d of %0d wait states into a write line", attempt * command_waits / 3, command_waits));
      read_line(1, other_bank, 0, line, result);
      previous = last_command_word;
      commanded_line = random_line();
      load_line_buffer(commanded_line);
      command = command_word(OP_WRITE_LINE, 1, other_bank, 7 * 4 + 1, 0);
      hreset_during_command(command, attempt * command_waits / 3);
      hreset_edge = edge_number;

      // First address phase on the edge that samples hresetn high
      release_hresetn_with_write(LINE_ADDRESS, 32'h0123_4567, result);
      if (result != AHB_OKAY) fail($sformatf("write in the first cycle after hresetn ended with %s", result.name()));
      check_register(LINE_ADDRESS, 32'h0123_4567, "LINE0 written in the first cycle after hresetn");

      // Rewrite half of the line buffer, then check the other half and COMMAND
      mixed_line = commanded_line;
      mixed_line[31:0] = 32'h0123_4567;
      for (int k = 1; k < 4; k++) begin
        data = $urandom();
        mixed_line[32 * k +: 32] = data;
        write_register(LINE_ADDRESS + 16'(4 * k), data);
      end
      for (int k = 4; k < 8; k++)
        check_register(LINE_ADDRESS + 16'(4 * k), commanded_line[32 * k +: 32], "line buffer kept through hresetn");
      read_register(COMMAND_ADDRESS, data);
      if (data !== previous && data !== command)
        fail($sformatf("COMMAND reads 0x%08h after hresetn, neither 0x%08h nor 0x%08h", data, previous, command));
      if (attempt == 0) begin
        read_register(CAPTURE_ADDRESS, data);
        if (data[0] !== 1'b0) fail($sformatf("CAPTURE reads 0x%08h after hresetn, the arm request must be reset", data));
        read_register(STATUS_ADDRESS, status);
        if (status[CAPTURE_RUNNING] !== 1'b1) fail($sformatf("STATUS 0x%08h: the capture stopped at hresetn", status));
      end

      // The command ran once with the line it was given, or not at all
      wait_not_busy(status);
      wait_slots(30);
      read_line(1, other_bank, 7 * 4 + 1, line, result);
      if (result != AHB_OKAY) fail($sformatf("read line after hresetn ended with %s", result.name()));
      else if (line === old_line) note("the write line met by hresetn was not carried out");
      else if (line === commanded_line) begin
        note("the write line met by hresetn was carried out");
        if (data !== command) fail("a write line was carried out but COMMAND does not hold it");
      end
      else if (line === mixed_line) fail("the write line met by hresetn ran again with the later line buffer");
      else fail($sformatf("the word met by hresetn reads %h, neither the old nor the commanded line", line));
    end

    // hresetn during an activation
    note("hresetn during an activation");
    command = command_word(OP_ACTIVATE, 0, other_bank, 0, other_set);
    hreset_during_command(command, command_waits / 2);
    release_hresetn_with_write(LINE_ADDRESS + 16'h14, 32'h89AB_CDEF, result);
    if (result != AHB_OKAY) fail($sformatf("write in the first cycle after hresetn ended with %s", result.name()));
    check_register(LINE_ADDRESS + 16'h14, 32'h89AB_CDEF, "LINE5 written in the first cycle after hresetn");
    wait_not_busy(status);
    if (status[ACTIVE_VALID] === 1'b1 && status[ACTIVE_BANK] === first_bank[0] && status[7:4] === first_set[3:0]) begin
      note("the activation met by hresetn was not carried out");
      activate(other_bank, other_set, boundary, result);
      if (result != AHB_OKAY) fail($sformatf("activation after hresetn ended with %s", result.name()));
      check_active(other_bank, other_set, "activation after hresetn");
    end
    else if (status[ACTIVE_VALID] === 1'b1 && status[ACTIVE_BANK] === other_bank[0] && status[7:4] === other_set[3:0]) begin
      note("the activation met by hresetn was carried out");
      activate(first_bank, first_set, boundary, result);
      if (result != AHB_OKAY) fail($sformatf("activation after hresetn ended with %s", result.name()));
      check_active(first_bank, first_set, "activation after hresetn");
    end
    else fail($sformatf("STATUS 0x%08h after hresetn met an activation: neither the old nor the commanded set", status));

    // The capture went on through both resets
    check_record_pair(segment, hreset_edge - 6 - segment.record_edge, "before hresetn");
    wait_slots(12);
    check_record_pair(segment, edge_number - 8 - segment.record_edge, "after hresetn");

    finish_stream(segment);
    check_segment(segment, "hclk_reset");
  endtask

  task automatic hreset_during_command(input logic [31:0] command, input int data_cycles);
    ahb_result_t result;
    bit          in_flight;
    in_flight = 0;
    fork
      issue_command(command, result);
      begin
        wait (ahb_in_data_phase == 1'b1);
        repeat (data_cycles) @(posedge hclk);
        #0.5;
        in_flight = ahb_in_data_phase;
        hresetn = 1'b0;
      end
    join
    if (!in_flight) fail("the command finished before hresetn fell");
    if (result != AHB_ABORTED) fail($sformatf("the command met by hresetn ended with %s", result.name()));
  endtask

  task automatic release_hresetn_with_write(input logic [15:0] address, input logic [31:0] data,
                                            output ahb_result_t result);
    logic [31:0] unused;
    ahb_idle();
    repeat (3) @(posedge hclk);
    #(AHB_DRIVE);
    ahb_aligned_at = $realtime;
    hresetn = 1'b1;
    ahb_transfer(1'b1, address, 3'd2, data, unused, result);
  endtask

  // Compare one pair of both records with the bench's own logs
  task automatic check_record_pair(input segment_t segment, input int pair, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    logic [32:0] seen;
    logic [32:0] fed;
    int          capture_edge;
    capture_edge = segment.record_edge + pair;
    seen = seen_log[capture_edge];
    fed = feedback_log[capture_edge];
    expected = (seen[32] === 1'b1) ? seen[31:0] : 32'h0;
    read_register(OUTPUT_RECORD + 16'(4 * pair), data);
    if (data !== expected)
      fail($sformatf("%s: output pair %0d reads 0x%08h, the neighbour captured 0x%08h", what, pair, data, expected));
    expected = (fed[32] === 1'b1) ? fed[31:0] : 32'h0;
    read_register(FEEDBACK_RECORD + 16'(4 * pair), data);
    if (data !== expected)
      fail($sformatf("%s: feedback pair %0d reads 0x%08h, 0x%08h was fed", what, pair, data, expected));
  endtask

  // Change the mode while clk_core and scan_clk are both low, as a tester does
  task automatic set_scan_mode(input logic mode);
    @(negedge scan_clk);
    @(negedge clk_core);
    #(core_half_period / 3.0);
    if (clk_core !== 1'b0 || scan_clk !== 1'b0) fail("the bench changed the scan mode while a clock was high");
    scan_mode = mode;
    scan_en = mode;
  endtask

  // Scan shift, then functional mode without a port reset
  task automatic run_scan_exit();
    segment_t     segment;
    logic [15:0]  boundary;
    logic [31:0]  status;
    logic [255:0] pattern;
    ahb_result_t  result;

    load_case("workload");
    power_on_reset();
    load_set(first_bank, first_set, first_bank, first_set);
    pattern = random_line();
    write_line(2, 1 - first_bank, 5, pattern);

    note("scan shift");
    set_scan_mode(1'b1);
    repeat (40) begin
      @(negedge scan_clk);
      scan_in = 16'($urandom());
    end
    set_scan_mode(1'b0);
    begin_stream(600);
    segment.check_from = edge_number + 3;
    segment.activated = 0;
    segment.block = 0;

    // First access two hclk edges after scan_mode falls
    repeat (2) @(posedge hclk);
    #(AHB_DRIVE);
    ahb_aligned_at = $realtime;
    read_register(STATUS_ADDRESS, status);
    note("functional mode, no port reset");
    stream_started(segment);
    wait_status(CORE_RESET, 1'b0, "core out of reset after scan", status);
    if (status[ACTIVE_VALID] !== 1'b0) fail($sformatf("STATUS 0x%08h after scan exit shows an active bank", status));

    // The shift wrote no SRAM
    check_line(0, first_bank, first_set * 4, coefficient_word(0, first_bank, first_set, 0), "line kept through scan");
    check_line(2, 1 - first_bank, 5, pattern, "line kept through scan");

    first_activation(segment, first_bank, first_set);
    boundary = segment.boundary_line[15:0];
    locate_edge_zero(segment);
    resolve_boundary(segment, boundary);
    finish_stream(segment);
    check_segment(segment, "scan_exit");
  endtask

  // Capture with read-back of both records
  task automatic run_capture();
    segment_t    segment;
    logic [15:0] boundary;
    logic [31:0] status;
    logic [31:0] capture_slot;
    logic [31:0] data;
    logic [31:0] pair_word;
    int          strobe_edge;
    int          pair;
    int          margin;
    int          reads;
    int          stride;
    bit          found;

    load_case("workload");
    feedback_valid_percent = 70;
    power_on_reset();
    load_set(first_bank, first_set, first_bank, first_set);
    open_segment(segment, 4500);

    // Arm and strobe before the first activation, so the record shows it
    write_register(CAPTURE_ADDRESS, 32'h1);
    check_register(CAPTURE_ADDRESS, 32'h1, "CAPTURE after ARM");
    wait_status(CAPTURE_ARMED, 1'b1, "capture armed", status);
    if (status[CAPTURE_DONE] !== 1'b0 || status[CAPTURE_RUNNING] !== 1'b0)
      fail($sformatf("STATUS 0x%08h while armed", status));
    @(posedge clk_div4_out);
    @(negedge clk_core);
    slot_strobe = 1'b1;
    strobe_edge = edge_number + 1;
    repeat (5) @(posedge clk_div4_out);
    @(negedge clk_core);
    slot_strobe = 1'b0;
    first_activation(segment, first_bank, first_set);
    boundary = segment.boundary_line[15:0];
    wait_status(CAPTURE_RUNNING, 1'b1, "capture running", status);
    read_register(CAPTURE_SLOT_ADDRESS, capture_slot);

    // Edge 0 from the first fed pair
    wait_until_edge(strobe_edge + 40);
    found = 0;
    for (int n = 0; n < 24 && !found; n++) begin
      read_register(FEEDBACK_RECORD + 16'(4 * n), pair_word);
      if (pair_word !== 32'h0) begin
        found = 1;
        segment.record_edge = unwrap16(pair_word[15:0], strobe_edge) - n;
      end
    end
    if (!found) begin
      fail("no fed word in the first 24 feedback pairs");
      return;
    end
    segment.zero_edge = segment.record_edge - int'(capture_slot[15:0]);
    note($sformatf("CAPTURE_SLOT %0d, record starts at edge %0d, %0d slots after the strobe was first seen",
                   capture_slot[15:0], segment.record_edge, segment.record_edge - strobe_edge));
    if (segment.record_edge < strobe_edge + 2 || segment.record_edge > strobe_edge + 4)
      fail($sformatf("capture starts %0d slots after the strobe was first seen, expected 2 to 4",
                     segment.record_edge - strobe_edge));
    if (segment.zero_edge < 1 || segment.zero_edge > edge_number) begin
      fail($sformatf("CAPTURE_SLOT %0d puts edge 0 at bench edge %0d, which is impossible", capture_slot[15:0],
                     segment.zero_edge));
      return;
    end
    check_release(segment.zero_edge);
    resolve_boundary(segment, boundary);

    // Reads trailing the writes, at distances that reach every SRAM
    note("reading the records while the capture runs");
    reads = 0;
    margin = 6;
    while (edge_number < segment.record_edge + RECORD_PAIRS - 40) begin
      pair = edge_number - segment.record_edge - margin;
      check_record_pair(segment, pair, "read during capture");
      reads++;
      margin = (margin == 21) ? 6 : margin + 1;

      // ARM and strobe while running are ignored
      if (reads == 40) write_register(CAPTURE_ADDRESS, 32'h1);
      if (reads == 60) slot_strobe = 1'b1;
      if (reads == 64) slot_strobe = 1'b0;
    end
    note($sformatf("%0d pairs of each record read while the capture ran", reads));

    wait_status(CAPTURE_DONE, 1'b1, "capture done", status);
    if (status[CAPTURE_RUNNING] !== 1'b0 || status[CAPTURE_ARMED] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after the capture, expected done and not armed", status));
    check_register(CAPTURE_SLOT_ADDRESS, {16'h0, capture_slot[15:0]}, "CAPTURE_SLOT after a strobe while running");

    // Read back every seventh pair of both records. The stride reaches every SRAM and both
    // halves of its words while keeping the run short for netlist simulation.
    note("reading back both records");
    stride = 7;
    for (int n = 0; n < RECORD_PAIRS; n += stride) check_record_pair(segment, n, "record");
    check_record_pair(segment, RECORD_PAIRS - 1, "record");
    check_record_pair(segment, RECORD_PAIRS - 2, "record");

    // Strobe while not armed, then a new ARM
    @(negedge clk_core);
    slot_strobe = 1'b1;
    wait_slots(6);
    slot_strobe = 1'b0;
    wait_slots(8);
    read_register(STATUS_ADDRESS, status);
    if (status[CAPTURE_RUNNING] !== 1'b0 || status[CAPTURE_DONE] !== 1'b1)
      fail($sformatf("STATUS 0x%08h after a strobe while not armed", status));
    check_register(CAPTURE_SLOT_ADDRESS, {16'h0, capture_slot[15:0]}, "CAPTURE_SLOT after a strobe while not armed");
    write_register(CAPTURE_ADDRESS, 32'h1);
    wait_status(CAPTURE_ARMED, 1'b1, "capture armed again", status);
    if (status[CAPTURE_DONE] !== 1'b0) fail($sformatf("STATUS 0x%08h: ARM did not clear CAPTURE_DONE", status));

    finish_stream(segment);
    check_segment(segment, "capture");
  endtask

  // Registers, responses and coefficient lines
  task automatic run_registers();
    logic [31:0]  data;
    logic [31:0]  status;
    logic [31:0]  original;
    logic [31:0]  words [8];
    logic [31:0]  unused;
    logic [255:0] lines [24];
    logic [255:0] line;
    logic [15:0]  boundary;
    logic [15:0]  unmapped [9];
    ahb_result_t  result;
    logic         ready;
    logic         response;
    bit           reset_seen;
    int           index;

    power_on_reset();

    note("identification and status");
    check_register(INFO_ADDRESS, 32'h0000_0200 | HIDDEN, "INFO");
    check_register(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE after reset");

    note("line buffer");
    for (int k = 0; k < 8; k++) begin
      words[k] = $urandom();
      write_register(LINE_ADDRESS + 16'(4 * k), words[k]);
    end
    for (int k = 0; k < 8; k++) check_register(LINE_ADDRESS + 16'(4 * k), words[k], "LINE read back");

    // Back-to-back write and read of one register
    words[2] = $urandom();
    pipelined_write_read(LINE_ADDRESS + 16'h8, words[2], data);
    if (data !== words[2]) fail($sformatf("pipelined read of LINE2 gave 0x%08h, expected 0x%08h", data, words[2]));

    note("writes to read-only registers");
    for (int k = 0; k < 4; k++) begin
      logic [15:0] address;
      address = (k == 0) ? INFO_ADDRESS : (k == 1) ? STATUS_ADDRESS : (k == 2) ? SWAP_SLOT_ADDRESS : CAPTURE_SLOT_ADDRESS;
      read_register(address, original);
      write_register(address, ~original);
      check_register(address, original, "read-only register after a write");
    end

    note("ERROR responses");
    unmapped[0] = 16'h0018;
    unmapped[1] = 16'h001C;
    unmapped[2] = 16'h0040;
    unmapped[3] = 16'h0100;
    unmapped[4] = 16'h3FFC;
    unmapped[5] = 16'hC000;
    unmapped[6] = 16'hFFFC;
    unmapped[7] = 16'h0060;
    unmapped[8] = 16'h2000;
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'd2, "unmapped address");
      expect_error(1'b1, unmapped[i], 3'd2, "unmapped address");
    end
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      expect_error(1'b1, LINE_ADDRESS, 3'(size), "transfer size other than a word");
      expect_error(1'b0, LINE_ADDRESS, 3'(size), "transfer size other than a word");
    end
    expect_error(1'b1, OUTPUT_RECORD, 3'd2, "write to the output record");
    expect_error(1'b1, OUTPUT_RECORD + 16'h3FFC, 3'd2, "write to the output record");
    expect_error(1'b1, FEEDBACK_RECORD, 3'd2, "write to the feedback record");
    expect_error(1'b1, FEEDBACK_RECORD + 16'h3FFC, 3'd2, "write to the feedback record");
    read_register(OUTPUT_RECORD + 16'h1000, data);
    read_register(FEEDBACK_RECORD + 16'h2004, data);
    check_register(LINE_ADDRESS, words[0], "LINE0 after failed transfers");

    // Transfers the slave must not take
    note("unselected and idle transfers");
    ahb_align();
    ahb_hsel = 1'b0;
    ahb_haddr = LINE_ADDRESS + 16'h4;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_cycle(ready, response, data, reset_seen);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwdata = ~words[1];
    ahb_cycle(ready, response, data, reset_seen);
    if (ready !== 1'b1 || response !== 1'b0) fail("an unselected transfer got a response other than ready OKAY");
    ahb_idle();
    ahb_cycle(ready, response, data, reset_seen);
    if (ready !== 1'b1 || response !== 1'b0) fail("an IDLE transfer got a response other than ready OKAY");
    check_register(LINE_ADDRESS + 16'h4, words[1], "LINE1 after unselected and IDLE transfers");

    note("coefficient lines in every layer and bank");
    index = 0;
    for (int layer = 0; layer < 3; layer++)
      for (int bank = 0; bank < 2; bank++)
        for (int k = 0; k < 4; k++) begin
          lines[index] = random_line();
          write_line(layer, bank, k * 21, lines[index]);
          index++;
        end
    check_register(COMMAND_ADDRESS, command_word(OP_WRITE_LINE, 2, 1, 63, 0), "COMMAND after a write line");
    index = 0;
    for (int layer = 0; layer < 3; layer++)
      for (int bank = 0; bank < 2; bank++)
        for (int k = 0; k < 4; k++) begin
          check_line(layer, bank, k * 21, lines[index], "coefficient line");
          index++;
        end

    note("malformed commands");
    issue_command(command_word(OP_WRITE_LINE, 3, 0, 0, 0), result);
    if (result != AHB_ERROR) fail($sformatf("write line to layer 3 ended with %s", result.name()));
    issue_command(command_word(OP_READ_LINE, 3, 1, 0, 0), result);
    if (result != AHB_ERROR) fail($sformatf("read line from layer 3 ended with %s", result.name()));
    issue_command(command_word(2'd0, 0, 0, 0, 0), result);
    if (result != AHB_ERROR) fail($sformatf("command with OP 0 ended with %s", result.name()));
    check_line(0, 0, 0, lines[0], "coefficient line after malformed commands");

    note("activations");
    activate(0, 5, boundary, result);
    if (result != AHB_OKAY) fail($sformatf("activation of bank 0 set 5 ended with %s", result.name()));
    check_register(COMMAND_ADDRESS, command_word(OP_ACTIVATE, 0, 0, 0, 5), "COMMAND after an activation");

    // A command issued while the activation is pending waits, then runs
    line = random_line();
    write_line(1, 1, 40, line);
    check_active(0, 5, "activation of bank 0 set 5");
    check_line(1, 1, 40, line, "line written while an activation was pending");
    activate(1, 9, boundary, result);
    if (result != AHB_OKAY) fail($sformatf("activation of bank 1 set 9 ended with %s", result.name()));
    check_active(1, 9, "activation of bank 1 set 9");
    check_register(SWAP_SLOT_ADDRESS, {16'h0, boundary}, "SWAP_SLOT");
    check_line(0, 0, 21, lines[1], "shadow bank line");
    read_line(0, 1, 21, line, result);
    if (result != AHB_ERROR) fail($sformatf("read line from the active bank ended with %s", result.name()));
    activate(1, 3, boundary, result);
    if (result != AHB_ERROR) fail($sformatf("activation naming the active bank ended with %s", result.name()));
    check_active(1, 9, "after a failed activation");
  endtask

  task automatic pipelined_write_read(input logic [15:0] address, input logic [31:0] data,
                                      output logic [31:0] rdata);
    logic        ready;
    logic        response;
    logic [31:0] sampled;
    bit          reset_seen;
    int          waits;
    ahb_align();

    // Address phase of the write
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    do ahb_cycle(ready, response, sampled, reset_seen); while (ready !== 1'b1 && !reset_seen);

    // Data phase of the write with the address phase of the read
    ahb_hwdata = data;
    ahb_hwrite = 1'b0;
    waits = 0;
    do begin
      ahb_cycle(ready, response, sampled, reset_seen);
      waits++;
    end while (ready === 1'b0 && response === 1'b0 && waits < AHB_WAIT_LIMIT);
    if (ready !== 1'b1 || response !== 1'b0) fail("pipelined write did not end with OKAY");

    // Data phase of the read
    ahb_idle();
    waits = 0;
    do begin
      ahb_cycle(ready, response, sampled, reset_seen);
      waits++;
    end while (ready === 1'b0 && response === 1'b0 && waits < AHB_WAIT_LIMIT);
    if (ready !== 1'b1 || response !== 1'b0) fail("pipelined read did not end with OKAY");
    rdata = sampled;
  endtask

  // Software trigger
  // A CAPTURE write reaches clk_div4 through a two-flop synchronizer, and an ARM takes one edge
  // more than a TRIGGER on an armed capture. Counted from the bench edge at which the write
  // returns, the first pair lands 2 to 4 slots later; the window allows one slot more.
  localparam int SOFTWARE_START_FIRST = 2;
  localparam int SOFTWARE_START_LAST  = 5;
  localparam int STROBE_START_FIRST   = 2;
  localparam int STROBE_START_LAST    = 4;
  localparam int QUIET_SLOTS          = 16;

  // CAPTURE writes and what follows them
  int capture_write_waits = 0;

  task automatic write_capture(input logic [31:0] value, output int write_edge);
    write_register(CAPTURE_ADDRESS, value);
    write_edge = edge_number;
    capture_write_waits = ahb_last_waits;
  endtask

  // Find the edge of pair 0
  task automatic first_pair_edge(input int near, output int pair_edge);
    logic [31:0] pair;
    read_register(FEEDBACK_RECORD, pair);
    pair_edge = unwrap16(pair[15:0], near);
    if (pair[31:16] !== (pair[15:0] ^ FEEDBACK_KEY)) begin
      fail($sformatf("feedback pair 0 reads 0x%08h, which the bench never fed", pair));
      pair_edge = -1;
    end
  endtask

  task automatic check_capture_status(input logic [2:0] expected, input string what);
    logic [31:0] status;
    read_register(STATUS_ADDRESS, status);
    if (status[CAPTURE_DONE:CAPTURE_ARMED] !== expected)
      fail($sformatf("%s: STATUS 0x%08h, expected CAPTURE_DONE %b, CAPTURE_RUNNING %b, CAPTURE_ARMED %b", what,
                     status, expected[2], expected[1], expected[0]));
  endtask

  // A capture runs 4,096 slots once started, so one look after the quiet slots shows any start
  task automatic expect_no_start(input logic [2:0] expected, input string what);
    wait_slots(QUIET_SLOTS);
    check_capture_status(expected, what);
  endtask

  // Wait for a start and place it
  task automatic expect_start(input int from_edge, input int first, input int last, input string what,
                              output int start_edge);
    logic [31:0] status;
    start_edge = -1;
    wait_status(CAPTURE_RUNNING, 1'b1, what, status);
    if (status[CAPTURE_RUNNING] !== 1'b1) return;
    wait_slots(4);
    first_pair_edge(from_edge, start_edge);
    if (start_edge < from_edge + first || start_edge > from_edge + last)
      fail($sformatf("%s: the first pair was taken %0d slots after bench edge %0d, expected %0d to %0d", what,
                     start_edge - from_edge, from_edge, first, last));
    else note($sformatf("%s: capture running, first pair %0d slots after bench edge %0d", what,
                        start_edge - from_edge, from_edge));
  endtask

  task automatic expect_done(input int start_edge, input string what);
    logic [31:0] status;
    wait_until_edge(start_edge + RECORD_PAIRS + 2);
    wait_status(CAPTURE_DONE, 1'b1, what, status);
    if (status[CAPTURE_DONE:CAPTURE_ARMED] !== 3'b100)
      fail($sformatf("%s: STATUS 0x%08h at the end of the capture, expected done only", what, status));
    check_register(CAPTURE_ADDRESS, 32'h0, {what, ", CAPTURE at the end of the capture"});
    note($sformatf("%s: capture done", what));
  endtask

  // Pulse slot_strobe from mid-slot
  task automatic pulse_strobe(output int strobe_edge);
    @(posedge clk_div4_out);
    @(negedge clk_core);
    slot_strobe = 1'b1;
    strobe_edge = edge_number + 1;
    repeat (6) @(posedge clk_div4_out);
    @(negedge clk_core);
    slot_strobe = 1'b0;
  endtask

  // Stop the capture with a core reset
  task automatic stop_capture();
    logic [31:0] status;
    core_reset_assert();
    wait_slots(4);
    core_reset_release();
    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
    if (status[CAPTURE_DONE:CAPTURE_ARMED] !== 3'b000)
      fail($sformatf("STATUS 0x%08h after a core reset stopped the capture", status));
  endtask

  task automatic release_hresetn_with_read(input logic [15:0] address, output logic [31:0] data,
                                           output ahb_result_t result);
    ahb_idle();
    repeat (3) @(posedge hclk);
    #(AHB_DRIVE);
    ahb_aligned_at = $realtime;
    hresetn = 1'b1;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, result);
  endtask

  // Align the bus so that a CAPTURE write issued now ends on an hclk edge whose next cycle does,
  // or does not, hold a clk_div4 rising edge. The write takes the wait states of the last one.
  task automatic align_write_end(input bit with_edge);
    realtime period;
    realtime phase;
    period = 8.0 * core_half_period;
    for (int tries = 0; tries < 40; tries++) begin
      @(posedge hclk);
      #(AHB_DRIVE);
      ahb_aligned_at = $realtime;
      phase = $realtime - AHB_DRIVE + (2 + capture_write_waits) * hclk_period - edge_time[edge_number];
      while (phase >= period) phase -= period;
      if ((period - phase < hclk_period) == with_edge) return;
    end
    fail("no hclk edge found at the wanted clk_div4 phase");
  endtask

  // hresetn in the cycle after a CAPTURE write
  // The request may or may not reach the core before hresetn clears it, so the bench takes the
  // outcome that STATUS shows and then checks that the block keeps to it.
  task automatic hreset_meets_trigger(input logic [31:0] value, input bit armed, input bit with_edge);
    logic [31:0] data;
    logic [31:0] status;
    ahb_result_t result;
    realtime     write_end;
    int          write_edge;
    int          start_edge;
    int          strobe_edge;
    bit          spans;
    string       what;

    what = $sformatf("CAPTURE = 0x%0h", value);
    if (armed) what = {what, " on an armed capture"};
    if (with_edge) what = {what, ", hresetn in the next cycle, a clk_div4 edge in that cycle"};
    else what = {what, ", hresetn in the next cycle, no clk_div4 edge in that cycle"};
    note(what);

    // Arm first when asked
    if (armed) begin
      write_register(CAPTURE_ADDRESS, 32'h1);
      expect_no_start(3'b001, "armed before TRIGGER");
    end

    // Place the write, then drop hresetn for the edge after it
    align_write_end(with_edge);
    write_capture(value, write_edge);
    write_end = $realtime - AHB_DRIVE;
    hresetn = 1'b0;

    // Read CAPTURE in the first cycle after hresetn
    release_hresetn_with_read(CAPTURE_ADDRESS, data, result);
    if (result != AHB_OKAY) fail($sformatf("%s: CAPTURE read in the first cycle after hresetn ended with %s", what,
                                           result.name()));
    else if (data !== 32'h0) fail($sformatf("%s: CAPTURE reads 0x%08h in the first cycle after hresetn", what, data));

    // Confirm the placement against the edge log
    spans = 0;
    for (int e = write_edge; e <= write_edge + 1; e++)
      if (edge_time[e] > write_end && edge_time[e] < write_end + hclk_period) spans = 1;
    if (spans != with_edge) fail($sformatf("%s: the bench placed the write on the wrong hclk edge", what));

    // Follow the outcome that STATUS shows
    wait_slots(8);
    read_register(STATUS_ADDRESS, status);
    case (status[CAPTURE_DONE:CAPTURE_ARMED])
      3'b010: begin
        note("the capture started");
        expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, what, start_edge);
        check_register(CAPTURE_ADDRESS, 32'h0, {what, ", CAPTURE while running"});
        expect_done(start_edge, what);
      end
      3'b001: begin
        note("the capture is armed and waits for slot_strobe");
        expect_no_start(3'b001, {what, ", armed"});
        pulse_strobe(strobe_edge);
        expect_start(strobe_edge, STROBE_START_FIRST, STROBE_START_LAST, {what, ", slot_strobe"}, start_edge);
      end
      3'b000: begin
        if (armed) fail($sformatf("%s: hresetn cleared a capture that the core had armed", what));
        else note("nothing is armed");
        pulse_strobe(strobe_edge);
        expect_no_start(3'b000, {what, ", slot_strobe with nothing armed"});
      end
      default: fail($sformatf("%s: STATUS 0x%08h after hresetn", what, status));
    endcase
    stop_capture();
  endtask

  // ARM and TRIGGER together, TRIGGER before ARM, and both while running or with the strobe high
  task automatic run_trigger();
    logic [31:0] data;
    logic [31:0] capture_slot;
    logic [31:0] first_pair;
    int          write_edge;
    int          start_edge;
    int          strobe_edge;
    bit          cleared;

    power_on_reset();

    // Start with ARM and TRIGGER, strobe low
    note("ARM and TRIGGER in one write, slot_strobe low");
    write_capture(32'h3, write_edge);
    expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, "ARM and TRIGGER", start_edge);
    check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE once the capture runs");
    read_register(CAPTURE_SLOT_ADDRESS, capture_slot);
    read_register(FEEDBACK_RECORD, first_pair);

    // Write TRIGGER, then ARM and TRIGGER, while the capture runs
    for (int value = 2; value <= 3; value++) begin
      wait_slots(100);
      note($sformatf("CAPTURE = 0x%0h while the capture runs", value));
      write_register(CAPTURE_ADDRESS, value);
      cleared = 0;
      for (int reads = 0; reads < 4 && !cleared; reads++) begin
        read_register(CAPTURE_ADDRESS, data);
        cleared = (data === 32'h0);
      end
      if (!cleared) fail($sformatf("CAPTURE still reads 0x%08h after 0x%0h was written while running", data, value));
    end
    expect_done(start_edge, "capture started by ARM and TRIGGER");

    // Check that no second capture follows
    expect_no_start(3'b100, "after a capture that met ARM and TRIGGER");
    check_register(CAPTURE_SLOT_ADDRESS, capture_slot, "CAPTURE_SLOT after the capture");
    check_register(FEEDBACK_RECORD, first_pair, "feedback pair 0 after the capture");

    // Arm without TRIGGER
    note("ARM without TRIGGER");
    write_register(CAPTURE_ADDRESS, 32'h1);
    expect_no_start(3'b001, "ARM without TRIGGER, slot_strobe low");
    read_register(CAPTURE_ADDRESS, data);
    if (data[1] !== 1'b0) fail($sformatf("CAPTURE reads 0x%08h after an ARM without TRIGGER", data));
    pulse_strobe(strobe_edge);
    expect_start(strobe_edge, STROBE_START_FIRST, STROBE_START_LAST, "slot_strobe after ARM", start_edge);
    stop_capture();

    // Write TRIGGER before ARM
    note("TRIGGER with nothing armed, then ARM");
    write_register(CAPTURE_ADDRESS, 32'h2);
    check_register(CAPTURE_ADDRESS, 32'h2, "CAPTURE after TRIGGER alone");
    expect_no_start(3'b000, "TRIGGER with nothing armed");
    check_register(CAPTURE_ADDRESS, 32'h2, "TRIGGER waiting for ARM");
    write_capture(32'h1, write_edge);
    expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, "ARM after TRIGGER", start_edge);
    check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE once the capture runs");
    stop_capture();

    // Hold the strobe high long enough that its rise has passed
    note("ARM and TRIGGER with slot_strobe resting high");
    @(negedge clk_core);
    slot_strobe = 1'b1;
    expect_no_start(3'b000, "slot_strobe high, nothing armed");
    write_capture(32'h3, write_edge);
    expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, "TRIGGER with slot_strobe high", start_edge);
    check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE once the capture runs");
    @(negedge clk_core);
    slot_strobe = 1'b0;
  endtask

  // TRIGGER met by a core reset, by hresetn and by scan mode, with accesses right after each reset
  task automatic run_trigger_resets();
    logic [31:0] status;
    ahb_result_t result;
    int          write_edge;
    int          start_edge;

    power_on_reset();

    // Core reset in the cycle after ARM and TRIGGER
    // The reset falls at least two clk_div4 edges before a start could follow the write, so nothing
    // starts and no running capture clears TRIGGER. The reset clears the arm and keeps TRIGGER, so
    // CAPTURE reads 0x2 until the next ARM, which then starts the capture without a strobe edge.
    note("core reset in the cycle after ARM and TRIGGER");
    write_register(CAPTURE_ADDRESS, 32'h3);
    core_reset_assert();
    wait_status(CORE_RESET, 1'b1, "core in reset", status);
    check_capture_status(3'b000, "core reset after ARM and TRIGGER");
    check_register(CAPTURE_ADDRESS, 32'h2, "CAPTURE in core reset after ARM and TRIGGER");
    wait_slots(4);
    core_reset_release();

    // Read CAPTURE in the first cycle after the release, then re-arm
    ahb_align();
    check_register(CAPTURE_ADDRESS, 32'h2, "CAPTURE in the first cycle after the core reset");
    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
    expect_no_start(3'b000, "TRIGGER kept through the core reset, nothing armed");
    check_register(CAPTURE_ADDRESS, 32'h2, "TRIGGER kept through the core reset");
    write_capture(32'h1, write_edge);
    expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, "ARM after the core reset", start_edge);
    check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE once the capture runs");
    stop_capture();

    // hresetn after TRIGGER alone on an armed capture, and after ARM and TRIGGER together
    // The two writes sit at opposite clk_div4 phases, so that the runs meet more than one outcome.
    hreset_meets_trigger(32'h2, 1'b1, 1'b1);
    hreset_meets_trigger(32'h3, 1'b0, 1'b0);

    // Write ARM and TRIGGER as hresetn rises
    note("ARM and TRIGGER in the first cycle after hresetn");
    ahb_align();
    hresetn = 1'b0;
    release_hresetn_with_write(CAPTURE_ADDRESS, 32'h3, result);
    write_edge = edge_number;
    if (result != AHB_OKAY) fail($sformatf("CAPTURE write in the first cycle after hresetn ended with %s", result.name()));
    expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, "ARM and TRIGGER after hresetn", start_edge);
    stop_capture();

    // Shift with TRIGGER pending
    note("TRIGGER pending through scan shift");
    write_register(CAPTURE_ADDRESS, 32'h2);
    check_register(CAPTURE_ADDRESS, 32'h2, "CAPTURE before scan shift");
    set_scan_mode(1'b1);
    repeat (8) @(negedge scan_clk);
    set_scan_mode(1'b0);

    // Read CAPTURE as the hclk side leaves reset
    repeat (2) @(posedge hclk);
    #(AHB_DRIVE);
    ahb_aligned_at = $realtime;
    check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE in the first cycle after scan mode");
    wait_status(CORE_RESET, 1'b0, "core out of reset after scan", status);
    write_register(CAPTURE_ADDRESS, 32'h1);
    expect_no_start(3'b001, "ARM after scan mode, TRIGGER cleared");
  endtask

  // Main sequence
  initial begin
    int unsigned seed;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    slot_strobe = 1'b0;
    tx_in_valid = 1'b0;
    tx_in_data = 32'h0;
    fb_in_valid = 1'b0;
    fb_in_data = 32'h0;
    ahb_hwdata = 32'h0;
    ahb_idle();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s, clk_core period %0.3f ns", test_name, 2.0 * core_half_period));

    case (test_name)
      "workload":   run_workload();
      "swap":       run_swap();
      "core_reset": run_core_reset();
      "hclk_reset": run_hclk_reset();
      "scan_exit":  run_scan_exit();
      "capture":    run_capture();
      "invalid":    run_invalid();
      "saturation": run_saturation();
      "registers":  run_registers();
      "core_reset_activate": run_core_reset_activate();
      "trigger":    run_trigger();
      "trigger_resets": run_trigger_resets();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    report_latency();
    if (divider_faults > 0) fail($sformatf("%0d divider faults at the ports", divider_faults));
    finish_run();
  end

endmodule
