# Field regulator

The field regulator is the eight-cavity disturbance-observer block of a
pulsed-linac LLRF controller ASIC, in IHP SG13G2. It takes each cavity's probe
and forward baseband samples from the digitizer at 11.79 MS/s, estimates the
beam-loading and detuning disturbance with a nominal inverse cavity model and
a Q-filter, closes a PI loop against a feedforward table, and sends the drive
through sixteen CIC interpolators to the DAC at 188.57 MHz. Between pulses an
update engine learns the feedforward tables from the recorded errors. The block
runs at 120 MHz on `clk_core`, and at 135 MHz in its faster speed grade, holds
eight 512x64 SRAMs and is driven over AHB-Lite.

![Routed layout of run R19, release 3.1, clock nets drawn](runs/R19/route.png)

The table below sets the specification's targets against the measured
results of release 3.1, layout R19, at each speed grade. Sign-off figures
come from the record runs of R19 and the release runs on commit `60267d9`
in a clean clone, which rebuilt the layout with an empty `build/`
([runs/R19.rst](runs/R19.rst), [runs/signoff.csv](runs/signoff.csv)). The
135 MHz grade's bench runs `clk_core` at 7.407 ns with its ADC and DAC
clocks at the 120 MHz grade's periods, so its latency figure bounds the
grade's from above and its power rests on that activity.

| Target | Specification | 120 MHz grade (`field_regulator`) | 135 MHz grade (`field_regulator_135`) | Run |
|---|---|---|---|---|
| Power, workload, typical corner | 41.3 mW or less at 120 MHz (release 2.0 goal); no goal at 135 MHz | 37.38 mW in the sign-off's check (goal 41.3 mW) | 39.17 mW in the sign-off's check with the bench's activity | R19 release runs |
| Setup at the slow corner, 5% OCV, all modes | met | +1.009 ns worst (func and capture) | +0.295 ns worst (`clk_core`, func and capture) | R19 sign-off |
| Hold at slow and fast, all modes | met | +0.086 ns worst (fast corner) | +0.086 ns worst (fast corner) | R19 sign-off |
| Insertion delay, pin to flop through the OCC or mux | 2.7 ns or less | 1.912 ns at most (`clk_core`, shift); `clk_dac` 1.208 ns, `clk_adc` 1.076 ns, `hclk` 0.797 ns (func) | the same layout and table | R19, [table](runs/R19/clock_table.txt) |
| Skew in every domain, gated branches, capture groups and SRAM clock pins included | 0.6 ns or less | 0.476 ns at most (`clk_core`) | the same | R19, [table](runs/R19/clock_table.txt) |
| SRAM read capture | no cell between pin and register (release 3.0) | none on any of the 512 read paths; capture groups 0.39 to 0.48 ns after their macro | the same | R19, `make capture-report` |
| SRAM inputs at a core reset | change only at `clk_core` edges (release 3.1) | every SRAM input driven by registers without an asynchronous clear (526 registers in the cones) | RTL shared | `make sram-inputs` on R19's synthesis |
| Scan enable fall in capture | before the OCC's launch pulse (release 3.1) | +18.810 ns `clk_core`, +11.424 ns `clk_dac` | +16.032 ns `clk_core`, +9.654 ns `clk_dac` | `make scan-enable-check` on R19 |
| Observer recursion per cavity | within 8 core cycles | 7 core cycles (engine pipeline) | 7 core cycles | RTL |
| ADC pin to first affected DAC sample | 280 ns or less | 140.5 ns (140.5 to 144.2 ns over the bench's runs) | 133.9 ns (129.9 to 133.9 ns over the bench's runs) | R19 release runs, bench |
| Update of all cavities, 512 points | 36,000 core cycles or less | 32,773 | 32,773 | R19 release runs, bench workload |
| Die area (outline goal) | 4,100,000 µm² or less | 4,093,031 µm², 2,559.8 µm by 1,598.9 µm (1.601:1) | the same | R19 sign-off |
| Starting utilization | 54% at the freeze | 54.16% of the frozen core with the synthesized cells of R19 (54.00% at the freeze) | the same | R19 floorplan |
| Scan chains | 32 or fewer, 300 flops or fewer, one domain each | 32 chains, 8,748 flops, at most 292 a chain | the same | R19 scan shift |
| Density rules of the kit | met on the block's own layers | not run on R19; R15: every rule met but TopMetal2's, which belongs to the top | not run | R15, `make density` |
| Spare cells | every register within 250 µm of a spare of each kind | 67 clusters, 151 flops, at most 237.6 µm | the same | R19 floorplan check |
| Idle power (frames arriving, no pulse, no update) | no target | not measured on R19; R15: 28.69 mW, project's estimate | not measured | `make idle-power` on R15 |
| Routing layers | Metal1 to Metal5, TopMetal1 for the grid | signals on Metal2 to Metal5, nothing on TopMetal2 | the same | R19 sign-off |
| Static IR drop per rail | 2.5% or less | 0.107% worst rail (VSS); VDD 0.091%, VSS 0.107% | 0.120% worst rail (VSS); VDD 0.102%, VSS 0.120% | R19 release runs |
| DRC and LVS | clean | no DRC marker, LVS clean (compared 212719 instances, 77818 nets and 534 ports) | no DRC marker, LVS clean (compared 212719 instances, 77818 nets and 534 ports) | R19 release runs |
| Cells | about 34,000, ceiling 68,000 | 62,816 synthesized at the 135 MHz grade's constraints, 1,107 clock gates | the same | R19 |
| Testbench coverage | 90% of lines and branches | 95.1% of lines, 91.5% of branches | 95.1% of lines, 91.5% of branches | R19 release runs |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control | 28 of 30, 17 of 20 in control | R19 release runs |
| OCC capture pulses | two full-width pulses a period apart, none in shift | 14 captures as specified at 8.333 and 5.303 ns | 14 captures as specified at 7.407 and 4.713 ns | `make occ-sim` |
| Control outputs after reset | never unknown | none unknown in 5 reset phases | RTL shared | `make xcheck` |
| Scan shift through every chain | every chain | 32 of 32 at the fast and slow corners, layout delays | the same layout | `make scan-sim` on R19 |
| Hand-off Liberty against the routed design | within 0.015 ns | 0.0032 ns at most | 0.0032 ns at most | `make handoff` on R19 |

