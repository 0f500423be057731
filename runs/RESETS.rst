.. ----------------------------------------------------------------------------
.. RESETS.rst
.. DAC bus gate after the RTL freeze, and reset checks
.. ----------------------------------------------------------------------------

==============================================
DAC bus in reset, and the checks of the resets
==============================================

1 DAC bus from an arbitrary start state
=======================================

The ``resets`` run was started from random start states of every flop, with
Verilator's ``+verilator+rand+reset+2`` and seeds 1 to 8, on the RTL of R07
(frozen at ``9480a89``). Seeds 1, 2, 6 and 8 failed at the first ``clk_dac``
edge, 2.7 ns into the run, in the check that the DAC bus is 0 while
``rst_dac_n`` is low::

    [2.7 ns] resets: dac_data not zero during rst_dac_n

The testbench lowers ``rst_dac_n`` 1 ns into the run, before the first
``clk_dac`` edge. The two flops of the DAC reset synchronizer clear at once,
but where the second of them powered up low its output has no falling edge,
and the CIC output registers, which the synchronizer resets, keep their
start state until the first ``clk_dac`` edge. That flop starts low in about
half of the random starts, as the failing seeds do, though the start state
of each seed was not inspected. The runs of the sign-off start every flop at 0,
where the synchronizer output is low and the lanes are already 0, so they
could not see this (DR-26).

The specification now requires ``dac_data`` to be 0 from the fall of
``rst_dac_n`` on, before any ``clk_dac`` edge. The top level ANDs every bit
of the lanes' output with the ``rst_dac_n`` pin, 288 gates. The reset
synchronizer and the lanes are unchanged, and every register keeps its
asynchronous reset. The constraint files bound the new path from the pin to
``dac_data`` with the existing ``set_max_delay`` of one ``clk_dac`` period,
which at the output port leaves 2.9 ns after the 2.4 ns output delay. Their
written reasons now name the path, and no budget was changed.

The testbench got a second check, 1 ps after every fall of ``rst_dac_n``,
and a run of ``resets`` from the random start of seed 2 (``+test=resets
+verilator+rand+reset+2 +verilator+seed+2``), which the sign-off runs with
the others. The results of that run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - RTL and testbench
     - ``resets``, random start, seed 2
     - ``resets``, every flop at 0
   * - R07, testbench of R07
     - fails at 2.7 ns, ``dac_data not zero during rst_dac_n``
     - passes (sign-off bench on ``abef39a``)
   * - R07, new testbench
     - fails at 1.0 ns, ``dac_data not zero at once after rst_dac_n fell``
     - passes, 1075 checks
   * - with the gate, new testbench
     - passes, 1241 checks
     - passes, 1241 checks

The R07 row of the new testbench was run before the case of section 3 was
added, which raised the count from 1075 to 1241 checks.

2 Checks of the resets and of a meeting of requests
===================================================

The ``resets`` run now checks DR-22 for ``OUTPUT_MISSING``. The flag is
cleared before a DAC reset in a pulse and must still be clear once the
lanes are locked again. One frame slot without words then makes a real miss,
which must be flagged, and it leaves the DAC side's event toggle at 1. A
second DAC reset returns the toggle to 0, which must not be flagged, and a
second empty slot must be flagged again. On a copy of the RTL in which the
event is not dropped while the output FIFO is closed, the run fails at the
first of these checks::

    [69151.0 ns] resets: OUTPUT_MISSING set after a DAC reset alone

The same DAC reset checks the first samples and slots after the release. The
bus stays 0 in the first DAC cycles, lane 0 changes first, 27 DAC cycles
after the release in this run, and lane ``c`` changes exactly ``2c`` cycles
after lane 0. The core reset in a drive ramp now raises ``trig_pulse`` in
the first cycle after the release, next to the host read that was there
already.

The ``host`` run places the ``start_update`` of a ``CONTROL`` write and a
``trig_pulse`` event in the same core cycle, and one cycle apart. Each
request that is refused raises ``TRIGGER_ERROR``, and ``irq`` rises three
core edges after the refused request's cycle, which places it. A
``trig_segment`` refused while idle gives the delay from the pin, and a
``start_update`` refused in a pending pulse gives the delay from the write,
9 core edges in this run. The write is started at the same ``hclk`` phase
each time. In the same cycle the pulse must become pending with
``TRIGGER_ERROR`` and no update, as the Field Regulator Interface, section
5.2, states, and one cycle later the update must start and the trigger be
refused. On a copy of the RTL in which the update request wins, the run
fails in the same-cycle case::

    [360491.0 ns] host: same cycle: TRIGGER_ERROR from core edge -4, start_update due at 43246
    [360691.0 ns] host: trig_pulse and start_update in one cycle: STATUS 0x0001100d, expected a pending pulse, no update, TRIGGER_ERROR

Both DR-22 checks fail on the copy without the drop, the second one with
``OUTPUT_MISSING set after a DAC reset that returned the status toggle to
0``, which shows that the toggle was at 1 there. These copies were built
beside the clone and are not committed.

3 A surviving mutant
====================

The sign-off's mutant check on these changes (``signoff run --only
lock,design,bench,coverage,mutants`` on commit ``58138d0``) passed its
bars, but one mutant survived::

    note: survivor 6 (all): rtl/async_fifo.v:157: u_input_fifo.rd_binary is never reset

A core reset then leaves the input FIFO's binary read pointer where it was,
while its Gray pointer and the write side restart at 0. Every core reset of
the runs came while ADC words were flowing, so the reads off the wrong
entries came at once after the FIFO opened, with no pulse running, and
changed nothing that a port shows. The ``resets`` run now stops the ADC bus
after a frame of three words, so that the pointer is not a multiple of 8,
resets the core in the silence, and triggers a pulse before the words come
back. Its first frames then come from the FIFO entries that the reset must
have restarted.

With mutant 6 switched on in the sign-off's own mutated RTL, the run now
fails there, at the first samples of that pulse::

    [285261.6 ns] resets: DAC lane 0: output (-1017, 684) matches no start of the model stream after a clear

and it passes without the mutant.

4 Function checks
=================

The sign-off's function checks were run on commit ``df733ad`` with
``signoff run signoff/field_regulator.toml --only
lock,design,bench,coverage,mutants -j 4``. They gave the figures below, and
the run ended SIGNOFF PARTIAL, as ``--only`` leaves the other checks out.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Result
     - Bar
   * - bench
     - 16 of 16 items, 9 runs passed
     - every run
   * - coverage, lines
     - 94.22 % (1174 of 1246)
     - 90 %
   * - coverage, branches
     - 90.11 % (574 of 637)
     - 90 %
   * - mutants, all
     - 30 of 30 caught, 1 proved equivalent
     - 85 %
   * - mutants, control
     - 20 of 20 caught, 1 proved equivalent
     - 70 %

Branch coverage is only just above its bar.

5 Not run
=========

The change has been run on the testbench only. Synthesis, the layout and
the sign-off's timing, equivalence and gate-level checks have not been
repeated, so the cell count (64,836 in R07) and the slack of the new path are
not known. In shift mode the new path takes the 20 ns bound of the reset
pins, but ``dac_data`` carries an output delay of 20 ns there as well. Read
as written, the shift constraints leave the path no time, and it is likely
to fail there. This was not timed, and it needs a decision before the next
layout.
