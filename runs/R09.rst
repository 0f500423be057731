.. ----------------------------------------------------------------------------
.. R09.rst
.. Layout with density fill and spare cells
.. ----------------------------------------------------------------------------

=============================================
R09: layout with density fill and spare cells
=============================================

1 Changes from R08
==================

R09 keeps the RTL and the die of R08 and prepares the layout for tape-out.
The changes are derived in the specification (power grid, spare cells, fill
and density).

- The row gaps take decoupling cells before detailed routing (109,783 cells,
  1,326,319 µm²), which lift Activ over the kit's minimum.
- The metal fill is denser (squares of 5 to 1 µm, 0.45 µm from drawn shapes
  on Metal1 to Metal3 and 1.0 µm on Metal4 and Metal5), and it is removed
  again from a band around the SRAM read nets, the nets of the slowest
  paths and the clock nets (``flow/fill_clearance.tcl``).
- The TopMetal1 straps are 4.40 µm wide in place of 2.20 µm, on the same
  centres, so the feed points of the IR check are unchanged
  (``make power-sources`` wrote the same file).
- 67 clusters of spare cells are placed after scan stitching and before the
  clock tree. The chain tracer leaves the spare flops off the chains and
  fails if one is stitched.
- The host run of the testbench checks ``start_update`` and ``trig_pulse``
  in the same core cycle with ``run_enable`` at 0.

2 Layout
========

The flow ran from synthesis to GDS in about two minutes with 8 threads. The
table below compares R09 with R08. Flow figures are the flow's own timing
of each mode on its extracted design. The sign-off figures of R09 come from
``signoff run --only slack,electrical,structure,placement,clocks`` on the
layout in the working tree, not from a whole run.

==============================================  ==============  ==============
Figure                                          R08             R09
==============================================  ==============  ==============
Cells, synthesized                              64,783          64,783
Spare cells (gates, flops, tie cells)           none            737, 154, 336
Decoupling cells                                none            109,783
Setup, ``clk_core``, slow, flow                 +0.447 ns       +0.434 ns
Setup, ``clk_dac``, slow, flow                  +0.737 ns       +0.835 ns
Hold, worst over clocks, modes, corners, flow   +0.092 ns       +0.070 ns
Setup, worst over modes, slow, sign-off         +0.370 ns       +0.079 ns
Hold, worst over modes, fast, sign-off          +0.071 ns       +0.070 ns
Insertion delay, largest (clock table)          1.853 ns        1.763 ns
Skew, largest (clock table)                     0.446 ns        0.442 ns
Global route overflow after repair              7 edges         1 track
Detailed route markers, antenna                 0, 0            0, 0
Cell area after layout, sign-off                1,180,100 µm²   1,201,100 µm²
Static IR drop, VDD and VSS                     0.11%, 0.12%    not run
==============================================  ==============  ==============

.. image:: R09/route.png

Equivalence of the placed netlist with the RTL passed (``make equiv``,
exit 0, with the eight SRAMs compared at their pins). The floorplan check
passed 23 items, the spare-cell items among them, and the scan shift
simulation passed 31 of 31 chains at the fast and the slow corner. The
sign-off command printed the lines below for the checks that were run.

.. code-block:: text

   PASS  placement    3 of 3 items passed, 17 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  electrical   28 of 28 items passed, 145 s
   PASS  slack        63 of 63 items passed, 145 s
   PASS  clocks       30 of 30 items passed, 448 s

3 Worst paths
=============

From the sign-off command's timing reports of the run above
(``scripts/worst_paths.py``):

- Setup, func and capture, slow: +0.079 ns in ``clk_core``, from
  ``u_memory_arbiter.record_data_cavity[1]`` to
  ``u_update_engine.operand_ab[15]``, 25 stages in 7.601 ns. An
  ``sg13g2_a22oi_1`` and an ``sg13g2_nand2_1`` each drive about 105 fF of
  wire and take 1.08 ns. The flow's own timing of the same layout gives
  +0.434 ns, so its extraction underestimates these wires. The cause was not
  traced further, and the margin is 0.29 ns smaller than R08's.
- Setup, shift, slow: +2.997 ns in ``clk_dac``, from
  ``u_dac_occ.pulse_window[0]`` to the OCC's clock gate.
- Hold, func and capture, fast: +0.074 ns, from
  ``u_ff_sequencer.product_q[5]`` to a data input of
  ``memory_pair[3].u_record.u_sram``.
- Hold, shift, fast: +0.070 ns in ``scan_clk``, from
  ``u_ahb_bridge.request_toggle`` to its synchronizer.

