.. Written by scripts/power_breakdown.py from instances.tsv, 6_final.v, field_regulator.v, activity.tcl, run.log

Power by unit
-------------

The power table lists 212,425 instances with 35.99 mW in all, and each was classified exactly once (75,588 from the netlist and 136,837 fill, decoupling and antenna cells, which the netlist leaves out). The table below gives the power of each unit by cell group in mW. The clock tree row holds the buffers and inverters of the clock trees and the synthesis clock gates, and the OCC multiplexers and gates stay with their unit.

===========================  =============  =========  =====  ======  ==============  =====
                             clock network  registers  logic  macros  physical cells  total
===========================  =============  =========  =====  ======  ==============  =====
``u_register_file``                   0.00       0.13   0.02    0.00            0.00   0.15
``u_observer_engine``                 0.00       6.31   5.00    0.00            0.00  11.31
``u_output_scheduler``                0.00       0.77   0.54    0.00            0.00   1.31
``u_input_fifo``                      0.00       1.22   0.12    0.00            0.00   1.34
``u_output_fifo``                     0.00       0.56   0.12    0.00            0.00   0.68
``u_update_engine``                   0.00       0.99   0.67    0.00            0.00   1.66
``u_ff_sequencer``                    0.00       1.05   0.27    0.00            0.00   1.32
``u_adc_capture``                     0.00       0.43   0.08    0.00            0.00   0.51
``u_ahb_bridge``                      0.00       0.14   0.01    0.00            0.00   0.15
``u_memory_arbiter``                  0.00       0.07   0.00    0.00            0.00   0.07
``memory_pair[0].u_table``            0.00       0.02   0.07    0.20            0.00   0.29
``memory_pair[0].u_record``           0.00       0.02   0.09    0.26            0.00   0.37
``memory_pair[1].u_table``            0.00       0.01   0.15    0.20            0.00   0.36
``memory_pair[1].u_record``           0.00       0.02   0.04    0.26            0.00   0.32
``memory_pair[2].u_table``            0.00       0.01   0.07    0.20            0.00   0.28
``memory_pair[2].u_record``           0.00       0.02   0.05    0.26            0.00   0.33
``memory_pair[3].u_table``            0.00       0.01   0.08    0.20            0.00   0.29
``memory_pair[3].u_record``           0.00       0.03   0.05    0.25            0.00   0.33
OCCs and test muxes                   0.03       0.08   0.01    0.00            0.00   0.12
reset synchronizers                   0.00       0.05   0.02    0.00            0.00   0.07
top-level glue                        0.00       0.09   0.00    0.00            0.00   0.09
spare cells                           0.00       0.81   0.00    0.00            0.00   0.81
clock tree                           13.75       0.00   0.00    0.00            0.00  13.75
physical cells                        0.00       0.00   0.00    0.00            0.08   0.08
total                                13.78      12.84   7.46    1.83            0.08  35.99
===========================  =============  =========  =====  ======  ==============  =====

Power by cell group
-------------------

The table below splits each cell group into internal, switching and leakage power in mW. Registers include the internal power of their clock pins.

==============  =======  ========  =========  =======  =====
                cells    internal  switching  leakage  total
==============  =======  ========  =========  =======  =====
clock network     4,111      7.30       6.48     0.00  13.78
registers         8,773     12.01       0.82     0.01  12.84
logic            62,696      2.17       5.28     0.01   7.46
macros                8      1.82       0.01     0.00   1.83
physical cells  136,837      0.00       0.00     0.08   0.08
total           212,425     23.30      12.59     0.10  35.99
==============  =======  ========  =========  =======  =====

Clock network by unit
---------------------

The table below gives each clock network cell to the units whose registers and macros it clocks, in proportion to the number of clock pins below it, so that a trunk is shared among its domain. The own cells are those of the first table without the clock network. Figures are in mW.

===========================  =========  =============  =====
                             own cells  clock network  total
===========================  =========  =============  =====
``u_register_file``               0.15           1.36   1.51
``u_observer_engine``            11.31           5.41  16.72
``u_output_scheduler``            1.31           1.41   2.72
``u_input_fifo``                  1.34           0.84   2.18
``u_output_fifo``                 0.68           0.53   1.21
``u_update_engine``               1.66           0.65   2.31
``u_ff_sequencer``                1.32           1.10   2.42
``u_adc_capture``                 0.51           0.28   0.79
``u_ahb_bridge``                  0.15           0.17   0.32
``u_memory_arbiter``              0.07           0.07   0.14
``memory_pair[0].u_table``        0.29           0.10   0.39
``memory_pair[0].u_record``       0.37           0.07   0.44
``memory_pair[1].u_table``        0.36           0.09   0.45
``memory_pair[1].u_record``       0.32           0.07   0.39
``memory_pair[2].u_table``        0.28           0.10   0.38
``memory_pair[2].u_record``       0.33           0.06   0.39
``memory_pair[3].u_table``        0.29           0.09   0.38
``memory_pair[3].u_record``       0.33           0.05   0.38
OCCs and test muxes               0.09           0.28   0.37
reset synchronizers               0.07           0.03   0.10
top-level glue                    0.09           0.06   0.15
spare cells                       0.81           0.96   1.77
physical cells                    0.08           0.00   0.08
total                            22.21          13.78  35.99
===========================  =========  =============  =====

