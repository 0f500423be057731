.. ----------------------------------------------------------------------------
.. R06.rst
.. Clock gating and the first layout under the cell ceiling
.. ----------------------------------------------------------------------------

=========================================================
R06: clock gating and the first layout under the ceiling
=========================================================

1 Cause
=======

R03 to R05 synthesized 73,922 cells against the specification's ceiling of
68,000, and synthesis inferred clock gates for only 85 register bits. The
synthesis log gave the reason for every other enable::

    Note: [SEQ-011] module field_regulator: 12 clock gates for 85 bits, of
    which 20 keep a multiplexer; no gate for 6 bits in small sets and 0 with
    a late or untimed enable

Trial syntheses in a scratch folder showed that the test bypass of the reset
synchronizers was the cause. Every register with a reset was cleared through
the bypass multiplexer, and synthesis keeps the enable multiplexer of any
register whose clear passes through logic. A library mux, an OR with
``test_mode`` and an AND-OR with the pin all gave the same 12 gates. Input
delays on the reset pins and on ``test_mode`` in the synthesis constraints
changed nothing. With the synchronizer's last flop driving the clears
directly, synthesis inferred 642 gates.

2 Fix
=====

The reset synchronizers lost their bypass and their two flops stay out of
the scan chains, so that a shift through them can never reset a domain. The
scan swap step finds them by query, as the flops whose output reaches the
clear pins of other flops through buffers, and the flop that feeds each of
them. In test mode a reset pin still clears its domain at once, and the
release follows two shift or capture clocks later. The reset crossings are
now synchronized in every mode, and the test-mode crossing entry is left for
``hresetn`` alone.

The table below compares the synthesis of R03 with that of R06.

==============================  ============  ============
Figure                          R03           R06
==============================  ============  ============
Cells                           73,922        64,836
Cell area, µm²                  1,037,482     975,093
Clock gates, register bits      12, 85        642, 4,896
Scan flops                      8,579         8,573
Core, µm                        2,581.9 x     2,544.5 x
                                1,610.3       1,583.8
==============================  ============  ============

3 Layout and sign-off
=====================

The flow ran from synthesis to GDS in about five minutes. Routed and
extracted, the slow corner gave +0.494 ns on ``clk_core`` and +0.826 ns on
``clk_dac``, and the worst hold was +0.064 ns (shift, fast). Global routing
left 8 edges over their adjusted capacity and detailed routing ended with no
marker. The clock table on the routed design gave at most 1.79 ns of
insertion (``clk_core``, capture, slow) and 0.47 ns of skew (``clk_core``).
Equivalence of the placed netlist, the early checks and the floorplan check
passed. The routed layout is shown below, with the clock nets drawn.

.. image:: R06/route.png
   :width: 100%

A whole sign-off run on this layout passed every check but two, with the DRC
check still running when the next layout was started::

    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad
            between: scan_in[26]
    FAIL  gatesim      16 of 17 items passed
            fail pending/*: nothing fails under the pending row
            field_regulator:gatesim: remove the row

Timing repair had removed the port buffer of chain 26, so that
``scan_in[26]`` drove a flop's scan input directly. The stitch step now marks
every scan port buffer as not to be touched. The gate simulation passed
every run on both netlists with the bench's new scan run, so its pending row
was removed.

The scan shift simulation first failed 19 of 31 chains at zero delay. The
cause was the bench, not the chains: the reset synchronizers power up
unknown and the bench never asserted the reset pins, so the first two shift
bits met an unknown clear. With a reset pulse and two scan clocks before the
first shift bit, every chain passed, with and without the delays of the
layout.
