.. ----------------------------------------------------------------------------
.. R01.rst
.. First synthesis and trial placement
.. ----------------------------------------------------------------------------

==================================
R01: first synthesis and placement
==================================

1 What ran
==========

The whole RTL at full size (eight cavities, eight SRAMs) was synthesized at
the slow corner and placed on the planned floorplan. The core came to
2,635.7 by 1,644.3 um at 54% utilization from the synthesized area.

2 Result
========

Synthesis gave 80,525 cells and 9,778 flops, against the scan budget of at
most 32 chains of at most 300 flops with one domain a chain.

========  ======  ======
Domain    Flops   Chains
========  ======  ======
clk_core  7,430   25
clk_dac   1,526   6
clk_adc   712     3
hclk      100     1
total     9,768   35
========  ======  ======

The stitching step refused the design::

    Error: global_place.tcl, 78 scan_stitch: 35 chains (clk_core 25 clk_dac 6 clk_adc 3 hclk 1) are more than the 32 allowed

To see the timing, a scratch run allowed 350 flops a chain. Placed timing
was -0.90 ns on ``clk_core`` (``stage2_cavity`` to ``stage3_error_q`` in the
observer engine, the setpoint ramp product and the error in one stage) and
+0.39 ns on ``clk_dac``. Global placement ended at an overflow of 0.099.

.. image:: R01/place.png

3 Cavities served
=================

The requirements let the number of cavities (the parameter ``CAVITIES``) fall
from 8 to as few as 4 after trial synthesis, to come near the estimate of
34,000 cells. It stays at 8. The count is set by the shared datapath of the
observer engine, which must take one cavity update in every core cycle
whatever the number of cavities: its sixteen real multipliers and the
per-cavity state read through wide multiplexers. A trial synthesis with
``CAVITIES = 4`` on the script of R03 gave 60,752 cells against 73,922 with
eight, so each cavity costs about 3,300 cells and even the smallest accepted
value leaves the block at 1.8 times the estimate while it serves half the
cavities. The cell count against the ceiling of 68,000 is kept as an open
miss instead.

4 Diagnosis and fix
===================

The drive history (eight frames of 32 bits for eight cavities) and the CIC
lanes (92 flops each) held most of the excess. The history was cut to six
frames, which the block's measured latency and the external loop budget
allow (see the specification, section on the drive history), and each CIC
lane was rebuilt around the fact that its two integrators sum to 16 times
the last sample at every load, which left 37 flops a lane with the same
output. The bridge's core side stopped copying fields that the host side
already holds. The engine got a separate stage for the ramp product.
