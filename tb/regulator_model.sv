// -----------------------------------------------------------------------------
// regulator_model.sv
// Bit-exact reference model of the field regulator
// -----------------------------------------------------------------------------

package regulator_model_pkg;

  localparam int CAVITIES = 8;
  localparam int POINTS   = 512;

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint mask;
    mask = (64'sd1 <<< bits) - 1;
    value = value & mask;
    if (value[bits-1]) value = value - (64'sd1 <<< bits);
    return value;
  endfunction

  function automatic longint clamp(longint value, longint limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  // Reciprocal of the record count, rounded
  function automatic longint reciprocal(int count);
    if (count <= 0) return 0;
    return (65536 + count / 2) / count;
  endfunction

  // ---------------------------------------------------------------------------
  // CIC lane (one cavity, I and Q rails)
  // ---------------------------------------------------------------------------

  class cic_lane;
    longint x_last_i, x_last_q;
    longint c1_last_i, c1_last_q;
    longint i1_i, i1_q;
    longint i2_i, i2_q;

    function new();
      clear();
    endfunction

    function void clear();
      x_last_i = 0;
      x_last_q = 0;
      c1_last_i = 0;
      c1_last_q = 0;
      i1_i = 0;
      i1_q = 0;
      i2_i = 0;
      i2_q = 0;
    endfunction

    // One DAC cycle, with take set in the cycle that carries an input sample
    function void step(bit take, longint x_i, longint x_q, output longint out_i, output longint out_q);
      longint c1_i, c1_q, c2_i, c2_q;
      c2_i = 0;
      c2_q = 0;
      if (take) begin
        c1_i = x_i - x_last_i;
        c1_q = x_q - x_last_q;
        c2_i = c1_i - c1_last_i;
        c2_q = c1_q - c1_last_q;
        x_last_i = x_i;
        x_last_q = x_q;
        c1_last_i = c1_i;
        c1_last_q = c1_q;
      end
      i1_i = i1_i + c2_i;
      i1_q = i1_q + c2_q;
      i2_i = i2_i + i1_i;
      i2_q = i2_q + i1_q;
      out_i = i2_i >>> 2;
      out_q = i2_q >>> 2;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Logged update, looked up by snapshots
  // ---------------------------------------------------------------------------

  typedef struct {
    int     frame;
    longint probe_i, probe_q;
    longint forward_i, forward_q;
    longint drive_i, drive_q;
    longint disturbance_i, disturbance_q;
    bit     active;
  } update_log_t;

  // Result of one engine update, handed to the lane stream
  typedef struct {
    int     cavity;
    bit     realign;
    longint drive_i, drive_q;
    longint disturbance_i, disturbance_q;
    bit     active;
  } word_result_t;

  // ---------------------------------------------------------------------------
  // Register file, sequencer, observer engine and update engine
  // ---------------------------------------------------------------------------

  class regulator_model;

    // Control and status
    bit  run_enable;
    bit  auto_update;
    int  snapshot_cavity;
    int  irq_enable;
    bit  pulse_done, update_done, trigger_error, input_lost, output_missing, frame_error;
    bit  trigger_ignored;
    int  pulse_count;
    bit  update_busy;
    int  update_count;

    // Sequencer configuration
    int  fill_hold, fill_last, fill_rate;
    int  flat_hold, flat_start, flat_last;
    int  clip_limit;

    // Per-cavity configuration
    int  k1_i[CAVITIES], k1_q[CAVITIES], k2_i[CAVITIES], k2_q[CAVITIES];
    int  shift1[CAVITIES], shift2[CAVITIES], delay[CAVITIES];
    int  q_gain[CAVITIES], kp[CAVITIES], ki[CAVITIES];
    int  setpoint_i[CAVITIES], setpoint_q[CAVITIES];

    // Horizon gains per segment
    int  horizon_i[2][8], horizon_q[2][8];

    // Memories, per cavity
    int  table_i[CAVITIES][POINTS], table_q[CAVITIES][POINTS];
    int  record_i[CAVITIES][POINTS], record_q[CAVITIES][POINTS];
    bit  table_known[CAVITIES][POINTS];
    bit  record_known[CAVITIES][POINTS];

    // Engine state
    longint y1_i[CAVITIES], y1_q[CAVITIES];
    longint d_i[CAVITIES], d_q[CAVITIES];
    longint integ_i[CAVITIES], integ_q[CAVITIES];
    bit     clipped[CAVITIES];
    longint hist_i[CAVITIES][7], hist_q[CAVITIES][7];

    // Sequencer state
    bit  active;
    bit  pending;
    bit  segment_pending;
    bit  flattop;
    int  point;
    int  frame_in_point;
    longint ramp;
    bit  first_pending[CAVITIES];
    longint sum_i[CAVITIES], sum_q[CAVITIES];
    int  count[CAVITIES];
    int  fill_first_played, fill_last_played;
    bit  fill_played;
    int  flat_first_played, flat_last_played;
    bit  flat_played;
    int  record_writes;

    // ADC capture state
    bit  capture_synced;
    int  capture_cavity;
    bit  realign_next;
    bit  frame_dropped;
    bit  frame_discarded;
    int  marker_distance;
    int  dropped_words;
    int  discarded_words;
    int  frame_errors;

    // Update log for snapshot lookup, keyed by frame tag and cavity
    update_log_t log_table[int];

    // Played points and multiply-accumulates of the last update, for reporting
    int  played_total;
    int  mac_total;
    int  trace_cavity = -1;

    function new();
      reset_core();
      for (int c = 0; c < CAVITIES; c++)
        for (int p = 0; p < POINTS; p++) begin
          table_known[c][p] = 0;
          record_known[c][p] = 0;
          table_i[c][p] = 0;
          table_q[c][p] = 0;
          record_i[c][p] = 0;
          record_q[c][p] = 0;
        end
      reset_adc();
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // Core reset of registers, engine and sequencer, memories keep their contents
    function void reset_core();
      run_enable = 0;
      auto_update = 0;
      snapshot_cavity = 0;
      irq_enable = 0;
      pulse_done = 0;
      update_done = 0;
      trigger_error = 0;
      input_lost = 0;
      output_missing = 0;
      frame_error = 0;
      trigger_ignored = 0;
      pulse_count = 0;
      update_busy = 0;
      fill_hold = 1;
      fill_last = 0;
      fill_rate = 0;
      flat_hold = 1;
      flat_start = 0;
      flat_last = 0;
      clip_limit = 32767;
      for (int c = 0; c < CAVITIES; c++) begin
        k1_i[c] = 0;
        k1_q[c] = 0;
        k2_i[c] = 0;
        k2_q[c] = 0;
        shift1[c] = 0;
        shift2[c] = 0;
        delay[c] = 1;
        q_gain[c] = 0;
        kp[c] = 0;
        ki[c] = 0;
        setpoint_i[c] = 0;
        setpoint_q[c] = 0;
        y1_i[c] = 0;
        y1_q[c] = 0;
        d_i[c] = 0;
        d_q[c] = 0;
        integ_i[c] = 0;
        integ_q[c] = 0;
        clipped[c] = 0;
        for (int k = 0; k < 7; k++) begin
          hist_i[c][k] = 0;
          hist_q[c][k] = 0;
        end
        first_pending[c] = 0;
        sum_i[c] = 0;
        sum_q[c] = 0;
        count[c] = 0;
      end
      for (int s = 0; s < 2; s++)
        for (int k = 0; k < 8; k++) begin
          horizon_i[s][k] = 0;
          horizon_q[s][k] = 0;
        end
      active = 0;
      pending = 0;
      segment_pending = 0;
      flattop = 0;
      point = 0;
      frame_in_point = 0;
      ramp = 0;
      fill_first_played = 0;
      fill_last_played = 0;
      fill_played = 0;
      flat_first_played = 0;
      flat_last_played = 0;
      flat_played = 0;
    endfunction

    function void reset_adc();
      capture_synced = 0;
      capture_cavity = 0;
      realign_next = 1;
      frame_dropped = 0;
      frame_discarded = 0;
      marker_distance = 0;
    endfunction

    // -------------------------------------------------------------------------
    // ADC capture, frame numbering and frame errors
    // -------------------------------------------------------------------------

    // Called at every capture edge out of reset, valid or not. Returns 1 with
    // the cavity and realign mark when the word enters the FIFO.
    function bit capture_word(bit valid, bit frame_marker, output int cavity, output bit realign);
      cavity = 0;
      realign = 0;
      marker_distance++;
      if (!valid) begin
        if (capture_synced && capture_cavity != 7) frame_dropped = 1;
        return 0;
      end
      if (frame_marker) begin
        // An early marker's frame is counted but dropped whole, and the next
        // marker after its cavity 7 realigns the schedule
        if (capture_synced && capture_cavity != 7) begin
          frame_error = 1;
          frame_errors++;
          realign_next = 1;
          marker_distance = 0;
          frame_dropped = 0;
          frame_discarded = 1;
          capture_cavity = 0;
          discarded_words++;
          return 0;
        end

        // Frames moved against the output schedule by a gap
        if (marker_distance % 8 != 0) realign_next = 1;
        marker_distance = 0;
        frame_dropped = 0;
        frame_discarded = 0;
        capture_synced = 1;
        capture_cavity = 0;
        cavity = 0;
        realign = realign_next;
        realign_next = 0;
        return 1;
      end
      if (!capture_synced) return 0;
      if (capture_cavity == 7) begin
        frame_error = 1;
        frame_errors++;
        capture_synced = 0;
        realign_next = 1;
        return 0;
      end
      capture_cavity++;
      cavity = capture_cavity;
      if (frame_discarded) begin
        discarded_words++;
        return 0;
      end

      // The rest of a frame after a gap inside it is counted and dropped
      if (frame_dropped) begin
        dropped_words++;
        return 0;
      end
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Triggers and commands
    // -------------------------------------------------------------------------

    function bit idle();
      return !active && !pending && !update_busy;
    endfunction

    function void trig_pulse();
      if (!run_enable) begin
        trigger_ignored = 1;
        return;
      end
      if (!idle()) begin
        trigger_error = 1;
        return;
      end
      pending = 1;
    endfunction

    function void trig_segment();
      if (active && !flattop) segment_pending = 1;
      else trigger_error = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    function int hold_of_segment();
      return flattop ? flat_hold : fill_hold;
    endfunction

    function void write_records();
      for (int c = 0; c < CAVITIES; c++) begin
        longint mean_i, mean_q;
        if (count[c] == 0) begin
          mean_i = 0;
          mean_q = 0;
        end else begin
          mean_i = saturate((sum_i[c] * reciprocal(count[c])) >>> 16, 16);
          mean_q = saturate((sum_q[c] * reciprocal(count[c])) >>> 16, 16);
        end
        record_i[c][point] = int'(mean_i);
        record_q[c][point] = int'(mean_q);
        record_known[c][point] = 1;
        sum_i[c] = 0;
        sum_q[c] = 0;
        count[c] = 0;
      end
      record_writes++;
    endfunction

    function void start_flattop();
      flattop = 1;
      point = flat_start;
      frame_in_point = 1;
      ramp = 65536;
      flat_played = 1;
      flat_first_played = flat_start;
      flat_last_played = flat_start;
    endfunction

    function void end_pulse(bit normal);
      active = 0;
      flattop = 0;
      segment_pending = 0;
      pulse_done = 1;
      if (!normal) input_lost = 1;
      if (normal && auto_update) start_update();
    endfunction

    function void start_pulse();
      pending = 0;
      active = 1;
      flattop = 0;
      segment_pending = 0;
      point = 0;
      frame_in_point = 1;
      ramp = 0;
      pulse_count = (pulse_count + 1) & 16'hFFFF;
      fill_played = 1;
      fill_first_played = 0;
      fill_last_played = 0;
      flat_played = 0;
      flat_first_played = 0;
      flat_last_played = 0;
      for (int c = 0; c < CAVITIES; c++) begin
        first_pending[c] = 1;
        sum_i[c] = 0;
        sum_q[c] = 0;
        count[c] = 0;
      end
    endfunction

    // Frame tick at an accepted cavity-0 word
    function void tick();
      if (active) begin
        if (!flattop && segment_pending) begin
          write_records();
          fill_last_played = point;
          start_flattop();
        end else if (frame_in_point >= hold_of_segment()) begin
          write_records();
          if (!flattop) begin
            if (point == fill_last) start_flattop();
            else begin
              point = (point + 1) % POINTS;
              frame_in_point = 1;
              ramp = ramp + (((65536 - ramp) * fill_rate) >> 16);
              fill_last_played = point;
            end
          end else begin
            if (point == flat_last) end_pulse(1);
            else begin
              point = (point + 1) % POINTS;
              frame_in_point = 1;
              flat_last_played = point;
            end
          end
        end else begin
          frame_in_point++;
        end
        segment_pending = 0;
      end else if (pending) begin
        start_pulse();
      end
    endfunction

    // A pending pulse without a cavity-0 word for 64 core cycles is dropped
    function void cancel_pending();
      if (!pending) return;
      pending = 0;
      input_lost = 1;
    endfunction

    // Input loss after 64 core cycles without a cavity-0 word in a pulse
    function void input_loss();
      if (!active) return;
      write_records();
      end_pulse(0);
    endfunction

    // -------------------------------------------------------------------------
    // Observer engine
    // -------------------------------------------------------------------------

    function void engine_update(int c, longint y_i, longint y_q, bit word_active, bit first,
                                longint ff_i, longint ff_q, longint f,
                                output longint u_i, output longint u_q,
                                output longint e_i, output longint e_q,
                                output longint dn_i, output longint dn_q);
      longint dy_i, dy_q;
      longint p1_i, p1_q, p2_i, p2_q;
      longint uhat_i, uhat_q;
      longint ud_i, ud_q;
      longint d0_i, d0_q, integ0_i, integ0_q;
      bit     clipped0;
      longint x_i, x_q;
      longint sp_i, sp_q;
      longint prop_i, prop_q;
      longint in_i, in_q;
      longint sum_r, sum_m;
      longint limit;
      bit     clipped_new;

      dy_i = y_i - y1_i[c];
      dy_q = y_q - y1_q[c];
      p1_i = longint'(k1_i[c]) * dy_i - longint'(k1_q[c]) * dy_q;
      p1_q = longint'(k1_i[c]) * dy_q + longint'(k1_q[c]) * dy_i;
      p2_i = longint'(k2_i[c]) * y1_i[c] - longint'(k2_q[c]) * y1_q[c];
      p2_q = longint'(k2_i[c]) * y1_q[c] + longint'(k2_q[c]) * y1_i[c];
      uhat_i = saturate((p1_i >>> shift1[c]) + (p2_i >>> shift2[c]), 16);
      uhat_q = saturate((p1_q >>> shift1[c]) + (p2_q >>> shift2[c]), 16);

      // Field values 6 and 7 both act as a delay of 6 updates
      ud_i = hist_i[c][(delay[c] > 6) ? 6 : delay[c]];
      ud_q = hist_q[c][(delay[c] > 6) ? 6 : delay[c]];

      d0_i = first ? 0 : d_i[c];
      d0_q = first ? 0 : d_q[c];
      integ0_i = first ? 0 : integ_i[c];
      integ0_q = first ? 0 : integ_q[c];
      clipped0 = first ? 0 : clipped[c];

      x_i = saturate(uhat_i - ud_i - (d0_i >>> 12), 16);
      x_q = saturate(uhat_q - ud_q - (d0_q >>> 12), 16);
      dn_i = saturate(d0_i + x_i * q_gain[c], 28);
      dn_q = saturate(d0_q + x_q * q_gain[c], 28);

      if (f == 65536) begin
        sp_i = setpoint_i[c];
        sp_q = setpoint_q[c];
      end else begin
        sp_i = (longint'(setpoint_i[c]) * f) >>> 16;
        sp_q = (longint'(setpoint_q[c]) * f) >>> 16;
      end
      e_i = sp_i - (y_i >>> 2);
      e_q = sp_q - (y_q >>> 2);

      prop_i = (longint'(kp[c]) * e_i) >>> 8;
      prop_q = (longint'(kp[c]) * e_q) >>> 8;
      if (clipped0) begin
        in_i = integ0_i;
        in_q = integ0_q;
      end else begin
        in_i = saturate(integ0_i + longint'(ki[c]) * e_i, 28);
        in_q = saturate(integ0_q + longint'(ki[c]) * e_q, 28);
      end

      sum_r = ff_i + prop_i + (in_i >>> 12) - (dn_i >>> 12);
      sum_m = ff_q + prop_q + (in_q >>> 12) - (dn_q >>> 12);
      limit = clip_limit;
      u_i = clamp(sum_r, limit);
      u_q = clamp(sum_m, limit);
      clipped_new = (sum_r != u_i) || (sum_m != u_q);

      if (c == trace_cavity && word_active)
        $display("model cavity %0d: y (%0d, %0d) y1 (%0d, %0d) uhat (%0d, %0d) uD (%0d, %0d) x (%0d, %0d) d (%0d, %0d) e (%0d, %0d) prop (%0d, %0d) integ (%0d, %0d) ff (%0d, %0d) sum (%0d, %0d) u (%0d, %0d) first %0d clipped0 %0d",
                 c, y_i, y_q, y1_i[c], y1_q[c], uhat_i, uhat_q, ud_i, ud_q, x_i, x_q, dn_i, dn_q, e_i, e_q,
                 prop_i, prop_q, in_i, in_q, ff_i, ff_q, sum_r, sum_m, u_i, u_q, first, clipped0);
      if (!word_active) begin
        u_i = 0;
        u_q = 0;
        dn_i = 0;
        dn_q = 0;
        in_i = 0;
        in_q = 0;
        clipped_new = 0;
      end

      y1_i[c] = y_i;
      y1_q[c] = y_q;
      d_i[c] = dn_i;
      d_q[c] = dn_q;
      integ_i[c] = in_i;
      integ_q[c] = in_q;
      clipped[c] = clipped_new;
      for (int k = 6; k > 1; k--) begin
        hist_i[c][k] = hist_i[c][k-1];
        hist_q[c][k] = hist_q[c][k-1];
      end
      hist_i[c][1] = u_i;
      hist_q[c][1] = u_q;
    endfunction

    // One word taken by the engine
    function word_result_t process_word(int cavity, bit realign, int frame_tag,
                                        longint probe_i, longint probe_q,
                                        longint forward_i, longint forward_q);
      word_result_t result;
      bit     word_active;
      bit     first;
      longint ff_i, ff_q;
      longint u_i, u_q, e_i, e_q, dn_i, dn_q;
      update_log_t entry;

      if (cavity == 0) tick();
      word_active = active;
      first = word_active && first_pending[cavity];
      ff_i = word_active ? table_i[cavity][point] : 0;
      ff_q = word_active ? table_q[cavity][point] : 0;
      if (word_active && !table_known[cavity][point])
        $error("bench: model reads table word cavity %0d point %0d, which the bench never wrote", cavity, point);
      engine_update(cavity, probe_i, probe_q, word_active, first, ff_i, ff_q, ramp,
                    u_i, u_q, e_i, e_q, dn_i, dn_q);
      if (word_active) begin
        first_pending[cavity] = 0;
        sum_i[cavity] += e_i;
        sum_q[cavity] += e_q;
        count[cavity]++;
      end

      entry.frame = frame_tag;
      entry.probe_i = probe_i;
      entry.probe_q = probe_q;
      entry.forward_i = forward_i;
      entry.forward_q = forward_q;
      entry.drive_i = u_i;
      entry.drive_q = u_q;
      entry.disturbance_i = dn_i;
      entry.disturbance_q = dn_q;
      entry.active = word_active;
      log_table[(frame_tag & 32'hFFFF) * CAVITIES + cavity] = entry;

      result.cavity = cavity;
      result.realign = realign;
      result.drive_i = u_i;
      result.drive_q = u_q;
      result.disturbance_i = dn_i;
      result.disturbance_q = dn_q;
      result.active = word_active;
      return result;
    endfunction

    // -------------------------------------------------------------------------
    // Update engine
    // -------------------------------------------------------------------------

    function void update_segment(int c, int s, int first_point, int last_point);
      for (int p = first_point; p <= last_point; p++) begin
        longint acc_i, acc_q;
        acc_i = 0;
        acc_q = 0;
        for (int k = 0; k < 8; k++) begin
          longint e_i, e_q;
          int q;
          q = p + k;
          if (q <= last_point) begin
            e_i = record_i[c][q];
            e_q = record_q[c][q];
            if (!record_known[c][q])
              $error("bench: model reads record cavity %0d point %0d, which no pulse wrote", c, q);
          end else begin
            e_i = 0;
            e_q = 0;
          end
          acc_i += longint'(horizon_i[s][k]) * e_i - longint'(horizon_q[s][k]) * e_q;
          acc_q += longint'(horizon_i[s][k]) * e_q + longint'(horizon_q[s][k]) * e_i;
        end
        table_i[c][p] = int'(saturate(table_i[c][p] + (acc_i >>> 15), 16));
        table_q[c][p] = int'(saturate(table_q[c][p] + (acc_q >>> 15), 16));
      end
    endfunction

    function void start_update();
      played_total = 0;
      for (int c = 0; c < CAVITIES; c++) begin
        if (fill_played) update_segment(c, 0, fill_first_played, fill_last_played);
        if (flat_played) update_segment(c, 1, flat_first_played, flat_last_played);
      end
      mac_total = 0;
      if (fill_played) begin
        played_total += fill_last_played - fill_first_played + 1;
        for (int p = fill_first_played; p <= fill_last_played; p++)
          mac_total += CAVITIES * ((fill_last_played - p + 1) < 8 ? (fill_last_played - p + 1) : 8);
      end
      if (flat_played) begin
        played_total += flat_last_played - flat_first_played + 1;
        for (int p = flat_first_played; p <= flat_last_played; p++)
          mac_total += CAVITIES * ((flat_last_played - p + 1) < 8 ? (flat_last_played - p + 1) : 8);
      end
      update_busy = 1;
      update_count++;
    endfunction

    // The bench calls this once the block reports the update finished
    function void finish_update();
      update_busy = 0;
      update_done = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    function bit locked();
      return active || pending || update_busy;
    endfunction

    function int status_word();
      int value;
      value = 0;
      value[0] = active || pending;
      value[1] = active && flattop;
      value[2] = update_busy;
      value[8] = pulse_done;
      value[9] = update_done;
      value[10] = trigger_error;
      value[11] = input_lost;
      value[12] = output_missing;
      value[13] = frame_error;
      value[14] = trigger_ignored;
      value[31:16] = pulse_count[15:0];
      return value;
    endfunction

    function bit irq_level();
      int flags;
      flags = status_word();
      return |(flags[14:8] & irq_enable[14:8]);
    endfunction

    // Address decode
    function bit mapped(int address);
      int a;
      a = address & 16'hFFFF;
      if (a <= 16'h0028) return 1;
      if (a >= 16'h0030 && a <= 16'h0038) return 1;
      if (a >= 16'h0040 && a <= 16'h0058) return 1;
      if (a >= 16'h0080 && a <= 16'h00BC) return 1;
      if (a >= 16'h0100 && a <= 16'h01FC) return (a & 16'h1F) != 16'h1C;
      if (a >= 16'h4000 && a <= 16'hBFFC) return 1;
      return 0;
    endfunction

    function bit is_memory(int address);
      return (address & 16'hFFFF) >= 16'h4000 && (address & 16'hFFFF) <= 16'hBFFC;
    endfunction

    function bit is_locked_register(int address);
      int a;
      a = address & 16'hFFFF;
      if (a >= 16'h0010 && a <= 16'h0028) return 1;
      if (a >= 16'h0080 && a <= 16'h00BC) return 1;
      if (a >= 16'h0100 && a <= 16'h01FC) return 1;
      return is_memory(a);
    endfunction

    // Expected response of a transfer, 1 for ERROR
    function bit response_error(int address, bit write, int size);
      if (size != 2) return 1;
      if (address[1:0] != 0) return 1;
      if (!mapped(address)) return 1;
      if (is_memory(address) && locked()) return 1;
      if (write && is_locked_register(address) && locked()) return 1;
      return 0;
    endfunction

    function int pack(longint high, longint low);
      return {high[15:0], low[15:0]};
    endfunction

    function int field12(int value);
      return int'(sign_extend(value, 12));
    endfunction

    function int field16(int value);
      return int'(sign_extend(value, 16));
    endfunction

    // Register and memory write, only called for an OKAY transfer
    function void host_write(int address, int data);
      int a;
      int c, p, offset;
      a = address & 16'hFFFF;
      if (a >= 16'h4000 && a < 16'h8000) begin
        c = (a - 16'h4000) / 16'h800;
        p = ((a - 16'h4000) % 16'h800) / 4;
        table_i[c][p] = field16(data >>> 16);
        table_q[c][p] = field16(data);
        table_known[c][p] = 1;
        return;
      end
      if (a >= 16'h8000 && a < 16'hC000) begin
        c = (a - 16'h8000) / 16'h800;
        p = ((a - 16'h8000) % 16'h800) / 4;
        record_i[c][p] = field16(data >>> 16);
        record_q[c][p] = field16(data);
        record_known[c][p] = 1;
        return;
      end
      if (a >= 16'h0080 && a <= 16'h00BC) begin
        horizon_i[(a - 16'h80) / 16'h20][((a - 16'h80) % 16'h20) / 4] = field16(data >>> 16);
        horizon_q[(a - 16'h80) / 16'h20][((a - 16'h80) % 16'h20) / 4] = field16(data);
        return;
      end
      if (a >= 16'h0100 && a <= 16'h01FC) begin
        c = (a - 16'h100) / 16'h20;
        offset = (a - 16'h100) % 16'h20;
        case (offset)
          16'h00: begin k1_i[c] = field12(data >>> 16); k1_q[c] = field12(data); end
          16'h04: begin k2_i[c] = field12(data >>> 16); k2_q[c] = field12(data); end
          16'h08: begin shift1[c] = data & 15; shift2[c] = (data >> 8) & 15; delay[c] = ((data >> 16) & 7) + 1; end
          16'h0C: q_gain[c] = data & 12'hFFF;
          16'h10: kp[c] = field12(data);
          16'h14: ki[c] = field12(data);
          16'h18: begin setpoint_i[c] = field16(data >>> 16); setpoint_q[c] = field16(data); end
          default: ;
        endcase
        return;
      end
      case (a)
        16'h0004: begin
          run_enable = data[0];
          if (!run_enable) pending = 0;
          auto_update = data[1];
          snapshot_cavity = (data >> 4) & 7;
          if (data[2]) begin
            if (idle()) start_update();
            else trigger_error = 1;
          end
        end
        16'h0008: begin
          if (data[8]) pulse_done = 0;
          if (data[9]) update_done = 0;
          if (data[10]) trigger_error = 0;
          if (data[11]) input_lost = 0;
          if (data[12]) output_missing = 0;
          if (data[13]) frame_error = 0;
          if (data[14]) trigger_ignored = 0;
        end
        16'h000C: irq_enable = data & 32'h7F00;
        16'h0010: fill_hold = (data & 63) + 1;
        16'h0014: fill_last = data & 511;
        16'h0018: fill_rate = data & 16'hFFFF;
        16'h001C: flat_hold = (data & 63) + 1;
        16'h0020: flat_start = data & 511;
        16'h0024: flat_last = data & 511;
        16'h0028: clip_limit = data & 16'h7FFF;
        default: ;
      endcase
    endfunction

    // Expected read data, with known cleared where the value depends on timing
    function int host_read(int address, output bit known);
      int a;
      int c, p, offset;
      a = address & 16'hFFFF;
      known = 1;
      if (a >= 16'h4000 && a < 16'h8000) begin
        c = (a - 16'h4000) / 16'h800;
        p = ((a - 16'h4000) % 16'h800) / 4;
        known = table_known[c][p];
        return pack(table_i[c][p], table_q[c][p]);
      end
      if (a >= 16'h8000 && a < 16'hC000) begin
        c = (a - 16'h8000) / 16'h800;
        p = ((a - 16'h8000) % 16'h800) / 4;
        known = record_known[c][p];
        return pack(record_i[c][p], record_q[c][p]);
      end
      if (a >= 16'h0080 && a <= 16'h00BC)
        return pack(horizon_i[(a - 16'h80) / 16'h20][((a - 16'h80) % 16'h20) / 4],
                    horizon_q[(a - 16'h80) / 16'h20][((a - 16'h80) % 16'h20) / 4]);
      if (a >= 16'h0100 && a <= 16'h01FC) begin
        c = (a - 16'h100) / 16'h20;
        offset = (a - 16'h100) % 16'h20;
        case (offset)
          16'h00: return ((k1_i[c] & 12'hFFF) << 16) | (k1_q[c] & 12'hFFF);
          16'h04: return ((k2_i[c] & 12'hFFF) << 16) | (k2_q[c] & 12'hFFF);
          16'h08: return shift1[c] | (shift2[c] << 8) | ((delay[c] - 1) << 16);
          16'h0C: return q_gain[c];
          16'h10: return kp[c] & 12'hFFF;
          16'h14: return ki[c] & 12'hFFF;
          16'h18: return pack(setpoint_i[c], setpoint_q[c]);
          default: return 0;
        endcase
      end
      case (a)
        16'h0000: return 32'h4652_0100 | CAVITIES;
        16'h0004: return int'(run_enable) | (int'(auto_update) << 1) | (snapshot_cavity << 4);
        16'h0008: begin known = 0; return status_word(); end
        16'h000C: return irq_enable;
        16'h0010: return fill_hold - 1;
        16'h0014: return fill_last;
        16'h0018: return fill_rate;
        16'h001C: return flat_hold - 1;
        16'h0020: return flat_start;
        16'h0024: return flat_last;
        16'h0028: return clip_limit;
        16'h0030: return fill_first_played | (fill_last_played << 16) | (int'(fill_played) << 31);
        16'h0034: return flat_first_played | (flat_last_played << 16) | (int'(flat_played) << 31);
        default: begin known = 0; return 0; end
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Snapshot lookup
    // -------------------------------------------------------------------------

    function bit find_update(int frame_tag, int cavity, output update_log_t entry);
      int key;
      key = (frame_tag & 32'hFFFF) * CAVITIES + cavity;
      if (!log_table.exists(key)) return 0;
      entry = log_table[key];
      return 1;
    endfunction

  endclass

endpackage
