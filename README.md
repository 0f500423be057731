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

![Placement of run R03](runs/R03/place.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
notes for the chip top are in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. It has been routed to GDS (run R04b), and
the first whole sign-off run on that layout (R05) passed every check it
finished but three (structure, crossings and the gate simulation of the
final netlist). Structure and crossings pass on the new layout with the fix;
its gate simulation still fails the capture check of the bench's scan run,
which expects the RTL's behaviour after a shift. No whole sign-off run has
passed yet. Every known miss stands in
[signoff/pending](signoff/pending).

The table below sets the specification's targets against what has been
measured. Figures of the bench come from the workload run of the testbench;
layout figures name their run in [runs/](runs/README.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV | 8.333 ns | WNS +0.226 ns routed, extracted | R05 |
| `clk_dac` setup, slow corner, 5% OCV | 5.303 ns | WNS +0.812 ns routed, extracted | R05 |
| Setup and hold in func, shift and capture at both corners | met | met; sign-off's slack check 57 of 57 on R04b; worst hold +0.026 ns (shift, fast) on R05 | R04b, R05 |
| Insertion delay, pin to flop through the OCC | 2.7 ns or less | 1.49 ns at most (`clk_core`) | R04b, [table](runs/R04/clock_table.txt) |
| Skew in every domain | 0.6 ns or less | 0.40 ns at most (`clk_core`, set by the SRAM clock pins) | R04b |
| Observer recursion per cavity | within 8 core cycles | 7 core cycles (engine pipeline) | RTL |
| ADC pin to first affected DAC sample | 280 ns or less | 140.5 ns | bench workload |
| Update of all cavities, 512 points | 36,000 core cycles or less | 32,773 | bench workload |
| Scan chains | 32 or fewer, 300 flops or fewer, one domain each | 31 chains, at most 297 flops | R03 |
| Outline | 1.6:1, 54% starting utilization | 1.598:1, 54.0% | R03 |
| Routing layers | Metal1 to Metal5, TopMetal1 for the grid | set in the flow and checked on the placed design | R03 |
| Static IR drop per rail | 2.5% or less | 0.10% on VDD and VSS, fed at the block's TopMetal1 pins | R05 (sign-off of R04b) |
| DRC and LVS | clean | LVS passed; the kit's main DRC rules (front end, back end, wells) and three of six parts of the extra rules found no marker; the other three parts had not finished | R05 (sign-off of R04b) |
| Cells | about 34,000, ceiling 68,000 | 73,922 synthesized (over the ceiling) | R03 |
| Testbench coverage | 90% of lines and branches | 94.2% of lines, 90.1% of branches | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 95.0% (two survivors) | sign-off mutant check |
| OCC capture pulses | two full-width pulses a period apart, none in shift | 14 captures as specified | `make occ-sim` |
| Control outputs after reset | never unknown | none unknown in 5 reset phases | `make xcheck` |

R03 ran on the RTL and flow of commit `1ffb4f2`, R04b on those of `b1e1962`,
and the R05 layout on those of `b02e476`; the bench figures come from the
testbench as committed with this README.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through detailed placement, equivalence of the placed netlist with the
RTL, the sign-off command's early checks on the placed design, and the
project's floorplan and scan check, the OCC simulation and the four-state
check. `make help` lists the other targets, and `make signoff` runs the flow
to GDS, the project's own checks and the whole sign-off.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, OpenROAD and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). `build/` holds every result and may be a
link to a cache folder; `make` rebuilds all of it from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | top-level testbench, reference model, cavity model, cell models for simulation |
| `constraints/` | SDC by mode (func, shift, capture), the synthesis copy and the flow copy |
| `flow/` | floorplan, pins, power grid, scan and placement settings and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `tools/` | tool invocations, versions and log excerpts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs of the project's own checks |
