.. ----------------------------------------------------------------------------
.. R17.rst
.. Layout R17: one layout signed off at 120 MHz and at 135 MHz
.. ----------------------------------------------------------------------------

===================================================
R17: the 135 MHz grade, signed off with the 120 MHz
===================================================

1 Runs
======

R17 is the layout of release 3.0. It is closed with the constraints of the
135 MHz grade and signed off on the same database against both grades'
configurations, ``field_regulator`` (120 MHz) and ``field_regulator_135``.
In a clean clone of commit ``9b995d5`` with an empty ``build/`` and the
specification's lock beside it, ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` (122 minutes in all, the 135 MHz run ending 26 minutes before
the 120 MHz one) rebuilt the layout from the RTL (synthesis to GDS in about
four minutes), built the hand-off views and clock tables of both grades,
ran the project's own checks and then both sign-off runs side by side,
seven threads each. Both ended in ``SIGNOFF PASS``::

    PASS  bench        18 of 18 items passed, 3677 s
    PASS  gatesim      22 of 22 items passed, 4244 s
    PASS  mutants      2 of 2 items passed, 4400 s
    PASS  drc          3 of 3 items passed, 4814 s
    PASS  faults       14 of 14 items passed, 1836 s
    SIGNOFF PASS field_regulator: 31 passed; not applicable: frozen, levels, record

    PASS  bench        18 of 18 items passed, 2289 s
    PASS  gatesim      22 of 22 items passed, 4602 s
    PASS  mutants      2 of 2 items passed, 4797 s
    PASS  ir           2 of 2 items passed, 4914 s
    PASS  drc          3 of 3 items passed, 5103 s
    SIGNOFF PASS field_regulator_135: 30 passed; not applicable: frozen, levels, faults, record

The layout that the clean clone built is the one of the working runs below:
its routed timing of every mode and corner at 135 MHz
(``build/flow/timing_final/135``) equals that of the working build line for
line. ``runs/signoff.csv`` holds the rows that both runs wrote, and the scan
result of the run is committed in ``tests/scan/scan_result.txt``. The release
runs are reported in section 7.

Before R17 one layout decided something:

- R15 timed at 135 MHz (``make path-breakdown SPEED_GRADE=135`` on the
  rebuilt R15 database): ``clk_core`` misses by 0.408 ns, every miss on an
  SRAM read path, with one to seven cells between ``A_DOUT`` and the capture
  register (``R17/capture_R15_135.txt``).
- R17a, the RTL of release 3.0 with R15's layout settings, at global route
  with the 135 MHz constraints: ``clk_core`` −0.217 ns, TNS −27.1 ns on 362
  endpoints, all on SRAM read paths. The worst path
  (``memory_pair[3].u_record``) had the macro's clock-to-output of 6.813 ns,
  a ``buf_1`` that timing repair had put on the read net (0.338 ns), and a
  scan flop's setup of 0.421 ns; the capture register's clock arrived
  0.13 ns after the macro's. Every other group met. The repair buffers on
  the read nets decided the next change: capture registers moved beside
  their pins after global placement, read nets held from repair from the
  floorplan on, and the lateness of each capture group chosen after the
  tree (Field Regulator Specification, section 12.3).

