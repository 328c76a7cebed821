// Capture map test

// Level under test: dpd, or another level with the defines of the Makefile's LEVEL_DEFINES.
// With +define+DPD_PAIRS_PER_WORD the bench also runs revision B's top beside the level's own.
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

module capture_map_tb;

  // Capture word of the level
`ifdef DPD_PAIRS_PER_WORD
  localparam int PAIRS_PER_WORD = `DPD_PAIRS_PER_WORD;
  localparam int BLOCKS = 2;
`else
  localparam int PAIRS_PER_WORD = 2;
  localparam int BLOCKS = 1;
`endif
  localparam int REVISION_B_WORD = 2;
  localparam int PAIRS = 4096;
  localparam int MACRO_WORDS = 256;

  // Register map and STATUS fields
  localparam logic [15:0] STATUS_ADDRESS       = 16'h0004;
  localparam logic [15:0] COMMAND_ADDRESS      = 16'h0008;
  localparam logic [15:0] CAPTURE_ADDRESS      = 16'h000C;
  localparam logic [15:0] CAPTURE_SLOT_ADDRESS = 16'h0014;
  localparam logic [15:0] LINE_ADDRESS         = 16'h0020;
  localparam int          CORE_RESET           = 1;
  localparam int          ACTIVE_VALID         = 2;
  localparam int          CAPTURE_RUNNING      = 9;
  localparam int          CAPTURE_DONE         = 10;

  // Clocks and bus timing
  localparam real     CORE_PERIOD    = `DPD_PIPELINE != 0 ? 0.508626 : 0.678168;
  localparam realtime HCLK_PERIOD    = 2.5;
  localparam realtime AHB_DRIVE      = 0.2;
  localparam realtime STREAM_DRIVE   = 0.1;
  localparam realtime STEER_MARGIN   = 0.25;
  localparam int      STEER_IDLE     = 12;
  localparam int      STEER_LIMIT    = 2000;
  localparam int      BUS_WAIT_LIMIT = 4000;
  localparam int      EDGES          = 1 << 20;
  localparam int      READS          = 1 << 15;
  localparam int      SHOW_FAILURES  = 12;

  // Where the core reset stops a capture, as the pair taken on the last edge before it
  // The first lies in the second half of the record, six pairs into a word of eight. The
  // second is the last lane of a word, the most that a reset can lose.
  localparam int STOP_MIDWORD = 2048 + 8 * 37 + 5;
  localparam int STOP_LAST_LANE = 8 * 100 + 7;

  // Check categories
  localparam int FULL      = 0;
  localparam int STOPPED   = 1;
  localparam int RUNNING   = 2;
  localparam int MEETS     = 3;
  localparam int GATING    = 4;
  localparam int TIMING    = 5;
  localparam int REFERENCE = 6;
  localparam int SETUP     = 7;
  localparam int CATEGORIES = 8;

  // Ports
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        tx_in_valid = 1'b0;
  logic [31:0] tx_in_data = 32'd0;
  logic        fb_in_valid = 1'b0;
  logic [31:0] fb_in_data = 32'd0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'd0;
  wire         ahb_hready;
  wire         clk_div4_out;

  wire         block_hreadyout [2];
  wire  [31:0] block_hrdata [2];
  wire         block_hresp [2];
  wire         block_tx_valid [2];
  wire  [31:0] block_tx_data [2];

  // Single slave on the bus, so HREADY is the level's own HREADYOUT
  assign ahb_hready = block_hreadyout[0];

  `DPD_TOP dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_div4_out  (clk_div4_out),
    .tx_in_valid   (tx_in_valid),
    .tx_in_data    (tx_in_data),
    .fb_in_valid   (fb_in_valid),
    .fb_in_data    (fb_in_data),
    .tx_out_valid  (block_tx_valid[0]),
    .tx_out_data   (block_tx_data[0]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (block_hreadyout[0]),
    .ahb_hrdata    (block_hrdata[0]),
    .ahb_hresp     (block_hresp[0]),
    .slot_strobe   (1'b0),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  // Revision B's top, driven by the same ports
`ifdef DPD_PAIRS_PER_WORD
  dpd reference (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_div4_out  (),
    .tx_in_valid   (tx_in_valid),
    .tx_in_data    (tx_in_data),
    .fb_in_valid   (fb_in_valid),
    .fb_in_data    (fb_in_data),
    .tx_out_valid  (block_tx_valid[1]),
    .tx_out_data   (block_tx_data[1]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (block_hreadyout[1]),
    .ahb_hrdata    (block_hrdata[1]),
    .ahb_hresp     (block_hresp[1]),
    .slot_strobe   (1'b0),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );
`else
  assign block_hreadyout[1] = 1'b1;
  assign block_hrdata[1] = 32'd0;
  assign block_hresp[1] = 1'b0;
  assign block_tx_valid[1] = 1'b0;
  assign block_tx_data[1] = 32'd0;
`endif

  // Reporting
  string category_name [CATEGORIES] = '{"full record", "stopped record", "running capture", "read meets write",
                                        "gating", "read timing", "reference", "setup"};
  int    passed [CATEGORIES];
  int    failed [CATEGORIES];
  string block_name [2] = '{"dut", "reference"};
  string side_name [2] = '{"output", "feedback"};

  function automatic bit check(input int category, input bit ok);
    if (ok) passed[category]++;
    else failed[category]++;
    return ok;
  endfunction

  function automatic void show(input int category, input string message);
    if (failed[category] <= SHOW_FAILURES) $display("FAIL %s: %s", category_name[category], message);
    if (failed[category] == SHOW_FAILURES + 1) $display("FAIL %s: further failures are counted only",
                                                       category_name[category]);
  endfunction

  function automatic int block_word(input int block);
    return block == 0 ? PAIRS_PER_WORD : REVISION_B_WORD;
  endfunction

  function automatic int block_macros(input int block);
    return PAIRS / (MACRO_WORDS * block_word(block));
  endfunction

  function automatic string macro_name(input int block, input int side, input int macro);
    return $sformatf("%s.u_capture.%s[%0d].u_%s", block_name[block],
                     block_word(block) == 2 ? "g_macro" : "g_wide.g_record_macro", macro, side_name[side]);
  endfunction

  function automatic logic [15:0] window_address(input int side, input int pair);
    return (side == 1 ? 16'h8000 : 16'h4000) + 16'(4 * pair);
  endfunction

  // Clocks
  realtime core_half_period;
  realtime div4_period;

  initial begin
    core_half_period = $rtoi(CORE_PERIOD * 500.0 + 0.5) / 1000.0;
    div4_period = 8.0 * core_half_period;
    forever #(core_half_period) clk_core = ~clk_core;
  end

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  int      hclk_edges = 0;
  realtime last_hclk_time = 0.0;

  always @(posedge hclk) begin
    hclk_edges++;
    last_hclk_time = $realtime;
  end

  // Probes
  // The bench reads the edge that ends the core reset, the capture's synchronized read
  // request and its macro read, and the clock pins of the capture macros. It drives ports only.
  wire       probe_reset = dut.rst_div4;
  wire [1:0] probe_request;
  wire [1:0] probe_issued;

  assign probe_request[0] = dut.u_capture.request_sync;
  assign probe_issued[0] = dut.u_capture.read_issued;
`ifdef DPD_PAIRS_PER_WORD
  assign probe_request[1] = reference.u_capture.request_sync;
  assign probe_issued[1] = reference.u_capture.read_issued;
`else
  assign probe_request[1] = 1'b0;
  assign probe_issued[1] = 1'b0;
`endif

  realtime macro_rise [2][2][8];

  if (PAIRS_PER_WORD != 2) begin : g_wide_pins
    for (genvar k = 0; k < PAIRS / (MACRO_WORDS * PAIRS_PER_WORD); k++) begin : g_pin
      always @(posedge dut.u_capture.g_wide.g_record_macro[k].u_output.u_clock_gate.gated_clk)
        macro_rise[0][0][k] = $realtime;
      always @(posedge dut.u_capture.g_wide.g_record_macro[k].u_feedback.u_clock_gate.gated_clk)
        macro_rise[0][1][k] = $realtime;
    end
  end else begin : g_narrow_pins
    for (genvar k = 0; k < 8; k++) begin : g_pin
      always @(posedge dut.u_capture.g_macro[k].u_output.u_clock_gate.gated_clk) macro_rise[0][0][k] = $realtime;
      always @(posedge dut.u_capture.g_macro[k].u_feedback.u_clock_gate.gated_clk) macro_rise[0][1][k] = $realtime;
    end
  end

`ifdef DPD_PAIRS_PER_WORD
  for (genvar k = 0; k < 8; k++) begin : g_reference_pins
    always @(posedge reference.u_capture.g_macro[k].u_output.u_clock_gate.gated_clk) macro_rise[1][0][k] = $realtime;
    always @(posedge reference.u_capture.g_macro[k].u_feedback.u_clock_gate.gated_clk)
      macro_rise[1][1][k] = $realtime;
  end
`endif

  // Sample the slow signals in mid-phase, before the next clk_div4 edge
  logic [32:0] output_shadow [2];
  logic        reset_shadow;
  logic [1:0]  request_shadow;
  logic [1:0]  issued_shadow;

  always @(negedge clk_core) begin
    for (int block = 0; block < 2; block++) output_shadow[block] = {block_tx_valid[block], block_tx_data[block]};
    reset_shadow = probe_reset;
    request_shadow = probe_request;
    issued_shadow = probe_issued;
  end

  // Edge log
  // Edge numbers are the bench's own and never wrap. Edge 0 of the core is the edge on
  // which rst_div4 falls, so the slot of bench edge e is e - zero_edge.
  int          edge_number = 0;
  realtime     last_div4_time = 0.0;
  int          zero_edge = -1;
  int          releases = 0;
  int          arrival_seen [2];
  int          issue_seen [2];
  int          stream_mismatches = 0;
  int          stream_compared = 0;
  bit          sparse_stream = 1'b0;
  logic [31:0] output_log [EDGES];
  logic [31:0] feedback_log [EDGES];
  bit   [15:0] pulse_mask [2][EDGES];
  bit   [15:0] write_mask [2][EDGES];

  function automatic logic [31:0] feedback_word(input int at);
    return 32'(at) * 32'h9E37_79B1 + 32'h0135_7BDF;
  endfunction

  always @(posedge clk_div4_out) begin : edge_log
    int          this_edge;
    int          next;
    realtime     this_time;
    bit   [15:0] mask;
    logic [31:0] word;
    bit          valid;

    this_time = $realtime;
    edge_number++;
    this_edge = edge_number;
    last_div4_time = this_time;
    if (this_edge >= EDGES - 2) $fatal(1, "the edge log is full");
    output_log[this_edge] = output_shadow[0][32] ? output_shadow[0][31:0] : 32'd0;
    if (BLOCKS > 1 && zero_edge >= 0) begin
      stream_compared++;
      if (output_shadow[1] !== output_shadow[0]) stream_mismatches++;
    end

    // Read what this edge did, once every process of the time step has run
    #0.05;
    for (int block = 0; block < BLOCKS; block++) begin
      mask = '0;
      for (int side = 0; side < 2; side++)
        for (int macro = 0; macro < block_macros(block); macro++)
          if (macro_rise[block][side][macro] == this_time) mask[8 * side + macro] = 1'b1;
      pulse_mask[block][this_edge] = mask;
      if (probe_request[block] === 1'b1 && request_shadow[block] !== 1'b1) arrival_seen[block] = this_edge;
      if (probe_issued[block] === 1'b1 && issued_shadow[block] !== 1'b1) issue_seen[block] = this_edge;
    end
    if (reset_shadow === 1'b1 && probe_reset === 1'b0) begin
      zero_edge = this_edge;
      releases++;
    end

    // Drive the stream words for the next edge
    #(STREAM_DRIVE - 0.05);
    next = this_edge + 1;
    tx_in_valid = !(sparse_stream && (next % 11) == 4);
    tx_in_data = {16'($urandom_range(16383)) - 16'd8192, 16'($urandom_range(16383)) - 16'd8192};
    valid = !(sparse_stream && (next % 53) == 7);
    word = feedback_word(next);
    fb_in_valid = valid;
    fb_in_data = valid ? word : ~word;
    feedback_log[next] = valid ? word : 32'd0;
  end

  // Return just after the edge log has counted the target edge
  task automatic wait_until_edge(input int target);
    while (edge_number < target) begin
      @(posedge clk_div4_out);
      #0.01;
    end
  endtask

  function automatic int unwrap16(input logic [15:0] value, input int near);
    logic [15:0] delta;
    delta = value - near[15:0];
    return near + int'($signed(delta));
  endfunction

  function automatic logic [31:0] record_value(input int side, input int at);
    return side == 1 ? feedback_log[at] : output_log[at];
  endfunction

  // Bus agent
  // Every transfer runs in this one process. A steered read waits for the drive point
  // from which its request reaches the capture at a chosen position of the word being
  // staged, predicted from the clock edges alone.
  bit          agent_request = 1'b0;
  bit          agent_done = 1'b0;
  bit          agent_steer;
  bit          agent_write;
  logic [15:0] agent_address;
  logic [31:0] agent_wdata;
  bit          agent_compare_data;
  realtime     aligned_at = -1.0;
  int          last_window_hclk = -1000;

  int          steer_c_edge;
  int          steer_side;
  int          steer_lane_of [8];
  int          steer_low;
  int          steer_high;
  bit          steer_ok;
  int          steer_position;
  int          steer_arrival;
  int          steer_pair;

  logic [31:0] result_data [2];
  logic        result_error [2];
  int          result_waits [2];
  int          result_arrival [2];
  int          result_issue [2];
  int          result_cycle_mismatches;
  int          result_first_edge;
  int          result_last_edge;

  int          reads = 0;
  int          read_side [READS];
  int          read_pair [READS];
  int          read_first [READS];
  int          read_last [READS];

  task automatic steer();
    realtime request_time;
    realtime next_edge_time;
    int      ahead;
    int      arrival;
    int      count;
    steer_ok = 1'b0;
    for (int tries = 0; tries < STEER_LIMIT; tries++) begin
      // The address phase goes out now, is taken on the next hclk edge, and the
      // capture request rises on the edge after that
      if (hclk_edges - last_window_hclk >= STEER_IDLE && block_hreadyout[0] === 1'b1) begin
        request_time = last_hclk_time + 2.0 * HCLK_PERIOD;
        ahead = 1;
        while (last_div4_time + ahead * div4_period <= request_time) ahead++;
        next_edge_time = last_div4_time + ahead * div4_period;
        if (next_edge_time - request_time >= STEER_MARGIN
            && request_time - (next_edge_time - div4_period) >= STEER_MARGIN) begin
          arrival = edge_number + ahead + 1;
          count = arrival - steer_c_edge;
          if (count >= steer_low && count <= steer_high && steer_lane_of[count % 8] >= 0) begin
            steer_ok = 1'b1;
            steer_position = count % 8;
            steer_arrival = arrival;
            steer_pair = count - count % 8 + steer_lane_of[steer_position];
            agent_address = window_address(steer_side, steer_pair);
            agent_write = 1'b0;
            return;
          end
        end
      end
      @(posedge hclk);
      #(AHB_DRIVE);
    end
  endtask

  // One transfer from a drive point, compared cycle for cycle between the blocks
  task automatic transfer();
    logic        ready [2];
    logic        response [2];
    logic [31:0] data [2];
    bit          finished [2];
    int          waited;

    for (int block = 0; block < 2; block++) begin
      result_data[block] = 'x;
      result_error[block] = 1'b1;
      result_waits[block] = 0;
      arrival_seen[block] = -1;
      issue_seen[block] = -1;
      finished[block] = 1'b0;
    end
    result_cycle_mismatches = 0;

    // Address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = agent_address;
    ahb_hwrite = agent_write;
    waited = 0;
    forever begin
      @(negedge hclk);
      result_first_edge = edge_number;
      for (int block = 0; block < BLOCKS; block++) ready[block] = block_hreadyout[block];
      if (BLOCKS > 1 && ready[1] !== ready[0]) result_cycle_mismatches++;
      @(posedge hclk);
      #(AHB_DRIVE);
      if (ready[0] === 1'b1) break;
      waited++;
      if (waited > BUS_WAIT_LIMIT) $fatal(1, "address phase at 0x%04h never taken", agent_address);
    end

    // Data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = agent_write ? agent_wdata : 32'hDEAD_BEEF;
    waited = 0;
    forever begin
      @(negedge hclk);
      for (int block = 0; block < BLOCKS; block++) begin
        ready[block] = block_hreadyout[block];
        response[block] = block_hresp[block];
        data[block] = block_hrdata[block];
        if (!finished[block]) begin
          if (ready[block] === 1'b1) begin
            finished[block] = 1'b1;
            result_data[block] = data[block];
            result_error[block] = response[block];
          end else begin
            result_waits[block]++;
          end
        end
      end
      if (BLOCKS > 1 && (ready[1] !== ready[0] || response[1] !== response[0]
                         || (agent_compare_data && ready[0] === 1'b1 && data[1] !== data[0])))
        result_cycle_mismatches++;
      @(posedge hclk);
      #(AHB_DRIVE);
      if (ready[0] === 1'b1) break;
      waited++;
      if (waited > BUS_WAIT_LIMIT) $fatal(1, "no response at 0x%04h after %0d wait states", agent_address, waited);
    end
    result_last_edge = edge_number;

    // Log capture window reads for the gating check
    if (agent_address[15:14] == 2'b01 || agent_address[15:14] == 2'b10) begin
      if (reads >= READS) $fatal(1, "the read log is full");
      read_side[reads] = agent_address[15];
      read_pair[reads] = int'(agent_address[13:2]);
      read_first[reads] = result_first_edge;
      read_last[reads] = result_last_edge;
      reads++;
      last_window_hclk = hclk_edges;
    end
    for (int block = 0; block < 2; block++) begin
      result_arrival[block] = arrival_seen[block];
      result_issue[block] = issue_seen[block];
    end
  endtask

  initial begin : bus_agent
    forever begin
      wait (agent_request == 1'b1);
      agent_request = 1'b0;
      if ($realtime != aligned_at) begin
        @(posedge hclk);
        #(AHB_DRIVE);
      end
      if (agent_steer) steer();
      if (!agent_steer || steer_ok) transfer();
      aligned_at = $realtime;
      agent_done = 1'b1;
    end
  end

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input bit compare_data);
    agent_steer = 1'b0;
    agent_write = write;
    agent_address = address;
    agent_wdata = wdata;
    agent_compare_data = compare_data;
    agent_done = 1'b0;
    agent_request = 1'b1;
    wait (agent_done == 1'b1);
    agent_done = 1'b0;
  endtask

  // Register accesses, compared between the blocks
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    bus_access(1'b1, address, data, 1'b1);
    if (!check(SETUP, result_error[0] === 1'b0)) show(SETUP, $sformatf("write 0x%04h = 0x%08h ended with ERROR",
                                                                     address, data));
    if (BLOCKS > 1 && !check(REFERENCE, result_cycle_mismatches == 0))
      show(REFERENCE, $sformatf("write 0x%04h: the blocks differ in %0d bus cycles", address, result_cycle_mismatches));
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    bus_access(1'b0, address, 32'd0, 1'b1);
    data = result_data[0];
    if (!check(SETUP, result_error[0] === 1'b0)) show(SETUP, $sformatf("read 0x%04h ended with ERROR", address));
    if (BLOCKS > 1 && !check(REFERENCE, result_cycle_mismatches == 0))
      show(REFERENCE, $sformatf("read 0x%04h: the blocks differ in %0d bus cycles", address, result_cycle_mismatches));
  endtask

  task automatic wait_status(input int field, input logic value, input string what, output logic [31:0] status);
    for (int tries = 0; tries < 2000; tries++) begin
      bus_read(STATUS_ADDRESS, status);
      if (status[field] === value) return;
    end
    $fatal(1, "STATUS bit %0d never became %b (%s), STATUS 0x%08h", field, value, what, status);
  endtask

  // Coefficients
  // Random weights with scales that keep most layer outputs inside their ranges, so
  // that the output record is not flat.
  task automatic load_coefficients();
    logic [255:0] line;
    int           scale [3] = '{11, 9, 8};
    for (int layer = 0; layer < 3; layer++)
      for (int phase = 0; phase < 4; phase++) begin
        line = '0;
        for (int byte_index = 0; byte_index < 28; byte_index++) line[8 * byte_index +: 8] = 8'($urandom_range(47)) - 8'd24;
        if (phase < 3) begin
          line[239:224] = 16'($urandom_range(1023)) - 16'd512;
          line[255:240] = 16'($urandom_range(1023)) - 16'd512;
        end else begin
          line[251:248] = 4'(scale[layer]);
        end
        for (int k = 0; k < 8; k++) bus_write(LINE_ADDRESS + 16'(4 * k), line[32 * k +: 32]);
        bus_write(COMMAND_ADDRESS, {18'd0, 6'(phase), 3'd0, 1'b0, 2'(layer), 2'd1});
      end
    activate();
  endtask

  // Activate bank A set 0, again after a core reset
  task automatic activate();
    logic [31:0] status;
    bus_write(COMMAND_ADDRESS, 32'h0000_0003);
    wait_status(0, 1'b0, "activation finished", status);
    if (!check(SETUP, status[ACTIVE_VALID] === 1'b1)) show(SETUP, $sformatf("no bank active, STATUS 0x%08h", status));
  endtask

  // Capture memory model of each block, what its macros hold and held before the last capture
  logic [31:0] content [2][2][PAIRS];
  logic [31:0] previous [2][2][PAIRS];

  // Start a capture with ARM and TRIGGER, and find its first edge from CAPTURE_SLOT
  task automatic start_capture(input string label, output int c_edge);
    logic [31:0] status;
    logic [31:0] slot;
    int          written;
    written = edge_number;
    bus_write(CAPTURE_ADDRESS, 32'h3);
    wait_status(CAPTURE_RUNNING, 1'b1, {label, ": capture running"}, status);
    bus_read(CAPTURE_SLOT_ADDRESS, slot);
    c_edge = zero_edge + unwrap16(slot[15:0], edge_number - zero_edge);
    if (!check(SETUP, c_edge > written && c_edge <= edge_number && slot[31:16] === 16'd0))
      show(SETUP, $sformatf("%s: CAPTURE_SLOT 0x%08h puts pair 0 on edge %0d, outside edges %0d to %0d", label, slot,
                            c_edge, written, edge_number));
    $display("%s: capture running, CAPTURE_SLOT %0d, pair 0 on edge %0d", label, slot[15:0], c_edge);
  endtask

  task automatic wait_done(input string label, input int c_edge);
    logic [31:0] status;
    wait_until_edge(c_edge + PAIRS);
    wait_status(CAPTURE_DONE, 1'b1, {label, ": capture done"}, status);
    if (!check(SETUP, status[CAPTURE_RUNNING] === 1'b0))
      show(SETUP, $sformatf("%s: STATUS 0x%08h shows the capture running with CAPTURE_DONE", label, status));
  endtask

  // Apply a capture to the models: each block keeps a word once its write edge has passed
  // Word w of a block with p pairs to a word is written on edge c + p w + p. stop_edge is
  // the last edge on which the capture could write.
  task automatic apply_capture(input int c_edge, input int stop_edge);
    int words;
    int word;
    int write_edge;
    for (int block = 0; block < BLOCKS; block++) begin
      words = 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        previous[block][0][pair] = content[block][0][pair];
        previous[block][1][pair] = content[block][1][pair];
        word = pair / block_word(block);
        write_edge = c_edge + block_word(block) * (word + 1);
        if (write_edge <= stop_edge) begin
          content[block][0][pair] = output_log[c_edge + pair];
          content[block][1][pair] = feedback_log[c_edge + pair];
        end
      end
      for (word = 0; word < PAIRS / block_word(block); word++) begin
        write_edge = c_edge + block_word(block) * (word + 1);
        if (write_edge <= stop_edge) begin
          words++;
          write_mask[block][write_edge] = write_mask[block][write_edge]
                                          | (16'b1 << (word / MACRO_WORDS)) | (16'b1 << (8 + word / MACRO_WORDS));
        end
      end
      $display("  %s: %0d words of %0d pairs written by edge %0d", block_name[block], words, block_word(block),
               stop_edge);
    end
  endtask

  // Name what a read returned
  function automatic string describe(input int side, input int c_edge, input int pair, input logic [31:0] value,
                                     input logic [31:0] old_value);
    if (value === record_value(side, c_edge + pair)) return "the new pair";
    if (value === old_value) return "the old pair";
    if ($isunknown(value)) return "an unknown value";
    for (int other = pair - 16; other <= pair + 16; other++)
      if (other >= 0 && other < PAIRS && value === record_value(side, c_edge + other))
        return $sformatf("pair %0d of the new record", other);
    return "no pair near it";
  endfunction

  function automatic string place(input int block, input int pair);
    int word;
    word = block_word(block);
    return $sformatf("macro %0d word %0d lane %0d", pair / (MACRO_WORDS * word), (pair % (MACRO_WORDS * word)) / word,
                     pair % word);
  endfunction

  // Read every address of both windows and compare each block with its model
  // Only the bus timing is compared between the blocks where their models differ.
  task automatic read_windows(input int category, input string label, input int c_edge, input bit same_content);
    logic [31:0] expected;
    int          differing = 0;
    $display("%s: reading both windows, %0d pairs each", label, PAIRS);
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int side = 0; side < 2; side++) begin
        bus_access(1'b0, window_address(side, pair), 32'd0, same_content);
        for (int block = 0; block < BLOCKS; block++) begin
          expected = content[block][side][pair];
          if (!check(category, result_error[block] === 1'b0 && result_data[block] === expected))
            show(category, $sformatf("%s %s pair %0d (%s) holds %s where %s is expected (0x%08h%s, expected 0x%08h)",
                                     block_name[block], side_name[side], pair, place(block, pair),
                                     describe(side, c_edge, pair, result_data[block], previous[block][side][pair]),
                                     describe(side, c_edge, pair, expected, previous[block][side][pair]),
                                     result_data[block], result_error[block] ? " with ERROR" : "", expected));
        end
        if (BLOCKS > 1) begin
          if (content[0][side][pair] !== content[1][side][pair]) differing++;
          if (!check(REFERENCE, result_cycle_mismatches == 0 && result_waits[0] == result_waits[1]))
            show(REFERENCE, $sformatf("%s: %s pair %0d: %0d bus cycles differ, %0d and %0d wait states", label,
                                      side_name[side], pair, result_cycle_mismatches, result_waits[0],
                                      result_waits[1]));
        end
      end
      if (pair % 1024 == 1023) $display("%s: %0d pairs of each window read, %0d failed so far", label, pair + 1,
                                        failed[category]);
    end
    if (BLOCKS > 1) $display("%s: the blocks' records differ by rule at %0d addresses", label, differing);
  endtask

  // Revision B's answer to a read issued on edge issue_edge
  // Revision B writes pairs 2j and 2j + 1 on edge c + 2j + 2, so its macro read returns
  // the new pair once that edge lies before the read edge.
  function automatic bit revision_b_new(input int c_edge, input int pair, input int issue_edge);
    return c_edge + REVISION_B_WORD * (pair / REVISION_B_WORD + 1) <= issue_edge - 1;
  endfunction

  // Steer one read into a running capture
  task automatic steered_read(input int side, input int c_edge, input int lane_of [8], input int low, input int high);
    agent_steer = 1'b1;
    agent_compare_data = 1'b1;
    steer_side = side;
    steer_c_edge = c_edge;
    steer_lane_of = lane_of;
    steer_low = low;
    steer_high = high;
    agent_done = 1'b0;
    agent_request = 1'b1;
    wait (agent_done == 1'b1);
    agent_done = 1'b0;
  endtask

  // Judge one steered read: data against revision B's, the arrival and the read edge
  // Revision B reads only in a slot without a write (an even count), so a request seen
  // on an odd count is read one slot later.
  int steer_issue;

  task automatic judge_steered(input int category, input string label, input int side, input int c_edge);
    int          count;
    bit          fresh;
    logic [31:0] expected;
    logic [31:0] old_value;
    count = steer_arrival - c_edge;
    steer_issue = (count % 2 == 1 && count < PAIRS) ? steer_arrival + 2 : steer_arrival + 1;
    fresh = revision_b_new(c_edge, steer_pair, steer_issue);
    for (int block = 0; block < BLOCKS; block++) begin
      old_value = content[block][side][steer_pair];
      expected = fresh ? record_value(side, c_edge + steer_pair) : old_value;
      if (!check(category, result_error[block] === 1'b0 && result_data[block] === expected))
        show(category, $sformatf({"%s %s pair %0d (%s), request seen at position %0d of its word: ",
                                  "reads %s where revision B returns %s (0x%08h%s, expected 0x%08h)"},
                                 block_name[block], side_name[side], steer_pair, place(block, steer_pair),
                                 steer_position, describe(side, c_edge, steer_pair, result_data[block], old_value),
                                 fresh ? "the new pair" : "the old pair", result_data[block],
                                 result_error[block] ? " with ERROR" : "", expected));
      if (!check(TIMING, result_arrival[block] == steer_arrival && result_issue[block] == steer_issue))
        show(TIMING, $sformatf("%s %s pair %0d: request seen on edge c + %0d and read on c + %0d, expected c + %0d and c + %0d",
                               block_name[block], side_name[side], steer_pair, result_arrival[block] - c_edge,
                               result_issue[block] - c_edge, count, steer_issue - c_edge));
      if (category == MEETS && !check(MEETS, result_issue[block] == steer_arrival + 2))
        show(MEETS, $sformatf("%s %s pair %0d: request seen in the write slot c + %0d, read on edge c + %0d, not in the next slot",
                              block_name[block], side_name[side], steer_pair, count, result_issue[block] - c_edge));
    end
    if (BLOCKS > 1 && !check(REFERENCE, result_cycle_mismatches == 0 && result_waits[0] == result_waits[1]))
      show(REFERENCE, $sformatf("%s: %s pair %0d: %0d bus cycles differ, %0d and %0d wait states", label,
                                side_name[side], steer_pair, result_cycle_mismatches, result_waits[0], result_waits[1]));
  endtask

  // Full record: every pair of both windows after CAPTURE_DONE
  task automatic full_record();
    int c_edge;
    int nonzero = 0;
    $display("full record: start");
    sparse_stream = 1'b1;
    start_capture("full record", c_edge);
    wait_done("full record", c_edge);
    sparse_stream = 1'b0;
    apply_capture(c_edge, c_edge + PAIRS);
    for (int pair = 0; pair < PAIRS; pair++) if (output_log[c_edge + pair] !== 32'd0) nonzero++;
    $display("full record: %0d of %0d output pairs nonzero", nonzero, PAIRS);
    if (!check(SETUP, nonzero >= PAIRS / 2))
      show(SETUP, $sformatf("only %0d output pairs are nonzero, too few to show a misplaced pair", nonzero));
    read_windows(FULL, "full record", c_edge, 1'b1);
  endtask

  // Steer every lane to every position that positions[] marks
  // A case whose old and new pairs are equal cannot tell them apart, so it is judged and
  // then tried again on a later word.
  task automatic steer_cases(input int category, input string label, input int side, input int c_edge,
                             input bit positions [8]);
    int lane_of [8];
    bit open [8][8];
    int left;
    int repeats;
    int fresh [8];
    bit telling;
    left = 0;
    repeats = 0;
    for (int position = 0; position < 8; position++) begin
      fresh[position] = 0;
      for (int lane = 0; lane < 8; lane++) begin
        open[position][lane] = positions[position];
        left += positions[position];
      end
    end
    while (left > 0) begin
      for (int position = 0; position < 8; position++) begin
        lane_of[position] = -1;
        for (int lane = 7; lane >= 0; lane--) if (open[position][lane]) lane_of[position] = lane;
      end
      steered_read(side, c_edge, lane_of, 8, PAIRS - 64);
      if (!check(SETUP, steer_ok && repeats < 64)) begin
        show(SETUP, $sformatf("%s: %0d cases could not be steered (%0d repeated)", label, left, repeats));
        break;
      end
      judge_steered(category, label, side, c_edge);
      telling = 1'b1;
      for (int block = 0; block < BLOCKS; block++)
        if (record_value(side, c_edge + steer_pair) === content[block][side][steer_pair]) telling = 1'b0;
      if (telling) begin
        open[steer_position][steer_pair % 8] = 1'b0;
        left--;
        if (revision_b_new(c_edge, steer_pair, steer_issue)) fresh[steer_position]++;
      end else begin
        repeats++;
      end
    end
    for (int position = 0; position < 8; position++)
      if (positions[position])
        $display("%s: position %0d of the word, 8 lanes read, %0d of them the new pair", label, position,
                 fresh[position]);
    if (repeats > 0) $display("%s: %0d reads repeated where the old and new pairs are equal", label, repeats);
  endtask

  // Running capture: each lane read from each position of the word being staged
  task automatic running_capture(input int side);
    int    c_edge;
    bit    positions [8];
    string label;
    label = $sformatf("running capture, %s", side_name[side]);
    $display("%s: start", label);
    start_capture(label, c_edge);
    for (int position = 0; position < 8; position++) positions[position] = 1'b1;
    steer_cases(RUNNING, label, side, c_edge, positions);
    wait_done(label, c_edge);
    apply_capture(c_edge, c_edge + PAIRS);
  endtask

  // Read meets write: a request arriving in the slot that writes its own word, served in the next
  task automatic read_meets_write();
    int c_edge;
    bit positions [8];
    $display("read meets write: start");
    start_capture("read meets write", c_edge);
    for (int position = 0; position < 8; position++) positions[position] = position == 7;
    steer_cases(MEETS, "read meets write, feedback", 1, c_edge, positions);
    steer_cases(MEETS, "read meets write, output", 0, c_edge, positions);
    wait_done("read meets write", c_edge);
    apply_capture(c_edge, c_edge + PAIRS);
  endtask

  // Stopped record: a core reset part-way through a capture
  // The reset falls in mid-slot after the edge that takes pair stop_count, so that edge is
  // the last on which a word can be written.
  task automatic stopped_record(input int stop_count);
    int          c_edge;
    int          stop_edge;
    int          releases_before;
    int          kept;
    string       label;
    logic [31:0] status;
    label = $sformatf("stopped record at pair %0d", stop_count);
    $display("%s: start", label);
    start_capture(label, c_edge);
    stop_edge = c_edge + stop_count;
    wait_until_edge(stop_edge);
    @(negedge clk_core);
    @(negedge clk_core);
    if (!check(SETUP, edge_number == stop_edge))
      show(SETUP, $sformatf("%s: the core reset missed edge %0d (now %0d)", label, stop_edge, edge_number));
    releases_before = releases;
    rst_core_n = 1'b0;
    $display("%s: rst_core_n falls after edge c + %0d, which takes pair %0d (word %0d, lane %0d of %0d)", label,
             stop_count, stop_count, stop_count / PAIRS_PER_WORD, stop_count % PAIRS_PER_WORD, PAIRS_PER_WORD);
    repeat (40) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait (releases > releases_before);
    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
    if (!check(SETUP, status[CAPTURE_RUNNING] === 1'b0 && status[CAPTURE_DONE] === 1'b0))
      show(SETUP, $sformatf("%s: STATUS after the stopping reset reads 0x%08h", label, status));
    apply_capture(c_edge, stop_edge);
    for (int block = 0; block < BLOCKS; block++) begin
      kept = stop_count / block_word(block) * block_word(block);
      $display("%s: %s keeps pairs 0 to %0d and loses the %0d taken after them", label, block_name[block], kept - 1,
               stop_count + 1 - kept);
    end
    read_windows(STOPPED, label, c_edge, 1'b0);
  endtask

  // Gating: each capture macro clocked on its write edges and on the edge of a read of its window
  // An edge that a macro sees outside its writes is charged to the read in flight, which
  // must clock exactly the macro that holds its pair, once.
  task automatic check_gating(input int from_edge);
    int        read_index;
    int        own;
    bit [15:0] extra;
    bit [15:0] missing;
    bit [15:0] others [READS];
    int        pulses [READS];
    int        write_edges;
    string     names;
    for (int block = 0; block < BLOCKS; block++) begin
      for (int index = 0; index < reads; index++) begin
        others[index] = '0;
        pulses[index] = 0;
      end
      read_index = 0;
      write_edges = 0;
      for (int at = from_edge; at <= edge_number; at++) begin
        missing = write_mask[block][at] & ~pulse_mask[block][at];
        extra = pulse_mask[block][at] & ~write_mask[block][at];
        if (write_mask[block][at] != 0) begin
          write_edges++;
          if (!check(GATING, missing == 0))
            show(GATING, $sformatf("%s: edge %0d writes, but macros %b are not clocked", block_name[block], at, missing));
        end
        if (extra != 0) begin
          while (read_index < reads && read_last[read_index] < at) read_index++;
          if (read_index < reads && read_first[read_index] < at) begin
            own = 8 * read_side[read_index] + read_pair[read_index] / (MACRO_WORDS * block_word(block));
            pulses[read_index] += extra[own];
            extra[own] = 1'b0;
            others[read_index] |= extra;
          end else if (!check(GATING, 1'b0)) begin
            show(GATING, $sformatf("%s: macros %b clocked on edge %0d, with neither a write nor a read", block_name[block],
                                   extra, at));
          end
        end
      end
      for (int index = 0; index < reads; index++) begin
        own = 8 * read_side[index] + read_pair[index] / (MACRO_WORDS * block_word(block));
        if (!check(GATING, pulses[index] == 1 && others[index] == 0)) begin
          names = "";
          for (int side = 0; side < 2; side++)
            for (int macro = 0; macro < 8; macro++)
              if (others[index][8 * side + macro]) names = {names, ", ", macro_name(block, side, macro)};
          show(GATING, $sformatf("%s read of pair %0d clocked %s on %0d edge%s%s%s", side_name[read_side[index]],
                                 read_pair[index], macro_name(block, read_side[index], own % 8), pulses[index],
                                 pulses[index] == 1 ? "" : "s",
                                 names == "" ? "" : " and also clocked", names.len() > 2 ? names.substr(1, names.len() - 1) : ""));
        end
      end
      $display("gating: %s, %0d write edges and %0d window reads checked from edge %0d to %0d", block_name[block],
               write_edges, reads, from_edge, edge_number);
    end
  endtask

  initial begin : main
    logic [31:0] status;
    int          gating_from;
    int          all_passed;
    int          all_failed;
    realtime     started;

    started = $realtime;
    for (int category = 0; category < CATEGORIES; category++) begin
      passed[category] = 0;
      failed[category] = 0;
    end
    $display("capture map: %0d pairs to a capture word, HIDDEN %0d, PIPELINE %0d", PAIRS_PER_WORD, `DPD_HIDDEN,
             `DPD_PIPELINE);

    // Check that the blocks elaborate with the capture words expected of them
    #0.01;
    if (!check(SETUP, dut.u_capture.PAIRS_PER_WORD == PAIRS_PER_WORD))
      show(SETUP, $sformatf("dut.u_capture elaborates %0d pairs to a word", dut.u_capture.PAIRS_PER_WORD));
`ifdef DPD_PAIRS_PER_WORD
    if (!check(SETUP, reference.u_capture.PAIRS_PER_WORD == REVISION_B_WORD))
      show(SETUP, $sformatf("reference.u_capture elaborates %0d pairs to a word", reference.u_capture.PAIRS_PER_WORD));
    $display("capture map: revision B's dpd elaborated beside it, %0d pairs to a word, from the same capture RTL",
             reference.u_capture.PAIRS_PER_WORD);
`endif

    // Power-on reset
    repeat (40) @(posedge clk_core);
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait (releases > 0);
    gating_from = zero_edge + 1;
    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
    $display("capture map: core out of reset on bench edge %0d", zero_edge);

    load_coefficients();
    $display("capture map: coefficients loaded and bank A set 0 active");

    full_record();
    running_capture(1);
    running_capture(0);
    read_meets_write();
    stopped_record(STOP_MIDWORD);
    activate();
    stopped_record(STOP_LAST_LANE);
    check_gating(gating_from);

    if (BLOCKS > 1) begin
      if (!check(REFERENCE, stream_mismatches == 0))
        show(REFERENCE, $sformatf("tx_out differs between the blocks on %0d of %0d edges", stream_mismatches,
                                  stream_compared));
      $display("reference: tx_out compared on %0d edges", stream_compared);
    end

    // Summary
    $display("capture map: %0d window reads in %0.1f us of simulated time", reads, ($realtime - started) / 1000.0);
    for (int category = 0; category < CATEGORIES; category++)
      if (passed[category] + failed[category] > 0)
        $display("%s: %0d passed, %0d failed", category_name[category], passed[category], failed[category]);
    all_passed = 0;
    all_failed = 0;
    for (int category = 0; category < CATEGORIES; category++) begin
      all_passed += passed[category];
      all_failed += failed[category];
    end
    $display("%0d passed, %0d failed", all_passed, all_failed);
    if (all_failed != 0) $fatal(1, "capture map failed");
    $finish;
  end

endmodule
