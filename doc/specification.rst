=============================
Field Regulator Specification
=============================

1 Design
========

The field regulator (module ``field_regulator``) is the eight-cavity
disturbance-observer regulator of a pulsed-linac LLRF controller ASIC. It is
one flat hardened block in IHP SG13G2, about 34,000 standard cells and eight
``RM_IHPSG13_1P_512x64_c2_bm_bist`` single-port SRAMs, with its main clock
``clk_core`` at 120 MHz. The number of cavities is the parameter ``CAVITIES``.
It is 8, and the design is verified at 8 only.

The signal path runs west to east. Each ADC cycle carries the probe and
forward baseband I/Q of one cavity, so a frame of eight words serves all
cavities. The words are captured on ``clk_adc`` and cross into ``clk_core``
through an asynchronous FIFO. The observer engine updates one cavity per core
cycle and computes its drive from an inverse cavity model, a disturbance
estimate, PI feedback against the setpoint and the feedforward table. The
drive words cross into ``clk_dac`` through a second asynchronous FIFO and are
interpolated by 16 for the DAC. The feedforward sequencer plays the tables
during a pulse and writes the averaged error of each table point to an error
record. Between pulses the update engine rewrites the tables from the error
records. The host reaches the registers and memories over AHB-Lite on
``hclk``. The forward I/Q is not used by the regulator. It can be captured
with the probe, drive and disturbance estimate of one update for the host's
detune computation, as in the controller described in The LCLS-II Gun &
Buncher LLRF Controller Upgrade, section Controller System (Firmware).

The units of the block are listed below. Each is one module in its own file.
Storage, clock gates, clock muxes and synchronizers stand behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Unit
     - Clock
     - Function
   * - ``adc_capture``
     - ``clk_adc``
     - Pin register, cavity numbering, frame check, realign mark
   * - ``async_fifo`` (2)
     - two
     - Gray-pointer FIFO of depth 8 with flop storage, input (76 bits) and
       output (36 bits)
   * - ``clear_handshake``
     - two
     - Four-phase reset handshake between the two sides of a crossing
   * - ``observer_engine``
     - ``clk_core``
     - Inverse model, disturbance filter, PI, drive sum and clip, per-cavity
       state and drive history, snapshot
   * - ``ff_sequencer``
     - ``clk_core``
     - Pulse and segment control, points and holds, table reads, error
       averaging and record writes, input-loss timeout
   * - ``update_engine``
     - ``clk_core``
     - One complex MAC per cycle over the 8-point horizon, table
       read-modify-write
   * - ``memory_arbiter``
     - ``clk_core``
     - Grants the memories to the sequencer, the update engine or the host
   * - ``table_memory`` (8)
     - ``clk_core``
     - SRAM wrapper with half-word write masks and registered read data
   * - ``register_file``
     - ``clk_core``
     - Settings, control, status and interrupt
   * - ``ahb_bridge``
     - ``hclk``, ``clk_core``
     - AHB-Lite slave and the toggle crossing of host accesses
   * - ``output_scheduler``
     - ``clk_dac``
     - Data-phased slot schedule of the lanes
   * - ``cic_interpolator`` (16)
     - ``clk_dac``
     - Two-stage CIC interpolator by 16, one per cavity and rail
   * - ``occ`` (2), ``test_clock_mux`` (2)
     - own
     - Test clocking of ``clk_core``, ``clk_dac`` and of ``clk_adc``,
       ``hclk``
   * - ``reset_sync`` (4)
     - own
     - Asynchronous assertion and synchronous release of ``rst_adc_n``,
       ``rst_core_n``, ``rst_dac_n`` and of the copy of ``hresetn`` in
       ``clk_core``

The ports, the register map and the outcome of every request that can meet
another are given in the Field Regulator Interface. Chip-level rules are in
the Field Regulator Integration Notes.

2 Clocks and modes
==================

2.1 Clock plan
--------------

The functional clocks are derived from one board LO of 1320 MHz. The ADC and
DAC rates are those of the LCLS-II gun and buncher controller (The LCLS-II
Gun & Buncher LLRF Controller Upgrade, Introduction, table of frequencies),
which lists an LO of 1320 MHz, an ADC clock of 94.286 MHz and a DAC clock of
188.57 MHz. The core clock is LO/11. The clocks have no known phase at the
block, so all of them are treated as mutually asynchronous. There are no paths
between ``clk_dac`` and ``clk_adc``.

The clocks are listed below with their setup uncertainty (3% of the period).
The hold uncertainty is 50 ps for all clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 12 14 34

   * - Clock
     - Source
     - Frequency (MHz)
     - Period (ns)
     - Setup uncertainty (ns)
     - Domain contents
   * - ``clk_core``
     - LO/11
     - 120.000
     - 8.333
     - 0.250
     - Engines, sequencer, registers, memories, input FIFO read side,
       output FIFO write side and storage
   * - ``clk_dac``
     - LO/7
     - 188.571
     - 5.303
     - 0.160
     - Output FIFO read side, schedule, CIC lanes, DAC register
   * - ``clk_adc``
     - LO/14
     - 94.286
     - 10.606
     - 0.319
     - Pin register, capture, input FIFO write side and storage
   * - ``hclk``
     - fabric
     - 50.000
     - 20.000
     - 0.600
     - AHB-Lite slave, host side of the bridge
   * - ``scan_clk``
     - tester
     - 25.000
     - 40.000
     - 1.200
     - Every flop in shift, ``clk_adc`` and ``hclk`` flops in capture

