.. ----------------------------------------------------------------------------
.. R04.rst
.. Clock trees, routing and GDS
.. ----------------------------------------------------------------------------

==============================
R04: clock trees and routing
==============================

1 What ran
==========

The placed design of R03 went on through the clock trees, timing repair
after the tree with the mode constraints read again, global and detailed
routing with antenna repair, fillers, metal fill and the GDS merge. Two runs
decided something: R04a built the stock tree, R04b the tree on the upper
layers and went on to GDS.

2 R04a: the stock tree misses insertion
=======================================

The first tree of ``clk_core`` had 1,451 buffers in up to 38 levels and an
insertion of 3.11 to 3.46 ns at the slow corner, against the limit of 2.7
ns. The worst path ran 0.77 ns from the pin through the OCC gate and mux and
then through 24 inverters of fanout one before the tree fanned out. The tree
builder had priced its trunk on the default clock wire of 2.49 ohm/um and
repeated it every 151 um, and the ``scan_clk`` tree was padded to match, so
shift mode read up to 3.80 ns. The project's clock table refused eight rows.

3 R04b: clock nets on Metal4 and Metal5
=======================================

The clock roots (the OCC muxes and the test clock muxes) are placed at the
centroid of their sinks, and the clock nets are routed on Metal4 and Metal5
(0.63 and 0.68 ohm/um) from before the tree is built, so that the tree
builder spaces its buffers for those layers. The fixed buffer spacing was
dropped. The tree of ``clk_core`` came to 1,078 buffers in 9 levels.

====================================  ==============  ==============
Figure, slow corner, func             R04a            R04b, routed
====================================  ==============  ==============
clk_core insertion, ns                3.11 to 3.46    1.09 to 1.49
clk_core skew, ns                     0.352           0.400
clk_dac insertion, ns                 up to 1.52      0.86 to 0.88
scan_clk insertion in shift, ns       up to 3.80      1.06 to 1.46
====================================  ==============  ==============

The skew of ``clk_core`` is the offset of the eight SRAM clock pins, the
earliest sinks at 1.087 to 1.119 ns, against logic near the south centre at
1.487 ns. The 288 registers behind ``dac_data`` arrive within 13 ps of the
``clk_dac`` mean. The whole table per domain, mode and corner is in
``R04/clock_table.txt``; every row is within the limits.

Global routing left 5 gcell edges over the adjusted capacity of Metal2 at the
SRAM pin rows in the channels, each with free tracks. Detailed routing was run
on that basis and ended with 0 violations and 0 antenna violations, 4.53 m of
wire. The routed design, timed with extracted parasitics by mode and corner:

=======  ==============  =============  ==============  =============
Mode     Setup slow, ns  Hold slow, ns  Setup fast, ns  Hold fast, ns
=======  ==============  =============  ==============  =============
func     +0.358          +0.265         +2.278          +0.098
capture  +0.358          +0.246         +2.278          +0.069
shift    +2.999          +0.236         +4.181          +0.061
=======  ==============  =============  ==============  =============

.. image:: R04/route.png

The picture shows the clock nets: ``clk_core`` spreads from the south centre
over the logic band, a few Metal5 runs cross the SRAM strips to the channel
sinks, ``clk_dac`` stays in the east band and ``clk_adc`` in the west.

4 What failed or stays open
===========================

Global routing did not reach zero overflow by its own count. The first
routed timing read a false hold miss of -0.307 ns at the SRAM inputs,
because extraction alone left the timer without wire delays; the scripts now
write and read a SPEF. The stock flow's steps raced under ``make -j``, so
they now run one at a time. The flow's final report lists 512 capacitance
misses on SRAM outputs, because the SRAM Liberty gives its 64 fF limit in
farads; the loads are 40 to 60 fF.
