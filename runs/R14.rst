.. ----------------------------------------------------------------------------
.. R14.rst
.. Trial layouts of the power changes
.. ----------------------------------------------------------------------------

=======================================
R14: trial layouts of the power changes
=======================================

1 Runs
======

The power changes of the specification, section 11.2, were built into the
RTL one at a time on top of R12 (run record R13 gives the breakdown that
chose them). Three trial layouts were made on the way, each with
``make gds THREADS=4`` from its own checkout, the clock table and a partial
sign-off with its own output folder. R14a holds the host request in
``clk_core`` and the CIC lanes at rest, R14b adds the observer's operand holds,
and R14c adds the update engine's earlier enables and the table reads once
per played point, which is the RTL of release 2.0.

2 Results
=========

The table gives the sign-off figures of the partial runs next to R12. Power
is the sign-off's power check at the typical corner on the workload.

==============================================  ==========  ==========  ==========  ==========
Figure                                          R12         R14a        R14b        R14c
==============================================  ==========  ==========  ==========  ==========
Clock gates inferred                            641         966         1,093       1,093
Register bits in the netlist                    8,595       8,612       8,612       8,622
Cells, synthesized                              64,491      61,525      60,219      60,468
Power, typical                                  52.09 mW    37.65 mW    not run     35.99 mW
Clock network power                             15.68 mW    13.99 mW    not run     13.73 mW
Register power                                  26.74 mW    13.90 mW    not run     12.84 mW
Logic power                                     7.56 mW     7.66 mW     not run     7.59 mW
SRAM power                                      2.11 mW     2.11 mW     not run     1.83 mW
Setup, ``clk_core``, slow, flow                 +0.407 ns   +0.567 ns   +0.402 ns   +0.491 ns
``clk_core`` skew, func slow (clock table)      0.455 ns    0.565 ns    0.505 ns    0.504 ns
==============================================  ==========  ==========  ==========  ==========

R14a met the goal of 41.3 mW with the first two changes, 14.4 mW below R12.
The register file and the CIC lanes account for most of it, as the breakdown
predicted (the register file's 1,654 bits clocked at full rate drew
8.53 mW, and the lanes' 592 bits most of the scheduler's 5.01 mW). Its
``clk_core`` skew rose from 0.455 ns to 0.565 ns, within 35 ps of the limit,
because the new gates of the register file add a cell to the paths of their
registers while the SRAM clock pins stay earliest (1.557 ns against 1.861 ns
for the earliest register). The observer's changes in R14b and the shorter
paths after them brought the skew back to 0.505 ns, and R14c to 0.504 ns. The
SRAM figure of R14c is the table reads once per point. The sign-off counts
them at 0.29 mW, while the Liberty energy of the 56,644 reads that they remove
over the run is 3.9 nJ, 2.0 mW.

3 Failure and fix
=================

The first partial sign-off of R14c failed one electrical item::

    FAIL  electrical   27 of 28 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_adc_n

The flow's port buffering had left ``rst_adc_n`` to a slow buffer of the
placement's repair, and the timing repair after the clock tree removed that
buffer, so the port drove the two flops of the ADC reset synchronizer
directly. ``flow/cts_repair.tcl`` now gives each reset input that drives a
flop directly a buffer after that repair and holds it from later repairs.
Rebuilt from the clock tree on, R14c passed the electrical, parasitics,
slack, clocks and power checks (setup +0.449 ns, hold +0.090 ns).

4 Each change at placement
==========================

Each change was also built alone on R12's RTL, placed with ``make place
THREADS=2`` in its own checkout, and measured with the project's own
estimate (``make power-estimate POWER_STAGE=place``), which simulates the
workload on the placed netlist and uses placement parasitics. The placed
design has no clock tree, so the figures leave out the tree's buffers and
serve to compare the changes on the same floorplan. The figures include the
registers' clock-pin power (run record R13), in mW.

==================================================  ======  =========  =====  ======
Placed design                                       Power   Registers  Logic  Saving
==================================================  ======  =========  =====  ======
R12, RTL of release 1.2                             41.71   27.81      7.29   --
Host request in ``clk_core`` (register file)        32.93   19.02      7.53   8.78
Operand holds in the observer                       40.03   25.66      7.40   1.68
CIC lanes at rest                                   37.26   23.19      7.45   4.45
Update engine enables and table reads once a point  41.36   27.63      7.41   0.35
==================================================  ======  =========  =====  ======

The registers column is the sequential power with the clock-pin defaults. The
last change saves 0.29 mW of SRAM power in the estimate, as in the sign-off's
reading. The four savings add up to 15.26 mW, against 16.10 mW between R12
and R15 at sign-off, where the smaller clock tree adds to them. Each
simulation took 95 to 105 minutes with four side by side.

Not run on the trials: DRC, LVS, IR, the bench on netlists, equivalence and
the rest of the sign-off, which the layout of record (run record R15) ran.
