// -----------------------------------------------------------------------------
// field_regulator_tb_resets.svh
// Reset edges against host requests, lanes and observer
// -----------------------------------------------------------------------------

// =============================================================================
// Resets against a host request crossing into clk_core
// =============================================================================

localparam int RESET_HOST = 0;
localparam int RESET_CORE = 1;

// Reset offsets from the address phase: fine steps over the request's crossing,
// then coarse ones up to the end of the transfer
localparam real SWEEP_FINE_END_NS    = 100.0;
localparam real SWEEP_FINE_STEP_NS   = 1.9;
localparam real SWEEP_COARSE_STEP_NS = 11.3;
localparam real SWEEP_LIMIT_NS       = 700.0;

// A read answer taken just before a core reset can still end with OKAY while
// the reset crosses into hclk (two hclk cycles) and the slave holds the answer
localparam real CORE_RESET_ANSWER_NS = 60.0;

function automatic real next_offset(real offset_ns);
  return offset_ns < SWEEP_FINE_END_NS ? offset_ns + SWEEP_FINE_STEP_NS : offset_ns + SWEEP_COARSE_STEP_NS;
endfunction

// Value written by a sweep step, not 0 and not the old value
function automatic int sweep_value(int address, int step, int old_value);
  int value;
  if (address == REG_IRQ_ENABLE) value = (((step * 37) % 127) + 1) << 8;
  else value = {16'(16'h1357 + 97 * step), 16'(16'hC0DE - 53 * step)};
  if (value == old_value) value = address == REG_IRQ_ENABLE ? value ^ 32'h4100 : ~value;
  return value;
endfunction

function automatic int model_value(int address);
  bit known;
  return model.host_read(address, known);
endfunction

// Start a transfer at a fixed phase of clk_core against hclk, assert the reset
// offset_ns after the hclk edge that takes its address phase and hold it over
// three hclk edges. hresetn is released 1 ns after the third edge, so it stays
// low for the three cycles that the slave needs. The core reset waits for the
// end of the transfer and one edge more. The caller starts its next transfer
// in the same time step, in the first cycle after the release.
task automatic reset_in_transfer(int reset_kind, bit write, int address, int data, real phase_ns, real offset_ns,
                                 output bit completed, output bit error, output int rdata,
                                 output realtime fall_at, output realtime end_at, output realtime release_at);
  int  read_data;
  bit  done, refused;
  int  guard;
  guard = 0;
  do begin
    @(posedge hclk);
    if (++guard > 10) begin
      fail("bench: no hclk edge at the asked phase of clk_core");
      break;
    end
  end while ($realtime - core_rise_at < phase_ns || $realtime - core_rise_at >= phase_ns + core_period_ns / 5.0);
  #1;
  ahb_aligned_at = $realtime;
  fork
    begin
      ahb_transfer(write, address, data, 2, read_data, refused, done);
      end_at = $realtime - 1.0;
    end
    begin
      @(posedge hclk);
      #(offset_ns);
      if (reset_kind == RESET_HOST) hresetn = 0;
      else rst_core_n = 0;
      fall_at = $realtime;
      repeat (3) @(posedge hclk);
    end
  join
  if (reset_kind == RESET_CORE) @(posedge hclk);
  #1;
  if (reset_kind == RESET_HOST) hresetn = 1;
  else rst_core_n = 1;
  release_at = $realtime;
  ahb_aligned_at = $realtime;
  completed = done;
  error = refused;
  rdata = read_data;
endtask

task automatic read_word(int address, string what, output int value);
  int  rdata;
  bit  error, completed;
  ahb_transfer(0, address, 0, 2, rdata, error, completed);
  check(completed && !error, $sformatf("%s: read of 0x%04h refused", what, address));
  value = rdata;
endtask

// -----------------------------------------------------------------------------
// hresetn sweep
// -----------------------------------------------------------------------------

