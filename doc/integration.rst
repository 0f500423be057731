=================================
Field Regulator Integration Notes
=================================

1 Block
=======

The field regulator is a hardened block with a die of 2,559.8 µm by 1,598.9 µm
(4,093,031 µm²) and a core of 2,544.5 µm by 1,583.8 µm, with its eight SRAMs
along the north edge. The outline was frozen with the RTL and does not change
with later netlists. The layout of record is R19 for release 3.1, and the
earlier releases' layouts are listed in section 10. The ADC bus enters at the
west edge, the DAC bus leaves at the east edge, and the host, timing and test
ports are on the south edge. The north edge has no pins. Signals and clocks are routed on
Metal1 to Metal5, and the block's power grid ends on TopMetal1. TopMetal2
belongs to the chip top. The top may route over the block on TopMetal2 only.

The ports and their behaviour are given in the Field Regulator Interface.
The floorplan and the budgets behind it are in the Field Regulator
Specification, sections 7 to 9.

The signal pins are on Metal3 (west and east edges) and Metal2 (south edge),
in the order listed below. The LEF abstract gives their exact places.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Edge
     - Pins
     - Order
   * - west
     - 76
     - ADC bus, ``rst_adc_n`` and ``clk_adc`` along the logic band below the
       macros, ``clk_adc`` in the middle of the span
   * - east
     - 290
     - ``dac_data`` in cavity order over the full height, cavity 0 at the
       south end, with ``rst_dac_n`` and ``clk_dac`` in the middle of the
       span
   * - south
     - 166
     - From west to east: the test pins (each ``scan_in`` beside its
       ``scan_out``), the host pins with ``hresetn`` and ``hclk``, and the
       timing pins in the middle of the edge with ``clk_core`` at its centre

2 Clocks
========

Each functional clock enters at its pin and reaches its flops through the
block's tree. ``clk_core`` and ``clk_dac`` pass an OCC, and ``clk_adc``
and ``hclk`` a test clock mux. The insertion delay from the block pin to every
flop and SRAM clock pin, through the OCC or mux, is 2.7 ns or less in
``clk_core``, ``clk_dac`` and ``clk_adc``, and the skew is 0.6 ns or less in
every domain and mode. The neighbours' trees are built to the same 2.7 ns,
and the top balances its clock distribution so that the block's flops and the
neighbours' flops on each port path see the same arrival. The block's Liberty
views give the latency that the top balances to.

The insertion delay of each domain in the layout of record, from the block
pin to the flops and SRAM clock pins through the OCC or test mux, is listed
below as the mean over the sinks with the range in brackets (late arrival
with the 5% derate, extracted wires, written by ``make clock-table`` on R19).
The top balances to these figures. In the test modes the ``clk_adc`` and
``hclk`` domains, and the shift of all domains, run on ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 28 28

   * - Domain
     - Mode
     - Clock
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``clk_core``
     - func, capture
     - ``clk_core``
     - 1.686 (1.339 to 1.815)
     - 0.770 (0.608 to 0.817)
   * - ``clk_core``
     - shift
     - ``scan_clk``
     - 1.782 (1.436 to 1.912)
     - 0.827 (0.664 to 0.874)
   * - ``clk_dac``
     - func, capture
     - ``clk_dac``
     - 1.185 (1.162 to 1.208)
     - 0.532 (0.516 to 0.568)
   * - ``clk_dac``
     - shift
     - ``scan_clk``
     - 1.721 (1.698 to 1.745)
     - 0.806 (0.790 to 0.843)
   * - ``clk_adc``
     - func
     - ``clk_adc``
     - 1.052 (0.993 to 1.076)
     - 0.468 (0.435 to 0.480)
   * - ``clk_adc``
     - shift, capture
     - ``scan_clk``
     - 1.804 (1.745 to 1.828)
     - 0.840 (0.807 to 0.853)
   * - ``hclk``
     - func
     - ``hclk``
     - 0.785 (0.770 to 0.797)
     - 0.341 (0.334 to 0.346)
   * - ``hclk``
     - shift, capture
     - ``scan_clk``
     - 1.759 (1.743 to 1.770)
     - 0.787 (0.780 to 0.792)

