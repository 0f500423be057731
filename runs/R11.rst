.. ----------------------------------------------------------------------------
.. R11.rst
.. Release 1.2 as a metal-only change of R10
.. ----------------------------------------------------------------------------

==============================================
R11: release 1.2 as a metal-only change of R10
==============================================

1 Change
========

R11 adds ``STATUS[14]`` (``TRIGGER_IGNORED``) and ``IRQ_ENABLE[14]`` to the
routed R10 in the metal layers only (specification, section 11). The RTL,
constraints, flow scripts and settings of release 1.1 are unchanged, so make
rebuilds R10 first. ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to
a copy in ``build/eco/source``, the patched RTL is synthesized for the
equivalence check, and ``eco/trigger_ignored.tcl`` edits the rebuilt
``6_final.odb`` of R10.

The script found the nets it reads by name and checked each driver. It took
the flag logic to cluster 64 (87.5 µm from the centroid of its pins) and the
read-back term to cluster 61. The read term had first taken cluster 14, the
nearest after 64; the floorplan check then found registers 266.6 µm from an
``a22oi`` and 275.2 µm from an ``o21ai`` once both clusters had given theirs,
against 250 µm. Of the clusters that leave every register within reach,
cluster 61 is the nearest, at 242.0 µm. The same first trial took the global
read strobe from the R10 net ``_048228_``, whose ``sg13g2_nand2_1`` then drove
a 300 µm branch, and the hclk-to-core bound into ``host_rdata[10]`` fell from
+1.051 ns to +0.547 ns. The script now takes its copy ``net11106``, buffered
beside the read data register. A second trial passed every check but the
electrical one, which found a fanout of 9 against the library's 8 on the
buffer of the ``STATUS`` offset (``rebuffer9443``) and on that of the chain
neighbour's reset (``fanout25257``). The script now takes the offset from
``net17784`` (2 loads) and the reset from the net one buffer ahead
(``net13247``), and stops on any touched net with more than 8 loads. The
hclk-to-core bound into ``host_rdata[10]`` is then +0.853 ns.

The cells that the change took are listed below, with their places in R10.

====================  ==================  ==================  =============================
Cell                  Kind                Place, µm           Function
====================  ==================  ==================  =============================
spare_c64_flop_0      sg13g2_sdfrbpq_1    905.04, 587.79      ``TRIGGER_IGNORED``
spare_c64_flop_1      sg13g2_sdfrbpq_1    904.56, 591.57      ``IRQ_ENABLE[14]``
spare_c64_o21ai_1_0   sg13g2_o21ai_1      905.04, 584.01      flag kept unless cleared
spare_c64_nand2_1_0   sg13g2_nand2_1      884.16, 587.79      trigger while disabled
spare_c64_nand2_1_1   sg13g2_nand2_1      887.52, 580.23      next state of the flag
spare_c64_a22oi_1_0   sg13g2_a22oi_1      909.60, 580.23      enable load, inverted
spare_c64_inv_1_0     sg13g2_inv_1        883.92, 584.01      enable load
spare_c64_inv_1_1     sg13g2_inv_1        885.36, 584.01      third ``irq`` term, inverted
spare_c64_a21oi_1_0   sg13g2_a21oi_1      915.60, 584.01      third ``irq`` term
spare_c61_a22oi_1_0   sg13g2_a22oi_1      1216.32, 621.81     read term, inverted
spare_c61_o21ai_1_0   sg13g2_o21ai_1      1213.20, 618.03     next ``host_rdata[14]``
spare_c61_inv_1_0     sg13g2_inv_1        1224.72, 618.03     old ``host_rdata[14]``, inverted
====================  ==================  ==================  =============================

2 Nets and layers
=================

The change touched 35 nets: 12 new ones (``eco1_*``), 15 of R10 that gained
or lost pins and 8 tie nets of the two clusters. Their routed length is
4,860.4 µm in all, from the script's report
(``build/eco/flow/reports/ihp-sg13g2/field_regulator/base/eco.txt``):

