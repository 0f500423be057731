.. ----------------------------------------------------------------------------
.. R19.rst
.. Layout R19: frames after an ADC reset, both grades
.. ----------------------------------------------------------------------------

================================================
R19: release 3.1, signed off at both grades
================================================

1 Runs
======

R19 is the layout of release 3.1. Against R18 it carries one RTL change: a
frame marker that the input FIFO does not take drops its whole frame (design
review DR-49). It is closed with the 135 MHz grade's constraints and R18's
settings, and signed off on the same database against ``field_regulator``
(120 MHz) and ``field_regulator_135``. WNS is the flow's routed extraction at
135 MHz, func mode, slow corner; the sign-off column is ``signoff run
signoff/field_regulator_135.toml --only slack,electrical`` on the working
build.

======  ==========  ==========  ==================================================
Run     WNS core    Sign-off    What it showed and what followed
======  ==========  ==========  ==================================================
R19a    +0.145      +0.120      Electrical failed: two SRAM read nets of
                                ``memory_pair[2]`` carried 68.96 and 65.00 fF
                                against the macro's 64 fF. Their capture
                                registers stood 300 um from their pins.
R19b    --          --          Stopped after the clock tree. The port buffer of
                                ``rst_adc_n`` placed at its loads left the same
                                348.8 um move.
R19c    +0.314      +0.295      Added cells legalized alone. Every electrical
                                item met, hold +0.086 ns. This is R19.
======  ==========  ==========  ==================================================

The cause in R19a was the legalization after the clock-tree repair. When
the repair has to add a buffer behind a reset port, the default legalizer
re-legalized the whole block from the global placement:

::

   total displacement     830666.2 u
   average displacement       11.0 u
   max displacement          348.8 u
   delta HPWL                    9 %

The capture registers, which the flow puts beside their ``A_DOUT`` pins, were
pulled back to the logic band below the macros. R18a to R18f show the same
displacement (349.7 to 354.1 um), and R18g's 68.25 fF read net was the same
fault. R18h, the layout of R18, needed no port buffer and did not move. A
trial on the placed database reproduced it with one added buffer (720,402 um
in all), and the router's diamond legalizer placed that buffer with 1.2 um of
movement. R19c legalizes through that hook (``tools/pnr_hooks.tcl``): 5.7 um
at most. A clean clone of ``549875b`` built a ``6_final.def`` equal to the
working build's (MD5 ``8678f66e``).

2 Changes
=========

RTL: ``adc_capture`` sets its frame-drop flag at a marker that the FIFO does
not take (``fifo_ready`` low, while the clear handshake keeps the FIFO closed
or when it is full), so that marker's followers are dropped with it.

