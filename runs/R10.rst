.. ----------------------------------------------------------------------------
.. R10.rst
.. Layout repaired at the sign-off's corners, layout of record
.. ----------------------------------------------------------------------------

================================================================
R10: layout repaired at the sign-off's corners, layout of record
================================================================

1 Changes from R09
==================

R10 keeps the RTL, the die, the fill and the spare cells of R09 and changes
how the flow estimates wires (specification, section 7.7).

- On R09 the sign-off timed the worst setup path at +0.079 ns, from
  ``u_memory_arbiter.record_data_cavity[1]`` to
  ``u_update_engine.operand_ab[15]``, where the flow's own timing gave
  +0.434 ns. The two extractions of the routed layout gave the same wires
  within 12% (91.4 fF against 102.0 fF on the ``sg13g2_a22oi_1`` output),
  but the sign-off's slow corner carries 12% more capacitance than nominal,
  and it counts 20 ohm a cut where the platform's values count 2 ohm. Timed
  with the kit's cut resistances, the flow's figure fell only from +0.493 ns
  to +0.459 ns; the capacitance of the slow corner, on 1x drivers with
  100 fF each, made the rest.
- ``flow/layer_rc.tcl`` now gives every step the platform's values with the
  technology LEF's cut resistances, and scales the capacitance by 1.12 at
  the slow corner and 0.88 at the fast corner, as the sign-off's extraction
  does. Estimated from the placement of R09 with these values, the same path
  read +0.086 ns, against +0.079 ns at sign-off. The timing reports, the
  clock table and the scan delays take the same values.
- Setup is repaired to a margin of 0.3 ns (0 ns before), hold to 0.1 ns as
  before.
- The spare-cell step now finds the domain of a flop off the chains at the
  OCC or test mux that clocks it. Before, the ADC reset synchronizer had no
  domain, and with the new placement the floorplan check found it 285.9 µm
  from the nearest ``clk_adc`` spare flop, against 250 µm. It now gets a
  spare flop of its own domain within reach.

2 Layout
========

The flow ran from synthesis to GDS in about three minutes with 8 threads.
The table compares R10 with R08, the layout of release 1.0, and R09. Flow
figures are the flow's own timing of each mode on its extracted design,
whose capacitance is nominal. The sign-off figures of R10 come from the
record run of section 6, those of R09 from the partial run of its record.

==============================================  ==============  ==============  ==============
Figure                                          R08             R09             R10
==============================================  ==============  ==============  ==============
Cells, synthesized                              64,783          64,783          64,783
Spare gates, flops, tie cells                   none            737, 154, 336   759, 156, 346
Decoupling cells                                none            109,783         107,614
Setup, ``clk_core``, slow, flow                 +0.447 ns       +0.434 ns       +0.411 ns
Setup, ``clk_dac``, slow, flow                  +0.737 ns       +0.835 ns       +0.852 ns
Hold, worst over clocks, modes, corners, flow   +0.092 ns       +0.070 ns       +0.074 ns
Setup, worst over modes, slow, sign-off         +0.370 ns       +0.079 ns       +0.306 ns
Hold, worst over modes, fast, sign-off          +0.071 ns       +0.070 ns       +0.081 ns
Insertion delay, largest (clock table)          1.853 ns        1.763 ns        2.006 ns
Skew, largest (clock table)                     0.446 ns        0.442 ns        0.572 ns
Global route overflow after repair              7 edges         1 track         1 track
Detailed route markers, antenna                 0, 0            0, 0            0, 0
Cell area after layout, sign-off                1,180,100 µm²   1,201,100 µm²   1,226,295 µm²
Static IR drop, VDD and VSS                     0.11%, 0.12%    not run         0.11%, 0.10%
==============================================  ==============  ==============  ==============

.. image:: R10/route.png