A frame is eight ADC cycles, which is 112 LO periods or 84.85 ns. This is
16 DAC cycles, so each cavity's DAC slot recurs every 16 DAC cycles at a fixed
phase to its data. It is 10.18 core cycles, so the engine, which accepts one
word per core cycle, has 2.18 idle cycles per frame. Each cavity updates at
11.786 MS/s. The CIC rate change uses enables in ``clk_dac``, and the block has
no divided clocks.

2.2 Modes
---------

The block is timed in three modes, each with its own constraints. Setup and
hold are checked at the slow corner with 5% OCV, and hold at the fast corner.
The mode is set by two static inputs and ``scan_en``, as shown below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - func
     - 0
     - any
     - Every functional clock passes straight through its OCC or test mux.
   * - shift
     - 1
     - 1
     - Every OCC and test mux outputs ``scan_clk``.
   * - capture
     - 1
     - 0
     - The OCC of the domain selected by ``test_domain`` (0 ``clk_core``,
       1 ``clk_dac``) issues two functional pulses. The ``clk_adc`` and
       ``hclk`` flops run on ``scan_clk``.

In capture, the OCC of the selected domain issues two full-width pulses of its
functional clock, one functional period apart, after ``scan_en`` falls, and
then stays low until ``scan_en`` rises again. An OCC whose domain is not
selected issues none. One domain captures per pattern, so paths between
domains are bounded as crossings in capture and are never timed as a launch
and capture pair.

Each OCC is a ``clock_mux`` that selects ``scan_clk`` when ``test_mode`` and
``scan_en`` are both high, and otherwise the functional clock through a
``clock_gate``. The gate is enabled whenever ``test_mode`` is low, and in test
mode only during the pulse window. The window comes from flops on the raw
functional clock. ``scan_en`` is synchronized by two flops that only a low
``test_mode`` resets, and its falling edge opens the gate for two cycles. The
OCC's flops are not scanned. The test muxes of ``clk_adc`` and ``hclk`` select
``scan_clk`` whenever ``test_mode`` is high. In test mode each
``reset_sync`` passes its raw reset pin, so the tester controls the resets.

3 Units and number formats
==========================

All arithmetic is two's complement. The formats of the quantities in
section 4 are listed below. An ``n.f`` format has ``n`` bits in all, ``f`` of
them below the binary point.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 42

   * - Quantity
     - Bits
     - Format
     - Unit
   * - probe ``y``, forward
     - 18
     - signed 18.0
     - ADC code
   * - drive ``u``, ``uhat``, ``x``, feedforward ``ff``
     - 16
     - signed 16.0
     - drive code, one drive code is 4 DAC codes
   * - ``d``, ``integ``
     - 28
     - signed 28.12
     - drive code
   * - setpoint ``sp_ft``, ``sp``
     - 16
     - signed 16.0
     - 4 ADC codes (compared with ``y >>> 2``)
   * - error ``e``
     - 17
     - signed 17.0
     - as the setpoint
   * - error record value
     - 16
     - signed 16.0
     - as the setpoint
   * - ``k1``, ``k2``
     - 12
     - signed 12.0
     - scaled by ``2^-s1`` and ``2^-s2``
   * - ``q_gain``
     - 12
     - unsigned 12.12
     - ``g = q_gain/4096``
   * - ``kp``
     - 12
     - signed 12.8
     - drive code per setpoint unit
   * - ``ki``
     - 12
     - signed 12.12
     - drive code per setpoint unit and update
   * - horizon gain ``L_s[k]``
     - 16
     - signed 16.15
     - complex, applied to record values
   * - ramp factor ``f``
     - 17
     - unsigned 17.16
     - 0 to 65536 (0 to 1.0)
   * - fill rate ``a``
     - 16
     - unsigned 16.16
     - fraction of the remaining step per fill point
   * - clip limit ``L``
     - 15
     - unsigned 15.0
     - drive code
   * - DAC lane output
     - 18
     - signed 18.0
     - DAC code

Time is counted in frames (84.85 ns, one update of each cavity), in points
(one table entry, held for 1 to 64 frames) and in core cycles.

4 Data path
===========

In this section ``>>>`` is an arithmetic right shift (towards minus infinity),
``>>`` a right shift of an unsigned value, and ``satN(v)`` clamps ``v`` to
``[-2^(N-1), 2^(N-1)-1]``. The complex product ``a ⊗ b`` has the real part
``a.i*b.i - a.q*b.q`` and the imaginary part ``a.i*b.q + a.q*b.i``, and is
exact. All other operations apply to the I and Q components alike.

4.1 ADC capture
---------------

The ADC bus is registered at the pins. Cycles with ``adc_valid`` low are gaps
and carry nothing. A valid word with ``adc_frame`` high starts a frame as
cavity 0, and each further valid word takes the next cavity number up to 7.
After ``rst_adc_n`` and after a frame error, words are dropped until a valid
word with ``adc_frame`` arrives.

A frame error is either of two cases:

- An early marker is a valid word with ``adc_frame`` before cavity 7 of the
  current frame was received. It starts a new frame at cavity 0 at once, and
  the cavities missing from the short frame get no update.
- A late marker is a valid word without ``adc_frame`` after cavity 7. It is
  dropped, and words are dropped until the next marker.

