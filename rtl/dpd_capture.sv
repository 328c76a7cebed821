// Output and feedback capture
module dpd_capture #(
  parameter int PAIRS_PER_WORD = 2,
  parameter int PIPELINE = 0
) (
  input  logic        clk_core,
  input  logic        clk_div4,
  input  logic        rst_div4,
  input  logic        sram_hold,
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
  output logic        capture_arm_blocked,
  output logic [15:0] capture_slot
);

  localparam int PAIRS = 4096;
  localparam int MACROS = 8;

  // Revision B writes two pairs to a 64-bit word of eight 256x64 macros a record. With eight
  // pairs to a word (the ten-macro derivative), a record is two 256x256 macros, and the
  // capture takes each pair into a staging register of its lane (the g_wide block below).
  localparam bit WIDE = PAIRS_PER_WORD != 2;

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
  logic              output_hold;
  logic              feedback_hold;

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

  // Block an arm request that a core reset met
  // The hclk side clears its arm request once it sees the core reset, which a
  // short reset can end before. An arm request that is high on the last edge
  // of the reset is therefore not taken until it has been seen low, and the
  // hclk side, which sees the block, clears it. A request raised after the
  // reset arms as usual.
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      capture_arm_blocked <= arm_sync;
    end else if (~arm_sync) begin
      capture_arm_blocked <= 1'b0;
    end
  end

  // Arm, start and count
  // Pair n is taken at the edge c + n and a word is written after every
  // odd pair. The start registers the slot of the next edge, which is c.
  // An armed capture starts on a rising strobe or while the synchronized
  // trigger request is high, but not while the SRAM hold is on: the divided
  // reset takes a core reset only on the next clk_div4 edge, and a capture
  // that started on this one would clear the kept trigger request.
  // The state and count change only in reset, while running, on the start and
  // when the arm request is taken, so their gate is open on exactly those
  // edges: its enable is the group's whole next-state condition, reset
  // included. scan_en opens it in scan shift.
  assign start = capture_armed & (strobe_rise | trigger_sync) & ~output_hold;
  assign state_load = rst_div4 | capture_running | start | (arm_sync & ~capture_arm_blocked & ~capture_armed);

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
    end else if (arm_sync & ~capture_arm_blocked & ~capture_armed) begin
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
  // The fast grade takes the hold from a copy in each corner, since the shared hold reaches the
  // far corners' address and enable pins with no margin in one clk_core period. Each copy is a
  // flop on clk_core that loads the next-reset term, as rst_core does, and that scan_mode sets,
  // as the shared hold's scan exit flop is set; it has no scan twin and stays out of the chains.
  // It therefore holds the macros exactly while sram_hold does, the first edge after scan exit
  // included, and reaches the macro pins only from a flop, never from rst_core_n through logic.
  if (PIPELINE != 0) begin : g_hold_copies
    logic output_copy;
    logic feedback_copy;

    always_ff @(posedge clk_core or posedge scan_mode) begin
      if (scan_mode) begin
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

  // With eight pairs to a word, each macro is written once in eight slots, on the edge after
  // its lane 7 is staged. A read still waits for a slot in which revision B would not write, so
  // that its wait states and its data are revision B's (see the read-back bypass below).
  assign write_output = ~output_hold & capture_running & (WIDE ? &count[2:0] : count[0]);
  assign write_feedback = ~feedback_hold & capture_running & (WIDE ? &count[2:0] : count[0]);
  assign write_now = WIDE ? ~output_hold & capture_running & count[0] : write_output;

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

  logic [31:0] wide_read_data;

  always_ff @(posedge data_clk) begin
    if (data_load) begin
      capture_data <= WIDE ? wide_read_data : read_pair[0] ? read_word[63:32] : read_word[31:0];
    end
  end

  assign read_word = WIDE ? 64'd0 : read_feedback ? feedback_rd[read_pair[11:9]] : output_rd[read_pair[11:9]];

  // Connect the capture memories
  logic [7:0] output_address;
  logic [7:0] feedback_address;

  assign output_address = write_output ? count[8:1] : read_pair[8:1];
  assign feedback_address = write_feedback ? count[8:1] : read_pair[8:1];

  for (genvar k = 0; k < (WIDE ? 0 : MACROS); k++) begin : g_macro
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

  // Eight pairs to a word: each record in two 256x256 macros
  // Macro k of a record holds pairs 2,048k to 2,048k + 2,047: pair n is in word (n mod 2,048) / 8,
  // lane n mod 8 (bits 32 x lane + 31 down to 32 x lane). Pair n is taken at edge c + n into the
  // staging register of its lane, as revision B takes it into its sample and feedback registers,
  // and the word is written from the eight staging registers on the edge after lane 7 is taken,
  // so every data input of a capture macro comes from a register.
  if (WIDE) begin : g_wide
    localparam int RECORD_MACROS = PAIRS / (256 * PAIRS_PER_WORD);

    logic [PAIRS_PER_WORD-1:0][31:0] output_lane;
    logic [PAIRS_PER_WORD-1:0][31:0] feedback_lane;
    logic [255:0] output_word;
    logic [255:0] feedback_word;
    logic [255:0] output_rd_word [RECORD_MACROS];
    logic [255:0] feedback_rd_word [RECORD_MACROS];
    logic [255:0] read_wide;
    logic [7:0]   wide_output_address;
    logic [7:0]   wide_feedback_address;
    logic         staged_hit;
    logic         read_staged;

    // Stage each lane
    // Lane 0 takes pair 0 on the start edge, before the capture is running, and every eighth
    // pair after it; lane l > 0 takes a pair on the edges after count l - 1 mod 8. No lane loads
    // after the last pair, nor in reset. Each lane has its own gate, whose enable is the lane's
    // whole load condition; scan_en opens it in scan shift.
    for (genvar l = 0; l < PAIRS_PER_WORD; l++) begin : g_lane
      logic lane_load;
      logic lane_clk;

      if (l == 0) begin : g_first
        assign lane_load = ~rst_div4 & (capture_running ? (&count[2:0] & (count != 12'(PAIRS - 1)))
                                                        : start);
      end else begin : g_next
        assign lane_load = ~rst_div4 & capture_running & (count[2:0] == 3'(l - 1));
      end

      dpd_clk_gate u_gate_lane (
        .clk         (clk_div4),
        .enable      (lane_load),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (lane_load) begin
          output_lane[l] <= tx_out_data;
          feedback_lane[l] <= fb_in_valid ? fb_in_data : 32'd0;
        end
      end

      assign output_word[32*l +: 32] = output_lane[l];
      assign feedback_word[32*l +: 32] = feedback_lane[l];
    end

    // Serve a pair that is taken but still staged from its staging register
    // A read that reaches the macros while the capture is running, in the word being staged,
    // of a pair below the count (taken on an earlier edge), finds the macro word not yet
    // written. Revision B would already have written that pair (it writes a word on every
    // second edge and reads only between writes), so the read takes the staging register
    // instead, and returns what revision B returns from the same slot. The pair at the count
    // itself was taken on the edge before and revision B has not written it either, so it is
    // read from the macro, as are all pairs once their word is written.
    assign staged_hit = capture_running & (read_pair[11:3] == count[11:3]) & (read_pair[2:0] < count[2:0]);

    always_ff @(posedge clk_div4) begin
      read_staged <= read_start & staged_hit;
    end

    assign read_wide = read_feedback ? feedback_rd_word[read_pair[11]] : output_rd_word[read_pair[11]];
    assign wide_read_data = read_staged
        ? (read_feedback ? feedback_lane[read_pair[2:0]] : output_lane[read_pair[2:0]])
        : read_wide[32*read_pair[2:0] +: 32];

    assign wide_output_address = write_output ? count[10:3] : read_pair[10:3];
    assign wide_feedback_address = write_feedback ? count[10:3] : read_pair[10:3];

    for (genvar k = 0; k < RECORD_MACROS; k++) begin : g_record_macro
      logic write_select;
      logic read_select;

      assign write_select = (count[11] == k);
      assign read_select = read_start & (read_pair[11] == k);

      dpd_sram_256x256 u_output (
        .clk        (clk_div4),
        .scan_mode  (scan_mode),
        .enable     ((write_output & write_select) | (read_select & ~read_feedback)),
        .write      (write_output),
        .address    (wide_output_address),
        .write_data (output_word),
        .read_data  (output_rd_word[k])
      );

      dpd_sram_256x256 u_feedback (
        .clk        (clk_div4),
        .scan_mode  (scan_mode),
        .enable     ((write_feedback & write_select) | (read_select & read_feedback)),
        .write      (write_feedback),
        .address    (wide_feedback_address),
        .write_data (feedback_word),
        .read_data  (feedback_rd_word[k])
      );
    end
  end else begin : g_narrow
    assign wide_read_data = 32'd0;
  end

endmodule