The functional clocks are derived from one LO but have no known phase at the
block, so the top must not time paths between them, and there are none
through the block's ports. The block contains no divided clock. Each port is
timed on the clock that it is listed with, at that clock's pin.

The clocks are listed below with the frequency at which the block is timed.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - MHz
     - Period (ns)
     - Entry
   * - ``clk_core``
     - 120.000
     - 8.333
     - South edge, middle, through its OCC
   * - ``clk_dac``
     - 188.571
     - 5.303
     - East edge, middle of the DAC pins, through its OCC
   * - ``clk_adc``
     - 94.286
     - 10.606
     - West edge, middle of the ADC pins, through a test mux
   * - ``hclk``
     - 50.000
     - 20.000
     - South edge, with the host pins, through a test mux
   * - ``scan_clk``
     - 25.000
     - 40.000
     - South edge, with the test pins

3 Port budgets
==============

Each budget below is the time left to the outside, counted from the mean
clock arrival at the block's port registers. The rest of the period, less the
setup uncertainty of 3%, is the block's. The minimum outside delay is 0 ns,
which the block's hold timing assumes. Inputs are assumed driven by
``sg13g2_buf_4`` (clocks by ``sg13g2_buf_8``), and outputs are loaded with
15 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Ports
     - Clock
     - Outside (ns)
     - Inside (ns)
     - Modes
   * - ``adc_valid``, ``adc_frame``, ``adc_data`` in
     - ``clk_adc``
     - 4.2
     - 6.09
     - func
   * - ``dac_data`` out
     - ``clk_dac``
     - 2.4
     - 2.74
     - func, capture
   * - AHB-Lite inputs
     - ``hclk``
     - 11.0
     - 8.40
     - func
   * - AHB-Lite outputs
     - ``hclk``
     - 10.0
     - 9.40
     - func
   * - ``trig_pulse``, ``trig_segment`` in
     - ``clk_core``
     - 4.2
     - 3.88
     - func, capture
   * - ``irq`` out
     - ``clk_core``
     - 4.2
     - 3.88
     - func, capture
   * - test ports, and every port in the test modes
     - own clock
     - half the period
     - half the period, less uncertainty
     - all

The table gives the 120 MHz grade. At the 135 MHz grade the outside budgets
stay in nanoseconds, since they describe the neighbours' wiring and
registers, and the inside time shrinks with the period and its 3%
uncertainty, as listed below (section 11).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - Ports
     - Clock
     - Outside (ns)
     - Inside, 120 MHz grade (ns)
     - Inside, 135 MHz grade (ns)
   * - ``adc_valid``, ``adc_frame``, ``adc_data`` in
     - ``clk_adc``
     - 4.2
     - 6.09
     - 4.94
   * - ``dac_data`` out
     - ``clk_dac``
     - 2.4
     - 2.74
     - 2.17
   * - AHB-Lite inputs
     - ``hclk``
     - 11.0
     - 8.40
     - 8.40
   * - AHB-Lite outputs
     - ``hclk``
     - 10.0
     - 9.40
     - 9.40
   * - ``trig_pulse``, ``trig_segment`` in
     - ``clk_core``
     - 4.2
     - 3.88
     - 2.98
   * - ``irq`` out
     - ``clk_core``
     - 4.2
     - 3.88
     - 2.98

The port timing of R19 is listed below as its Liberty views give it for the
func mode at the slow corner (``field_regulator_func_slow.lib`` in
``views/120`` and ``views/135``). Each figure is that of the worst port of
the group at the first point of its tables, with sharp edges at the clock
and data pins and no load outside the pin. Unlike the budgets, these figures
are counted from the block's clock pin and include the insertion delay of
section 2. The views of the two grades give the same figures, because they
differ only in the minimum period of the clock pins.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 14 22

   * - Ports
     - Clock
     - Arc
     - R19 (ns)
     - Worst port
   * - ``adc_valid``, ``adc_frame``, ``adc_data`` in
     - ``clk_adc``
     - setup
     - 0.279
     - ``adc_data[13]``
   * - ``dac_data`` out
     - ``clk_dac``
     - clock to output
     - 2.388
     - ``dac_data[267]``
   * - AHB-Lite inputs
     - ``hclk``
     - setup
     - 1.457
     - ``ahb_sel``
   * - AHB-Lite outputs
     - ``hclk``
     - clock to output
     - 1.579
     - ``ahb_rdata[20]``
   * - ``trig_pulse``, ``trig_segment`` in
     - ``clk_core``
     - setup
     - −0.761
     - ``trig_pulse``
   * - ``irq`` out
     - ``clk_core``
     - clock to output
     - 2.443
     - ``irq``