Each frame error raises the status flag ``FRAME_ERROR``. The first cavity-0
word written into the input FIFO after ``rst_adc_n`` or after a frame error
carries the realign mark. The mark stays pending while the FIFO drops words
(while it is closed or full), so it is never lost with a dropped word. It
travels with its word through the engine and the output FIFO and restarts the
output schedule (section 4.5).

The input FIFO word has 76 bits: ``{realign, cavity[2:0], probe_i[17:0],
probe_q[17:0], fwd_i[17:0], fwd_q[17:0]}``.

4.2 Observer engine
-------------------

The engine keeps the following state for each cavity. Each item resets to 0.

- ``y1``, the previous probe sample (18-bit I/Q)
- ``d``, the disturbance estimate (28.12 I/Q)
- ``integ``, the PI integrator (28.12 I/Q)
- ``clipped``, set when the last drive was clipped (1 bit)
- ``hist[1..8]``, the last eight drive words of the cavity (16-bit I/Q), where
  ``hist[1]`` is the drive of the previous update

Its settings per cavity are ``k1``, ``k2``, the shifts ``s1`` and ``s2``
(0 to 15), the delay ``D`` (1 to 8 updates), ``q_gain``, ``kp``, ``ki`` and the
flattop setpoint ``sp_ft``. The clip limit ``L`` is shared. For each word the
sequencer supplies ``active`` (the word lies in a pulse), ``first`` (it is the
cavity's first update of the pulse), ``ff`` (the table value of the current
point) and the ramp factor ``f``.

An update of cavity ``c`` with probe ``y`` computes the following, in this
order::

    dy        = y - y1                                   19 bits
    P1        = k1 ⊗ dy
    P2        = k2 ⊗ y1
    uhat      = sat16((P1 >>> s1) + (P2 >>> s2))
    uD        = hist[D]
    d0        = first ? 0 : d
    integ0    = first ? 0 : integ
    clipped0  = first ? 0 : clipped
    x         = sat16(uhat - uD - (d0 >>> 12))
    d_new     = sat28(d0 + x * q_gain)
    sp        = (f == 65536) ? sp_ft : (sp_ft * f) >>> 16
    e         = sp - (y >>> 2)                           17 bits
    prop      = (kp * e) >>> 8
    integ_new = clipped0 ? integ0 : sat28(integ0 + ki * e)
    sum       = ff + prop + (integ_new >>> 12) - (d_new >>> 12)
    u         = min(max(sum, -L), L)
    clipped_new = (sum.i != u.i) | (sum.q != u.q)

When ``active`` is 0, ``u``, ``d_new``, ``integ_new`` and ``clipped_new``
are replaced by 0. The state is then written back::

    y1      <= y
    d       <= d_new
    integ   <= integ_new
    clipped <= clipped_new
    hist    <= {u, hist[1..7]}

The inverse model is written in difference form, ``uhat = k1·(y[n] - y[n-1])
+ k2·y[n-1]``, with a shift on each coefficient, because a narrow
superconducting cavity's pole cannot be held by 12-bit coefficients in direct
form (DR-03). The drive to which the probe responds left the block ``D`` frames
earlier, so ``hist[D]`` is subtracted (DR-02, DR-16). Outside a pulse the
drive is 0, and the first update of each cavity in a pulse starts the
disturbance and PI states from 0. The integrator holds while the drive is
clipped. The error ``e`` of each active word is also sent to the sequencer.

The engine accepts at most one word per core cycle. The recursion on ``d``,
``integ``, ``clipped`` and ``hist`` of one cavity closes within 8 core cycles.
A busy bit per cavity, set when a word of the cavity is read and cleared when
its state is written back, stalls the FIFO read while the head word's cavity
is busy. In steady traffic two words of one cavity are at least 76 ns (9.2 core
cycles) apart at the FIFO read, so the stall occurs only after an early frame
marker. From the FIFO read to the output FIFO write the engine takes at most 9
core cycles. It writes one drive word for each word it reads,
``{realign, cavity[2:0], u.i[15:0], u.q[15:0]}`` (36 bits), with the realign
mark of the input word. The output FIFO drops words while it is closed or
full and never stalls the engine.

A snapshot request names a cavity. The engine captures the next update of
that cavity after the request, whether or not it lies in a pulse, and takes
``y``, the forward I/Q, ``u`` and the full 28 bits of ``d_new`` from that one
update (DR-11). It then raises ``snapshot_valid``, which stays high until the
next request. A request cancels a capture that is still in progress.

4.3 Feedforward sequencer
-------------------------

The sequencer has the settings fill hold ``H_f`` and flattop hold ``H_t``
(1 to 64 frames a point), fill last point ``LF``, fill rate ``a``, flattop
start point ``PS`` and flattop last point ``LT``. Points are 0 to 511.

The engine reports each word that it accepts with its cavity number. A frame
tick occurs at each accepted cavity-0 word. The sequencer changes state only
at frame ticks, and a change applies to the words of the tick's frame, the
cavity-0 word of the tick included.

A pulse runs as follows:

1. A rising edge of ``trig_pulse`` while the block is idle (no pulse, no
   pending pulse, no update) and ``run_enable`` is 1 makes a pulse pending.
2. The pulse starts at the next frame tick with the fill segment at point 0,
   frame 1 of its hold, and ``f = 0``. Every cavity's first update of the
   pulse has ``first = 1``. ``PULSE_COUNT`` increments at the start.
