=============================
Field Regulator Specification
=============================

1 Design
========

The field regulator (module ``field_regulator``) is the eight-cavity
disturbance-observer regulator of a pulsed-linac LLRF controller ASIC. It is
one flat hardened block in IHP SG13G2 with eight
``RM_IHPSG13_1P_512x64_c2_bm_bist`` single-port SRAMs, with its main clock
``clk_core`` at 120 MHz. It was planned at about 34,000 standard cells and
synthesizes to 64,783 (R08, section 9.6). The number of cavities is the
parameter ``CAVITIES``. It is 8, and the design is verified at 8 only.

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
     - Gray-pointer FIFO of depth 8 with flop storage without reset, input
       (76 bits) and output (36 bits)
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
   * - ``reset_sync`` (3)
     - own
     - Asynchronous assertion and synchronous release of ``rst_adc_n``,
       ``rst_core_n`` and ``rst_dac_n``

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
``scan_clk`` whenever ``test_mode`` is high. The ``reset_sync`` flops are not
scanned either and work in test mode as in function. A low reset pin clears
its domain at once, and the release takes effect on the second shift or
capture clock.

The fall of ``scan_en`` must reach the scan enable pin (``SCE``) of every scan
flop and clock gate before the launch pulse. The OCC takes the fall into its
first synchronizer flop on one functional edge and into the second on the
next, opens the window on the third and passes the fourth as the launch. The
fall is therefore bounded from the pin, without clock latency, to three
functional periods less a clock latency margin of 0.5 ns and the pin's setup
in ``clk_core`` and ``clk_dac`` (24.499 ns and 15.409 ns at 120 MHz,
21.721 ns and 13.639 ns at 135 MHz). The ``clk_adc`` and ``hclk`` flops
capture on the tester's ``scan_clk`` and get half the scan period (20 ns), as
the other tester inputs do. The bound holds only while the wire to the first
synchronizer flop plus the earliest clock at a scan enable pin's register is
not less than that flop's clock arrival less the margin, and the check
confirms this on the layout (``make scan-enable-check``).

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
After ``rst_adc_n`` and after a late marker, words are dropped until a valid
word with ``adc_frame`` arrives, and after an early marker until a marker that
is not early.

A frame error is either of two cases:

- An early marker is a valid word with ``adc_frame`` before cavity 7 of the
  current frame was received. It starts a new frame at cavity 0 for the frame
  check, but that frame is dropped whole, since its cavity-0 word would wait
  in the engine for the cavity of the short frame (section 4.2) and phase the
  output schedule late. Neither the dropped frame nor the cavities missing
  from the short frame get an update.
- A late marker is a valid word without ``adc_frame`` after cavity 7. It is
  dropped, and words are dropped until the next marker. It raises
  ``FRAME_ERROR`` once, and the words dropped after it raise nothing.

Gaps keep the output schedule at the phase of the frames (DR-24). Each
cavity's DAC slot has a fixed phase to its data (section 2.1), and a word
that comes later than its frame's phase would reach the schedule after its
slot, or wait at the FIFO head for the next round and hold later words back.
Two rules apply, and neither is a frame error:

- A follower that comes after a gap inside its own frame is dropped, and so
  are the later followers of that frame. They are counted, so the frame
  check above still sees where the frame ends.
- A marker carries the realign mark unless it comes a whole number of frames
  (a multiple of 8 ADC cycles) after the previous marker. Lost whole frames
  therefore keep the schedule, and only their slots are missed.

The outcome of each gap at the DAC bus is listed in the Field Regulator
Interface, section 2.1.

Each frame error raises the status flag ``FRAME_ERROR``. The first cavity-0
word written into the input FIFO after ``rst_adc_n``, after a frame error or
after a gap that moved the frame phase carries the realign mark. The mark
stays pending while the FIFO drops words (while it is closed or full), so it
is never lost with a dropped word. It travels with its word through the
engine and the output FIFO and restarts the output schedule (section 4.5). A
marker that the FIFO does not take drops its whole frame, so no follower is
written ahead of the next marked word.

The input FIFO word has 76 bits: ``{realign, cavity[2:0], probe_i[17:0],
probe_q[17:0], fwd_i[17:0], fwd_q[17:0]}``.

4.2 Observer engine
-------------------

The engine keeps the following state for each cavity. Each item resets to 0.

- ``y1``, the previous probe sample (18-bit I/Q)
- ``d``, the disturbance estimate (28.12 I/Q)
- ``integ``, the PI integrator (28.12 I/Q)
- ``clipped``, set when the last drive was clipped (1 bit)
- ``hist[1..6]``, the last six drive words of the cavity (16-bit I/Q), where
  ``hist[1]`` is the drive of the previous update

Its settings per cavity are ``k1``, ``k2``, the shifts ``s1`` and ``s2``
(0 to 15), the delay ``D`` (1 to 6 updates), ``q_gain``, ``kp``, ``ki`` and the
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
    hist    <= {u, hist[1..5]}

The inverse model is written in difference form, ``uhat = k1·(y[n] - y[n-1])
+ k2·y[n-1]``, with a shift on each coefficient, because a narrow
superconducting cavity's pole cannot be held by 12-bit coefficients in direct
form (DR-03). The drive to which the probe responds left the block ``D`` frames
earlier, so ``hist[D]`` is subtracted (DR-02, DR-16). The ``SHIFTS`` field
holds ``D - 1``, and its values 6 and 7 act as ``D = 6``. Outside a pulse the
drive is 0, and the first update of each cavity in a pulse starts the
disturbance and PI states from 0. The integrator holds while the drive is
clipped. The error ``e`` of each active word is also sent to the sequencer.

The engine accepts at most one word per core cycle and runs each update
through the pipeline below. Stage ``n`` is ``n`` core cycles after the FIFO
read.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - Accept, busy check, ``y1`` select, ``dy``
   * - 1
     - Both complex products, ``y`` written as the cavity's ``y1``
   * - 2
     - Shifts, ``uhat``, sequencer inputs registered
   * - 3
     - ``x``, ``sp_ft * f``
   * - 4
     - ``d_new``, ``e``
   * - 5
     - Error outputs to the sequencer, ``integ_new``, base sum
   * - 6
     - ``sum``, clip, ``u``, history and ``clipped`` written, busy bit cleared
   * - 7
     - Output FIFO write, ``snapshot_valid``

From the FIFO read to the output FIFO write the engine therefore takes 7 core
cycles, within the limit of 9. The recursion on ``d``, ``integ``, ``clipped``
and ``hist`` of one cavity closes in 7 of its 8 slots, so the next word of a
cavity can be read 7 cycles after the previous one. A busy bit per cavity, set
when a word of the cavity is read and cleared when its state is written back,
stalls the FIFO read while the head word's cavity is busy. In steady traffic
two words of one cavity are at least 76 ns (9.2 core cycles) apart at the FIFO
read. The capture drops the frame of an early marker (section 4.1), and a
reset of the ADC side keeps the input FIFO closed for longer than 7 core
cycles, so no word waits for a busy bit in operation. The engine writes
one drive word for each word it reads, ``{realign, cavity[2:0], u.i[15:0],
u.q[15:0]}`` (36 bits), with the realign mark of the input word. The output
FIFO drops words while it is closed or full and never stalls the engine.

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
   with ``f = 65536``, so ``sp = sp_ft``. If ``PS`` is above ``LT``, the
   flattop plays ``PS`` alone.
6. After ``LT`` the pulse ends, and the words are inactive again (drive 0).
   ``PULSE_DONE`` is set within 16 core cycles of the last tick, once the
   last record is written, and ``pulse_active`` stays high until then. If
   ``auto_update`` is 1 the update starts in that cycle, so ``pulse_active``
   and ``update_busy`` leave no gap.

A rising edge of ``trig_segment`` during the fill ends the current fill point
at the next tick. Its record is written with the frames summed so far, it
becomes the fill's last played point, and the flattop starts at ``PS``
(DR-08). The outcome of triggers at other times is given in the Field
Regulator Interface, section 5.2.