``irq`` and the AHB-Lite outputs leave the block straight from flops, and
``dac_data`` from flops through one AND gate with ``rst_dac_n``. The ADC bus
and the triggers are registered at their first flop, so those paths spend
their inside time on wires, buffers and that gate.

The digitizer should send frames back to back, each marker exactly eight ADC
cycles after the previous one. Idle gaps are legal. A gap that moves the
frame phase restarts the output schedule with cleared lanes at the next
marker, and a gap inside a frame drops the rest of that frame, as the Field
Regulator Interface, section 2.1, lists for each gap.

4 Resets
========

Every reset is active low and can be asserted asynchronously, alone or with
others, at any time. The release rules are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Release
   * - ``hresetn``
     - Must be released synchronously to ``hclk`` by the system, because it
       resets the AHB slave directly, and must stay low for at least three
       ``hclk`` cycles. The block times it as recovery and removal on
       ``hclk``, with half the period outside the block. A transfer may start
       in the first cycle after the release. It is held with wait states
       until the block's reset handshake completes and is then served.
   * - ``rst_core_n``, ``rst_adc_n``, ``rst_dac_n``
     - May be released at any time. Each is released inside the block
       through its domain's two-flop synchronizer. ``hresetn`` has no such
       synchronizer and reaches ``clk_core`` only through the bridge's reset
       handshake. ``rst_dac_n`` also holds ``dac_data`` at 0 through a gate,
       from its fall on, so the DAC bus is 0 in reset even before the first
       ``clk_dac`` edge.

Each reset alone affects the block as listed below. The memories keep their
contents through every reset, and the Field Regulator Interface, section 6,
gives the ports cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``hresetn``
     - Clears the AHB slave. The core and the streams go on. An access open
       at the assertion is dropped, or completes in the register file with
       its answer lost.
   * - ``rst_core_n``
     - Clears the registers, the engine, the sequencer and the core side of
       every FIFO. A running pulse ends, ``irq`` is 0, host transfers get
       ERROR until the handshake ends, and ``dac_data`` goes to 0 within 4
       DAC cycles and stays there until the first new frame reaches the DAC
       side.
   * - ``rst_adc_n``
     - Clears the capture and the ADC side of the input FIFO. A running
       pulse ends by the input-loss timeout, and the first frame after the
       release realigns the output schedule.
   * - ``rst_dac_n``
     - Holds ``dac_data`` at 0 from the fall of the pin and clears the
       output schedule and the DAC side of the output FIFO. The engine goes
       on, and the first frame after the release restarts the schedule.
       Neither this reset nor ``rst_adc_n`` raises ``OUTPUT_MISSING`` or
       ``FRAME_ERROR`` by itself.

Each crossing between two domains reopens only after a four-phase handshake
between its sides, so both clocks of a crossing must run for a reset to
complete. While ``clk_core`` is stopped, a host transfer gets ERROR if
``rst_core_n`` is low and otherwise waits until ``clk_core`` runs, so the host
must not access the block while ``clk_core`` is stopped and ``rst_core_n`` is
high.

At power-up all resets may be held together and released in any order.
``rst_core_n``, ``rst_adc_n`` and ``rst_dac_n`` may be released before their
clocks run. Each domain then stays in reset until the second edge of its
clock, and ``dac_data`` stays 0.

5 Test access
=============

5.1 Static inputs
-----------------

``test_mode`` and ``test_domain`` are static during a pattern. In function
``test_mode`` must be 0, and ``scan_en``, ``test_domain`` and ``scan_in`` are
then ignored. They should be tied low. The reset synchronizers are not
scanned and work in test mode as in function. A low reset pin clears its
domain at once, and the release takes effect on the second clock edge of the
domain, which in test mode is a shift or capture clock. The synchronizers
power up unknown, so every test program starts with the reset pins low, then
raises them with ``test_mode`` and ``scan_en`` high and gives two scan clocks
before the first shift bit. The tester then holds ``rst_core_n``,
``rst_adc_n``, ``rst_dac_n`` and ``hresetn`` high through shift and capture.