3. A point lasts its segment's hold in frames. At the tick that ends a point,
   its error record is written and the next point starts.
4. The fill plays points 0 to ``LF``. At the start of each fill point ``p >= 1``
   the ramp factor advances as ``f <= f + (((65536 - f) * a) >> 16)``, an
   unsigned operation, so the fill setpoint approaches ``sp_ft`` from 0 as a
   first-order ramp (DR-09).
5. After ``LF`` the flattop starts at ``PS`` and plays points ``PS`` to ``LT``
   with ``f = 65536``, so ``sp = sp_ft``.
6. After ``LT`` the pulse ends. ``PULSE_DONE`` is set, the words are inactive
   again (drive 0), and if ``auto_update`` is 1 the update starts without an
   idle cycle between.

A rising edge of ``trig_segment`` during the fill ends the current fill point
at the next tick. Its record is written with the frames summed so far, it
becomes the fill's last played point, and the flattop starts at ``PS``
(DR-08). The outcome of triggers at other times is given in the Field
Regulator Interface, section 5.2.

Input loss ends a pulse. If a pulse is running and no cavity-0 word has been
accepted for 64 core cycles (about 6.3 frames), the pulse ends at once. The
current point's record is written with what it summed, that point becomes the
segment's last played point, ``PULSE_DONE`` and ``INPUT_LOST`` are set, and no
automatic update follows (DR-17). A pending pulse has no such timeout and
waits for its first frame tick.

The value ``ff`` for a word of cavity ``c`` is word ``[point]`` of table
``c/2``, half ``c%2`` (lower cavity in bits [31:0] with I in [31:16] and Q in
[15:0], upper cavity in bits [63:32]). The table is read ahead so that the
values are ready for the tick's cavity-0 word.

The error record of a point holds, for each cavity, the mean of ``e`` over the
active words of that cavity in the point. The sequencer sums ``S`` (23 bits)
and counts ``n`` (0 to 64), and writes::

    R[n] = floor((65536 + floor(n/2)) / n)          R[1] = 65536
    mean = (n == 0) ? 0 : sat16((S * R[n]) >>> 16)

The mean of cavity ``c`` goes to record ``c/2``, half ``c%2``, at the address
of the point. All four records are written at the end of the point, each half
with its write mask. A point cut short by ``trig_segment`` or by input
loss is therefore still a true mean (DR-08).

For each segment the sequencer keeps the first played point (0 for the fill,
``PS`` for the flattop), the last played point and a played flag. They are
cleared at the start of each pulse and are read in ``PLAYED_FILL`` and
``PLAYED_FLATTOP``.

4.4 Update engine
-----------------

The horizon gains ``L_s[k]`` (``s`` = 0 fill, 1 flattop, ``k`` = 0 to 7) are
complex 16.15 values shared by all cavities. For every cavity ``c`` from 0 to
7, for the fill and then the flattop (each only if played), and for every
played point ``p`` of the segment in ascending order, the engine computes::

    e_c[q] = (q <= last_s) ? record value of cavity c at q : 0
    acc    = Σ_{k=0..7} L_s[k] ⊗ e_c[p+k]
    ff_c[p] <= sat16(ff_c[p] + (acc >>> 15))

The engine runs one complex MAC per core cycle at most. ``UPDATE_BUSY`` is set
while it runs. At the end ``UPDATE_DONE`` is set, and ``UPDATE_CYCLES`` holds
the core cycles from the start to the last table write. An update starts
automatically at the normal end of a pulse when ``auto_update`` is 1, or on a
``start_update`` command while the block is idle.

The two segments share the table and record addresses. If the host programs
overlapping fill and flattop ranges, the flattop's records overwrite the
fill's at the shared points, and each shared table word is updated once for
each segment.

Because the gains are shared, a cavity whose response phase differs by more
than 60 degrees from the one the gains were set for diverges under
learning. This limitation is accepted (DR-13), because the requirements give
the gains per segment from the host's cavity model and a per-cavity scale
would need a second multiplier.

4.5 Output schedule and CIC lanes
---------------------------------

The output FIFO's read side feeds the schedule. A slot counter runs through
16 slots, one per DAC cycle, and the lane pair of cavity ``c`` (its I and Q
lanes) takes its word at slot ``2c``. The schedule is phased from the data
(DR-01):

- After a reset of either side of the output FIFO, and when a word with the
  realign mark reaches the FIFO head, every lane is cleared at once,
  ``dac_data`` is 0, and the schedule waits. A marked word stays at the head.
- While the schedule waits, head words of cavities other than 0 are dropped.
  When a cavity-0 word is at the head, slot 0 begins 3 DAC cycles later
  (margin ``M = 3``). After a reset the first cavity-0 word starts the
  schedule with or without a mark.
- At slot ``2c`` the head word is taken by lane pair ``c`` if it has cavity
  ``c``. Otherwise the word is missing. A lane repeats its last input sample
  for the first to third consecutive miss and takes 0 from the fourth on, and
  ``OUTPUT_MISSING`` is set (DR-17).
- A head word whose slot has passed in the current round
  (``2*cavity < slot``) is dropped as late.