The figures of release 1.2 on R11 are in [runs/R11.rst](runs/R11.rst), and
those of release 1.1 on R10 in [runs/R10.rst](runs/R10.rst). The power
changes are described in the specification, section 11, and measured in
[runs/R13.rst](runs/R13.rst) (breakdown of the baseline R12),
[runs/R14.rst](runs/R14.rst) (trial layouts) and
[runs/R15.rst](runs/R15.rst) (before and after against R11).

Eight cavities were kept although the plan estimated about 34,000 cells. A
trial synthesis with four cavities gave 60,752 cells against 73,922 with
eight ([runs/R01.rst](runs/R01.rst)), so each cavity costs about 3,300 cells
and the shared observer engine sets the size, and half the cavities would
still have left the block at 1.8 times the estimate.

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
notes for the chip top, with the hand-off views in [views/](views), are in
[doc/integration.rst](doc/integration.rst).

## Releases

Each release is rebuilt and signed off from its own commit. A clean clone is
checked out at the commit, its rebuild is run with an empty `build/`, and
then its release run, with the specification's lock beside the clone. Both
commands are listed below. For release 1.2 the rebuild makes R10 again, makes
the metal-only change on it and signs off both.

| Release | Commit | Layout | What changed | Rebuild | Release run |
|---|---|---|---|---|---|
| 1.0 | `7dd46dc` | R08 | first signed-off release, density rules off | `make signoff` | `signoff run signoff/field_regulator.toml --release` |
| 1.1 | `f42a61b` | R10 | the block's own fill: decoupling cells, metal fill and wider TopMetal1 straps, so that every density rule of the kit passes but TopMetal2's, which the top fills; 69 clusters of spare cells for metal-only changes; repairs at the sign-off's RC corners (setup +0.306 ns, against +0.370 ns in 1.0) | `make signoff` | `signoff run signoff/field_regulator.toml --release` |
| 1.2 | `562c134` | R11 | metal-only change of R10 on 12 spare cells: `STATUS[14]` `TRIGGER_IGNORED` (W1C) flags a `trig_pulse` ignored while `run_enable` is 0, and `IRQ_ENABLE[14]` enables it onto `irq`; ports, pins, cells, clock tree and TopMetal layers of R10 unchanged | `make -j2 signoff` | `signoff run signoff/field_regulator_eco1.toml --release` |
| 2.0 | `4f26e9b` | R15 | power recovery without a change of function: the host request in `clk_core`, operand holds in the observer, CIC lanes at rest, earlier enables in the update engine and table reads once per played point, so that 8,100 of 8,622 register bits are behind clock gates; 35.99 mW at the workload against 51.66 mW; ports, pins, outline, grid and macro places of release 1.1 | `make signoff` | `signoff run signoff/field_regulator.toml --release` |
| 2.1 | `a540346` | R15 | tests of the changes of release 2.0 (runs `tables` and `reset_edges`, DAC resets at every word of a frame in `resets`) with eight planted faults that the sign-off plants in every run; the SRAM power at the counted accesses and an area and path breakdown of R15 in the records; no RTL change, so the layout and every figure of release 2.0 stay | `make signoff` | `signoff run signoff/field_regulator.toml --release` |
| 3.0 | `388c221` | R17 | the 135 MHz speed grade: one layout closed with the 135 MHz constraints and signed off at 120 MHz (`field_regulator`) and at 135 MHz (`field_regulator_135`); SRAM read capture straight from the pins with registered enables, capture registers beside the pins, clock lateness for each capture group; constraints from one table per grade; views per grade | `make signoff` | `signoff run signoff/field_regulator.toml --release` and `signoff run signoff/field_regulator_135.toml --release`, each with its own `--out` |
| 3.1 | `60267d9` | R19 | defects of release 3.0 mended: an early frame marker's own frame is dropped, and so is the frame of a marker that the input FIFO refuses, so the output schedule keeps its phase; every SRAM input changes only at `clk_core` edges; a read cleared by a core reset ends with ERROR (one more wait state); `PULSE_DONE`, `INPUT_LOST` and `UPDATE_DONE` set with the fall of their status bit; the fall of `scan_en` timed against the capture launch | `make signoff-inputs` | `signoff run signoff/field_regulator.toml --release` and `signoff run signoff/field_regulator_135.toml --release`, each with its own `--out` |