5.2 Scan chains
---------------

The block has up to 32 scan chains from ``scan_in[i]`` to ``scan_out[i]``,
each of at most 300 flops of one clock domain. The chains are stitched in the
layout, so the RTL leaves ``scan_in`` unread and ties ``scan_out`` low, and
only the netlist and the GDS carry them. The OCC flops and the reset
synchronizers are not on any chain. Shift runs on ``scan_clk`` at up to
25 MHz with ``test_mode`` and ``scan_en`` high. The clock gates have their
test enable on ``scan_en``, so every gated flop shifts.

The chains are numbered by domain, largest domain first. Their use in R19,
the layout of release 3.1, is listed below. The tester's pattern files come
from the final netlist, which fixes the order.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Chains
     - Domain
     - Flops
     - Flops a chain
   * - 0 to 24
     - ``clk_core``
     - 7,290
     - 291 to 292
   * - 25 to 27
     - ``clk_adc``
     - 714
     - 238
   * - 28 to 30
     - ``clk_dac``
     - 644
     - 214 to 215
   * - 31
     - ``hclk``
     - 100
     - 100

5.3 Clock controls
------------------

The test clock muxes and OCCs take their controls from the pins as listed
below. ``scan_clk`` must be still whenever ``test_mode`` changes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - ``test_mode``
     - ``scan_en``
     - ``test_domain``
     - Clocks of the flops
   * - 0
     - any
     - any
     - Function. Each domain runs on its own clock pin, and the OCCs pass
       their clock.
   * - 1
     - 1
     - any
     - Shift. Every domain runs on ``scan_clk``, through the test muxes of
       ``clk_adc`` and ``hclk`` and the OCC muxes of ``clk_core`` and
       ``clk_dac``.
   * - 1
     - 0
     - 0
     - Capture in ``clk_core``: its OCC issues two pulses of ``clk_core``.
   * - 1
     - 0
     - 1
     - Capture in ``clk_dac``: its OCC issues two pulses of ``clk_dac``.
   * - 1
     - 0
     - 2 or 3
     - Capture in ``clk_adc`` and ``hclk`` on the ``scan_clk`` pulses of the
       tester. Both OCCs hold their domains still.

5.4 Capture
-----------

With ``test_domain`` 0 or 1, the OCC of ``clk_core`` or ``clk_dac`` issues
two pulses of the functional clock, one period apart, after ``scan_en``
falls. The tester must run that functional clock during capture, keep
``scan_clk`` still, and hold ``scan_en`` low for at least 8 cycles of the
functional clock (two ``scan_clk`` periods are enough for both), since the
OCC synchronizes ``scan_en`` before it opens its gate. With ``test_domain``
2 or 3 the OCCs issue nothing, and the ``clk_adc`` and ``hclk`` flops capture
on the ``scan_clk`` pulses that the tester applies. There are no paths
between these two domains.

6 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, 4.40 µm
wide, which run north-south over the whole block, one of each rail every
30.24 µm (84 a rail). The top connects them from its TopMetal2 straps by vias,
and places no other TopMetal1 wire over the block. The top's grid and the
package are the top's design.

The block's static IR figures assume TopMetal2 straps running east-west at a
pitch of 75.6 µm for each rail, ``VDD`` centred 13.6 µm and ``VSS`` 51.4 µm
above the block's south edge, each joined to every TopMetal1 strap of its rail
that it crosses (1,764 feed points a rail). With these feeds the sign-off's
IR check of release 3.1 (layout R19, release runs, workload power in the
typical corner) gives the drops below. Each is the block's share of the
chip's 2.5% budget on that rail, and the top must keep its own grid and the
package within the 2.5% less the block's share. A wider strap pitch raises
the share.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Grade
     - Power at the workload
     - ``VDD`` drop (share of 2.5%)
     - ``VSS`` drop (share of 2.5%)
   * - 120 MHz
     - 37.38 mW
     - 0.0915% (3.7%)
     - 0.107% (4.3%)
   * - 135 MHz
     - 39.17 mW
     - 0.102% (4.1%)
     - 0.120% (4.8%)

In idle (ADC frames arriving, no pulse, no update, host idle) the project's
own estimate gives 28.69 mW for release 2.0 (run record R15); it was not run
for release 3.1.