R17 with those changes routed at +0.253 ns (135 MHz, flow's extraction) and
was not changed further.

2 Changes
=========

RTL (commit ``25e0766``): records capture the whole 64-bit word as the
tables do, and the half is selected after the register by the arbiter's data
tag; the arbiter registers each memory's capture enable one cycle ahead, from
the next owner, the sequencer's next point change
(``table_capture_next``) and ``pulse_active_next``, and the read tags. Every
``A_DOUT`` pin drives the D pin of its register, and every capture register's
clock gate takes its enable from a flip-flop. The records add 128 flops, so
the chains grew from 31 to 32 (8,743 scan flops, 300 at most in a chain, all
32 scan port pairs used). Synthesis at the 135 MHz grade's constraints gave
61,223 cells and 1,110 clock gates (967,947 µm²), against 60,468 and 1,093
(948,075 µm²) for R15.

Layout (commit ``567e043``): ``flow/sram_capture.tcl`` holds the 512 read nets
from repair after the floorplan and puts each capture register beyond the
halo beside its pin after global placement; ``flow/capture_lateness.tcl``
tries a lateness cell before each clock gate of a capture group after the
tree and keeps the one that brings the read slack to 0.35 ns while the
group's launched paths keep 0.35 ns and the lateness stays within 0.3 ns.
In R17 it chose ``sg13g2_buf_1`` (about 0.10 ns) for
``memory_pair[0].u_record``, ``memory_pair[2].u_record``,
``memory_pair[3].u_record`` and ``memory_pair[3].u_table``, and none for the
others, whose read slack already stood at 0.36 ns or whose launched paths had
less than 0.35 ns (``memory_pair[0].u_table`` launched at +0.131 ns under the
estimate after the tree).

Constraints (commit ``d226b46``): one table of periods and uncertainties
per grade (``constraints/grade_120.sdc``, ``grade_135.sdc``); with the 120 MHz
table the path breakdown of R15 is equal, line for line, to the one made with
the constraints of release 2.1.

3 SRAM capture groups
=====================

``make capture-report`` on the routed database (func mode, slow corner, 5%
OCV, flow's routed extraction; ``R17/capture_135.txt``,
``R17/capture_120.txt``, and ``R17/capture_R15_135.txt`` for R15). Cells are
the most that any read path of the group passes between pin and register,
lateness is the latest capture register's clock arrival after the macro's,
and the launched slack is the worst setup slack of any path that the group's
registers start.

===========================  =========  ============  =============  =========  ============  =============  =================  =============  =================
SRAM                         R15 cells  R15 lateness  R15 read, 135  R17 cells  R17 lateness  R17 read, 135  R17 launched, 135  R17 read, 120  R17 launched, 120
===========================  =========  ============  =============  =========  ============  =============  =================  =============  =================
``memory_pair[0].u_record``  7          0.327         -0.296         0          0.480         +0.427         +1.145             +1.326         +2.044
``memory_pair[0].u_table``   3          0.355         -0.160         0          0.339         +0.317         +1.311             +1.216         +2.210
``memory_pair[1].u_record``  5          0.447         -0.408         0          0.361         +0.365         +1.756             +1.264         +2.655
``memory_pair[1].u_table``   3          0.337         -0.378         0          0.361         +0.366         +1.362             +1.265         +2.261
``memory_pair[2].u_record``  5          0.370         -0.355         0          0.450         +0.355         +1.143             +1.254         +2.042
``memory_pair[2].u_table``   3          0.380         -0.302         0          0.320         +0.253         +1.332             +1.152         +2.231
``memory_pair[3].u_record``  5          0.333         -0.313         0          0.451         +0.409         +1.637             +1.308         +2.536
``memory_pair[3].u_table``   3          0.334         -0.176         0          0.436         +0.385         +1.289             +1.284         +2.188
===========================  =========  ============  =============  =========  ============  =============  =================  =============  =================

Times are in ns. R17 has no cell between any ``A_DOUT`` pin and its register
(R15: up to three on a table's read paths and five to seven on a record's,
the buffers of timing repair and, in the records, the half select). Its capture groups run 0.32 to 0.48 ns behind their macro,
the clock gate and its tree branch with, in four groups, the lateness cell;
R15's ran 0.33 to 0.45 ns behind with the same gates. The reads gained
0.48 to 0.77 ns at 135 MHz, most of it from the cells taken off the pins, and
every group's launched paths keep at least +1.14 ns at 135 MHz.

4 Worst path groups
===================

``make path-breakdown`` on R15 and R17 at each grade (slow corner, flow's
routed extraction), set side by side by ``scripts/path_compare.py`` in
``R17/paths_135.rst`` and ``R17/paths_120.rst``, which list the ten worst
groups of each domain. The cells column of a read group is the cells between
its pin and register (DR-39); the capture-launched paths are in section 3
(DR-38). The worst slack and shortest period of each domain:

At the 135 MHz grade (times in ns):

=======  ============  =======  ============  =======  ============
mode     domain        R15 WNS  R15 shortest  R17 WNS  R17 shortest
=======  ============  =======  ============  =======  ============
func     ``clk_core``  -0.408   7.815         +0.253   7.154
func     ``clk_dac``   +0.510   4.203         +0.704   4.009
func     ``clk_adc``   +3.538   5.889         +3.513   5.914
func     ``hclk``      +6.245   13.755        +5.582   14.418
capture  ``clk_core``  -0.408   7.815         +0.253   7.154
capture  ``clk_dac``   +0.506   4.207         +0.704   4.009
capture  ``scan_clk``  +16.583  23.417        +15.905  24.095
=======  ============  =======  ============  =======  ============

At the 120 MHz grade (times in ns):

=======  ============  =======  ============  =======  ============
mode     domain        R15 WNS  R15 shortest  R17 WNS  R17 shortest
=======  ============  =======  ============  =======  ============
func     ``clk_core``  +0.491   7.842         +1.152   7.181
func     ``clk_dac``   +1.082   4.221         +1.276   4.027
func     ``clk_adc``   +4.681   5.925         +4.656   5.950
func     ``hclk``      +6.245   13.755        +5.582   14.418
capture  ``clk_core``  +0.491   7.842         +1.152   7.181
capture  ``clk_dac``   +1.078   4.225         +1.276   4.027
capture  ``scan_clk``  +16.583  23.417        +15.905  24.095
=======  ============  =======  ============  =======  ============

At 135 MHz the eight read groups were the eight worst of ``clk_core`` in R15
and missed; in R17 they take eight of the first nine places and meet, and
the first logic group, record data into the update engine's operand (DR-38), follows at
+0.410 ns with 22 cells, against +0.226 ns and 24 cells in R15. The
observer's error stage left the ten worst groups. ``clk_dac`` gained
0.19 ns, and ``hclk`` lost 0.66 ns on its input budget, with 5.58 ns left. The figures are the flow's extraction; the sign-off's are in
section 5.

The script refused a path table without its slack column::

    path_compare: /tmp/badpc/paths.csv has no column slack_ns

5 Sign-off figures of both grades
=================================

Setup and hold slack of every mode at the slow and the fast corner, in ns,
by the sign-off (5% OCV, the sign-off's extraction), on the one layout:

=============  ==============  =============  ==============  =============
Mode, corner   Setup, 120 MHz  Hold, 120 MHz  Setup, 135 MHz  Hold, 135 MHz
=============  ==============  =============  ==============  =============
func, slow     +1.059          +0.256         +0.160          +0.256
func, fast     +2.246          +0.080         +1.674          +0.080
shift, slow    +2.105          +0.256         +1.533          +0.256
shift, fast    +3.956          +0.077         +3.384          +0.077
capture, slow  +1.059          +0.256         +0.160          +0.256
capture, fast  +2.246          +0.080         +1.674          +0.080
=============  ==============  =============  ==============  =============

Other figures of the two runs:

=======================================================  =============  =============
Figure                                                   120 MHz grade  135 MHz grade
=======================================================  =============  =============
Power at the workload, typical corner (mW)               37.20          39.21
of which the SRAM macros, as the check counts them (mW)  1.83           1.99
of which the clock network (mW)                          14.65          15.80
Static IR drop, worst rail (%)                           0.106          0.119
Clock latency, the check's figure (ns)                   1.898          1.898
Clock skew, the check's figure (ns)                      0.289          0.289
bench_latency_ns                                         140.5          129.9
bench_update_cycles                                      32773          32773
Line coverage (%)                                        94.9           94.9
Branch coverage (%)                                      91.1           91.1
Mutants caught (%)                                       96.7           90.0
Control mutants caught (%)                               95.0           90.0
Placed cell area (um2)                                   1,228,735      1,228,735
Synthesized cells                                        61,223         61,223
=======================================================  =============  =============

The 120 MHz grade gained 0.610 ns of setup against R15 (+0.449 ns) and lost
0.013 ns of hold (+0.090 ns). At 135 MHz the sign-off's worst setup slack,
+0.160 ns, is 0.093 ns under the flow's +0.253 ns (DR-40). The
clock-insertion and skew table (``R17/clock_table.txt``, ``make
clock-table CLOCK_STAGE=final``) is the same, line for line, with both
grades' constraints: ``clk_core`` 1.349 to 1.863 ns at the slow corner in
func and capture (skew 0.514 ns, the SRAM clock pins earliest and the
capture groups among the latest), 2.096 ns at most in shift, ``clk_dac``
1.202 ns, ``clk_adc`` 1.108 ns and ``hclk`` 0.763 ns at most, every domain
within 2.7 ns and 0.6 ns. The scan shift went through all 32 chains at both
corners with the layout's delays (``tests/scan/scan_result.txt``), the OCC
simulation gave two full-width pulses one period apart in every capture and
none in shift at each grade's periods (``tests/occ/occ_result_120.txt``,
``occ_result_135.txt``), the four-state check found no unknown control
output, and the floorplan check passed (spares within 226.9 µm of every
register). The hand-off Liberty views of both grades agree with the routed
design within 0.0043 ns. The 120 MHz configuration's 14 planted faults were
all caught; the 135 MHz configuration has none of its own.

6 Power
=======

=====================================================  ========  ====================================================
Figure                                                 mW        Basis
=====================================================  ========  ====================================================
120 MHz grade, sign-off (goal 41.3 mW)                 37.20     the bench's workload at 120 MHz; R15: 35.99
135 MHz grade, sign-off                                39.21     the bench's workload, ``clk_core`` at 7.407 ns, ADC
                                                                 and DAC at the 120 MHz grade's periods
135 MHz grade, project's estimate                      41.82     the 120 MHz table with every LO-derived domain's
                                                                 dynamic power times 1.125, ``hclk`` kept
                                                                 (``make grade-power``, ``R17/grade_power.txt``)
SRAMs at their counted accesses, 120 MHz               5.31      R15's counted reads and writes at the typical
                                                                 Liberty energies (the function and the accesses
                                                                 are unchanged); the check counts 1.83
SRAMs at their counted accesses, 135 MHz               5.97      the same accesses in 1/1.125 of the time; the check
                                                                 counts 1.99
=====================================================  ========  ====================================================

The 120 MHz figure rose by 1.21 mW over R15's, from the 128 record capture
flops, which now load both halves on every read, the lateness cells and the
larger netlist at the 135 MHz constraints; the goal keeps 4.1 mW. The
estimate of the 135 MHz grade is 1.124 times the 120 MHz figure, since
``hclk``'s 0.07 mW and the 0.10 mW of leakage are not scaled. With the SRAMs
at their counted accesses in place of the check's figure, the estimates are
about 40.7 mW at 120 MHz (37.20 − 1.83 + 5.31) and 45.7 mW at 135 MHz
(41.82 − 1.125 × 1.83 + 5.97), estimates on the macro's
typical Liberty data. The static IR drop is 0.106% at 120 MHz and 0.119% at
135 MHz with the sign-off's activity. Scaled in proportion to the
estimate's current it would be about 0.134%, against the 2.5% limit; that is
arithmetic, not a run.

7 Release runs
==============

On commit ``388c221``, which adds this record's figures to
``runs/signoff.csv``, in the same clone and on the layout that the record run
had built, both configurations were run with ``--release``, side by side,
seven threads each, each with its own ``--out``:

``signoff run signoff/field_regulator.toml --release -j 7 --out
build/signoff/release``, 102 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      10 of 10 items passed, 11 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       14 of 14 items passed, 2034 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS field_regulator: 32 passed; not applicable: frozen, levels

``signoff run signoff/field_regulator_135.toml --release -j 7 --out
build/signoff/release_135``, 72 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      10 of 10 items passed, 14 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS field_regulator_135: 31 passed; not applicable: frozen, levels, faults

CI (``CI=true HOME= bash .ci/run``) passed on a clean clone of ``ec0c1d2``
(exit 0, 26 minutes, beside the release runs). The commits after it change
documents and records only.

8 Not done or weak
==================

- The read-capture proof against release 2.1 (``make read-capture-proof``)
  is undecided: on the miter of the sequencer, arbiter and memory wrappers of
  both releases, property-directed reachability timed out after 30 minutes,
  and so did a bounded search of 16 cycles. Its failing variant (a record
  capture enable that follows the table read's cavity) is found at the
  second cycle. The change is covered by the held bench at both grades, by
  coverage and by mutants, and by the netlist's equivalence with the new RTL,
  not by a proof against the old RTL.
- At the 135 MHz grade's core period the held bench lets three mutants more
  survive than at 120 MHz (the 135 MHz configuration caught 27 of 30 and 18
  of 20 in control): 0 (the input FIFO's read-pointer synchronizer, bit 1,
  stuck at 0), 8 (the arbiter's host write finishing a step late) and 103
  (the sequencer's ``closes_after`` test inverted for cavity 5's
  ``head_left``). The 120 MHz configuration catches all three. A likely
  reason, not checked by a run: with ``clk_core`` faster against the same ADC
  and host clocks, the input FIFO never runs full and the host's extra step
  is hidden by its handshake, so no output changes. The bench is held for
  this release and no test was added.
- The bench runs the ADC and DAC at the 120 MHz grade's periods, so the
  135 MHz configuration's power and IR figures rest on that activity with
  ``clk_core`` at 7.407 ns (DR-41). The estimate at the grade's own clock
  ratios is the project's (section 6), not the sign-off's.
- The hclk domain of the power estimate holds the domain's registers and the
  logic into them and to the host outputs, but not the hclk clock tree's
  buffers, which the fan-in walk did not return; they count as LO-derived and
  are scaled, which overstates the estimate by at most their share.
- The SRAM share at counted accesses is not measured again on R17: the
  accesses are those of R15's workload, since the function is unchanged, and
  the 135 MHz figure is R15's 5.31 mW scaled by 1.125.
- The formal equivalence of the netlist with the RTL rests in part on random
  cycles (the sign-off's rtl check: 1,322 of 28,873 compare points, in the
  sequencer's products), as in earlier records.
- Still open from before: no ATPG, no crosstalk analysis, no top-level timing
  with the views, each reset sweep of the bench at one hclk phase.