4 Spare cells
=============

The spare-cell step printed ``Spares: 67 clusters (42 on the grid, 25 for
reach), 737 gates, 154 flops (4 for reach), 336 tie cells, 18418 um2``, which
is 1.89% of the synthesized cell area. The largest Manhattan distance from a
register of each domain to the nearest spare of each kind, at placement, is
listed below (limit 250 µm).

=========  =========  =====  =====  =====  =====  =====  =====  =====  =====  =====
Domain     Registers  inv    nand2  nor2   a22oi  o21ai  a21oi  xnor2  buf_2  flop
=========  =========  =====  =====  =====  =====  =====  =====  =====  =====  =====
clk_adc    716        222.2  218.9  222.8  228.3  227.8  227.3  228.0  228.5  229.2
clk_core   7,126      206.6  213.0  215.8  219.2  217.3  230.2  213.3  215.8  220.1
clk_dac    651        211.9  210.2  216.5  214.1  217.2  219.6  206.6  209.7  222.4
hclk       100        145.4  149.4  140.8  138.8  135.5  148.6  154.0  156.2  209.9
=========  =========  =====  =====  =====  =====  =====  =====  =====  =====  =====

5 Fill and density
==================

Density by layer of the filled GDS of R09, measured by
``scripts/density_map.py`` over the die and in 800 µm windows at a step of
400 µm, against R08:

==========  ==========  ==========  ================  ==========
Layer       R08         R09         R09, low window   Rule
==========  ==========  ==========  ================  ==========
Activ       32.48%      36.94%      26.7%             35% to 55%
GatPoly     22.60%      23.83%      16.6%             15% or more
Metal1      29.47%      41.74%      31.8%             35% to 60%
Metal2      24.88%      36.28%      29.0%             35% to 60%
Metal3      27.95%      35.95%      28.4%             35% to 60%
Metal4      33.50%      38.68%      30.4%             35% to 60%
Metal5      32.43%      42.55%      30.6%             35% to 60%
TopMetal1   14.59%      28.88%      22.3%             25% to 70%
TopMetal2   0.00%       0.00%       0.0%              25% to 70%
==========  ==========  ==========  ================  ==========

The drc check of the sign-off command, run alone with the density option on
and the extra rules off on the same GDS, ran 590 rules and failed only the
TopMetal2 rule, which the chip top meets with its own fill. Its density
lines equal the figures above, and the sign-off configuration keeps the
option off with this reason.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1224 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1279.92, 799.47) in field_regulator
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The sign-off extraction does not see the fill: the SPEF with the fill in the
database equals the one without it (``make fill-timing``). Grounded fill, the
upper bound on what floating fill adds, gave the changes below, against the
layout with the fill removed.

=======  =====  ======  ===========  ===========  ==========
Mode     Check  Corner  Removed      Grounded     Change
=======  =====  ======  ===========  ===========  ==========
func     setup  slow    +0.432 ns    +0.429 ns    -0.003 ns
func     hold   fast    +0.097 ns    +0.097 ns    0.000 ns
shift    setup  slow    +3.075 ns    +3.004 ns    -0.072 ns
shift    hold   fast    +0.018 ns    +0.022 ns    +0.005 ns
capture  setup  slow    +0.432 ns    +0.429 ns    -0.003 ns
capture  hold   fast    +0.047 ns    +0.048 ns    +0.001 ns
=======  =====  ======  ===========  ===========  ==========

Without the clearance bands, grounded fill cost 0.029 ns of setup on the
update engine's operand path and 0.004 ns of hold. A band of 2.0 µm around
the clock wires on three layers left no loss at all, but took Metal2 and
Metal3 under 35%. The remaining 0.003 ns of setup on the SRAM read path is
a bound, not a measured loss, and it is not closed.

6 Not checked
=============

The whole sign-off of R09 has not been run. Neither the record run from a
clean clone nor the release run was made, so release 1.1 is not made and
the block's signed-off release stays 1.0 on R08. The density rules of the
kit were run by the drc check with the density option on and the extra rules
off (section 5). The IR check, DRC with the extra rules, LVS, the power,
crossing and gate simulation checks of the sign-off command and the hand-off
views were not run on R09, and the views in views/ are still those of R08.
The spare-cell distance check of the floorplan check fails as planted by the
new fault ``east_spares_moved`` (the sign-off command's faults check passed
6 of 6 on R09). The power figure of the workload was not measured on R09.

R10 (``R10.rst``) followed with the flow's wire estimates at the sign-off's
corners, which restored the setup margin that R09 had lost, and is the layout
of record.
