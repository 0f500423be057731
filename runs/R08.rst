.. ----------------------------------------------------------------------------
.. R08.rst
.. Layout of the fixed RTL at the frozen outline
.. ----------------------------------------------------------------------------

=====================================================
R08: layout of the fixed RTL, signed off from a clone
=====================================================

1 Changes from R07
==================

R08 is the first layout after the RTL freeze. Its RTL differs from R07 in
two changes, each with its reason recorded in its own run record:

- The ADC capture drops the rest of a frame after a gap inside it and gives
  a marker that comes off the frame phase the realign mark (review finding
  DR-24, record DR24). The frames run now judges every gap of 1 to 7 ADC
  cycles between and inside frames, and a gap followed by a lost frame,
  against the model. The pending list is empty.
- ``dac_data`` is gated by the ``rst_dac_n`` pin, so the DAC bus is 0 from
  the fall of the pin, before any ``clk_dac`` edge (review finding DR-26,
  record RESETS). The R07 RTL failed the resets run from a random start
  (``dac_data not zero during rst_dac_n``).

The flow and the sign-off configuration changed as follows:

- The die is frozen at 2,559.8 µm by 1,598.9 µm, and the specification's
  outline goal (4,100,000 µm² at most) is part of the limits. The floorplan
  script no longer sizes the die from the netlist, and the floorplan check
  holds the outline and reports the utilization of the frozen core.
- The IR check is fed where the chip top's TopMetal2 straps, at a pitch of
  75.6 µm for each rail, cross the block's TopMetal1 straps (1,764 points a
  rail), in place of every TopMetal1 pin along its whole length.
- In shift mode the path from ``rst_dac_n`` through the new gate to
  ``dac_data`` is bounded to one scan period. Under the bound of half the
  period that the other reset paths have, it met the shift output budget of
  half the period and failed by 1.6 ns on a trial layout of the same netlist.
- The hand-off Liberty views derate the combinational arcs from
  ``rst_dac_n`` to ``dac_data`` as they do the clock-to-output arcs, and the
  view comparison times the outputs with only registers launching.
- The failing variants of the project's own checks are planted by the
  sign-off's faults check, and the LEF abstract and the Liberty views are
  committed and held to the rebuilt views.

2 Layout
========

The flow ran from synthesis to GDS in about five minutes, and a trial of the
same netlist in a scratch copy gave a DEF identical to the clean clone's. The
table below compares R08 with R07. Flow figures are the flow's own timing of
each mode on the extracted design, sign-off figures are the sign-off
command's.

=========================================  ============  ============
Figure                                     R07           R08
=========================================  ============  ============
Cells, synthesized                         64,836        64,783
Cell area, synthesized                     975,093 µm²   975,265 µm²
Utilization at the floorplan               54.00%        54.01%
Clock gates                                642           641
Scan flops, chains                         8,573, 31     8,577, 31
Setup, ``clk_core``, slow, flow            +0.330 ns     +0.447 ns
Setup, ``clk_dac``, slow, flow             +0.875 ns     +0.737 ns
Hold, worst over modes and corners, flow   +0.080 ns     +0.092 ns
Global route edges over capacity           6             7
Detailed route markers, antenna            0, 0          0, 0
=========================================  ============  ============

.. image:: R08/route.png

3 Worst paths
=============

The worst setup path of each mode at the slow corner and the worst hold path
at the fast corner, from the sign-off command's timing reports of the clean
clone's run (``scripts/worst_paths.py``), are listed below. Func and capture
share both paths, and shift shares the hold path.

- Setup, func and capture, slow: +0.370 ns in ``clk_core``, from the read
  data of ``memory_pair[2].u_record.u_sram`` to
  ``memory_pair[2].u_record.g_half.capture_half[17]``. The SRAM's access
  takes 6.790 ns of the 7.560 ns, then a buffer (0.410 ns) and a NAND gate
  (0.268 ns) of the read capture in the channel.
- Setup, shift, slow: +3.040 ns in ``clk_dac``, from
  ``u_dac_occ.pulse_window[0]`` to the OCC's clock gate, 1.038 ns through
  11 stages. The shift paths on ``scan_clk`` have over 16 ns to spare.
- Hold, every mode, fast: +0.071 ns, from ``u_ff_sequencer.product_q[9]``
  to a data input of ``memory_pair[3].u_record.u_sram`` (``clk_core`` in func
  and capture, ``scan_clk`` in shift), 0.414 ns through 6 stages. In R07
  the worst hold path was the ``trig_segment`` input at +0.091 ns.