// Each step writes write_target and reads read_target with a reset in the
// transfer. A write cut by hresetn is either done or dropped. A cut read must
// not write. The first transfer after the release is a write to first_target
// or a read of the decoy, which is also the request before each swept one.
task automatic host_reset_sweep(string what, int write_target, int read_target, int decoy, int first_target,
                                real phase_ns);
  int      step, taken, dropped, reads_cut;
  real     offset;
  bit      completed, error, write_done, read_done;
  int      rdata, value, old_value, new_value, first_value;
  realtime fall_at, end_at, release_at;
  step = 0;
  taken = 0;
  dropped = 0;
  reads_cut = 0;
  offset = 0.5;
  write_done = 0;
  read_done = 0;
  while (offset < SWEEP_LIMIT_NS && !(write_done && read_done)) begin
    // Swept write
    old_value = model_value(write_target);
    new_value = sweep_value(write_target, step, old_value);
    reg_check(decoy);
    reset_in_transfer(RESET_HOST, 1, write_target, new_value, phase_ns, offset, completed, error, rdata,
                      fall_at, end_at, release_at);
    if (first_target == REG_CONTROL) first_value = int'(model.run_enable) | ((step % 8) << 4);
    else first_value = sweep_value(first_target, step + 500, model_value(first_target));
    reg_write(first_target, first_value);
    read_word(write_target, what, value);
    if (completed) begin
      check(!error && value == new_value,
            $sformatf("%s: write 0x%08h to 0x%04h completed with %s before hresetn, reads 0x%08h", what, new_value,
                      write_target, error ? "ERROR" : "OKAY", value));
    end else begin
      check(value == old_value || value == new_value,
            $sformatf("%s: write 0x%08h to 0x%04h cut by hresetn %0.1f ns after its address phase, reads 0x%08h (was 0x%08h)",
                      what, new_value, write_target, offset, value, old_value));
      if (value == new_value) taken++;
      else dropped++;
    end
    if (value == new_value) model.host_write(write_target, new_value);
    reg_check(decoy);
    reg_check(first_target);
    write_done = completed && end_at < fall_at;

    // Swept read, with write data on the bus that a read must never store
    old_value = model_value(read_target);
    reg_check(first_target);
    reset_in_transfer(RESET_HOST, 0, read_target, ~old_value, phase_ns, offset, completed, error, rdata,
                      fall_at, end_at, release_at);
    reg_check(decoy);
    if (completed)
      check(!error && rdata == old_value,
            $sformatf("%s: read of 0x%04h before hresetn gave %s 0x%08h, expected OKAY 0x%08h", what, read_target,
                      error ? "ERROR" : "OKAY", rdata, old_value));
    else reads_cut++;
    reg_check(read_target);
    read_done = completed && end_at < fall_at;

    offset = next_offset(offset);
    step++;
  end
  check(taken > 0 && dropped > 0,
        $sformatf("%s: cut writes %0d done and %0d dropped, so the steps miss the edge that issues the request",
                  what, taken, dropped));
  check(write_done && read_done, $sformatf("%s: transfers still open %0.0f ns after the address phase", what, offset));
  note($sformatf("%s: %0d steps to %0.1f ns, cut writes %0d done and %0d dropped, %0d reads cut", what, step,
                 offset, taken, dropped, reads_cut));
endtask

// -----------------------------------------------------------------------------
// rst_core_n sweep
// -----------------------------------------------------------------------------

