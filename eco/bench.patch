diff -ru a/tb/field_regulator_tb.sv b/tb/field_regulator_tb.sv
--- a/tb/field_regulator_tb.sv
+++ b/tb/field_regulator_tb.sv
@@ -418,16 +418,17 @@
   localparam int MEM_TABLE          = 16'h4000;
   localparam int MEM_RECORD         = 16'h8000;
 
-  localparam int STATUS_PULSE_ACTIVE   = 0;
-  localparam int STATUS_FLATTOP        = 1;
-  localparam int STATUS_UPDATE_BUSY    = 2;
-  localparam int STATUS_SNAPSHOT_VALID = 3;
-  localparam int STATUS_PULSE_DONE     = 8;
-  localparam int STATUS_UPDATE_DONE    = 9;
-  localparam int STATUS_TRIGGER_ERROR  = 10;
-  localparam int STATUS_INPUT_LOST     = 11;
-  localparam int STATUS_OUTPUT_MISSING = 12;
-  localparam int STATUS_FRAME_ERROR    = 13;
+  localparam int STATUS_PULSE_ACTIVE    = 0;
+  localparam int STATUS_FLATTOP         = 1;
+  localparam int STATUS_UPDATE_BUSY     = 2;
+  localparam int STATUS_SNAPSHOT_VALID  = 3;
+  localparam int STATUS_PULSE_DONE      = 8;
+  localparam int STATUS_UPDATE_DONE     = 9;
+  localparam int STATUS_TRIGGER_ERROR   = 10;
+  localparam int STATUS_INPUT_LOST      = 11;
+  localparam int STATUS_OUTPUT_MISSING  = 12;
+  localparam int STATUS_FRAME_ERROR     = 13;
+  localparam int STATUS_TRIGGER_IGNORED = 14;
 
   function automatic int table_address(int c, int p);
     return MEM_TABLE + 16'h800 * c + 4 * p;
@@ -606,7 +607,7 @@
     int value, expected, mask;
     read_status(value);
     expected = model.status_word();
-    mask = 32'hFFFF_3F07 & ~ignore_mask;
+    mask = 32'hFFFF_FFF7 & ~ignore_mask;
     check((value & mask) == (expected & mask),
           $sformatf("%s: STATUS 0x%08h, expected 0x%08h (mask 0x%08h)", what, value, expected, mask));
   endtask
diff -ru a/tb/field_regulator_tb_tests.svh b/tb/field_regulator_tb_tests.svh
--- a/tb/field_regulator_tb_tests.svh
+++ b/tb/field_regulator_tb_tests.svh
@@ -126,7 +126,7 @@
 
   activity_from_ns = $realtime;
   for (int pulse = 1; pulse <= 3; pulse++) begin
