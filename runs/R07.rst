.. ----------------------------------------------------------------------------
.. R07.rst
.. Layout of record and its whole sign-off run
.. ----------------------------------------------------------------------------

=============================================
R07: layout of record and whole sign-off run
=============================================

1 Changes from R06
==================

R07 has the RTL of R06. Its flow differs in three points, each from a
failure seen on R06 or on a trial layout:

- The scan port buffers are marked as not to be touched once they are
  connected, because timing repair in R06 removed the buffer of
  ``scan_in[26]`` and sign-off's electrical check failed the bare port.
- The metal fill ends on TopMetal1. R06 held 38,610 fill shapes on
  TopMetal2, the chip top's layer, and its abstract obstructed TopMetal2
  over the whole core. The fill rules are now a copy of the platform's, cut
  at TopMetal1, and the hand-off build stops on any shape on TopMetal2.
- The layout constraints time the ADC and host pins against ``scan_clk`` as
  well. A trial layout missed hold in shift mode at the fast corner by up to
  6 ps at three ADC inputs (``adc_data[40]`` into ``u_adc_capture.data_in[40]``
  at -0.006 ns), because their first flops take ``scan_clk`` through the test
  clock mux later than the mean arrival that the shift budgets start from,
  and the layout only repaired the functional budgets.

2 Frame-gap fix, tried and not landed
=====================================

Two RTL changes for review finding DR-24 were tried on trial layouts and in
the testbench. A marker that does not come a whole number of frames after
the previous one was given the realign mark, and the output schedule was
made to drop a head word more than 5 slots ahead of its own. Gaps between
frames then passed, but the bench found a gap of 7 ADC cycles inside a frame
followed by a lost frame to leave every lane at 0 until the next realign,
because the delayed words can reach the FIFO head exactly 5 slots ahead and
hold the realign word back. A normal word comes 3 to 5 slots ahead and such
a delayed word 5 to 7, so no window on the schedule side separates them. The
fix that remains is in the capture, which is to drop the rest of a frame
whose words come off the frame's phase. The RTL of R06 was kept, and DR-24
stays open in the pending list.

3 Layout
========

The flow ran from synthesis to GDS in about five minutes. The table below
compares R07 with R06.

====================================  ============  ============
Figure                                R06           R07
====================================  ============  ============
Cells, synthesized                    64,836        64,836
Setup, ``clk_core``, slow, routed     +0.494 ns     +0.330 ns
Setup, ``clk_dac``, slow, routed      +0.826 ns     +0.875 ns
Hold, worst over modes and corners    +0.064 ns     +0.080 ns
Global route edges over capacity      8             6
Detailed route markers                0             0
Insertion delay, at most              1.79 ns       1.82 ns
Skew, at most                         0.47 ns       0.46 ns
Scan ports with a buffer              61 of 62      62 of 62
TopMetal2 shapes                      38,610        0
====================================  ============  ============

The routed layout is shown below, with the clock nets drawn.

.. image:: R07/route.png
   :width: 100%

The project's own checks passed on this layout: equivalence of the placed
netlist with the RTL, the early sign-off checks, the floorplan and scan
check (17 of 17), the scan shift simulation with the layout's delays at
both corners (31 of 31 chains each, no timing-check violation) and its two
failing variants, the OCC and four-state simulations with their failing
variants, the clock table (``R07/clock_table.txt``) and the hand-off views.

4 Sign-off
==========

The sign-off command ran whole on R07 with ``--record``, in the three modes
at the slow, typical and fast corners, and ended in::

    SIGNOFF PASS field_regulator: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

The run took 89 minutes, most of it the DRC check with the kit's extra
rules. Its figures went to ``signoff.csv``. The main checks are listed
below.

===========  ======  ========================================================
Check        Result  Figures and notes
===========  ======  ========================================================
bench        pass    15 of 15, update 32,773 cycles, latency 140.5 ns
coverage     pass    94.2% of lines, 90.1% of branches
mutants      pass    30 of 30 and 20 of 20
gatesim      pass    16 of 16, synthesized and final netlists, three random
                     starts and all ones
equiv, rtl   pass    1,346 of 28,363 points of the rtl check rest on 20,000
                     random cycles
crossings    pass    14 of 14
slack        pass    63 of 63, setup +0.222 ns (func and capture, slow),
                     hold +0.091 ns (func and capture, fast)
clocks       pass    30 of 30, latency 1.74 ns, skew 0.24 ns, port skew
                     0.055 ns, clock slew 64 ps
electrical   pass    28 of 28, every scan port buffered
power        pass    49.0 mW on the workload (typical corner)
ir           pass    0.076% on VDD and 0.087% on VSS, fed at the TopMetal1 pins
drc          pass    no marker, main and extra rules (density is not checked)
lvs          pass    10 of 10, the SRAMs as black boxes
routing      pass    no router marker, no wire on TopMetal1 or TopMetal2
===========  ======  ========================================================

The command's setup slack (+0.222 ns) is lower than the flow's own timing of
the same layout (+0.330 ns), because the command scales the wire
capacitance of the kit's nominal extraction rules by 1.12 at the slow corner.
The hold slack of +0.091 ns is the command's worst over all modes and
corners.

Not checked by the command and not run here: the kit's density rules, a
pattern generator for the chains, and timing of the chip top with the
block's views. Review finding DR-24 stays open in the pending list.