Layout R09 ([runs/R09.rst](runs/R09.rst)) introduced the fill and the spare
cells, and lost setup margin (+0.079 ns) where the flow's nominal wire
values hid slow 1x drivers. R10 ([runs/R10.rst](runs/R10.rst)) repairs with
the sign-off's corners and is the layout of release 1.1. R11
([runs/R11.rst](runs/R11.rst)) is the metal-only change of release 1.2. At
commit `562c134` its RTL and bench were patches that make applied to a copy,
and a script edited the rebuilt R10 database, with a sign-off configuration
and views of its own. From release 2.0 on, `rtl/` and `tb/` hold that change,
and make builds them through the whole flow. R12
([runs/R12.rst](runs/R12.rst)) is that build with the settings of release 1.1,
the baseline of release 2.0, and R15 ([runs/R15.rst](runs/R15.rst)) the
layout of releases 2.0 and 2.1. R16 ([runs/R16.rst](runs/R16.rst)) is the
record run of release 2.1, which rebuilt R15 unchanged. R17
([runs/R17.rst](runs/R17.rst)) is the layout of release 3.0, signed off at
both grades. R18 ([runs/R18.rst](runs/R18.rst)) was the first layout of
release 3.1, on commit `8f3bc84`; its release runs did not end, and a further
case of the early-marker defect (design review DR-49) was found in its RTL.
R19 ([runs/R19.rst](runs/R19.rst)) carries that mend and is the layout of
release 3.1.

