.. ----------------------------------------------------------------------------
.. R13.rst
.. Power breakdown of the baseline R12
.. ----------------------------------------------------------------------------

====================================
R13: power breakdown of the baseline
====================================

1 Runs
======

R13 measures R12, the baseline of release 2.0, before any power change. It
reads the sign-off's power check of R12 (run record R12), whose power table
holds every instance with its internal, switching and leakage power at the
typical corner over the bench's ``workload`` run, and breaks it down with
``make power-breakdown`` (``scripts/power_breakdown.py``). That target also
runs the workload on the RTL with a bound counter of SRAM accesses
(``tests/power/sram_access.sv``). The whole breakdown is committed as
``R13/breakdown_R12.rst`` and ``R13/breakdown_R12.csv``, written by that
script. ``make power-breakdown-fails`` shows that a power table without its
switching column is refused.

2 Where the power goes
======================

The check gives R12 52.09 mW over the whole run of 1,941.3 µs, and the
script classifies each of its 216,078 instances once, with the same total.
The groups are listed below, in mW.

==============  =======  ========  =========  =======  =====
Group           Cells    Internal  Switching  Leakage  Total
==============  =======  ========  =========  =======  =====
Clock network     3,038      7.43       8.29     0.00  15.72
Registers         8,754     25.81       0.92     0.01  26.74
Logic            65,949      2.02       5.41     0.01   7.44
SRAMs                 8      2.10       0.01     0.00   2.11
Physical cells  138,329      0.00       0.00     0.08   0.08
Total           216,078     37.36      14.63     0.10  52.09
==============  =======  ========  =========  =======  =====

Registers draw half of the power, and the register file, the observer and
the output scheduler most of it. The units that draw over 1 mW are listed
below with the share of the clock network that clocks their registers.

======================  =========  =====  =====  ==============
Unit                    Registers  Logic  Total  With its clock
======================  =========  =====  =====  ==============
``u_observer_engine``        7.51   4.81  12.32           17.43
``u_register_file``          8.53   0.03   8.56           11.88
``u_output_scheduler``       5.01   0.71   5.72            7.87
``u_update_engine``          1.05   0.64   1.69            2.31
``u_ff_sequencer``           1.03   0.32   1.35            2.37
``u_input_fifo``             1.21   0.12   1.33            2.03
======================  =========  =====  =====  ==============

A register behind a clock gate draws 0.81 µW on average, one behind an
enable multiplexer 5.41 µW and one without an enable 6.84 µW. Synthesis gates
an enable only if every term of it is timed within one clock, so the
following bits stay clocked in every cycle (breakdown, register bits by
clock gating):

- ``u_register_file``: 1,642 of 1,670 bits behind enable multiplexers. Their
  write strobes decode the host address, an ``hclk`` register of the bridge.
- ``u_observer_engine``: 362 bits behind multiplexers (the per-cavity probe
  state, whose enable reads the cavity field of the input FIFO's entry) and
  657 bits without an enable (the pipeline's stage registers).
- ``u_output_scheduler``: all 617 bits. The first integrators' clear reads
  the realign mark of the output FIFO's entry, and the second integrators
  have no enable.

These 3,710 bits clocked at the full rate of their clock are the reason for
the changes of the specification, section 11.2.

3 SRAM accesses
===============

The workload splits into 6.75% pulse, 42.21% update and 51.04% idle over
232,943 ``clk_core`` cycles. Each table is read 15,700 times in the three
pulses for 1,536 played points, because the sequencer reads in every cycle in
which a tick would change the point. Each record is read 24,240 times in the
three updates (one read for each multiply-accumulate with an error point in
its segment) and written 3,072 times in the pulses. The check counts each
table at 0.27 mW and each record at 0.26 mW, 2.11 mW for all eight. At the
Liberty energies (68.9 pJ a read, 80.0 pJ a write at typical) the counted
accesses come to 14.6 µJ, 7.5 mW over the run. The check weighs a macro's
read energy by the product of its enable, read and write pin probabilities,
so it sees about a tenth of it (DR-35).

4 Own power estimate
====================

The project's own estimate (``make power-estimate``, ``tools/power.mk`` and
``flow/power_estimate.tcl``) simulates the workload on the netlist of a
layout stage and runs the router's power analysis at the typical corner with
the stage's parasitics. On R12 it gave the figures below.

============================  ==========  ==========  ==========
Figure                        Placement   Global      Routed
                                          route
============================  ==========  ==========  ==========
Power, cell states            29.26 mW    40.25 mW    40.72 mW
Clock-pin internal power      12.45 mW    12.23 mW    12.23 mW
Power with the clock pins     41.71 mW    52.48 mW    52.95 mW
Clock network                 4.48 mW     16.03 mW    15.91 mW
============================  ==========  ==========  ==========

The routed figure with the registers' clock-pin power is 0.86 mW (1.7%)
above the sign-off's 52.09 mW. At placement there is no clock tree, so the
estimate leaves out most of the clock network and serves only to compare
RTL variants on the same floorplan. The simulation of the workload on the
netlist takes 84 to 104 minutes, against 12 minutes in the sign-off, so the
RTL changes were judged on routed trial layouts with the sign-off's power
check (run record R14) as well.

5 Idle power
============

The project's idle bench (``tests/idle/idle_tb.sv``) resets the block, lets
ADC frames arrive at the normal rate with no trigger, no update and no host
access, and measures 80 µs after 5 µs of settling. On R12 the estimate gives
34.45 mW from the cell states and 46.30 mW with the registers' clock-pin
power, 89% of the workload's figure, since the observer, the FIFOs and the
lanes run in idle too and the register file is clocked in every cycle.
