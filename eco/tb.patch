--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -1980,7 +1980,7 @@
     power_on_reset();
 
     note("identification and status");
-    check_register(INFO_ADDRESS, 32'h0000_0100 | HIDDEN, "INFO");
+    check_register(INFO_ADDRESS, 32'h0000_0200 | HIDDEN, "INFO");
     check_register(STATUS_ADDRESS, 32'h0, "STATUS after reset");
     check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE after reset");
 
@@ -2138,6 +2138,334 @@
     rdata = sampled;
   endtask
 
+  // Software trigger
+  // A CAPTURE write reaches clk_div4 through a two-flop synchronizer, and an ARM takes one edge
+  // more than a TRIGGER on an armed capture. Counted from the bench edge at which the write
+  // returns, the first pair lands 2 to 4 slots later; the window allows one slot more.
+  localparam int SOFTWARE_START_FIRST = 2;
+  localparam int SOFTWARE_START_LAST  = 5;
+  localparam int STROBE_START_FIRST   = 2;
+  localparam int STROBE_START_LAST    = 4;
+  localparam int QUIET_SLOTS          = 16;
+
+  // CAPTURE writes and what follows them
+  int capture_write_waits = 0;
+
+  task automatic write_capture(input logic [31:0] value, output int write_edge);
+    write_register(CAPTURE_ADDRESS, value);
+    write_edge = edge_number;
+    capture_write_waits = ahb_last_waits;
+  endtask
+
+  // Find the edge of pair 0
+  task automatic first_pair_edge(input int near, output int pair_edge);
+    logic [31:0] pair;
+    read_register(FEEDBACK_RECORD, pair);
+    pair_edge = unwrap16(pair[15:0], near);
+    if (pair[31:16] !== (pair[15:0] ^ FEEDBACK_KEY)) begin
+      fail($sformatf("feedback pair 0 reads 0x%08h, which the bench never fed", pair));
+      pair_edge = -1;
+    end
+  endtask
+
+  task automatic check_capture_status(input logic [2:0] expected, input string what);
+    logic [31:0] status;
+    read_register(STATUS_ADDRESS, status);
+    if (status[CAPTURE_DONE:CAPTURE_ARMED] !== expected)
+      fail($sformatf("%s: STATUS 0x%08h, expected CAPTURE_DONE %b, CAPTURE_RUNNING %b, CAPTURE_ARMED %b", what,
+                     status, expected[2], expected[1], expected[0]));
+  endtask
+
+  // A capture runs 4,096 slots once started, so one look after the quiet slots shows any start
+  task automatic expect_no_start(input logic [2:0] expected, input string what);
+    wait_slots(QUIET_SLOTS);
+    check_capture_status(expected, what);
+  endtask
+
+  // Wait for a start and place it
+  task automatic expect_start(input int from_edge, input int first, input int last, input string what,
+                              output int start_edge);
+    logic [31:0] status;
+    start_edge = -1;
+    wait_status(CAPTURE_RUNNING, 1'b1, what, status);
+    if (status[CAPTURE_RUNNING] !== 1'b1) return;
+    wait_slots(4);
+    first_pair_edge(from_edge, start_edge);
+    if (start_edge < from_edge + first || start_edge > from_edge + last)
+      fail($sformatf("%s: the first pair was taken %0d slots after bench edge %0d, expected %0d to %0d", what,
+                     start_edge - from_edge, from_edge, first, last));
+    else note($sformatf("%s: capture running, first pair %0d slots after bench edge %0d", what,
+                        start_edge - from_edge, from_edge));
+  endtask
+
+  task automatic expect_done(input int start_edge, input string what);
+    logic [31:0] status;
+    wait_until_edge(start_edge + RECORD_PAIRS + 2);
+    wait_status(CAPTURE_DONE, 1'b1, what, status);
+    if (status[CAPTURE_DONE:CAPTURE_ARMED] !== 3'b100)
+      fail($sformatf("%s: STATUS 0x%08h at the end of the capture, expected done only", what, status));
+    check_register(CAPTURE_ADDRESS, 32'h0, {what, ", CAPTURE at the end of the capture"});
+    note($sformatf("%s: capture done", what));
+  endtask
+
+  // Pulse slot_strobe from mid-slot
+  task automatic pulse_strobe(output int strobe_edge);
+    @(posedge clk_div4_out);
+    @(negedge clk_core);
+    slot_strobe = 1'b1;
+    strobe_edge = edge_number + 1;
+    repeat (6) @(posedge clk_div4_out);
+    @(negedge clk_core);
+    slot_strobe = 1'b0;
+  endtask
+
+  // Stop the capture with a core reset
+  task automatic stop_capture();
+    logic [31:0] status;
+    core_reset_assert();
+    wait_slots(4);
+    core_reset_release();
+    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
+    if (status[CAPTURE_DONE:CAPTURE_ARMED] !== 3'b000)
+      fail($sformatf("STATUS 0x%08h after a core reset stopped the capture", status));
+  endtask
+
+  task automatic release_hresetn_with_read(input logic [15:0] address, output logic [31:0] data,
+                                           output ahb_result_t result);
+    ahb_idle();
+    repeat (3) @(posedge hclk);
+    #(AHB_DRIVE);
+    ahb_aligned_at = $realtime;
+    hresetn = 1'b1;
+    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, result);
+  endtask
+
+  // Align the bus so that a CAPTURE write issued now ends on an hclk edge whose next cycle does,
+  // or does not, hold a clk_div4 rising edge. The write takes the wait states of the last one.
+  task automatic align_write_end(input bit with_edge);
+    realtime period;
+    realtime phase;
+    period = 8.0 * core_half_period;
+    for (int tries = 0; tries < 40; tries++) begin
+      @(posedge hclk);
+      #(AHB_DRIVE);
+      ahb_aligned_at = $realtime;
+      phase = $realtime - AHB_DRIVE + (2 + capture_write_waits) * hclk_period - edge_time[edge_number];
+      while (phase >= period) phase -= period;
+      if ((period - phase < hclk_period) == with_edge) return;
+    end
+    fail("no hclk edge found at the wanted clk_div4 phase");
+  endtask
+
+  // hresetn in the cycle after a CAPTURE write
+  // The request may or may not reach the core before hresetn clears it, so the bench takes the
+  // outcome that STATUS shows and then checks that the block keeps to it.
+  task automatic hreset_meets_trigger(input logic [31:0] value, input bit armed, input bit with_edge);
+    logic [31:0] data;
+    logic [31:0] status;
+    ahb_result_t result;
+    realtime     write_end;
+    int          write_edge;
+    int          start_edge;
+    int          strobe_edge;
+    bit          spans;
+    string       what;
+
+    what = $sformatf("CAPTURE = 0x%0h", value);
+    if (armed) what = {what, " on an armed capture"};
+    if (with_edge) what = {what, ", hresetn in the next cycle, a clk_div4 edge in that cycle"};
+    else what = {what, ", hresetn in the next cycle, no clk_div4 edge in that cycle"};
+    note(what);
+
+    // Arm first when asked
+    if (armed) begin
+      write_register(CAPTURE_ADDRESS, 32'h1);
+      expect_no_start(3'b001, "armed before TRIGGER");
+    end
+
+    // Place the write, then drop hresetn for the edge after it
+    align_write_end(with_edge);
+    write_capture(value, write_edge);
+    write_end = $realtime - AHB_DRIVE;
+    hresetn = 1'b0;
+
+    // Read CAPTURE in the first cycle after hresetn
+    release_hresetn_with_read(CAPTURE_ADDRESS, data, result);
+    if (result != AHB_OKAY) fail($sformatf("%s: CAPTURE read in the first cycle after hresetn ended with %s", what,
+                                           result.name()));
+    else if (data !== 32'h0) fail($sformatf("%s: CAPTURE reads 0x%08h in the first cycle after hresetn", what, data));
+
+    // Confirm the placement against the edge log
+    spans = 0;
+    for (int e = write_edge; e <= write_edge + 1; e++)
+      if (edge_time[e] > write_end && edge_time[e] < write_end + hclk_period) spans = 1;
+    if (spans != with_edge) fail($sformatf("%s: the bench placed the write on the wrong hclk edge", what));
+
+    // Follow the outcome that STATUS shows
+    wait_slots(8);
+    read_register(STATUS_ADDRESS, status);
+    case (status[CAPTURE_DONE:CAPTURE_ARMED])
+      3'b010: begin
+        note("the capture started");
+        expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, what, start_edge);
+        check_register(CAPTURE_ADDRESS, 32'h0, {what, ", CAPTURE while running"});
+        expect_done(start_edge, what);
+      end
+      3'b001: begin
+        note("the capture is armed and waits for slot_strobe");
+        expect_no_start(3'b001, {what, ", armed"});
+        pulse_strobe(strobe_edge);
+        expect_start(strobe_edge, STROBE_START_FIRST, STROBE_START_LAST, {what, ", slot_strobe"}, start_edge);
+      end
+      3'b000: begin
+        if (armed) fail($sformatf("%s: hresetn cleared a capture that the core had armed", what));
+        else note("nothing is armed");
+        pulse_strobe(strobe_edge);
+        expect_no_start(3'b000, {what, ", slot_strobe with nothing armed"});
+      end
+      default: fail($sformatf("%s: STATUS 0x%08h after hresetn", what, status));
+    endcase
+    stop_capture();
+  endtask
+
+  // ARM and TRIGGER together, TRIGGER before ARM, and both while running or with the strobe high
+  task automatic run_trigger();
+    logic [31:0] data;
+    logic [31:0] capture_slot;
+    logic [31:0] first_pair;
+    int          write_edge;
+    int          start_edge;
+    int          strobe_edge;
+    bit          cleared;
+
+    power_on_reset();
+
+    // Start with ARM and TRIGGER, strobe low
+    note("ARM and TRIGGER in one write, slot_strobe low");
+    write_capture(32'h3, write_edge);
+    expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, "ARM and TRIGGER", start_edge);
+    check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE once the capture runs");
+    read_register(CAPTURE_SLOT_ADDRESS, capture_slot);
+    read_register(FEEDBACK_RECORD, first_pair);
+
+    // Write TRIGGER, then ARM and TRIGGER, while the capture runs
+    for (int value = 2; value <= 3; value++) begin
+      wait_slots(100);
+      note($sformatf("CAPTURE = 0x%0h while the capture runs", value));
+      write_register(CAPTURE_ADDRESS, value);
+      cleared = 0;
+      for (int reads = 0; reads < 4 && !cleared; reads++) begin
+        read_register(CAPTURE_ADDRESS, data);
+        cleared = (data === 32'h0);
+      end
+      if (!cleared) fail($sformatf("CAPTURE still reads 0x%08h after 0x%0h was written while running", data, value));
+    end
+    expect_done(start_edge, "capture started by ARM and TRIGGER");
+
+    // Check that no second capture follows
+    expect_no_start(3'b100, "after a capture that met ARM and TRIGGER");
+    check_register(CAPTURE_SLOT_ADDRESS, capture_slot, "CAPTURE_SLOT after the capture");
+    check_register(FEEDBACK_RECORD, first_pair, "feedback pair 0 after the capture");
+
+    // Arm without TRIGGER
+    note("ARM without TRIGGER");
+    write_register(CAPTURE_ADDRESS, 32'h1);
+    expect_no_start(3'b001, "ARM without TRIGGER, slot_strobe low");
+    read_register(CAPTURE_ADDRESS, data);
+    if (data[1] !== 1'b0) fail($sformatf("CAPTURE reads 0x%08h after an ARM without TRIGGER", data));
+    pulse_strobe(strobe_edge);
+    expect_start(strobe_edge, STROBE_START_FIRST, STROBE_START_LAST, "slot_strobe after ARM", start_edge);
+    stop_capture();
+
+    // Write TRIGGER before ARM
+    note("TRIGGER with nothing armed, then ARM");
+    write_register(CAPTURE_ADDRESS, 32'h2);
+    check_register(CAPTURE_ADDRESS, 32'h2, "CAPTURE after TRIGGER alone");
+    expect_no_start(3'b000, "TRIGGER with nothing armed");
+    check_register(CAPTURE_ADDRESS, 32'h2, "TRIGGER waiting for ARM");
+    write_capture(32'h1, write_edge);
+    expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, "ARM after TRIGGER", start_edge);
+    check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE once the capture runs");
+    stop_capture();
+
+    // Hold the strobe high long enough that its rise has passed
+    note("ARM and TRIGGER with slot_strobe resting high");
+    @(negedge clk_core);
+    slot_strobe = 1'b1;
+    expect_no_start(3'b000, "slot_strobe high, nothing armed");
+    write_capture(32'h3, write_edge);
+    expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, "TRIGGER with slot_strobe high", start_edge);
+    check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE once the capture runs");
+    @(negedge clk_core);
+    slot_strobe = 1'b0;
+  endtask
+
+  // TRIGGER met by a core reset, by hresetn and by scan mode, with accesses right after each reset
+  task automatic run_trigger_resets();
+    logic [31:0] status;
+    ahb_result_t result;
+    int          write_edge;
+    int          start_edge;
+
+    power_on_reset();
+
+    // Core reset in the cycle after ARM and TRIGGER
+    // The reset falls at least two clk_div4 edges before a start could follow the write, so nothing
+    // starts and no running capture clears TRIGGER. The reset clears the arm and keeps TRIGGER, so
+    // CAPTURE reads 0x2 until the next ARM, which then starts the capture without a strobe edge.
+    note("core reset in the cycle after ARM and TRIGGER");
+    write_register(CAPTURE_ADDRESS, 32'h3);
+    core_reset_assert();
+    wait_status(CORE_RESET, 1'b1, "core in reset", status);
+    check_capture_status(3'b000, "core reset after ARM and TRIGGER");
+    check_register(CAPTURE_ADDRESS, 32'h2, "CAPTURE in core reset after ARM and TRIGGER");
+    wait_slots(4);
+    core_reset_release();
+
+    // Read CAPTURE in the first cycle after the release, then re-arm
+    ahb_align();
+    check_register(CAPTURE_ADDRESS, 32'h2, "CAPTURE in the first cycle after the core reset");
+    wait_status(CORE_RESET, 1'b0, "core out of reset", status);
+    expect_no_start(3'b000, "TRIGGER kept through the core reset, nothing armed");
+    check_register(CAPTURE_ADDRESS, 32'h2, "TRIGGER kept through the core reset");
+    write_capture(32'h1, write_edge);
+    expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, "ARM after the core reset", start_edge);
+    check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE once the capture runs");
+    stop_capture();
+
+    // hresetn after TRIGGER alone on an armed capture, and after ARM and TRIGGER together
+    // The two writes sit at opposite clk_div4 phases, so that the runs meet more than one outcome.
+    hreset_meets_trigger(32'h2, 1'b1, 1'b1);
+    hreset_meets_trigger(32'h3, 1'b0, 1'b0);
+
+    // Write ARM and TRIGGER as hresetn rises
+    note("ARM and TRIGGER in the first cycle after hresetn");
+    ahb_align();
+    hresetn = 1'b0;
+    release_hresetn_with_write(CAPTURE_ADDRESS, 32'h3, result);
+    write_edge = edge_number;
+    if (result != AHB_OKAY) fail($sformatf("CAPTURE write in the first cycle after hresetn ended with %s", result.name()));
+    expect_start(write_edge, SOFTWARE_START_FIRST, SOFTWARE_START_LAST, "ARM and TRIGGER after hresetn", start_edge);
+    stop_capture();
+
+    // Shift with TRIGGER pending
+    note("TRIGGER pending through scan shift");
+    write_register(CAPTURE_ADDRESS, 32'h2);
+    check_register(CAPTURE_ADDRESS, 32'h2, "CAPTURE before scan shift");
+    set_scan_mode(1'b1);
+    repeat (8) @(negedge scan_clk);
+    set_scan_mode(1'b0);
+
+    // Read CAPTURE as the hclk side leaves reset
+    repeat (2) @(posedge hclk);
+    #(AHB_DRIVE);
+    ahb_aligned_at = $realtime;
+    check_register(CAPTURE_ADDRESS, 32'h0, "CAPTURE in the first cycle after scan mode");
+    wait_status(CORE_RESET, 1'b0, "core out of reset after scan", status);
+    write_register(CAPTURE_ADDRESS, 32'h1);
+    expect_no_start(3'b001, "ARM after scan mode, TRIGGER cleared");
+  endtask
+
   // Main sequence
   initial begin
     int unsigned seed;
@@ -2171,6 +2499,8 @@
       "saturation": run_saturation();
       "registers":  run_registers();
       "core_reset_activate": run_core_reset_activate();
+      "trigger":    run_trigger();
+      "trigger_resets": run_trigger_resets();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
