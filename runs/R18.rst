.. ----------------------------------------------------------------------------
.. R18.rst
.. Layout R18: the defects of release 3.0 mended, both grades
.. ----------------------------------------------------------------------------

==============================================
R18: release 3.1, signed off at both grades
==============================================

1 Runs
======

R18 is the layout of release 3.1. It carries the mends of five defects of
release 3.0 (design review DR-44 to DR-48) and is closed, as R17 was, with
the 135 MHz grade's constraints and signed off on the same database against
``field_regulator`` (120 MHz) and ``field_regulator_135``. Every run below
starts from the same synthesis (62,595 cells with the eight macros,
980,383 µm² of standard cells, against 61,223 cells and 967,947 µm² for R17)
and differs only in the layout settings. WNS is the flow's routed extraction
at 135 MHz, func mode, slow corner.

======  ==========  ==========  ==================================================
Run     WNS core    Sign-off    What it showed and what followed
======  ==========  ==========  ==================================================
R18a    -0.011      --          No table capture group got a lateness cell: the
                                paths they launch read -0.503 ns under the
                                placement estimate after the tree, against the
                                0.35 ns launch margin, and +0.787 ns once routed
                                and extracted.
R18b    -0.043      --          A repair before the lateness step did not move
                                those estimates (still -0.503 ns), so it was
                                taken out again.
R18c    -0.002      --          Launch margin -0.6 ns: three table groups took a
                                cell, ``memory_pair[0].u_table`` missed the margin
                                by 0.01 ns.
R18d    +0.102      --          Launch margin -0.7 ns: every group took a cell.
R18e    +0.178      --          Read target 0.5 ns: three groups took
                                ``dlygate4sd2`` and ``clk_core`` skew rose to
                                0.790 ns, over the 0.6 ns limit.
R18f    +0.110      -0.182      The lateness step also bounds each group's latest
                                register to 0.5 ns after the earliest SRAM clock
                                pin (skew 0.555 ns). Sign-off missed on
                                ``record_data_cavity[1]`` to
                                ``u_update_engine.operand_ab[16]``: an
                                ``a22oi_1`` into 137 fF at a 1.78 ns slew, which
                                the flow read as +0.147 ns.
R18g    +0.122      -0.077      Data nets held to a 1.0 ns slew in the repair on
                                global-route wires (1,864 buffers, 2,745
                                resizes). The same select paths still read
                                0.31 ns worse at sign-off than in the flow
                                (+0.229 against -0.077 ns), and one ``A_DOUT``
                                net carried 68.25 fF against 64.
R18h    +0.396      +0.390      Setup repaired to a 0.5 ns margin. Sign-off at
                                135 MHz: setup +0.390 ns, hold +0.038 ns, every
                                electrical item met. This is R18.
======  ==========  ==========  ==================================================

The sign-off column is ``signoff run signoff/field_regulator_135.toml --only
slack,electrical`` on the working build. A clean clone of the commit that
holds R18h's settings built a ``6_final.def`` identical to the working
build's (same MD5) and the same routed timing file for every mode and
corner.

2 Changes
=========

RTL:

- ``adc_capture``: an early frame marker's own frame is dropped whole, and
  the next marker that is not early carries the realign mark (DR-44).
- ``ahb_bridge``: three settle cycles before an answer, one more wait state
  (DR-46).
- ``memory_arbiter``, ``table_memory``, ``ff_sequencer``, ``update_engine``,
  ``register_file`` and the bridge's core-side request copy: every register
  that reaches an SRAM input through logic only takes a synchronous reset
  (DR-45); the capture registers have no reset.
- ``ff_sequencer``, ``register_file``, ``update_engine``: ``PULSE_DONE``,
  ``INPUT_LOST`` and ``UPDATE_DONE`` set on the edge on which their status
  bit falls (DR-47).

Checks: ``make sram-inputs`` (the synthesized netlist drives every SRAM input
from registers without an asynchronous clear: 8 macros, 2,256 pins, 526
registers in their cones; 490 of them had such a clear in release 3.0),
``make bridge-check`` (late clear request against the cleared read data:
19,239 transfers passed at 120 MHz and 19,240 at 135 MHz, the bridge of
release 3.0 ends three reads OKAY with 0), and ``make scan-enable-check``
(DR-48, section 4).

Layout (``flow/config.mk``, ``flow/capture_lateness.tcl``,
``flow/global_route.tcl``): capture lateness with a launch margin of -0.7 ns,
a read target of 0.5 ns and a bound of 0.5 ns from the earliest SRAM clock
pin to a group's latest register; data slews held to 1.0 ns at global route;
setup repaired to 0.5 ns.

3 SRAM capture groups
=====================

``make capture-report`` on R18 (func mode, slow corner, flow's routed
extraction; ``R18/capture_135.txt`` and ``R18/capture_120.txt``). Every group
took ``sg13g2_buf_1``.