-    clear_flags(32'h3F00);
+    clear_flags(32'h7F00);
     check_irq("flags cleared");
     start_pulse();
     wait_model_point(0, 199, 1);
@@ -228,7 +228,7 @@
   fork
     expect_response(0, REG_ID, 0, 2, 1, "access in the first cycle after rst_core_n");
     begin
-      // run_enable is back at 0, so the trigger is ignored without a flag
+      // run_enable is back at 0, so the trigger is ignored with TRIGGER_IGNORED
       model.trig_pulse();
       trig_pulse = 1;
       repeat (4) @(negedge clk_core);
@@ -253,20 +253,34 @@
   reg_check(REG_FILL_LAST);
 endtask
 
-// Core reset in an update, after which its table words are unknown
+// Core reset in an update, after which its table words are unknown. A
+// trigger with run_enable 0 sets TRIGGER_IGNORED before it, and the reset
+// clears the flag.
 task automatic core_reset_update();
   int attempts;
+  int status;
   configure_pattern(4, 5, 2, 8, 15, 1);
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_pulse_end();
-  wait_ns(1000.0);
+  set_control(0, 1);
+  trigger_now(TRIGGER_PULSE);
+  read_status(status);
+  check(status[STATUS_UPDATE_BUSY] && status[STATUS_TRIGGER_IGNORED] && !status[STATUS_TRIGGER_ERROR],
+        $sformatf("trig_pulse in an update with run_enable 0: STATUS 0x%08h, expected TRIGGER_IGNORED alone", status));
+  wait_ns(500.0);
   @(posedge hclk);
   #3;
   rst_core_n = 0;
   #100;
+  @(posedge hclk);
+  #1;
   rst_core_n = 1;
+  ahb_aligned_at = $realtime;
+  expect_response(0, REG_STATUS, 0, 2, 1, "STATUS read in the first cycle after rst_core_n");
   wait_host_ready(attempts);
+  read_status(status);
+  check(!status[STATUS_TRIGGER_IGNORED], $sformatf("TRIGGER_IGNORED not cleared by rst_core_n: STATUS 0x%08h", status));
   check_status(1 << STATUS_OUTPUT_MISSING | 1 << STATUS_FRAME_ERROR, "after a core reset in an update");
   wait_ns(10000.0);
   check_status(1 << STATUS_OUTPUT_MISSING | 1 << STATUS_FRAME_ERROR, "10 us after a core reset in an update");
@@ -352,7 +366,7 @@
   rst_core_n = 1;
   wait_host_ready(attempts);
   configure_pattern(4, 5, 2, 8, 15, 0);
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   trigger_now(TRIGGER_PULSE);
   wait_slots(2);
   adc_stream_on = 1;
@@ -443,7 +457,7 @@
   load_tables(0, 15);
 
   // DAC reset in a pulse. The empty slot of the trigger has set OUTPUT_MISSING.
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_model_point(0, 1, 1);
   clear_flags(1 << STATUS_OUTPUT_MISSING);
@@ -471,7 +485,7 @@
   output_miss_check("after the second DAC reset");
 
   // Short ADC reset in a pulse
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_model_point(0, 3, 1);
   adc_reset_short();
@@ -481,7 +495,7 @@
   check_status(1 << STATUS_OUTPUT_MISSING, "after an ADC reset in a pulse");
 
   // Resets of 3 ns, shorter than a clock period, are not missed by the other side
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_model_point(0, 2, 1);
   empty_requests += 2;
@@ -501,7 +515,7 @@
   check_status(1 << STATUS_OUTPUT_MISSING, "after short ADC and DAC resets");
 
   // Frame marker at the first capture edge after an ADC reset, with a pulse pending
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   adc_reset_marker_first();
   wait_pulse_end();
   wait_lanes_locked("after a marker at the first edge out of an ADC reset");
@@ -509,7 +523,7 @@
   check_status(1 << STATUS_OUTPUT_MISSING, "after a marker at the first edge out of an ADC reset");
 
   // hresetn in a transfer while a pulse runs
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_model_point(0, 1, 2);
   hresetn_mid_transfer();
@@ -527,7 +541,7 @@
 
   // A full pulse after all of it
   configure_pattern(4, 5, 2, 8, 15, 1);
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_pulse_end();
   wait_update_done();
@@ -548,7 +562,7 @@
   configure_pattern(2, 5, 2, 8, 13, 0);
   load_tables(0, 15);
   wait_slots(4);
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
 
   // Early marker
   custom_frame(8, 1, 0);
@@ -598,7 +612,7 @@
   wait_custom_done();
   wait_slots(12);
   check_status(1 << STATUS_OUTPUT_MISSING, "after a burst of frame markers");
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
 
   // A pulse shows that the engine and the schedule recovered
   start_pulse();
@@ -608,7 +622,7 @@
   check_status(1 << STATUS_OUTPUT_MISSING, "pulse after malformed frames");
 
   // Late marker in a pulse: the ninth word is dropped and the next marker realigns
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_model_point(0, 1, 1);
   custom_frame(8, 1, 0);
@@ -622,7 +636,7 @@
   check(status[STATUS_FRAME_ERROR], "late marker in a pulse not flagged as FRAME_ERROR");
 
   // Frame phase shift in a pulse
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_model_point(0, 2, 1);
   custom_frame(5, 1, 0);
@@ -640,7 +654,7 @@
 
   // Loss of ADC words in a pulse
   set_control(1, 1);
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   reg_write(REG_IRQ_ENABLE, 1 << STATUS_INPUT_LOST);
   start_pulse();
   wait_model_point(0, 3, 1);
@@ -670,7 +684,7 @@
   compare_tables(0, 13, 1, "tables after a pulse started after input loss");
 
   // A pending pulse without words is cancelled, and so is one whose run_enable is cleared
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   adc_stream_on = 0;
   wait_slots(2);
   trigger_now(TRIGGER_PULSE);
@@ -679,7 +693,7 @@
   wait_slots(6);
   check(!model.pending && !model.active, "bench: pending pulse without words not cancelled in the model");
   check_status(1 << STATUS_OUTPUT_MISSING, "pending pulse without words");
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   adc_stream_on = 0;
   wait_slots(2);
   trigger_now(TRIGGER_PULSE);
@@ -691,7 +705,7 @@
   wait_lanes_locked("after cancelled pulses");
 
   // Long ADC reset in the flattop
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_model_point(1, 10, 1);
   empty_requests += 1;
@@ -714,7 +728,7 @@
   compare_tables(0, 13, 1, "tables after an update of a pulse cut in the flattop");
 
   // A last pulse with the update
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_pulse_end();
   wait_update_done();
@@ -772,7 +786,7 @@
   if (after_cycles > 0) what = $sformatf("%s and %0d before the next marker", what, after_cycles);
   if (lost_frame) what = {what, ", then a lost frame"};
 
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_model_point(0, 4, 1);
   wait_lanes_locked($sformatf("%s: before the gap", what));
@@ -882,7 +896,7 @@
   note($sformatf("trig_segment set 0.2, 4.2 and %0.1f ns after an edge: irq %0d, %0d and %0d cycles after the next edge",
                  offsets[2], cycles[0], cycles[1], cycles[2]));
   reg_write(REG_IRQ_ENABLE, 0);
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
 endtask
 
 // =============================================================================
@@ -890,20 +904,24 @@
 // =============================================================================
 
 // Rising edges of clk_core are counted, and each refused request is placed by
-// the edge at which irq rises, three edges after the request's own cycle.
+// the edge at which irq rises, three edges after the request's own cycle. A
+// trig_pulse ignored for run_enable 0 raises irq one edge earlier, and a clear
+// of an enabled flag lowers it one edge after the write takes effect.
 int      core_edges = 0;
 int      irq_rise_edge = -1;
+int      irq_fall_edge = -1;
 int      write_launch_edge = -1;
 realtime trig_pin_at = 0.0;
 
 always @(posedge clk_core) core_edges++;
 always @(posedge irq) irq_rise_edge = core_edges;
+always @(negedge irq) irq_fall_edge = core_edges;
 
-// Start a CONTROL write at the hclk edge that lies in the first 1.667 ns after
+// Start a register write at the hclk edge that lies in the first 1.667 ns after
 // a core edge. Clocks of 20 ns and 8.333 ns repeat their phases every five hclk
 // edges, so the write reaches the core after the same number of core edges
 // each time.
-task automatic control_write_aligned(int data, bit to_model);
+task automatic write_aligned(int address, int data, bit to_model);
   int  rdata;
   bit  error, completed;
   write_launch_edge = -1;
@@ -913,10 +931,10 @@
   ahb_aligned_at = $realtime;
   write_launch_edge = core_edges;
   if (to_model) begin
-    reg_write(REG_CONTROL, data);
+    reg_write(address, data);
   end else begin
-    ahb_transfer(1, REG_CONTROL, data, 2, rdata, error, completed);
-    check(completed && !error, "CONTROL write against a trigger refused");
+    ahb_transfer(1, address, data, 2, rdata, error, completed);
+    check(completed && !error, $sformatf("write 0x%04h against a trigger refused", address));
   end
 endtask
 
@@ -931,12 +949,12 @@
   trig_pulse = 0;
 endtask
 
-// A CONTROL write of start_update and a trig_pulse event placed at a given
-// distance in core cycles from the write's start_update
-task automatic write_against_trigger(int data, int latency, int distance);
+// A register write and a trig_pulse event placed at a given distance in core
+// cycles from the edge at which the write takes effect (start_update of CONTROL)
+task automatic write_against_trigger(int address, int data, int latency, int distance);
   write_launch_edge = -1;
   fork
-    control_write_aligned(data, 0);
+    write_aligned(address, data, 0);
     begin
       wait (write_launch_edge >= 0);
       trig_pulse_at_edge(write_launch_edge + latency + distance);
@@ -944,13 +962,19 @@
   join
 endtask
 
+// An update with no played point ends in the cycle after its start
+function automatic int expected_update_cycles(int played);
+  if (played == 0) return 1;
+  if (64 * played + 5 > 65535) return 65535;
+  return 64 * played + 5;
+endfunction
+
 // Core edges from an update's start to the UPDATE_DONE edge of irq, less
 // UPDATE_CYCLES
 task automatic update_done_lag(string what, int start_edge, output int lag);
   int expected_cycles;
   wait_update_done();
-  expected_cycles = 64 * model.played_total + 5;
-  if (expected_cycles > 65535) expected_cycles = 65535;
+  expected_cycles = expected_update_cycles(model.played_total);
   check(update_cycles_last == expected_cycles,
         $sformatf("%s: UPDATE_CYCLES %0d, expected %0d for %0d played points", what, update_cycles_last,
                   expected_cycles, model.played_total));
@@ -958,25 +982,27 @@
   lag = irq_rise_edge - start_edge - update_cycles_last;
 endtask
 
-// With run_enable 0 the update starts and the trigger is ignored without a
-// flag. The dropped trigger leaves no mark, so the update's start is found
-// from its UPDATE_DONE edge of irq, less UPDATE_CYCLES and the lag measured on
-// an update whose start was placed by a refused trigger. The write can reach
-// the core one edge later than measured, and such a try is repeated.
+// With run_enable 0 the update starts and the trigger is ignored with
+// TRIGGER_IGNORED, whose edge of irq comes two edges after the trigger's own
+// cycle. The update's start is found from its UPDATE_DONE edge of irq, less
+// UPDATE_CYCLES and the lag measured on an update whose start was placed by a
+// refused trigger, so TRIGGER_IGNORED is cleared well before the update ends.
+// A second trigger in the update is ignored in the same way. The write can
+// reach the core one edge later than measured, and such a try is repeated.
 task automatic update_meets_disabled_trigger(int latency, int done_lag);
   int      status, lag, trigger_edge, start_edge, tries;
   realtime started;
   bit      met;
 
   set_control(0, 0);
-  reg_write(REG_IRQ_ENABLE, 1 << STATUS_UPDATE_DONE);
-  clear_flags(32'h3F00);
+  reg_write(REG_IRQ_ENABLE, (1 << STATUS_UPDATE_DONE) | (1 << STATUS_TRIGGER_IGNORED));
+  clear_flags(32'h7F00);
 
   met = 0;
   for (tries = 1; tries <= 4 && !met; tries++) begin
     irq_rise_edge = -1;
     started = $realtime;
-    write_against_trigger(32'h4, latency, 0);
+    write_against_trigger(REG_CONTROL, 32'h4, latency, 0);
     trigger_edge = write_launch_edge + latency;
     model.trig_pulse();
     model.host_write(REG_CONTROL, 32'h4);
@@ -984,10 +1010,27 @@
     update_start_time = started;
     read_status(status);
     check(!status[STATUS_PULSE_ACTIVE] && status[STATUS_UPDATE_BUSY] && !status[STATUS_TRIGGER_ERROR] &&
-          !status[STATUS_UPDATE_DONE],
-          $sformatf("trig_pulse and start_update with run_enable 0: STATUS 0x%08h, expected an update, no pulse, no TRIGGER_ERROR",
+          status[STATUS_TRIGGER_IGNORED] && !status[STATUS_UPDATE_DONE],
+          $sformatf("trig_pulse and start_update with run_enable 0: STATUS 0x%08h, expected an update, no pulse, TRIGGER_IGNORED, no TRIGGER_ERROR",
+                    status));
+    check(irq_rise_edge == trigger_edge + 2,
+          $sformatf("trig_pulse with run_enable 0 in core edge %0d: TRIGGER_IGNORED on irq at edge %0d, expected %0d",
+                    trigger_edge, irq_rise_edge, trigger_edge + 2));
+    clear_flags(1 << STATUS_TRIGGER_IGNORED);
+    check_irq("TRIGGER_IGNORED cleared in the update");
+
+    // Trigger in the update
+    trigger_now(TRIGGER_PULSE);
+    read_status(status);
+    check(!status[STATUS_PULSE_ACTIVE] && status[STATUS_UPDATE_BUSY] && !status[STATUS_TRIGGER_ERROR] &&
+          status[STATUS_TRIGGER_IGNORED],
+          $sformatf("trig_pulse in an update with run_enable 0: STATUS 0x%08h, expected TRIGGER_IGNORED alone",
                     status));
-    check(irq == 0, "trig_pulse and start_update with run_enable 0: irq raised before the update end");
+    check_status(1 << STATUS_OUTPUT_MISSING, "trig_pulse in an update with run_enable 0");
+    check_irq("TRIGGER_IGNORED in the update");
+    clear_flags(1 << STATUS_TRIGGER_IGNORED);
+    check_irq("TRIGGER_IGNORED cleared before the update end");
+    irq_rise_edge = -1;
     update_done_lag("update against a trigger with run_enable 0", 0, lag);
     start_edge = irq_rise_edge - update_cycles_last - done_lag;
     met = start_edge == trigger_edge;
@@ -997,13 +1040,145 @@
           $sformatf("run_enable 0: update started at core edge %0d, its start_update was due at %0d", start_edge,
                     trigger_edge));
     check_status(1 << STATUS_OUTPUT_MISSING, "after the update that met a trigger with run_enable 0");
-    clear_flags(32'h3F00);
+    clear_flags(32'h7F00);
   end
   check(met, "run_enable 0: no try placed the trigger in the cycle of the update start");
   compare_tables(0, 31, 1, "tables after the updates that met a trigger with run_enable 0");
 
   set_control(1, 0);
+  clear_flags(32'h7F00);
+endtask
+
+// trig_pulse raised just after a falling edge of clk_core, so that its event
+// comes two edges after the count returned
+task automatic trig_pulse_counted(output int pin_edge);
+  @(negedge clk_core);
+  pin_edge = core_edges;
+  model.trig_pulse();
+  trig_pulse = 1;
+  repeat (4) @(negedge clk_core);
+  trig_pulse = 0;
+  repeat (4) @(posedge clk_core);
+endtask
+
+// TRIGGER_IGNORED while idle and in a pending pulse, with its enable, its
+// clear and a clear in the cycle of its event. The ADC stream is off, so a
+// pending pulse stays pending until run_enable falls.
+task automatic ignored_trigger_flag(int latency);
+  int  status, count, pin_edge, flag_edge, clear_edge, tries;
+  bit  met;
+
+  // Idle, first with the other enables on but OUTPUT_MISSING's, which the
+  // silent ADC bus sets
+  set_control(0, 0);
+  reg_write(REG_IRQ_ENABLE, 32'h2F00);
+  clear_flags(32'h7F00);
+  read_status(status);
+  count = status[31:16];
+  irq_rise_edge = -1;
+  trig_pulse_counted(pin_edge);
+  check(irq == 0 && irq_rise_edge < 0, "TRIGGER_IGNORED raised irq with IRQ_ENABLE[14] at 0");
+  read_status(status);
+  check(status[STATUS_TRIGGER_IGNORED] && !status[STATUS_TRIGGER_ERROR] && !status[STATUS_PULSE_ACTIVE] &&
+        status[31:16] == count,
+        $sformatf("trig_pulse while idle with run_enable 0: STATUS 0x%08h, expected TRIGGER_IGNORED and PULSE_COUNT %0d",
+                  status, count));
+  check_status(1 << STATUS_OUTPUT_MISSING, "trig_pulse while idle with run_enable 0");
+  reg_write(REG_IRQ_ENABLE, 1 << STATUS_TRIGGER_IGNORED);
+  reg_check(REG_IRQ_ENABLE);
+  check_irq("TRIGGER_IGNORED with its enable alone");
+
+  // W1C, and a clear of the other flags leaves it
   clear_flags(32'h3F00);
+  check_status(1 << STATUS_OUTPUT_MISSING, "TRIGGER_IGNORED after a clear of the other flags");
+  check_irq("TRIGGER_IGNORED after a clear of the other flags");
+  clear_flags(1 << STATUS_TRIGGER_IGNORED);
+  check_status(1 << STATUS_OUTPUT_MISSING, "TRIGGER_IGNORED cleared");
+  check_irq("TRIGGER_IGNORED cleared");
+
+  // Set at the edge at which the sequencer takes the event, one ahead of TRIGGER_ERROR
+  irq_rise_edge = -1;
+  trig_pulse_counted(pin_edge);
+  check(irq_rise_edge - 2 == pin_edge + 2,
+        $sformatf("trig_pulse with run_enable 0 raised after core edge %0d: irq rose at edge %0d, expected %0d",
+                  pin_edge, irq_rise_edge, pin_edge + 4));
+  read_status(status);
+  check(status[31:16] == count, $sformatf("PULSE_COUNT %0d after ignored triggers, expected %0d", status[31:16], count));
+  clear_flags(1 << STATUS_TRIGGER_IGNORED);
+
+  // Event and clear in one cycle. TRIGGER_ERROR from a refused trig_segment is
+  // cleared by the same write, and the fall of its irq gives the write's edge.
+  reg_write(REG_IRQ_ENABLE, 1 << STATUS_TRIGGER_ERROR);
+  met = 0;
+  for (tries = 1; tries <= 4 && !met; tries++) begin
+    trigger_now(TRIGGER_SEGMENT);
+    check_status(1 << STATUS_OUTPUT_MISSING, "trig_segment while idle with run_enable 0");
+    irq_fall_edge = -1;
+    write_against_trigger(REG_STATUS, (1 << STATUS_TRIGGER_IGNORED) | (1 << STATUS_TRIGGER_ERROR), latency, -1);
+    wait_ns(50.0);
+    flag_edge = write_launch_edge + latency;
+    clear_edge = irq_fall_edge - 1;
+    met = clear_edge == flag_edge;
+    if (clear_edge > flag_edge) begin
+      model.trig_pulse();
+      model.host_write(REG_STATUS, (1 << STATUS_TRIGGER_IGNORED) | (1 << STATUS_TRIGGER_ERROR));
+    end else begin
+      model.host_write(REG_STATUS, (1 << STATUS_TRIGGER_IGNORED) | (1 << STATUS_TRIGGER_ERROR));
+      model.trig_pulse();
+    end
+    note($sformatf("TRIGGER_IGNORED against its clear, try %0d: event at core edge %0d, clear at %0d", tries,
+                   flag_edge, clear_edge));
+    check(clear_edge >= flag_edge && clear_edge <= flag_edge + 1,
+          $sformatf("STATUS clear took effect at core edge %0d, due at %0d", clear_edge, flag_edge));
+    read_status(status);
+    if (met)
+      check(status[STATUS_TRIGGER_IGNORED] && !status[STATUS_TRIGGER_ERROR],
+            $sformatf("TRIGGER_IGNORED and its clear in one cycle: STATUS 0x%08h, expected the flag set", status));
+    check_status(1 << STATUS_OUTPUT_MISSING, "TRIGGER_IGNORED and its clear close together");
+    clear_flags(32'h7F00);
+  end
+  check(met, "no try placed the STATUS clear in the cycle of the ignored trigger");
+
+  // A trigger in the cycle in which run_enable falls in a pending pulse is
+  // ignored, and the pulse is cancelled without a flag. A write one edge late
+  // meets the pending pulse with run_enable 1, which refuses the trigger with
+  // TRIGGER_ERROR, and the try is repeated.
+  reg_write(REG_IRQ_ENABLE, (1 << STATUS_TRIGGER_IGNORED) | (1 << STATUS_TRIGGER_ERROR));
+  met = 0;
+  for (tries = 1; tries <= 4 && !met; tries++) begin
+    set_control(1, 0);
+    clear_flags(32'h7F00);
+    read_status(status);
+    count = status[31:16];
+    trigger_now(TRIGGER_PULSE);
+    irq_rise_edge = -1;
+    write_against_trigger(REG_CONTROL, 32'h0, latency, 0);
+    wait_ns(50.0);
+    flag_edge = write_launch_edge + latency + 1;
+    met = irq_rise_edge == flag_edge + 1;
+    if (met) begin
+      model.host_write(REG_CONTROL, 32'h0);
+      model.trig_pulse();
+    end else begin
+      model.trig_pulse();
+      model.host_write(REG_CONTROL, 32'h0);
+    end
+    note($sformatf("trig_pulse as run_enable falls in a pending pulse, try %0d: irq at core edge %0d, %0d if ignored",
+                   tries, irq_rise_edge, flag_edge + 1));
+    read_status(status);
+    if (met)
+      check(status[STATUS_TRIGGER_IGNORED] && !status[STATUS_TRIGGER_ERROR] && !status[STATUS_PULSE_ACTIVE] &&
+            !status[STATUS_INPUT_LOST] && status[31:16] == count,
+            $sformatf("trig_pulse as run_enable falls in a pending pulse: STATUS 0x%08h, expected TRIGGER_IGNORED alone and PULSE_COUNT %0d",
+                      status, count));
+    wait_ns(1000.0);
+    check_status(1 << STATUS_OUTPUT_MISSING, "pending pulse cancelled by run_enable against a trigger");
+  end
+  check(met, "no try placed the trigger in the cycle in which run_enable falls in a pending pulse");
+
+  set_control(1, 0);
+  reg_write(REG_IRQ_ENABLE, 0);
+  clear_flags(32'h7F00);
 endtask
 
 task automatic update_meets_trigger();
@@ -1013,7 +1188,7 @@
   adc_stream_on = 0;
   wait_slots(2);
   reg_write(REG_IRQ_ENABLE, 1 << STATUS_TRIGGER_ERROR);
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
 
   // Trigger timing, from a trig_segment refused while idle
   irq_rise_edge = -1;
@@ -1032,7 +1207,7 @@
   // Write timing, from a start_update refused in a pending pulse
   trigger_now(TRIGGER_PULSE);
   irq_rise_edge = -1;
-  control_write_aligned(32'h5, 1);
+  write_aligned(REG_CONTROL, 32'h5, 1);
   wait_ns(50.0);
   latency = irq_rise_edge - 3 - write_launch_edge;
   check(irq_rise_edge > write_launch_edge, "start_update in a pending pulse raised no TRIGGER_ERROR");
@@ -1042,11 +1217,11 @@
         $sformatf("start_update in a pending pulse: STATUS 0x%08h", status));
   wait_ns(1000.0);
   check_status(1 << STATUS_OUTPUT_MISSING, "pending pulse cancelled after a refused start_update");
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
 
   // Both in the same cycle: the pulse becomes pending and the update is refused
   irq_rise_edge = -1;
-  write_against_trigger(32'h5, latency, 0);
+  write_against_trigger(REG_CONTROL, 32'h5, latency, 0);
   check(irq_rise_edge - 3 == write_launch_edge + latency,
         $sformatf("same cycle: TRIGGER_ERROR from core edge %0d, start_update due at %0d", irq_rise_edge - 3,
                   write_launch_edge + latency));
@@ -1060,11 +1235,11 @@
                   status));
   wait_ns(1000.0);
   check_status(1 << STATUS_OUTPUT_MISSING, "pending pulse of the same-cycle case cancelled");
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
 
   // One cycle later the update has started and the trigger is refused
   irq_rise_edge = -1;
-  write_against_trigger(32'h5, latency, 1);
+  write_against_trigger(REG_CONTROL, 32'h5, latency, 1);
   check(irq_rise_edge - 3 == write_launch_edge + latency + 1,
         $sformatf("trigger one cycle after start_update: TRIGGER_ERROR from core edge %0d, expected %0d",
                   irq_rise_edge - 3, write_launch_edge + latency + 1));
@@ -1087,12 +1262,13 @@
                  irq_rise_edge - start_edge, done_lag));
   check(done_lag >= 1, $sformatf("UPDATE_DONE on irq %0d core edges beyond UPDATE_CYCLES", done_lag));
   check_status(1 << STATUS_OUTPUT_MISSING, "after the update that won over a later trigger");
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
 
   update_meets_disabled_trigger(latency, done_lag);
+  ignored_trigger_flag(latency);
 
   reg_write(REG_IRQ_ENABLE, 0);
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   adc_stream_on = 1;
   wait_slots(4);
 endtask
@@ -1334,7 +1510,7 @@
   configure_pattern(11, 15, 4, 16, 31, 1);
   load_tables(0, 31);
   reg_write(REG_IRQ_ENABLE, 1 << STATUS_TRIGGER_ERROR);
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   check_irq("no flag");
   // A second trig_pulse and a trig_segment while the pulse is pending
   empty_requests += 1;
@@ -1384,6 +1560,8 @@
   trigger_now(TRIGGER_PULSE);
   wait_ns(100.0);
   check_status((1 << STATUS_OUTPUT_MISSING) | 3, "trig_pulse in a pulse with run_enable low");
+  check(model.trigger_ignored && !model.trigger_error, "bench: trig_pulse in a pulse with run_enable low not modelled");
+  clear_flags(1 << STATUS_TRIGGER_IGNORED);
   set_control(1, 1);
   take_snapshot(5, disturbance_i, disturbance_q, found);
   wait_model_point(0, 12, 1);
@@ -1419,11 +1597,11 @@
   compare_records(0, 31, 1, "records of the pulse");
 
   // Triggers while idle
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   trigger_now(TRIGGER_SEGMENT);
   wait_ns(100.0);
   check_status(1 << STATUS_OUTPUT_MISSING, "trig_segment while idle");
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   set_control(0, 0);
   trigger_now(TRIGGER_PULSE);
   wait_slots(4);
@@ -1446,14 +1624,16 @@
   custom_frame(8, 1, 0);
   wait_custom_done();
   wait_slots(4);
+  set_control(0, 0);
+  trigger_now(TRIGGER_PULSE);
   read_status(status);
   model.output_missing = status[STATUS_OUTPUT_MISSING];
-  for (int bit_number = 8; bit_number <= 13; bit_number++) begin
+  for (int bit_number = 8; bit_number <= 14; bit_number++) begin
     reg_write(REG_IRQ_ENABLE, 1 << bit_number);
     check_irq($sformatf("enable of STATUS bit %0d", bit_number));
   end
-  clear_flags(32'h3F00);
-  reg_write(REG_IRQ_ENABLE, 32'h3F00);
+  clear_flags(32'h7F00);
+  reg_write(REG_IRQ_ENABLE, 32'h7F00);
   check_irq("all enables, no flag");
   reg_write(REG_IRQ_ENABLE, 0);
 
@@ -1466,6 +1646,10 @@
   reg_check(REG_PLAYED_FILL);
   reg_write(REG_CONTROL, 32'h5);
   wait_update_done();
+  check(model.played_total == 0, "bench: update after the core reset has played points in the model");
+  check(update_cycles_last == expected_update_cycles(model.played_total),
+        $sformatf("UPDATE_CYCLES %0d after an update with %0d played points, expected %0d", update_cycles_last,
+                  model.played_total, expected_update_cycles(model.played_total)));
   compare_tables(0, 31, 1, "tables after an update with nothing played");
 endtask
 
@@ -1494,7 +1678,7 @@
   write_horizon(16384);
   load_tables(0, 1);
   load_tables(509, 511);
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_pulse_end();
   check_played();
@@ -1538,7 +1722,7 @@
                  1 + c, 4095, (c % 2) ? 2047 : -2048, (c % 2) ? -2048 : 2047,
                  (c % 2) ? 32767 : -32768, (c % 2) ? -32768 : 32767);
   load_extreme_tables(0, 7);
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_pulse_end();
   wait_update_done();
@@ -1582,7 +1766,7 @@
   for (int i = 0; i < 6; i++) begin
     real earlier_max;
     rephase(adc_steps[i], dac_steps[i], core_steps[i]);
-    clear_flags(32'h3F00);
+    clear_flags(32'h7F00);
     earlier_max = latency_max_ns;
     latency_max_ns = 0.0;
     start_pulse();
@@ -1611,7 +1795,7 @@
   longint largest;
   longint disturbance_i, disturbance_q;
   bit found;
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   first_slot = slot_number;
   wait_model_point(0, 4, 2);
@@ -1727,7 +1911,7 @@
   load_tables(0, 15);
 
   // scan_en has no effect while test_mode is low
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   @(negedge scan_clk);
   scan_en = 1;
   start_pulse();
@@ -1806,7 +1990,7 @@
     load_tables(0, 15);
   end
 
-  clear_flags(32'h3F00);
+  clear_flags(32'h7F00);
   start_pulse();
   wait_pulse_end();
   wait_lanes_locked("after the test modes");
diff -ru a/tb/regulator_model.sv b/tb/regulator_model.sv
--- a/tb/regulator_model.sv
+++ b/tb/regulator_model.sv
@@ -125,6 +125,7 @@
     int  snapshot_cavity;
     int  irq_enable;
     bit  pulse_done, update_done, trigger_error, input_lost, output_missing, frame_error;
+    bit  trigger_ignored;
     int  pulse_count;
     bit  update_busy;
     int  update_count;
@@ -220,6 +221,7 @@
       input_lost = 0;
       output_missing = 0;
       frame_error = 0;
+      trigger_ignored = 0;
       pulse_count = 0;
       update_busy = 0;
       fill_hold = 1;
@@ -346,7 +348,10 @@
     endfunction
 
     function void trig_pulse();
-      if (!run_enable) return;
+      if (!run_enable) begin
+        trigger_ignored = 1;
+        return;
+      end
       if (!idle()) begin
         trigger_error = 1;
         return;
@@ -706,6 +711,7 @@
       value[11] = input_lost;
       value[12] = output_missing;
       value[13] = frame_error;
+      value[14] = trigger_ignored;
       value[31:16] = pulse_count[15:0];
       return value;
     endfunction
@@ -713,7 +719,7 @@
     function bit irq_level();
       int flags;
       flags = status_word();
-      return |(flags[13:8] & irq_enable[13:8]);
+      return |(flags[14:8] & irq_enable[14:8]);
     endfunction
 
     // Address decode
@@ -823,8 +829,9 @@
           if (data[11]) input_lost = 0;
           if (data[12]) output_missing = 0;
           if (data[13]) frame_error = 0;
+          if (data[14]) trigger_ignored = 0;
         end
-        16'h000C: irq_enable = data & 32'h3F00;
+        16'h000C: irq_enable = data & 32'h7F00;
         16'h0010: fill_hold = (data & 63) + 1;
         16'h0014: fill_last = data & 511;
         16'h0018: fill_rate = data & 16'hFFFF;