The clock table of R10 (``R10/clock_table.txt``) counts 20 ohm a cut, as
the sign-off does; those of R08 and R09 counted 2 ohm. Counted at 2 ohm,
R10 gives 1.949 ns and 0.553 ns, so most of the growth over R09 is in the
tree that the new estimates built. The earliest ``clk_core`` sinks are the
eight SRAM clock pins (1.435 ns to 1.504 ns); the registers span 1.689 ns to
2.006 ns. The skew of 0.572 ns is 0.028 ns inside the specification's
0.6 ns, and the sign-off's clock check passed.

Equivalence of the placed netlist with the RTL passed (``make equiv``,
exit 0, with the eight SRAMs compared at their pins). The floorplan check
passed 23 of 23 items, and the scan shift simulation passed 31 of 31 chains
at the fast and the slow corner. The hand-off Liberty views agree with the
routed design within 0.0046 ns (``make handoff``, limit 0.015 ns).

3 Worst paths
=============

From the sign-off command's timing reports of the record run
(``scripts/worst_paths.py``):

- Setup, func and capture, slow: +0.306 ns in ``clk_core``, from
  ``memory_pair[1].u_table.u_sram`` to
  ``memory_pair[1].u_table.g_full.capture_word[50]``, 3 stages in 7.553 ns,
  of which the SRAM's clock-to-output takes 6.797 ns and an ``sg13g2_buf_1``
  0.714 ns. The update engine path of R09 now has more than 0.3 ns.
- Setup, shift, slow: +2.967 ns in ``clk_dac``, from
  ``u_dac_occ.pulse_window[0]`` to the OCC's clock gate.
- Hold, func and capture, fast: +0.083 ns in ``clk_core``, from
  ``u_observer_engine.stage4_realign`` to ``stage5_realign``, flop to flop.
- Hold, shift, fast: +0.081 ns in ``scan_clk``, from
  ``u_input_fifo.u_clear.b_request`` to its synchronizer.

4 Spare cells
=============

The spare-cell step printed ``Spares: 69 clusters (42 on the grid, 27 for
reach), 759 gates, 156 flops (3 for reach), 346 tie cells, 18803 um2``,
which is 1.93% of the synthesized cell area. The largest Manhattan distance
from a register of each domain to the nearest spare of each kind, at
placement, is listed below (limit 250 µm).

=========  =========  =====  =====  =====  =====  =====  =====  =====  =====  =====
Domain     Registers  inv    nand2  nor2   a22oi  o21ai  a21oi  xnor2  buf_2  flop
=========  =========  =====  =====  =====  =====  =====  =====  =====  =====  =====
clk_adc    716        205.9  204.7  204.5  212.8  211.7  220.2  208.1  207.6  217.3
clk_core   7,126      231.8  235.4  224.1  227.3  227.2  228.7  231.6  225.6  220.3
clk_dac    651        213.8  214.3  225.2  217.0  215.5  213.1  214.8  230.1  221.4
hclk       100        141.7  143.0  144.7  142.3  138.3  136.6  140.8  143.3  209.4
=========  =========  =====  =====  =====  =====  =====  =====  =====  =====  =====

5 Fill and density
==================

Density by layer of the filled GDS of R10, measured by
``scripts/density_map.py`` over the die and in 800 µm windows at a step of
400 µm, against R08 and R09:

==========  ==========  ==========  ==========  ================  ==========
Layer       R08         R09         R10         R10, low window   Rule
==========  ==========  ==========  ==========  ================  ==========
Activ       32.48%      36.94%      37.01%      26.7%             35% to 55%
GatPoly     22.60%      23.83%      23.72%      16.7%             15% or more
Metal1      29.47%      41.74%      41.73%      31.9%             35% to 60%
Metal2      24.88%      36.28%      36.23%      29.0%             35% to 60%
Metal3      27.95%      35.95%      35.81%      28.3%             35% to 60%
Metal4      33.50%      38.68%      38.56%      30.2%             35% to 60%
Metal5      32.43%      42.55%      42.63%      29.1%             35% to 60%
TopMetal1   14.59%      28.88%      28.88%      22.3%             25% to 70%
TopMetal2   0.00%       0.00%       0.00%       0.0%              25% to 70%
==========  ==========  ==========  ==========  ================  ==========