A ``trig_pulse`` event while ``run_enable`` is 0 is ignored in every state of
the sequencer (idle, pending, pulse and update). It sets the flag
``TRIGGER_IGNORED`` (``STATUS[14]``), so that the host can tell a trigger
that met a disabled regulator from no trigger at all, and ``PULSE_COUNT``
does not change. The sequencer forms this event from the ``trig_pulse`` event
and ``run_enable`` without a register, in the cycle in which it takes the
trigger. ``TRIGGER_ERROR`` passes a register in the sequencer first, so
``TRIGGER_IGNORED`` is set one core cycle earlier than ``TRIGGER_ERROR`` would
be for a refused trigger. The register file holds the flag beside the six
of bits 13:8 and clears it as it clears them, and ``IRQ_ENABLE[14]`` enables
it onto ``irq`` (Field Regulator Interface, sections 4.3 and 5.4).

Input loss ends a pulse. If a pulse is running and no cavity-0 word has been
accepted for 64 core cycles (about 6.3 frames), the pulse ends at once. A gap
of 64 cycles between cavity-0 words keeps the pulse, and 65 ends it. The
current point's record is written with what it summed, that point becomes the
segment's last played point, ``PULSE_DONE`` and ``INPUT_LOST`` are set, and no
automatic update follows (DR-17).

A pending pulse is cancelled in two cases, and the sequencer is idle again
after either (DR-23):

- No cavity-0 word is accepted in the 64 core cycles after the trigger event.
  A word 64 cycles after the event still starts the pulse. Otherwise the
  pending pulse is cancelled 65 cycles after the event, ``INPUT_LOST`` is set,
  ``PULSE_COUNT`` and ``PULSE_DONE`` are not, and the played points keep
  their values. A cavity-0 word that arrives during a host memory access
  restarts the 64 cycles without starting the pulse.
- ``run_enable`` is 0 while the pulse is pending. The pulse is cancelled in
  the first such cycle, without a flag. A pulse whose starting tick came in
  the cycle before still starts, and a running pulse is not affected by
  ``run_enable``.

A trigger that comes while a host memory access is in progress makes the
pulse pending, and the pulse starts at the first tick after that access ends.
If ``start_update`` and a ``trig_pulse`` event arrive in the same idle cycle
with ``run_enable`` 1, the pulse is taken and the update request sets
``TRIGGER_ERROR``. With ``run_enable`` 0 the update starts in that cycle and
the trigger is ignored with ``TRIGGER_IGNORED``.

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

The engine runs one complex MAC per core cycle at most, built from three real
multipliers. ``update_busy`` is 1 from the cycle after the start to the cycle
in which the update ends, inclusive. At the end ``UPDATE_DONE`` is set, and
the 16-bit ``UPDATE_CYCLES`` holds the number of cycles in which
``update_busy`` was 1, saturating at 65,535. An update with played points
ends with its last table write, and the count is
``64 × (played points) + 5``, which 1,024 played points (65,541 cycles)
saturate. An update with no played point reads no record and writes no
table. It ends in the first cycle after the start, and ``UPDATE_CYCLES``
reads 1, because no pipeline fill and no table write follow the start. Every
pulse that starts plays at least fill point 0, so an update has no played
point only when ``start_update`` comes before the first pulse after a core
reset. An update starts automatically at the normal end of a pulse when
``auto_update`` is 1, or on a ``start_update`` command while the block is
idle.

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
  (margin ``M = 3``). The cycle in which a marked word reaches the head
  counts as the first cycle of the margin, and the mark is acted on once.
  After a reset the first cavity-0 word starts the schedule with or without
  a mark.
- At slot ``2c`` the head word is taken by lane pair ``c`` if it has cavity
  ``c``. Otherwise the word is missing. A lane repeats its last input sample
  for the first to third consecutive miss and takes 0 from the fourth on, and
  ``OUTPUT_MISSING`` is set, at most once per 16-slot round (DR-17).
- A head word whose slot has passed in the current round is dropped as late.
  A word up to 5 slots ahead of its own slot, counted round the 16-slot
  circle, waits at the head instead. The margin of 3 and an arrival spread of
  2 DAC cycles can bring cavities 0 to 2 to the head in the last slots of the
  round before their own, and they are not late.

The capture keeps words that a gap has delayed out of the output FIFO and
drops the frame of an early marker (section 4.1). No word waits in the engine
(section 4.2), so every word reaches the head at the frame phase, and a
marked word at the phase of its new frame.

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
after a clear.

The lane keeps 37 flops, a 17-bit first integrator and a 20-bit second
integrator, which is also the output register. It keeps no sample register.
In a load cycle the two integrators add up to exactly 16 times the last
sample, so one three-input sum gives the new first difference, which is
loaded into the first integrator when the word is taken. A word therefore
first affects ``dac_data`` 2 DAC cycles after its slot (DR-14). The lane
relies on being loaded every 16 cycles without a pause after a clear, which
the schedule gives. Its output equals the formula above exactly, which was
checked by simulation against the formula and by a k-induction proof.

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
       and write data held in ``hclk`` registers while the request is open,
       read data held while the acknowledge is open
   * - ``clk_adc`` to ``clk_core``
     - ``FRAME_ERROR``
     - Event toggle, two-flop synchronizer, edge detection one cycle late
   * - ``clk_dac`` to ``clk_core``
     - ``OUTPUT_MISSING``
     - Event toggle (at most one event per 16-cycle round), synchronizer,
       edge detection one cycle late
   * - every pair above
     - reset state
     - ``clear_handshake``, four phases

Each FIFO has Gray pointers and depth 8. In operation neither FIFO fills. The
engine reads faster than words arrive, and the data-phased schedule keeps the
output FIFO at a few words. The storage flops have no reset. A word is never
read before it is written, and a reset of the write side must not create zero
words that a read in flight could take. On the read side the synchronized
write pointer passes one more register, so that the read side is closed
before it sees the pointer jump of a write-side reset.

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

A reset of either side also returns that side's event toggle to 0, which
would look like an event. Each toggle change is therefore taken one cycle
after its synchronizer and dropped while the FIFO between the same two
domains is closed, which covers every such reset (DR-22). A frame error or a
missed word in that window is not flagged.

The core side of the bridge copies the address and write flag from the
``hclk`` registers of the slave into ``clk_core`` registers in the cycle in
which it issues the request, and reads the write data straight from the slave,
whose registers are stable while the request is open and have no reset. The
copy holds until the next request, so every write enable of the register file
reads only ``clk_core`` registers (section 11.2). A request that the core
issued just before it saw ``hresetn`` can still run for up to 58 ns, so
``hresetn`` must stay low for at least three ``hclk`` cycles before the next
address phase replaces the write data. A core reset clears the register file's read data at once,
but the slave sees it two ``hclk`` cycles later, or three when the first flop
of the synchronizer settles late. The slave therefore holds an answer that it
has taken for three cycles, until a core reset would have reached it, so that
an access whose read data was cleared ends with ERROR. This costs two wait
states per access, and the data phase of a register access lasts about 10
``hclk`` cycles (200 ns) on average. After ``hresetn`` alone, a transfer in the first
cycle is held with wait states until the handshake completes and is then
served.

5.2 Reset of one domain
-----------------------