Each of the 16 lanes is a two-stage CIC interpolator by 16. Its input samples
``x[n]`` (16 bits) are taken at DAC cycles ``16n`` counted from the lane's
slot::

    c1[n]  = x[n] - x[n-1]
    c2[n]  = c1[n] - c1[n-1]
    v[m]   = (m == 16n) ? c2[n] : 0
    i1[m]  = i1[m-1] + v[m]
    i2[m]  = i2[m-1] + i1[m]
    out[m] = i2[m] >>> 2                                  18 bits

Modular arithmetic of 20 bits or more is exact. A constant input ``X``
settles to ``out = 4X``, and the output is a linear interpolation between
successive inputs, so it never leaves the 18-bit range. All lane state is 0
after a clear. The first comb is computed when the word is taken, the second
comb and the first integrator in the next cycle, and the second integrator is
the output register, so a word first affects ``dac_data`` at most 3 DAC
cycles after its slot (DR-14).

5 Crossings and resets
======================

5.1 Crossings
-------------

The crossings are of the kinds listed below. No flop is reset
asynchronously from another domain.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Crossing
     - Data
     - Method
   * - ``clk_adc`` to ``clk_core``
     - ADC words
     - Input ``async_fifo``, 76 bits, storage written on ``clk_adc``
   * - ``clk_core`` to ``clk_dac``
     - drive words
     - Output ``async_fifo``, 36 bits, storage written on ``clk_core``
   * - ``hclk`` and ``clk_core``
     - host accesses
     - ``ahb_bridge``: toggle request and acknowledge, address, write flag
       and write data held while the request is open, read data held while
       the acknowledge is open
   * - ``clk_adc`` to ``clk_core``
     - ``FRAME_ERROR``
     - Event toggle, two-flop synchronizer, edge detection
   * - ``clk_dac`` to ``clk_core``
     - ``OUTPUT_MISSING``
     - Event toggle (at most one event per 16-cycle round), synchronizer,
       edge detection
   * - every pair above
     - reset state
     - ``clear_handshake``, four phases

Each FIFO has Gray pointers and depth 8. In operation neither FIFO fills. The
engine reads faster than words arrive, and the data-phased schedule keeps the
output FIFO at a few words.

Each side of a crossing has a reset of its own, and each side's reset state is
passed to the other side as a four-phase handshake. A side in reset raises its
clear request, which its reset sets asynchronously and which it drops only
after it has seen the other side's acknowledge. The other side sees the
request through a synchronizer, clears its pointers or toggles
synchronously, and acknowledges until the request drops. While either side is
clearing or acknowledging, the crossing is closed. FIFO writes are then
dropped, the read side shows empty, and the bridge raises no request. A reset
shorter than a clock cycle is therefore never missed, and each side is cleared
by a synchronous clear in its clock (DR-04, DR-20). The bridge runs the
same handshake between ``hresetn`` and the core reset (DR-21).

5.2 Reset of one domain
-----------------------

Every reset is active low and asserted asynchronously. ``rst_adc_n``,
``rst_core_n`` and ``rst_dac_n`` are released through their ``reset_sync``.
``hresetn`` is released synchronously by the system and resets the AHB slave
directly (DR-05). Each reset can occur alone, at any time. Its effect is
listed below. What the ports show during and after each reset is given in the
Field Regulator Interface, section 6.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Own domain
     - Other domains
   * - ``rst_core_n``
     - Registers return to their reset values, pulse and update end, engine
       state and busy bits clear, the bridge's core side clears.
     - Both FIFOs clear through their handshakes, so the lanes clear and the
       DAC output is 0 until a new schedule (DR-18). The AHB slave answers
       ERROR until the core is out of reset and the handshake is done.
   * - ``rst_adc_n``
     - Capture restarts and waits for a frame marker. The next cavity-0 word
       written carries the realign mark.
     - The input FIFO clears. During a pulse the input-loss timeout ends the
       pulse. The realign mark restarts the output schedule.
   * - ``rst_dac_n``
     - Lanes and schedule clear, the DAC output is 0.
     - The output FIFO clears. The engine goes on, and its words are dropped
       while the FIFO is closed. The schedule restarts from the first cavity-0
       word.
   * - ``hresetn``
     - The AHB slave resets.
     - The core side drops an open request that it has not yet passed to the
       register file.

No reset clears the memories. A core reset during an update leaves the tables
partly updated.

6 Memories
==========

Each cavity pair ``m`` (cavities ``2m`` and ``2m+1``) owns feedforward table
``m`` and error record ``m``, each an SRAM of 512 words of 64 bits. The lower
cavity is in bits [31:0] and the upper in bits [63:32], each with I in the
upper and Q in the lower 16 bits of its half.

The wrapper ``table_memory`` drives one 32-bit write bus to both halves and
forms the bit mask from two half selects. ``A_DLY`` is tied to 1 and the BIST
pins are tied inactive. A read takes two cycles (address cycle, macro cycle
with the read data registered beside the macro). The SRAM clock-to-output is
6.4 to 6.7 ns at the slow corner up to its 64 fF load, which leaves about
1.0 ns of slack at the slow corner with 5% OCV when the capture flops stand
beside the pins. The SRAM clock pins are balanced with the rest of
``clk_core`` with no deliberate offset (DR-06). The SRAM input hold of up to
1.05 ns at the slow corner is padded inside the wrapper ahead of the fan-out
to the pins.

The ``memory_arbiter`` grants the memories to the sequencer during a pulse or
a pending pulse, to the update engine during an update and to the host
otherwise. A host access to a table or record while a pulse, a pending pulse
or an update runs is refused with ERROR (DR-15).

