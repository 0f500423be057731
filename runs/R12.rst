.. ----------------------------------------------------------------------------
.. R12.rst
.. RTL of release 1.2 through the flow of release 1.1
.. ----------------------------------------------------------------------------

=======================================================
R12: RTL of release 1.2 through the flow of release 1.1
=======================================================

1 Run
=====

R12 is the first layout built from the RTL of release 1.2, which now holds
``TRIGGER_IGNORED`` and its enable as ordinary RTL. Constraints, flow settings
and scripts are those of release 1.1 (R10). It is the baseline of release 2.0
with the function of R11. ``make gds THREADS=8`` ran from synthesis to GDS in
3 minutes, and ``make signoff SIGNOFF_ARGS=--record THREADS=8`` then built the
hand-off views, ran the project's own checks and the whole sign-off in about
60 minutes on the same checkout.

.. image:: R12/route.png
   :width: 600

2 Results
=========

The table compares R12 with R11, the metal-only change of R10 that is
release 1.2. Both are sign-off figures.

===============================================  ==============  ==============
Figure                                           R11             R12
===============================================  ==============  ==============
Cells, synthesized                               64,783          64,491
Cell area                                        1,226,290 µm²   1,215,354 µm²
Setup, worst over modes, slow                    +0.306 ns       +0.353 ns
Hold, worst over modes and corners               +0.081 ns       +0.084 ns
``clk_core`` insertion, largest, func slow       2.006 ns        1.933 ns
``clk_core`` skew, func slow (clock table)       0.572 ns        0.455 ns
IR drop, VDD                                     0.107%          0.119%
Power, typical, workload                         51.66 mW        52.09 mW
Update cycles, latency (bench)                   32,773, 140.5   32,773, 140.5
===============================================  ==============  ==============

The sign-off ended in ``SIGNOFF FAIL`` with 30 checks passed. Only the
parasitics check failed, on one net at all three corners::

    FAIL  parasitics   0 of 3 items passed
          fail typ_1p20V_25C: 1 of 77510 loaded nets have no or partial
          parasitics (unrouted or open?): spare_c19_tielo_net_0

The net ties eight inputs of spare cluster 19 low. It is routed in full on
Metal2 with a via to each of its nine pins, and the DEF shows no open, but in
the extracted network the tie cell's output node has no resistor to the rest
of the net. The junction lies at a Metal2 via where three wire ends meet. In
R10, built from the same flow, the check passed. R12 is not a release, so the
net was not repaired here. The layouts of release 2.0 are checked for the
same fault before sign-off.

The record file ``runs/signoff.csv`` was renewed by this run and holds the
figures of R12. Lock, rebuilt views, DRC, LVS, antennas, IR, power,
equivalence, the bench on RTL and netlists, coverage (90.37% of branches),
mutants and faults passed. The clock table is in ``R12/clock_table.txt``.