4 Sign-off from a clean clone
=============================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a clean clone of
commit ``01b983a`` with an empty ``build/``. It rebuilt synthesis, the layout
to GDS, the hand-off views and their checks, ran the project's own checks
with their failing variants (OCC, four-state and scan shift simulations, the
floorplan check, the clock table and the feed points of the IR check), and
then the whole sign-off command. It ended in ``SIGNOFF PASS`` after 1 hour
47 minutes of wall time (the sign-off command about 94 minutes, its DRC
check alone 92 minutes) and wrote ``runs/signoff.csv``. The layout of the clone was
the same DEF, byte for byte, as a trial layout of the same netlist in a
scratch copy. One line of each check follows, as the command printed it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 462 s
   PASS  mutants      2 of 2 items passed, 3008 s
   PASS  gatesim      18 of 18 items passed, 2559 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  rtl          7 of 7 items passed, 3060 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  crossings    14 of 14 items passed, 467 s
   N/A   frozen       the configuration freezes nothing
   PASS  placement    3 of 3 items passed, 415 s
   PASS  macros       7 of 7 items passed, 1953 s
   PASS  grid         7 of 7 items passed, 1156 s
   PASS  routing      6 of 6 items passed, 2116 s
   PASS  antenna      1 of 1 items passed, 489 s
   PASS  power        7 of 7 items passed, 2281 s
   PASS  ir           2 of 2 items passed, 2940 s
   PASS  drc          3 of 3 items passed, 5503 s
   PASS  lvs          10 of 10 items passed, 1889 s
   PASS  corners      15 of 15 items passed, 1353 s
   PASS  parasitics   3 of 3 items passed, 1349 s
   PASS  slack        63 of 63 items passed, 1353 s
   PASS  clocks       30 of 30 items passed, 2586 s
   PASS  electrical   28 of 28 items passed, 1349 s
   PASS  sdc          33 of 33 items passed, 2588 s
   PASS  constrained  26 of 26 items passed, 2587 s
   PASS  exceptions   3 of 3 items passed, 2587 s
   PASS  rebuilt      7 of 7 items passed, 32 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 125 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS field_regulator: 31 passed; not applicable: frozen, levels, record

The notes that the command printed with these lines say what it left out:
DRC ran the main and the extra rules but not the density rules, the SRAMs
are black boxes to DRC and LVS, equivalence and the RTL check compare with
``scan_en`` at 0, 1,348 of 28,375 compare points of the RTL check rest on
20,000 random cycles instead of a proof, and the power figure leaves glitches
out. The report folder of this run was emptied by the release run that
followed in the same clone, so the figures below come from the lines above,
``runs/signoff.csv`` and the tool logs kept before it.

The main figures against R07 are listed below.

=========================================  ====================  ====================
Figure (sign-off)                          R07                   R08
=========================================  ====================  ====================
Setup, worst over modes, slow              +0.222 ns             +0.370 ns
Hold, worst over modes, fast               +0.091 ns             +0.071 ns
Power, workload, typical                   49.0 mW               49.0 mW
IR drop, VDD and VSS                       0.076%, 0.087% (a)    0.11%, 0.12% (b)
Cell area after layout                     1,175,370 µm²         1,180,100 µm²
Wire length                                4,272,350 µm          4,268,270 µm
Coverage, lines and branches (c)           94.2%, 90.1%          94.4%, 90.4%
Gate simulation runs                       16 of 16              18 of 18
Exceptions, excepted endpoints             51, 16,508            52, 18,524
=========================================  ====================  ====================

(a) Fed at every TopMetal1 pin along its whole length. (b) Fed under
TopMetal2 straps at 75.6 µm for each rail. (c) For R08 from the coverage
check of the release run below, on the same RTL and testbench, since the
report of the record run was emptied. The new exception bounds the path
from ``rst_dac_n`` through the reset gate to the 288 ``dac_data`` outputs in
shift mode.

5 Density
=========

The kit's density rules were run once on the filled GDS of R07 and once on
that of R08, by the drc check alone with the density option on and the
extra rules off. Both fail, with the same rules. The figures of R08 are
listed below.

==========  ==========  ==========
Layer       R08         Rule
==========  ==========  ==========
Activ       32.48%      35% to 55%
GatPoly     22.60%      15% or more
Metal1      29.47%      35% to 60%
Metal2      24.88%      35% to 60%
Metal3      27.95%      35% to 60%
Metal4      33.50%      35% to 60%
Metal5      32.43%      35% to 60%
TopMetal1   14.59%      25% to 70%
TopMetal2   0.00%       25% to 70%
==========  ==========  ==========

Metal2 (10 windows) and Metal3 (6 windows) also fall under 25% in 800 µm
windows over the logic. The flow places no Activ or GatPoly fill, and the
filler cells carry no Activ, so Activ stays at the cells' own density. The
metal fill of the flow adds 2% to 24% on Metal1 to Metal5 and almost
nothing on TopMetal1, whose 2.2 µm straps every 15.12 µm give 14.6%.
TopMetal2 is the chip top's layer. The option stays off in the sign-off
configuration with these figures beside it, and the integration notes list
the item as not met.

6 Release
=========

After ``runs/signoff.csv`` was committed, the same clone was moved to commit
``7dd46dc``, whose changes from ``01b983a`` are documents, comments in the
sign-off configuration, and the recorded figures, clock table and scan shift
result of the record run, and ``signoff run
signoff/field_regulator.toml --release -j 12`` ran on the layout that it had
built. It passed in 39 minutes. A release of over 10,000 cells runs the main
DRC rules without the extra ones. The lines that differ from the record run
follow.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 2045 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       5 of 5 items passed, 138 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS field_regulator: 32 passed; not applicable: frozen, levels

Coverage was 94.4% of lines (1,189 of 1,260) and 90.4% of branches (582 of
644), and the mutants 30 of 30 and 20 of 20.

7 Not checked
=============

No pattern generator has been run on the chains. The chip top's timing with
the hand-off views has not been run, and the LEF abstract has not been
routed against. Current density is not judged. The density rules fail as
above.
