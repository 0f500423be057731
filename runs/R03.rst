.. ----------------------------------------------------------------------------
.. R03.rst
.. Synthesis margin, clock gates and the placement of record
.. ----------------------------------------------------------------------------

==========================================
R03: synthesis margin and placement
==========================================

1 What ran
==========

The RTL of R02 was synthesized with a held-back setup margin of 26% of each
functional period (2.450 ns on ``clk_core``, 1.560 ns on ``clk_dac``, 3.119
ns on ``clk_adc`` and 5.880 ns on ``hclk``, crossing bounds tightened by the
same share) and with clock gates of ``sg13g2_slgcp_1`` inferred from register
enables. The layout swapped in scan flops after the floorplan, joined each
gate's test enable to ``scan_en``, stitched 31 chains by location after
global placement and legalized. The whole chain, ``make place equiv early
check-floorplan``, took 302 s from an empty build folder.

2 Result
========

The margin cost 5.9% of cells and 4.2% of cell area against R02.

======================================  ==========  ==========
Figure                                  R02         R03
======================================  ==========  ==========
Synthesized cells                       69,791      73,922
Cell area, um2                          995,514     1,037,482
clk_core WNS at placement, ns           +0.139      -0.073
clk_core endpoints under 1 ns           506         418
clk_dac WNS at placement, ns            +0.347      +0.530
clk_dac endpoints under 1 ns            212         71
======================================  ==========  ==========

Placed timing in ``func`` and ``capture`` (identical, since the OCCs pass the
functional clocks)::

    group                wns_ns       tns_ns    failing  under_1ns
    clk_core             -0.073       -0.199          4        418
    clk_dac               0.530        0.000          0         71
    clk_adc               4.725        0.000          0          0
    hclk                  6.351        0.000          0          0
    path delay            0.801        0.000          0         22

The four failing endpoints are read-data capture bits of error record 2: the
SRAM's own clock-to-output is 6.64 ns, and a weak cell in the half select
then drives a long wire. The worst path that starts at a register has +0.340
ns (``u_observer_engine.stage3_cavity`` to ``stage4_difference``). Both are
within the target of -0.42 ns on ``clk_core`` and -0.27 ns on ``clk_dac``.

Scan: 31 chains (``clk_core`` 24 of 296 to 297 flops, ``clk_dac`` 3 of 215 to
216, ``clk_adc`` 3 of 237 to 238, ``hclk`` 1 of 100), ten OCC flops outside
the chains. The floorplan check passed 16 of 16 items, equivalence of the
placed netlist with the RTL was proved with ``scan_en`` held at 0, and the
early sign-off run gave SIGNOFF PARTIAL with no failure.

.. image:: R03/place.png

3 What failed or stays open
===========================

Clock gating covers 85 register bits only (12 gates, all on the host side).
Synthesis infers no gate for an enable whose registers are cleared through
the test bypass of a reset synchronizer, which is every register with a
reset here (the synthesis log lines are kept with the tool files).

Closing this needs a change in how the reset reaches the registers, or
gates written in the RTL. The cell count, 73,922, stays over the
specification's ceiling of 68,000. The clock tree, routing and sign-off have
not run.