7 Hand-off views
================

7.1 Views
---------

``make handoff`` builds the views from the routed database of the flow into
``build/handoff/GRADE/``, with the constraints of the grade that
``SPEED_GRADE`` names (120 or 135). The results folder of a recorded run can be named in its
place by ``HANDOFF_RESULTS`` on the command line. A view is rebuilt only when
the database, the constraints or the view script change. The LEF abstract is
committed in ``views/``, and the six Liberty views and three SDC views of each
grade in ``views/120/`` and ``views/135/``, each with a header that names the
target that made it. The Liberty views differ between the grades only in the
minimum pulse width of the clock pins, which counts the grade's setup
uncertainty (by up to 1.8% at the fast corner), and that is more than the
sign-off lets a committed view differ from one just built, so each grade has
its own set. ``make handoff-views`` builds the views of both grades and copies
them there, so one command refreshes them after a new layout.
Sign-off compares the committed views with those just built and fails while
they differ, Liberty figures by more than 1% or 0.5 ps.

The views are listed below with the corners and modes that they cover.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - File
     - Corners, modes and contents
   * - GDS
     - ``field_regulator.gds``
     - Copy of the flow's GDS
   * - LEF abstract
     - ``field_regulator.lef``
     - Signal pins on Metal2 and Metal3, with antenna figures on every pin
       that is connected inside, ``VDD`` and ``VSS`` on TopMetal1, and
       obstructions on Metal1 to TopMetal1 that keep the layer's spacing
       from every pin
   * - Netlist
     - ``field_regulator.v``
     - Final netlist with scan chains and antenna diodes, without filler
       cells
   * - SPEF
     - ``field_regulator_slow.spef``, ``field_regulator_fast.spef``
     - Slow and fast
   * - Liberty
     - ``field_regulator_MODE_CORNER.lib``
     - func, shift and capture at slow and fast, each in a library of the
       same name with the cell ``field_regulator``
   * - SDC
     - ``field_regulator_MODE_GRADE.sdc``
     - func, shift and capture of each grade, for both corners

The slow corner takes the kit's cells at 1.08 V and 125 °C and the SRAM at
1.08 V and 125 °C. The fast corner takes the cells at 1.32 V and −40 °C and
the SRAM at 1.32 V and −55 °C. Parasitics are extracted with the kit's
nominal rules, and their capacitance is scaled by 1.12 at the slow corner and
by 0.88 at the fast corner through the capacitance unit of each SPEF, as in
the block's sign-off.

7.2 Liberty views
-----------------

Each Liberty view is written in a session of its own, with only its corner
and that corner's parasitics loaded, from a copy of the mode's constraints
without the input drivers, because the top drives the pins with its own
cells. A fast view written with both corners loaded carries the slow
minimum periods (8.171 ns for ``clk_core`` against 3.206 ns in R05). The
model writer leaves out exceptions given with ``-to``, which are the
``scan_out`` bounds and the crossing bounds in func and capture, and warns
that the view may then be tighter than the constraints.

The views carry the block's on-chip variation. The model writer derates the
setup and hold arcs but leaves the clock-to-output arcs at their nominal
delay, so the view script scales them by the mode's derates (0.95 early,
1.05 late). The top must therefore not derate the block's cell again. The
clock tree latencies of the clock pins are nominal, and are the latencies
that the top balances to.