// The core resets while a table write or a register read crosses. The table
// keeps its contents, so the write is either done or not, and never lands on
// another word. A read either gets ERROR or OKAY with the value it read. The
// first transfer after the release gets ERROR and does nothing, and transfers
// get OKAY again within 16 hclk cycles.
task automatic core_reset_sweep(string what, int write_target, int decoy, int first_target, int read_target,
                                real phase_ns);
  int      step, taken, dropped, late_answers;
  real     offset, answer_ns, latest_answer_ns;
  bit      completed, error, write_done, read_done;
  int      rdata, value, old_value, new_value, first_value;
  realtime fall_at, end_at, release_at;
  step = 0;
  taken = 0;
  dropped = 0;
  late_answers = 0;
  latest_answer_ns = 0.0;
  offset = 0.5;
  write_done = 0;
  read_done = 0;
  while (offset < SWEEP_LIMIT_NS && !(write_done && read_done)) begin
    // Swept table write
    old_value = model_value(write_target);
    new_value = sweep_value(write_target, step, old_value);
    reg_check(decoy);
    reset_in_transfer(RESET_CORE, 1, write_target, new_value, phase_ns, offset, completed, error, rdata,
                      fall_at, end_at, release_at);
    first_value = sweep_value(first_target, step + 500, model_value(first_target));
    expect_response(1, first_target, first_value, 2, 1, $sformatf("%s: write in the first cycle after rst_core_n", what));
    core_reset_recovery(what, release_at);
    read_word(write_target, what, value);
    check(completed, $sformatf("%s: write 0x%04h in a core reset not completed", what, write_target));
    check(value == old_value || value == new_value,
          $sformatf("%s: write 0x%08h to 0x%04h with rst_core_n %0.1f ns after its address phase, reads 0x%08h (was 0x%08h)",
                    what, new_value, write_target, offset, value, old_value));
    if (completed && !error) begin
      check(value == new_value, $sformatf("%s: write 0x%04h answered OKAY but not done", what, write_target));
      check(end_at < fall_at + CORE_RESET_ANSWER_NS,
            $sformatf("%s: write 0x%04h answered OKAY %0.1f ns after rst_core_n fell", what, write_target,
                      end_at - fall_at));
    end else begin
      if (value == new_value) taken++;
      else dropped++;
    end
    if (value == new_value) model.host_write(write_target, new_value);
    reg_check(decoy);
    reg_check(first_target);
    write_done = completed && !error && end_at < fall_at;

    // Swept register read
    new_value = sweep_value(write_target, step + 900, 0) & 32'h1FF;
    if (new_value == 0) new_value = 32'h1A5;
    reg_write(read_target, new_value);
    reset_in_transfer(RESET_CORE, 0, read_target, ~new_value, phase_ns, offset, completed, error, rdata,
                      fall_at, end_at, release_at);
    expect_response(0, REG_ID, 0, 2, 1, $sformatf("%s: read in the first cycle after rst_core_n", what));
    core_reset_recovery(what, release_at);
    check(completed, $sformatf("%s: read of 0x%04h in a core reset not completed", what, read_target));
    if (completed && !error) begin
      answer_ns = end_at - fall_at;
      check(rdata == new_value,
            $sformatf("%s: read of 0x%04h with rst_core_n %0.1f ns after its address phase gave OKAY 0x%08h, expected 0x%08h",
                      what, read_target, offset, rdata, new_value));
      if (answer_ns > 0.0) begin
        late_answers++;
        if (answer_ns > latest_answer_ns) latest_answer_ns = answer_ns;
      end
      check(answer_ns < CORE_RESET_ANSWER_NS,
            $sformatf("%s: read of 0x%04h answered OKAY %0.1f ns after rst_core_n fell", what, read_target, answer_ns));
    end
    reg_check(read_target);
    read_done = completed && !error && end_at < fall_at;

    offset = next_offset(offset);
    step++;
  end
  check(taken > 0 && dropped > 0,
        $sformatf("%s: writes refused by the reset %0d done and %0d not, so the steps miss the edge that issues the request",
                  what, taken, dropped));
  check(write_done && read_done, $sformatf("%s: transfers still open %0.0f ns after the address phase", what, offset));
  note($sformatf("%s: %0d steps to %0.1f ns, refused writes %0d done and %0d not, %0d reads answered OKAY after the fall (up to %0.1f ns)",
                 what, step, offset, taken, dropped, late_answers, latest_answer_ns));
endtask

