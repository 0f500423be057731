// -----------------------------------------------------------------------------
// field_regulator_tb_tests.svh
// Test sequences of the field regulator testbench
// -----------------------------------------------------------------------------

// =============================================================================
// Shared pieces
// =============================================================================

// Largest |d >>> 12| over the active updates logged for a range of slot tags
function automatic longint largest_disturbance(int cavity_number, int first_slot, int last_slot);
  longint largest;
  update_log_t entry;
  largest = 0;
  for (int s = first_slot; s <= last_slot; s++)
    if (model.find_update(s, cavity_number, entry) && entry.active && entry.frame == (s & 32'hFFFF)) begin
      longint di, dq;
      di = entry.disturbance_i >>> 12;
      dq = entry.disturbance_q >>> 12;
      if (di < 0) di = -di;
      if (dq < 0) dq = -dq;
      if (di > largest) largest = di;
      if (dq > largest) largest = dq;
    end
  return largest;
endfunction

task automatic wait_lanes_locked(string what);
  int guard;
  guard = 0;
  while (!lanes_all_locked()) begin
    @(negedge clk_dac);
    if (++guard > 20000) begin
      check_lanes_locked(what);
      return;
    end
  end
endtask

// Hold the output at zero for a while, sampled on every DAC cycle
task automatic check_dac_zero(real duration_ns, string what);
  realtime stop;
  int bad;
  stop = $realtime + duration_ns;
  bad = 0;
  while ($realtime < stop) begin
    @(posedge clk_dac);
    if (dac_data != '0) bad++;
  end
  check(bad == 0, $sformatf("%s: dac_data not zero in %0d DAC cycles", what, bad));
endtask

// Wait for the start of an empty slot (the first word position has been driven)
task automatic wait_empty_slot_start();
  int guard;
  guard = 0;
  do begin
    @(negedge clk_adc);
    #0.5;
    if (++guard > 10000) begin
      fail("bench: no empty slot came");
      return;
    end
  end while (!(slot_empty && slot_cycle == 1 && !custom_active));
endtask

task automatic wait_frame_slot_start();
  int guard;
  guard = 0;
  do begin
    @(negedge clk_adc);
    #0.5;
    if (++guard > 10000) begin
      fail("bench: no frame slot came");
      return;
    end
  end while (!(!slot_empty && slot_cycle == 1 && !custom_active));
endtask

// Move the ADC and DAC clocks against each other and the core while both
// domains are in reset, so that the core keeps its configuration
task automatic rephase(int adc_ps, int dac_ps, int core_ps);
  adc_stream_on = 0;
  wait_slots(2);
  rst_dac_n = 0;
  rst_adc_n = 0;
  adc_pause_ps = adc_ps;
  dac_pause_ps = dac_ps;
  core_pause_ps = core_ps;
  wait_ns(150.0);
  rst_dac_n = 1;
  wait_empty_slot_start();
  rst_adc_n = 1;
  wait_slots(2);
  adc_stream_on = 1;
  wait_slots(3);
endtask

// =============================================================================
// Sustained workload
// =============================================================================

real activity_from_ns = 0.0;

task automatic test_workload();
  longint disturbance_i, disturbance_q;
  bit found;
  bench_start();

  probe_mode = PROBE_CAVITY;
  cavity_feed = 1;
  for (int c = 0; c < CAVITIES; c++) begin
    cavity.set_broad(c, 16.0, 4.0, 4);
    cavity.dither[c] = 3;
    cavity.closed[c] = 1;
  end

  set_control(1, 1);
  write_sequencer(1, 300, 16'h0800, 1, 200, 511);
  reg_write(REG_CLIP_LIMIT, 16'h7FFF);
  for (int c = 0; c < CAVITIES; c++)
    write_cavity(c, 1024, 0, 1024, 0, 8, 12, 4, 1024, 64, 8, 6000 + 200 * c, 500 - 100 * c);
  write_horizon(4096);
  reg_write(REG_IRQ_ENABLE, (1 << STATUS_PULSE_DONE) | (1 << STATUS_UPDATE_DONE));
  load_tables(0, 511);

  activity_from_ns = $realtime;
  for (int pulse = 1; pulse <= 3; pulse++) begin
    clear_flags(32'h7F00);
    check_irq("flags cleared");
    start_pulse();
    wait_model_point(0, 199, 1);
    segment_switch();
    wait_model_point(1, 280 + 40 * pulse, 1);
    take_snapshot((pulse * 3) % 8, disturbance_i, disturbance_q, found);
    wait_pulse_end();
    check_played();
    check_irq("pulse done");
    // Next pulse at other clock phases, while the update goes on
    if (pulse < 3) rephase(pulse == 1 ? 3700 : 8100, pulse == 1 ? 1900 : 3300, pulse == 1 ? 2900 : 5700);
    wait_update_done();
    check_status(1 << STATUS_OUTPUT_MISSING, $sformatf("after update %0d", pulse));
    check_irq("update done");
    compare_records(0, 511, 29 + 2 * pulse, $sformatf("records after pulse %0d", pulse));
    compare_tables(0, 511, 31 + 2 * pulse, $sformatf("tables after update %0d", pulse));
  end
  check(cavity.causality_misses == 0,
        $sformatf("cavity model needed %0d drive samples before the DAC showed them", cavity.causality_misses));
  check_lanes_locked("workload end");
  $display("FIGURE activity_from_ns %0.0f", activity_from_ns);
  $display("FIGURE activity_to_ns %0.0f", $realtime);
  $display("FIGURE update_cycles %0d", update_cycles_max);
endtask

// =============================================================================
// Each reset alone in mid-traffic, with an access in the first cycle after it
// =============================================================================

task automatic adc_reset_short();
  empty_requests += 2;
  wait_empty_slot_start();
  // Last word captured 66 ns ago, so the input FIFO is empty at the reset
  #60;
  rst_adc_n = 0;
  wait_frame_slot_start();
  // Released just before the capture edge of a frame marker, which the block must drop
  rst_adc_n = 1;
endtask

// ADC reset released so that a frame marker meets the first capture edge out of
// reset. The write side cannot have seen the core side's acknowledge yet, so the
// marker is dropped, and the pending pulse starts at the next marker, which
// carries the realign mark. Idle cycles keep the marker's followers clear of the
// edges at which the FIFO may or may not be open.
task automatic adc_reset_marker_first();
  int total;
  int markers_before;
  adc_stream_on = 0;
  wait_slots(2);
  rst_adc_n = 0;
  wait_ns(100.0);
  trigger_now(TRIGGER_PULSE);
  custom_gap(2);
  custom_frame(1, 1, 0);
  custom_gap(7);
  slot_number--;
  custom_frame(7, 0, 0, 1);
  total = custom_words.size();
  markers_before = adc_closed_markers;
  do begin
    @(negedge clk_adc);
    #0.5;
  end while (!(custom_active && custom_words.size() == total - 1));
  rst_adc_n = 1;
  adc_stream_on = 1;
  wait_custom_done();
  wait_model_active();
  check(adc_closed_markers == markers_before + 1, "bench: the marker missed the first capture edge after the ADC reset");
endtask

task automatic core_reset_ramp();
  int attempts;
  int rdata;
  bit error, completed;
  configure_pattern(6, 7, 2, 9, 12, 0);
  reg_write(REG_FILL_RATE, 16'h1000);
  start_pulse();
  wait_model_point(0, 3, 3);

  // Core reset while a read is open, then transfers in the reset
  fork
    ahb_transfer(0, REG_ID, 0, 2, rdata, error, completed);
    begin
      @(posedge hclk);
      @(posedge hclk);
      #7.3;
      rst_core_n = 0;
    end
  join
  check(completed && error, $sformatf("read open at the core reset ended with %s",
                                      completed ? (error ? "ERROR" : "OKAY") : "no completion"));
  expect_response(1, REG_FILL_LAST, 32'h77, 2, 1, "write while the core is in reset");
  expect_response(0, REG_ID, 0, 2, 1, "read while the core is in reset");
  @(posedge hclk);
  #1;
  rst_core_n = 1;
  ahb_aligned_at = $realtime;
  fork
    expect_response(0, REG_ID, 0, 2, 1, "access in the first cycle after rst_core_n");
    begin
      // run_enable is back at 0, so the trigger is ignored with TRIGGER_IGNORED
      model.trig_pulse();
      trig_pulse = 1;
      repeat (4) @(negedge clk_core);
      trig_pulse = 0;
    end
  join
  wait_host_ready(attempts);
  note($sformatf("host port answered OKAY after %0d attempts", attempts));
  check_dac_zero(2000.0, "after a core reset in a drive ramp");
  for (int c = 0; c < CAVITIES; c++)
    check(lane_state[c] == LANE_WAIT_NONZERO,
          $sformatf("DAC lane %0d not cleared and idle after the core reset (state %0d)", c, lane_state[c]));
  reg_check(REG_CONTROL);
  reg_check(REG_FILL_LAST);
  reg_check(REG_FILL_RATE);
  reg_check(REG_CLIP_LIMIT);
  reg_check(REG_CAVITY + 32 * 3);
  reg_check(REG_PLAYED_FILL);
  reg_check(REG_PLAYED_FLATTOP);
  check_status(1 << STATUS_OUTPUT_MISSING | 1 << STATUS_FRAME_ERROR, "after core reset");
  reg_write(REG_FILL_LAST, 16'h55);
  reg_check(REG_FILL_LAST);
endtask

// Core reset in an update, after which its table words are unknown. A
// trigger with run_enable 0 sets TRIGGER_IGNORED before it, and the reset
// clears the flag.
task automatic core_reset_update();
  int attempts;
  int status;
  configure_pattern(4, 5, 2, 8, 15, 1);
  clear_flags(32'h7F00);
  start_pulse();
  wait_pulse_end();
  set_control(0, 1);
  trigger_now(TRIGGER_PULSE);
  read_status(status);
  check(status[STATUS_UPDATE_BUSY] && status[STATUS_TRIGGER_IGNORED] && !status[STATUS_TRIGGER_ERROR],
        $sformatf("trig_pulse in an update with run_enable 0: STATUS 0x%08h, expected TRIGGER_IGNORED alone", status));
  wait_ns(500.0);
  @(posedge hclk);
  #3;
  rst_core_n = 0;
  #100;
  @(posedge hclk);
  #1;
  rst_core_n = 1;
  ahb_aligned_at = $realtime;
  expect_response(0, REG_STATUS, 0, 2, 1, "STATUS read in the first cycle after rst_core_n");
  wait_host_ready(attempts);
  read_status(status);
  check(!status[STATUS_TRIGGER_IGNORED], $sformatf("TRIGGER_IGNORED not cleared by rst_core_n: STATUS 0x%08h", status));
  check_status(1 << STATUS_OUTPUT_MISSING | 1 << STATUS_FRAME_ERROR, "after a core reset in an update");
  wait_ns(10000.0);
  check_status(1 << STATUS_OUTPUT_MISSING | 1 << STATUS_FRAME_ERROR, "10 us after a core reset in an update");
  for (int c = 0; c < CAVITIES; c++)
    for (int p = 0; p < 16; p++) model.table_known[c][p] = 0;
  load_tables(0, 15);
endtask

// Core reset of 3 ns while idle, then the configuration is at its defaults
task automatic short_core_reset();
  int attempts;
  reg_write(REG_FILL_LAST, 16'h21);
  wait_ns(200.0);
  #2.9;
  rst_core_n = 0;
  #3;
  rst_core_n = 1;
  wait_host_ready(attempts);
  reg_check(REG_FILL_LAST);
  reg_check(REG_CLIP_LIMIT);
  check_status(1 << STATUS_OUTPUT_MISSING | 1 << STATUS_FRAME_ERROR, "after a short core reset");
endtask

// hresetn inside a core reset, so that the slave answers ERROR until the core is back
task automatic hresetn_in_core_reset();
  int attempts;
  @(posedge hclk);
  #3;
  rst_core_n = 0;
  repeat (2) @(posedge hclk);
  #5;
  hresetn = 0;
  repeat (3) @(posedge hclk);
  #1;
  hresetn = 1;
  ahb_aligned_at = $realtime;
  expect_response(0, REG_ID, 0, 2, 1, "access in the first cycle after hresetn, core still in reset");
  expect_response(1, REG_FILL_LAST, 32'h5, 2, 1, "write with the core in reset");
  #40;
  rst_core_n = 1;
  wait_host_ready(attempts);
  reg_check(REG_FILL_LAST);
endtask

// After an odd and an even number of accesses, a core reset must neither repeat the
// last access nor complete the next one falsely
task automatic odd_access_core_reset();
  int attempts;
  for (int run = 0; run < 2; run++) begin
    int writes;
    writes = 3 + run;
    for (int i = 0; i < writes; i++) reg_write(REG_FILL_LAST, 16'h11 + i);
    wait_ns(300.0);
    @(posedge hclk);
    #3;
    rst_core_n = 0;
    #90;
    rst_core_n = 1;
    wait_host_ready(attempts);
    reg_check(REG_FILL_LAST);
    reg_write(REG_FILL_RATE, 16'h77 + run);
    reg_check(REG_FILL_RATE);
    wait_ns(500.0);
    reg_check(REG_FILL_LAST);
    reg_check(REG_FILL_RATE);
  end
endtask

// Core reset while the ADC bus is silent after a short frame, so that the
// input FIFO's read pointer is not at a multiple of 8, then a pulse triggered
// in the silence. Its first words show a read pointer that the reset missed.
task automatic core_reset_silent();
  int attempts;
  adc_stream_on = 0;
  wait_slots(2);
  custom_frame(3, 1, 0);
  wait_custom_done();
  wait_slots(2);
  @(posedge hclk);
  #3;
  rst_core_n = 0;
  #100;
  rst_core_n = 1;
  wait_host_ready(attempts);
  configure_pattern(4, 5, 2, 8, 15, 0);
  clear_flags(32'h7F00);
  trigger_now(TRIGGER_PULSE);
  wait_slots(2);
  adc_stream_on = 1;
  wait_pulse_end();
  wait_lanes_locked("pulse after a core reset in silence");
  compare_records(0, 15, 1, "records of a pulse after a core reset in silence");
endtask

task automatic hresetn_mid_transfer();
  int rdata;
  bit error, completed;
  fork
    ahb_transfer(1, REG_IRQ_ENABLE, 32'h0000_0100, 2, rdata, error, completed);
    begin
      @(posedge hclk);
      @(posedge hclk);
      #5;
      hresetn = 0;
    end
  join
  check(!completed, "write cut by hresetn reported as completed");
  ahb_idle();
  repeat (3) @(posedge hclk);
  #1;
  hresetn = 1;
  ahb_aligned_at = $realtime;
  ahb_transfer(1, REG_IRQ_ENABLE, 32'h0000_2200, 2, rdata, error, completed);
  check(completed && !error, "write in the first cycle after hresetn not served");
  model.host_write(REG_IRQ_ENABLE, 32'h2200);
  wait_ns(600.0);
  ahb_transfer(0, REG_IRQ_ENABLE, 0, 2, rdata, error, completed);
  check(completed && !error && rdata == 32'h2200,
        $sformatf("IRQ_ENABLE after hresetn reads 0x%08h, expected 0x00002200 (dropped request replayed?)", rdata));
  reg_write(REG_IRQ_ENABLE, 0);
endtask

// Release the DAC reset and follow the restart of the schedule. The bus is 0
// in the first cycles, lane 0 changes first, and lane c follows 2c DAC cycles
// later, 2 cycles after its slot.
task automatic dac_release_check(string what);
  int first_change[CAVITIES];
  int edges, open;
  foreach (first_change[c]) first_change[c] = -1;
  rst_dac_n = 1;
  edges = 0;
  open = CAVITIES;
  while (open > 0 && edges < 200) begin
    @(posedge clk_dac);
    edges++;
    @(negedge clk_dac);
    for (int c = 0; c < CAVITIES; c++)
      if (first_change[c] < 0 && dac_data[36 * c +: 36] != '0) begin
        first_change[c] = edges;
        open--;
      end
  end
  check(open == 0, $sformatf("%s: %0d DAC lanes still 0 after 200 DAC cycles", what, open));
  check(first_change[0] > 1, $sformatf("%s: dac_data not 0 in the first DAC cycle after the release", what));
  for (int c = 1; c < CAVITIES; c++)
    check(first_change[c] == first_change[0] + 2 * c,
          $sformatf("%s: lane %0d first changed at DAC edge %0d, lane 0 at %0d", what, c, first_change[c],
                    first_change[0]));
  note($sformatf("%s: lane 0 first changed at DAC edge %0d after the release", what, first_change[0]));
endtask

// A frame slot without words is a real miss for every lane, in one round of the
// schedule, and must be flagged
task automatic output_miss_check(string what);
  int status;
  clear_flags(1 << STATUS_OUTPUT_MISSING);
  empty_requests += 1;
  wait_slots(4);
  read_status(status);
  check(status[STATUS_OUTPUT_MISSING], $sformatf("empty frame slot %s not flagged as OUTPUT_MISSING", what));
  clear_flags(1 << STATUS_OUTPUT_MISSING);
endtask

task automatic output_missing_clear(string what);
  int status;
  read_status(status);
  check(!status[STATUS_OUTPUT_MISSING], $sformatf("OUTPUT_MISSING set %s", what));
endtask

// DAC resets released at each word position of a frame in a flattop, so that
// words of every cavity reach the output FIFO's head while the schedule is
// stopped. No lane may load before the schedule starts again.
task automatic schedule_restarts();
  configure_pattern(4, 5, 8, 8, 15, 0);
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(1, 8, 1);
  for (int k = 0; k < 8; k++) begin
    wait_frame_slot_start();
    #(1.3 + 10.606 * k);
    rst_dac_n = 0;
    #60;
    dac_release_check($sformatf("DAC reset released at word %0d of a frame", k));
  end
  wait_pulse_end();
  wait_lanes_locked("after DAC resets at every word of a frame");
  compare_records(0, 15, 1, "records after DAC resets at every word of a frame");
  check_status(1 << STATUS_OUTPUT_MISSING, "after DAC resets at every word of a frame");
endtask

// ADC reset in back-to-back frames of a flattop. rst_adc_n falls 62 to 78 ns
// after a frame marker's capture edge, when that marker has surely passed the
// input FIFO and the next one has not come, so the model's frame count is the
// block's. The followers captured from 45 ns on may or may not pass, so the
// lanes are not compared from there to the realign. The release, at a fraction
// phase of an ADC period, is placed so that the first frame marker after it
// meets capture edge marker_edge (2 to 6). The input FIFO is closed there at
// any clock phase, so that marker and its followers are dropped, and the next
// marker carries the realign mark. The reset lasts 20 to 170 ns, and the
// frames run on through it. From the round after the realign every lane follows the model and no slot is
// missed. A marker at edges 7 to 9, where the FIFO may or may not be open yet,
// is not placed, because the model cannot tell whether its frame was taken.
task automatic adc_reset_in_frames(int marker_edge, real fall_ns, int extra_frames, real phase, string what);
  realtime marker_time, fall_time, release_time;
  real     period_ns;
  int      closed, realigns, status, frames;
  longint  compared;
  period_ns = ADC_PERIOD_PS / 1000.0;
  wait_frame_slot_start();
  @(posedge clk_adc);
  marker_time = $realtime;
  fall_time = marker_time + fall_ns;
  // Capture edge 8 * frames + 7 - marker_edge after the marker is the last
  // one before the release, so the marker of frame frames + 1 meets edge
  // marker_edge after it. The reset lasts 20 ns or more.
  frames = 0;
  do begin
    frames++;
    release_time = marker_time + (8 * frames + 7 - marker_edge + phase) * period_ns;
  end while (release_time - fall_time < 20.0);
  // One frame longer where that stays within 170 ns
  if (release_time + 8 * period_ns - fall_time <= 170.0) frames += extra_frames;
  release_time = marker_time + (8 * frames + 7 - marker_edge + phase) * period_ns;
  #(marker_time + 45.0 - $realtime);
  lanes_push_all(ENTRY_SUSPEND, 0);
  #(fall_time - $realtime);
  closed = adc_closed_markers;
  realigns = realign_words;
  rst_adc_n = 0;
  #(release_time - $realtime);
  rst_adc_n = 1;
  note($sformatf("%s: low for %0.1f ns", what, release_time - fall_time));
  wait_slots(20);
  check(adc_closed_markers == closed + 1 && realign_words == realigns + 1,
        $sformatf("bench: %s: %0d markers met the closed FIFO and %0d realign marks, expected 1 and 1", what,
                  adc_closed_markers - closed, realign_words - realigns));
  clear_flags(32'h7F00);
  compared = lane_compared;
  wait_slots(60);
  read_status(status);
  check(!status[STATUS_OUTPUT_MISSING], $sformatf("%s: OUTPUT_MISSING from frame 20 to 80 after the release", what));
  check(!status[STATUS_FRAME_ERROR], $sformatf("%s: FRAME_ERROR from frame 20 to 80 after the release", what));
  check_lanes_locked($sformatf("%s: 80 frames after the release", what));
  check(lane_compared - compared >= 59 * 16 * CAVITIES,
        $sformatf("%s: only %0d DAC samples compared in 60 frames", what, lane_compared - compared));
  check(model.active && model.flattop, $sformatf("bench: %s: the flattop ended before the check", what));
endtask

// Two flattops of pure feedforward with a new drive in every frame, five ADC
// resets in each, of random length (20 to 170 ns) and phase
task automatic adc_resets_in_frames();
  int edges[10] = '{2, 6, 4, 3, 5, 5, 3, 6, 2, 4};
  set_control(1, 0);
  write_sequencer(1, 0, 16'h1000, 1, 1, 511);
  for (int c = 0; c < CAVITIES; c++) write_cavity(c, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0);
  load_tables(16, 511);
  for (int pulse = 0; pulse < 2; pulse++) begin
    clear_flags(32'h7F00);
    start_pulse();
    wait_model_point(1, 3, 1);
    wait_lanes_locked($sformatf("flattop %0d before the ADC resets", pulse));
    for (int i = 0; i < 5; i++) begin
      real fall_ns, phase;
      int  marker_edge, extra_frames;
      marker_edge = edges[5 * pulse + i];
      fall_ns = 62.0 + ($urandom % 161) / 10.0;
      extra_frames = $urandom % 2;
      phase = 0.1 + ($urandom % 81) / 100.0;
      adc_reset_in_frames(marker_edge, fall_ns, extra_frames, phase,
                          $sformatf("ADC reset, marker at capture edge %0d after the release", marker_edge));
    end
    wait_pulse_end();
  end
endtask

task automatic test_resets();
  delay_offset = 2;
  bench_start();
  load_tables(0, 15);
  schedule_restarts();
  configure_pattern(4, 5, 2, 8, 15, 0);

  // DAC reset in a pulse. The empty slot of the trigger has set OUTPUT_MISSING.
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(0, 1, 1);
  clear_flags(1 << STATUS_OUTPUT_MISSING);
  wait_model_point(0, 2, 2);
  #13.7;
  rst_dac_n = 0;
  #60;
  dac_release_check("after a DAC reset in a pulse");
  wait_pulse_end();
  wait_lanes_locked("after rst_dac_n");
  compare_records(0, 15, 1, "records after a DAC reset in a pulse");
  check_status(1 << STATUS_OUTPUT_MISSING, "after a DAC reset in a pulse");
  output_missing_clear("after a DAC reset alone");

  // A DAC reset after one missed round, whose event left the status toggle at
  // 1. The reset returns it to 0, which must not be flagged, and a real miss
  // after the reset still is.
  output_miss_check("after the DAC reset");
  #21.9;
  rst_dac_n = 0;
  #60;
  rst_dac_n = 1;
  wait_slots(8);
  output_missing_clear("after a DAC reset that returned the status toggle to 0");
  output_miss_check("after the second DAC reset");

  // Short ADC reset in a pulse
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(0, 3, 1);
  adc_reset_short();
  wait_pulse_end();
  wait_lanes_locked("after rst_adc_n");
  compare_records(0, 15, 1, "records after an ADC reset in a pulse");
  check_status(1 << STATUS_OUTPUT_MISSING, "after an ADC reset in a pulse");

  // Resets of 3 ns, shorter than a clock period, are not missed by the other side
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(0, 2, 1);
  empty_requests += 2;
  wait_empty_slot_start();
  #60;
  rst_adc_n = 0;
  #3;
  rst_adc_n = 1;
  wait_model_point(0, 4, 1);
  #17.1;
  rst_dac_n = 0;
  #3;
  rst_dac_n = 1;
  wait_pulse_end();
  wait_lanes_locked("after short ADC and DAC resets");
  compare_records(0, 15, 1, "records after short ADC and DAC resets");
  check_status(1 << STATUS_OUTPUT_MISSING, "after short ADC and DAC resets");

  // Frame marker at the first capture edge after an ADC reset, with a pulse pending
  clear_flags(32'h7F00);
  adc_reset_marker_first();
  wait_pulse_end();
  wait_lanes_locked("after a marker at the first edge out of an ADC reset");
  compare_records(0, 15, 1, "records of a pulse started after an ADC reset");
  check_status(1 << STATUS_OUTPUT_MISSING, "after a marker at the first edge out of an ADC reset");

  // hresetn in a transfer while a pulse runs
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(0, 1, 2);
  hresetn_mid_transfer();
  wait_pulse_end();
  compare_records(0, 15, 1, "records after hresetn in a pulse");
  check_lanes_locked("after hresetn");

  // Core reset in a drive ramp and in an update
  core_reset_ramp();
  core_reset_update();
  short_core_reset();
  hresetn_in_core_reset();
  odd_access_core_reset();
  core_reset_silent();

  // A full pulse after all of it
  configure_pattern(4, 5, 2, 8, 15, 1);
  clear_flags(32'h7F00);
  start_pulse();
  wait_pulse_end();
  wait_update_done();
  wait_lanes_locked("recovery pulse");
  compare_records(0, 15, 1, "records of the recovery pulse");
  compare_tables(0, 15, 1, "tables after the recovery update");
  check_status(1 << STATUS_OUTPUT_MISSING, "after the recovery pulse");

  // ADC resets in back-to-back frames
  adc_resets_in_frames();
endtask

// =============================================================================
// Malformed frames, FIFO limits, phase shift and loss of ADC words
// =============================================================================

task automatic test_frames();
  int status, realigns, dropped;
  delay_offset = 4;
  bench_start();
  configure_pattern(2, 5, 2, 8, 13, 0);
  load_tables(0, 15);
  wait_slots(4);
  clear_flags(32'h7F00);

  // Early marker
  custom_frame(8, 1, 0);
  custom_frame(5, 1, 0);
  custom_frame(8, 1, 0);
  wait_custom_done();
  wait_slots(6);
  check(model.frame_error, "bench: early marker not seen by the model");
  check_status(1 << STATUS_OUTPUT_MISSING, "after an early frame marker");
  clear_flags(1 << STATUS_FRAME_ERROR);
  check_status(1 << STATUS_OUTPUT_MISSING, "FRAME_ERROR cleared");

  // Late marker
  custom_frame(8, 1, 0);
  custom_frame(3, 0, 0);
  wait_custom_done();
  wait_slots(6);
  check_status(1 << STATUS_OUTPUT_MISSING, "after a late frame marker");
  clear_flags(1 << STATUS_FRAME_ERROR);

  // Gaps of 3 inside a frame and 5 after it keep the frame phase, and the words
  // after the first are dropped. Then an early marker realigns the schedule.
  realigns = realign_words;
  dropped = model.dropped_words;
  custom_frame(2, 1, 0);
  custom_gap(3);
  slot_number--;
  custom_frame(6, 0, 0, 2);
  custom_gap(5);
  custom_frame(8, 1, 0);
  wait_custom_done();
  check(realign_words == realigns && model.dropped_words == dropped + 6,
        $sformatf("bench: %0d realign marks and %0d dropped words after gaps of 3 and 5",
                  realign_words - realigns, model.dropped_words - dropped));
  wait_slots(6);
  check(!model.frame_error, "bench: gaps taken as a frame error by the model");
  check_status(1 << STATUS_OUTPUT_MISSING, "after gaps inside a frame");
  custom_frame(4, 1, 0);
  custom_frame(8, 1, 0);
  wait_custom_done();
  wait_slots(6);
  clear_flags(1 << STATUS_FRAME_ERROR);

  // Forty markers in a row keep cavity 0 busy and fill the input FIFO
  for (int i = 0; i < 40; i++) custom_frame(1, 1, 0);
  custom_gap(80);
  wait_custom_done();
  wait_slots(12);
  check_status(1 << STATUS_OUTPUT_MISSING, "after a burst of frame markers");
  clear_flags(32'h7F00);

  // A pulse shows that the engine and the schedule recovered
  start_pulse();
  wait_pulse_end();
  wait_lanes_locked("after malformed frames");
  compare_records(0, 13, 1, "records after malformed frames");
  check_status(1 << STATUS_OUTPUT_MISSING, "pulse after malformed frames");

  // Late marker in a pulse: the ninth word is dropped and the next marker realigns
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(0, 1, 1);
  custom_frame(8, 1, 0);
  custom_frame(2, 0, 0);
  custom_gap(6);
  wait_custom_done();
  wait_pulse_end();
  wait_lanes_locked("after a late marker in a pulse");
  compare_records(0, 13, 1, "records of the pulse with a late marker");
  read_status(status);
  check(status[STATUS_FRAME_ERROR], "late marker in a pulse not flagged as FRAME_ERROR");

  // Frame phase shift in a pulse
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(0, 2, 1);
  custom_frame(5, 1, 0);
  custom_frame(8, 1, 1);
  wait_custom_done();
  wait_lanes_locked("after a frame phase shift");
  wait_ns(400.0);
  clear_flags(1 << STATUS_OUTPUT_MISSING);
  wait_pulse_end();
  check_lanes_locked("end of the pulse with a phase shift");
  compare_records(0, 13, 1, "records of the pulse with a phase shift");
  read_status(status);
  check(status[STATUS_FRAME_ERROR], "frame phase shift not flagged as FRAME_ERROR");
  check(!status[STATUS_OUTPUT_MISSING], "output words missing after the frame phase shift was recovered");

  // Loss of ADC words in a pulse
  set_control(1, 1);
  clear_flags(32'h7F00);
  reg_write(REG_IRQ_ENABLE, 1 << STATUS_INPUT_LOST);
  start_pulse();
  wait_model_point(0, 3, 1);
  check_irq("pulse before input loss");
  adc_stream_on = 0;
  wait_slots(10);
  check_dac_zero(200.0, "after the fourth missing word");
  wait_slots(4);
  check(input_losses > 0, "bench: input loss not modelled");
  check_status(1 << STATUS_OUTPUT_MISSING, "after input loss");
  read_status(status);
  check(status[STATUS_INPUT_LOST] && status[STATUS_PULSE_DONE], "INPUT_LOST or PULSE_DONE not set");
  check(!status[STATUS_UPDATE_BUSY] && !status[STATUS_UPDATE_DONE], "update started after input loss");
  check_irq("INPUT_LOST");
  reg_write(REG_IRQ_ENABLE, 0);
  check_played();
  compare_records(0, 13, 1, "records after input loss");

  // Next pulse triggered in the silence. Its first words follow active ones, so the
  // first-update clear of the disturbance, integrator and clip state is seen
  trigger_now(TRIGGER_PULSE);
  wait_slots(2);
  adc_stream_on = 1;
  wait_pulse_end();
  wait_update_done();
  compare_records(0, 13, 1, "records of a pulse started after input loss");
  compare_tables(0, 13, 1, "tables after a pulse started after input loss");

  // A pending pulse without words is cancelled, and so is one whose run_enable is cleared
  clear_flags(32'h7F00);
  adc_stream_on = 0;
  wait_slots(2);
  trigger_now(TRIGGER_PULSE);
  wait_ns(1000.0);
  adc_stream_on = 1;
  wait_slots(6);
  check(!model.pending && !model.active, "bench: pending pulse without words not cancelled in the model");
  check_status(1 << STATUS_OUTPUT_MISSING, "pending pulse without words");
  clear_flags(32'h7F00);
  adc_stream_on = 0;
  wait_slots(2);
  trigger_now(TRIGGER_PULSE);
  set_control(0, 1);
  adc_stream_on = 1;
  wait_slots(6);
  check_status(1 << STATUS_OUTPUT_MISSING, "pending pulse cancelled by run_enable");
  set_control(1, 1);
  wait_lanes_locked("after cancelled pulses");

  // Long ADC reset in the flattop
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(1, 10, 1);
  empty_requests += 1;
  wait_empty_slot_start();
  #60;
  rst_adc_n = 0;
  wait_ns(900.0);
  check_dac_zero(100.0, "in a long ADC reset");
  wait_frame_slot_start();
  rst_adc_n = 1;
  wait_slots(6);
  read_status(status);
  check(status[STATUS_INPUT_LOST] && status[STATUS_PULSE_DONE], "long ADC reset in a pulse: INPUT_LOST not set");
  check(!status[STATUS_FRAME_ERROR], "ADC reset flagged as FRAME_ERROR");
  check_status(1 << STATUS_OUTPUT_MISSING, "after a long ADC reset");
  compare_records(0, 13, 1, "records after a long ADC reset");
  check_played();
  reg_write(REG_CONTROL, 32'h7);
  wait_update_done();
  compare_tables(0, 13, 1, "tables after an update of a pulse cut in the flattop");

  // A last pulse with the update
  clear_flags(32'h7F00);
  start_pulse();
  wait_pulse_end();
  wait_update_done();
  wait_lanes_locked("last pulse");
  compare_tables(0, 13, 1, "tables after the last update");

  frame_gaps();
  early_markers();
endtask

// =============================================================================
// Idle gaps against the output schedule
// =============================================================================

// Idle ADC cycles in the running stream ahead of the word at a frame position
// (0 for the next marker), then more ahead of the next marker, and a lost
// frame after them if asked
task automatic idle_gap(int cycles, int position, int after_cycles, bit lost_frame);
  int guard;
  wait_frame_slot_start();
  gap_position = position;
  gap_after = after_cycles;
  gap_rounds = (cycles + after_cycles) / 8;
  gap_cycles = cycles;
  if (lost_frame) empty_requests++;
  guard = 0;
  while (gap_cycles > 0) begin
    @(negedge clk_adc);
    if (++guard > 100) begin
      fail("bench: idle gap never driven");
      return;
    end
  end
endtask

// One pulse of pure feedforward with a new drive in every frame, so that a
// repeated sample differs from the model, and one gap in its fill. The lanes
// are compared with the model throughout.
task automatic gap_pulse(int cycles, int position, int after_cycles = 0, bit lost_frame = 0);
  int    idle, realign, drops, status, guard;
  int    realigns, locks, dropped;
  bit    missing, missing_seen;
  real   gap_at, relock_ns;
  string what;

  // Expected from the specification. After a gap of 1 before cavity 7 the
  // realign may clear lane 7 ahead of its slot, and after a gap of 1 or 2
  // between frames cavity 0 misses in some clock phases only.
  idle = cycles + after_cycles + 8 * lost_frame;
  realign = idle % 8 != 0;
  drops = position > 0 ? 8 - position : 0;
  missing = idle >= 8 || idle % 8 >= 3 || (drops > 0 && !(idle == 1 && position == 7));

  what = position == 0 ? $sformatf("gap of %0d between frames", cycles)
                       : $sformatf("gap of %0d before word %0d", cycles, position);
  if (after_cycles > 0) what = $sformatf("%s and %0d before the next marker", what, after_cycles);
  if (lost_frame) what = {what, ", then a lost frame"};

  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(0, 4, 1);
  wait_lanes_locked($sformatf("%s: before the gap", what));
  clear_flags(1 << STATUS_OUTPUT_MISSING);
  realigns = realign_words;
  locks = lane_locks;
  dropped = model.dropped_words;
  idle_gap(cycles, position, after_cycles, lost_frame);
  gap_at = $realtime;
  wait_slots(2 + lost_frame);
  check(realign_words - realigns == realign && model.dropped_words - dropped == drops,
        $sformatf("bench: %s: %0d realign marks and %0d dropped words in the model", what,
                  realign_words - realigns, model.dropped_words - dropped));

  // Every lane is cleared and locks once more after a realign
  guard = 0;
  while (lane_locks < locks + CAVITIES * realign || !lanes_all_locked()) begin
    @(negedge clk_dac);
    if (++guard > 1000) break;
  end
  relock_ns = $realtime - gap_at;
  repeat (32) @(posedge clk_dac);
  read_status(status);
  missing_seen = status[STATUS_OUTPUT_MISSING];
  if (missing) check(missing_seen, $sformatf("%s: OUTPUT_MISSING not set", what));

  // Nothing missed from the second round after the gap
  clear_flags(1 << STATUS_OUTPUT_MISSING);
  wait_slots(8);
  read_status(status);
  check(!status[STATUS_OUTPUT_MISSING], $sformatf("%s: OUTPUT_MISSING from the second round after the gap", what));
  check(!status[STATUS_FRAME_ERROR] && !model.frame_error, $sformatf("%s: taken as a frame error", what));
  check(lane_locks - locks == CAVITIES * realign,
        $sformatf("%s: %0d lane locks, expected %0d", what, lane_locks - locks, CAVITIES * realign));
  check_lanes_locked(what);
  note($sformatf("%s: %0d realign, %0d words dropped, OUTPUT_MISSING %0d, lanes locked %0.1f ns after the gap",
                 what, realign, drops, missing_seen, relock_ns));
  wait_pulse_end();
endtask

// Gaps of 1 to 7 ADC cycles between frames and inside a frame at two
// positions each, a lost frame alone, after a gap and with a gap that keeps
// the frame phase
task automatic frame_gaps();
  int positions[7] = '{4, 1, 7, 2, 6, 5, 3};
  set_control(1, 0);
  write_sequencer(1, 47, 16'h1000, 1, 0, 47);
  for (int c = 0; c < CAVITIES; c++) write_cavity(c, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0);
  load_tables(0, 47);
  for (int cycles = 1; cycles < 8; cycles++) gap_pulse(cycles, 0);
  for (int cycles = 1; cycles < 8; cycles++) begin
    gap_pulse(cycles, 8 - cycles);
    gap_pulse(cycles, positions[cycles - 1]);
  end
  gap_pulse(7, 2);
  gap_pulse(7, 4);
  gap_pulse(8, 0);
  gap_pulse(3, 2, 5);
  gap_pulse(2, 0, 0, 1);
  gap_pulse(5, 4, 0, 1);
  gap_pulse(7, 1, 0, 1);
  compare_records(0, 47, 1, "records of the pulse with a gap and a lost frame");
endtask

// =============================================================================
// Early frame markers against the output schedule
// =============================================================================

// Marker after a number of followers of the running frame. With seven the
// frame is whole and the marker is an ordinary one.
task automatic early_marker(int followers);
  int guard;
  wait_frame_slot_start();
  if (followers >= 7) return;
  early_followers = followers;
  guard = 0;
  while (early_followers >= 0) begin
    @(negedge clk_adc);
    if (++guard > 20) begin
      fail("bench: early marker never driven");
      return;
    end
  end
endtask

task automatic wait_relock(int locks, int expected);
  int guard;
  guard = 0;
  while (lane_locks < locks + expected || !lanes_all_locked()) begin
    @(negedge clk_dac);
    if (++guard > 1000) break;
  end
endtask

// One pulse of pure feedforward with a new drive in every frame. An early
// marker drops its own frame, and the next marker realigns the schedule. The
// lanes follow the model from the second round on, and a later gap between
// frames realigns once more. Every word from the marker on is held to the
// latency budget.
task automatic early_marker_pulse(int followers, int gap);
  int    status, realigns, locks, discarded;
  longint compared;
  bit    early;
  string what;

  early = followers < 7;
  what = $sformatf("marker after %0d followers", followers);

  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(1, 3, 1);
  wait_lanes_locked($sformatf("%s: before the marker", what));
  clear_flags(1 << STATUS_OUTPUT_MISSING);
  realigns = realign_words;
  locks = lane_locks;
  discarded = model.discarded_words;
  word_latency_max_ns = 0.0;
  word_latency_count = 0;
  word_latency_on = 1;

  early_marker(followers);
  wait_slots(2);
  check(realign_words - realigns == early && model.discarded_words - discarded == 8 * early &&
        model.frame_error == early,
        $sformatf("bench: %s: %0d realign marks, %0d dropped words and frame error %0d in the model", what,
                  realign_words - realigns, model.discarded_words - discarded, model.frame_error));

  // The disturbed rounds
  wait_relock(locks, CAVITIES * early);
  repeat (32) @(posedge clk_dac);
  read_status(status);
  check(status[STATUS_FRAME_ERROR] == early,
        $sformatf("%s: FRAME_ERROR %0d, expected %0d", what, status[STATUS_FRAME_ERROR], early));
  check(status[STATUS_OUTPUT_MISSING] == early,
        $sformatf("%s: OUTPUT_MISSING %0d after the marker, expected %0d", what, status[STATUS_OUTPUT_MISSING],
                  early));
  check(lane_locks - locks == CAVITIES * early,
        $sformatf("%s: %0d lane locks, expected %0d", what, lane_locks - locks, CAVITIES * early));

  // Nothing missed from the second round on
  clear_flags(1 << STATUS_OUTPUT_MISSING);
  compared = lane_compared;
  wait_slots(100);
  read_status(status);
  check(!status[STATUS_OUTPUT_MISSING], $sformatf("%s: OUTPUT_MISSING from the second round after the marker", what));
  check_lanes_locked($sformatf("%s: 100 frames after the marker", what));
  check(lane_compared - compared >= 100 * 16 * CAVITIES,
        $sformatf("%s: only %0d DAC samples compared in 100 frames", what, lane_compared - compared));

  // A later realign by a gap between frames
  locks = lane_locks;
  idle_gap(gap, 0, 0, 0);
  wait_relock(locks, CAVITIES);
  wait_slots(4);
  check(model.active && model.flattop, $sformatf("bench: %s: pulse ended before the later realign was checked", what));
  check_lanes_locked($sformatf("%s: after a later gap of %0d", what, gap));
  word_latency_on = 0;
  check(word_latency_count >= 100 * CAVITIES,
        $sformatf("%s: latency of only %0d words measured", what, word_latency_count));
  note($sformatf("%s, then a gap of %0d: %0d words, latency up to %0.1f ns (budget %0.1f ns)", what, gap,
                 word_latency_count, word_latency_max_ns, latency_budget_ns));
  wait_pulse_end();
endtask

// Each count of followers, at clock phases moved before every pulse
task automatic early_markers();
  int followers[7] = '{3, 1, 7, 5, 2, 6, 4};
  int adc_steps[7] = '{2300, 0, 6100, 1100, 8700, 4500, 3900};
  int dac_steps[7] = '{1700, 3100, 0, 4400, 600, 2200, 3800};
  int core_steps[7] = '{5100, 900, 2700, 0, 7300, 3300, 6500};
  set_control(1, 0);
  write_sequencer(1, 0, 16'h1000, 1, 1, 130);
  for (int c = 0; c < CAVITIES; c++) write_cavity(c, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0);
  // Points 0 to 47 keep the table values of the gap pulses
  load_tables(48, 130);
  for (int i = 0; i < 7; i++) begin
    rephase(adc_steps[i], dac_steps[i], core_steps[i]);
    early_marker_pulse(followers[i], 2 + i % 6);
  end
  compare_records(0, 130, 1, "records of the pulses with early markers");
endtask

// =============================================================================
// Register map, memories, refusals and triggers at the wrong time
// =============================================================================

task automatic check_register_pattern(int address, int pattern);
  reg_write(address, pattern);
  reg_check(address);
endtask

// A trigger level that changes anywhere between two rising edges of clk_core,
// from just after the first, through the 4.2 ns of its port budget, to just
// before the second, is taken at the second, so irq rises the same whole number
// of cycles after that edge
task automatic trigger_setup_check();
  real offsets[3];
  int  cycles[3];
  offsets[0] = 0.2;
  offsets[1] = 4.2;
  offsets[2] = core_period_ns - 0.3;
  reg_write(REG_IRQ_ENABLE, 1 << STATUS_TRIGGER_ERROR);
  for (int i = 0; i < 3; i++) begin
    realtime edge_at;
    real     latency;
    clear_flags(1 << STATUS_TRIGGER_ERROR);
    check_irq("TRIGGER_ERROR cleared before a trigger setup case");
    irq_rise_at = -1.0;
    @(posedge clk_core);
    edge_at = $realtime + core_period_ns;
    #(offsets[i]);
    trig_segment = 1;
    model.trig_segment();
    repeat (40) @(posedge clk_core);
    trig_segment = 0;
    latency = (irq_rise_at - edge_at) / core_period_ns;
    cycles[i] = $rtoi(latency + 0.5);
    check(irq_rise_at > edge_at && latency - cycles[i] < 0.01 && cycles[i] - latency < 0.01,
          $sformatf("trig_segment %0.1f ns after a rising edge of clk_core: irq %0.3f cycles after the next edge",
                    offsets[i], irq_rise_at < 0.0 ? -1.0 : latency));
  end
  check(cycles[0] == cycles[1] && cycles[1] == cycles[2],
        $sformatf("trig_segment taken at different edges for different setups: irq %0d, %0d and %0d cycles later",
                  cycles[0], cycles[1], cycles[2]));
  note($sformatf("trig_segment set 0.2, 4.2 and %0.1f ns after an edge: irq %0d, %0d and %0d cycles after the next edge",
                 offsets[2], cycles[0], cycles[1], cycles[2]));
  reg_write(REG_IRQ_ENABLE, 0);
  clear_flags(32'h7F00);
endtask

// =============================================================================
// start_update and trig_pulse in the same core cycle
// =============================================================================

// Rising edges of clk_core are counted, and each refused request is placed by
// the edge at which irq rises, three edges after the request's own cycle. A
// trig_pulse ignored for run_enable 0 raises irq one edge earlier, and a clear
// of an enabled flag lowers it one edge after the write takes effect.
int      core_edges = 0;
int      irq_rise_edge = -1;
int      irq_fall_edge = -1;
int      write_launch_edge = -1;
realtime trig_pin_at = 0.0;

always @(posedge clk_core) core_edges++;
always @(posedge irq) irq_rise_edge = core_edges;
always @(negedge irq) irq_fall_edge = core_edges;

// Start a register write at the hclk edge that lies in the first 1.667 ns after
// a core edge. Clocks of 20 ns and 8.333 ns repeat their phases every five hclk
// edges, so the write reaches the core after the same number of core edges
// each time.
task automatic write_aligned(int address, int data, bit to_model);
  int  rdata;
  bit  error, completed;
  write_launch_edge = -1;
  do @(posedge hclk);
  while ($realtime - core_rise_at >= core_period_ns / 5.0);
  #1;
  ahb_aligned_at = $realtime;
  write_launch_edge = core_edges;
  if (to_model) begin
    reg_write(address, data);
  end else begin
    ahb_transfer(1, address, data, 2, rdata, error, completed);
    check(completed && !error, $sformatf("write 0x%04h against a trigger refused", address));
  end
endtask

// Raise trig_pulse so that its event is taken at a given core edge, two edges
// after the pin is sampled
task automatic trig_pulse_at_edge(int event_edge);
  while (core_edges < event_edge - 2) @(negedge clk_core);
  check(core_edges == event_edge - 2, $sformatf("bench: trig_pulse for core edge %0d raised too late", event_edge));
  trig_pulse = 1;
  trig_pin_at = $realtime;
  repeat (4) @(negedge clk_core);
  trig_pulse = 0;
endtask

// A register write and a trig_pulse event placed at a given distance in core
// cycles from the edge at which the write takes effect (start_update of CONTROL)
task automatic write_against_trigger(int address, int data, int latency, int distance);
  write_launch_edge = -1;
  fork
    write_aligned(address, data, 0);
    begin
      wait (write_launch_edge >= 0);
      trig_pulse_at_edge(write_launch_edge + latency + distance);
    end
  join
endtask

// An update with no played point ends in the cycle after its start
function automatic int expected_update_cycles(int played);
  if (played == 0) return 1;
  if (64 * played + 5 > 65535) return 65535;
  return 64 * played + 5;
endfunction

// Core edges from an update's start to the UPDATE_DONE edge of irq, less
// UPDATE_CYCLES
task automatic update_done_lag(string what, int start_edge, output int lag);
  int expected_cycles;
  wait_update_done();
  expected_cycles = expected_update_cycles(model.played_total);
  check(update_cycles_last == expected_cycles,
        $sformatf("%s: UPDATE_CYCLES %0d, expected %0d for %0d played points", what, update_cycles_last,
                  expected_cycles, model.played_total));
  check(irq_rise_edge > start_edge, $sformatf("%s: irq never rose for UPDATE_DONE", what));
  lag = irq_rise_edge - start_edge - update_cycles_last;
endtask

// With run_enable 0 the update starts and the trigger is ignored with
// TRIGGER_IGNORED, whose edge of irq comes two edges after the trigger's own
// cycle. The update's start is found from its UPDATE_DONE edge of irq, less
// UPDATE_CYCLES and the lag measured on an update whose start was placed by a
// refused trigger, so TRIGGER_IGNORED is cleared well before the update ends.
// A second trigger in the update is ignored in the same way. The write can
// reach the core one edge later than measured, and such a try is repeated.
task automatic update_meets_disabled_trigger(int latency, int done_lag);
  int      status, lag, trigger_edge, start_edge, tries;
  realtime started;
  bit      met;

  set_control(0, 0);
  reg_write(REG_IRQ_ENABLE, (1 << STATUS_UPDATE_DONE) | (1 << STATUS_TRIGGER_IGNORED));
  clear_flags(32'h7F00);

  met = 0;
  for (tries = 1; tries <= 4 && !met; tries++) begin
    irq_rise_edge = -1;
    started = $realtime;
    write_against_trigger(REG_CONTROL, 32'h4, latency, 0);
    trigger_edge = write_launch_edge + latency;
    model.trig_pulse();
    model.host_write(REG_CONTROL, 32'h4);
    note_update_start();
    update_start_time = started;
    read_status(status);
    check(!status[STATUS_PULSE_ACTIVE] && status[STATUS_UPDATE_BUSY] && !status[STATUS_TRIGGER_ERROR] &&
          status[STATUS_TRIGGER_IGNORED] && !status[STATUS_UPDATE_DONE],
          $sformatf("trig_pulse and start_update with run_enable 0: STATUS 0x%08h, expected an update, no pulse, TRIGGER_IGNORED, no TRIGGER_ERROR",
                    status));
    check(irq_rise_edge == trigger_edge + 2,
          $sformatf("trig_pulse with run_enable 0 in core edge %0d: TRIGGER_IGNORED on irq at edge %0d, expected %0d",
                    trigger_edge, irq_rise_edge, trigger_edge + 2));
    clear_flags(1 << STATUS_TRIGGER_IGNORED);
    check_irq("TRIGGER_IGNORED cleared in the update");

    // Trigger in the update
    trigger_now(TRIGGER_PULSE);
    read_status(status);
    check(!status[STATUS_PULSE_ACTIVE] && status[STATUS_UPDATE_BUSY] && !status[STATUS_TRIGGER_ERROR] &&
          status[STATUS_TRIGGER_IGNORED],
          $sformatf("trig_pulse in an update with run_enable 0: STATUS 0x%08h, expected TRIGGER_IGNORED alone",
                    status));
    check_status(1 << STATUS_OUTPUT_MISSING, "trig_pulse in an update with run_enable 0");
    check_irq("TRIGGER_IGNORED in the update");
    clear_flags(1 << STATUS_TRIGGER_IGNORED);
    check_irq("TRIGGER_IGNORED cleared before the update end");
    irq_rise_edge = -1;
    update_done_lag("update against a trigger with run_enable 0", 0, lag);
    start_edge = irq_rise_edge - update_cycles_last - done_lag;
    met = start_edge == trigger_edge;
    note($sformatf("run_enable 0, try %0d: trigger at core edge %0d, update started at %0d", tries, trigger_edge,
                   start_edge));
    check(start_edge >= trigger_edge - 1 && start_edge <= trigger_edge + 1,
          $sformatf("run_enable 0: update started at core edge %0d, its start_update was due at %0d", start_edge,
                    trigger_edge));
    check_status(1 << STATUS_OUTPUT_MISSING, "after the update that met a trigger with run_enable 0");
    clear_flags(32'h7F00);
  end
  check(met, "run_enable 0: no try placed the trigger in the cycle of the update start");
  compare_tables(0, 31, 1, "tables after the updates that met a trigger with run_enable 0");

  set_control(1, 0);
  clear_flags(32'h7F00);
endtask

// trig_pulse raised just after a falling edge of clk_core, so that its event
// comes two edges after the count returned
task automatic trig_pulse_counted(output int pin_edge);
  @(negedge clk_core);
  pin_edge = core_edges;
  model.trig_pulse();
  trig_pulse = 1;
  repeat (4) @(negedge clk_core);
  trig_pulse = 0;
  repeat (4) @(posedge clk_core);
endtask

// TRIGGER_IGNORED while idle and in a pending pulse, with its enable, its
// clear and a clear in the cycle of its event. The ADC stream is off, so a
// pending pulse stays pending until run_enable falls.
task automatic ignored_trigger_flag(int latency);
  int  status, count, pin_edge, flag_edge, clear_edge, tries;
  bit  met;

  // Idle, first with the other enables on but OUTPUT_MISSING's, which the
  // silent ADC bus sets
  set_control(0, 0);
  reg_write(REG_IRQ_ENABLE, 32'h2F00);
  clear_flags(32'h7F00);
  read_status(status);
  count = status[31:16];
  irq_rise_edge = -1;
  trig_pulse_counted(pin_edge);
  check(irq == 0 && irq_rise_edge < 0, "TRIGGER_IGNORED raised irq with IRQ_ENABLE[14] at 0");
  read_status(status);
  check(status[STATUS_TRIGGER_IGNORED] && !status[STATUS_TRIGGER_ERROR] && !status[STATUS_PULSE_ACTIVE] &&
        status[31:16] == count,
        $sformatf("trig_pulse while idle with run_enable 0: STATUS 0x%08h, expected TRIGGER_IGNORED and PULSE_COUNT %0d",
                  status, count));
  check_status(1 << STATUS_OUTPUT_MISSING, "trig_pulse while idle with run_enable 0");
  reg_write(REG_IRQ_ENABLE, 1 << STATUS_TRIGGER_IGNORED);
  reg_check(REG_IRQ_ENABLE);
  check_irq("TRIGGER_IGNORED with its enable alone");

  // W1C, and a clear of the other flags leaves it
  clear_flags(32'h3F00);
  check_status(1 << STATUS_OUTPUT_MISSING, "TRIGGER_IGNORED after a clear of the other flags");
  check_irq("TRIGGER_IGNORED after a clear of the other flags");
  clear_flags(1 << STATUS_TRIGGER_IGNORED);
  check_status(1 << STATUS_OUTPUT_MISSING, "TRIGGER_IGNORED cleared");
  check_irq("TRIGGER_IGNORED cleared");

  // Set at the edge at which the sequencer takes the event, one ahead of TRIGGER_ERROR
  irq_rise_edge = -1;
  trig_pulse_counted(pin_edge);
  check(irq_rise_edge - 2 == pin_edge + 2,
        $sformatf("trig_pulse with run_enable 0 raised after core edge %0d: irq rose at edge %0d, expected %0d",
                  pin_edge, irq_rise_edge, pin_edge + 4));
  read_status(status);
  check(status[31:16] == count, $sformatf("PULSE_COUNT %0d after ignored triggers, expected %0d", status[31:16], count));
  clear_flags(1 << STATUS_TRIGGER_IGNORED);

  // Event and clear in one cycle. TRIGGER_ERROR from a refused trig_segment is
  // cleared by the same write, and the fall of its irq gives the write's edge.
  reg_write(REG_IRQ_ENABLE, 1 << STATUS_TRIGGER_ERROR);
  met = 0;
  for (tries = 1; tries <= 4 && !met; tries++) begin
    trigger_now(TRIGGER_SEGMENT);
    check_status(1 << STATUS_OUTPUT_MISSING, "trig_segment while idle with run_enable 0");
    irq_fall_edge = -1;
    write_against_trigger(REG_STATUS, (1 << STATUS_TRIGGER_IGNORED) | (1 << STATUS_TRIGGER_ERROR), latency, -1);
    wait_ns(50.0);
    flag_edge = write_launch_edge + latency;
    clear_edge = irq_fall_edge - 1;
    met = clear_edge == flag_edge;
    if (clear_edge > flag_edge) begin
      model.trig_pulse();
      model.host_write(REG_STATUS, (1 << STATUS_TRIGGER_IGNORED) | (1 << STATUS_TRIGGER_ERROR));
    end else begin
      model.host_write(REG_STATUS, (1 << STATUS_TRIGGER_IGNORED) | (1 << STATUS_TRIGGER_ERROR));
      model.trig_pulse();
    end
    note($sformatf("TRIGGER_IGNORED against its clear, try %0d: event at core edge %0d, clear at %0d", tries,
                   flag_edge, clear_edge));
    check(clear_edge >= flag_edge && clear_edge <= flag_edge + 1,
          $sformatf("STATUS clear took effect at core edge %0d, due at %0d", clear_edge, flag_edge));
    read_status(status);
    if (met)
      check(status[STATUS_TRIGGER_IGNORED] && !status[STATUS_TRIGGER_ERROR],
            $sformatf("TRIGGER_IGNORED and its clear in one cycle: STATUS 0x%08h, expected the flag set", status));
    check_status(1 << STATUS_OUTPUT_MISSING, "TRIGGER_IGNORED and its clear close together");
    clear_flags(32'h7F00);
  end
  check(met, "no try placed the STATUS clear in the cycle of the ignored trigger");

  // A trigger in the cycle in which run_enable falls in a pending pulse is
  // ignored, and the pulse is cancelled without a flag. A write one edge late
  // meets the pending pulse with run_enable 1, which refuses the trigger with
  // TRIGGER_ERROR, and the try is repeated.
  reg_write(REG_IRQ_ENABLE, (1 << STATUS_TRIGGER_IGNORED) | (1 << STATUS_TRIGGER_ERROR));
  met = 0;
  for (tries = 1; tries <= 4 && !met; tries++) begin
    set_control(1, 0);
    clear_flags(32'h7F00);
    read_status(status);
    count = status[31:16];
    trigger_now(TRIGGER_PULSE);
    irq_rise_edge = -1;
    write_against_trigger(REG_CONTROL, 32'h0, latency, 0);
    wait_ns(50.0);
    flag_edge = write_launch_edge + latency + 1;
    met = irq_rise_edge == flag_edge + 1;
    if (met) begin
      model.host_write(REG_CONTROL, 32'h0);
      model.trig_pulse();
    end else begin
      model.trig_pulse();
      model.host_write(REG_CONTROL, 32'h0);
    end
    note($sformatf("trig_pulse as run_enable falls in a pending pulse, try %0d: irq at core edge %0d, %0d if ignored",
                   tries, irq_rise_edge, flag_edge + 1));
    read_status(status);
    if (met)
      check(status[STATUS_TRIGGER_IGNORED] && !status[STATUS_TRIGGER_ERROR] && !status[STATUS_PULSE_ACTIVE] &&
            !status[STATUS_INPUT_LOST] && status[31:16] == count,
            $sformatf("trig_pulse as run_enable falls in a pending pulse: STATUS 0x%08h, expected TRIGGER_IGNORED alone and PULSE_COUNT %0d",
                      status, count));
    wait_ns(1000.0);
    check_status(1 << STATUS_OUTPUT_MISSING, "pending pulse cancelled by run_enable against a trigger");
  end
  check(met, "no try placed the trigger in the cycle in which run_enable falls in a pending pulse");

  set_control(1, 0);
  reg_write(REG_IRQ_ENABLE, 0);
  clear_flags(32'h7F00);
endtask

task automatic update_meets_trigger();
  int pin_edge, latency, status, start_edge, done_lag;

  // No ADC words, so that a pending pulse stays pending until it is cancelled
  adc_stream_on = 0;
  wait_slots(2);
  reg_write(REG_IRQ_ENABLE, 1 << STATUS_TRIGGER_ERROR);
  clear_flags(32'h7F00);

  // Trigger timing, from a trig_segment refused while idle
  irq_rise_edge = -1;
  @(negedge clk_core);
  pin_edge = core_edges;
  model.trig_segment();
  trig_segment = 1;
  repeat (4) @(negedge clk_core);
  trig_segment = 0;
  repeat (4) @(posedge clk_core);
  check(irq_rise_edge - 3 == pin_edge + 2,
        $sformatf("trig_segment raised after core edge %0d taken at edge %0d, expected %0d", pin_edge,
                  irq_rise_edge - 3, pin_edge + 2));
  clear_flags(1 << STATUS_TRIGGER_ERROR);

  // Write timing, from a start_update refused in a pending pulse
  trigger_now(TRIGGER_PULSE);
  irq_rise_edge = -1;
  write_aligned(REG_CONTROL, 32'h5, 1);
  wait_ns(50.0);
  latency = irq_rise_edge - 3 - write_launch_edge;
  check(irq_rise_edge > write_launch_edge, "start_update in a pending pulse raised no TRIGGER_ERROR");
  note($sformatf("start_update taken %0d core edges after the start of its write", latency));
  read_status(status);
  check(status[STATUS_PULSE_ACTIVE] && !status[STATUS_UPDATE_BUSY] && status[STATUS_TRIGGER_ERROR],
        $sformatf("start_update in a pending pulse: STATUS 0x%08h", status));
  wait_ns(1000.0);
  check_status(1 << STATUS_OUTPUT_MISSING, "pending pulse cancelled after a refused start_update");
  clear_flags(32'h7F00);

  // Both in the same cycle: the pulse becomes pending and the update is refused
  irq_rise_edge = -1;
  write_against_trigger(REG_CONTROL, 32'h5, latency, 0);
  check(irq_rise_edge - 3 == write_launch_edge + latency,
        $sformatf("same cycle: TRIGGER_ERROR from core edge %0d, start_update due at %0d", irq_rise_edge - 3,
                  write_launch_edge + latency));
  model.trig_pulse();
  pending_time = trig_pin_at;
  model.host_write(REG_CONTROL, 32'h5);
  read_status(status);
  check(status[STATUS_PULSE_ACTIVE] && !status[STATUS_UPDATE_BUSY] && status[STATUS_TRIGGER_ERROR] &&
        !status[STATUS_UPDATE_DONE],
        $sformatf("trig_pulse and start_update in one cycle: STATUS 0x%08h, expected a pending pulse, no update, TRIGGER_ERROR",
                  status));
  wait_ns(1000.0);
  check_status(1 << STATUS_OUTPUT_MISSING, "pending pulse of the same-cycle case cancelled");
  clear_flags(32'h7F00);

  // One cycle later the update has started and the trigger is refused
  irq_rise_edge = -1;
  write_against_trigger(REG_CONTROL, 32'h5, latency, 1);
  check(irq_rise_edge - 3 == write_launch_edge + latency + 1,
        $sformatf("trigger one cycle after start_update: TRIGGER_ERROR from core edge %0d, expected %0d",
                  irq_rise_edge - 3, write_launch_edge + latency + 1));
  model.host_write(REG_CONTROL, 32'h5);
  note_update_start();
  update_start_time = trig_pin_at;
  model.trig_pulse();
  read_status(status);
  check(!status[STATUS_PULSE_ACTIVE] && status[STATUS_UPDATE_BUSY] && status[STATUS_TRIGGER_ERROR],
        $sformatf("trig_pulse one cycle after start_update: STATUS 0x%08h, expected an update and TRIGGER_ERROR",
                  status));

  // Lag of UPDATE_DONE on irq behind this update's start
  start_edge = irq_rise_edge - 4;
  reg_write(REG_IRQ_ENABLE, 1 << STATUS_UPDATE_DONE);
  clear_flags(1 << STATUS_TRIGGER_ERROR);
  irq_rise_edge = -1;
  update_done_lag("update that won over a later trigger", start_edge, done_lag);
  note($sformatf("UPDATE_DONE on irq %0d core edges after the update start, %0d beyond UPDATE_CYCLES",
                 irq_rise_edge - start_edge, done_lag));
  check(done_lag >= 1, $sformatf("UPDATE_DONE on irq %0d core edges beyond UPDATE_CYCLES", done_lag));
  check_status(1 << STATUS_OUTPUT_MISSING, "after the update that won over a later trigger");
  clear_flags(32'h7F00);

  update_meets_disabled_trigger(latency, done_lag);
  ignored_trigger_flag(latency);

  reg_write(REG_IRQ_ENABLE, 0);
  clear_flags(32'h7F00);
  adc_stream_on = 1;
  wait_slots(4);
endtask

// =============================================================================
// STATUS read back to back through the end of pulses and updates
// =============================================================================

localparam int END_PULSE      = 0;
localparam int END_PULSE_AUTO = 1;
localparam int END_UPDATE     = 2;
localparam int END_INPUT_LOSS = 3;
localparam int END_CANCEL     = 4;

int status_stream_misses = 0;
int status_stream_ends = 0;

// Reads of STATUS, each address phase in the data phase of the read before,
// up to one read after the first that shows the stop bit
task automatic status_stream(int stop_bit, int limit, output int values[$]);
  bit done, error, more, stopped;
  int rdata;
  values = {};
  stopped = 0;
  ahb_align();
  ahb_sel = 1;
  ahb_addr = REG_STATUS;
  ahb_trans = HTRANS_NONSEQ;
  ahb_write = 0;
  ahb_size = 3'd2;
  @(posedge hclk);
  while (!ahb_ready) @(posedge hclk);
  forever begin
    #1;
    more = !stopped && values.size() + 1 < limit;
    if (!more) ahb_idle();
    ahb_data_phase(done, error, rdata);
    if (!done || error) begin
      fail("STATUS read of a back-to-back stream refused");
      break;
    end
    host_accesses++;
    values.push_back(rdata);
    if (rdata[stop_bit]) stopped = 1;
    if (!more) break;
  end
  #1;
  ahb_idle();
  ahb_done();
endtask

// Every read after the pulse or update was first seen shows it running or
// its end flag
function automatic void check_status_stream(int values[$], int kind, string what);
  bit pulse_seen, update_seen, ended;
  int end_bit;
  pulse_seen = 0;
  update_seen = 0;
  ended = 0;
  end_bit = kind == END_PULSE || kind == END_INPUT_LOSS ? STATUS_PULSE_DONE :
            kind == END_CANCEL ? STATUS_INPUT_LOST : STATUS_UPDATE_DONE;
  foreach (values[i]) begin
    int    value;
    string problem;
    value = values[i];
    problem = "";
    if (value[STATUS_PULSE_ACTIVE]) pulse_seen = 1;
    if (value[STATUS_UPDATE_BUSY] || (kind == END_PULSE_AUTO && value[STATUS_PULSE_DONE])) update_seen = 1;

    if (kind == END_CANCEL) begin
      if (pulse_seen && !value[STATUS_PULSE_ACTIVE] && !value[STATUS_INPUT_LOST])
        problem = "pulse_active 0 without INPUT_LOST";
      if (value[STATUS_PULSE_DONE]) problem = "PULSE_DONE for a pending pulse";
    end else if (kind != END_UPDATE) begin
      if (pulse_seen && !value[STATUS_PULSE_ACTIVE] && !value[STATUS_PULSE_DONE])
        problem = "pulse_active 0 without PULSE_DONE";
    end
    if (kind == END_INPUT_LOSS && value[STATUS_PULSE_DONE] && !value[STATUS_INPUT_LOST])
      problem = "PULSE_DONE without INPUT_LOST";
    if (value[STATUS_UPDATE_BUSY] && kind != END_UPDATE && !(kind == END_PULSE_AUTO && value[STATUS_PULSE_DONE]))
      problem = "update_busy 1 without PULSE_DONE";
    if (update_seen && !value[STATUS_UPDATE_BUSY] && !value[STATUS_UPDATE_DONE])
      problem = "update_busy 0 without UPDATE_DONE";
    if (value[end_bit] && !ended && i > 0) status_stream_ends++;
    if (value[end_bit]) ended = 1;

    if (problem != "") begin
      status_stream_misses++;
      if (status_stream_misses <= 6)
        fail($sformatf("%s: read %0d of %0d back to back: STATUS 0x%08h after 0x%08h, %s", what, i + 1,
                       values.size(), value, i > 0 ? values[i - 1] : 0, problem));
      else failures++;
    end
  end
  check(ended, $sformatf("%s: no end seen in %0d reads of STATUS", what, values.size()));
endfunction

// Pulses of fill point 0 and flattop point 0, each held one frame, without
// and with the automatic update, commanded updates, pulses ended by input
// loss and pending pulses cancelled for lack of input. Before each end the
// ADC clock moves 2.9 ns and the core clock 1.37 ns against hclk, and the
// reads start up to eight hclk cycles late, so that they sample STATUS in
// every core cycle round the end.
task automatic status_at_ends();
  int values[$];
  int guard;
  set_control(1, 0);
  write_sequencer(1, 0, 16'h1000, 1, 0, 0);
  status_stream_misses = 0;
  status_stream_ends = 0;

  for (int auto_update_enable = 0; auto_update_enable < 2; auto_update_enable++) begin
    set_control(1, auto_update_enable);
    for (int i = 0; i < 32; i++) begin
      rephase(2900, 0, 1370);
      clear_flags(32'h7F00);
      start_pulse();
      repeat (i % 9) @(posedge hclk);
      status_stream(auto_update_enable ? STATUS_UPDATE_DONE : STATUS_PULSE_DONE, 100, values);
      check_status_stream(values, auto_update_enable ? END_PULSE_AUTO : END_PULSE,
                          $sformatf("pulse %0d with auto_update %0d", i, auto_update_enable));
      if (auto_update_enable) model.finish_update();
    end
  end

  set_control(1, 0);
  for (int i = 0; i < 24; i++) begin
    rephase(2900, 0, 1370);
    clear_flags(32'h7F00);
    reg_write(REG_CONTROL, 32'h5);
    repeat (i % 9) @(posedge hclk);
    status_stream(STATUS_UPDATE_DONE, 100, values);
    check_status_stream(values, END_UPDATE, $sformatf("update %0d by start_update", i));
    model.finish_update();
  end

  // Input loss in a flattop of eight frames
  write_sequencer(1, 0, 16'h1000, 8, 0, 0);
  for (int i = 0; i < 12; i++) begin
    rephase(2900, 0, 1370);
    clear_flags(32'h7F00);
    start_pulse();
    wait_model_point(1, 0, 2 + i % 4);
    adc_stream_on = 0;
    repeat (i % 9) @(posedge hclk);
    status_stream(STATUS_PULSE_DONE, 100, values);
    check_status_stream(values, END_INPUT_LOSS, $sformatf("pulse %0d ended by input loss", i));
    adc_stream_on = 1;
    wait_slots(2);
  end

  // Pending pulses without words. The ADC bus is silent, so the core clock
  // moves alone, 1.37 ns against hclk each time.
  adc_stream_on = 0;
  wait_slots(2);
  for (int i = 0; i < 12; i++) begin
    core_pause_ps = 1370;
    clear_flags(32'h7F00);
    trigger_now(TRIGGER_PULSE);
    repeat (i % 9) @(posedge hclk);
    status_stream(STATUS_INPUT_LOST, 100, values);
    check_status_stream(values, END_CANCEL, $sformatf("pending pulse %0d cancelled for lack of input", i));
    for (guard = 0; model.pending && guard < 100; guard++) @(negedge clk_adc);
  end
  adc_stream_on = 1;
  wait_slots(4);
  check_status(1 << STATUS_OUTPUT_MISSING, "after the reads through the ends of pulses and updates");
  note($sformatf("STATUS read back to back through %0d ends of pulses and updates", status_stream_ends));
endtask

task automatic test_host();
  int status;
  longint disturbance_i, disturbance_q;
  bit found;
  int unmapped[$];
  int addresses[$];
  int values[$];
  int errors_seen;

  delay_offset = 1;
  bench_start();

  // Reset values
  reg_check(REG_ID);
  reg_check(REG_CONTROL);
  check_status(1 << STATUS_OUTPUT_MISSING, "reset value");
  reg_check(REG_IRQ_ENABLE);
  for (int a = REG_FILL_HOLD; a <= REG_CLIP_LIMIT; a += 4) reg_check(a);
  reg_check(REG_PLAYED_FILL);
  reg_check(REG_PLAYED_FLATTOP);
  for (int a = REG_HORIZON; a < REG_HORIZON + 16'h40; a += 4) reg_check(a);
  for (int c = 0; c < CAVITIES; c++)
    for (int k = 0; k < 7; k++) reg_check(REG_CAVITY + 32 * c + 4 * k);

  // Read and write patterns
  for (int pass = 0; pass < 3; pass++) begin
    int pattern;
    pattern = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'hA5A5_5A5A : 32'h5A5A_A5A5;
    check_register_pattern(REG_IRQ_ENABLE, pattern);
    for (int a = REG_FILL_HOLD; a <= REG_CLIP_LIMIT; a += 4) check_register_pattern(a, pattern);
    for (int a = REG_HORIZON; a < REG_HORIZON + 16'h40; a += 4) check_register_pattern(a, pattern ^ a);
    for (int c = 0; c < CAVITIES; c++)
      for (int k = 0; k < 7; k++) check_register_pattern(REG_CAVITY + 32 * c + 4 * k, pattern ^ (c << 8));
  end
  check_register_pattern(REG_CONTROL, 32'hFFFF_FF70 | 3);
  check_register_pattern(REG_CONTROL, 0);

  // Read-only registers keep their value
  for (int i = 0; i < 4; i++) begin
    int address;
    address = i == 0 ? REG_ID : i == 1 ? REG_PLAYED_FILL : i == 2 ? REG_PLAYED_FLATTOP : REG_SNAP_PROBE_I;
    expect_response(1, address, 32'hDEAD_BEEF, 2, 0, "write to a read-only register");
    if (address != REG_SNAP_PROBE_I) reg_check(address);
  end

  // Unmapped addresses, sizes and alignment
  unmapped = {16'h002C, 16'h003C, 16'h005C, 16'h007C, 16'h00C0, 16'h00FC, 16'h011C, 16'h01FC, 16'h0200,
              16'h3FFC, 16'hC000, 16'hFFFC};
  foreach (unmapped[i]) begin
    expect_response(0, unmapped[i], 0, 2, 1, "read of an unmapped address");
    expect_response(1, unmapped[i], 32'h1, 2, 1, "write to an unmapped address");
  end
  expect_response(0, REG_FILL_LAST + 2, 0, 2, 1, "misaligned read");
  expect_response(1, REG_FILL_LAST + 1, 32'h3, 2, 1, "misaligned write");
  expect_response(0, REG_FILL_LAST, 0, 0, 1, "byte read");
  expect_response(1, REG_FILL_LAST, 32'h3, 1, 1, "halfword write");
  expect_response(1, table_address(1, 3), 32'h3, 3, 1, "doubleword write");
  reg_check(REG_FILL_LAST);

  // IDLE, BUSY and unselected transfers
  for (int kind = 0; kind < 2; kind++) begin
    ahb_align();
    ahb_sel = 1;
    ahb_addr = REG_FILL_LAST;
    ahb_trans = kind == 0 ? HTRANS_IDLE : HTRANS_BUSY;
    ahb_write = 1;
    ahb_size = 3'd2;
    @(posedge hclk);
    #1;
    ahb_idle();
    ahb_wdata = 32'h1FF;
    @(posedge hclk);
    check(ahb_readyout && !ahb_resp, $sformatf("%s transfer not answered with a zero-wait OKAY",
                                               kind == 0 ? "IDLE" : "BUSY"));
    #1;
    ahb_done();
  end
  ahb_align();
  ahb_sel = 0;
  ahb_addr = REG_FILL_LAST;
  ahb_trans = HTRANS_NONSEQ;
  ahb_write = 1;
  @(posedge hclk);
  #1;
  ahb_idle();
  ahb_wdata = 32'h1FF;
  @(posedge hclk);
  check(ahb_readyout && !ahb_resp, "unselected transfer not answered with a zero-wait OKAY");
  #1;
  ahb_done();
  wait_ns(300.0);
  reg_check(REG_FILL_LAST);

  // A burst with a BUSY beat, and an address phase held by HREADY low
  ahb_align();
  ahb_sel = 1;
  ahb_addr = REG_FILL_LAST;
  ahb_trans = HTRANS_NONSEQ;
  ahb_write = 1;
  ahb_size = 3'd2;
  @(posedge hclk);
  while (!ahb_ready) @(posedge hclk);
  #1;
  ahb_wdata = 32'h0AB;
  ahb_addr = REG_FILL_RATE;
  ahb_trans = HTRANS_BUSY;
  @(posedge hclk);
  while (!ahb_ready) @(posedge hclk);
  check(!ahb_resp, "write before a BUSY beat refused");
  #1;
  ahb_trans = HTRANS_SEQ;
  @(posedge hclk);
  check(ahb_readyout && !ahb_resp, "BUSY beat not answered with a zero-wait OKAY");
  #1;
  ahb_idle();
  ahb_wdata = 32'h0CD;
  @(posedge hclk);
  while (!ahb_readyout) @(posedge hclk);
  check(!ahb_resp, "SEQ write after a BUSY beat refused");
  #1;
  ahb_done();
  model.host_write(REG_FILL_LAST, 32'h0AB);
  model.host_write(REG_FILL_RATE, 32'h0CD);
  reg_check(REG_FILL_LAST);
  reg_check(REG_FILL_RATE);

  ahb_align();
  ahb_ready_hold = 1;
  ahb_sel = 1;
  ahb_addr = REG_FILL_LAST;
  ahb_trans = HTRANS_NONSEQ;
  ahb_write = 1;
  repeat (3) @(posedge hclk);
  #1;
  ahb_sel = 0;
  ahb_trans = HTRANS_IDLE;
  ahb_ready_hold = 0;
  ahb_wdata = 32'h1EE;
  repeat (2) @(posedge hclk);
  #1;
  ahb_done();
  wait_ns(300.0);
  reg_check(REG_FILL_LAST);
  reg_write(REG_FILL_LAST, 32'h0);

  // Transfers pipelined behind an ERROR response, kept and then cancelled
  for (int cancel = 0; cancel < 2; cancel++) begin
    bit error_first;
    ahb_align();
    ahb_sel = 1;
    ahb_addr = 16'h002C;
    ahb_trans = HTRANS_NONSEQ;
    ahb_write = 1;
    ahb_size = 3'd2;
    @(posedge hclk);
    while (!ahb_ready) @(posedge hclk);
    #1;
    ahb_wdata = 32'h1;
    ahb_addr = REG_FILL_LAST;
    ahb_write = 1;
    error_first = 0;
    forever begin
      @(posedge hclk);
      if (ahb_readyout) break;
      if (ahb_resp && !error_first) begin
        error_first = 1;
        if (cancel) begin
          #1;
          ahb_idle();
        end
      end
    end
    check(ahb_resp && error_first, "unmapped write in a pipeline not answered with a two-cycle ERROR");
    #1;
    if (!cancel) begin
      ahb_idle();
      ahb_wdata = 32'h1C3;
      @(posedge hclk);
      while (!ahb_readyout) @(posedge hclk);
      check(!ahb_resp, "write pipelined behind an ERROR refused");
      model.host_write(REG_FILL_LAST, 32'h1C3);
      #1;
    end
    ahb_done();
    reg_check(REG_FILL_LAST);
  end

  // A write and a read of the same register, back to back
  ahb_align();
  ahb_sel = 1;
  ahb_addr = REG_FILL_RATE;
  ahb_trans = HTRANS_NONSEQ;
  ahb_write = 1;
  ahb_size = 3'd2;
  @(posedge hclk);
  while (!ahb_ready) @(posedge hclk);
  #1;
  ahb_wdata = 32'h4321;
  ahb_write = 0;
  @(posedge hclk);
  while (!ahb_readyout) @(posedge hclk);
  check(!ahb_resp, "write before a pipelined read refused");
  #1;
  ahb_idle();
  @(posedge hclk);
  while (!ahb_readyout) @(posedge hclk);
  check(!ahb_resp && ahb_rdata == 32'h4321,
        $sformatf("read pipelined behind a write gave 0x%08h, expected 0x00004321", ahb_rdata));
  #1;
  ahb_done();
  model.host_write(REG_FILL_RATE, 32'h4321);

  // Tables and records
  for (int c = 0; c < CAVITIES; c++)
    for (int p = 0; p < 4; p++) begin
      addresses.push_back(table_address(c, p));
      values.push_back(32'h1357_0000 + c * 32'h0101 + p * 32'h0001_0010);
      addresses.push_back(record_address(c, 511 - p));
      values.push_back(32'h8642_0000 + c * 32'h0303 - p * 32'h0002_0020);
    end
  ahb_write_burst(addresses, values, errors_seen);
  check(errors_seen == 0, "memory writes refused while idle");
  foreach (addresses[i]) model.host_write(addresses[i], values[i]);
  compare_memory(addresses, "table and record readback");
  reg_write(table_address(2, 5), 32'h1111_2222);
  reg_write(table_address(3, 5), 32'h3333_4444);
  reg_check(table_address(2, 5));
  reg_check(table_address(3, 5));
  reg_write(record_address(7, 100), 32'h5555_6666);
  reg_write(record_address(6, 100), 32'h7777_8888);
  reg_check(record_address(7, 100));
  reg_check(record_address(6, 100));

  // Refusals and wrong triggers in a pulse
  configure_pattern(11, 15, 4, 16, 31, 1);
  load_tables(0, 31);
  reg_write(REG_IRQ_ENABLE, 1 << STATUS_TRIGGER_ERROR);
  clear_flags(32'h7F00);
  check_irq("no flag");
  // A second trig_pulse and a trig_segment while the pulse is pending
  empty_requests += 1;
  start_pulse();
  #75;
  trigger_now(TRIGGER_PULSE);
  trigger_now(TRIGGER_SEGMENT);
  check(model.trigger_error && model.pending, "bench: triggers in a pending pulse not modelled");
  empty_requests += 2;
  reg_check(table_address(6, 7));
  reg_write(REG_FLATTOP_START, 16'h3);
  wait_model_active();
  wait_ns(100.0);
  check_status((1 << STATUS_OUTPUT_MISSING) | 3, "trig_pulse and trig_segment in a pending pulse");
  clear_flags(1 << STATUS_TRIGGER_ERROR);
  wait_ns(100.0);
  reg_check(table_address(1, 3));
  reg_check(record_address(4, 3));
  reg_write(table_address(1, 3), 32'h0BAD_0BAD);
  reg_write(record_address(4, 3), 32'h0BAD_0BAD);
  reg_write(REG_CAVITY + 32 * 2, 32'h0123_0456);
  reg_write(REG_FILL_LAST, 16'h1AB);
  reg_write(REG_HORIZON + 4, 32'h7FFF_7FFF);
  reg_write(REG_CLIP_LIMIT, 16'h0010);
  reg_write(REG_CAVITY + 32 * 5 + 16'h18, 32'h1234_5678);
  reg_check(REG_CAVITY + 32 * 2);
  reg_check(REG_FILL_LAST);
  reg_check(REG_HORIZON + 4);
  reg_check(REG_CLIP_LIMIT);
  reg_check(REG_CONTROL);
  reg_write(REG_IRQ_ENABLE, (1 << STATUS_TRIGGER_ERROR) | (1 << STATUS_PULSE_DONE));
  reg_check(REG_IRQ_ENABLE);
  read_status(status);
  check(status[STATUS_PULSE_ACTIVE], "STATUS.pulse_active not set in a pulse");
  check(!status[STATUS_TRIGGER_ERROR], "TRIGGER_ERROR set before a wrong trigger");
  trigger_now(TRIGGER_PULSE);
  wait_ns(100.0);
  check_status((1 << STATUS_OUTPUT_MISSING) | 3, "trig_pulse in a pulse");
  check_irq("trig_pulse in a pulse");
  clear_flags(1 << STATUS_TRIGGER_ERROR);
  check_irq("TRIGGER_ERROR cleared");
  reg_write(REG_CONTROL, 32'h7);
  wait_ns(100.0);
  check_status((1 << STATUS_OUTPUT_MISSING) | 3, "start_update in a pulse");
  clear_flags(1 << STATUS_TRIGGER_ERROR);
  set_control(0, 1);
  trigger_now(TRIGGER_PULSE);
  wait_ns(100.0);
  check_status((1 << STATUS_OUTPUT_MISSING) | 3, "trig_pulse in a pulse with run_enable low");
  check(model.trigger_ignored && !model.trigger_error, "bench: trig_pulse in a pulse with run_enable low not modelled");
  clear_flags(1 << STATUS_TRIGGER_IGNORED);
  set_control(1, 1);
  take_snapshot(5, disturbance_i, disturbance_q, found);
  wait_model_point(0, 12, 1);
  segment_switch();
  wait_model_point(1, 18, 1);
  read_status(status);
  check(status[STATUS_FLATTOP], "STATUS.flattop not set in the flattop");
  check(!status[STATUS_TRIGGER_ERROR], "segment switch in the fill flagged as a trigger error");
  trigger_now(TRIGGER_SEGMENT);
  wait_ns(100.0);
  check_status((1 << STATUS_OUTPUT_MISSING) | 3, "trig_segment in the flattop");
  clear_flags(1 << STATUS_TRIGGER_ERROR);
  wait_pulse_end();
  check_played();

  // Refusals in the update that follows
  reg_check(table_address(0, 2));
  reg_write(table_address(0, 2), 32'h0BAD_0BAD);
  reg_write(REG_FLATTOP_LAST, 16'h3);
  reg_check(REG_FLATTOP_LAST);
  trigger_now(TRIGGER_PULSE);
  wait_ns(100.0);
  reg_write(REG_CONTROL, 32'h7);
  trigger_now(TRIGGER_SEGMENT);
  wait_ns(100.0);
  read_status(status);
  check(status[STATUS_UPDATE_BUSY], "STATUS.update_busy not set in the update");
  check(status[STATUS_TRIGGER_ERROR], "triggers in an update not flagged");
  check(!status[STATUS_PULSE_ACTIVE], "trig_pulse in an update started a pulse");
  wait_update_done();
  check_status(1 << STATUS_OUTPUT_MISSING, "after the update");
  compare_tables(0, 31, 1, "tables after the update");
  compare_records(0, 31, 1, "records of the pulse");

  // Triggers while idle
  clear_flags(32'h7F00);
  trigger_now(TRIGGER_SEGMENT);
  wait_ns(100.0);
  check_status(1 << STATUS_OUTPUT_MISSING, "trig_segment while idle");
  clear_flags(32'h7F00);
  set_control(0, 0);
  trigger_now(TRIGGER_PULSE);
  wait_slots(4);
  check_status(1 << STATUS_OUTPUT_MISSING, "trig_pulse with run_enable low");
  set_control(1, 0);
  trigger_setup_check();
  update_meets_trigger();

  // Update by command, and a snapshot while idle
  reg_write(REG_CONTROL, 32'h5);
  wait_update_done();
  compare_tables(0, 31, 3, "tables after a commanded update");
  take_snapshot(2, disturbance_i, disturbance_q, found);
  check(found && disturbance_i == 0 && disturbance_q == 0, "idle snapshot shows a disturbance");

  // Each interrupt enable alone
  trigger_now(TRIGGER_SEGMENT);
  custom_frame(8, 1, 0);
  custom_frame(3, 1, 0);
  custom_frame(8, 1, 0);
  wait_custom_done();
  wait_slots(4);
  set_control(0, 0);
  trigger_now(TRIGGER_PULSE);
  read_status(status);
  model.output_missing = status[STATUS_OUTPUT_MISSING];
  for (int bit_number = 8; bit_number <= 14; bit_number++) begin
    reg_write(REG_IRQ_ENABLE, 1 << bit_number);
    check_irq($sformatf("enable of STATUS bit %0d", bit_number));
  end
  clear_flags(32'h7F00);
  reg_write(REG_IRQ_ENABLE, 32'h7F00);
  check_irq("all enables, no flag");
  reg_write(REG_IRQ_ENABLE, 0);


  // An access after an odd number of accesses, then a core reset
  odd_access_core_reset();
  reg_check(REG_ID);

  // An update with no played point after the reset
  reg_check(REG_PLAYED_FILL);
  reg_write(REG_CONTROL, 32'h5);
  wait_update_done();
  check(model.played_total == 0, "bench: update after the core reset has played points in the model");
  check(update_cycles_last == expected_update_cycles(model.played_total),
        $sformatf("UPDATE_CYCLES %0d after an update with %0d played points, expected %0d", update_cycles_last,
                  model.played_total, expected_update_cycles(model.played_total)));
  compare_tables(0, 31, 1, "tables after an update with nothing played");

  status_at_ends();
endtask

// =============================================================================
// Hold counts 1 and 64, point 511, saturation and clipping
// =============================================================================

task automatic load_extreme_tables(int first_point, int last_point);
  for (int c = 0; c < CAVITIES; c++)
    for (int p = first_point; p <= last_point; p++)
      load_table_value(c, p, ((c + p) % 2) ? 32767 : -32768, ((c + p) % 3 == 0) ? -32768 : 32767 - p);
endtask

task automatic test_limits();
  bench_start();

  // Hold 64 in the fill, hold 1 in the flattop, up to point 511
  set_control(1, 1);
  write_sequencer(64, 1, 16'h4000, 1, 509, 511);
  reg_write(REG_CLIP_LIMIT, 16'h7FFF);
  // Every delay 1..8 once, and the largest shifts and Q-filter gain on cavity 7
  for (int c = 0; c < CAVITIES; c++)
    write_cavity(c, 300 - 40 * c, -60 + 9 * c, 1200 + 20 * c, 55 - 7 * c, 6, 12, 1 + c,
                 600 + 50 * c, 200 - 15 * c, 30 + 3 * c, 1800 + 120 * c, -400 + 60 * c);
  write_cavity(7, 2047, -2048, -2048, 2047, 15, 15, 8, 4095, 100, 20, 4000, -4000);
  write_horizon(16384);
  load_tables(0, 1);
  load_tables(509, 511);
  clear_flags(32'h7F00);
  start_pulse();
  wait_pulse_end();
  check_played();
  wait_update_done();
  compare_records(0, 1, 1, "records with hold 64");
  compare_records(509, 511, 1, "records at points 509 to 511");
  compare_tables(0, 1, 1, "tables with hold 64");
  compare_tables(509, 511, 1, "tables at points 509 to 511");

  // Segment switch in frame 10 of a 64-frame point
  start_pulse();
  wait_model_point(0, 1, 10);
  segment_switch();
  wait_pulse_end();
  check_played();
  wait_update_done();
  compare_records(0, 1, 1, "records of a point cut short");
  compare_tables(0, 1, 1, "tables after a point cut short");

  // Saturating tables and gains
  load_extreme_tables(0, 1);
  load_extreme_tables(509, 511);
  for (int s = 0; s < 2; s++)
    for (int k = 0; k < 8; k++)
      reg_write(REG_HORIZON + 32 * s + 4 * k, (k % 2) ? 32'h7FFF_8000 : 32'h8000_7FFF);
  start_pulse();
  wait_pulse_end();
  wait_update_done();
  compare_records(0, 1, 1, "records with saturating tables");
  compare_records(509, 511, 1, "records with saturating tables at the end");
  compare_tables(0, 1, 1, "saturated tables");
  compare_tables(509, 511, 1, "saturated tables at the end");

  // Full-scale probe, largest gains and a small clip limit
  probe_mode = PROBE_FULL_SCALE;
  set_control(1, 1);
  write_sequencer(1, 3, 16'hFFFF, 2, 4, 7);
  reg_write(REG_CLIP_LIMIT, 16'd1000);
  for (int c = 0; c < CAVITIES; c++)
    write_cavity(c, (c % 2) ? 2047 : -2048, (c % 3) ? -2048 : 2047, (c % 2) ? -2048 : 2047, 2047, c % 2, 0,
                 1 + c, 4095, (c % 2) ? 2047 : -2048, (c % 2) ? -2048 : 2047,
                 (c % 2) ? 32767 : -32768, (c % 2) ? -32768 : 32767);
  load_extreme_tables(0, 7);
  clear_flags(32'h7F00);
  start_pulse();
  wait_pulse_end();
  wait_update_done();
  compare_records(0, 7, 1, "records at full scale");
  compare_tables(0, 7, 1, "tables at full scale");

  // Full-scale drive
  reg_write(REG_CLIP_LIMIT, 16'h7FFF);
  start_pulse();
  wait_pulse_end();
  wait_update_done();
  compare_records(0, 7, 1, "records at full-scale drive");
  probe_mode = PROBE_PATTERN;

  // Single-point fill and flattop
  write_sequencer(3, 0, 16'h8000, 2, 5, 5);
  start_pulse();
  wait_pulse_end();
  check_played();
  wait_update_done();
  compare_records(0, 0, 1, "record of a single-point fill");
  compare_records(5, 5, 1, "record of a single-point flattop");
  compare_tables(0, 7, 1, "tables after single-point segments");
  wait_slots(8);
  check_lanes_locked("limits end");
endtask

// =============================================================================
// Clock phase offsets
// =============================================================================

task automatic test_phases();
  int status;
  int adc_steps[6] = '{0, 1700, 3500, 5300, 7100, 8900};
  int dac_steps[6] = '{0, 900, 0, 2600, 1300, 4100};
  int core_steps[6] = '{0, 2100, 4300, 0, 6200, 1500};
  delay_offset = 3;
  bench_start();
  configure_pattern(2, 3, 6, 4, 7, 0);
  load_tables(0, 7);
  for (int i = 0; i < 6; i++) begin
    real earlier_max;
    rephase(adc_steps[i], dac_steps[i], core_steps[i]);
    clear_flags(32'h7F00);
    earlier_max = latency_max_ns;
    latency_max_ns = 0.0;
    start_pulse();
    wait_model_point(0, 1, 1);
    wait_lanes_locked($sformatf("phase step %0d", i));
    wait_ns(300.0);
    clear_flags(1 << STATUS_OUTPUT_MISSING);
    wait_pulse_end();
    read_status(status);
    check(!status[STATUS_OUTPUT_MISSING],
          $sformatf("phase step %0d: a DAC slot missed its word in a steady stream", i));
    compare_records(0, 7, 1, $sformatf("records at phase step %0d", i));
    check_lanes_locked($sformatf("phase step %0d", i));
    note($sformatf("phase step %0d (ADC %0d ps, DAC %0d ps, core %0d ps later): latency up to %0.1f ns",
                   i, adc_steps[i], dac_steps[i], core_steps[i], latency_max_ns));
    if (earlier_max > latency_max_ns) latency_max_ns = earlier_max;
  end
endtask

// =============================================================================
// Closed loop with a delayed cavity
// =============================================================================

task automatic loop_pulse(string what, int check_cavity, longint tolerance, bit expect_large);
  int first_slot, last_slot;
  longint largest;
  longint disturbance_i, disturbance_q;
  bit found;
  clear_flags(32'h7F00);
  start_pulse();
  first_slot = slot_number;
  wait_model_point(0, 4, 2);
  take_snapshot(check_cavity, disturbance_i, disturbance_q, found);
  if (found && !expect_large)
    check((disturbance_i >>> 12) <= tolerance && (disturbance_i >>> 12) >= -tolerance &&
          (disturbance_q >>> 12) <= tolerance && (disturbance_q >>> 12) >= -tolerance,
          $sformatf("%s: snapshot disturbance (%0d, %0d) beyond %0d", what, disturbance_i >>> 12,
                    disturbance_q >>> 12, tolerance));
  wait_pulse_end();
  last_slot = slot_number;
  for (int c = 0; c < CAVITIES; c++) begin
    largest = largest_disturbance(c, first_slot, last_slot);
    if (c == check_cavity) note($sformatf("%s: cavity %0d largest |d| %0d", what, c, largest));
    if (expect_large && c == check_cavity)
      check(largest >= tolerance, $sformatf("%s: cavity %0d largest |d| %0d, expected over %0d",
                                            what, c, largest, tolerance));
    else if (!expect_large || c != check_cavity)
      check(largest <= tolerance, $sformatf("%s: cavity %0d largest |d| %0d over %0d", what, c, largest,
                                            tolerance));
  end
  compare_records(0, 19, 1, what);
endtask

task automatic test_loop();
  bench_start();

  // Broad cavity, loop delay of four frames, pure feedforward with a step at point 4
  probe_mode = PROBE_CAVITY;
  cavity_feed = 1;
  for (int c = 0; c < CAVITIES; c++) begin
    cavity.set_broad(c, 16.0, 4.0, 4);
    cavity.dither[c] = 0;
    cavity.closed[c] = 1;
  end
  set_control(1, 0);
  write_sequencer(4, 15, 16'h0000, 4, 16, 19);
  reg_write(REG_CLIP_LIMIT, 16'h7FFF);
  for (int c = 0; c < CAVITIES; c++) begin
    write_cavity(c, 1024, 0, 1024, 0, 8, 12, 4, 2048, 0, 0, 0, 0);
    for (int p = 0; p < 20; p++) load_table_value(c, p, p < 4 ? 0 : 4000 - 200 * c, p < 4 ? 0 : -1000 + 100 * c);
  end
  loop_pulse("feedforward step, matched delay", 4, 4, 0);

  // Cavity 4 programmed two frames short
  write_cavity(4, 1024, 0, 1024, 0, 8, 12, 2, 2048, 0, 0, 0, 0);
  loop_pulse("feedforward step, delay two frames short", 4, 1000, 1);
  write_cavity(4, 1024, 0, 1024, 0, 8, 12, 4, 2048, 0, 0, 0, 0);

  // Loop delay of six frames, the largest D, then cavity 6 two frames short of it
  for (int c = 0; c < CAVITIES; c++) begin
    cavity.set_broad(c, 16.0, 4.0, 6);
    write_cavity(c, 1024, 0, 1024, 0, 8, 12, 6, 2048, 0, 0, 0, 0);
  end
  loop_pulse("feedforward step, loop delay of six frames, D = 6", 6, 4, 0);
  write_cavity(6, 1024, 0, 1024, 0, 8, 12, 4, 2048, 0, 0, 0, 0);
  loop_pulse("feedforward step, loop delay of six frames, D = 4", 6, 1000, 1);

  // Narrow cavity of 217 Hz half-bandwidth at 11.79 MS/s, detuned by 40 Hz
  for (int c = 0; c < CAVITIES; c++) begin
    real a_re, a_im, b, one_re, one_im, k1_real, k2_re, k2_im;
    real u0_i, u0_q, den, y_re, y_im;
    int k1, k2_i, k2_q;
    cavity.set_narrow(c, 217.0, 40.0, 11.79e6, 32.0, 4);
    a_re = cavity.pole_re[c];
    a_im = cavity.pole_im[c];
    b = cavity.gain_re[c];
    one_re = 1.0 - a_re;
    one_im = -a_im;
    k1_real = 4.0 / b;
    k2_re = 32768.0 * one_re / b;
    k2_im = 32768.0 * one_im / b;
    k1 = int'(k1_real + 0.5);
    k2_i = int'(k2_re + (k2_re >= 0 ? 0.5 : -0.5));
    k2_q = int'(k2_im + (k2_im >= 0 ? 0.5 : -0.5));
    write_cavity(c, k1, 0, k2_i, k2_q, 2, 15, 4, 64, 0, 0, 0, 0);
    u0_i = 1500.0 + 100.0 * c;
    u0_q = -500.0;
    // Steady state y = b u0 / (1 - a)
    den = one_re * one_re + one_im * one_im;
    y_re = b * (u0_i * one_re + u0_q * one_im) / den;
    y_im = b * (u0_q * one_re - u0_i * one_im) / den;
    cavity.preset(c, y_re, y_im);
    for (int p = 0; p < 20; p++)
      load_table_value(c, p, int'(u0_i) + (p < 4 ? 0 : 1500), int'(u0_q) + (p < 4 ? 0 : 300));
  end
  // The inverse model multiplies a 1 LSB probe step by about 270, and the Q-filter gain of 1/64
  // averages it, so 48 LSB (3% of the 1500 LSB step) is allowed for the estimate.
  loop_pulse("narrow cavity, feedforward step", 2, 48, 0);

  check(cavity.causality_misses == 0,
        $sformatf("cavity model needed %0d drive samples before the DAC showed them", cavity.causality_misses));
  check_lanes_locked("loop end");
endtask

// =============================================================================
// Test modes
// =============================================================================

task automatic forget_memories();
  for (int c = 0; c < CAVITIES; c++)
    for (int p = 0; p < POINTS; p++) begin
      model.table_known[c][p] = 0;
      model.record_known[c][p] = 0;
    end
endtask

task automatic test_scan();
  int attempts;
  delay_offset = 5;
  bench_start();
  configure_pattern(8, 5, 2, 8, 15, 0);
  load_tables(0, 15);

  // scan_en has no effect while test_mode is low
  clear_flags(32'h7F00);
  @(negedge scan_clk);
  scan_en = 1;
  start_pulse();
  wait_pulse_end();
  scan_en = 0;
  wait_lanes_locked("pulse with scan_en high in function mode");
  compare_records(0, 15, 1, "records of a pulse with scan_en high in function mode");
  check_status(1 << STATUS_OUTPUT_MISSING, "pulse with scan_en high in function mode");

  for (int domain = 0; domain < 4; domain++) begin
    logic [287:0] last_value;
    int changes, first_change, last_change, sample;
    start_pulse();
    wait_model_point(0, 2, 1);

    // Shift with scan_clk held low
    // No flop moves, so the capture starts from the functional state with or without scan chains.
    // Eight core cycles cover the two-flop scan_en synchronizer of each OCC. The clk_adc and hclk
    // flops run on scan_clk in test mode, so they stand still until the capture.
    stop_scan_clock();
    lane_checking = 0;
    port_timing_on = 0;
    adc_stream_on = 0;
    test_domain = domain[1:0];
    scan_en = 1;
    test_mode = 1;
    @(negedge clk_dac);
    last_value = dac_data;
    repeat (8) @(negedge clk_core);
    check(dac_data == last_value, $sformatf("shift in domain %0d: DAC output moved with scan_clk held low", domain));

    // Capture
    // The lanes are ramping, so every DAC clock moves the output. scan_clk runs again and clocks
    // only the clk_adc and hclk flops.
    scan_en = 0;
    start_scan_clock();
    @(negedge clk_dac);
    last_value = dac_data;
    changes = 0;
    first_change = -1;
    last_change = -1;
    for (sample = 1; sample <= 30; sample++) begin
      @(negedge clk_dac);
      if (dac_data != last_value) begin
        changes++;
        if (first_change < 0) first_change = sample;
        last_change = sample;
      end
      last_value = dac_data;
    end
    if (domain == 1)
      check(changes == 2 && last_change == first_change + 1,
            $sformatf("capture in the clk_dac domain: output changed %0d times (DAC cycles %0d to %0d), expected two in a row",
                      changes, first_change, last_change));
    else
      check(changes == 0, $sformatf("capture in domain %0d: DAC output changed %0d times", domain, changes));

    // End of capture, with the scan clock held low again
    stop_scan_clock();
    scan_en = 1;
    repeat (4) @(negedge clk_core);
    scan_en = 0;
    test_mode = 0;
    test_domain = 2'd0;
    start_scan_clock();

    // Back to function
    reset_all(120.0);
    port_timing_on = 1;
    lanes_init();
    lane_checking = 1;
    forget_memories();
    adc_stream_on = 1;
    wait_host_ready(attempts);
    configure_pattern(8, 5, 2, 8, 15, 0);
    load_tables(0, 15);
  end

  clear_flags(32'h7F00);
  start_pulse();
  wait_pulse_end();
  wait_lanes_locked("after the test modes");
  compare_records(0, 15, 1, "records after the test modes");
  check_status(1 << STATUS_OUTPUT_MISSING, "after the test modes");
endtask

// =============================================================================
// Table reads between pulses
// =============================================================================

// A short pulse whose flattop ends at point 511, so that the point after its
// last one is point 0 again, the first point of the next pulse
task automatic wrap_pulse(string what, bit read_records = 1);
  clear_flags(32'h7F00);
  start_pulse();
  wait_pulse_end();
  check_lanes_locked(what);
  if (read_records) begin
    compare_records(0, 3, 1, {"records of ", what});
    compare_records(509, 511, 1, {"records of ", what});
  end
endtask

// Every table access between two pulses, then the next pulse's first point,
// which the lanes compare with the model
task automatic test_tables();
  int attempts;
  delay_offset = 3;
  bench_start();
  configure_pattern(2, 3, 2, 509, 511, 0);
  load_tables(0, 15);
  load_tables(509, 511);
  wrap_pulse("the first pulse");
  wait_lanes_locked("the first pulse");

  // Host read of another word of a table, in two tables
  reg_check(table_address(0, 5));
  reg_check(table_address(5, 9));
  wrap_pulse("the pulse after host reads of other points");

  // Host read of the first point itself
  reg_check(table_address(2, 0));
  wrap_pulse("the pulse after a host read of point 0");

  // Host write of the first point, in one half and then in both halves of a word
  load_table_value(4, 0, 1234, -2345);
  wrap_pulse("the pulse after a host write of point 0, one half");
  load_table_value(0, 0, -777, 888);
  load_table_value(1, 0, 999, -111);
  wrap_pulse("the pulse after a host write of point 0, both halves");

  // Host write of another point of the same tables
  load_table_value(6, 7, 4321, 1111);
  load_table_value(3, 12, -4321, -1111);
  wrap_pulse("the pulse after host writes of other points");

  // Update started by the host, which reads and writes every table. No host
  // memory access may come between the pulses, so the records and tables are
  // compared after the second one.
  wrap_pulse("the pulse before an update", 0);
  reg_write(REG_CONTROL, 32'h5);
  wait_update_done();
  wrap_pulse("the pulse after an update");
  compare_tables(0, 3, 1, "tables after the update");
  compare_tables(509, 511, 1, "tables after the update");

  // Host read of a record only, which reaches no table
  reg_check(record_address(0, 2));
  wrap_pulse("the pulse after a record read");

  // Core reset alone after a pulse whose last read was not point 0
  configure_pattern(2, 3, 2, 8, 15, 0);
  clear_flags(32'h7F00);
  start_pulse();
  wait_pulse_end();
  check_lanes_locked("the pulse before the core reset");
  wait_ns(500.0);
  @(posedge hclk);
  #3;
  rst_core_n = 0;
  #100;
  rst_core_n = 1;
  wait_host_ready(attempts);
  configure_pattern(2, 3, 2, 8, 15, 0);
  clear_flags(32'h7F00);
  start_pulse();
  wait_pulse_end();
  wait_lanes_locked("the pulse after a core reset alone");
  compare_records(0, 15, 1, "records of the pulse after a core reset alone");
  check_status(1 << STATUS_OUTPUT_MISSING, "after a core reset between two pulses");
endtask

// =============================================================================
// Dispatch
// =============================================================================

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "resets":   test_resets();
    "frames":   test_frames();
    "host":     test_host();
    "limits":   test_limits();
    "phases":   test_phases();
    "loop":     test_loop();
    "scan":     test_scan();
    "tables":   test_tables();
    "reset_edges": test_reset_edges();
    default:    fail($sformatf("unknown test %s", test_name));
  endcase
  wait_ns(500.0);
endtask
