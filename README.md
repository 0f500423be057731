# Field regulator

The field regulator is the eight-cavity disturbance-observer block of a
pulsed-linac LLRF controller ASIC, in IHP SG13G2. It takes each cavity's probe
and forward baseband samples from the digitizer at 11.79 MS/s, estimates the
beam-loading and detuning disturbance with a nominal inverse cavity model and
a Q-filter, closes a PI loop against a feedforward table, and sends the drive
through sixteen CIC interpolators to the DAC at 188.57 MHz. Between pulses an
update engine learns the feedforward tables from the recorded errors. The block
runs at 120 MHz on `clk_core`, holds eight 512x64 SRAMs and is driven over
AHB-Lite.

![Routed layout of run R07, clock nets drawn](runs/R07/route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
notes for the chip top are in [doc/integration.rst](doc/integration.rst).

## Status

The block is **signed off**. Run R07, routed to GDS from this repository,
passed the whole sign-off command in the three modes at the slow, typical and
fast corners (`SIGNOFF PASS`, 29 checks), and the project's own checks
passed on the same layout. The steps of `make signoff` ahead of the command
(flow to GDS, hand-off views and the project's own checks) were also run on a
clean clone, which gave the same routed DEF. The command itself ran once, on
the build of the working copy. Its figures are recorded in
[runs/signoff.csv](runs/signoff.csv) and its record is
[runs/R07.rst](runs/R07.rst). The known weaknesses are listed below.

The RTL is frozen at commit `9480a89`. From there on an RTL change
needs a reason from a report, a review finding or a failing test, recorded
in [runs/](runs/README.rst). The ADC capture changed after R07 for review
finding DR-24 (idle gaps in the ADC stream, [runs/DR24.rst](runs/DR24.rst)).
The function checks pass on it, and no layout has been run from it yet.

The table below sets the specification's targets against what has been
measured. Figures of the bench come from the workload run of the testbench;
layout figures name their run in [runs/](runs/README.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 5% OCV, all modes | met | +0.222 ns worst (`clk_core`, func and capture) | R07 sign-off |
| Hold at slow and fast, all modes | met | +0.091 ns worst (func and capture, fast) | R07 sign-off |
| Insertion delay, pin to flop through the OCC | 2.7 ns or less | 1.82 ns at most (`clk_core`); `clk_dac` 0.89 ns, `clk_adc` 1.02 ns | R07, [table](runs/R07/clock_table.txt) |
| Skew in every domain | 0.6 ns or less | 0.46 ns at most (`clk_core`) | R07, [table](runs/R07/clock_table.txt) |
| Observer recursion per cavity | within 8 core cycles | 7 core cycles (engine pipeline) | RTL |
| ADC pin to first affected DAC sample | 280 ns or less | 140.5 ns | bench workload |
| Update of all cavities, 512 points | 36,000 core cycles or less | 32,773 | bench workload |
| Scan chains | 32 or fewer, 300 flops or fewer, one domain each | 31 chains, at most 297 flops | R07 |
| Outline | 1.6:1, 54% starting utilization | 1.601:1, 54.0% | R07 |
| Routing layers | Metal1 to Metal5, TopMetal1 for the grid | signals on Metal2 to Metal5, nothing on TopMetal2 | R07 sign-off |
| Static IR drop per rail | 2.5% or less | 0.076% on VDD, 0.087% on VSS, fed at the block's TopMetal1 pins | R07 sign-off |
| DRC and LVS | clean | no marker (main and extra rules), LVS clean | R07 sign-off |
| Cells | about 34,000, ceiling 68,000 | 64,836 synthesized | R07 |
| Testbench coverage | 90% of lines and branches | 94.2% of lines, 90.1% of branches | sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off mutant check |
| OCC capture pulses | two full-width pulses a period apart, none in shift | 14 captures as specified | `make occ-sim` |
| Control outputs after reset | never unknown | none unknown in 5 reset phases | `make xcheck` |
| Scan shift through every chain | every chain | 31 of 31 at the fast and slow corners, layout delays | `make scan-sim` on R07 |

R07 ran on the RTL of the freeze commit and the flow of commit `5352e34`.

Known open items:

- The static IR drop is measured from the block's TopMetal1 pins, fed at all
  of them. The drop through the chip top's grid and the package is the top's
  share of the chip's budget and is not measured here.
- The scan shift simulation runs the chains with the functional clocks held
  still, and no pattern generator has been run, so the fault coverage of the
  chains is not known.
- A bench probe found that from some random start states other than the
  sign-off command's own, every run can fail at the first DAC clock edge
  ("dac_data not zero during rst_dac_n"), before the reset has acted. The
  sign-off gate simulation passes from its three random starts and all ones.
- The kit's density rules are not part of the sign-off command's block check
  and were not run.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement, equivalence of the placed
netlist with the RTL, the sign-off command's early checks on the placed
design, the project's floorplan and scan check, the OCC simulation and the
four-state check, each with its failing variant where it has one. `make
help` lists the other targets. `make signoff` runs the flow to GDS, builds
the hand-off views (`make handoff`), runs the project's own checks (OCC,
four-state and scan shift simulations, the clock table, the floorplan check)
and then the whole sign-off; `make signoff SIGNOFF_ARGS=--record` also
renews [runs/signoff.csv](runs/signoff.csv). The sign-off's faults check
plants each failing variant of the OCC, four-state, scan shift and floorplan
checks in a copy of the project and its build, and passes only when that
check fails there with its stated message. The faults are listed in the
sign-off configuration, and the scripts that damage the copy's build are in
`tests/faults`.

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
| `tb/` | top-level testbench, reference model, cavity model, cell models for simulation |
| `constraints/` | SDC by mode (func, shift, capture), the synthesis copy and the flow copy |
| `flow/` | floorplan, pins, power grid, scan, placement, clock and hand-off settings and hooks |
| `scripts/` | the project's own checks and the fill-rule and chain-tracing scripts |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `views/` | LEF abstract and Liberty views of the routed block, copied by `make handoff-views` |
| `tools/` | tool invocations, versions and log excerpts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the sign-off record |
| `tests/` | inputs and results of the project's own checks (`cases/`, `occ/`, `xcheck/`, `scan/`), and the sign-off's planted faults (`faults/`) |