Each view is read back alone under a test netlist and timed as the routed
design is in a session of the same mode and corner, with the same clocks and
output load, no outside delay and no clock uncertainty. The setup and hold of
every input and the clock-to-output of every output must agree at each edge
within 0.015 ns, and every check of the routed design must have its arc in
the view. Ports that a path delay exception bounds (the resets, ``scan_en``,
``test_domain``, ``scan_in`` and ``scan_out`` where the mode bounds them)
are listed apart, because the view times them as plain clock checks and is
tighter than the constraints there, and so is ``dac_data`` in shift mode,
whose path from ``rst_dac_n`` is bounded to the scan period. The
combinational arcs from ``rst_dac_n`` to ``dac_data`` are derated as the
clock-to-output arcs are, and are not compared. The largest differences of
R19 at the 120 MHz grade are listed below, as the view's figure less the
design's. The views of the 135 MHz grade gave the same figures in every mode
and corner.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 24 24

   * - Mode
     - Corner
     - Largest (ns)
     - Setup or hold at
     - Clock-to-output (ns)
   * - func
     - slow
     - 0.0018
     - 0.0002, ``ahb_ready`` setup
     - −0.0018 at ``dac_data[259]``, early
   * - func
     - fast
     - 0.0012
     - 0.0012, ``ahb_ready`` setup
     - 0.0008 at ``ahb_rdata[31]``, late, and −0.0008 at ``dac_data[37]``,
       early
   * - shift
     - slow
     - 0.0032
     - 0.0002, ``ahb_sel`` setup
     - 0.0032 at ``scan_out[3]``, late
   * - shift
     - fast
     - 0.0013
     - 0.0012, ``ahb_ready`` setup
     - −0.0013 at ``scan_out[3]``, early
   * - capture
     - slow
     - 0.0027
     - 0.0002, ``ahb_sel`` setup
     - 0.0027 at ``ahb_rdata[11]``, late
   * - capture
     - fast
     - 0.0012
     - 0.0012, ``ahb_ready`` setup
     - −0.0009 at ``ahb_rdata[18]``, early

The setup differences are all positive, on the pessimistic side, and the
hold arcs agree to 0.1 ps. Before the scaling, the clock-to-output arcs
differed by up to 0.134 ns (``irq``, func, slow, on a rebuild of R07).

Both Liberty views of a mode are also read back in one session and
instantiated in a test netlist. The build stops unless each view has exactly
the ports of the netlist view, and the fast view is faster than the slow view
in clock-to-output at ``dac_data`` and in the minimum period of every clock.
The check gave the figures below for R19, with 532 ports in every view. The
``dac_data`` figures are the same at both grades, and the ``clk_core``
minimum period is given for each grade.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Mode
     - Corner
     - ``dac_data`` clock-to-output (ns)
     - ``clk_core`` minimum period, 120 MHz grade (ns)
     - ``clk_core`` minimum period, 135 MHz grade (ns)
   * - func
     - slow
     - 2.388
     - 7.126
     - 7.099
   * - func
     - fast
     - 0.978
     - 2.807
     - 2.780
   * - shift
     - slow
     - 2.875
     - 3.315
     - 3.288
   * - shift
     - fast
     - 1.210
     - 1.527
     - 1.500
   * - capture
     - slow
     - 2.388
     - 7.126
     - 7.099
   * - capture
     - fast
     - 0.978
     - 2.807
     - 2.780

7.3 SDC views and checks
------------------------

Each SDC view holds the mode's constraints as the timer reads them with both
corners loaded. The port budgets keep the reference pin that the block's
constraints choose, and the driving cells are written without a library, so
that each corner takes its own cell. The reason given in the block's
constraint files is written above every exception, and the build stops at an
exception without one. A later check reads each finished view and stops
unless every exception has a reason right above it and the exceptions of the
view and of the mode's constraints cover each other. The timer merges
exceptions that differ only in their end points, so the views of func, shift
and capture hold 16, 5 and 15 exceptions for the 23, 7 and 22 of the
constraints.

``make handoff-fails`` shows that the view check refuses a fast view written
with both corners loaded, that the SDC step refuses a mode whose comments
have been removed, that the comparison refuses a view whose clock-to-output
arcs lack the derates, that the SDC view check refuses a view without one
exception and a view without its comments, and that the layer check refuses
a GDS with a TopMetal2 shape.

The block's metal fill ends on TopMetal1, so the block draws nothing on
TopMetal2 and the abstract leaves that layer free. The build stops if the
database holds fill or a wire on TopMetal2, or if the GDS draws on TopVia2 or
TopMetal2. The top fills TopMetal2 over the
block at chip level. The results of the OCC simulation, the scan shift
simulation and the table of insertion delay and skew per domain and mode are
committed with the runs and are handed off with the views.

8 Not checked here
==================

The items below were not run on the block, and are left to the chip top or
to later work.

- The top's timing with these views, and flat timing of the block inside the
  top.
- The fault coverage of the scan chains. No pattern generator has been run,
  and the scan shift simulation holds the functional clocks still.
- The kit's TopMetal2 density rule over the block, which the top meets with
  its own fill (section 9).
