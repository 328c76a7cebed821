// Unit bench of the capture
`timescale 1ns/1ps

module capture_tb;

  localparam real DIV4_PERIOD = 2.712672;
  localparam int  PAIRS = 4096;

  logic        clk_div4 = 1'b0;
  logic        rst_div4 = 1'b1;
  logic        scan_mode = 1'b0;
  logic        fb_in_valid = 1'b0;
  logic [31:0] fb_in_data = 32'd0;
  logic [31:0] tx_out_data = 32'd0;
  logic [15:0] slot = 16'd0;
  logic        slot_strobe = 1'b0;
  logic        capture_arm = 1'b0;
  logic        capture_request = 1'b0;
  logic [12:0] capture_address = 13'd0;
  logic        capture_ack;
  logic        capture_error;
  logic [31:0] capture_data;
  logic        capture_armed;
  logic        capture_running;
  logic        capture_done;
  logic [15:0] capture_slot;

  int passed = 0;
  int failed = 0;

  always #(DIV4_PERIOD / 2.0) clk_div4 = ~clk_div4;

  dpd_capture u_capture (
    .clk_div4        (clk_div4),
    .rst_div4        (rst_div4),
    .sram_hold       (rst_div4),
    .clk_core        (1'b0),
    .core_reset_next (1'b0),
    .scan_mode       (scan_mode),
    .scan_en         (1'b0),
    .fb_in_valid     (fb_in_valid),
    .fb_in_data      (fb_in_data),
    .tx_out_data     (tx_out_data),
    .slot            (slot),
    .slot_strobe     (slot_strobe),
    .capture_arm     (capture_arm),
    .capture_trigger (1'b0),
    .capture_request (capture_request),
    .capture_address (capture_address),
    .capture_ack     (capture_ack),
    .capture_error   (capture_error),
    .capture_data    (capture_data),
    .capture_armed   (capture_armed),
    .capture_running (capture_running),
    .capture_done    (capture_done),
    .capture_arm_blocked (),
    .capture_slot    (capture_slot)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %0t ps: %s", $time, what);
      end
    end
  endtask

  // Stream patterns by edge number
  int unsigned edge_number = 0;
  int unsigned salt = 0;

  function automatic logic [31:0] output_at(input int unsigned at);
    return {16'(at * 7 + salt), 16'(at ^ 16'h3c3c)};
  endfunction

  function automatic logic feedback_valid_at(input int unsigned at);
    return (at % 7) != 3;
  endfunction

  function automatic logic [31:0] feedback_at(input int unsigned at);
    return {16'(at + 16'h1000), 16'(~at + salt)};
  endfunction

  // Drive the neighbours just after each edge
  // After edge e the bench shows what is captured on edge e + 1, and slot
  // holds e like the datapath's slot counter.
  always @(posedge clk_div4) begin
    #0.05;
    if (rst_div4) begin
      edge_number = 0;
    end else begin
      edge_number++;
    end
    slot = 16'(edge_number);
    tx_out_data = output_at(edge_number + 1);
    fb_in_valid = feedback_valid_at(edge_number + 1);
    fb_in_data = feedback_at(edge_number + 1);
  end

  task automatic tick();
    @(posedge clk_div4);
    #0.1;
  endtask

  // Read one pair through the handshake
  task automatic read_pair(input bit feedback, input int pair, output logic [31:0] data,
                           output logic error);
    int cycles;
    capture_address = {feedback, 12'(pair)};
    capture_request = 1'b1;
    cycles = 0;
    while (capture_ack !== 1'b1 && cycles < 100) begin
      tick();
      cycles++;
    end
    data = capture_data;
    error = capture_error;
    capture_request = 1'b0;
    while (capture_ack !== 1'b0 && cycles < 200) begin
      tick();
      cycles++;
    end
    if (cycles >= 100) begin
      error = 1'bx;
    end
  endtask

  function automatic logic [31:0] expected_pair(input bit feedback, input int unsigned first,
                                                input int pair);
    int unsigned at;
    at = first + pair;
    if (!feedback) begin
      return output_at(at);
    end
    if (!feedback_valid_at(at)) begin
      return 32'd0;
    end
    return feedback_at(at);
  endfunction

  // Extend the 16-bit start slot to the bench's edge count
  function automatic int unsigned unwrap(input logic [15:0] reported);
    logic [15:0] behind;
    behind = 16'(edge_number) - reported;
    return edge_number - int'(behind);
  endfunction

  task automatic arm_and_start(output int unsigned strobe_edge);
    capture_arm = 1'b1;
    while (capture_armed !== 1'b1) begin
      tick();
    end
    capture_arm = 1'b0;
    repeat (5) tick();
    check(capture_armed === 1'b1 && capture_running === 1'b0, "armed waits for the strobe");
    slot_strobe = 1'b1;
    strobe_edge = edge_number + 1;
    repeat (5) tick();
    slot_strobe = 1'b0;
  endtask

  task automatic check_record(input string name, input int unsigned first, input int step);
    int errors;
    logic [31:0] data;
    logic error;
    errors = 0;
    for (int feedback = 0; feedback < 2; feedback++) begin
      for (int pair = 0; pair < PAIRS; pair += step) begin
        read_pair(feedback[0], pair, data, error);
        if (error !== 1'b0 || data !== expected_pair(feedback[0], first, pair)) begin
          errors++;
          if (errors < 5) begin
            $display("FAIL %s record %0d pair %0d: read %h error %b, expected %h", name, feedback,
                     pair, data, error, expected_pair(feedback[0], first, pair));
          end
        end
      end
    end
    check(errors == 0, {name, ": records hold the captured pairs"});
  endtask

  int unsigned strobe_edge;
  int unsigned first_slot;
  int unsigned saved_first;
  int          running_reads;
  int          running_errors;
  logic [31:0] data;
  logic        error;

  initial begin
    $display("capture: start");
    repeat (8) tick();
    rst_div4 = 1'b0;
    repeat (20) tick();

    // First capture and full read-back
    salt = 11;
    arm_and_start(strobe_edge);
    while (capture_running !== 1'b1) begin
      tick();
    end
    first_slot = unwrap(capture_slot);
    $display("capture: strobe first seen on edge %0d, first pair on edge %0d", strobe_edge, first_slot);
    check(first_slot >= strobe_edge + 2 && first_slot <= strobe_edge + 4, "first pair 2 to 4 slots after the strobe");
    while (capture_done !== 1'b1) begin
      tick();
    end
    check(capture_running === 1'b0, "running falls at done");
    check(edge_number - first_slot >= PAIRS && edge_number - first_slot <= PAIRS + 2,
          "done right after the last pair");
    check_record("first capture", first_slot, 1);
    $display("capture: first capture done");

    // Scan mode keeps the macros off
    saved_first = first_slot;
    salt = 29;
    scan_mode = 1'b1;
    arm_and_start(strobe_edge);
    while (capture_done !== 1'b1) begin
      tick();
    end
    scan_mode = 1'b0;
    salt = 11;
    check_record("capture in scan mode", saved_first, 17);
    $display("capture: scan mode done");

    // Reads while recording, and a strobe while running
    salt = 53;
    arm_and_start(strobe_edge);
    while (capture_running !== 1'b1) begin
      tick();
    end
    first_slot = unwrap(capture_slot);
    running_reads = 0;
    running_errors = 0;
    while (capture_running === 1'b1) begin
      int written;
      int pair;
      written = int'(edge_number - first_slot) - 4;
      if (written > 2) begin
        pair = (running_reads * 37) % written;
        read_pair(running_reads[0], pair, data, error);
        if (error !== 1'b0 || data !== expected_pair(running_reads[0], first_slot, pair)) begin
          running_errors++;
        end
        running_reads++;
      end else begin
        tick();
      end
      if (running_reads == 100) begin
        slot_strobe = 1'b1;
      end
      if (running_reads == 110) begin
        slot_strobe = 1'b0;
      end
    end
    check(capture_slot == 16'(first_slot), "strobe while running ignored");
    check(running_reads > 300 && running_errors == 0, $sformatf("%0d reads while recording, %0d wrong",
          running_reads, running_errors));
    check_record("capture with reads", first_slot, 1);
    $display("capture: reads while recording done");

    // Core reset in the middle of a capture
    salt = 71;
    arm_and_start(strobe_edge);
    repeat (300) tick();
    check(capture_running === 1'b1, "capture running before the reset");
    rst_div4 = 1'b1;
    repeat (3) tick();
    check(capture_running === 1'b0 && capture_done === 1'b0 && capture_armed === 1'b0,
          "core reset stops the capture");
    read_pair(1'b0, 5, data, error);
    check(error === 1'b1, "read in core reset ends with an error");
    rst_div4 = 1'b0;
    repeat (10) tick();
    check(capture_running === 1'b0 && capture_done === 1'b0 && capture_armed === 1'b0,
          "capture idle after the reset");
    salt = 53;
    read_pair(1'b0, 4095, data, error);
    check(error === 1'b0 && data === expected_pair(1'b0, first_slot, 4095), "records kept through a core reset");
    $display("capture: core reset done");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "capture bench failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1000000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "capture bench watchdog");
  end

endmodule
