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

The block is **not signed off**. It has been placed (run R03); the clock
trees, routing, GDS and the whole sign-off have not run yet. Every known miss
stands in [signoff/pending](signoff/pending).

The table below sets the specification's targets against what has been
measured. Figures of the bench come from the workload run of the testbench;
layout figures name their run in [runs/](runs/README.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` setup, slow corner, 5% OCV | 8.333 ns | WNS -0.073 ns at placement, ideal clocks | R03 |
| `clk_dac` setup, slow corner, 5% OCV | 5.303 ns | WNS +0.530 ns at placement, ideal clocks | R03 |
| Setup and hold in func, shift and capture at both corners | met | not run (needs the clock tree) | |
| Insertion delay, pin to flop through the OCC | 2.7 ns or less | not run | |
| Skew in every domain | 0.6 ns or less | not run | |
| Observer recursion per cavity | within 8 core cycles | 7 core cycles (engine pipeline) | RTL |
| ADC pin to first affected DAC sample | 280 ns or less | 140.5 ns | bench workload |
| Update of all cavities, 512 points | 36,000 core cycles or less | 32,773 | bench workload |
| Scan chains | 32 or fewer, 300 flops or fewer, one domain each | 31 chains, at most 297 flops | R03 |
| Outline | 1.6:1, 54% starting utilization | 1.598:1, 54.0% | R03 |
| Routing layers | Metal1 to Metal5, TopMetal1 for the grid | set in the flow and checked on the placed design | R03 |
| Static IR drop per rail | 2.5% or less | not run | |
| Cells | about 34,000, ceiling 68,000 | 73,922 synthesized (over the ceiling) | R03 |

R03 ran on the RTL and flow of commit `1ffb4f2`; the bench figures come from
the testbench as committed with this README.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through detailed placement, equivalence of the placed netlist with the
RTL, the sign-off command's early checks on the placed design, and the
project's floorplan and scan check. `make help` lists the other targets, and
`make signoff` will run the whole sign-off once the flow reaches GDS.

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
