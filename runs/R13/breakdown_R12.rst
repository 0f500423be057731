.. Written by scripts/power_breakdown.py from instances.tsv, 6_final.v, field_regulator.v, activity.tcl, run.log

Power by unit
-------------

The power table lists 216,078 instances with 52.09 mW in all, and each was classified exactly once (77,749 from the netlist and 138,329 fill, decoupling and antenna cells, which the netlist leaves out). The table below gives the power of each unit by cell group in mW. The clock tree row holds the buffers and inverters of the clock trees and the synthesis clock gates, and the OCC multiplexers and gates stay with their unit.

===========================  =============  =========  =====  ======  ==============  =====
                             clock network  registers  logic  macros  physical cells  total
===========================  =============  =========  =====  ======  ==============  =====
``u_register_file``                   0.00       8.53   0.03    0.00            0.00   8.56
``u_observer_engine``                 0.00       7.51   4.81    0.00            0.00  12.32
``u_output_scheduler``                0.00       5.01   0.71    0.00            0.00   5.72
``u_input_fifo``                      0.00       1.21   0.12    0.00            0.00   1.33
``u_output_fifo``                     0.00       0.56   0.12    0.00            0.00   0.68
``u_update_engine``                   0.00       1.05   0.64    0.00            0.00   1.69
``u_ff_sequencer``                    0.00       1.03   0.32    0.00            0.00   1.35
``u_adc_capture``                     0.00       0.45   0.08    0.00            0.00   0.53
``u_ahb_bridge``                      0.00       0.13   0.01    0.00            0.00   0.14
``u_memory_arbiter``                  0.00       0.07   0.01    0.00            0.00   0.08
``memory_pair[0].u_table``            0.00       0.01   0.16    0.27            0.00   0.44
``memory_pair[0].u_record``           0.00       0.02   0.06    0.26            0.00   0.34
``memory_pair[1].u_table``            0.00       0.01   0.09    0.27            0.00   0.37
``memory_pair[1].u_record``           0.00       0.02   0.06    0.26            0.00   0.34
``memory_pair[2].u_table``            0.00       0.01   0.07    0.27            0.00   0.35
``memory_pair[2].u_record``           0.00       0.02   0.03    0.26            0.00   0.31
``memory_pair[3].u_table``            0.00       0.01   0.07    0.27            0.00   0.35
``memory_pair[3].u_record``           0.00       0.03   0.03    0.25            0.00   0.31
OCCs and test muxes                   0.04       0.08   0.00    0.00            0.00   0.12
reset synchronizers                   0.00       0.05   0.02    0.00            0.00   0.07
top-level glue                        0.00       0.09   0.00    0.00            0.00   0.09
spare cells                           0.00       0.84   0.00    0.00            0.00   0.84
clock tree                           15.68       0.00   0.00    0.00            0.00  15.68
physical cells                        0.00       0.00   0.00    0.00            0.08   0.08
total                                15.72      26.74   7.44    2.11            0.08  52.09
===========================  =============  =========  =====  ======  ==============  =====

Power by cell group
-------------------

The table below splits each cell group into internal, switching and leakage power in mW. Registers include the internal power of their clock pins.

==============  =======  ========  =========  =======  =====
                cells    internal  switching  leakage  total
==============  =======  ========  =========  =======  =====
clock network     3,038      7.43       8.29     0.00  15.72
registers         8,754     25.81       0.92     0.01  26.74
logic            65,949      2.02       5.41     0.01   7.44
macros                8      2.10       0.01     0.00   2.11
physical cells  138,329      0.00       0.00     0.08   0.08
total           216,078     37.36      14.63     0.10  52.09
==============  =======  ========  =========  =======  =====

Clock network by unit
---------------------

The table below gives each clock network cell to the units whose registers and macros it clocks, in proportion to the number of clock pins below it, so that a trunk is shared among its domain. The own cells are those of the first table without the clock network. Figures are in mW.

===========================  =========  =============  =====
                             own cells  clock network  total
===========================  =========  =============  =====
``u_register_file``               8.56           3.32  11.88
``u_observer_engine``            12.32           5.11  17.43
``u_output_scheduler``            5.72           2.15   7.87
``u_input_fifo``                  1.33           0.70   2.03
``u_output_fifo``                 0.68           0.47   1.15
``u_update_engine``               1.69           0.62   2.31
``u_ff_sequencer``                1.35           1.02   2.37
``u_adc_capture``                 0.53           0.22   0.75
``u_ahb_bridge``                  0.14           0.15   0.29
``u_memory_arbiter``              0.08           0.06   0.14
``memory_pair[0].u_table``        0.44           0.12   0.56
``memory_pair[0].u_record``       0.34           0.08   0.42
``memory_pair[1].u_table``        0.37           0.11   0.48
``memory_pair[1].u_record``       0.34           0.05   0.39
``memory_pair[2].u_table``        0.35           0.12   0.47
``memory_pair[2].u_record``       0.31           0.08   0.39
``memory_pair[3].u_table``        0.35           0.12   0.47
``memory_pair[3].u_record``       0.31           0.06   0.37
OCCs and test muxes               0.08           0.32   0.40
reset synchronizers               0.07           0.02   0.09
top-level glue                    0.09           0.04   0.13
spare cells                       0.84           0.78   1.62
physical cells                    0.08           0.00   0.08
total                            36.37          15.72  52.09
===========================  =========  =============  =====

