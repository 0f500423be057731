.. ----------------------------------------------------------------------------
.. sram_power.rst
.. SRAM power of R15 at the counted accesses
.. ----------------------------------------------------------------------------

=======================================
R15: SRAM power at the counted accesses
=======================================

1 Method
========

The eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros of R15 draw 1.83 mW in
the sign-off's power check (breakdown, power by unit). The check weighs every
``when`` condition of the macro's clock pin by the product of the static
probabilities of ``A_MEN``, ``A_WEN`` and ``A_REN``, as if they were
independent, so a read costs a small part of its energy (design review,
DR-35). This record prices the reads and writes counted on the workload run
of R15 at the energies of the macro's typical Liberty instead. The figures
are estimates that rest on the typical Liberty data alone.

``scripts/sram_power.py`` read the kit's
``RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib``, the access counts and
the check's figures from ``R15/breakdown.csv``, the SRAM window from
``R15/breakdown.rst`` and the ``clk_core`` period from ``runs/signoff.csv``::

    python3 scripts/sram_power.py \
        --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
        --breakdown runs/R15/breakdown.csv --record runs/R15/breakdown.rst \
        --signoff runs/signoff.csv --remove-record-reads 72720 --remove-record-reads 84672

Nothing was simulated for this record. The power is averaged over the whole
run (0 to 1,941,271 ns), as in the check. The counts cover the 232,943
``clk_core`` cycles from the end of the core reset at 146 ns, so the 17 cycles
of the reset are left out of them. The script refuses a Liberty whose clock pin lacks
an energy for one of the eight control states
(``tests/cases/sram_no_read_power.lib``) and a table whose values do not fill
its index (``tests/cases/sram_unparsed_table.lib``).

2 Liberty energies
==================

The energy of a cycle is the ``rise_power`` of ``A_CLK`` under the ``when``
condition that the controls meet in that cycle, and the ``fall_power`` is 0
in every group. The conditions used are listed below.

==============  ============================  ==========
State           ``when`` of ``A_CLK``         Energy, pJ
==============  ============================  ==========
Read            ``A_MEN & !A_WEN & A_REN``       68.8967
Write           ``A_MEN & A_WEN & !A_REN``       80.0160
Deselected      ``!A_MEN & !A_WEN & !A_REN``      0.0000
==============  ============================  ==========

Every power group of the macro is a scalar without a slew or load index, so
the energies hold at any slew of the routed design and no table point had to
be chosen. The wrapper drives ``A_WEN`` and ``A_REN`` only with ``A_MEN``, so
the other five states never occur. The cell leakage is 396.031 nW per macro.
The address, data and mask pins carry their own energy per toggle (at most
0.23 pJ a toggle), which follows their activity and not the access count. These
stay as the check counts them.

3 Power by macro
================

The table below gives each macro's reads and writes over the run, their
energy and the resulting power with the leakage, beside the check's figure.

===========================  =======  ======  ==========  =========  =========
Macro                        Reads    Writes  Energy, µJ  Power, mW  Check, mW
===========================  =======  ======  ==========  =========  =========
``memory_pair[0].u_table``     4,701   4,096       0.652      0.336       0.20
``memory_pair[0].u_record``   24,336   3,072       1.922      0.991       0.26
``memory_pair[1].u_table``     4,701   4,096       0.652      0.336       0.20
``memory_pair[1].u_record``   24,336   3,072       1.922      0.991       0.26
``memory_pair[2].u_table``     4,701   4,096       0.652      0.336       0.20
``memory_pair[2].u_record``   24,336   3,072       1.922      0.991       0.26
``memory_pair[3].u_table``     4,701   4,096       0.652      0.336       0.20
``memory_pair[3].u_record``   24,336   3,072       1.922      0.991       0.25
Total                        116,148  28,672      10.296      5.307       1.83
===========================  =======  ======  ==========  =========  =========

The leakage adds 3.2 µW to the total of 5.304 mW from the accesses. Each
record draws three times the power of a table, because the update engine
reads it once for every multiply-accumulate.

4 Workload power
================

The check's SRAM figure holds two parts. The clock pin's part, recomputed from
the same counts with the check's independent weighting, is 0.54 mW. The other
1.29 mW are the internal power of the address, data, mask and control pins and
the switching of the macros' output nets. The same recomputation on R12's
breakdown leaves 1.28 mW for these, so the 0.28 mW by which the check's SRAM
figure fell from R12 to R15 is the clock pin's part alone (0.29 mW
recomputed). The workload power with the SRAMs at their counted accesses is
listed below.

=============================================================  ==========
Figure                                                         Power, mW
=============================================================  ==========
Sign-off power check, R15                                           35.99
Check's SRAM figure                                                  1.83
SRAMs at the counted accesses (estimate)                             5.31
Workload, SRAMs at the counted accesses in place (estimate)         39.47
Check's clock-pin part, recomputed                                   0.54
Workload, clock-pin part replaced, other pins kept (estimate)       40.76
=============================================================  ==========

The better estimate is 40.76 mW, which replaces only the part of the check
that the access count corrects. The figure of 39.47 mW drops the pin and net
power of the macros as well. With the whole access power added to the check
and nothing of its SRAM figure taken away, the workload would reach 41.3 mW,
so this is the upper bound. The sign-off figure of record stays 35.99 mW, and
the goal of 41.3 mW is judged on it.

5 Record window
===============

The record window of the update engine is not taken in release 2.0
(specification, section 11.3), which counts 72,720 of 97,920 record reads
removed by it (section 11.1). The workload run has 97,344 record reads, of
which 96,960 fall in the three updates (8,080 for each record and update,
eight taps of each of 512 points and both cavities, less the taps beyond a
segment's last point), and 72,720 is exactly three quarters of these. At
68.8967 pJ a read, the 72,720 reads are 5.01 µJ, a saving of about 2.6 mW in
silicon, against 0.42 mW in the check. A window that read each record word
once per cavity and segment would leave 512 reads for each cavity and update
(12,288 in the run) and remove 84,672, about 3.0 mW in silicon and 0.45 mW in
the check. These savings are read energy alone, before the power of the
window's 256 registers and their clock gates, which was not estimated here.
The saving of about 5 mW in the design review (DR-35) is that of the window
together with the table reads once per point (2.0 mW, run record R15).

6 Not checked
=============

- The check's clock-pin part is recomputed from the counts with the
  weighting that run record R13 describes, taking each control's static
  probability as its share of the cycles. The per-pin split of the check's
  power table was not read.
- Only the typical Liberty was used. The slow and fast views were not read,
  and the macro's energies were not simulated.
- The R12 figure of run record R13 (14.6 µJ, 7.5 mW) recomputes to 14.20 µJ
  and 7.31 mW from the counts of R12's breakdown at the same energies.