Every reset is active low and asserted asynchronously. ``rst_adc_n``,
``rst_core_n`` and ``rst_dac_n`` are released through their ``reset_sync``.
``hresetn`` is released synchronously by the system and resets the AHB slave
directly (DR-05). It reaches ``clk_core`` only through the bridge's clear
handshake, which synchronizes it. Each reset can occur alone, at any time.
Its effect is listed below. What the ports show during and after each reset
is given in the Field Regulator Interface, section 6.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Own domain
     - Other domains
   * - ``rst_core_n``
     - Registers return to their reset values, pulse and update end, engine
       state and busy bits clear, the bridge's core side clears. The
       registers that drive the SRAM inputs through logic have a synchronous
       reset and clear on the first ``clk_core`` edge of the reset, so the
       SRAM inputs change only at ``clk_core`` edges. An access issued in the
       cycle in which the reset falls is made whole at that edge, and none
       follows until the release. The capture registers have no reset, and
       read data reads 0 from that edge to the first capture.
     - Both FIFOs clear through their handshakes, so the lanes clear and the
       DAC output is 0 until a new schedule (DR-18). The AHB slave answers
       ERROR until the core is out of reset and the handshake is done.
   * - ``rst_adc_n``
     - Capture restarts and waits for a frame marker. The next cavity-0 word
       written carries the realign mark.
     - The input FIFO clears. During a pulse the input-loss timeout ends the
       pulse, and a pending pulse is cancelled. The realign mark restarts the
       output schedule.
   * - ``rst_dac_n``
     - The DAC output is 0 from the fall of the pin, before any ``clk_dac``
       edge, because the pin gates every bit of ``dac_data``. The lanes and
       the schedule clear through the synchronizer.
     - The output FIFO clears. The engine goes on, and its words are dropped
       while the FIFO is closed. The schedule restarts from the first cavity-0
       word.
   * - ``hresetn``
     - The AHB slave resets. ``hresetn`` must stay low for at least three
       ``hclk`` cycles.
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
with the read data registered beside the macro). From release 3.0 every
wrapper, table and record alike, captures the whole 64-bit word, and each
``A_DOUT`` pin drives the D pin of its capture register with no cell between.
The load condition is the enable of the capture registers' clock gates, and
the arbiter registers it one cycle ahead for each memory, from the next
owner, the sequencer's next point change and the read tags, so the gates take
their enable straight from a flip-flop. The half of a record word that the
update engine or the host reads is selected after the register, by the
arbiter's data tag, which is registered at the capture edge. The layout puts
each capture register beside its pin and keeps buffers off the read nets
(section 12.3). The SRAM clock-to-output is
6.4 to 6.7 ns at the slow corner up to its 64 fF load, which leaves about
1.0 ns of slack at the slow corner with 5% OCV when the capture flops stand
beside the pins. In R07 the worst ``clk_core`` endpoint of the placed design
has +0.367 ns with ideal clocks, and the routed and extracted design has
+0.330 ns on ``clk_core`` (section 10.4).
The SRAM clock pins are balanced with the rest of ``clk_core`` with no
deliberate offset (DR-06). The SRAM input hold of up to 1.05 ns at the slow
corner is padded inside the wrapper ahead of the fan-out to the pins.

The ``memory_arbiter`` grants the memories to the sequencer during a pulse or
a pending pulse, to the update engine during an update and to the host
otherwise. A host access to a table or record while a pulse, a pending pulse
or an update runs is refused with ERROR (DR-15).

7 Floorplan
===========

7.1 Outline and macros
----------------------

The die is 2,559.8 µm by 1,598.9 µm (1.601:1, 4,093,031 µm²), frozen with
the RTL, because the chip top plans around it. It must not exceed
4,100,000 µm². The core lies 16 sites and 2 rows inside it and is
2,544.5 µm by 1,583.8 µm. The outline was sized at the freeze for 54%
utilization at the floorplan, taken as the synthesized cell area plus the
macro area over the core area, before scan and repair (section 9.1). The
floorplan keeps this outline whatever the netlist's area, and the floorplan
script and check report the utilization against it. The check fails above
58%, four points over the freeze, where the layout would need a new floorplan.

The eight macros stand rotated as vertical strips (191.34 µm wide and
784.48 µm tall) along the north edge, in four facing pairs. In each pair the
table has its pins facing east and the record its pins facing west, around a
channel of 100 µm that opens south onto the logic. Pairs stand 30 µm apart.
On the site grid these become 99.8 µm and 30.24 µm. The row is centred
east-west and flush with the top of the core, and it spans 2,020.6 µm, which
leaves about 260 µm on each side. The gaps between pairs hold no cells,
because no cell there could reach a pin without crossing a macro. The macros
carry a halo of 15 µm.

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

The TopMetal1 straps are 4.40 µm wide at a pitch of 30.24 µm. At the
2.20 µm of R08 the layer held 14.6% of the die against the kit's minimum of
25%, and it carries no signals, so the straps were widened in place of fill
between them. The wider straps also lower the grid's resistance, and they
keep the same centres, so the feed points under the chip top's TopMetal2
straps stay where they were.

7.5 Spare cells
---------------

Spare cells stand in clusters over the logic band, so that a later
metal-only change can use them without new base layers. Each cluster holds
the gates that the synthesized netlist uses most and scan flops, as listed
below. Clusters are placed by query on the placed registers: one cluster
for each 300 µm square of the grid that holds registers, and more wherever a
register is over 225 µm from a cluster. The limit that the floorplan check
holds is 250 µm, measured as Manhattan distance from every register of a
clock domain to the nearest spare of each kind (for flops, a spare on the
same domain). The area share is kept between 1% and 2% of the synthesized
cell area.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - Per cluster
     - Note
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - Inputs tied low through tie cells
   * - ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_xnor2_1``, ``sg13g2_buf_2``
     - 1 each
     - Inputs tied low through tie cells
   * - ``sg13g2_sdfrbpq_1``
     - 2, and 1 for each further domain with 8 or more registers near
     - Clock pin on the domain's clock root, data, scan data and scan
       enable tied low, reset tied high, on no scan chain

Every spare instance and tie net is named ``spare_c<N>_...``, outputs are
left open, and the cells are kept from timing repair. They are added in the
placement step, after scan stitching and before the clock tree, so they sit
in the base layers and their flops are sinks of the clock trees. A register
takes the domain of its scan chain, or, off the chains, the domain of the
OCC or test mux that clocks it, as the reset synchronizers do. The count of
the layout is given in section 10.4.

7.6 Fill and density
--------------------

The kit's density rules ask for 35% to 55% of Activ, 15% of GatPoly, 35% to
60% of Metal1 to Metal5 and 25% to 70% of TopMetal1, over the die and in
800 µm windows (25% at least in a window for the metals). The die splits
into the SRAMs (29.4%), the cell rows (69.1%) and open margins (1.5%), so
the rows must carry nearly all of the shortfall. R08 measured Activ 32.5%,
Metal1 29.5%, Metal2 24.9%, Metal3 28.0%, Metal4 33.5%, Metal5 32.4% and
TopMetal1 14.6%, with Metal2 and Metal3 under 25% in windows over the logic.

Fill added to the GDS may put no device layer over a cell, and the open
margins are too small to lift Activ by 2.5 points, so Activ comes from cells.
The row gaps take decoupling cells (``sg13g2_decap_8`` and ``_4``) before
detailed routing, with filler cells only in gaps of fewer than four sites.
They add Activ and GatPoly and also decouple the supply.

The metals are filled by the flow's fill step with squares of 5, 3, 2 and
1 µm, from the largest down. Metal1 to Metal3 keep 0.45 µm to drawn shapes
and between squares, Metal4 and Metal5 keep 1.0 µm to drawn shapes and
0.5 µm between squares. With 1.0 µm on Metal2, a trial on R08 reached only
34.9%, below the minimum.

The sign-off extraction does not see the fill, so its effect was measured
by extracting the routed layout with the fill grounded, which bounds the
capacitance that floating fill can add. Grounded fill cost 0.025 ns of setup
on the SRAM read path and moved the hold of the clock trees. The fill step
therefore removes fill within 2.0 µm of every wire of the SRAM read nets (from
``A_DOUT`` through up to four cells to the first register), on the same layer
and the layers above and below, and within 1.0 µm of every clock wire on its
own layer. A band of 2.0 µm around the clock wires on all three layers left
no loss, but took Metal2 and Metal3 under 35%.

7.7 Timing repair
-----------------

The sign-off times the slow corner on wires extracted with 12% more
capacitance than nominal and the fast corner with 12% less, and gives every
cut the technology LEF's resistance (20 ohm on Via1 to Via4). The layout's
estimates and repairs use the same corners: the platform's wire values,
with the LEF's cut resistances, scaled by 1.12 at the slow corner and by
0.88 at the fast corner. With the nominal values of R09, repairs left 1x
drivers on wires of about 100 fF in the update engine, and that path met
setup by 0.079 ns at sign-off where the flow's own timing gave 0.434 ns.

