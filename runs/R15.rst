.. ----------------------------------------------------------------------------
.. R15.rst
.. Release 2.0 layout of record and its sign-off
.. ----------------------------------------------------------------------------

==============================================
R15: release 2.0 layout of record and sign-off
==============================================

1 Runs
======

R15 is the RTL of release 2.0 (the power changes of the specification,
section 11.2) through the flow of release 1.1 with the port buffer fix of run
record R14. It is the same layout as R14c. The views were written first by
``make gds handoff handoff-views THREADS=8`` and committed. Then, in a clean
clone of commit ``0b2afb5`` with an empty ``build/`` and the specification's
lock beside it, ``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt the
layout from the RTL, ran the project's own checks and the whole sign-off in
73 minutes. It ended in ``SIGNOFF PASS``::

    PASS  power        7 of 7 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 3541 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS field_regulator: 31 passed; not applicable: frozen, levels, record

The record file ``runs/signoff.csv`` from that run is commit ``40379f6``, and
the scan result of the same run commit ``4f26e9b``. The release run on that
commit is reported in section 4.

.. image:: R15/route.png
   :width: 600

2 Before and after
==================

The table sets R15 against R11, the signed-off layout of release 1.2. Figures
are the sign-off's unless a project's check is named. Timing is worst over
the modes at each corner with 5% OCV. The breakdowns are
``R15/breakdown_R11.rst`` and ``R15/breakdown.rst``, written by
``scripts/power_breakdown.py`` from each run's power table.

=================================================  ==================  ==================
Figure                                             R11 (release 1.2)   R15 (release 2.0)
=================================================  ==================  ==================
Power, typical, workload (goal 41.3 mW)            51.66 mW            35.99 mW
Internal, switching, leakage                       37.27, 14.29, 0.10  23.30, 12.59, 0.10
Clock network (tree and gates)                     15.45 mW            13.78 mW
Registers                                          26.54 mW            12.84 mW
Logic                                              7.48 mW             7.46 mW
SRAMs                                              2.11 mW             1.83 mW
``u_register_file``                                8.56 mW             0.15 mW
``u_observer_engine``                              12.15 mW            11.31 mW
``u_output_scheduler``                             5.76 mW             1.31 mW
``u_update_engine``                                1.71 mW             1.66 mW
``u_ff_sequencer``                                 1.32 mW             1.32 mW
Idle power, own estimate with clock pins           46.30 mW (R12)      28.69 mW
SRAM reads in pulses, all tables                   62,800              6,156
SRAM reads in updates, writes in pulses            109,248, 12,288     109,248, 12,288
Clock gates inferred                               641                 1,093
Register bits, behind a gate                       4,893 of 8,593      8,100 of 8,622
Register bits clocked at the full rate             3,708               530
Scan chains, largest                               31, 299 flops       31, 298 flops
Setup, slow, func and capture                      +0.306 ns           +0.449 ns
Setup, fast, func and capture                      +2.297 ns           +2.278 ns
Setup, slow and fast, shift                        +2.967, +4.228 ns   +2.453, +4.035 ns
Hold, fast, func and capture                       +0.083 ns           +0.095 ns
Hold, fast, shift                                  +0.081 ns           +0.090 ns
Hold, slow, func and capture, shift                +0.296, +0.249 ns   +0.276, +0.236 ns
``clk_core`` insertion and skew, func slow         2.006, 0.572 ns     1.860, 0.504 ns
``clk_core`` insertion and skew, shift slow        1.903, 0.572 ns     1.954, 0.504 ns
``clk_dac`` insertion and skew, func slow          0.950, 0.040 ns     1.325, 0.074 ns
``clk_adc`` insertion and skew, func slow          1.067, 0.076 ns     1.062, 0.060 ns
``hclk`` insertion and skew, func slow             0.927, 0.055 ns     0.796, 0.021 ns
Static IR drop, VDD and VSS                        0.107%, 0.103%      0.106%, 0.076%
DRC (main and extra rules), LVS                    clean, clean        clean, clean
Cells, synthesized                                 64,491              60,468
Cell area, placed and routed                       1,226,295 µm²       1,211,520 µm²
Spares, reach                                      242.0 µm            241.6 µm
Coverage, lines and branches                       94.4%, 90.4%        94.5%, 90.9%
Mutants caught, all and control                    30 of 30, 20 of 20  29 of 30, 19 of 20
=================================================  ==================  ==================