- Current density in the grid and the signal wires.
- Routing of the top against the LEF abstract.

9 Fill and spare cells
======================

The block's own fill and spare cells were introduced with layout R09 and
first handed off in release 1.1, built from R10 (section 10). The layout of
record, R19, carries both.

The row gaps hold decoupling cells (``sg13g2_decap_8`` and ``_4``), 106,196
cells in R19. Metal1 to Metal5 carry square fill in the block's top cell,
kept clear of the SRAM read nets, the slowest paths and the clock nets. The
TopMetal1 straps are 4.40 µm wide on the centres given in section 6, so the
feed points do not move.

The density figures below are those of R10, measured on its filled GDS over
the die and in 800 µm windows, when 107,614 decoupling cells brought Activ to
37.0%. The density was not measured again on R19. The kit's density rules,
run by the sign-off command's DRC on the R10 GDS, passed on every layer but
TopMetal2, which the block leaves to the top.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Die
     - Lowest window
     - Kit's rule
   * - Activ
     - 37.0%
     - 26.7%
     - 35% to 55%
   * - GatPoly
     - 23.7%
     - 16.7%
     - 15% or more
   * - Metal1 to Metal5
     - 35.8% to 42.6%
     - 28.3% to 31.9%
     - 35% to 60%
   * - TopMetal1
     - 28.9%
     - 22.3%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 0%
     - the top's fill

Spare cells stand in 67 clusters over the logic band of R19, so that every
register lies within 250 µm of a spare of each kind. The floorplan check of
R19 finds 237.6 µm at most, from a ``clk_adc`` register to a spare flop. The
spare cells of R19 are listed below. With their tie cells they take
18,227 µm² (1.86% of the synthesized cell area).

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Cell
     - Count
   * - ``sg13g2_inv_1``
     - 134
   * - ``sg13g2_nand2_1``
     - 134
   * - ``sg13g2_nor2_1``
     - 134
   * - ``sg13g2_a22oi_1``
     - 67
   * - ``sg13g2_o21ai_1``
     - 67
   * - ``sg13g2_a21oi_1``
     - 67
   * - ``sg13g2_xnor2_1``
     - 67
   * - ``sg13g2_buf_2``
     - 67
   * - ``sg13g2_sdfrbpq_1`` (scan flop)
     - 151
   * - ``sg13g2_tiehi``
     - 67
   * - ``sg13g2_tielo``
     - 269

