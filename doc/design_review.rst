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
Specification holds the result. DR-22 to DR-26 are weaknesses of the RTL
that were found after the reviews. DR-27 to DR-31 come from the review of the
plan for release 2.0 (power recovery), and DR-32 to DR-37 from the review of
the design of its power changes, made before their RTL by a reviewer who had
no part in it, with the requirements and the plan. DR-38 to DR-43 come from
the review of the plan for release 3.0 (the 135 MHz speed grade). DR-44 to
DR-48 are defects of release 3.0, each mended at its cause in release 3.1,
and DR-49 is a further case of DR-44's cause, mended in the same release.

2 Findings
==========

The findings are listed below with the failing case, the severity, the fix
or the reason for none, and the test or run that covers each. Bench runs are
named by their ``+test=`` argument, as in the Field Regulator Specification,
section 10.2. Flow runs are named R01 (first synthesis and trial placement),
R02 (trims of the history, the lanes and the bridge) and R03 (clock gating,
synthesis margin and the placement of record).

.. list-table::
   :header-rows: 1
   :widths: 7 14 27 7 29 16

   * - ID
     - Title
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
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
     - ``phases``, ``workload``
   * - DR-02
     - Wrong drive sample subtracted
     - The block delays the drive by 2.3 to 3 frames, but the observer
       subtracted ``u[n-1]``. The disturbance loop is unstable from
       ``g`` = 0.45 at ``D`` = 3.
     - high
     - Per-cavity drive history, ``u[n-D]`` subtracted.
     - ``loop``
   * - DR-03
     - Direct-form model too coarse
     - A cavity of 200 Hz half-bandwidth has ``c0 + c1`` = 0.22 LSB with
       12-bit direct-form coefficients.
     - high
     - Difference form with a shift on each coefficient, disturbance
       accumulator with 12 fraction bits.
     - ``loop``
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
       releases synchronously. A transfer in the first cycle after it waits
       for the reset handshake and is then served.
     - ``resets``
   * - DR-06
     - Early SRAM clock spends the skew
     - Clocking the SRAMs 0.5 ns early leaves 0.1 ns of the 0.6 ns skew for
       a tree across 2.4 mm.
     - high
     - SRAM clocks balanced, read data captured beside the pins, input hold
       padded inside the wrappers. R03 showed -0.073 ns at four read-capture
       endpoints of record 2 with ideal clocks. The routed R07 passes the
       sign-off slack check in every mode and corner.
     - R03 (placed), R07 sign-off (routed, every mode and corner)
   * - DR-07
     - ``clk_dac`` over the scan budget
     - 16 lanes of 123 flops and a 16-cycle hold register need 33 chains in
       all.
     - high
     - The data-phased slots remove the hold register, and the lane keeps
       only its two integrators, 37 flops. R01 counted 1,526 flops in
       ``clk_dac`` (6 chains), R03 646 (3 chains).
     - R01, R03
   * - DR-08
     - Segment switch corrupts records
     - ``trig_segment`` in frame 10 of a 64-frame point scales 10 errors by
       1/64, and unplayed points feed stale records to the update.
     - medium
     - Mean over the frames summed, played points kept per segment, errors
       beyond the last played point taken as 0, misplaced triggers ignored
       and flagged.
     - ``limits``, ``host``
   * - DR-09
     - No fill profile, drive between pulses
     - A constant setpoint drives the fill feedforward to its limit, and the
       integrator winds up between pulses.
     - medium
     - Fill setpoint ramps to the flattop, drive 0 outside a pulse, states
       cleared at the pulse start, integrator held while clipped.
     - ``workload``, ``limits``, ``frames``
   * - DR-10
     - Macro supply stripes parallel to Metal5
     - Rotated, the SRAMs' Metal4 stripes run east-west, so Metal5 straps
       meet only some of them.
     - medium
     - No Metal5 power over the macros, TopMetal1 straps cross the stripes
       with stacked vias. The sign-off grid and IR checks pass on R07, with
       a static drop of 0.087% at most.
     - R07 sign-off (grid, ir)
   * - DR-11
     - Host snapshot tears
     - Four words read at about 100 ns each span several frames.
     - medium
     - All snapshot values captured from one update on a host command.
     - ``workload``, ``host``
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
       in the Field Regulator Specification, section 4.4.
     - not yet covered
   * - DR-14
     - Comb latency
     - Combs on the input-rate enable alone take 32 DAC cycles, and the
       latency reaches about 416 ns.
     - low
     - The new first difference is loaded into the first integrator when the
       word is taken, and the second integrator is the output register, so
       a word reaches ``dac_data`` 2 DAC cycles after its slot. The workload
       run measures 140.5 ns against the 280 ns limit.
     - ``workload``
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
     - The block alone takes about 3 frames to the CIC peak, so a history of
       4 frames (339 ns) leaves too little for the loop outside.
     - high
     - ``D`` of 1 to 6 frames (509 ns). With the measured latency the block
       takes about 220 ns of it and leaves about 290 ns outside. The history
       costs 256 flops per frame of depth. A depth of 8 put R01 three chains
       over the scan budget, so R02 cut it to 6 (1,536 flops).
     - ``loop``, ``limits``, R01, R03
   * - DR-17
     - ADC loss leaves the drive on
     - ADC words stop during a pulse, and the pulse never reaches its end,
       so the drive stays on.
     - high
     - A 64-core-cycle input-loss timeout ends the pulse and sets
       ``INPUT_LOST``. Lanes take 0 from the fourth consecutive missing
       word.
     - ``frames``
   * - DR-18
     - Core reset leaves a DAC offset
     - ``rst_core_n`` alone stops the drive words, and the lanes hold their
       last value forever.
     - high
     - Lanes clear whenever the output FIFO clears or the schedule
       restarts, and output 0 until the new schedule.
     - ``resets``
   * - DR-19
     - Frame shift overflows the output FIFO
     - After a frame error the frame phase moves, the running schedule no
       longer matches the arriving words, and the output FIFO overflows.
     - high
     - A realign mark travels with the first cavity-0 word after a frame
       error and restarts the schedule with cleared lanes.
     - ``frames``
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
     - ``resets``
   * - DR-22
     - Spurious status event on a reset of the ADC or DAC domain
     - ``rst_adc_n`` or ``rst_dac_n`` alone returns that domain's event
       toggle to 0, and the core sees the change as a ``FRAME_ERROR`` or
       ``OUTPUT_MISSING`` event that did not happen.
     - low
     - Each toggle edge is taken one cycle late and dropped while the FIFO
       between the same two domains is closed.
     - ``resets`` (``OUTPUT_MISSING``: a DAC reset after a missed round, then
       a real miss), ``frames`` (``FRAME_ERROR``)
   * - DR-23
     - A pending pulse with no ADC input locks the host out
     - ``trig_pulse`` arrives while no ADC words come. The pulse stays
       pending until a core reset, and every locked register and memory
       access gets ERROR.
     - high
     - A pending pulse that sees no cavity-0 word for 64 core cycles is
       cancelled and sets ``INPUT_LOST``. Clearing ``run_enable`` also
       cancels it.
     - frames

   * - DR-24
     - Idle gaps between frames shift the output schedule
     - The bus goes idle for 2 to 4 ADC cycles between two frames, which is
       legal. Later frames reach the DAC side after their slots, so cavity
       samples are missed in every later frame (about half of every cavity's
       samples after a gap of 2) until a realign mark restarts the schedule.
       Gaps of 5 to 7 cycles cost one round only. A gap inside a frame
       delays the rest of that frame in the same way.
     - medium
     - Fixed in the capture after the RTL freeze. A marker that does not
       come a whole number of frames after the previous one carries the
       realign mark, and the followers after a gap inside a frame are
       dropped with the rest of that frame, so a delayed word never waits
       at the FIFO head. The outcome of each gap is given in the Field
       Regulator Interface, section 2.1. No layout has been run with it.
     - ``frames``, run record DR24

   * - DR-25
     - The reset synchronizers' test bypass blocks clock gating
     - Every register with a reset is cleared through the bypass
       multiplexer of its reset synchronizer. Synthesis keeps the enable
       multiplexer of every such register, so only 85 bits get clock gates
       and the block synthesizes to 73,922 cells against the ceiling of
       68,000 (R03 to R05).
     - medium
     - Fixed. The synchronizers have no bypass and their flops are not
       scanned. In test mode a reset pin clears its domain at once and is
       released after two shift or capture clocks. 642 gates, 64,836 cells
       (R07).
     - R06, R07, scan shift simulation, ``scan``

   * - DR-26
     - DAC bus not 0 in reset from some start states
     - ``rst_dac_n`` falls while the DAC reset synchronizer holds the state
       it powered up in. If that state is already low, its output has no
       falling edge, and the lanes keep their start state until the first
       ``clk_dac`` edge. ``dac_data`` is then not 0 at that edge (``resets``
       from a random start, seeds 1, 2, 6 and 8 of the first eight, R07 RTL).
     - medium
     - Fixed. ``rst_dac_n`` gates every bit of ``dac_data``, so the bus is 0
       from the fall of the pin on. 288 AND gates, not yet synthesized.
     - ``resets``, ``resets`` from a random start

   * - DR-27
     - Observer gated outside a pulse
     - The plan gated the observer outside a pulse. Words outside a pulse are
       processed as inactive updates, so pulse 2 would start with ``y1`` at
       pulse 1's flattop probe, the lanes would repeat their last sample and
       ``OUTPUT_MISSING`` would rise, an ADC reset while idle would lose the
       realign mark, and an idle snapshot would never become valid.
     - serious
     - Fixed in the plan. The observer is not gated, and only its operand
       registers hold in empty slots (section 11.2).
     - ``workload`` (drive from the first word of each pulse), ``resets``,
       ``host`` (idle snapshot), ``frames``, ``reset_edges`` (core resets
       with the operands held, planted fault
       ``observer_probe_without_reset``)

   * - DR-28
     - Update engine gate closes before ``done`` clears
     - A gate that closes after the last table write passes the edge that
       sets ``done`` but not the one that clears it, so ``UPDATE_DONE`` is
       set again after every clear and ``irq`` stays high at pulse 2's flag
       check.
     - serious
     - Enable must be start or ``busy`` or ``done``. The coarse gate is not
       taken (DR-34), so the finding does not arise.
     - ``workload`` (flags cleared after each update)

   * - DR-29
     - Host writes in every phase
     - The plan's rule that every host register is writable in every phase
       contradicts the register locks, so a ``K1`` write in a pulse would
       succeed.
     - minor
     - A host write opens its unit's gate and the locks are unchanged. With
       no coarse gate, the register file's fine gates open on the write
       strobe itself.
     - ``host`` (refused writes), ``limits``, ``reset_edges`` (resets over
       the copy of a request into ``clk_core``, planted faults
       ``bridge_copy_cleared_by_handshake`` and
       ``bridge_answer_without_settle``)

   * - DR-30
     - Savings costed at the write energy
     - The plan's savings used the SRAM's write energy and the wrong order of
       changes.
     - minor
     - Redone from the breakdown of R12, which also shows that the check
       counts SRAM reads at a fraction of their energy (DR-35).
     - Run record R13 (breakdown)

   * - DR-31
     - Coarse gate on a shared trunk
     - A coarse gate adds 0.2 to 0.3 ns on its branch against 28 ps of
       ``clk_core`` skew margin, and at a shared trunk tap it would delay
       units that stay clocked.
     - serious
     - No coarse gate is taken (DR-33, DR-34). The new fine gates are
       measured in the clock table.
     - Clock table per domain and mode on every layout of release 2.0

   * - DR-32
     - First CIC integrator still ungated
     - The first integrator's proposed enable (its lane's load) reads
       ``slot_active``, which contains the realign mark of the output FIFO's
       entry, a register of ``clk_core``, so its 272 bits would stay clocked
       at ``clk_dac``.
     - serious
     - The enable is the lane's slot from the scheduler's slot register or a
       nonzero integrator, and load, hold and clear are data.
     - Synthesis summary (bits behind gates in ``u_output_scheduler``),
       ``frames``, ``phases``, ``resets`` (DAC resets released at every word
       of a frame, planted fault ``lane_load_stopped``), ``reset_edges``
       (DAC resets in the return to zero, planted fault
       ``cic_output_without_reset``), sign-off power

   * - DR-33
     - No mechanism to balance a gated branch
     - ``clk_core`` skew in R11 is 0.572 ns with the SRAM clock pins
       earliest, so every sink must arrive within 29 ps of the latest today.
       A coarse gate would move its branch by 0.2 to 0.3 ns, and the flow has
       no trunk tap. The new fine gates of the register file and observer
       join the same tree.
     - serious
     - The coarse gate is dropped. The clock table is taken from the clock-
       tree database of each layout before routing.
     - Clock table of R14 onward, sign-off clocks and slack

   * - DR-34
     - Coarse gate saves 0.16 mW
     - Outside an update the enables of the engine's gated registers are
       already 0, so a coarse gate stops only 33 registers and about 40 gate
       clock pins over the 58% of the run that the engine is idle, about 0.16
       mW. Its enable ``update_start`` is also combinational.
     - minor
     - Not taken. The tag registers get enables from the engine's own
       registers instead.
     - Synthesis summary of ``u_update_engine``, sign-off power

   * - DR-35
     - SRAM energy that the check does not see
     - The check weighs the SRAM read energy by independent pin probabilities
       and counts the macros at 2.11 mW, where the counted accesses give
       about 8 mW. Table reads once per point and the record window would
       save about 5 mW in silicon and about 0.6 mW in the check.
     - minor
     - Both figures are reported. The record window is left open as a silicon
       saving of about 2.6 mW, and the table reads once per point save about
       2.0 mW.
     - Run record R13 (SRAM accesses), run record R15 (SRAM power),
       sign-off power, ``tables`` (every table access between two pulses,
       planted faults ``table_flag_host``, ``table_flag_update`` and
       ``table_flag_reset``)

   * - DR-36
     - Estimates of the observer and register file
     - The operand holds save about 0.7 mW, not 1 to 2, and the register file
       about 7.9 mW, so the first design's changes summed to about 11.3 mW
       against 10.36 mW needed.
     - minor
     - Each change is measured on a layout before it is routed, and the
       estimates are replaced by the measured figures.
     - Run records R13 onward

   * - DR-37
     - Own power estimate
     - The design named a power estimate that the project did not have, and
       one that reproduced the sign-off's check would copy it.
     - minor
     - The project's own estimate simulates the workload on the placed
       netlist and runs the router's power analysis with placement
       parasitics, for decisions before routing. The judged figure is the
       sign-off's check on the routed layout.
     - Run record R13 (estimate against the check on R12)

   * - DR-38
     - Capture lateness
     - A capture register clocked later than its macro launches its own paths
       later by as much. The record capture launches the record-to-operand
       path, which had about 0.18 ns to spare at 135 MHz, so a lateness of
       0.5 ns with the half select after the register would miss by 0.2 to
       0.4 ns.
     - serious
     - Each group's lateness is chosen after the tree from the slack of the
       paths that its registers launch, measured in the same run, and the
       half select costs one AND-OR level from a select registered at the
       capture edge (Field Regulator Specification, sections 6 and 12.3).
     - ``make capture-report`` and ``make path-breakdown`` at both grades,
       before and after, in run record R17

   * - DR-39
     - Load condition on the SRAM path
     - The kit has no flip-flop with an enable pin, so a load condition ahead
       of D is a multiplexer on the read path; the plan's capture register
       with an enable would not have gained the 0.36 to 0.49 ns of the cells
       after the pin.
     - serious
     - Every capture register takes ``A_DOUT`` directly and loads through a
       clock gate of its group, whose enable comes from a flip-flop; the
       gate's delay is part of the group's lateness.
     - ``make capture-report``: no cell between any ``A_DOUT`` pin and its
       register (run record R17)

   * - DR-40
     - Basis of the SRAM margins
     - The gains were counted on the flow's extraction, 0.042 ns kinder than
       the sign-off's, which leaves the tables 0.06 to 0.10 ns over their
       floor.
     - minor
     - The margins are judged on the sign-off's timing of the grade.
     - Sign-off timing of ``field_regulator_135`` (run record R17)

   * - DR-41
     - Activity of the grade
     - The bench runs the ADC and DAC at the 120 MHz grade's periods, so the
       grade's workload run has the wrong clock ratios and a shorter update
       window, and its power and IR figures are not the grade's.
     - minor
     - The grade's figures state the activity that they rest on, and the
       project's estimate scales the 120 MHz workload's dynamic power by
       1.125 outside the ``hclk`` domain (``make grade-power``).
     - Power figures of both grades in run record R17

   * - DR-42
     - Eighth recursion cycle
     - An eighth observer cycle would change the cycle count from FIFO read
       to output FIFO write unnoticed, since the bench checks the latency
       only against 280 ns.
     - minor
     - The option is not taken; the observer group meets the period. The
       observer's RTL is that of release 2.1.
     - The observer's RTL files unchanged since release 2.1, and the
       netlist's equivalence with the RTL (``make equiv``) in run record R17

   * - DR-43
     - Loop delay in nanoseconds
     - ``D`` = 4 is 301.7 ns at 135 MHz, not 339 ns.
     - minor
     - The specification gives the range of ``D`` in nanoseconds for each
       grade (section 12.2); the register field is unchanged.
     - None beyond the document

   * - DR-44
     - Early marker phases the schedule late
     - The word of an early marker waits in the engine for the cavity of the
       frame it cuts short and reaches the output FIFO head after the frame
       phase. The schedule starts from it, the later words arrive more than 5
       slots early, and lanes drop drive words until a later realign (598 of
       3,200 lane windows at 120 MHz), with later latencies up to 180.9 ns.
     - high
     - The capture drops the early marker's own frame, and the next marker
       that is not early carries the realign mark, so no word waits in the
       engine and every marked word reaches the head at its frame phase.
     - ``frames``

   * - DR-45
     - SRAM inputs move at a core reset
     - Registers cleared asynchronously by ``rst_core_n`` drive the macros'
       enables, addresses, masks and data through logic, so the reset can move
       a macro input inside its setup or hold window around ``A_CLK`` and
       write a word that no request addressed.
     - high
     - Every register that reaches a macro input through logic only takes a
       synchronous reset from the core's synchronized reset, so each macro
       input changes only at ``clk_core`` edges and is timed against
       ``A_CLK``.
     - ``make sram-inputs`` and ``sram-inputs-fails`` on the synthesized
       netlist

   * - DR-46
     - Read cleared by a core reset ends OKAY
     - A core reset just before the ``hclk`` edge that takes a read answer
       clears the read data at once, while its clear request can reach
       ``hclk`` one cycle late, so the read passes both settle cycles and
       ends OKAY with 0 or mixed bits.
     - high
     - The answer is given after three settle cycles, each of which turns a
       clear request into ERROR, at one more wait state per access.
     - ``make bridge-check`` and ``bridge-check-fails``, ``reset_edges``

   * - DR-47
     - Status shows an end before its flag
     - ``pulse_active`` and ``update_busy`` fall one core cycle before
       ``PULSE_DONE``, ``INPUT_LOST`` or ``UPDATE_DONE`` is set, so a host
       that reads ``STATUS`` once in that cycle takes a finished pulse for
       one cancelled without a flag.
     - medium
     - Each flag is set on the edge on which its status bit falls.
     - ``host``

   * - DR-48
     - Scan enable untimed in capture
     - Every mode holds the root of the scan enable tree constant, so no
       check times the fall of ``scan_en`` at the scan enable pins against
       the OCC launch, three functional periods after its first sampling
       edge (15.9 ns in ``clk_dac`` at 120 MHz).
     - low
     - A capture variant with ``scan_en`` free bounds the fall to three
       functional periods less setup and a 0.5 ns clock latency margin in
       ``clk_core`` and ``clk_dac``, and to
       half the scan period in the ``scan_clk`` domains (Field Regulator
       Specification, section 2.2).
     - ``make scan-enable-check`` and ``scan-enable-check-fails`` at both
       grades

   * - DR-49
     - Followers of a refused marker go ahead of the realign
     - After ``rst_adc_n`` a marker can meet the input FIFO while the clear
       handshake still keeps it closed. The capture cleared its frame-drop
       flag at that marker anyway, so the followers written once the FIFO
       opened reached the output FIFO ahead of the next marker's realign
       word. The schedule restarted from that word's late arrival, and the
       output FIFO then dropped a drive word every 14 core cycles until a
       later realign, with ``OUTPUT_MISSING`` set in steady traffic.
     - high
     - A marker that the FIFO does not take, closed or full, drops its whole
       frame, so the first word written after it is the next marker's
       marked cavity-0 word, which reaches the head at its frame phase.
     - ``resets``

3 Architecture changes
======================

A later change to the architecture is reviewed in the same way before it is
designed. Reviewers who had no part in the change get the requirements and
the changed plan, work concrete cases through it, and report only faults that
they can show. Each finding gets a row in the table above with its fix and
the run that covers it, and the specification is updated before the RTL.

After R01 the drive history was cut from 8 to 6 frames to meet the scan
budget, which changes the fix of DR-16. The derivation is in the Field
Regulator Specification, section 9.4.

After R05 the reset synchronizers lost their test bypass (DR-25). The change
was made from the runs named in its row and has not had a review of the kind
described above.