The clock tables of every mode and corner are in ``R15/clock_table.txt``
(R11's in ``R11/clock_table.txt``). Every domain stays within 2.7 ns of
insertion and 0.6 ns of skew, with the SRAM clock pins and the 1,093 gated
branches included. ``clk_dac`` gained 0.375 ns of insertion from the gates of
its 592 lane bits, which were clocked directly before.

The register file and the CIC lanes give most of the saving (8.41 and
4.45 mW), as the breakdown of R13 predicted. The observer gained 924 bits
behind gates, but its registers still draw 6.31 mW, because its pipeline
carries a word in 78% of the cycles. The SRAMs' 0.28 mW is the table reads
once per point in the check's reading, and at the Liberty energy the 56,644
reads that they remove are worth 2.0 mW.

3 Idle power and density
========================

Idle power is the project's own estimate (``make idle-power
POWER_STAGE=final``) on the routed netlists of R12 and R15, over 80 µs of the
idle bench. It fell from 46.30 mW to 28.69 mW with the registers' clock-pin
power (34.45 mW to 24.54 mW from the cell states alone). The idle bench passed
its own checks on both netlists (no pulse, ``dac_data`` at 0, ``irq`` low,
frames arriving).

The density run (``make density``) is the drc check alone with the kit's
density rules on, on the GDS of the record run, in the same clone. It failed
only the rule of TopMetal2, which the chip top fills::

    FAIL  drc          3 of 4 items passed, 2657 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The global densities of R11 and R15 are listed below against the kit's
minimum.

=========  =======  =======  =======
Layer      Minimum  R11      R15
=========  =======  =======  =======
Activ      35%      37.01%   37.03%
GatPoly    15%      23.72%   23.85%
Metal1     35%      41.73%   41.80%
Metal2     35%      36.18%   36.47%
Metal3     35%      35.75%   35.85%
Metal4     35%      38.48%   38.82%
Metal5     35%      42.52%   44.56%
TopMetal1  25%      28.88%   28.88%
TopMetal2  25%      0.00%    0.00%
=========  =======  =======  =======

4 Release run
=============

On commit ``4f26e9b``, in the same clone and on the layout that the record
run had rebuilt, with the specification's lock beside the clone, ``signoff
run signoff/field_regulator.toml --release -j 8 --out build/signoff/release``
ended in ``SIGNOFF PASS``::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 61 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS field_regulator: 32 passed; not applicable: frozen, levels

The lock check passed on the held testbench and the included limits, and the
committed views equalled the rebuilt ones. A release run of this size runs
the kit's main DRC rules without the extra ones, which the record run had
passed.

5 Not checked or open
=====================

- Two mutants survived the held bench, and both stay listed because the
  bench cannot change before the release:

  - ``u_output_scheduler.slot_active`` stuck at 1 in ``lane_load``
    (``rtl/output_scheduler.v``). It would load a lane in its slot while the
    schedule is stopped. No bench run leaves a word at the output FIFO's
    head for cavity 0 while the schedule is stopped, which is a gap of the
    bench. The same term stood in the RTL of release 1.2.
  - ``integrator2_enable`` stuck at 1 in ``rtl/cic_interpolator.v``. This
    removes a clock gate and changes no function, so no bench run can see
    it. The sign-off's equivalence proof of mutants did not settle it.

- The held bench has no run in which a host or update access reaches the
  tables between two pulses whose first target equals the last read. The
  sequencer's clear of its last-read flag on such accesses is covered by
  reasoning and by simulation outside the project (specification,
  section 11.2).
- The own power estimate leaves out the clock tree before it is built, so
  the RTL changes were judged on routed trial layouts (run record R14).
- No crosstalk analysis, no pattern generation and no top-level timing with
  the views were run, as in release 1.2.