// First served transfer after a core reset, 16 hclk cycles after the release
task automatic core_reset_recovery(string what, realtime release_at);
  int  rdata;
  bit  error, completed;
  realtime ready_at;
  ready_at = release_at + 16.0 * HCLK_PERIOD_PS / 1000.0;
  if ($realtime < ready_at) wait_ns(ready_at - $realtime);
  ahb_transfer(0, REG_ID, 0, 2, rdata, error, completed);
  check(completed && !error && rdata == 32'h4652_0108,
        $sformatf("%s: ID read 16 hclk cycles after rst_core_n rose gave %s 0x%08h", what,
                  !completed ? "no completion" : error ? "ERROR" : "OKAY", rdata));
endtask

task automatic bridge_resets();
  // hresetn in a long pulse, register write and read
  configure_pattern(64, 15, 64, 0, 15, 0);
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(0, 0, 8);
  clear_flags(1 << STATUS_OUTPUT_MISSING);
  reg_write(REG_IRQ_ENABLE, 32'h2A00);
  host_reset_sweep("hresetn in a pulse", REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_FILL_LAST, REG_CONTROL, 0.0);
  reg_write(REG_IRQ_ENABLE, 0);
  check_status(1 << STATUS_OUTPUT_MISSING, "after the hresetn sweep in a pulse");
  wait_pulse_end();
  wait_lanes_locked("after the hresetn sweep in a pulse");
  compare_records(0, 15, 1, "records of the pulse with the hresetn sweep");
  check_played();
  output_missing_clear("after a pulse with hresetn alone");
  for (int a = REG_CONTROL; a <= REG_CLIP_LIMIT; a += 4)
    if (a != REG_STATUS) reg_check(a);

  // hresetn while idle, table write and read
  for (int c = 0; c < CAVITIES; c += 3) load_table_value(c, 100, 16'h0A0A + c, 16'h5050 - c);
  load_table_value(3, 101, 16'h0B0B, 16'h6060);
  host_reset_sweep("hresetn in a table access", table_address(3, 100), table_address(6, 100),
                   table_address(0, 100), table_address(3, 101), 3.3);
  compare_tables(98, 103, 1, "tables around the hresetn sweep");
  compare_tables(0, 1, 1, "tables at the lowest words after the hresetn sweep");

  // rst_core_n while idle, table write and register read
  load_table_value(4, 200, 16'h0C0C, 16'h7070);
  load_table_value(5, 200, 16'h0D0D, 16'h7171);
  load_table_value(5, 201, 16'h0E0E, 16'h7272);
  core_reset_sweep("rst_core_n in a table access", table_address(5, 200), table_address(4, 200),
                   table_address(5, 201), REG_FILL_LAST, 1.7);
  compare_tables(198, 203, 1, "tables around the rst_core_n sweep");
  compare_tables(0, 1, 1, "tables at the lowest words after the rst_core_n sweep");
  check_status(1 << STATUS_OUTPUT_MISSING | 1 << STATUS_FRAME_ERROR, "after the rst_core_n sweep");
endtask

// =============================================================================
// DAC reset in the return to zero and at rest
// =============================================================================

// Wait until a lane has taken its first zero sample after a pulse and is a
// given number of DAC cycles into the ramp that follows
task automatic wait_lane_ramp(int lane, int phase, string what);
  int guard;
  lane_track track;
  guard = 0;
  forever begin
    @(posedge clk_dac);
    #0.1;
    track = lane_lock[lane];
    if (lane_state[lane] == LANE_LOCKED && track.x_i == 0 && track.x_q == 0 &&
        (track.x_prev_i != 0 || track.x_prev_q != 0) && track.phase == phase)
      break;
    if (++guard > 4000) begin
      fail($sformatf("bench: %s: lane %0d never reached phase %0d of its return to zero", what, lane, phase));
      break;
    end
  end
endtask

task automatic dac_reset_in_ramp(int lane, int phase, real hold_ns);
  string what;
  what = $sformatf("rst_dac_n of %0.1f ns with lane %0d %0d cycles into its return to zero", hold_ns, lane, phase);
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(0, 1, 1);
  clear_flags(1 << STATUS_OUTPUT_MISSING);
  while (model.active || model.pending) @(negedge clk_adc);
  wait_lane_ramp(lane, phase, what);
  check(dac_data[36 * lane +: 36] != '0, $sformatf("bench: %s: lane already at zero", what));
  #1.3;
  rst_dac_n = 0;
  if (hold_ns < DAC_PERIOD_NS) begin
    #(hold_ns);
  end else begin
    check_dac_zero(hold_ns, what);
    #2.1;
  end
  rst_dac_n = 1;
  #0.05;
  check(dac_data == '0, $sformatf("%s: dac_data not zero at once after the release", what));
  @(posedge clk_dac);
  #0.5;
  check(dac_data == '0, $sformatf("%s: dac_data not zero in the first DAC cycle after the release", what));

  // The drive is 0 after the pulse, so the restarted lanes stay at zero
  check_dac_zero(1000.0, $sformatf("%s, after the release", what));
  for (int c = 0; c < CAVITIES; c++)
    check(lane_state[c] == LANE_WAIT_NONZERO,
          $sformatf("%s: DAC lane %0d not cleared and idle after the release (state %0d)", what, c, lane_state[c]));
  output_missing_clear($sformatf("after %s", what));
  compare_records(0, 9, 1, $sformatf("records of the pulse before %s", what));
  check_status(1 << STATUS_OUTPUT_MISSING, what);
endtask

task automatic dac_reset_at_rest();
  string what;
  what = "rst_dac_n with every lane at rest";
  clear_flags(32'h7F00);
  start_pulse();
  wait_pulse_end();
  wait_ns(2000.0);
  check_dac_zero(500.0, "lanes at rest after a pulse");
  #3.7;
  rst_dac_n = 0;
  check_dac_zero(200.0, what);

  // Next pulse starts in the reset, and the release at its first frame restarts the schedule on it
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_active();
  dac_release_check(what);
  wait_lanes_locked($sformatf("after %s", what));
  wait_pulse_end();
  check_lanes_locked($sformatf("pulse after %s", what));
  compare_records(0, 9, 1, $sformatf("records of the pulse after %s", what));
  check_status(1 << STATUS_OUTPUT_MISSING, $sformatf("after %s", what));
endtask

task automatic dac_resets();
  configure_pattern(2, 5, 2, 6, 9, 0);
  dac_reset_in_ramp(0, 3, 70.0);
  dac_reset_in_ramp(4, 9, 35.0);
  dac_reset_in_ramp(7, 12, 120.0);
  dac_reset_in_ramp(2, 6, 2.0);
  dac_reset_at_rest();

  // A pulse locks every lane after the resets in the ramps
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(0, 2, 1);
  wait_lanes_locked("pulse after the DAC resets");
  wait_pulse_end();
  check_lanes_locked("end of the pulse after the DAC resets");
  compare_records(0, 9, 1, "records of the pulse after the DAC resets");
endtask

// =============================================================================
// Core reset with the observer's operands held
// =============================================================================

localparam int HELD_IN_FRAME       = 0;
localparam int HELD_BETWEEN_FRAMES = 1;
localparam int HELD_IN_SILENCE     = 2;

// Core reset in a pulse, placed against the ADC frames, held hold_edges hclk
// edges and released 1 ns after an hclk edge. After it the lanes stay at zero,
// the flags are clear and the first update of a cavity is captured as the
// model gives it. A pulse with the full configuration then follows the model.
task automatic core_reset_held(int place, real delay_ns, int hold_edges, int snapshot_cavity, string what);
  int      attempts, status, request_slot, tag;
  longint  disturbance_i, disturbance_q;
  bit      found;

  configure_pattern(3, 5, 3, 6, 8, 0);
  clear_flags(32'h7F00);
  start_pulse();
  wait_model_point(0, 2, 2);
  if (place == HELD_BETWEEN_FRAMES) begin
    empty_requests++;
    wait_empty_slot_start();
  end else begin
    wait_frame_slot_start();
  end
  // The ADC bus stays silent from the next slot until the next pulse, so that
  // its first updates read the state that the reset left
  if (place == HELD_IN_SILENCE) adc_stream_on = 0;
  #(delay_ns);
  rst_core_n = 0;
  fork
    begin
      repeat (4) @(posedge clk_dac);
      check_dac_zero(1500.0, $sformatf("%s: from the fourth DAC cycle", what));
    end
    begin
      repeat (hold_edges) @(posedge hclk);
      #1;
      rst_core_n = 1;
      ahb_aligned_at = $realtime;
      expect_response(0, REG_STATUS, 0, 2, 1, $sformatf("%s: STATUS read in the first cycle after rst_core_n", what));
      wait_host_ready(attempts);
      check_status(1 << STATUS_OUTPUT_MISSING | 1 << STATUS_FRAME_ERROR, $sformatf("%s: after the release", what));
      if (place != HELD_IN_SILENCE) begin
        request_slot = slot_number;
        take_snapshot(snapshot_cavity, disturbance_i, disturbance_q, found);
        read_word(REG_SNAP_PROBE_I + 8, what, tag);
        check(found && tag >= request_slot,
              $sformatf("%s: snapshot of cavity %0d took the update of slot %0d, before its request in slot %0d",
                        what, snapshot_cavity, tag, request_slot));
        check(disturbance_i == 0 && disturbance_q == 0,
              $sformatf("%s: update after the reset shows a disturbance (%0d, %0d)", what, disturbance_i,
                        disturbance_q));
      end
    end
  join
  for (int c = 0; c < CAVITIES; c++)
    check(lane_state[c] == LANE_WAIT_NONZERO,
          $sformatf("%s: DAC lane %0d not cleared and idle after the reset (state %0d)", what, c, lane_state[c]));
  reg_check(REG_PLAYED_FILL);
  reg_check(REG_CONTROL);

  // Next pulse, in silence triggered before the stream resumes
  configure_pattern(3, 5, 3, 6, 8, 0);
  clear_flags(32'h7F00);
  if (place == HELD_IN_SILENCE) begin
    trigger_now(TRIGGER_PULSE);
    wait_slots(2);
    adc_stream_on = 1;
  end else begin
    start_pulse();
  end
  wait_model_point(0, 1, 2);
  wait_lanes_locked($sformatf("pulse after %s", what));
  wait_pulse_end();
  check_lanes_locked($sformatf("end of the pulse after %s", what));
  compare_records(0, 8, 1, $sformatf("records of the pulse after %s", what));
  check_played();
  check_status(1 << STATUS_OUTPUT_MISSING, $sformatf("pulse after %s", what));
  read_status(status);
  check(status[31:16] == 1, $sformatf("%s: PULSE_COUNT %0d after one pulse since the reset", what, status[31:16]));
endtask

task automatic observer_resets();
  core_reset_held(HELD_IN_FRAME, 31.7, 2, 2, "rst_core_n inside a frame");
  core_reset_held(HELD_IN_FRAME, 63.1, 1, 5, "short rst_core_n inside a frame");
  core_reset_held(HELD_BETWEEN_FRAMES, 82.3, 3, 7, "rst_core_n between frames");
  core_reset_held(HELD_IN_SILENCE, 171.9, 2, 0, "rst_core_n with the ADC bus silent");
endtask

// =============================================================================
// Run
// =============================================================================

task automatic test_reset_edges();
  delay_offset = 5;
  bench_start();
  configure_pattern(4, 5, 2, 8, 15, 0);
  load_tables(0, 15);
  bridge_resets();
  dac_resets();
  observer_resets();
endtask