Setup is repaired to a margin of 0.3 ns and hold to 0.1 ns at their
corners, so that the change from estimated to extracted wires, the metal
fill and crosstalk within a block of the top stay inside the margin. The
SRAM read path (section 6) is the worst setup path at sign-off in R08
(+0.370 ns) and in R10 (+0.306 ns).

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

The figures below name the flow run that made them. R01 is the first
synthesis with a trial placement, R02 trimmed the drive history, the CIC lanes
and the bridge, and R03 added clock gating and the synthesis margin. R04 added
the clock trees and routed the design to GDS, and R05 gated the scan enable
tree with ``test_mode``. R06 removed the test bypass of the reset
synchronizers, so that synthesis can gate the registers with a reset
(section 9.6). R07 keeps the scan port buffers out of timing repair, ends
the metal fill on TopMetal1 and times the ADC and host pins against
``scan_clk`` in the layout. R08 places the RTL with the frame-gap capture and
the reset gate of ``dac_data`` in the frozen die. R09 adds decoupling cells,
density fill, spare cells and wider TopMetal1 straps. R10 repairs timing at
the sign-off's corners (section 7.7), and is the layout of record. R11 added
``TRIGGER_IGNORED`` (section 4.3) to R10 in the metal layers only, on its
spare cells (run record R11). R12 builds the RTL with that flag through the
whole flow with the settings of R10 (run record R12).

9.1 Outline
-----------

The plan sized the core from an estimate of 0.73 mm² of cells for about
34,000 cells, which gave a core of 1,500 µm by 2,400 µm. Up to the RTL
freeze the floorplan script computed the outline from the synthesized areas
by the same rule, so the core followed the netlist. The first synthesis (R01)
gave 80,525 cells. The outline was frozen on the areas of R07, as derived
below, and later netlists are placed in it. The floorplan script sums the
cell areas of the netlist as the layout database holds it, which gives about
345 µm² more than the synthesis report of section 9.6.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Value
   * - Cell area, synthesized, before scan and repair (R07)
     - 975,438 µm²
   * - Macro area, 8 × 784.48 µm × 191.34 µm
     - 1,200,819 µm²
   * - Core area at 54%, (975,438 + 1,200,819) / 0.54
     - 4,030,106 µm²
   * - Die at 1.6:1 around the core, margins of 16 sites and 2 rows
     - 2,559.8 µm by 1,598.9 µm (1.601:1)
   * - Core taken, rounded up to the site and row grid
     - 2,544.5 µm by 1,583.8 µm (4,029,998 µm², 54.00%)
   * - Macro row, 4 × (2 × 191.34 + 99.8) + 3 × 30.24
     - 2,020.6 µm of the 2,544.5 µm width
   * - Logic band below the macros and their halo
     - about 784 µm high

The cell area came out 33% above the planning estimate, and the core grew
from 3.600 mm² to 4.029 mm² with it (section 9.6). In R08 the cells of the
fixed RTL take 975,612 µm², and the utilization of the frozen core at the
floorplan is 54.01%.

9.2 Latency
-----------

The path from an ADC pin to the first affected DAC sample must take 280 ns or
less. This limit holds for every schedule, also one restarted by a realign
mark or a reset. The budget below is the worst case over the clock phases.
Each FIFO read side has a register after its pointer synchronizer (section
5.1).

.. list-table::
   :header-rows: 1
   :widths: 62 22 16

   * - Step
     - Cycles
     - ns
   * - Pin register and FIFO write
     - 2 × ``clk_adc``
     - 21.2
   * - Pointer synchronizer, register and FIFO read
     - 4 × ``clk_core``
     - 33.3
   * - Engine, read to output FIFO write
     - 7 × ``clk_core``
     - 58.3
   * - Output FIFO write, synchronizer, register and read
     - 1 × ``clk_core`` + 4 × ``clk_dac``
     - 29.5
   * - Wait for the cavity's slot (margin and spread)
     - up to 5 × ``clk_dac``
     - 26.5
   * - First integrator load, second integrator as output
     - 2 × ``clk_dac``
     - 10.6
   * - Total
     -
     - 179.5

The workload run measures the figure as ``bench_latency_ns`` and gives
140.5 ns, the largest value over its locks. The budget leaves 100.5 ns of the
280 ns, and the measurement 139.5 ns.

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
   * - Pipeline fill and last table write
     - 5
   * - Total, ``64 × 512 + 5``
     - 32,773
   * - Budget
     - 36,000
   * - Left
     - 3,227

Each MAC needs one record read, so the record of the cavity pair is read once
per cycle, and its table is read and written once per point, which is once in
8 cycles. The passes over cavities and segments overlap, so only one pipeline
fill is paid. The bound holds for 512 played points in all, and overlapping
fill and flattop ranges count twice. The workload run measures the figure as
``bench_update_cycles`` and gives 32,773.

9.4 Drive history
-----------------

The drive history must reach back as far as the whole loop delay, measured in
frames. The CIC's response to one input sample is a triangle that peaks 15 DAC
cycles after its first effect. Inside the block a drive word therefore takes
the measured latency plus that rise to reach its full effect. The DAC, the
upconverter, the amplifier, the cables, the pickup and the digitizer add
their delay on top. The supported loop delay and the share left outside the
block are derived below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Block latency, ADC pin to first affected DAC sample (workload run)
     - 140.5 ns
   * - CIC peak after the first effect, 15 × ``clk_dac``
     - 79.5 ns
   * - Block delay to the CIC peak
     - 220.0 ns, 2.59 frames
   * - Largest ``D``, 6 frames × 84.85 ns, the supported loop delay
     - 509.1 ns
   * - Left for the path outside the block
     - 289.1 ns, 3.41 frames
   * - History cost, 8 cavities × 2 × 16 bits per frame of depth
     - 256 flops
   * - History at 6 frames
     - 1,536 flops

With the worst-case latency of section 9.2 the block takes 259.0 ns to the
CIC peak, which still leaves 250 ns outside. A depth of 4 frames (339 ns)
would leave only about 120 ns outside (DR-16). A depth of 8 frames costs 512
more flops, close to two scan chains, and R01 came out three chains over the
budget, so the history was cut to 6 frames in R02 (section 9.5).

9.5 Flops and scan chains
-------------------------

The specification allows at most 32 scan chains of at most 300 flops, one
domain per chain. The OCC flops (10 in all) are not scanned, and from R06
neither are the reset synchronizer flops (6 in all). The counts of scanned
flops per domain, from the plan's estimate to the layout of record, are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 11 9 9 9 9 12 27

   * - Domain
     - Plan estimate
     - R01
     - R03
     - R08
     - R19
     - Chains in R19
     - Flops a chain in R19
   * - ``clk_core``
     - 6,974
     - 7,430
     - 7,121
     - 7,119
     - 7,290
     - 25
     - 291 to 292
   * - ``clk_dac``
     - 1,520
     - 1,526
     - 646
     - 644
     - 644
     - 3
     - 214 to 215
   * - ``clk_adc``
     - 710
     - 712
     - 712
     - 714
     - 714
     - 3
     - 238
   * - ``hclk``
     - 100
     - 100
     - 100
     - 100
     - 100
     - 1
     - 100
   * - Total
     - 9,304
     - 9,768
     - 8,579
     - 8,577
     - 8,748
     - 32
     -
   * - Chains needed
     - 34
     - 35
     - 31
     - 31
     - 32
     -
     -

R01 needed 35 chains, three over the budget. The trims that R02 made are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Change
     - Domain
     - Flops
   * - Drive history from 8 to 6 frames
     - ``clk_core``
     - 512 fewer
   * - CIC lane from 92 to 37 flops, 16 lanes
     - ``clk_dac``
     - 880 fewer
   * - Core side of the bridge from 96 to 15 flops
     - ``clk_core``
     - 81 fewer
   * - Duplicated registers removed
     - ``clk_core``
     - not counted alone