The clock network splits into the domains below by the functional clock that reaches each cell, so the OCC multiplexers count to their functional clock.

============  =====  =====
domain        cells  mW
============  =====  =====
``clk_adc``     284   0.90
``clk_core``  2,559  12.03
``clk_dac``     121   2.58
``hclk``         64   0.17
``scan_clk``     10   0.04
total         3,038  15.72
============  =====  =====

Register bits by clock gating
-----------------------------

The synthesized netlist holds 8,595 register bits and 641 clock gates, with 4,893 bits behind them. The table below counts the bits of each unit behind a gate, with an enable multiplexer (an enable but no gate) and always clocked (no enable). The last column counts the registers of the layout whose clock pin toggles at 99% or more of the rate of its functional clock in the workload.

===========================  =============  ==================  ==============  =====  ==================
unit                         behind a gate  enable multiplexer  always clocked  total  clock at full rate
===========================  =============  ==================  ==============  =====  ==================
``u_register_file``                     16               1,642              12  1,670               1,654
``u_observer_engine``                2,531                 362             657  3,550               1,019
``u_output_scheduler``                   0                 295             322    617                 617
``u_input_fifo``                       616                  10              30    656                  48
``u_output_fifo``                      296                  10              30    336                  40
``u_update_engine``                    323                   9              24    356                  33
``u_ff_sequencer``                     639                  11             128    778                 139
``u_adc_capture``                        0                   6              77     83                  83
``u_ahb_bridge``                        85                  13              17    115                  30
``u_memory_arbiter``                     3                  11               4     18                  15
``memory_pair[0].u_table``              64                   0               0     64                   0
``memory_pair[0].u_record``             32                   0               0     32                   0
``memory_pair[1].u_table``              64                   0               0     64                   0
``memory_pair[1].u_record``             32                   0               0     32                   0
``memory_pair[2].u_table``              64                   0               0     64                   0
``memory_pair[2].u_record``             32                   0               0     32                   0
``memory_pair[3].u_table``              64                   0               0     64                   0
``memory_pair[3].u_record``             32                   0               0     32                   0
OCCs and test muxes                      0                   0              10     10                  10
reset synchronizers                      0                   0               6      6                   6
top-level glue                           0                   2              14     16                  16
total                                4,893               2,371           1,331  8,595               3,710
===========================  =============  ==================  ==============  =====  ==================

The registers of the layout draw the power below by clock gating, in mW, with the mean of one register in µW. The 159 spare flops are not in the synthesized netlist. Of the spare flops, 159 are clocked at full rate.

==================  =====  ========  =========  =======  =====  =======
registers           count  internal  switching  leakage  total  µW each
==================  =====  ========  =========  =======  =====  =======
behind a gate       4,893      3.82       0.15     0.01   3.98     0.81
enable multiplexer  2,371     12.78       0.05     0.00  12.83     5.41
always clocked      1,331      8.38       0.72     0.00   9.10     6.84
spare flops           159      0.83       0.00     0.00   0.83     5.25
total               8,754     25.81       0.92     0.01  26.74
==================  =====  ========  =========  =======  =====  =======

Attribution
-----------

Registers, macros and the OCC cells take their unit from their RTL name. Every other cell takes the unit that most of its loads belong to, counting a register, macro or clock gate by its own unit and a cell by the unit it was given. A cell whose loads reach no unit, or reach several units equally (a bus to all four tables), takes the unit of most of its drivers, and a cell that joins only ports belongs to the top level. A split decision had loads or drivers in more than one unit. Unused spare cells form their own unit. The table below counts the cells and their power in mW by the rule that placed them.

=============  =======  =====
rule           cells    mW
=============  =======  =====
name             8,609  28.05
clock network    3,032  15.68
fanout          62,535   7.01
fanout, split      812   0.20
fanin              984   0.21
fanin, split       513   0.02
ports only           1   0.00
spare cell       1,263   0.84
physical cell  138,329   0.08
total          216,078  52.09
=============  =======  =====

SRAM accesses
-------------

The workload simulation counted 232,943 macro clock cycles from the end of the core reset at 146 ns to the end of the run at 1,941,271 ns. No cycle had a pulse and an update together. The table below gives the cycles of each phase and their share of the window.

======  =======  ========
phase   cycles   share
======  =======  ========
pulse    15,733    6.75 %
update   98,319   42.21 %
idle    118,891   51.04 %
total   232,943  100.00 %
======  =======  ========

The reads and writes of each macro in each phase are listed below.

===========================  ===========  ============  ============  =============  ==========  ===========
macro                        pulse reads  pulse writes  update reads  update writes  idle reads  idle writes
===========================  ===========  ============  ============  =============  ==========  ===========
``memory_pair[0].u_table``        15,700             0         3,072          3,072          90        1,024
``memory_pair[0].u_record``            0         3,072        24,240              0          96            0
``memory_pair[1].u_table``        15,700             0         3,072          3,072          90        1,024
``memory_pair[1].u_record``            0         3,072        24,240              0          96            0
``memory_pair[2].u_table``        15,700             0         3,072          3,072          90        1,024
``memory_pair[2].u_record``            0         3,072        24,240              0          96            0
``memory_pair[3].u_table``        15,700             0         3,072          3,072          90        1,024
``memory_pair[3].u_record``            0         3,072        24,240              0          96            0
total                             62,800        12,288       109,248         12,288         744        4,096
===========================  ===========  ============  ============  =============  ==========  ===========