==================================  ===========  ==================================  ===========
Net                                 Length, µm   Net                                 Length, µm
==================================  ===========  ==================================  ===========
eco1_trigger_ignored                366.9        net6542 (write data 14, inverted)   441.9
eco1_irq_enable_ignored             374.0        net14934 (write data 14)            272.4
eco1_flag_keep_n                    20.5         _048341_ (STATUS write, inverted)   332.3
eco1_ignored_event_n                9.2          trig_pulse_event                    257.7
eco1_flag_next                      17.8         _002288_ (run_enable, inverted)     182.4
eco1_enable_next_n                  28.1         _048454_, _048455_ (enable write)   78.2, 156.6
eco1_enable_next                    21.2         _011192_ (third irq term)           92.5
eco1_irq_term_n                     32.0         net17784, net23519 (offsets)        387.1, 372.0
eco1_irq_term                       108.5        net11106 (global read strobe)       349.2
eco1_read_extra_n                   5.5          _048335_ (old read data 14)         304.5
eco1_read_hold_n                    13.1         snap_cavity[0], net23426, net13247  71.3, 56.1, 53.0
eco1_read_data                      295.6        8 tie nets                          10.9 to 29.9
==================================  ===========  ==================================  ===========

.. image:: R11/eco_wires.png

The picture shows the wires of the 35 touched nets in the fill box of the
change, over the cells, drawn by ``eco/picture.tcl`` from the DEF of R11.

The router drew each touched net anew, and the nets that the change joins
ran up to Metal5 in R10, so Metal1 to Metal5 and Via1 to Via4 changed. One
untouched neighbour (``_022185_``, Metal1 to Metal3) was moved by the
detailed router to clear a spacing marker. The detailed router ended with no
marker and the antenna check with no violation.

The sign-off's frozen check compared the DEF of R11 with that of the
rebuilt R10 and passed 11 of 11 items: base layers, placement, clock tree,
ports, pins, pin order and outline with 0 changes, and TopVia1, TopMetal1,
TopVia2 and TopMetal2 with 0 changes. The goals ``cells_added``,
``cells_removed`` and ``cells_moved`` were 0. The rebuilt R10 is the layout
of release 1.1: the base configuration's rebuilt check found the committed
views of R10 equal to those built from it, its record run wrote figures equal
to R10's rows of ``signoff.csv`` (the file did not change), and the DEF of
the rebuild from ``COMPONENTS`` on has the md5 sum
``e72a1ed0db5c4a0c2ffe7ddd9a169730``, that of the earlier build of R10 in
the project's build folder.

3 Before and after
==================

The table compares R11 with R10. Flow figures are the flow's own timing of
each mode on its extracted layout (``make gds`` and ``make eco-gds``),
sign-off figures come from the record run of section 4, and the clock
figures from the clock table of each layout.