The other RTL changes between R01 and R03 added flops, so ``clk_core`` fell
by 309 flops net. R19 uses all 32 chains, numbered as in the Field Regulator
Integration Notes, section 5.2. The 25 chains of ``clk_core`` can hold 7,500
flops, so ``clk_core`` has 210 flops of room in R19, and a 26th chain would
not fit.

9.6 Cell count and clock gating
-------------------------------

The specification estimates about 34,000 cells and sets a ceiling of 68,000.
The synthesized counts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Run
     - Cells
     - Netlist
   * - R01
     - 80,525
     - First synthesis, before the trims
   * - R03
     - 73,922
     - After the trims, with the synthesis margin, 12 clock gates.
       1,037,482 µm² of cell area.
   * - R07
     - 64,836
     - Reset synchronizers without test bypass, 642 clock gates for 4,896
       register bits. 975,093 µm² of cell area.
   * - R08
     - 64,783
     - Frame-gap capture and the reset gate of ``dac_data``, 641 clock
       gates. 975,265 µm² of cell area.

The count of R08 is 1.9 times the estimate and 4.7% under the ceiling. The
observer engine alone takes about 25,000 cells, for its sixteen real
multipliers, the per-cavity state and its multiplexers. Synthesis holds back
a setup margin of 26% of each functional period, in synthesis only.

