.. ----------------------------------------------------------------------------
.. R16.rst
.. Release 2.1 record run on layout R15
.. ----------------------------------------------------------------------------

==========================================
R16: release 2.1, new tests on layout R15
==========================================

1 Runs
======

Release 2.1 adds tests for the changes of release 2.0 and changes no RTL, so
the layout stays R15. R16 is the record run of the new bench. In a clean clone
of commit ``6853b3f`` with an empty ``build/`` and the specification's lock
beside it, ``make signoff SIGNOFF_ARGS=--record THREADS=8`` rebuilt the
layout from the RTL, ran the project's own checks and the whole sign-off in
71 minutes. It ended in ``SIGNOFF PASS``::

    PASS  bench        18 of 18 items passed, 2189 s
    PASS  gatesim      22 of 22 items passed, 3279 s
    PASS  drc          3 of 3 items passed, 3305 s
    PASS  mutants      2 of 2 items passed, 3315 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       14 of 14 items passed, 561 s
    SIGNOFF PASS field_regulator: 31 passed; not applicable: frozen, levels, record

The rebuilt layout is R15's. The flow's routed timing of every mode and
corner (``build/flow/timing_final``) and the clock table
(``R15/clock_table.txt``) came out equal to those of R15, line for line, and
the sign-off's figures below equal R15's record. The record file
``runs/signoff.csv`` that the run wrote equals the committed one figure for
figure, and the scan result of the run equals the committed one, so the run
changed no committed file. The release run is reported in section 5.

=================================================  ==================  ==================
Figure                                             R15 (release 2.0)   R16 (release 2.1)
=================================================  ==================  ==================
Power, typical, workload (goal 41.3 mW)            35.99 mW            35.99 mW
Setup, slow, 5% OCV, worst mode                    +0.449 ns           +0.449 ns
Hold, worst mode and corner                        +0.090 ns           +0.090 ns
Cell area, wire length                             1,211,520 µm²,      1,211,520 µm²,
                                                   4,318,420 µm        4,318,420 µm
Timed endpoints, excepted endpoints                82,398, 14,824      82,398, 14,824
``clk_core`` insertion, skew (func, slow)          1.860, 0.504 ns     1.860, 0.504 ns
Bench runs, bench items                            9, 16               11, 18
Coverage, lines and branches                       94.5%, 90.9%        94.9%, 91.2%
Mutants caught, all and control                    29 of 30, 19 of 20  29 of 30, 19 of 20
Planted faults in the faults check                 6                   14
Checks passed                                      31                  31
=================================================  ==================  ==================

2 Tests of release 2.1
======================

Two runs are new and one is extended (specification, section 10.2). Each
test was run first against the planted fault that it is meant to catch and
was seen to fail. The faults stand as ``[[fault]]`` entries of the sign-off
configuration, so every sign-off plants each one in a copy of the project and
needs its run to fail. In R16 all eight were caught.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Planted fault
     - Caught by
     - First failing line
   * - ``table_flag_host`` (last-read flag kept over a host access)
     - ``tables``
     - ``DAC lane 0: slot 718 phase 0: output (-93, 87), model (-139, 70)``
   * - ``table_flag_update`` (kept over an update)
     - ``tables``
     - ``DAC lane 0: slot 1590 phase 0: output (-64, 115), model (-1049, 568)``
   * - ``table_flag_reset`` (set by the core reset)
     - ``tables``
     - ``DAC lane 0: output (-365, 145) matches no start of the model stream after a clear``
   * - ``lane_load_stopped`` (lanes loaded in their slot while the schedule is stopped)
     - ``resets``
     - ``DAC lane 0: slot 528 phase 3: output (-4293, 2460), model (-4504, 2582)``
   * - ``bridge_copy_cleared_by_handshake``
     - ``reset_edges``
     - ``tables at the lowest words after the hresetn sweep: 0x4000 read 0x1b4cbc85, model 0x0384fed4``
   * - ``bridge_answer_without_settle``
     - ``reset_edges``
     - ``rst_core_n in a table access: read of 0x0014 with rst_core_n 101.2 ns after its address phase gave OKAY 0x00000000, expected 0x00000191``
   * - ``cic_output_without_reset``
     - ``reset_edges``
     - ``dac_data changed 3.400 ns after the last rising edge of its clock (clock now 0), outside the first 2.74 ns``
   * - ``observer_probe_without_reset``
     - ``reset_edges``
     - ``DAC lane 0: output (-133, 73) matches no start of the model stream after a clear``

The ``tables`` run plays pulses whose flattop ends at point 511, so that the
point after the last one is point 0, the first point of the next pulse, and
the sequencer's last read is the next pulse's first target. Between two such
pulses it makes each kind of table access and compares the next pulse's first
point with the model through the lanes. Host writes of point 0 do not show a
flag kept set, because the macro's model shows the written word at its output
after a write (the kit's behavioural model of the macro, read), so the read
of other points and the update catch that fault. The update case needs a
pulse pair with no host memory access between them, since any host access to
a memory, records included, clears the flag.

The ``reset_edges`` run steps ``hresetn`` and ``rst_core_n`` over the first
100 ns after a transfer's address phase in 1.9 ns steps, so that the
``clk_core`` edge that copies the request and the next edge are both met,
and each sweep must see a cut write both done and not done. The sweeps saw
45 and 15, 44 and 18, and 20 and 37 cut writes done and not done.

3 Mutants
=========

The draw of mutants is unchanged. The same two survive, and for each no test
can be written:

- ``u_output_scheduler.slot_active`` stuck at 1 in ``lane_load`` is the
  instance of lane 7 alone (the mutated design gates it with ``slot == 14``).
  Lane 7's slot is reached while the schedule does not run only in the
  start-up count after a stop (slots 14 and 15), when the output FIFO's head
  holds the cavity-0 word that started the count and every lane has just
  been cleared. The lane then misses, and its miss count rises from 0 to 1
  while the lane is zero. A zero lane gives zero whether it holds or goes to
  zero, and its first take clears the count, so no output differs. The
  proof of the sign-off did not settle it within its time.
- ``integrator2_enable`` stuck at 1 in lane 7's I rail clocks the second
  integrator when both integrators are zero, whose next state is then zero
  again, so it changes no output. An assertion on the enable cannot serve:
  the mutants are simulated on a flattened netlist written by synthesis,
  without the module or its assertions, and the bench may not reach inside
  the design.

The planted fault ``lane_load_stopped`` (every lane's load without
``slot_active``) is what the new ``resets`` case catches.

4 Weaknesses found
==================

- A bridge copy of the request without the core reset, and operand holds of
  the observer without the core reset, were planted and not caught. Neither
  can be: the copy is read only under the request and access flags, which
  the core reset clears, and every issue reloads it; each hold is read only
  under its stage's valid bit, which the reset clears. Both are kept out of
  the project.
- A CIC integrator enable that ignores the clear is not tested. A DAC reset
  clears the integrators directly, so it would show only on a realign or
  core-reset clear while a lane holds a constant nonzero output.
- Each reset sweep of ``reset_edges`` runs at one phase of ``hclk`` against
  ``clk_core``, and the sweeps cover registers and table words, not records.

5 Release run
=============

On commit ``a540346``, which adds this record, in the same clone and on the
layout that the record run had rebuilt, ``signoff run
signoff/field_regulator.toml --release`` ended in ``SIGNOFF PASS`` in 56
minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       14 of 14 items passed, 566 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS field_regulator: 32 passed; not applicable: frozen, levels

The list of open items, ``tb/pending``, is empty at the release. Release 2.1
is commit ``a540346`` on layout R15.