==============================================  ==============  ==============
Figure                                          R10             R11
==============================================  ==============  ==============
Setup, ``clk_core``, func and capture, slow     +0.411 ns       +0.411 ns
Setup, ``clk_dac``, func, slow, flow            +0.855 ns       +0.855 ns
Setup, ``hclk``, func, slow, flow               +5.865 ns       +5.866 ns
Setup, hclk-to-core bounds, func, slow, flow    +1.051 ns       +0.853 ns
Hold, ``clk_core``, func, fast, flow            +0.080 ns       +0.080 ns
Hold, worst over modes and corners, flow        +0.074 ns       +0.074 ns
Setup, worst over modes, slow, sign-off         +0.306 ns       +0.306 ns
Hold, worst over modes, fast, sign-off          +0.081 ns       +0.081 ns
Insertion delay, largest (clock table)          2.006 ns        2.006 ns
Skew, largest (clock table)                     0.572 ns        0.572 ns
Static IR drop, VDD and VSS, sign-off           0.107%, 0.103%  0.107%, 0.103%
Power, workload, typical, sign-off              51.66 mW        51.66 mW
Cell area after layout, sign-off                1,226,295 µm²   1,226,295 µm²
Wire length, sign-off                           4,369,300 µm    4,372,271 µm
Timed endpoints, sign-off                       80,787          80,805
DRC (main and extra rules) and LVS              clean, clean    clean, clean
Activ, GatPoly density                          37.01%, 23.72%  37.01%, 23.72%
Metal1, Metal2 density                          41.73%, 36.23%  41.73%, 36.18%
Metal3, Metal4 density                          35.81%, 38.56%  35.75%, 38.48%
Metal5, TopMetal1 density                       42.63%, 28.88%  42.52%, 28.88%
TopMetal2 density                               0.00%           0.00%
Cells, synthesized                              64,783          64,783
Spare gates, flops left                         759, 156        747, 154
Longest scan chain                              297             299
==============================================  ==============  ==============

The density figures are the kit's global density from the sign-off's DRC
run with the density option on (extra rules included), on the GDS of R10
and of R11. On both only TopMetal2's rule (TM2.c) failed, which the chip top
meets with its own fill. The clock table of R11 (``R11/clock_table.txt``)
differs from that of R10 by 0.001 ns in four rows, and in no insertion or
skew figure above.

4 Sign-off
==========

``make -j2 signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a clean clone of
commit ``26a75fe`` with an empty ``build/``. It rebuilt R10 from the RTL,
made the change and both sets of the project's checks, and ran the two
configurations side by side. The sign-off of release 1.1 ended in
``SIGNOFF PASS field_regulator: 30 passed`` (not applicable: lock, frozen,
levels, record), and wrote figures equal to R10's rows of
``signoff.csv``. The sign-off of release 1.2 was stopped by the kernel's
out-of-memory killer while a third sign-off run (the density run below)
shared the machine, and was run again alone in the same clone with
``make signoff-eco SIGNOFF_ARGS=--record THREADS=8``, which remade only the
project's checks of the change. It ended in 3,548 s:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed, 3462 s
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS field_regulator_eco1: 31 passed; not applicable: lock, levels, record

The figures were ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0,
``nets_rerouted`` 37 (the 35 touched nets and the moved neighbour among
them; the other one was not looked up), worst setup +0.306 ns on the SRAM
read path of R10 and worst hold +0.081 ns (shift, fast). The project's
checks of R11 passed before it: the scan shift through 31 chains at both
corners, the floorplan check (23 of 23, spares at most 242.0 µm from a
register), the clock table, the hand-off views (within 0.0046 ns of the
routed design) with their failing variants, the four-state check of the
patched RTL, and the grid's feed points, equal to those of R10.

The density run is the drc check of a copy of the configuration with
``density = true``, on the GDS of R11 from the working build (the same
layout, DEF equal from ``COMPONENTS`` on):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2613 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1279.92, 799.47) in field_regulator

The release run of the ECO configuration is recorded in the README.

5 Not checked or open
=====================

- The layers list of the frozen check names the layers that must stay as in
  R10 (TopMetal1, TopMetal2 and their vias), because the check holds every
  layer it names to the start. The layers that the change redraws (Metal1 to
  Metal5, Via1 to Via4) are written beside it. Metal4 and Metal5 could only
  stay unchanged if the router kept the old wires of the touched nets, which
  it does not do.
- Metal fill in a 1 µm ring around the fill box was taken out and not put
  back, which is most of the 0.05 to 0.11 points of density lost on Metal2
  to Metal5.
- The floorplan check reads the placed layout of R10 with the used spares
  named, since the change moves no cell. Its chain and scan-enable items
  therefore judge the chains of R10; the chains of R11 are judged by the
  scan shift simulation.
- No pattern generator has been run, and no crosstalk analysis.