Synthesis infers ``sg13g2_slgcp_1`` gates with at most eight registers
behind each, and the layout flow joins their test enable to ``scan_en``. It
keeps the enable multiplexer of every register whose asynchronous clear
passes through logic, which up to R05 was every register with a reset,
because each reset synchronizer had a test bypass multiplexer in front of
the clears. From R06 the synchronizers have no bypass and stay out of the
scan chains (run R06). Of the remaining enables, 1,681 bits keep their
multiplexer because the enable arrives late in the cycle, and 45 bits are in
sets too small for a gate.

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
review findings that it covers are listed below. Each run compares the DAC
lanes with the model throughout, except during the test modes, and holds
every output to change only inside its port budget after a rising edge of
its clock.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - Run
     - Stimulus and checks
     - Findings
   * - ``workload``
     - Three pulses of all cavities in closed loop with a cavity model four
       frames late, fill ramp, segment switch, flattop to point 511,
       automatic updates of 512 played points and a snapshot in each pulse.
       The clock phases move between pulses. Prints ``FIGURE update_cycles
       N`` and ``FIGURE latency_ns X`` and gives the activity for power.
     - DR-01, DR-09, DR-11, DR-14
   * - ``resets``
     - Each reset alone in a pulse, resets of 3 ns, ``hresetn`` in a write
       with a write in the first cycle after it, read back. ``rst_core_n``
       with a read open, in a drive ramp, in an update and after odd and
       even numbers of accesses, ``hresetn`` inside a core reset. Responses,
       DAC output 0, reset values, status flags and a recovery pulse. An ADC
       reset released so that a frame marker meets the first capture edge.
       A DAC output of 0 at once when ``rst_dac_n`` falls, the order of the
       lanes' first changes after its release, and no ``OUTPUT_MISSING``
       from a DAC reset that follows a missed round, with a real miss
       flagged after it. A core reset while the ADC bus is silent after a
       short frame, then a pulse triggered in the silence. A core reset in
       an update clears ``TRIGGER_IGNORED``. Eight DAC resets in a flattop,
       released at each word position of a frame, so that words of every
       cavity reach the output FIFO's head while the schedule is stopped,
       each followed by the order of the lanes' first changes. Ten ADC
       resets of random length (20 to 170 ns) and phase in two flattops of
       pure feedforward with a new drive in every frame and frames back to
       back, each released so that the first marker meets capture edge 2
       to 6, where the input FIFO is still closed: every lane against the
       model and ``OUTPUT_MISSING`` and ``FRAME_ERROR`` clear from frame 20
       to 80 after the release.
     - DR-04, DR-05, DR-18, DR-20, DR-21, DR-22, DR-26, DR-32, DR-49
   * - ``resets``, random start
     - The same run from a random start state of every flop and memory
       (Verilator's ``+verilator+rand+reset+2 +verilator+seed+2``). On the
       RTL of R07 this run failed at the first ``clk_dac`` edge.
     - DR-26
   * - ``frames``
     - Early and late markers, gaps, forty markers in a row, a late marker
       and a frame phase shift in a pulse, loss of ADC words in a pulse, a
       pulse triggered in the silence, a long ADC reset in the flattop.
       ``FRAME_ERROR``, ``INPUT_LOST``, ``PULSE_DONE``, no update after an
       input loss, DAC output 0 from the fourth missing word, the cancel of
       a pending pulse with no input or with ``run_enable`` cleared. Idle gaps
       in a pulse with the lanes compared: 1 to 7 ADC cycles between frames
       and inside a frame (two places each, four for 7), a lost frame alone
       and after gaps, and a gap completed to a whole frame. The model's
       realign marks and dropped words, ``OUTPUT_MISSING`` where a lane
       must miss and never from the second round after the gap, no
       ``FRAME_ERROR``, one lock of every lane after a realign.
     - DR-09, DR-17, DR-19, DR-22, DR-23, DR-24
   * - ``host``
     - Reset values, read and write patterns, read-only registers, unmapped
       addresses, sizes and alignment, IDLE, BUSY and unselected transfers,
       bursts, transfers behind an ERROR, tables and records. Refusals and
       wrong triggers in a pending pulse, a pulse and an update,
       ``start_update`` in a pulse, ``trig_pulse`` with ``run_enable`` 0,
       snapshots in a pulse and while idle, each interrupt enable. A trigger
       driven at three points of the core period. ``trig_pulse`` and the
       ``start_update`` of a ``CONTROL`` write in the same core cycle and one
       cycle apart with ``run_enable`` 1, placed by the ``irq`` edge of each
       refusal, and in the same cycle with ``run_enable`` 0, placed by the
       ``UPDATE_DONE`` edge of ``irq`` less ``UPDATE_CYCLES``.
       ``TRIGGER_IGNORED`` while idle, pending, in a pulse and in an update,
       the edge on which it is set, its enable, and its clear in the cycle
       of its event.
     - DR-08, DR-11, DR-12, DR-15
   * - ``limits``
     - Holds of 64 and 1 up to point 511, every value of the delay field,
       largest shifts and Q-filter gain, segment switch in frame 10 of a
       64-frame point, saturating tables and gains, full-scale probe with a
       small clip limit, full-scale drive, single-point fill and flattop.
     - DR-08, DR-09
   * - ``phases``
     - Six pulses at different phase offsets of the ADC, DAC and core
       clocks. No ``OUTPUT_MISSING`` in a steady stream, latency at each
       offset.
     - DR-01
   * - ``loop``
     - Broad cavity four frames late and six frames late (D = 6) with a
       feedforward step, a cavity
       programmed two frames short (seen to fail), a cavity of 217 Hz
       half-bandwidth detuned by 40 Hz. The disturbance estimate against its
       tolerance.
     - DR-02, DR-03, DR-16
   * - ``scan``
     - A pulse with ``scan_en`` high in function mode, then a capture in
       each ``test_domain`` after ``scan_en`` was high with ``scan_clk``
       held low, so that no flop shifts. The DAC output holds still while
       ``scan_en`` is high, and changes in exactly two consecutive DAC
       cycles for ``clk_dac`` and not otherwise. A pulse after the test
       modes.
     - none
   * - ``tables``
     - Pulses whose flattop ends at point 511, so that the point after the
       last is the next pulse's first. Between two such pulses a host read
       of other points of two tables, a host read of point 0, host writes
       of point 0 in one half and in both halves of a word, host writes of
       other points, an update started by the host with no other memory
       access between the pulses, and a record read. Then a core reset
       alone between a pulse and the next. The lanes compare the first
       point of every pulse with the model, and records and tables are read
       back.
     - DR-35
   * - ``reset_edges``
     - ``hresetn`` and ``rst_core_n`` stepped in 1.9 ns steps over the first
       100 ns after the address phase of a register or table write and read,
       then in 11.3 ns steps to the end of the transfer, so that the edge
       that copies the request into ``clk_core`` and the cycle after it are
       both met. A cut write is done or not, never on another word, a cut
       read writes nothing, and the access in the first cycle after each
       reset gets the answer of section 5.2. ``rst_dac_n`` while lanes 0,
       2, 4 and 7 return to zero after a pulse, one of them shorter than a
       DAC period, and with every lane at rest. ``rst_core_n`` inside a
       frame, between frames and with the ADC bus silent, with the
       observer's operands held, then a snapshot and a pulse against the
       model.
     - DR-27, DR-29, DR-32

Each reset is followed by an access in the first cycle after its release.
The cases of the ``resets`` run that do this are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Access in the first cycle after it
     - Case
   * - ``rst_core_n``
     - A host read and a ``trig_pulse`` edge, the read answered ERROR and
       the trigger ignored with ``TRIGGER_IGNORED``, as ``run_enable`` is 0
     - Core reset in a drive ramp
   * - ``rst_adc_n``
     - A frame marker at the first ``clk_adc`` edge out of reset, which the
       block drops
     - ADC reset released at a frame marker, with a pulse pending
   * - ``rst_dac_n``
     - The first DAC samples, which are 0, and the first slot, with lane
       ``c`` changing ``2c`` DAC cycles after lane 0
     - DAC reset in a pulse
   * - ``hresetn``
     - A write, served after wait states and read back
     - ``hresetn`` in a transfer while a pulse runs

The ``reset_edges`` run repeats each of these for the registers of release
2.0. Every swept ``hresetn`` is followed by a write or read in the first cycle
after it, and every swept ``rst_core_n`` by a write or read that is answered
ERROR, then by an ID read 16 ``hclk`` cycles later. Each DAC reset is followed
by the first DAC samples, and each core reset with the operands held by a
``STATUS`` read that is answered ERROR.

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
- a shift simulation of the routed netlist with its SDF delays at the fast
  and slow corners, which compares each scan output with the bits shifted in
  one chain length earlier, and which is seen to fail on a netlist with two
  scan inputs swapped and on a raised hold limit
- a four-state simulation in which no control output is unknown after reset
- the table of insertion delay and skew per domain and mode (section 8)
- a check of the placed design against this floorplan and the scan budget
  (section 9.5)

The checks of DR-06 (routed SRAM timing at both corners) and DR-10 (grid and
IR drop) are part of sign-off.

10.4 Results to date
--------------------

R15 is the layout of record of release 2.0, and its sign-off figures are
given in section 11.5 and run record R15. The rest of this section gives the
results of R10, the layout of release 1.1, from which R15 keeps the floorplan,
the grid, the fill rules and the spare cells. R10 carries the decoupling cells, the fill and 69 clusters of spare cells (759
gates, 156 flops and 346 tie cells, 18,803 µm², 1.93% of the synthesized
cell area) that R09 introduced, with the timing repair of section 7.7. The
results of R10, with those of the OCC and four-state simulations on the RTL,
are listed below. Setup is timed at the slow corner with 5% OCV. The placed
figures come from the flow's estimates at the sign-off's corners, and the
routed figures from the flow's own timing of each mode on the extracted
design, whose capacitance is nominal; the sign-off's figures are recorded
with the runs.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Check
     - Result
     - Target
   * - Cells (section 9.6)
     - 64,783
     - 68,000 at most
   * - Equivalence of the placed netlist with the RTL, ``scan_en`` held at 0
     - proved
     -
   * - Early sign-off on the placed DEF
     - PARTIAL, no failure
     - no failure
   * - Floorplan and scan check
     - 23 of 23, utilization 54.01% of the frozen core, every register
       within 235.4 µm of a spare of each kind
     - all, 250 µm
   * - Placed setup slack, ``clk_core``, ideal clocks
     - -0.009 ns
     - -0.42 ns at placement
   * - Placed setup slack, ``clk_dac``, ideal clocks
     - +0.615 ns
     - -0.27 ns at placement
   * - Routing
     - 1 global route edge over its adjusted capacity by 1 track, 0 detailed
       route markers, 0 antenna violations
     - no marker and no antenna violation
   * - Routed setup slack, ``clk_core``
     - +0.411 ns
     - 0 ns or more
   * - Routed setup slack, ``clk_dac``, func and capture
     - +0.852 ns
     - 0 ns or more
   * - Routed hold slack, worst over the modes and corners
     - +0.074 ns, ``scan_clk`` in capture, fast corner
     - 0 ns or more
   * - Clock table on the routed design (section 8)
     - Insertion delay 2.006 ns at most (``clk_core``, func and capture,
       slow), skew 0.572 ns at most (``clk_core``, slow)
     - 2.7 ns and 0.6 ns or less
   * - Scan shift simulation of the routed netlist with SDF delays
     - 31 of 31 chains at the fast and at the slow corner, no timing-check
       violation
     - every chain
   * - OCC simulation (RTL)
     - 14 captures as specified
     - two full-width pulses a capture, none in shift
   * - Four-state simulation (RTL)
     - no control output unknown in 5 reset phases
     - none unknown

In the same clock table ``clk_dac`` shows 0.950 ns of insertion delay and
0.040 ns of skew, and ``clk_adc`` 1.067 ns and 0.076 ns (func, slow). The
earliest ``clk_core`` sinks are the eight SRAM clock pins (1.435 ns to
1.504 ns), and the registers span 1.689 ns to 2.006 ns. R09 gave 1.763 ns
and 0.442 ns. The table of R10 counts 20 ohm a cut, as the sign-off does,
where that of R09 counted 2 ohm; counted at 2 ohm, R10 gives 1.949 ns and
0.553 ns, so the growth is mostly in the tree that the new estimates built,
and the skew is 0.028 ns inside its limit. The hand-off views of the Field
Regulator Integration Notes, section 7, are built from R10.

10.5 RTL freeze
---------------

The RTL is frozen at commit ``9480a89``, the last commit that changed a file
of ``rtl/``. Runs R06 and R07 were made from it. From there on an RTL change
needs a reason from a sign-off report, a review finding or a failing test,
and it is recorded in a run record. Two changes followed the freeze: the
gate of ``dac_data`` by ``rst_dac_n`` (DR-26, run record RESETS) and the drop
of a frame's words after a gap inside it with the realign of shifted markers
in the ADC capture (DR-24, run record DR24). The flag ``TRIGGER_IGNORED``
and its enable were added later, first in the metal layers of R10 (run
record R11) and then in the RTL.

11 Power
========

11.1 Power at the workload
--------------------------

Power is judged by the sign-off's power check at the typical corner: the
final netlist with extracted parasitics, annotated pin by pin from a
zero-delay simulation of the bench's ``workload`` run on that netlist. The
run lasts 1,941.3 µs, of which the core reset takes the first 146 ns. It
plays three pulses of 512 points, each followed by an automatic update, and
the window splits into 6.8% pulse, 42.2% update and 51.0% idle
(232,943 ``clk_core`` cycles). Every clock pin counts, so a register whose
clock toggles draws its clock-pin power in every cycle, whether its data
changes or not.

Layout R12, which builds the RTL of release 1.2 with the flow of release 1.1,
draws 52.09 mW. Its breakdown is recorded in run record R13, and the figures
below are taken from it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Internal, mW
     - Switching, mW
     - Leakage, mW
     - Total, mW
   * - Clock network (tree buffers and clock gates)
     - 7.43
     - 8.29
     - 0.00
     - 15.72
   * - Registers
     - 25.81
     - 0.92
     - 0.01
     - 26.74
   * - Logic
     - 2.02
     - 5.41
     - 0.01
     - 7.44
   * - SRAMs
     - 2.10
     - 0.01
     - 0.00
     - 2.11
   * - Fill, decoupling and antenna cells
     - 0.00
     - 0.00
     - 0.08
     - 0.08

The registers dominate, and among them those whose clock toggles in every
cycle. A clocked register draws about 5.4 µW at ``clk_core`` and 8.1 µW at
``clk_dac``, and one behind a clock gate 0.8 µW on average. Synthesis turns an
enable into a clock gate only if every term of the enable is timed within
one clock. Every path between two clocks carries the set_max_delay of its
crossing, so an enable that reads a register of another clock keeps its
multiplexer. In R12 this leaves the configuration registers of the register
file (their write strobes decode the host address, an ``hclk`` register), the
per-cavity probe state of the observer (its write enable reads the cavity
field of the input FIFO's entry) and both integrators of every CIC lane (the
clear reads the realign mark of the output FIFO's entry) clocked in every
cycle. The observer's pipeline registers and the CIC second integrators have
no enable at all.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Unit
     - Register bits
     - Behind a gate
     - Enable multiplexer
     - Always clocked
     - Clock at full rate
   * - ``u_register_file``
     - 1,670
     - 16
     - 1,642
     - 12
     - 1,654
   * - ``u_observer_engine``
     - 3,550
     - 2,531
     - 362
     - 657
     - 1,019
   * - ``u_output_scheduler``
     - 617
     - 0
     - 295
     - 322
     - 617
   * - ``u_ff_sequencer``
     - 778
     - 639
     - 11
     - 128
     - 139
   * - ``u_update_engine``
     - 356
     - 323
     - 9
     - 24
     - 33

The SRAMs are a small share in the check. It weighs each macro's read energy
(68.9 pJ at typical) by the product of the probabilities of its enable, read
and write pins, as if they were independent, so a read at 10% of the cycles
counts about a tenth of its energy. The eight macros come to 2.11 mW in the
check, while their counted accesses at the Liberty energies come to about
7.3 mW. A change that only removes SRAM reads saves little in the judged
figure, and the record window of the plan, which would remove 72,720 of the
97,920 record reads, is not taken for that reason (section 11.3).

11.2 Changes
------------

Each change keeps every cycle of the function and every register that the
host can read. None changes a port, a clock, a mode, a cycle count or a lock.

**Host request in clk_core.** The bridge copies the request's address and
write flag into 17 ``clk_core`` registers when it issues the request, on the
same edge that raises ``host_req``, and the register file and the memory
arbiter read the copy. Every write strobe of the register file then reads
only ``clk_core`` registers, and synthesis gates its configuration registers
by their strobes. The copy is a qualified capture of the existing crossing of
the request fields, taken after the synchronized request toggle.

**Operand holds in the observer.** The data registers of each pipeline stage
load only when the previous stage holds a word, and those of the first stage
when the input FIFO has a word at its head. In the empty slots of a frame the
multipliers and adders then see held operands and their registers are not
clocked. Only the valid and snapshot bits load in every cycle, and every held
value is read only under its stage's valid. Each cavity's ``y1`` is written
one cycle after the accept, from the first stage's registers
(``y1 + dy``, exact in 19 bits), so its enable reads only ``clk_core``
registers. The one read of ``y1`` in that cycle is that of a word of the same
cavity stalled at the FIFO head by the busy bit, which enters the first stage
as invalid. The observer still processes every word, active or inactive
(DR-27), and is not gated as a unit.

**CIC lanes at rest.** The first integrator of a lane is clocked in the
lane's own slot (from the scheduler's slot register) or while it is not
zero, and the second while either integrator is not zero. Load, hold and
clear are applied as data. When an integrator is zero outside its slot its
next state is zero for every value of the clear, so holding it is the same
function. A lane at rest, after its return to zero, is clocked once in 16
DAC cycles.

**Earlier enables in the update engine.** The pipeline's tag registers load
only while the engine issues or the stage ahead holds a step, so outside an
update their clocks stop. The engine keeps its fine gates and gets no coarse
gate (section 11.3).

**Table reads once per played point.** The sequencer reads the four tables
only when its target address differs from the last read, or when the last
read is no longer valid because another access reached a table. The SRAM's
output holds between the read and the tick that captures it.

11.3 Changes not taken
----------------------

The coarse gate of the update engine (enable ``update_start`` or ``busy`` or
``done``, DR-28) is not taken. Outside an update the enables of its 323
gated register bits are already 0, so the coarse gate would stop only the 33
registers that load in every cycle and the clock pins of about 40 fine
gates, about 0.16 mW (DR-34). It would add 0.2 to 0.3 ns of insertion on its
branch against 28 ps of ``clk_core`` skew margin, and the tree builder has no
trunk tap to balance the other branches to it (DR-33). The earlier enables of
section 11.2 stop the same registers without a new branch.

The record window of the update engine is not taken. In the check the record
SRAMs draw 0.26 mW each, and the window's 256 flops and their gates would cost
about as much as the reads they save in the judged figure (0.42 mW). In
silicon the window would remove 72,720 record reads of the workload, about
2.6 mW at the macro's typical read energy of 68.9 pJ (DR-35, run record
R15, SRAM power).

