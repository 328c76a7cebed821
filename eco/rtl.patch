diff -ru a/rtl/dpd.sv b/rtl/dpd.sv
--- a/rtl/dpd.sv
+++ b/rtl/dpd.sv
@@ -44,6 +44,7 @@
   logic         rst_div2;
   logic         rst_div4;
   logic         rst_hclk;
+  logic         capture_trigger;
 
   logic         command_request;
   logic [19:0]  command;
@@ -165,6 +166,7 @@
     .active_bank        (active_bank),
     .active_set         (active_set),
     .capture_arm        (capture_arm),
+    .capture_trigger    (capture_trigger),
     .capture_request    (capture_request),
     .capture_address    (capture_address),
     .capture_ack        (capture_ack),
@@ -209,6 +211,7 @@
     .slot            (slot),
     .slot_strobe     (slot_strobe),
     .capture_arm     (capture_arm),
+    .capture_trigger (capture_trigger),
     .capture_request (capture_request),
     .capture_address (capture_address),
     .capture_ack     (capture_ack),
diff -ru a/rtl/dpd_capture.sv b/rtl/dpd_capture.sv
--- a/rtl/dpd_capture.sv
+++ b/rtl/dpd_capture.sv
@@ -9,6 +9,7 @@
   input  logic [15:0] slot,
   input  logic        slot_strobe,
   input  logic        capture_arm,
+  input  logic        capture_trigger,
   input  logic        capture_request,
   input  logic [12:0] capture_address,
   output logic        capture_ack,
@@ -32,6 +33,7 @@
   logic              strobe_sync;
   logic              strobe_last;
   logic              strobe_rise;
+  logic              trigger_sync;
   logic [11:0]       count;
   logic              write_now;
   logic              read_start;
@@ -60,6 +62,15 @@
     .q   ({arm_sync, request_sync, strobe_sync})
   );
 
+  // The trigger request has a synchronizer of its own
+  dpd_sync #(
+    .WIDTH (1)
+  ) u_trigger_sync (
+    .clk (clk_div4),
+    .d   (capture_trigger),
+    .q   (trigger_sync)
+  );
+
   always_ff @(posedge clk_div4) begin
     strobe_last <= strobe_sync;
   end
@@ -69,6 +80,8 @@
   // Arm, start and count
   // Pair n is taken at the edge c + n and a word is written after every
   // odd pair. The start registers the slot of the next edge, which is c.
+  // An armed capture starts on a rising strobe or while the synchronized
+  // trigger request is high.
   always_ff @(posedge clk_div4) begin
     if (rst_div4) begin
       capture_armed <= 1'b0;
@@ -81,7 +94,7 @@
         capture_running <= 1'b0;
         capture_done <= 1'b1;
       end
-    end else if (capture_armed & strobe_rise) begin
+    end else if (capture_armed & (strobe_rise | trigger_sync)) begin
       capture_armed <= 1'b0;
       capture_running <= 1'b1;
       count <= 12'd0;
diff -ru a/rtl/dpd_control.sv b/rtl/dpd_control.sv
--- a/rtl/dpd_control.sv
+++ b/rtl/dpd_control.sv
@@ -31,6 +31,7 @@
   input  logic [3:0]   active_set,
 
   output logic         capture_arm,
+  output logic         capture_trigger,
   output logic         capture_request,
   output logic [12:0]  capture_address,
   input  logic         capture_ack,
@@ -42,7 +43,7 @@
   input  logic [15:0]  capture_slot
 );
 
-  localparam logic [7:0] VERSION = 8'd1;
+  localparam logic [7:0] VERSION = 8'd2;
   localparam int FLIGHT = 6;
 
   typedef enum logic [2:0] {
@@ -93,6 +94,7 @@
   logic                command_failed;
   logic                capture_failed;
   logic                arm_write;
+  logic                trigger_write;
   logic [14:0]         command_fields;
   logic                line_write;
   logic                line_load;
@@ -183,7 +185,7 @@
       register_data = {12'd0, command};
     end
     if (select_capture) begin
-      register_data = {31'd0, capture_arm};
+      register_data = {30'd0, capture_trigger, capture_arm};
     end
     if (select_swap) begin
       register_data = {16'd0, swap_slot};
@@ -335,4 +337,19 @@
     end
   end
 
+  // Raise and clear the trigger request
+  // TRIGGER starts an armed capture without the slot strobe. It clears once
+  // the synchronized running bit is seen, so a write while a capture runs is
+  // ignored, and a core reset leaves it as it is. Like the arm request, the
+  // register has a synchronous clear, which a spare flop without reset builds.
+  assign trigger_write = (state == ACCESS) & ~fault & select_capture & write & ahb_hwdata[1];
+
+  always_ff @(posedge hclk) begin
+    if (rst_hclk | running_sync) begin
+      capture_trigger <= 1'b0;
+    end else if (trigger_write) begin
+      capture_trigger <= 1'b1;
+    end
+  end
+
 endmodule