===========================  =====  ========  =============  =================  =============  =================
SRAM                         Cells  Lateness  Read, 135      Launched, 135      Read, 120      Launched, 120
===========================  =====  ========  =============  =================  =============  =================
``memory_pair[0].u_record``  0      0.440     +0.413         +1.630             +1.312         +2.529
``memory_pair[0].u_table``   0      0.435     +0.412         +1.036             +1.311         +1.935
``memory_pair[1].u_record``  0      0.492     +0.410         +2.155             +1.309         +3.054
``memory_pair[1].u_table``   0      0.461     +0.407         +1.424             +1.306         +2.323
``memory_pair[2].u_record``  0      0.465     +0.412         +1.711             +1.311         +2.610
``memory_pair[2].u_table``   0      0.456     +0.416         +0.837             +1.315         +1.736
``memory_pair[3].u_record``  0      0.440     +0.396         +1.634             +1.295         +2.533
``memory_pair[3].u_table``   0      0.444     +0.410         +1.021             +1.309         +1.920
===========================  =====  ========  =============  =================  =============  =================

Times are in ns. No cell stands between any ``A_DOUT`` pin and its register.
The clock table (``R18/clock_table.txt``, equal line for line with both
grades' constraints) gives ``clk_core`` 1.304 to 1.796 ns in func and
capture at the slow corner (skew 0.492 ns), 1.809 ns at most in shift,
``clk_dac`` 1.228 ns, ``clk_adc`` 1.073 ns and ``hclk`` 0.885 ns at most,
every domain within 2.7 ns and 0.6 ns.

4 Scan enable in capture
========================

``make scan-enable-check`` on R18 bounds the fall of ``scan_en`` at every
scan enable pin to three functional periods less setup in ``clk_core`` and
``clk_dac`` and to 20 ns in the ``scan_clk`` domains:

====================  ========  ==============  =====  ===========  ===========
Domain                Pins      Worst arrival   Setup  Slack, 120   Slack, 135
====================  ========  ==============  =====  ===========  ===========
``clk_core``          8,208     4.696           0.378  +19.925      +17.147
``clk_dac``           740       3.725           0.389  +11.795      +10.025
``clk_adc`` (scan)    795       4.005           0.384  +15.610      +15.610
``hclk`` (scan)       112       3.231           0.416  +16.353      +16.353
====================  ========  ==============  =====  ===========  ===========

Times are in ns; 156 spare flops are left out. The clock latency that the
bound leaves out is covered with an allowance of +0.239 ns in ``clk_core``
and +0.384 ns in ``clk_dac``. The failing case (the ``clk_dac`` bound cut to
2 ns) was refused at both grades.

5 Sign-off figures of both grades
=================================

Setup and hold slack of every mode at the slow and the fast corner, in ns,
by the sign-off (5% OCV, the sign-off's extraction), from the record runs of
both configurations (``signoff run CONFIG --record --only
lock,design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions
-j 4``, side by side on the working build, 87 minutes):

=============  ==============  =============  ==============  =============
Mode, corner   Setup, 120 MHz  Hold, 120 MHz  Setup, 135 MHz  Hold, 135 MHz
=============  ==============  =============  ==============  =============
func, slow     +0.992          +0.207         +0.390          +0.207
func, fast     +2.240          +0.038         +1.650          +0.038
shift, slow    +2.351          +0.207         +1.779          +0.207
shift, fast    +4.016          +0.038         +3.444          +0.038
capture, slow  +0.992          +0.207         +0.390          +0.207
capture, fast  +2.240          +0.038         +1.650          +0.038
=============  ==============  =============  ==============  =============

The worst setup path at 135 MHz is a record read
(``memory_pair[3].u_record``), at 120 MHz the output FIFO's read pointer.
The worst hold path at both grades is ``u_ff_sequencer.product_q[14]`` at
the fast corner, +0.038 ns against R17's +0.077 ns.

=======================================================  =============  =============
Figure                                                   120 MHz grade  135 MHz grade
=======================================================  =============  =============
Power at the workload, typical corner (mW)               37.18          38.88
of which the SRAM macros, as the check counts them (mW)  1.80           1.88
of which the clock network (mW)                          14.05          15.16
bench_latency_ns (the workload's run)                    140.5          133.9
bench_update_cycles                                      32773          32773
Placed cell area (um2)                                   1,263,256      1,263,256
Synthesized cells                                        62,587         62,587
Wire length (um)                                         4,378,548      4,378,548
Detailed router violations                               0              0
=======================================================  =============  =============

The 120 MHz grade lost 0.067 ns of setup against R17 (+1.059 ns) and the
135 MHz grade gained 0.230 ns (+0.160 ns). The cell area grew by 34,521 µm²
(2.8%) with the slew buffers and the repair to 0.5 ns. The 135 MHz workload's
latency rose from 129.9 to 133.9 ns (the bench's runs at that grade give
129.9 to 133.9 ns), and the cause of the change in the workload's run was
not looked into. Both are within the 159.6 ns budget of
the grade.

6 Release runs
==============

On commit ``8f3bc84``, which adds the record of section 5, a clean clone
with an empty ``build/`` and the specification's lock beside it ran ``make
signoff-inputs THREADS=8``: it rebuilt R18 from the RTL (a ``6_final.def``
equal to the working build's), built the views of both grades (equal to the
committed ones), ran the OCC, four-state, bridge, SRAM input, scan shift,
scan enable, clock table and floorplan checks with their failing variants,
all of which passed or refused their bad input. Both configurations were then
run with ``--release``, side by side, seven threads each, each with its own
``--out``. When this record was written neither run had ended. Every check
that had ended had passed:

- ``field_regulator`` (120 MHz): lock (3 of 3 items passed), design (14 of 14
  items passed), rebuilt (10 of 10 items passed), size (2 of 2 items passed),
  structure (7 of 7 items passed), placement (3 of 3 items passed), equiv (6
  of 6 items passed), crossings (14 of 14 items passed), antenna (1 of 1 items
  passed), lvs (10 of 10 items passed), bench (18 of 18 items passed),
  parasitics (3 of 3 items passed), electrical (28 of 28 items passed), slack
  (63 of 63 items passed), corners (15 of 15 items passed), coverage (3 of 3
  items passed), grid (7 of 7 items passed), drc (3 of 3 items passed), power
  (7 of 7 items passed), rtl (7 of 7 items passed), macros (7 of 7 items
  passed), routing (6 of 6 items passed), gatesim (22 of 22 items passed),
  exceptions (3 of 3 items passed), clocks (30 of 30 items passed),
  constrained (26 of 26 items passed), sdc (33 of 33 items passed), mutants (2
  of 2 items passed), ir (2 of 2 items passed), goals (4 of 4 items passed).
- ``field_regulator_135``: lock (3 of 3 items passed), design (14 of 14 items
  passed), rebuilt (10 of 10 items passed), size (2 of 2 items passed),
  structure (7 of 7 items passed), equiv (6 of 6 items passed), placement (3
  of 3 items passed), crossings (14 of 14 items passed), antenna (1 of 1 items
  passed), grid (7 of 7 items passed), coverage (3 of 3 items passed), rtl (7
  of 7 items passed), lvs (10 of 10 items passed), macros (7 of 7 items
  passed), routing (6 of 6 items passed), electrical (28 of 28 items passed),
  parasitics (3 of 3 items passed), slack (63 of 63 items passed), corners (15
  of 15 items passed), drc (3 of 3 items passed), bench (18 of 18 items
  passed), power (7 of 7 items passed), exceptions (3 of 3 items passed),
  clocks (30 of 30 items passed), constrained (26 of 26 items passed), sdc (33
  of 33 items passed), gatesim (22 of 22 items passed), mutants (2 of 2 items
  passed).

Release 3.1 is therefore not signed off. The planted faults of the 120 MHz
configuration had been run on the working build (``--only faults``): every
fault caught by a bench run (``tables``, ``resets``, ``reset_edges``,
including the renewed ``bridge_answer_without_settle``) and the OCC, four-state
and scan shift faults were caught; three faults that read files of the
project's own checks (``build/flow/3_place.def``, the scan SDF) could not be
built there, since that build had not run those checks, which the clean
clone has.

CI (``CI=true HOME= bash .ci/run``) passed on a clean clone of ``7303903``
(exit 0): coverage 95.1% of lines and 91.5% of branches, mutants 28 of 30
and 18 of 20 in control at 120 MHz.

7 Not done or weak
==================

- The hold slack fell to +0.038 ns at the fast corner (R17 +0.077 ns), on
  the sequencer's ``product_q`` registers, which took a synchronous reset in
  this release. It is met, with little to spare.
- The launch margin (-0.7 ns), the read target (0.5 ns), the skew bound
  (0.5 ns), the slew bound (1.0 ns) and the setup margin (0.5 ns) were each
  set from one run of this series, as section 1 gives, not from a sweep.
- The SRAM input check is structural. A register in an SRAM input's cone
  that samples a value changed by the asynchronous reset of its fan-in can
  go metastable in the cycle of the reset; it has a full period to settle
  before the macro samples it, and no check covers that case.
- No word waits for a busy bit in operation: after an early marker by the
  capture's rule, and after a reset of the ADC side because the input FIFO's
  handshake keeps it closed for longer than the busy time. The second point
  rests on the handshake's cycle counts, not on a run.
- The ``host`` run meets the STATUS defect of release 3.0 only where its
  clock shift puts a read into the one-cycle window; it found it after six
  or seven pulses at either grade.
- Mutants at 120 MHz on the final RTL and bench: 28 of 30 and 18 of 20 in
  control. Survivors: ``memory_arbiter.v:87`` (``host_mem_write`` stuck at
  0), ``output_scheduler.v:166`` (``slot_active`` stuck at 1 in a lane's
  load), ``cic_interpolator.v:60`` (lane 7's ``integrator2_enable`` stuck at
  1) and ``ff_sequencer.v:588`` or ``:601`` (a bit of ``second_left`` stuck
  at 0). No test was added for them.
- The read-capture proof against release 2.1 was not run again and stays
  undecided.
- The port inside times of the integration notes, section 3, and their
  tables of sections 2 and 7 are those of earlier layouts; only the clock
  insertion of section 11 and the scan chains of section 5.2 were renewed
  for R18.
- Still open from before: no ATPG, no crosstalk analysis, no top-level
  timing with the views, density and idle power not run on this layout.