7 Floorplan
===========

7.1 Outline and macros
----------------------

The core is a rectangle 1.6 times as wide (east-west) as it is tall, sized
for 54% utilization at the floorplan, taken as the synthesized cell area plus
the macro area over the core area, before scan and repair. The size is
derived in section 9.1.

The eight macros stand rotated as vertical strips (191.34 µm wide and
784.48 µm tall) along the north edge, in four facing pairs. In each pair the
table has its pins facing east and the record its pins facing west, around a
channel of 100 µm that opens south onto the logic. Pairs stand 30 µm apart.
The row is centred east-west and flush with the top of the core, and it spans
2,020.7 µm, which leaves about 190 µm on each side. The gaps between pairs
hold no cells, because no cell there could reach a pin without crossing a
macro. The macros carry a halo of 10 µm.

7.2 Channels
------------

The channels hold the wrappers, so Metal1 to Metal4 routing to the pins never
crosses a macro. A macro has about 210 active signal pins, but the write bus
copy, the mask forming and the read capture stand in the channel, so only
about 80 nets per macro, or 160 per channel, leave it southward. A channel of
100 µm has 208 vertical tracks on each of Metal2 and Metal4, 416 in all, so
the wires take under half of its vertical capacity. The placement density in
the channels is capped at 40% to keep room for them.

7.3 Logic and pins
------------------

The logic band below the macros holds, west to east, the ADC capture and
input FIFO, the observer engine and sequencer in the centre, the update
engine, register file and AHB bridge towards the south centre, the output
FIFO, and the CIC lanes in cavity order along the east edge beside their DAC
pins. Metal5 carries east-west traffic over the macros.

The pins are placed by interface as listed below. The north edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - Edge
     - Interface
     - Pins
     - Placement
   * - west
     - ADC bus, ``rst_adc_n``, ``clk_adc``
     - 76
     - Along the logic band below the macros, ``clk_adc`` in the middle of
       the span
   * - east
     - DAC bus, ``rst_dac_n``, ``clk_dac``
     - 290
     - Along the full height, cavity 0 at the south end, ``clk_dac`` in the
       middle of the span
   * - south
     - timing (``trig_pulse``, ``trig_segment``, ``irq``, ``rst_core_n``,
       ``clk_core``)
     - 5
     - In the middle of the edge, ``clk_core`` at its centre
   * - south
     - host (AHB-Lite, ``hresetn``, ``hclk``)
     - 92
     - West of the timing pins
   * - south
     - test (``test_mode``, ``scan_en``, ``test_domain``, scan chains,
       ``scan_clk``)
     - 69
     - West of the host pins, each ``scan_in`` beside its ``scan_out``

7.4 Power grid
--------------

The grid is built from the layers listed below. Signals use Metal1 to Metal5
only.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Layer
     - Direction
     - Use
   * - Metal1
     - east-west
     - Rails along the cell rows
   * - Metal4
     - north-south
     - Straps over the logic, none over the macros
   * - Metal5
     - east-west
     - Straps over the logic, none over the macros
   * - TopMetal1
     - north-south
     - Straps over the whole block, carrying the block's supply pins
   * - TopMetal2
     - east-west
     - Not used, it belongs to the chip top

The macros' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are stripes on
Metal4. Rotated, they run east-west, parallel to Metal5, so Metal5 straps
would meet only some of them. The macro grid therefore drops stacked vias
from the TopMetal1 straps, which cross the stripes, and puts no Metal5 power
over the macros (DR-10). The static IR drop must stay at or below 2.5% of the
supply on each rail.

8 Clocking
==========

Each domain's clock tree starts at its OCC (``clk_core``, ``clk_dac``) or test
mux (``clk_adc``, ``hclk``), which is placed at the centroid of the domain's
sinks. The insertion delay from the block pin to every flop and macro clock
pin, through the OCC or mux, must be 2.7 ns or less in ``clk_core``,
``clk_dac`` and ``clk_adc``, because the neighbours' trees are built to 2.7 ns
and the top balances to them. The skew must be 0.6 ns or less in every domain
and mode. Both are measured per domain and mode, macro clock pins included,
by the project's insertion and skew script.

``clk_core`` is the hard case. Its sinks reach from the south edge to the top
of the macro channels, about 2.4 mm of path from its pin, and its OCC's mux
and gate sit in the path. It gets a designed trunk on the upper layers from
the OCC to the logic band and to each channel, with the leaf trees below the
trunk taps. ``clk_dac`` serves the 288 lane output flops and the other lane
flops along the east edge from an OCC placed among them. ``clk_adc`` and
``hclk`` are small, local trees at the west edge and the south centre.
``scan_clk`` reaches every flop through the OCCs and test muxes, so its tree
is the functional trees with the mux in front.

9 Sizes and budgets
===================

9.1 Outline
-----------

The outline follows from the cell and macro areas, as derived below. The
cell area is the planning estimate for about 34,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Cell area, estimate before scan and repair
     - 0.73 mm²
   * - Macro area, 8 × 784.48 µm × 191.34 µm
     - 1.201 mm²
   * - Core area at 54%, (0.73 + 1.201) / 0.54
     - 3.576 mm²
   * - Height and width at 1.6:1
     - 1,495 µm by 2,392 µm
   * - Core taken
     - 1,500 µm by 2,400 µm (3.600 mm², 53.6%)
   * - Macro row, 4 × (2 × 191.34 + 100) + 3 × 30
     - 2,020.7 µm of the 2,400 µm width
   * - Logic band below the macros
     - about 700 µm high