Bench: run ``resets`` adds ten ADC resets of 20 to 170 ns at random phases in
two flattops of pure feedforward with frames back to back and a new drive in
every frame. Each release puts the first marker on capture edge 2 to 6, where
the FIFO is closed at any phase. With the ``adc_capture.v`` of ``0ea90d7``,
before the change, the run failed at both grades and both seeds (the bench
built with the sign-off's options but without optimization), on a lane that
took a drive word late after the release:

::

   resets: DAC lane 0: slot 15334 phase 0: output (4036, -1036), model (4045, -1033)
   resets: DAC lane 4: slot 14840 phase 0: output (5044, -204), model (5053, -201)

On the changed RTL all four pass (1,360 us of simulated time).

Scan enable check: the ``clk_core`` and ``clk_dac`` bounds give up 0.5 ns
for clock latency, and the check allows the latency that the bound leaves
out down to -0.5 ns. On R19 the OCC synchronizer's clock arrives 0.009 ns
after the wire plus the earliest gated clock in ``clk_core``, which the check
refused with no margin.

3 SRAM capture groups
=====================

``make capture-report`` on R19 (func mode, slow corner, flow's routed
extraction; ``R19/capture_135.txt`` and ``R19/capture_120.txt``). Every group
took ``sg13g2_buf_1``, and no cell stands between any ``A_DOUT`` pin and its
register.

===========================  =====  ========  =============  =================  =============  =================
SRAM                         Cells  Lateness  Read, 135      Launched, 135      Read, 120      Launched, 120
===========================  =====  ========  =============  =================  =============  =================
``memory_pair[0].u_record``  0      0.419     +0.358         +1.851             +1.257         +2.750
``memory_pair[0].u_table``   0      0.413     +0.353         +1.227             +1.252         +2.126
``memory_pair[1].u_record``  0      0.476     +0.352         +2.325             +1.251         +3.224
``memory_pair[1].u_table``   0      0.468     +0.354         +1.782             +1.253         +2.681
``memory_pair[2].u_record``  0      0.403     +0.323         +1.741             +1.222         +2.640
``memory_pair[2].u_table``   0      0.392     +0.314         +1.364             +1.213         +2.263
``memory_pair[3].u_record``  0      0.458     +0.402         +1.667             +1.301         +2.566
``memory_pair[3].u_table``   0      0.463     +0.407         +1.348             +1.306         +2.247
===========================  =====  ========  =============  =================  =============  =================

Times are in ns. The clock table (``R19/clock_table.txt``, 135 MHz grade)
gives ``clk_core`` 1.339 to 1.815 ns in func and capture at the slow corner
(skew 0.476 ns), 1.912 ns at most in shift, ``clk_dac`` 1.208 ns,
``clk_adc`` 1.828 ns (``scan_clk``) and ``hclk`` 1.770 ns (``scan_clk``) at
most, every domain within 2.7 ns and 0.6 ns.

4 Scan enable in capture
========================

``make scan-enable-check`` on R19:

====================  ========  ==============  =====  ===========  ===========
Domain                Pins      Worst arrival   Setup  Slack, 120   Slack, 135
====================  ========  ==============  =====  ===========  ===========
``clk_core``          8,208     5.311           0.378  +18.810      +16.032
``clk_dac``           740       3.595           0.390  +11.424      +9.654
``clk_adc`` (scan)    795       4.355           0.417  +15.228      +15.228
``hclk`` (scan)       112       3.894           0.403  +15.703      +15.703
====================  ========  ==============  =====  ===========  ===========

Times are in ns; 151 spare flops are left out. The clock latency allowance is
-0.009 ns in ``clk_core`` and +0.222 ns in ``clk_dac``, within the 0.5 ns
margin. The cut ``clk_dac`` bound and a margin that no layout meets were
refused at both grades.

5 Sign-off figures of both grades
=================================

Setup and hold slack of every mode at the slow and the fast corner, in ns,
by the sign-off (5% OCV, the sign-off's extraction), from the record runs of
both configurations (``signoff run CONFIG --record --only
lock,design,size,placement,slack,sdc,constrained,exceptions -j 4``, side by
side on the working build, 21 minutes):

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

Against R18 the 135 MHz grade lost 0.095 ns of setup (+0.390 ns) and the
120 MHz grade gained 0.017 ns; hold rose from +0.038 to +0.086 ns. The record
runs renewed the layout's figures in ``signoff.csv``: 62,816 synthesized
cells (62,587 in R18), 1,246,150 um2 of placed cells (1,263,256), 81,351
timed endpoints. The bench, power and wire length rows stay those of R18 and
were compared by the release runs' record check (section 6).

6 Release runs
==============

On commit ``60267d9``, which adds the record of section 5, a clean clone
with an empty ``build/`` and the specification's lock beside it had run
``make signoff-inputs THREADS=8`` (at ``549875b``, whose later commits add
the views, the scan result and the record): it rebuilt R19 from the RTL (a
``6_final.def`` equal to the working build's), built the views of both
grades, ran the OCC, four-state, bridge, SRAM input, scan shift, scan
enable, clock table and floorplan checks with their failing variants, all of
which passed or refused their bad input. ``make handoff-views`` there gave
the views committed in ``8a3e4f5``. Both configurations were then run with
``--release``, side by side, seven threads each, each with its own ``--out``
(from 03:57). They ended as follows:

::

   SIGNOFF PASS field_regulator_135: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS field_regulator: 32 passed; not applicable: frozen, levels

``field_regulator_135`` passed lock (3 of 3), design (14 of 14), rebuilt (10
of 10), size (2 of 2), structure (7 of 7), equiv (6 of 6), antenna (1 of 1),
placement (3 of 3), crossings (14 of 14), grid (7 of 7), lvs (10 of 10),
bench (18 of 18), drc (3 of 3), macros (7 of 7), coverage (3 of 3), routing
(6 of 6), parasitics (3 of 3), electrical (28 of 28), power (7 of 7), slack
(63 of 63), corners (15 of 15), rtl (7 of 7), gatesim (22 of 22), exceptions
(3 of 3), clocks (30 of 30), constrained (26 of 26), sdc (33 of 33), mutants
(2 of 2), ir (2 of 2), goals (3 of 3), record (19 of 19) in 8,556 s (the
last check). ``field_regulator`` passed lock (3 of 3), design (14 of 14),
rebuilt (10 of 10), size (2 of 2), structure (7 of 7), equiv (6 of 6), grid
(7 of 7), antenna (1 of 1), bench (18 of 18), crossings (14 of 14),
placement (3 of 3), lvs (10 of 10), macros (7 of 7), rtl (7 of 7), drc (3 of
3), coverage (3 of 3), routing (6 of 6), power (7 of 7), parasitics (3 of
3), electrical (28 of 28), slack (63 of 63), corners (15 of 15), gatesim (22
of 22), clocks (30 of 30), exceptions (3 of 3), constrained (26 of 26), sdc
(33 of 33), mutants (2 of 2), ir (2 of 2), goals (4 of 4), faults (14 of
14), record (19 of 19). The record check compared every figure with
``signoff.csv``; power and wire length, which the record runs of R19 did not
renew, were within 2% (135 MHz: 39.17 mW against 38.88 mW recorded,
4,307,608 um against 4,378,548).

Release 3.1 is therefore signed off at both grades on ``60267d9``. The
release runs' figures are below.

=======================================  =============  =============
Figure                                   120 MHz grade  135 MHz grade
=======================================  =============  =============
Power at the workload, typical (mW)      37.38          39.17
Static IR drop, worst rail               0.107% (VSS)   0.120% (VSS)
bench_latency_ns                         140.5          133.9
bench_update_cycles                      32,773         32,773
Coverage, lines and branches             95.1%, 91.5%   95.1%, 91.5%
Mutants caught, all and control          28/30, 18/20   28/30, 17/20
Planted faults caught                    14 of 14       none listed
=======================================  =============  =============

CI (``CI=true HOME= bash .ci/run``) passed on a clean clone of ``60267d9``
(exit 0): coverage 95.1% of lines and 91.5% of branches, mutants 28 of 30
and 18 of 20 in control at 120 MHz.

7 Not done or weak
==================

- Power, IR drop, coverage, mutants, wire length and the bench figures of
  R19 come from the release runs; ``signoff.csv`` keeps R18's power and wire
  length rows, within 2% of R19's.
- The ``resets`` run places every ADC release so that the first marker
  meets capture edge 2 to 6, where the input FIFO is closed at any clock
  phase, and every reset falls 62 to 78 ns after a marker's capture. A
  marker at edges 7 to 9, where the FIFO may or may not be open, and a reset
  that cuts a cavity-0 word in flight are not run, because the model cannot
  tell whether that word was taken. Its lanes are not compared from the fall
  of the reset to the realign.
- The run's failure on the RTL before the mend was seen in a build without
  optimization, not in the sign-off's own build. No planted fault of the
  sign-off covers DR-49.
- That no other path lets a word go ahead of a marked word rests on
  reasoning: the input FIFO, the engine and the output FIFO keep order, a
  refused follower is of the marked frame, and the output schedule restarts
  from a cavity-0 word after the output FIFO reopens.
- The scan enable bound gives up 0.5 ns to clock latency; the allowance in
  ``clk_core`` is -0.009 ns, so the bound without that margin would not be
  conservative on R19.
- The hold slack is +0.086 ns at the fast corner, and the layout settings of
  R18 (launch margin, read target, skew bound, slew bound, setup margin)
  were each set from one run.
- The SRAM input check is structural, the read-capture proof stays
  undecided, and density, idle power, ATPG, crosstalk and top-level timing
  were not run on R19.
- Mutant survivors got no new test: ``memory_arbiter.v:87``,
  ``output_scheduler.v:166``, ``cic_interpolator.v:60`` and
  ``ff_sequencer.v:601`` at 120 MHz, and at 135 MHz also ``sync_bit.v:18``
  (a read-pointer synchronizer flop of the input FIFO stuck at 0) and a
  second mutant at ``ff_sequencer.v:601``.
- The integration notes keep R10's density figures in section 9. Their
  section 6 gives R19's IR drops of both rails at both grades, and the idle
  power of release 2.0, since idle power was not run on R19.
