// Output and feedback capture
module dpd_capture #(
  parameter int PIPELINE = 0
) (
  input  logic        clk_core,
  input  logic        clk_div4,
  input  logic        rst_div4,
  input  logic        sram_hold,
  input  logic        core_reset_request,
  input  logic        core_reset_next,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        fb_in_valid,
  input  logic [31:0] fb_in_data,
  input  logic [31:0] tx_out_data,
  input  logic [15:0] slot,
  input  logic        slot_strobe,
  input  logic        capture_arm,
  input  logic        capture_trigger,
  input  logic        capture_request,
  input  logic [12:0] capture_address,
  output logic        capture_ack,
  output logic        capture_error,
  output logic [31:0] capture_data,
  output logic        capture_armed,
  output logic        capture_running,
  output logic        capture_done,
  output logic [15:0] capture_slot
);

  localparam int PAIRS = 4096;
  localparam int MACROS = 8;

  logic [31:0]       feedback;
  logic [31:0]       feedback_last;
  logic [31:0]       output_pair;
  logic [31:0]       output_last;
  logic              arm_sync;
  logic              request_sync;
  logic              strobe_sync;
  logic              strobe_last;
  logic              strobe_rise;
  logic              trigger_sync;
  logic [11:0]       count;
  logic              start;
  logic              state_load;
  logic              data_load;
  logic              state_clk;
  logic              slot_clk;
  logic              data_clk;
  logic              write_now;
  logic              read_start;
  logic              read_issued;
  logic              read_feedback;
  logic [11:0]       read_pair;
  logic [63:0]       output_rd [MACROS];
  logic [63:0]       feedback_rd [MACROS];
  logic [63:0]       read_word;

  // Register the inputs
  always_ff @(posedge clk_div4) begin
    feedback <= fb_in_valid ? fb_in_data : 32'd0;
    feedback_last <= feedback;
    output_pair <= tx_out_data;
    output_last <= output_pair;
  end

  // Synchronize requests and the strobe
  dpd_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk_div4),
    .d   ({capture_arm, capture_request, slot_strobe}),
    .q   ({arm_sync, request_sync, strobe_sync})
  );

  // The trigger request has a synchronizer of its own
  dpd_sync #(
    .WIDTH (1)
  ) u_trigger_sync (
    .clk (clk_div4),
    .d   (capture_trigger),
    .q   (trigger_sync)
  );

  always_ff @(posedge clk_div4) begin
    strobe_last <= strobe_sync;
  end

  assign strobe_rise = strobe_sync & ~strobe_last;

  // Arm, start and count
  // Pair n is taken at the edge c + n and a word is written after every
  // odd pair. The start registers the slot of the next edge, which is c.
  // An armed capture starts on a rising strobe or while the synchronized
  // trigger request is high.
  // The state and count change only in reset, while running, on the start and
  // when the arm request is taken, so their gate is open on exactly those
  // edges: its enable is the group's whole next-state condition, reset
  // included. scan_en opens it in scan shift.
  assign start = capture_armed & (strobe_rise | trigger_sync);
  assign state_load = rst_div4 | capture_running | start | (arm_sync & ~capture_armed);

  dpd_clk_gate u_gate_state (
    .clk         (clk_div4),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst_div4) begin
      capture_armed <= 1'b0;
      capture_running <= 1'b0;
      capture_done <= 1'b0;
      count <= 12'd0;
    end else if (capture_running) begin
      count <= count + 12'd1;
      if (count == 12'(PAIRS - 1)) begin
        capture_running <= 1'b0;
        capture_done <= 1'b1;
      end
    end else if (start) begin
      capture_armed <= 1'b0;
      capture_running <= 1'b1;
      count <= 12'd0;
    end else if (arm_sync & ~capture_armed) begin
      capture_armed <= 1'b1;
      capture_done <= 1'b0;
    end
  end

  // Register the start slot, which has no reset, on the start alone
  dpd_clk_gate u_gate_slot (
    .clk         (clk_div4),
    .enable      (~rst_div4 & ~capture_running & start),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (~rst_div4 & ~capture_running & start) begin
      capture_slot <= slot + 16'd1;
    end
  end

  // Hold each capture corner's macros in the core reset
  // The fast grade takes the hold from a copy of the reset request in each corner, since the
  // shared hold reaches the far corners' address and enable pins with no margin in one
  // clk_core period. Each copy is a non-scan flop set by the synchronized reset request, which
  // asserts at once and releases on a clk_core edge, and loaded from the same next-reset term
  // as rst_core, so it holds the macros exactly while sram_hold does, the first edge after
  // scan exit included, and keeps no shifted bit.
  logic output_hold;
  logic feedback_hold;

  if (PIPELINE != 0) begin : g_hold_copies
    logic output_copy;
    logic feedback_copy;

    always_ff @(posedge clk_core or posedge core_reset_request) begin
      if (core_reset_request) begin
        output_copy <= 1'b1;
        feedback_copy <= 1'b1;
      end else begin
        output_copy <= core_reset_next;
        feedback_copy <= core_reset_next;
      end
    end

    assign output_hold = output_copy;
    assign feedback_hold = feedback_copy;
  end else begin : g_hold_shared
    assign output_hold = sram_hold;
    assign feedback_hold = sram_hold;
  end

  // Write no word in reset, when the running bit may still hold a shifted value
  logic write_output;
  logic write_feedback;

  assign write_output = ~output_hold & capture_running & count[0];
  assign write_feedback = ~feedback_hold & capture_running & count[0];
  assign write_now = write_output;

  // Serve read requests
  // A read waits for a cycle without a write and is answered one edge
  // after the macro read. In reset the acknowledge follows the request
  // with an error.
  assign read_feedback = capture_address[12];
  assign read_pair = capture_address[11:0];
  assign read_start = ~rst_div4 & request_sync & ~capture_ack & ~read_issued & ~write_now;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      read_issued <= 1'b0;
      capture_ack <= request_sync;
      if (request_sync & ~capture_ack) begin
        capture_error <= 1'b1;
      end
    end else if (read_issued) begin
      read_issued <= 1'b0;
      capture_ack <= 1'b1;
      capture_error <= 1'b0;
    end else begin
      read_issued <= read_start;
      if (capture_ack & ~request_sync) begin
        capture_ack <= 1'b0;
      end
    end
  end

  // Register the read word, which has no reset, one edge after the macro read
  assign data_load = ~rst_div4 & read_issued;

  dpd_clk_gate u_gate_data (
    .clk         (clk_div4),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (data_load) begin
      capture_data <= read_pair[0] ? read_word[63:32] : read_word[31:0];
    end
  end

  assign read_word = read_feedback ? feedback_rd[read_pair[11:9]] : output_rd[read_pair[11:9]];

  // Connect the capture memories
  logic [7:0] output_address;
  logic [7:0] feedback_address;

  assign output_address = write_output ? count[8:1] : read_pair[8:1];
  assign feedback_address = write_feedback ? count[8:1] : read_pair[8:1];

  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    logic write_select;
    logic read_select;

    assign write_select = (count[11:9] == k);
    assign read_select = read_start & (read_pair[11:9] == k);

    dpd_sram_256x64 u_output (
      .clk        (clk_div4),
      .scan_mode  (scan_mode),
      .enable     ((write_output & write_select) | (read_select & ~read_feedback)),
      .write      (write_output),
      .address    (output_address),
      .write_data ({output_pair, output_last}),
      .read_data  (output_rd[k])
    );

    dpd_sram_256x64 u_feedback (
      .clk        (clk_div4),
      .scan_mode  (scan_mode),
      .enable     ((write_feedback & write_select) | (read_select & read_feedback)),
      .write      (write_feedback),
      .address    (feedback_address),
      .write_data ({feedback, feedback_last}),
      .read_data  (feedback_rd[k])
    );
  end

endmodule
