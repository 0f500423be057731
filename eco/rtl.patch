diff -ru a/rtl/ff_sequencer.v b/rtl/ff_sequencer.v
--- a/rtl/ff_sequencer.v
+++ b/rtl/ff_sequencer.v
@@ -57,6 +57,7 @@
     output wire         pulse_done,
     output wire         input_lost,
     output wire         trigger_error,
+    output wire         trigger_ignored,
 
     // played points
     output reg          played_fill,
@@ -742,4 +743,8 @@
     assign pulse_active  = mode != MODE_IDLE;
     assign flattop       = mode == MODE_FLATTOP;
 
+    // Unregistered, so that the flag is set by the edge that takes the
+    // trigger event. An update requested in the same cycle still starts.
+    assign trigger_ignored = trig_pulse & ~run_enable;
+
 endmodule
diff -ru a/rtl/field_regulator.v b/rtl/field_regulator.v
--- a/rtl/field_regulator.v
+++ b/rtl/field_regulator.v
@@ -147,6 +147,7 @@
     wire                     pulse_done;
     wire                     input_lost;
     wire                     trigger_error;
+    wire                     trigger_ignored;
     wire                     played_fill;
     wire [8:0]               played_fill_last;
     wire                     played_flattop;
@@ -411,6 +412,7 @@
         .pulse_done           (pulse_done),
         .input_lost           (input_lost),
         .trigger_error        (trigger_error),
+        .trigger_ignored      (trigger_ignored),
         .played_fill          (played_fill),
         .played_fill_last     (played_fill_last),
         .played_flattop       (played_flattop),
@@ -603,6 +605,7 @@
         .pulse_done           (pulse_done),
         .update_done          (update_done),
         .trigger_error        (trigger_error),
+        .trigger_ignored      (trigger_ignored),
         .input_lost           (input_lost),
         .output_missing       (output_missing_event),
         .frame_error          (frame_error_event),
diff -ru a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -54,6 +54,7 @@
     input  wire                   pulse_done,
     input  wire                   update_done,
     input  wire                   trigger_error,
+    input  wire                   trigger_ignored,
     input  wire                   input_lost,
     input  wire                   output_missing,
     input  wire                   frame_error,
@@ -223,7 +224,7 @@
     assign write_flattop_last  = write_global & (offset == ADDR_FLATTOP_LAST);
     assign write_clip_limit    = write_global & (offset == ADDR_CLIP_LIMIT);
 
-    reg [5:0]  irq_enable;
+    reg [6:0]  irq_enable;
     reg [15:0] pulse_count;
 
     // commands, one cycle
@@ -251,9 +252,9 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            irq_enable <= 6'd0;
+            irq_enable <= 7'd0;
         end else if (write_irq_enable) begin
-            irq_enable <= host_wdata[13:8];
+            irq_enable <= host_wdata[14:8];
         end
     end
 
@@ -345,17 +346,17 @@
     // -------------------------------------------------------------------------
 
     // A flag event wins over a clear written in the same cycle.
-    reg  [5:0] flags;
+    reg  [6:0] flags;
 
-    wire [5:0] flag_events;
-    wire [5:0] flag_clear;
+    wire [6:0] flag_events;
+    wire [6:0] flag_clear;
 
-    assign flag_events = {frame_error, output_missing, input_lost, trigger_error, update_done, pulse_done};
-    assign flag_clear  = (write_global & (offset == ADDR_STATUS)) ? host_wdata[13:8] : 6'd0;
+    assign flag_events = {trigger_ignored, frame_error, output_missing, input_lost, trigger_error, update_done, pulse_done};
+    assign flag_clear  = (write_global & (offset == ADDR_STATUS)) ? host_wdata[14:8] : 7'd0;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            flags <= 6'd0;
+            flags <= 7'd0;
             irq   <= 1'b0;
         end else begin
             flags <= (flags & ~flag_clear) | flag_events;
@@ -500,7 +501,7 @@
     wire [11:0] read_ki;
     wire [31:0] read_setpoint;
 
-    assign status_word   = {pulse_count, 2'b00, flags, 4'b0000, snap_valid, update_busy, flattop, pulse_active};
+    assign status_word   = {pulse_count, 1'b0, flags, 4'b0000, snap_valid, update_busy, flattop, pulse_active};
     assign control_word  = {25'd0, snap_cavity, 2'b00, auto_update, run_enable};
     assign read_k1       = cfg_k1[24*cavity_index +: 24];
     assign read_k2       = cfg_k2[24*cavity_index +: 24];
@@ -520,7 +521,7 @@
             ADDR_ID:             global_read = {16'h4652, 8'h01, CAVITIES[7:0]};
             ADDR_CONTROL:        global_read = control_word;
             ADDR_STATUS:         global_read = status_word;
-            ADDR_IRQ_ENABLE:     global_read = {18'd0, irq_enable, 8'd0};
+            ADDR_IRQ_ENABLE:     global_read = {17'd0, irq_enable, 8'd0};
             ADDR_FILL_HOLD:      global_read = {26'd0, fill_hold};
             ADDR_FILL_LAST:      global_read = {23'd0, fill_last};
             ADDR_FILL_RATE:      global_read = {16'd0, fill_rate};