The clock network splits into the domains below by the functional clock that reaches each cell, so the OCC multiplexers count to their functional clock.

============  =====  =====
domain        cells  mW
============  =====  =====
``clk_adc``     300   1.08
``clk_core``  3,366  10.63
``clk_dac``     382   1.92
``hclk``         51   0.10
``scan_clk``     12   0.05
total         4,111  13.78
============  =====  =====

Register bits by clock gating
-----------------------------

The synthesized netlist holds 8,622 register bits and 1093 clock gates, with 8,100 bits behind them. The table below counts the bits of each unit behind a gate, with an enable multiplexer (an enable but no gate) and always clocked (no enable). The last column counts the registers of the layout whose clock pin toggles at 99% or more of the rate of its functional clock in the workload.

===========================  =============  ==================  ==============  =====  ==================
unit                         behind a gate  enable multiplexer  always clocked  total  clock at full rate
===========================  =============  ==================  ==============  =====  ==================
``u_register_file``                  1,658                   0              12  1,670                  12
``u_observer_engine``                3,455                  74              21  3,550                  95
``u_output_scheduler``                 592                  23               2    617                  25
``u_input_fifo``                       616                  10              30    656                  48
``u_output_fifo``                      296                  10              30    336                  40
``u_update_engine``                    346                   9               1    356                  10
``u_ff_sequencer``                     648                  12             128    788                 140
``u_adc_capture``                        0                   6              77     83                  83
``u_ahb_bridge``                       102                  13              17    132                  30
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
total                                8,100                 170             352  8,622                 530
===========================  =============  ==================  ==============  =====  ==================

The registers of the layout draw the power below by clock gating, in mW, with the mean of one register in µW. The 151 spare flops are not in the synthesized netlist. Of the spare flops, 151 are clocked at full rate.

==================  =====  ========  =========  =======  =====  =======
registers           count  internal  switching  leakage  total  µW each
==================  =====  ========  =========  =======  =====  =======
behind a gate       8,100      8.41       0.73     0.01   9.15     1.13
enable multiplexer    170      0.91       0.03     0.00   0.94     5.49
always clocked        352      1.88       0.06     0.00   1.94     5.52
spare flops           151      0.81       0.00     0.00   0.81     5.38
total               8,773     12.01       0.82     0.01  12.84
==================  =====  ========  =========  =======  =====  =======

Attribution
-----------

Registers, macros and the OCC cells take their unit from their RTL name. Every other cell takes the unit that most of its loads belong to, counting a register, macro or clock gate by its own unit and a cell by the unit it was given. A cell whose loads reach no unit, or reach several units equally (a bus to all four tables), takes the unit of most of its drivers, and a cell that joins only ports belongs to the top level. A split decision had loads or drivers in more than one unit. Unused spare cells form their own unit. The table below counts the cells and their power in mW by the rule that placed them.

=============  =======  =====
rule           cells    mW
=============  =======  =====
name             8,636  13.89
clock network    4,105  13.75
fanout          59,008   7.06
fanout, split      739   0.15
fanin            1,326   0.23
fanin, split       518   0.02
ports only           1   0.00
spare cell       1,255   0.81
physical cell  136,837   0.08
total          212,425  35.99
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
``memory_pair[0].u_table``         1,539             0         3,072          3,072          90        1,024
``memory_pair[0].u_record``            0         3,072        24,240              0          96            0
``memory_pair[1].u_table``         1,539             0         3,072          3,072          90        1,024
``memory_pair[1].u_record``            0         3,072        24,240              0          96            0
``memory_pair[2].u_table``         1,539             0         3,072          3,072          90        1,024
``memory_pair[2].u_record``            0         3,072        24,240              0          96            0
``memory_pair[3].u_table``         1,539             0         3,072          3,072          90        1,024
``memory_pair[3].u_record``            0         3,072        24,240              0          96            0
total                              6,156        12,288       109,248         12,288         744        4,096
===========================  ===========  ============  ============  =============  ==========  ===========