The 151 spare flops are split by domain as 114 in ``clk_core``, 18 in
``clk_dac``, 13 in ``clk_adc`` and 6 in ``hclk``. A metal-only change
finds them by the name prefix ``spare_c<N>_``, for example with
``get_cells spare_*`` in the timing tool or by the DEF component names. Their
inputs are tied low through their own tie cells (the flops' reset high) and
their outputs are open, so a change cuts a tie net and connects the pin.
The spare flops are clocked at their domain's clock root and stand on no
scan chain.

10 Releases
===========

Each release hands off the views of its own commit. The LEF abstract and
the Liberty views are committed there in the folder listed below, and that
commit's ``make signoff`` builds the other views of section 7. The views in
``views/`` of the current sources follow the layout that these sources
build, and ``make handoff-views`` renews them after each new layout. Those of
release 2.0 are the views of R15.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 54

   * - Release
     - Commit, layout
     - Views
     - What the top takes in
   * - 1.0
     - ``7dd46dc``, R08
     - ``views/`` at that commit
     - The block without fill or spare cells, signed off with the kit's
       density rules off.
   * - 1.1
     - ``f42a61b``, R10
     - ``views/`` at that commit
     - The block's own fill and spare cells (section 9) and the TopMetal1
       straps of 4.40 µm on unchanged centres. Pins, outline and ports are
       those of release 1.0.
   * - 1.2
     - ``562c134``, R11
     - ``views/release_1.2`` at that commit
     - R10 changed in the metal layers only. It adds ``STATUS[14]`` and
       ``IRQ_ENABLE[14]`` (Field Regulator Interface, section 4.6) on 12
       spare cells of clusters 64 and 61.
   * - 2.0
     - ``4f26e9b``, R15
     - ``views/`` at that commit
     - A new layout of the same ports, pins, outline, grid and macro places,
       with the power changes of the Field Regulator Specification, section
       11. The function at the ports and registers is that of release 1.2.
       Power at the workload 35.99 mW, in idle 28.69 mW (estimate).

Release 1.2 keeps the ports, the pins, the outline, every cell and its
place, the clock tree, the power grid, TopMetal1 and TopMetal2 of R10. The
LEF abstract differs only in the obstructions of Metal1 to Metal5, which
follow the 35 nets that were routed again. Every port's setup, hold and
clock-to-output figure lies within 0.002 ns of that of R10, in each mode at
both corners. The two new registers stand in scan chain 10 between
``u_register_file.snap_cavity[0]`` and ``snap_cavity[1]``, which then holds
299 flops, so patterns for release 1.1 do not fit release 1.2. The metal
fill around the change lowered the density of Metal2 to Metal5 over the die
by 0.05 to 0.11 points (Metal3 35.75%, against the kit's 35%). The change is
recorded in run record R11.

Release 2.0 is a new layout, so its port timing differs from that of release
1.2 although no port changed. ``scripts/compare_views.py`` compares the
largest table value of every arc in the Liberty views of two releases, and
the largest changes of the functional ports between release 1.2 and release
2.0 are listed below (positive is later or larger).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Largest changes
   * - func, slow
     - ``dac_data`` clock to output +0.760 ns, ``adc_data`` setup −0.507 ns,
       ``test_domain`` setup −0.385 ns
   * - func, fast
     - ``adc_data`` setup −0.260 ns, ``dac_data`` clock to output +0.252 ns
   * - shift, slow
     - ``dac_data`` clock to output +0.591 ns, ``adc_data`` setup −0.578 ns,
       ``ahb_addr`` setup −0.521 ns
   * - capture, slow
     - ``dac_data`` clock to output +0.760 ns, ``adc_data`` setup −0.578 ns

The ``clk_dac`` tree is 0.375 ns longer (func, slow), because the 592 bits of
the CIC lanes are now behind clock gates, and ``dac_data`` follows it. The top
must time ``dac_data`` against its DAC interface with the views of release
2.0. The scan chains were stitched again, so patterns of release 1.2 do not
fit release 2.0, and the scan ports' figures changed by up to 1.1 ns.


11 The 135 MHz grade
====================

Release 3.1 signs off one layout, R19, at two grades: 120 MHz
(``field_regulator``) and 135 MHz (``field_regulator_135``, an LO of up to
1485 MHz). Ports, pins, outline, LEF abstract, GDS and netlist are the same
for both; the Liberty and SDC views are per grade, in ``views/120`` and
``views/135`` (section 7.1). At 135 MHz the top must provide:

- ``clk_core`` at 7.407 ns, ``clk_dac`` at 4.713 ns and ``clk_adc`` at
  9.427 ns, derived from one LO, each with no more jitter than its 3% setup
  uncertainty (0.223, 0.142 and 0.283 ns); ``hclk`` at 20 ns and
  ``scan_clk`` at 40 ns as at 120 MHz;
- the outside budgets of section 3, unchanged in nanoseconds, so that the
  block keeps the inside times of the 135 MHz column there;
- a clock distribution balanced to the insertion delays below, which are
  those of section 2 for the one layout and do not depend on the grade;
- the observer's loop delay ``D`` set for the grade's frame of 75.4 ns (Field
  Regulator Specification, section 12.2).

The insertion delay of each domain of R19, func mode, from ``make
clock-table`` on the routed layout (the tables of both grades' constraints
are equal line for line), is listed below as the mean over the sinks with
the range in brackets. The ``clk_core`` sinks include the SRAM clock pins,
reached at 1.340 to 1.383 ns at the slow corner against 1.339 ns for the
earliest sink of the domain, and the SRAM capture registers, which are
clocked 0.39 to 0.48 ns after their macro.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Domain
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``clk_core``
     - 1.686 (1.339 to 1.815)
     - 0.770 (0.608 to 0.817)
   * - ``clk_dac``
     - 1.185 (1.162 to 1.208)
     - 0.532 (0.516 to 0.568)
   * - ``clk_adc``
     - 1.052 (0.993 to 1.076)
     - 0.468 (0.435 to 0.480)
   * - ``hclk``
     - 0.785 (0.770 to 0.797)
     - 0.341 (0.334 to 0.346)