## Status

Release 3.1 (commit `60267d9`, layout R19) is the release **signed off at
both grades**. It mends the defects of release 3.0 (design review DR-44 to
DR-49). Its release runs, in a clean clone of `60267d9` with an empty
`build/` built by `make signoff-inputs THREADS=8` and the specification's
lock beside it, ended in `SIGNOFF PASS field_regulator: 32 passed; not
applicable: frozen, levels` (120 MHz, with the 14 planted faults caught and
the 41.3 mW goal met at 37.38 mW) and `SIGNOFF PASS field_regulator_135: 31
passed; not applicable: frozen, levels, faults` (135 MHz), run side by side
with seven threads each, each with its own `--out`. The record check compared
19 figures of each with [runs/signoff.csv](runs/signoff.csv). The first
candidate of release 3.1, commit `8f3bc84` with layout R18, was never signed
off. The weaknesses of release 3.1 are listed in
[runs/R19.rst](runs/R19.rst), section 7. The list of open items,
[tb/pending](tb/pending), is empty. Release 3.0 (commit `388c221`, layout
R17) stays signed off on its own commit.

Release 3.0 was signed off at 120 MHz (`signoff/field_regulator.toml`) and 135 MHz
(`signoff/field_regulator_135.toml`). Its weaknesses are listed in
[runs/R17.rst](runs/R17.rst), section 8, among them the undecided proof of
the read capture against release 2.1 (`make read-capture-proof`).