The drc check of the sign-off command, run alone with the density option on
and the extra rules off on the same GDS (a copy of the sign-off
configuration with ``density = true``), failed only the TopMetal2 rule,
which the chip top meets with its own fill. Its density lines equal the
global figures above, and the sign-off configuration keeps the option off
with this reason.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1113 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1279.92, 799.47) in field_regulator
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The sign-off extraction does not see the fill: the SPEF with the fill in the
database equals the one without it (``make fill-timing``). Grounded fill, the
upper bound on what floating fill adds, gave the changes below, against the
layout with the fill removed. The flow's extraction here has nominal
capacitance, so the setup figures lie above the sign-off's.

=======  =====  ======  ===========  ===========  ==========
Mode     Check  Corner  Removed      Grounded     Change
=======  =====  ======  ===========  ===========  ==========
func     setup  slow    +0.384 ns    +0.383 ns    -0.001 ns
func     hold   fast    +0.080 ns    +0.077 ns    -0.003 ns
shift    setup  slow    +3.076 ns    +2.985 ns    -0.091 ns
shift    hold   fast    +0.073 ns    +0.075 ns    +0.001 ns
capture  setup  slow    +0.384 ns    +0.383 ns    -0.001 ns
capture  hold   fast    +0.072 ns    +0.071 ns    -0.001 ns
=======  =====  ======  ===========  ===========  ==========

The bound on the SRAM read path is 0.001 ns of setup, and 0.003 ns of hold
on ``u_observer_engine.stage5_realign``, both far inside the margins of the
sign-off. They are bounds, not measured losses, and they are not closed.

6 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a clean clone of
commit ``4520bef`` with an empty ``build/``. It rebuilt the layout from the
RTL, passed the project's own checks and their failing variants (OCC,
four-state and scan shift simulations, the floorplan check, the hand-off
views), and ended in ``SIGNOFF PASS`` (30 checks passed; not applicable:
lock, frozen, levels, record) in 59 minutes. It wrote the 17 figures of
``signoff.csv``. The clone had no copy of the specification's lock beside
it, so the lock check did not apply there; the release run below compared
it. Its lines, notes and the lock line left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  placement    3 of 3 items passed, 199 s
   PASS  bench        16 of 16 items passed, 201 s
   PASS  antenna      1 of 1 items passed, 234 s
   PASS  crossings    14 of 14 items passed, 234 s
   PASS  grid         7 of 7 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 346 s
   PASS  macros       7 of 7 items passed, 888 s
   PASS  lvs          10 of 10 items passed, 1248 s
   PASS  rtl          7 of 7 items passed, 1405 s
   PASS  power        7 of 7 items passed, 1524 s
   PASS  parasitics   3 of 3 items passed, 1567 s
   PASS  electrical   28 of 28 items passed, 1567 s
   PASS  corners      15 of 15 items passed, 1568 s
   PASS  slack        63 of 63 items passed, 1568 s
   PASS  routing      6 of 6 items passed, 2098 s
   PASS  gatesim      18 of 18 items passed, 2104 s
   PASS  clocks       30 of 30 items passed, 2273 s
   PASS  constrained  26 of 26 items passed, 2274 s
   PASS  exceptions   3 of 3 items passed, 2274 s
   PASS  sdc          33 of 33 items passed, 2274 s
   PASS  mutants      2 of 2 items passed, 2357 s
   PASS  ir           2 of 2 items passed, 2512 s
   PASS  drc          3 of 3 items passed, 3057 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 71 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_activity_from_ns=8.3593e+05 bench_activity_to_ns=1.9408e+06 bench_update_cycles=32773 bench_latency_ns=140.5 synth_cells=64783 die_area_um2=4.093e+06 core_area_um2=4.03e+06 cell_area_um2=1.2263e+06 wire_length_um=4.3693e+06 power_mw=51.656 period_ns=8.333 setup_slack_ns=0.30616 hold_slack_ns=0.08142 timed_endpoints=80787 exceptions=52 excepted_endpoints=18532 max_delays_ns=84.242
   SIGNOFF PASS field_regulator: 30 passed; not applicable: lock, frozen, levels, record