Measured at the first synthesis:

The floorplan script computes the outline from the synthesized areas by the
same rule, so the core follows the netlist. Scan adds about 15 µm² per flop,
and the tree and repair add 15 to 20% to the cell area after the floorplan.

9.2 Latency
-----------

The path from an ADC pin to the first affected DAC sample must take 280 ns or
less. The budget below is the worst case over the clock phases.

.. list-table::
   :header-rows: 1
   :widths: 62 22 16

   * - Step
     - Cycles
     - ns
   * - Pin register and FIFO write
     - 2 × ``clk_adc``
     - 21.2
   * - Pointer synchronizer and FIFO read
     - 3 × ``clk_core``
     - 25.0
   * - Engine, read to output FIFO write
     - 9 × ``clk_core``
     - 75.0
   * - Output FIFO write, synchronizer and read
     - 1 × ``clk_core`` + 3 × ``clk_dac``
     - 24.2
   * - Wait for the cavity's slot (margin and spread)
     - up to 5 × ``clk_dac``
     - 26.5
   * - First comb, second comb and first integrator, second integrator as
       output
     - 3 × ``clk_dac``
     - 15.9
   * - Total
     -
     - 187.9

This leaves 92 ns of the 280 ns budget. The workload run measures the
figure as ``bench_latency_ns``.

9.3 Update cycles
-----------------

An update of all cavities with 512 played points must take 36,000 core
cycles or less (300 µs). The count is derived below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Core cycles
   * - MACs, 8 cavities × 512 points × 8 horizon taps
     - 32,768
   * - Budget
     - 36,000
   * - Left for pipeline fill, memory latency and table writes
     - 3,232
   * - Per cavity and segment pass (16 passes)
     - 202

Each MAC needs one record read, so the record of the cavity pair is read once
per cycle, and its table is read and written once per point, which is once in
8 cycles. The bound holds for 512 played points in all. Overlapping fill and
flattop ranges count twice. The workload run measures the figure as
``bench_update_cycles``.

9.4 Drive history
-----------------

The drive history must reach back as far as the whole loop delay, measured in
frames. The block alone takes 187.9 ns to the first affected DAC sample. The
CIC's response to one input sample is a triangle that peaks 15 DAC cycles
later, so the drive reaches its full effect 267.4 ns (3.15 frames) after the
probe was sampled. The DAC, the upconverter, the cavity, the downconverter and
the ADC add their delay on top. The history depth is derived below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Block delay to the CIC peak
     - 267.4 ns, 3.15 frames
   * - Largest ``D``, 8 frames × 84.85 ns
     - 678.8 ns
   * - Left for the path outside the block
     - 411 ns, 4.85 frames
   * - History cost, 8 cavities × 2 × 16 bits per frame of depth
     - 256 flops
   * - History at 8 frames
     - 2,048 flops

A depth of 4 frames (339 ns) would leave only 72 ns for the path outside the
block (DR-16).

9.5 Flops and scan chains
-------------------------

The specification allows at most 32 scan chains of at most 300 flops, one
domain per chain. The estimate below counts the storage that this
specification fixes, with the read data captured as the selected 32-bit half
of each macro. The OCC flops are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Storage
     - Flops
     - Domain
   * - Engine state, 8 × (36 + 56 + 56 + 1)
     - 1,192
     - ``clk_core``
   * - Drive history, 8 frames × 256
     - 2,048
     - ``clk_core``
   * - Engine pipeline, busy bits and snapshot
     - 510
     - ``clk_core``
   * - Per-cavity settings, 8 × 127
     - 1,016
     - ``clk_core``
   * - Horizon gains, 2 × 8 × 32
     - 512
     - ``clk_core``
   * - Other settings, status and counters
     - 250
     - ``clk_core``
   * - Memory read capture, 8 × 32
     - 256
     - ``clk_core``
   * - Sequencer sums, counts and control, 8 × 53 + 76
     - 500
     - ``clk_core``
   * - Update engine
     - 250
     - ``clk_core``
   * - Output FIFO storage (8 × 36) and pointers
     - 310
     - ``clk_core``
   * - Bridge core side, input FIFO read side, synchronizers
     - 130
     - ``clk_core``
   * - 16 lanes × 92, miss counters, schedule, FIFO read side
     - 1,520
     - ``clk_dac``
   * - Pin register, capture, FIFO storage (8 × 76) and pointers
     - 710
     - ``clk_adc``
   * - AHB slave and host side of the bridge
     - 100
     - ``hclk``

The chains per domain follow from these counts, as shown below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Domain
     - Estimate
     - Chains needed
     - Allocation
     - Step to reach it
   * - ``clk_core``
     - 6,974
     - 24
     - 23 (6,900)
     - Narrower pipeline registers
   * - ``clk_dac``
     - 1,520
     - 6
     - 5 (1,500)
     - First integrator at 17 bits, since it always equals the newest first
       difference (48 flops)
   * - ``clk_adc``
     - 710
     - 3
     - 3 (900)
     - none
   * - ``hclk``
     - 100
     - 1
     - 1 (300)
     - none
   * - Total
     - 9,304
     - 34
     - 32 (9,600)
     -

