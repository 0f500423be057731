// -----------------------------------------------------------------------------
// cavity_model.sv
// First-order cavity with loop delay, probe and forward words
// -----------------------------------------------------------------------------

package cavity_model_pkg;

  localparam int CAVITIES = 8;

  // Per frame slot, state = pole * state + gain * drive[slot - delay]
  class cavity_model;
    real    pole_re[CAVITIES], pole_im[CAVITIES];
    real    gain_re[CAVITIES], gain_im[CAVITIES];
    int     delay[CAVITIES];
    real    state_re[CAVITIES], state_im[CAVITIES];
    int     last_slot[CAVITIES];
    int     dither[CAVITIES];
    int     seed[CAVITIES];

    // Drive seen at the DAC, per cavity and slot
    int     drive_i[CAVITIES][int];
    int     drive_q[CAVITIES][int];
    int     drive_last_slot[CAVITIES];
    bit     closed[CAVITIES];
    int     causality_misses;

    function new();
      for (int c = 0; c < CAVITIES; c++) begin
        set_broad(c, 16.0, 4.0, 4);
        dither[c] = 0;
        seed[c] = 12345 + 977 * c;
        last_slot[c] = -1;
        drive_last_slot[c] = -1;
        closed[c] = 0;
      end
      causality_misses = 0;
    endfunction

    // Broad cavity from its time constant in slots and its DC gain
    function void set_broad(int c, real time_constant, real dc_gain, int loop_delay);
      real beta;
      beta = 1.0 / time_constant;
      pole_re[c] = 1.0 - beta;
      pole_im[c] = 0.0;
      gain_re[c] = beta * dc_gain;
      gain_im[c] = 0.0;
      delay[c] = loop_delay;
    endfunction

    // Cavity of given half-bandwidth and detuning (Hz) at the per-cavity rate
    function void set_narrow(int c, real half_bandwidth_hz, real detune_hz, real sample_rate_hz,
                             real dc_gain, int loop_delay);
      real pi, w12, dw, decay;
      pi = 3.14159265358979;
      w12 = 2.0 * pi * half_bandwidth_hz / sample_rate_hz;
      dw = 2.0 * pi * detune_hz / sample_rate_hz;
      decay = $exp(-w12);
      pole_re[c] = decay * $cos(dw);
      pole_im[c] = decay * $sin(dw);
      // Gain scaled so that the resonant DC response is dc_gain
      gain_re[c] = (1.0 - decay) * dc_gain;
      gain_im[c] = 0.0;
      delay[c] = loop_delay;
    endfunction

    function void preset(int c, real value_re, real value_im);
      state_re[c] = value_re;
      state_im[c] = value_im;
    endfunction

    // Once the DAC no longer shows this cavity's drive, later slots read zero drive
    function void drive_epoch_end(int c);
      drive_i[c].delete();
      drive_q[c].delete();
      drive_last_slot[c] = -1;
    endfunction

    function void set_drive(int c, int slot, int value_i, int value_q);
      drive_i[c][slot] = value_i;
      drive_q[c][slot] = value_q;
      if (slot > drive_last_slot[c]) drive_last_slot[c] = slot;
    endfunction

    function int next_random(int c);
      seed[c] = seed[c] * 1103515245 + 12345;
      return (seed[c] >>> 16) & 32'h7FFF;
    endfunction

    // Advance the state through the given slot
    function void advance(int c, int slot);
      while (last_slot[c] < slot) begin
        int   source;
        real  u_re, u_im, next_re, next_im;
        last_slot[c]++;
        source = last_slot[c] - delay[c];
        u_re = 0.0;
        u_im = 0.0;
        if (drive_i[c].exists(source)) begin
          u_re = drive_i[c][source];
          u_im = drive_q[c][source];
        end else if (closed[c] && drive_last_slot[c] >= 0 && source > drive_last_slot[c]) begin
          causality_misses++;
        end
        next_re = pole_re[c] * state_re[c] - pole_im[c] * state_im[c] + gain_re[c] * u_re - gain_im[c] * u_im;
        next_im = pole_re[c] * state_im[c] + pole_im[c] * state_re[c] + gain_re[c] * u_im + gain_im[c] * u_re;
        state_re[c] = next_re;
        state_im[c] = next_im;
      end
    endfunction

    function int quantize(real value);
      longint v;
      v = longint'(value);
      if (v > 131071) v = 131071;
      if (v < -131072) v = -131072;
      return int'(v);
    endfunction

    // Probe word of a slot, with optional dither
    function void probe(int c, int slot, output int probe_i, output int probe_q);
      int noise_i, noise_q;
      advance(c, slot);
      noise_i = 0;
      noise_q = 0;
      if (dither[c] > 0) begin
        noise_i = (next_random(c) % (2 * dither[c] + 1)) - dither[c];
        noise_q = (next_random(c) % (2 * dither[c] + 1)) - dither[c];
      end
      probe_i = quantize(state_re[c] + noise_i);
      probe_q = quantize(state_im[c] + noise_q);
    endfunction

    // Forward word carries the slot tag in I and the cavity number in Q
    function void forward(int c, int slot, output int forward_i, output int forward_q);
      forward_i = slot & 32'hFFFF;
      forward_q = -(c + 1) * 4096;
    endfunction

  endclass

endpackage