The DRC ran 862 rules of the kit, the extra rules among them, with no
marker; density was not checked in it (section 5). LVS found no open and no
short. The static IR drop is 0.107% on ``VDD`` and 0.103% on ``VSS`` at the
1,764 feed points of each rail under the top's TopMetal2 straps. The
workload's power is 51.66 mW at the typical corner, against 49.0 mW on R08.
R09 was not measured, so the shares of the fill's decoupling cells, the
spare cells and the repair in the difference are not known.
Line coverage is 94.4% and branch coverage 90.4%, and the mutant check
caught 30 of 30 and 20 of 20 in control.

The release run, ``signoff run signoff/field_regulator.toml --release -j 12
--out build/signoff/release``, ran in the same clone at commit ``f42a61b``
(the record above and the documents of R10 committed, no layout input
changed), with the specification's lock beside it. It ended in ``SIGNOFF
PASS`` (32 checks passed; not applicable: frozen, levels) in 28 minutes:
the lock compared, the committed views equal to the rebuilt ones, and all
19 items of the record within their tolerance. A release of this size runs
the kit's main DRC rules without the extra ones, which the record run
passed. This run makes release 1.1. Its lines, notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 63 s
   PASS  placement    3 of 3 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  crossings    14 of 14 items passed, 244 s
   PASS  grid         7 of 7 items passed, 263 s
   PASS  bench        16 of 16 items passed, 336 s
   PASS  parasitics   3 of 3 items passed, 422 s
   PASS  electrical   28 of 28 items passed, 428 s
   PASS  corners      15 of 15 items passed, 433 s
   PASS  macros       7 of 7 items passed, 436 s
   PASS  slack        63 of 63 items passed, 436 s
   PASS  coverage     3 of 3 items passed, 485 s
   PASS  clocks       30 of 30 items passed, 646 s
   PASS  constrained  26 of 26 items passed, 646 s
   PASS  exceptions   3 of 3 items passed, 647 s
   PASS  sdc          33 of 33 items passed, 647 s
   PASS  power        7 of 7 items passed, 863 s
   PASS  lvs          10 of 10 items passed, 1006 s
   PASS  gatesim      18 of 18 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 1103 s
   PASS  mutants      2 of 2 items passed, 1140 s
   PASS  rtl          7 of 7 items passed, 1229 s
   PASS  ir           2 of 2 items passed, 1392 s
   PASS  routing      6 of 6 items passed, 1583 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 58 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS field_regulator: 32 passed; not applicable: frozen, levels


7 Not checked
=============

- The kit's TopMetal2 density rule, which the block leaves to the chip top;
  the density option stays off in the sign-off configuration (section 5).
- The grounded-fill bounds of section 5 (0.001 ns of setup, 0.003 ns of
  hold) are not closed. The fill timing compares the worst path of each mode
  only, and no crosstalk analysis was run.
- The skew of ``clk_core`` in the clock table is 0.028 ns inside the
  specification's limit, the eight SRAM clock pins being the earliest sinks.
- No metal-only change was tried on the spare cells, so their use is shown
  by their connections and placement only. The floorplan check does not see
  whether a spare is kept from repair; the flow sets that.
- No pattern generator has been run, so the fault coverage of the chains is
  not known, and the scan shift simulation holds the functional clocks
  still.
- The top's timing with the hand-off views has not been run.
- The bench finds the start of an update that meets a dropped trigger with
  ``run_enable`` at 0 only from the timing of ``UPDATE_DONE`` less
  ``UPDATE_CYCLES``, since the dropped trigger leaves no mark.
- In the record run's bench, an update with no played point reported
  ``UPDATE_CYCLES`` 1, where the specification's formula (64 cycles a played
  point, plus 5) gives 5. The bench holds that case to no figure, and it was
  not investigated.