Gates over whole words (more than eight register bits behind one gate) are a
synthesis setting, not an RTL change, and need a tree behind each gate, which
moves skew. They are judged by a measured layout (run record R13).

11.4 Rules
----------

The input FIFO is read at its full rate in every phase, and every word reaches
the observer. Every clock gate is a cell of the library with a test enable,
inferred by synthesis from a register enable that reads only registers of
its own clock. Its latch holds the enable through the high phase of the clock,
and the gating check at its enable pin is timed like a register in func and
capture at both corners. In shift every gate is open through ``scan_en``, and
in capture the functional enables apply. New storage is 17 ``clk_core``
registers and the sequencer's last-read address and flag, within the 379
registers that the scan budget leaves (24 ``clk_core`` chains of 300 at
most). Spare cells, fill and density are those of release 1.1, and every
register stays within 250 µm of a spare of each kind.

11.5 Results
------------

The changes were measured one at a time on the placed design with the
project's own estimate (host request 8.78 mW, operand holds 1.68 mW, CIC
lanes 4.45 mW, update engine and table reads 0.35 mW) and together on routed
trial layouts with the sign-off's power check (run record R14), and the layout of record R15 was signed off with a
goal of 41.3 mW (run record R15). The table gives the sign-off's figures at
the typical corner over the workload.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Layout
     - Power
     - Registers
     - Clock network
   * - R12, RTL of release 1.2
     - 52.09 mW
     - 26.74 mW
     - 15.72 mW
   * - R14a, host request in ``clk_core`` and CIC lanes at rest
     - 37.65 mW
     - 13.90 mW
     - 13.99 mW
   * - R15, all changes of section 11.2
     - 35.99 mW
     - 12.84 mW
     - 13.78 mW

Against R11, release 1.2 at 51.66 mW, R15 draws 15.67 mW (30.3%) less. The
register file falls from 8.56 mW to 0.15 mW and the output scheduler from
5.76 mW to 1.31 mW. Of the 8,622 register bits, 8,100 are behind 1,093 clock
gates and 530 are clocked at the full rate, against 4,893 bits behind 641
gates and 3,708 at the full rate in R11. The table reads fall from 62,800 to
6,156 in the three pulses. Setup improves to +0.449 ns and hold to
+0.090 ns, and ``clk_core`` skew to 0.504 ns (func, slow).

The check counts the eight macros of R15 at 1.83 mW. Their 116,148 reads and
28,672 writes over the workload at the macro's typical Liberty energies
(68.9 pJ a read, 80.0 pJ a write) come to 5.31 mW. Of the check's figure,
about 0.54 mW is the macros' clock pins and 1.29 mW the other pins and the
output nets. With the clock pins' share replaced by the counted accesses the
workload draws about 40.8 mW, and 39.5 mW with the whole SRAM figure replaced.
Both are estimates resting on the macro's typical Liberty data (run record
R15, SRAM power), and the goal is judged on the check's 35.99 mW.

11.6 Idle power
---------------

Idle power is the block with ADC frames arriving, no pulse, no update and the
host idle. It is measured by the project's own bench and estimate over 80 µs,
on the routed netlist, and has no target.
The estimate reports the power of the cells' states, as the router's analysis
counts it, and that power with the default internal power of the registers'
clock pins, which the sign-off adds (run record R13).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Cell states
     - With the clock pins
   * - R12, RTL of release 1.2
     - 34.45 mW
     - 46.30 mW
   * - R15, release 2.0
     - 24.54 mW
     - 28.69 mW