At plan widths the estimate needs 34 chains. The drive history of 8 frames
(DR-16) is the cause, since it adds 1,024 flops to the 4-frame history of the
original plan. The two steps above reach 32 chains if the core count comes
out at 6,900 or less, which is within the accuracy of the estimate but not
certain. The count at the first synthesis decides and is recorded with the
runs. Storage is narrowed before any function is changed, and if ``clk_core``
is still over its allocation, the history depth goes back to review as an
architecture change (Field Regulator Design Review, section 3).

10 Verification
===============

10.1 Reference model and testbench
----------------------------------

The reference model (``regulator_model`` in ``tb/``) comes before the RTL and
is written from this specification alone. It computes sections 4.1 to 4.5 bit-
exactly: each drive word, each lane's output samples, each error record, each
table word after an update and the status flags. The self-checking top-level
testbench drives the ports, compares the block against the model and checks
the interface rules of the Field Regulator Interface. Because the output phase
depends on the clock phases, each lane's output is compared as a sequence of
samples from the start of its schedule, and the schedule's start is checked
against section 4.5. A cavity model closes the loop for the closed-loop runs,
with the loop delay set in frames.

10.2 Bench runs
---------------

Each run is selected by ``+test=NAME``. The runs, what each checks and the
review findings that it covers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Run
     - Stimulus and checks
     - Findings
   * - ``workload``
     - Sustained pulses of all cavities with fill, segment switch, flattop
       and automatic updates with 512 played points. Every output against
       the model. Prints ``FIGURE update_cycles N`` and
       ``FIGURE latency_ns X`` and gives the activity for power.
     - DR-09, DR-14
   * - ``resets``
     - Each of the four resets alone, in mid-traffic, with a host access in
       the first cycle after each release. No stale FIFO word, the outcomes
       of the Field Regulator Interface, section 6.
     - DR-04, DR-20
   * - ``frames``
     - Early and late frame markers, gaps and short frames. Dropped words,
       ``FRAME_ERROR``, missing updates and record counts.
     - DR-19
   * - ``host``
     - Every register: reset values, access types, sizes, alignment,
       unmapped addresses, IDLE and BUSY, locked writes during a pulse and
       an update, W1C against events, a snapshot read during a pulse,
       ``PULSE_COUNT`` and ``UPDATE_DONE`` across pulses.
     - DR-11, DR-12, DR-15
   * - ``triggers``
     - Early ``trig_segment`` on the first pulse after reset, triggers during
       a pulse, a pending pulse and an update and outside the fill, with
       ``run_enable`` 0 and 1, ``start_update`` while busy, two pulses with
       a gap (DAC output 0 in the gap).
     - DR-08, DR-09
   * - ``limits``
     - Holds of 1 and 64, points 0 and 511, shifts 0 and 15, ``D`` of 1 and
       8, largest gains, a small clip limit with the integrator held, every
       saturation reached.
     - DR-09
   * - ``phases``
     - The workload at several phase offsets of the three clocks. Output
       FIFO occupancy, no repeated or skipped sample, latency.
     - DR-01
   * - ``closed_loop``
     - Cavity model delayed by ``D`` frames, ``D`` from 1 to 8. A
       feedforward step leaves the disturbance estimate at 0 within
       rounding, and a mismatched ``D`` is seen to fail.
     - DR-02, DR-16
   * - ``narrow_cavity``
     - Cavity of 217 Hz half-bandwidth at 1.3 GHz with an injected
       disturbance. The steady estimate is within 1% of the disturbance plus
       4 drive codes.
     - DR-03
   * - ``input_loss``
     - ADC words stop during a pulse, once by a gap and once by
       ``rst_adc_n``. The pulse ends with ``INPUT_LOST`` and ``PULSE_DONE``,
       no update follows, lanes take 0 from the fourth missing word.
     - DR-17
   * - ``core_reset_ramp``
     - ``rst_core_n`` alone while the drive ramps in a pulse. The DAC output
       returns to 0 and stays there until a new schedule.
     - DR-18
   * - ``frame_shift``
     - The frame phase moves by a frame error during a pulse. The realign
       mark restarts the schedule with cleared lanes, and the output FIFO
       never overflows.
     - DR-19
   * - ``bridge_reset``
     - ``rst_core_n`` during open reads and writes, and a write in the first
       cycle after ``hresetn``. An open access ends with ERROR, no access is
       repeated, and the first write is served and read back.
     - DR-05, DR-21

10.3 Other checks
-----------------

The block is signed off by the sign-off command in the func, shift and
capture modes at the slow and fast corners. It runs the testbench on the RTL
and the netlists, coverage, mutants, equivalence checking, clock-domain
crossings, timing with extracted parasitics, port budgets, placement,
routing, the power grid, static IR drop, DRC and LVS. The project's own
scripts cover the rest:

- a simulation of each OCC showing, for every capture, two full-width pulses
  one functional period apart, and none in shift
- a scan shift simulation through every chain
- a four-state simulation in which no control output is unknown after reset
- the table of insertion delay and skew per domain and mode (section 8)
- a check of the placed design against this floorplan and the scan budget
  (section 9.5)

The checks of DR-06 (routed SRAM timing at both corners) and DR-10 (grid and
IR drop) are part of sign-off. The results of the runs are recorded with the
runs, and this document gives no measured figure.
