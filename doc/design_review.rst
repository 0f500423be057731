==============================
Field Regulator Design Review
==============================

1 Review
========

The architecture of the field regulator was reviewed before any design work
by reviewers who had no part in it and had only the requirements and the
plan. They worked concrete cases through the plan step by step, recomputed
its budgets, and reported only faults that they could show with a failing
case. Findings DR-01 to DR-15 come from that review. Findings DR-16 to DR-21
come from a second review of the same kind, of the plan with the first fixes
in it. The plan was fixed after each review, and the Field Regulator
Specification holds the result.

2 Findings
==========

The findings are listed below with the failing case, the severity, the fix
or the reason for none, and the bench run or check that covers each. Bench
runs are named by their ``+test=`` argument, as in the Field Regulator
Specification, section 10.2.

.. list-table::
   :header-rows: 1
   :widths: 7 14 27 7 29 16

   * - ID
     - Title
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-01
     - CIC slots not phased to the data
     - A frame is 16 DAC cycles, and a cavity's word reaches the DAC side in
       one of three cycles. With a slot counter of arbitrary phase, 9 to 41%
       of start-up phases overflow the output FIFO or repeat samples every
       11 frames.
     - high
     - After any reset the slot counter starts 3 DAC cycles after the first
       cavity-0 word, cavity ``c`` at slot ``2c``. A missing word repeats
       the last sample and is flagged.
     - ``phases``
   * - DR-02
     - Wrong drive sample subtracted
     - The block delays the drive by 2.3 to 3 frames, but the observer
       subtracted ``u[n-1]``. The disturbance loop is unstable from
       ``g`` = 0.45 at ``D`` = 3.
     - high
     - Per-cavity drive history, ``u[n-D]`` subtracted.
     - ``closed_loop``
   * - DR-03
     - Direct-form model too coarse
     - A cavity of 200 Hz half-bandwidth has ``c0 + c1`` = 0.22 LSB with
       12-bit direct-form coefficients.
     - high
     - Difference form with a shift on each coefficient, disturbance
       accumulator with 12 fraction bits.
     - ``narrow_cavity``
   * - DR-04
     - Crossings reset one side at a time
     - ``rst_adc_n`` alone lets the core read six stale words.
       ``rst_core_n`` alone lets the ADC side overwrite unread words and
       replays the last host write.
     - high
     - Each FIFO and the bridge clear from either side, closed until both
       sides are out of reset.
     - ``resets``
   * - DR-05
     - Synchronized ``hresetn`` loses a transfer
     - A write in the first cycle after ``hresetn`` is dropped with OKAY
       while a synchronizer still holds the slave.
     - high
     - The slave is released directly by ``hresetn``, which the system
       releases synchronously.
     - ``bridge_reset``
   * - DR-06
     - Early SRAM clock spends the skew
     - Clocking the SRAMs 0.5 ns early leaves 0.1 ns of the 0.6 ns skew for
       a tree across 2.4 mm.
     - high
     - SRAM clocks balanced, read data captured beside the pins, input hold
       padded inside the wrappers.
     - Sign-off timing at both corners, insertion and skew table
   * - DR-07
     - ``clk_dac`` over the scan budget
     - 16 lanes of 123 flops and a 16-cycle hold register need 33 chains in
       all.
     - high
     - The data-phased slots make the first comb register the hold
       register, about 92 flops a lane.
     - Flop count per domain at the first synthesis
   * - DR-08
     - Segment switch corrupts records
     - ``trig_segment`` in frame 10 of a 64-frame point scales 10 errors by
       1/64, and unplayed points feed stale records to the update.
     - medium
     - Mean over the frames summed, played points kept per segment, errors
       beyond the last played point taken as 0, misplaced triggers ignored
       and flagged.
     - ``triggers``
   * - DR-09
     - No fill profile, drive between pulses
     - A constant setpoint drives the fill feedforward to its limit, and the
       integrator winds up between pulses.
     - medium
     - Fill setpoint ramps to the flattop, drive 0 outside a pulse, states
       cleared at the pulse start, integrator held while clipped.
     - ``triggers``, ``limits``, ``workload``
   * - DR-10
     - Macro supply stripes parallel to Metal5
     - Rotated, the SRAMs' Metal4 stripes run east-west, so Metal5 straps
       meet only some of them.
     - medium
     - No Metal5 power over the macros, TopMetal1 straps cross the stripes
       with stacked vias.
     - Sign-off grid, macro and IR checks
   * - DR-11
     - Host snapshot tears
     - Four words read at about 100 ns each span several frames.
     - medium
     - All snapshot values captured from one update on a host command.
     - ``host``
   * - DR-12
     - Coefficient writes not atomic
     - ``k1`` and ``k2`` written a frame apart give a large model error for
       that frame.
     - medium
     - Settings locked during a pulse and an update, ERROR on a write.
     - ``host``
   * - DR-13
     - Horizon gains shared
     - A cavity whose response phase differs by over 60 degrees diverges
       under learning.
     - low
     - Not changed. The requirements give the gains per segment, and a
       per-cavity scale needs a second multiplier. The limitation is stated
       in the specification.
     - Field Regulator Specification, section 4.4
   * - DR-14
     - Comb latency
     - Combs on the input-rate enable alone take 32 DAC cycles, and the
       latency reaches about 416 ns.
     - low
     - First comb when the word is taken, second comb and first integrator
       in the next cycle.
     - ``workload`` (latency figure)
   * - DR-15
     - Host table update across a pulse
     - A host read-modify-write that spans a pulse loses that pulse's
       update.
     - low
     - ``PULSE_COUNT`` and ``UPDATE_DONE`` in the status, with the procedure
       of the Field Regulator Interface, section 5.1.
     - ``host``
   * - DR-16
     - Drive history too short
     - The block alone takes about 267 ns (3.15 frames) to the CIC peak, so a
       history of 4 frames (339 ns) leaves too little for the loop outside.
     - high
     - ``D`` widened to 1 to 8 frames (679 ns). The history costs 256 flops
       per frame of depth, 2,048 in all, counted in the scan budget.
     - ``closed_loop``, flop count at the first synthesis
   * - DR-17
     - ADC loss leaves the drive on
     - ADC words stop during a pulse, and the pulse never reaches its end,
       so the drive stays on.
     - high
     - A 64-core-cycle input-loss timeout ends the pulse and sets
       ``INPUT_LOST``. Lanes take 0 from the fourth consecutive missing
       word.
     - ``input_loss``
   * - DR-18
     - Core reset leaves a DAC offset
     - ``rst_core_n`` alone stops the drive words, and the lanes hold their
       last value forever.
     - high
     - Lanes clear whenever the output FIFO clears or the schedule
       restarts, and output 0 until the new schedule.
     - ``core_reset_ramp``
   * - DR-19
     - Frame shift overflows the output FIFO
     - After a frame error the frame phase moves, the running schedule no
       longer matches the arriving words, and the output FIFO overflows.
     - high
     - A realign mark travels with the first cavity-0 word after a frame
       error and restarts the schedule with cleared lanes.
     - ``frame_shift``, ``frames``
   * - DR-20
     - Asynchronous FIFO clear can hang
     - A FIFO side cleared asynchronously from the other domain can leave
       the engine waiting on a word that never comes.
     - high
     - Each side's reset crosses as a four-phase clear handshake and acts as
       a synchronous clear.
     - ``resets``
   * - DR-21
     - Core reset repeats a host access
     - ``rst_core_n`` alone returns the core's toggle to 0, and the bridge
       sees the last access as a new request.
     - high
     - The bridge runs the same handshake, ends an open access with ERROR
       and keeps both toggles at 0 until both sides are out of reset.
     - ``bridge_reset``

3 Architecture changes
======================

A later change to the architecture is reviewed in the same way before it is
designed. Reviewers who had no part in the change get the requirements and
the changed plan, work concrete cases through it, and report only faults that
they can show. Each finding gets a row in the table above with its fix and
the run that covers it, and the specification is updated before the RTL.