In idle the observer, the input FIFO and the register file's gates still run,
and the clock network draws 13.29 mW of the 24.54 mW. The CIC lanes are at
rest, and the register file's configuration registers are no longer clocked.


12 Speed grades
===============

12.1 Clocks of the grades
-------------------------

Release 3.0 adds a 135 MHz grade of the same block for an LO of up to
1485 MHz, 1.125 times the 1320 MHz of section 2.1. The functional clocks all
come from the LO, so they scale together; ``hclk`` and ``scan_clk`` keep
their rates. Ports, pins, outline, macro places, grid, fill, spare cells,
modes, registers and every cycle count of this specification are those of the
120 MHz grade, and so is the testbench. One layout serves both grades: it is
closed with the 135 MHz grade's constraints and signed off against each
grade's limits (configurations ``field_regulator`` and
``field_regulator_135``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - 120 MHz grade (ns)
     - 135 MHz grade (ns)
     - Setup uncertainty, 120 / 135 (ns)
   * - ``clk_core``
     - 8.333
     - 7.407 (135.000 MHz)
     - 0.250 / 0.223
   * - ``clk_dac``
     - 5.303
     - 4.713 (212.143 MHz)
     - 0.160 / 0.142
   * - ``clk_adc``
     - 10.606
     - 9.427 (106.071 MHz)
     - 0.319 / 0.283
   * - ``hclk``
     - 20.000
     - 20.000
     - 0.600 / 0.600
   * - ``scan_clk``
     - 40.000
     - 40.000
     - 1.200 / 1.200

Hold uncertainty is 0.05 ns everywhere. The per-cavity rate becomes
13.26 MS/s and a frame (eight ADC cycles) 75.4 ns. The constraints of the two
grades differ only in ``constraints/grade_120.sdc`` and
``constraints/grade_135.sdc``, one table of periods and uncertainties each,
which every mode file reads through ``constraints/grade.sdc`` by the
``SPEED_GRADE`` variable. Every bound that follows a period (resets,
crossings, the synthesis margins) is taken from the table, and no exception
is added for a grade. In shift mode the functional clocks that run the OCC
pulse generators take the grade's periods, and in capture the OCCs pulse at
them.

12.2 Port budgets, latency and loop delay
-----------------------------------------

The port budgets stay in nanoseconds (ADC input 4.2 ns, DAC output 2.4 ns,
AHB-Lite 11 ns in and 10 ns out, triggers and ``irq`` 4.2 ns), because they
describe the neighbours' wiring and registers. The block's inside time is the
rest of the grade's period less its uncertainty (Field Regulator Integration
Notes, section 3).

The latency of section 9.2 in cycles is unchanged. At the 135 MHz grade's
clocks its worst-case budget is 2 × 9.427 + 4 × 7.407 + 7 × 7.407 +
(7.407 + 4 × 4.713) + 5 × 4.713 + 2 × 4.713 = 159.6 ns, against 179.5 ns at
120 MHz and the 280 ns limit. The testbench keeps its ADC and DAC clocks at
the 120 MHz grade's periods and runs ``clk_core`` at the grade's period, so
the 135 MHz configuration's ``bench_latency_ns`` comes from ADC and DAC
clocks slower than the grade's and bounds the grade's latency from above. The
bench's relative clock phases follow the LO in both grades, so the latency
measured at 120 MHz, scaled by 1/1.125, is the grade's own: 140.5 ns gives
124.9 ns.

The observer's loop delay ``D`` counts frames (1 to 6, section 4.2), and the
register field does not change. In nanoseconds its range is:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Grade
     - D = 1
     - D = 2
     - D = 3
     - D = 4
     - D = 5
     - D = 6
   * - 120 MHz
     - 84.8
     - 169.7
     - 254.5
     - 339.4
     - 424.2
     - 509.1
   * - 135 MHz
     - 75.4
     - 150.8
     - 226.2
     - 301.7
     - 377.1
     - 452.5

A cavity whose loop delay in nanoseconds is set for the 120 MHz grade needs
``D`` chosen again at 135 MHz. The update cycles of section 9.3 are unchanged
(``64 × played + 5``, 32,773 for the workload), so an update takes 1/1.125 of
the time.

12.3 SRAM read budget
---------------------

The SRAM read binds ``clk_core``. The macro's clock-to-output is 6.4 to
6.7 ns at the slow corner over its load range by its Liberty, and about
6.8 ns as launched with the 5% OCV derate. The capture registers are scan
flip-flops, whose setup time at D is about 0.42 ns at the slow corner. With
the capture register's clock at the macro's own arrival, a read therefore
needs about 6.8 + 0.42 + 0.223 = 7.44 ns against the 7.407 ns period, so the
budget is closed by three means:

- no cell between ``A_DOUT`` and its register (section 6), with the register
  beside the pin and the read net held from repair; in R15 a repair buffer
  on each read net cost 0.36 to 0.49 ns;
- a clock lateness for each capture group: the group's clock gates add their
  own delay, and after the tree is built the layout puts one lateness cell
  before each of the group's gates where that brings the group's read slack
  toward its target without taking the paths that its registers launch
  under their margin (``flow/capture_lateness.tcl``);
- the domain's skew limit of 0.6 ns, which bounds the lateness: no group is
  clocked more than 0.3 ns later by the lateness cell, and no group's latest
  register more than 0.5 ns after the earliest SRAM clock pin.

The write side of each macro (address, data, enables and their hold padding)
is timed against the macro's own clock arrival, which the lateness does not
move. The capture groups of layout R19 and their figures are in
section 12.5.

12.4 What the top must provide at 135 MHz
-----------------------------------------

- ``clk_core``, ``clk_dac`` and ``clk_adc`` at 7.407 ns, 4.713 ns and
  9.427 ns from the same LO, with the jitter that the 3% setup uncertainty
  covers; ``hclk`` and ``scan_clk`` as at 120 MHz.
- The outside port budgets of section 12.2, counted from the block's mean
  clock arrival at its port registers, as the views of ``views/135`` give it.
- The views of the grade: ``views/135`` holds its Liberty and SDC views; the
  LEF abstract, GDS and netlist are those of the one layout.
- The observer's ``D`` set for the grade's frame of 75.4 ns.

12.5 Results
------------

R19 is the layout of release 3.1 (run record R19). The sign-off's figures:

=============  ==============  =============  ==============  =============
Mode, corner   Setup, 120 MHz  Hold, 120 MHz  Setup, 135 MHz  Hold, 135 MHz
=============  ==============  =============  ==============  =============
func, slow     +1.009          +0.275         +0.295          +0.275
func, fast     +2.224          +0.086         +1.634          +0.086
shift, slow    +2.197          +0.275         +1.625          +0.275
shift, fast    +3.949          +0.086         +3.377          +0.086
capture, slow  +1.009          +0.275         +0.295          +0.275
capture, fast  +2.224          +0.086         +1.634          +0.086
=============  ==============  =============  ==============  =============

Setup and hold slack in ns, 5% OCV, the sign-off's extraction. Every read
path runs from its ``A_DOUT`` pin to its register with no cell between, and
the capture groups are clocked 0.39 to 0.48 ns after their macro (the clock
gate, its branch and a ``buf_1`` before the gates); the paths that they
launch keep at least +1.22 ns at 135 MHz under the flow's extraction.
Insertion delay and skew are those of one tree for both grades:
``clk_core`` 1.339 to 1.815 ns (func, slow, skew 0.476 ns), 1.912 ns at
most in shift, within 2.7 ns and 0.6 ns.

The workload figures of both grades are given below, from the release runs
of R19.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 120 MHz grade
     - 135 MHz grade
   * - Power at the workload (sign-off)
     - 37.38 mW (goal 41.3 mW)
     - 39.17 mW, with the bench's ADC and DAC at 120 MHz periods
   * - Static IR drop, worst rail
     - 0.107%
     - 0.120%
   * - ``bench_latency_ns``
     - 140.5 ns
     - 133.9 ns
   * - ``bench_update_cycles``
     - 32,773
     - 32,773
