.. ----------------------------------------------------------------------------
.. R02.rst
.. Trimmed RTL placed without a synthesis margin
.. ----------------------------------------------------------------------------

==========================================
R02: trimmed RTL without synthesis margin
==========================================

1 What ran
==========

The trimmed RTL was synthesized at the specification's clocks and placed.
The flop count fitted the scan budget (clk_core 7,121, clk_dac 646, clk_adc
712, hclk 100, so 24, 3, 3 and 1 chains, 31 in all). Synthesis gave 69,791
cells and 995,514 um2.

2 Result
========

Both clocks met at placement, but with little to spare::

    group                wns_ns       tns_ns    failing  under_1ns
    clk_core              0.139        0.000          0        506
    clk_dac               0.347        0.000          0        212

Synthesis trades every spare picosecond for area, so 506 endpoints of
``clk_core`` and 212 of ``clk_dac`` had under 1 ns left before the clock
tree, clock gates and wires of the routed design.

3 Fix
=====

Synthesis now reads a copy of the functional constraints with a held-back
setup uncertainty of 26% of each period (R03).