**Release 3.0** was signed off on R17 in a clean clone of commit `9b995d5`,
with the specification's lock beside it. `make signoff SIGNOFF_ARGS=--record
THREADS=8` with an empty `build/` rebuilt the layout from the RTL, built the
views and clock tables of both grades, ran the project's own checks and both
sign-off runs side by side, which ended in `SIGNOFF PASS` (120 MHz: 31 checks
passed, not applicable frozen, levels, record; 135 MHz: 30 passed, not
applicable frozen, levels, faults, record). On commit `388c221`, which adds
the record of R17, in the same clone and on the layout that the record run
had built, the release runs ended as follows: `signoff run
signoff/field_regulator.toml --release` with `--out build/signoff/release`,
`SIGNOFF PASS field_regulator: 32 passed; not applicable: frozen, levels` in 102 minutes, with the 41.3 mW goal met at 37.20 mW and the 14
planted faults caught; `signoff run signoff/field_regulator_135.toml
--release` with `--out build/signoff/release_135`, `SIGNOFF PASS field_regulator_135: 31 passed; not applicable: frozen, levels, faults` in 72
minutes. The record check compared each run's figures with its rows of
[runs/signoff.csv](runs/signoff.csv). Release 2.1 stays buildable from its
commit `a540346`.

Release 2.1 (commit `a540346`, layout R15) is **signed off**. It keeps the RTL
and layout of release 2.0 and adds tests of the changes of release 2.0, each
seen to fail on a planted fault. The list of open items,
[tb/pending](tb/pending), is empty.

**Release 2.1** was signed off on R15 in a clean clone of commit `6853b3f`,
with the specification's lock beside it. `make signoff SIGNOFF_ARGS=--record
THREADS=8` with an empty `build/` rebuilt the layout from the RTL, ran the
project's own checks and the whole sign-off in 71 minutes (run R16), which
ended in `SIGNOFF PASS` (31 checks passed; not applicable: frozen, levels,
record). The layout came out equal to R15's, with the same routed timing,
clock table and sign-off figures, and the record file and scan result that
the run wrote equal the committed ones. On commit `a540346`, which adds the
record of R16, in the same clone and on the layout that the record run had
rebuilt, `signoff run signoff/field_regulator.toml --release` ended in `SIGNOFF PASS` (32 checks passed; not applicable: frozen, levels), with the lock check passing, the record check passing 19 figures against [runs/signoff.csv](runs/signoff.csv), the goal of 41.3 mW met at 35.99 mW, the 14 planted faults caught and the committed views in [views/](views) equal to the rebuilt ones,
in 56 minutes. The record is [runs/R16.rst](runs/R16.rst).

Release 2.0 (commit `4f26e9b`, layout R15) has the same RTL and layout. Its
testbench was that of release 1.2, held unchanged.

**Release 2.0** was signed off on R15 in a clean clone of commit `0b2afb5`,
with the specification's lock beside it. `make signoff SIGNOFF_ARGS=--record
THREADS=8` with an empty `build/` rebuilt the layout from the RTL, ran the
project's own checks and the whole sign-off, which ended in `SIGNOFF PASS`
(31 checks passed; not applicable: frozen, levels, record), with the goal of
41.3 mW met at 35.99 mW. Commit `40379f6` adds the record of that run, and
commit `4f26e9b` the scan result that the same run wrote. On commit
`4f26e9b`, in the same clone and on the layout that the record run had
rebuilt, `signoff run signoff/field_regulator.toml --release` ended in
`SIGNOFF PASS` (32 checks passed; not applicable: frozen, levels), with the
lock check passing on the held testbench and the included limits, the record
check passing 19 figures against [runs/signoff.csv](runs/signoff.csv), the
goal of 41.3 mW met, and the committed views in [views/](views) equal to the
rebuilt ones. A density run with the kit's density rules on failed only
TopMetal2's rule, which the chip top fills. The record is
[runs/R15.rst](runs/R15.rst). Release 1.2 stays signed off on its own commit.

**Release 1.2** was signed off on R11 in a clean clone of commit `26a75fe`.
`make -j2 signoff SIGNOFF_ARGS=--record THREADS=8` with an empty `build/`
rebuilt R10 from the RTL and signed it off with its own configuration
(`SIGNOFF PASS`, 30 checks passed; not applicable: lock, frozen, levels,
record), with figures equal to R10's record. The sign-off of release 1.2 in
that run was killed for lack of memory while a density run shared the
machine, and was run again alone in the same clone (`make signoff-eco
SIGNOFF_ARGS=--record THREADS=8`). It ended in `SIGNOFF PASS` (31 checks
passed; not applicable: lock, levels, record), with the frozen check passing
on the base layers, placement, clock tree, pins and outline of R10 and the
ECO goals at 0. The pending list of that commit was empty. Commit `562c134`
adds the record of that run. On it, in the same clone, with the
specification's lock beside it and on the layouts that the record run had
rebuilt, `signoff run signoff/field_regulator_eco1.toml --release` ended in
`SIGNOFF PASS` (33 checks passed, not applicable: levels), with the lock
check passing on the included limits, the record check passing 19 figures
against [runs/signoff.csv](runs/signoff.csv), and the views committed in
`views/release_1.2` equal to the rebuilt ones. The record is
[runs/R11.rst](runs/R11.rst).

**Release 1.1** is commit `f42a61b`, which adds the record of R10's sign-off
run and the documents of R10 and changes no input of the layout. On that
commit, in the clean clone of that run, with the specification's lock beside
it and on the layout that the record run had rebuilt, `signoff run
signoff/field_regulator.toml --release` ended in `SIGNOFF PASS` (32 checks
passed, not applicable: frozen and levels), with every figure within its
tolerance of [runs/signoff.csv](runs/signoff.csv) and the committed views in
`views/` equal to the rebuilt ones.

**Release 1.0** is commit `7dd46dc`. On that commit, in the clean clone of
its record run and on the layout that it had rebuilt, `signoff run
signoff/field_regulator.toml --release` ended in `SIGNOFF PASS` (32 checks
passed, not applicable: frozen and levels), with every figure within its
tolerance of the sign-off record of that time and the committed views in
`views/` equal to the rebuilt ones.

A release run of this size runs the kit's main DRC rules without the extra
ones, which the record run before it had passed.

The RTL is frozen at commit `9480a89`. From there on an RTL change needs a
reason from a report, a review finding or a failing test, recorded in
[runs/](runs/README.rst). Two followed: the frame-gap handling of the ADC
capture (DR-24, [runs/DR24.rst](runs/DR24.rst)) and the gate of `dac_data` by
`rst_dac_n` (DR-26, [runs/RESETS.rst](runs/RESETS.rst)). The flag of
release 1.2 was then taken into the RTL from its metal-only change.

Closed since release 2.0: tests of the changes of release 2.0 (runs `tables`
and `reset_edges`, DAC resets at every word of a frame in `resets`), each
seen to fail on its planted fault, which the sign-off's faults check plants
again in every run.

Closed since release 1.2: power at the workload, from 51.66 mW to 35.99 mW
(release 2.0), and the reset input that one trial layout left without a port
buffer (run record R14).

Closed since release 1.1: the metal-only change on the spare cells
(release 1.2), and `UPDATE_CYCLES` after an update with no played point,
which reads 1 as the specification now states, and the bench checks.

Closed since R07: idle ADC gaps (DR-24), the DAC output from an arbitrary
start state, `OUTPUT_MISSING` after a DAC reset (DR-22), `start_update` and
`trig_pulse` in the same cycle, an access in the first cycle after each
reset, the frozen outline, the IR check fed under the top's straps, the
committed hand-off views and the planted faults of the project's own checks.

Open and not checked here:

- The kit's TopMetal2 density rule fails over the block, which leaves
  TopMetal2 to the chip top, so the density option stays off in the sign-off
  configuration with that reason. The drc check alone with the option on
  (`make density`)
  failed only that rule on R15, in a run of its own on the record run's GDS.
- The grounded-fill bounds on R10 (0.001 ns of setup, 0.003 ns of hold) are
  not closed, and no crosstalk analysis was run.
- The skew of `clk_core` is 0.096 ns inside the 0.6 ns limit (R15).
- No pattern generator has been run, so the fault coverage of the chains is
  not known, and the scan shift simulation holds the functional clocks still.
- The top's timing with the hand-off views has not been run. Release 2.0
  moves `dac_data`'s clock to output by up to +0.760 ns against release 1.2
  (integration notes, section 10).
- Two mutants survive (`slot_active` stuck at 1 in lane 7's load, and lane
  7's second-integrator gate enable stuck at 1). Neither changes an output,
  so no test can be written for them. Two planted faults (the bridge's copy
  of a request and the observer's operand holds without the core reset) are
  not caught for the same reason, and a CIC enable that ignores a clear other
  than the DAC reset is not tested ([runs/R16.rst](runs/R16.rst)).
- The own power estimate simulates the workload on a netlist in 84 to 104
  minutes and has no clock tree before it is built, so the RTL changes were
  also judged on routed trial layouts with the sign-off's check
  ([runs/R14.rst](runs/R14.rst)).
- The record window of the update engine is not built. It would remove
  72,720 record reads of the workload, about 2.6 mW of SRAM read energy in
  silicon at the macro's typical Liberty energy but 0.42 mW in the sign-off's
  figure, which counts the SRAMs' reads at about a tenth of their energy
  (DR-35, [SRAM power](runs/R15/sram_power.rst)).

Three further items concern release 1.2 only. The frozen check's `layers`
list holds only the layers that stay as in R10 (TopMetal1, TopMetal2 and
their vias), because the change redraws Metal1 to Metal5 and Via1 to Via4
where the router drew each touched net anew. Metal fill in a 1 µm ring
around the change's fill box was not put back, so Metal2 to Metal5 lost 0.05
to 0.11 points of density against R10 (Metal3 35.75% against the kit's 35%).
The floorplan check of R11 reads the placed layout of R10 with the used
spares named, so its chain items judge the chains of R10, and the scan shift
simulation judges those of R11.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks of the 120 MHz grade's configuration and the lock, design and bench
checks of the 135 MHz grade's, the flow through detailed placement,
equivalence of the placed netlist with the RTL, the sign-off command's early
checks of both configurations on the placed design, the project's floorplan
and scan check, the OCC simulation at each grade's periods and the
four-state check, the bridge check against a late core-reset request
(`make bridge-check`) and the check that no SRAM input is reached from an
asynchronous clear (`make sram-inputs`), each with its failing variant where
it has one. Coverage
and mutants judge the RTL and the bench, which the grades share, and run for
the 135 MHz configuration in `make signoff`, which keeps CI near 20 minutes.
`make help` lists the other targets. `make signoff` runs the flow to GDS,
builds the hand-off views of both grades (`make handoff`), runs the
project's own checks (OCC, four-state, bridge and scan shift simulations,
the SRAM input check, the clock table and the scan enable timing of each
grade, the floorplan check), which `make signoff-inputs` runs alone, and
then the whole sign-off of the
one layout with both configurations side by side,
`signoff/field_regulator.toml` (120 MHz) and
`signoff/field_regulator_135.toml` (135 MHz); it passes only when both end
in `SIGNOFF PASS`. `make signoff SIGNOFF_ARGS=--record` also renews
[runs/signoff.csv](runs/signoff.csv), each configuration its own rows. The
layout is closed with the 135 MHz grade's constraints (`LAYOUT_GRADE` in the
Makefile), and `SPEED_GRADE=120` or `135` chooses the grade of the
project's own timing reports. The sign-off's faults check
plants each failing variant of the OCC, four-state, scan shift and floorplan
checks in a copy of the project and its build, and passes only when that
check fails there with its stated message. It also plants the RTL faults of
the testbench's runs `tables`, `resets` and `reset_edges`, each of which must
fail its run. The faults are listed in the sign-off configuration, and the
patches and the scripts that damage the copy's build are in `tests/faults`.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, Yosys, OpenROAD, KLayout, GNU time and Python 3. The CI script
installs the Debian packages that CI uses (Verilator and GNU time among them)
when they are missing, and stops when a tool from outside Debian is not
installed. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are listed
in [tools/README.rst](tools/README.rst). `build/` holds every result and may
be a link to a cache folder; `make` rebuilds all of it from the committed
files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | top-level testbench, reference model, cavity model, cell models for simulation, and the list of open items (`pending`) |
| `constraints/` | SDC by mode (func, shift, capture), the synthesis copy and the flow copy, and one table of periods and uncertainties for each speed grade (`grade_120.sdc`, `grade_135.sdc`) |
| `flow/` | floorplan, pins, power grid, scan, placement, clock and hand-off settings and hooks |
| `scripts/` | the project's own checks and the fill-rule and chain-tracing scripts |
| `signoff/` | sign-off configurations of the two grades (`field_regulator.toml`, `field_regulator_135.toml`), their common part, the specification's limits of each grade and the feed points of the IR check |
| `views/` | LEF abstract of the layout that the main branch builds, and the Liberty and SDC views of each grade in `views/120` and `views/135`, copied by `make handoff-views` |
| `tools/` | tool invocations, versions and log excerpts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the sign-off record |
| `tests/` | inputs and results of the project's own checks (`cases/`, `occ/`, `xcheck/`, `scan/`, `formal/`), and the sign-off's planted faults (`faults/`) |
