.. ----------------------------------------------------------------------------
.. area_timing.rst
.. Area and timing breakdown of layout R15
.. ----------------------------------------------------------------------------

=========================================
R15: area and timing breakdown
=========================================

1 Runs
======

The figures below are made from the rebuilt R15 database of release 2.0
(``make gds THREADS=8``), read and not changed. The area comes from
``build/flow/results/ihp-sg13g2/field_regulator/base/6_final.def`` with
``6_final.v`` and the synthesized netlist ``build/synth/field_regulator.v``,
the cell and SRAM sizes from the kit's LEF and the cell functions from the
kit's typical Liberty. The paths come from ``6_final.odb`` at the slow corner
(1.08 V, 125 °C) with 5% OCV, the constraints of each mode and the same
extraction as the flow's routed timing. The commands were::

    make -f Makefile -f tools/breakdown.mk area-breakdown path-breakdown

with ``BREAKDOWN_OUT`` set to a scratch folder. ``area-breakdown`` first
runs ``area-breakdown-fails``, which gave::

    refused as it should be: area_breakdown: tests/cases/area_no_components.def has no COMPONENTS section

The flow's own routed timing of R15 (``build/flow/timing_final``) gives the
setup WNS below at the slow corner, by which this database can be recognized.
The path breakdown found the same worst slack in every clock domain and in
the bounded paths.

=======  ========  ========  ========  ========  ========  ============  ==========
Mode     clk_core  clk_dac   clk_adc   hclk      scan_clk  asynchronous  path delay
=======  ========  ========  ========  ========  ========  ============  ==========
func     +0.491    +1.082    +4.681    +6.245    --        +1.893        +1.356
capture  +0.491    +1.078    --        --        +16.583   +1.893        +1.356
shift    +5.032    +2.476    --        --        +16.673   +18.710       +18.453
=======  ========  ========  ========  ========  ========  ============  ==========

The CSV files ``R15/area.csv``, ``R15/paths.csv`` and ``R15/path_domains.csv``
hold every figure of the tables below.

2 Area
======

2.1 Outline and utilization
---------------------------

The core is the extent of the rows. The outline was frozen for 54%
utilization of the synthesized cells and the macros (the specification,
section 9.1), and the synthesized netlist of R15 fills 53.33% of it, the
figure that the floorplan step reports. The layout's areas are set against
the core below. Placed cells are every standard cell except the decoupling
and fill cells.

============================  =========  ===========
                              µm²        of the core
============================  =========  ===========
die                           4,093,031     101.56 %
core                          4,029,998     100.00 %
SRAM macros                   1,200,819      29.80 %
core outside the macros       2,829,179      70.20 %
synthesized cells (60,468)      948,374      23.53 %
synthesized cells and macros  2,149,193      53.33 %
placed cells                  1,211,520      30.06 %
placed cells and macros       2,412,339      59.86 %
decoupling cells              1,322,611      32.82 %
fill cells                       74,191       1.84 %
every instance                3,809,141      94.52 %
============================  =========  ===========

The placed cells take 42.82% of the core outside the macros, and 27.7% more
than synthesis gave. Their 1,211,520 µm² equal the cell area of the R15 run
record.

2.2 Area by cell group
----------------------

The cells and area of each group are listed below, with the share of the
placed cells and of the core.

======================  =======  =========  =========  ===========
group                   cells    µm²        of placed  of the core
======================  =======  =========  =========  ===========
registers                 8,622    548,295    45.26 %      13.61 %
clock gates               1,095     33,768     2.79 %       0.84 %
adders and multipliers   23,309    229,190    18.92 %       5.69 %
multiplexers             11,375    118,665     9.79 %       2.94 %
other logic              14,734    127,630    10.53 %       3.17 %
repair buffers           11,072     86,801     7.16 %       2.15 %
scan buffers              1,102      8,125     0.67 %       0.20 %
clock tree                3,016     40,492     3.34 %       1.00 %
spare cells               1,255     18,478     1.53 %       0.46 %
antenna diodes               14         76     0.01 %       0.00 %
SRAM macros                   8  1,200,819                 29.80 %
decoupling cells        108,834  1,322,611                 32.82 %
fill cells               27,989     74,191                  1.84 %
placed cells             75,594  1,211,520   100.00 %      30.06 %
total                   212,425  3,809,141                 94.52 %
======================  =======  =========  =========  ===========

The repair buffers split as below by the repair that added them.

=============  ======  ======
repair         cells   µm²
=============  ======  ======
setup           7,266  54,741
fanout          2,800  21,760
slew and load     306   3,848
hold              238   3,039
ports             462   3,413
total          11,072  86,801
=============  ======  ======

2.3 Area by unit
----------------

The placed cells of each unit are given below in µm² by group, with the
unit's register bits. The columns are the registers, clock gates, adders
and multipliers, multiplexers, other logic, repair buffers and scan
buffers. The other column holds the clock tree, spare cells and antenna
diodes, and the SRAM macros stand apart in the last column. The units are
those of the power breakdown, so a logic cell takes the unit of most of its
loads. A clock gate takes the unit of most of its registers, and the tree
buffers form the clock tree row. The units add up to the placed cells, and
the 8,622 register bits equal those of the synthesized netlist.

===========================  =====  =========  ======  =======  =======  =======  ======  =====  ======  =========  =========
unit                         bits   registers  gates   adders   muxes    logic    repair  scan   other   placed     macros
===========================  =====  =========  ======  =======  =======  =======  ======  =====  ======  =========  =========
``u_register_file``          1,670    106,146   7,033      357   12,276    7,508   9,831  1,729       0    144,880
``u_observer_engine``        3,550    225,720  13,757  114,968   71,077   42,869  30,139  3,357       0    501,887
``u_output_scheduler``         617     39,420   2,961   35,871    4,678   30,625   5,323    582       0    119,460
``u_input_fifo``               656     41,664   2,498      122       65    1,060   1,720    601       0     47,730
``u_output_fifo``              336     21,419   1,265      100    1,794    1,063   1,206    327       0     27,174
``u_update_engine``            356     22,622   1,419   30,456    9,868    9,065   3,504    316       0     77,250
``u_ff_sequencer``             788     50,072   2,807   45,013   12,236   19,427   7,577    684       0    137,816
``u_adc_capture``               83      5,278       0       44       58      185   2,141     71       0      7,777
``u_ahb_bridge``               132      8,446     462       71      374      570   2,257    107       0     12,287
``u_memory_arbiter``            18      1,152      31        0      300      296     114     14       0      1,907
``memory_pair[0].u_table``      64      4,093     247       78       83    1,129   2,135     51       0      7,816    150,102
``memory_pair[0].u_record``     32      2,056     124      225    1,167    1,511   2,772     29       0      7,884    150,102
``memory_pair[1].u_table``      64      4,082     247    1,762    1,767    2,578   2,978     51       0     13,465    150,102
``memory_pair[1].u_record``     32      2,036     123        0    1,120    1,306   2,497     36       0      7,118    150,102
``memory_pair[2].u_table``      64      4,088     246       58       11    1,136   2,248     51       0      7,838    150,102
``memory_pair[2].u_record``     32      2,038     124        0      875    1,549   2,518     14       0      7,118    150,102
``memory_pair[3].u_table``      64      4,091     247        0       11    1,079   2,584     73       0      8,085    150,102
``memory_pair[3].u_record``     32      2,067     123        0      905    1,098   2,415      7       0      6,615    150,102
OCCs and test muxes             10        490      54        0        0       85     200     25      80        934
reset synchronizers              6        297       0        0        0    3,466   2,582      0       0      6,345
top-level glue                  16      1,018       0       65        0       25      60      0       0      1,168
spare cells                      0          0       0        0        0        0       0      0  18,478     18,478
clock tree                       0          0       0        0        0        0       0      0  40,412     40,412
physical cells                   0          0       0        0        0        0       0      0      76         76
total                        8,622    548,295  33,768  229,190  118,665  127,630  86,801  8,125  59,046  1,211,520  1,200,819
===========================  =====  =========  ======  =======  =======  =======  ======  =====  ======  =========  =========

2.4 Group rules
---------------

Synthesis names its logic flat (``_012345_``), so a cell is put in a group
by its master and by the name the flow gives it, and the mapped logic by the
function of its small cones. The rules apply in this order:

#. Decoupling, fill and antenna cells, SRAM macros, registers and clock
   gates by master. Spare cells by their ``spare_c`` name.
#. Clock tree cells by their ``clkbuf_`` name, and the OCC and test clock
   multiplexers because they lie on a clock path.
#. Scan buffers by the names of the scan stitching, and tie cells by master.
#. Repair buffers by the names of the repairs (``rebuffer``, ``fanout``,
   ``load_slew``, ``max_cap``, ``hold``, ``input``, ``output`` and the reset
   port buffer). Such a name on a cell other than a buffer, inverter or delay
   cell stops the script.
#. Every cell left must carry a synthesis name or a ``remap`` name of the
   timing repair and have a Liberty function, or the script stops with the
   first such cell. For each of these cells every cut of up to three inputs
   is evaluated. A cone that computes the XOR of two or three inputs, or the
   majority of three with any inversions, puts its cells in adders and
   multipliers. A two-input AND or OR whose loads are all adder cells
   follows them as an operand term (partial products, generate terms).
#. Of the rest, 2:1 and 4:1 multiplexer cells and the AND-OR-invert cells
   ``a22oi`` and ``a221oi`` are multiplexers by master, because the mapper
   builds its one-hot selects from them. Cones computing a 2:1 select and the
   NAND and NOR trees whose inputs all come from multiplexer cells join them.
#. Every cell still open is other logic.

The cells and area that each rule placed are counted below.

======================  ====================  =======  =========
group                   rule                  cells    µm²
======================  ====================  =======  =========
registers               master                  8,622    548,295
clock gates             master                  1,095     33,768
adders and multipliers  XOR function           15,620    160,694
adders and multipliers  majority function       6,232     56,188
adders and multipliers  operand term            1,457     12,307
multiplexers            multiplexer function    2,115     15,274
multiplexers            multiplexer master      8,012     89,359
multiplexers            select tree             1,248     14,033
other logic             no function matched    13,452    118,326
other logic             tie cell                1,282      9,304
repair buffers          name and master        11,072     86,801
scan buffers            name                    1,102      8,125
clock tree              name                    3,012     40,412
clock tree              clock path                  4         80
spare cells             name                    1,255     18,478
antenna diodes          master                     14         76
SRAM macros             master                      8  1,200,819
decoupling cells        master                108,834  1,322,611
fill cells              master                 27,989     74,191
total                                         212,425  3,809,141
======================  ====================  =======  =========

The function rules are an estimate of the datapath. Comparators, Gray code
and parity logic compute XORs too and count as adders, while a half adder's
carry and the carries that the mapper merged into wider gates stay in other
logic.

3 Timing
========

3.1 Shortest periods
--------------------

For each mode and clock domain, the table below gives the worst setup or
recovery slack, the endpoints and their path groups, and the shortest period
at which every path of the domain would still meet its check with the
specification's uncertainty. A full-cycle path needs the period less its
slack. A half-cycle path would need the period less twice its slack, but no
half-cycle path was found in any domain. Port budgets are held as they stand,
so a port path also needs the period less its slack. Crossings and bounded
reset pins follow their set_max_delay bound and not the period, so they
stand apart in section 3.3.

=======  ============  ==========  ===========  =======  =========  ======  ==========  ============  =====
mode     domain        period, ns  uncertainty  WNS, ns  endpoints  groups  half-cycle  shortest, ns  MHz
=======  ============  ==========  ===========  =======  =========  ======  ==========  ============  =====
func     ``clk_core``       8.333        0.250   +0.491     21,518   3,643           0         7.842  127.5
func     ``clk_dac``        5.303        0.160   +1.082      2,312     408           0         4.221  236.9
func     ``clk_adc``       10.606        0.319   +4.681      1,607     248           0         5.925  168.8
func     ``hclk``          20.000        0.600   +6.245        257      76           0        13.755   72.7
capture  ``clk_core``       8.333        0.250   +0.491     21,519   3,644           0         7.842  127.5
capture  ``clk_dac``        5.303        0.160   +1.078      2,313     409           0         4.225  236.7
capture  ``scan_clk``      40.000        1.200  +16.583      1,816     309           0        23.417   42.7
=======  ============  ==========  ===========  =======  =========  ======  ==========  ============  =====

3.2 Worst path groups
---------------------

Paths whose startpoint and endpoint differ only in the last index of their
names form one group, which is listed by its worst path, with the number of
its endpoints as bits. Generate indices stay, so each SRAM and each lane has
its own group. Only the worst path to each endpoint is kept. Depth counts the
cells after the startpoint. Launch is the clock-to-output delay of the
launching register or macro, or the input delay of a port with the mean clock
arrival. The cell and wire shares are taken over the launch, cells and wires
on the chip. A wire's share is its own RC delay, and the delay that its load
adds to the driver counts as cell delay. The last column is the shortest
period of the path.

The ten worst groups of ``clk_core`` in func mode are listed below.

==  ============================================  ==================================================  ====  ======  =====  ======  =====  =====  =====  ====  ==========
    start                                         end                                                 bits  slack   depth  launch  cells  wires  cell   wire  period, ns
==  ============================================  ==================================================  ====  ======  =====  ======  =====  =====  =====  ====  ==========
1   ``memory_pair[1].u_record.u_sram/A_DOUT[*]``  ``memory_pair[1].u_record.g_half.capture_half[*]``    32  +0.491      5   6.796  0.628  0.012  100 %   0 %       7.842
2   ``memory_pair[1].u_table.u_sram/A_DOUT[*]``   ``memory_pair[1].u_table.g_full.capture_word[*]``     64  +0.521      1   6.798  0.489  0.028  100 %   0 %       7.812
3   ``memory_pair[2].u_record.u_sram/A_DOUT[*]``  ``memory_pair[2].u_record.g_half.capture_half[*]``    32  +0.544      3   6.794  0.709  0.007  100 %   0 %       7.789
4   ``memory_pair[3].u_record.u_sram/A_DOUT[*]``  ``memory_pair[3].u_record.g_half.capture_half[*]``    32  +0.586      3   6.793  0.600  0.009  100 %   0 %       7.747
5   ``memory_pair[2].u_table.u_sram/A_DOUT[*]``   ``memory_pair[2].u_table.g_full.capture_word[*]``     64  +0.597      1   6.796  0.387  0.014  100 %   0 %       7.736
6   ``memory_pair[0].u_record.u_sram/A_DOUT[*]``  ``memory_pair[0].u_record.g_half.capture_half[*]``    32  +0.603      3   6.797  0.566  0.010  100 %   0 %       7.730
7   ``memory_pair[3].u_table.u_sram/A_DOUT[*]``   ``memory_pair[3].u_table.g_full.capture_word[*]``     64  +0.723      1   6.794  0.373  0.008  100 %   0 %       7.610
8   ``memory_pair[0].u_table.u_sram/A_DOUT[*]``   ``memory_pair[0].u_table.g_full.capture_word[*]``     64  +0.739      1   6.796  0.360  0.009  100 %   0 %       7.594
9   ``u_observer_engine.stage4_cavity[*]``        ``u_observer_engine.stage5_error_i[*]``               17  +1.078     24   0.445  5.983  0.127   98 %   2 %       7.255
10  ``u_memory_arbiter.record_data_cavity[*]``    ``u_update_engine.operand_ab[*]``                     17  +1.125     24   0.452  6.012  0.110   98 %   2 %       7.208
==  ============================================  ==================================================  ====  ======  =====  ======  =====  =====  =====  ====  ==========

The ten worst groups of ``clk_dac`` in func mode are listed below.

==  =================================================  ======================================================  ====  ======  =====  ======  =====  =====  ====  ====  ==========
    start                                              end                                                     bits  slack   depth  launch  cells  wires  cell  wire  period, ns
==  =================================================  ======================================================  ====  ======  =====  ======  =====  =====  ====  ====  ==========
1   ``u_output_fifo.rd_binary[*]``                     ``u_output_scheduler.lane[6].u_lane_i.integrator1[*]``    17  +1.082     24   0.447  3.171  0.049  99 %   1 %       4.221
2   ``u_output_fifo.rd_binary[*]``                     ``u_output_scheduler.lane[3].u_lane_i.integrator1[*]``    17  +1.090     22   0.447  3.219  0.033  99 %   1 %       4.213
3   ``u_output_fifo.rd_binary[*]``                     ``u_output_scheduler.lane[4].u_lane_q.integrator1[*]``    17  +1.095     26   0.372  3.269  0.039  99 %   1 %       4.208
4   ``u_output_fifo.rd_binary[*]``                     ``u_output_scheduler.lane[1].u_lane_q.integrator1[*]``    17  +1.104     22   0.447  3.158  0.032  99 %   1 %       4.199
5   ``u_output_fifo.rd_binary[*]``                     ``u_output_scheduler.lane[7].u_lane_i.integrator1[*]``    17  +1.105     22   0.447  3.152  0.043  99 %   1 %       4.198
6   ``u_output_fifo.u_clear.u_a_request_at_b.stage2``  ``u_output_scheduler.lane[5].u_lane_q.integrator1[*]``    15  +1.118     23   0.437  3.157  0.035  99 %   1 %       4.185
7   ``u_output_fifo.rd_binary[*]``                     ``u_output_scheduler.lane[2].u_lane_q.integrator1[*]``    17  +1.132     23   0.447  3.141  0.027  99 %   1 %       4.171
8   ``u_output_fifo.rd_binary[*]``                     ``u_output_scheduler.lane[4].u_lane_i.integrator1[*]``    17  +1.141     22   0.447  3.158  0.039  99 %   1 %       4.162
9   ``u_output_fifo.rd_binary[*]``                     ``u_output_scheduler.lane[5].u_lane_q.integrator1[*]``     2  +1.157     23   0.372  3.203  0.034  99 %   1 %       4.146
10  ``u_output_fifo.rd_binary[*]``                     ``u_output_scheduler.lane[0].u_lane_q.integrator1[*]``    17  +1.158     20   0.447  3.156  0.030  99 %   1 %       4.145
==  =================================================  ======================================================  ====  ======  =====  ======  =====  =====  ====  ====  ==========

The ten worst groups of ``clk_adc`` in func mode are listed below.

==  ===========================  ============================  ====  ======  =====  ======  =====  =====  ====  ====  ==========
    start                        end                           bits  slack   depth  launch  cells  wires  cell  wire  period, ns
==  ===========================  ============================  ====  ======  =====  ======  =====  =====  ====  ====  ==========
1   ``adc_data[*]``              ``u_adc_capture.data_in[*]``    72  +4.681      2   5.308  0.862  0.009  99 %   1 %       5.925
2   ``adc_frame``                ``u_adc_capture.frame_in``       1  +4.698      2   5.297  0.844  0.009  99 %   1 %       5.908
3   ``adc_valid``                ``u_adc_capture.valid_in``       1  +4.698      2   5.299  0.852  0.010  99 %   1 %       5.908
4   ``u_adc_capture.cavity[*]``  ``clockgate$_1055/GATE``         1  +6.828      7   0.377  2.394  0.019  99 %   1 %       3.778
5   ``u_adc_capture.cavity[*]``  ``clockgate$_1056/GATE``         1  +6.836      7   0.377  2.394  0.018  99 %   1 %       3.770
6   ``u_adc_capture.cavity[*]``  ``clockgate$_1053/GATE``         1  +6.843      7   0.377  2.394  0.019  99 %   1 %       3.763
7   ``u_adc_capture.cavity[*]``  ``clockgate$_1058/GATE``         1  +6.848      7   0.377  2.394  0.018  99 %   1 %       3.758
8   ``u_adc_capture.cavity[*]``  ``clockgate$_1057/GATE``         1  +6.849      7   0.377  2.394  0.017  99 %   1 %       3.757
9   ``u_adc_capture.cavity[*]``  ``clockgate$_1065/GATE``         1  +6.881      7   0.377  2.370  0.018  99 %   1 %       3.725
10  ``u_adc_capture.cavity[*]``  ``clockgate$_1066/GATE``         1  +6.887      7   0.377  2.370  0.017  99 %   1 %       3.719
==  ===========================  ============================  ====  ======  =====  ======  =====  =====  ====  ====  ==========

The ten worst groups of ``hclk`` in func mode are listed below.

==  ================  ==================================================  ====  ======  =====  ======  =====  =====  =====  ====  ==========
    start             end                                                 bits  slack   depth  launch  cells  wires  cell   wire  period, ns
==  ================  ==================================================  ====  ======  =====  ======  =====  =====  =====  ====  ==========
1   ``ahb_sel``       ``u_ahb_bridge.address[*]``                           16  +6.245     10  11.807  1.701  0.007  100 %   0 %      13.755
2   ``ahb_ready``     ``u_ahb_bridge.size[*]``                               1  +6.501      8  11.809  1.473  0.004  100 %   0 %      13.499
3   ``ahb_sel``       ``u_ahb_bridge.write``                                 1  +6.525      9  11.807  1.449  0.005  100 %   0 %      13.475
4   ``ahb_sel``       ``u_ahb_bridge.size[*]``                               2  +6.529      9  11.807  1.447  0.005  100 %   0 %      13.471
5   ``ahb_sel``       ``u_ahb_bridge.readyout``                              1  +6.945      7  11.807  1.031  0.004  100 %   0 %      13.055
6   ``ahb_sel``       ``u_ahb_bridge.state[*]``                              1  +6.980      6  11.807  0.968  0.004  100 %   0 %      13.020
7   ``ahb_wdata[*]``  ``u_ahb_bridge.write_data[*]``                        32  +7.091      3  11.803  0.871  0.001  100 %   0 %      12.909
8   ``hresetn``       ``u_ahb_bridge.read_data[*]/RESET_B`` (recovery)      32  +7.479      2  11.810  0.475  0.014   97 %   3 %      12.521
9   ``hresetn``       ``u_ahb_bridge.core_error/RESET_B`` (recovery)         1  +7.537      3  11.810  0.512  0.012   98 %   2 %      12.463
10  ``hresetn``       ``u_ahb_bridge.request_toggle/RESET_B`` (recovery)     1  +7.543      3  11.810  0.514  0.010   98 %   2 %      12.457
==  ================  ==================================================  ====  ======  =====  ======  =====  =====  =====  ====  ==========

In capture mode ``clk_core`` and ``clk_dac`` have the same ten groups as in
func mode, with slacks within 0.005 ns (``R15/paths.csv``). The ten worst
groups of ``scan_clk`` in capture mode are listed below.

==  ================  ==============================  ====  =======  =====  ======  =====  =====  =====  ====  ==========
    start             end                             bits  slack    depth  launch  cells  wires  cell   wire  period, ns
==  ================  ==============================  ====  =======  =====  ======  =====  =====  =====  ====  ==========
1   ``ahb_sel``       ``u_ahb_bridge.address[*]``       16  +16.583     10  21.916  1.701  0.007  100 %   0 %      23.417
2   ``ahb_ready``     ``u_ahb_bridge.size[*]``           1  +16.838      8  21.919  1.473  0.004  100 %   0 %      23.162
3   ``ahb_sel``       ``u_ahb_bridge.write``             1  +16.862      9  21.916  1.449  0.005  100 %   0 %      23.138
4   ``ahb_sel``       ``u_ahb_bridge.size[*]``           2  +16.866      9  21.916  1.447  0.005  100 %   0 %      23.134
5   ``ahb_sel``       ``u_ahb_bridge.readyout``          1  +17.282      7  21.916  1.031  0.004  100 %   0 %      22.718
6   ``adc_data[*]``   ``u_adc_capture.data_in[*]``      72  +17.308      2  21.979  0.862  0.009   99 %   1 %      22.692
7   ``ahb_sel``       ``u_ahb_bridge.state[*]``          1  +17.317      6  21.916  0.968  0.004  100 %   0 %      22.683
8   ``adc_frame``     ``u_adc_capture.frame_in``         1  +17.325      2  21.968  0.844  0.009   99 %   1 %      22.675
9   ``adc_valid``     ``u_adc_capture.valid_in``         1  +17.325      2  21.970  0.852  0.010   99 %   1 %      22.675
10  ``ahb_wdata[*]``  ``u_ahb_bridge.write_data[*]``    32  +17.428      3  21.913  0.871  0.001  100 %   0 %      22.572
==  ================  ==============================  ====  =======  =====  ======  =====  =====  =====  ====  ==========

3.3 Bounded paths
-----------------

The ten worst groups under set_max_delay in func mode are listed below. The
last column is the bound that the path would just meet, including the output
delay of a port. Capture mode has the same worst group and slack, and its
list is in ``R15/paths.csv``.

==  ==================================  ======================================================  ====  ======  =====  ======  =====  =====  ====  ====  =========
    start                               end                                                     bits  slack   depth  launch  cells  wires  cell  wire  bound, ns
==  ==================================  ======================================================  ====  ======  =====  ======  =====  =====  ====  ====  =========
1   ``rst_dac_n``                       ``dac_data[*]``                                          288  +1.356     10   0.012  1.476  0.058  96 %   4 %      3.947
2   ``u_output_fifo.entry[1].word[*]``  ``u_output_scheduler.lane[4].u_lane_q.integrator1[*]``    17  +1.466     24   0.401  3.058  0.035  99 %   1 %      3.837
3   ``u_output_fifo.entry[2].word[*]``  ``u_output_scheduler.lane[5].u_lane_q.integrator1[*]``    15  +1.474     26   0.434  3.017  0.035  99 %   1 %      3.829
4   ``u_output_fifo.entry[6].word[*]``  ``u_output_scheduler.lane[0].u_lane_q.integrator1[*]``    15  +1.480     24   0.368  3.098  0.032  99 %   1 %      3.823
5   ``u_output_fifo.entry[0].word[*]``  ``u_output_scheduler.lane[7].u_lane_i.integrator1[*]``    17  +1.482     21   0.407  3.030  0.037  99 %   1 %      3.821
6   ``u_output_fifo.entry[2].word[*]``  ``u_output_scheduler.lane[5].u_lane_i.integrator1[*]``    14  +1.508     23   0.434  2.973  0.039  99 %   1 %      3.795
7   ``u_output_fifo.entry[1].word[*]``  ``u_output_scheduler.lane[4].u_lane_i.integrator1[*]``    17  +1.527     25   0.401  2.985  0.039  99 %   1 %      3.776
8   ``u_output_fifo.entry[1].word[*]``  ``u_output_scheduler.lane[1].u_lane_q.integrator1[*]``    17  +1.536     19   0.401  2.981  0.022  99 %   1 %      3.767
9   ``u_output_fifo.entry[0].word[*]``  ``u_output_scheduler.lane[7].u_lane_q.integrator1[*]``    14  +1.538     20   0.407  2.975  0.035  99 %   1 %      3.765
10  ``u_output_fifo.entry[1].word[*]``  ``u_output_scheduler.lane[5].u_lane_q.integrator1[*]``     2  +1.540     21   0.401  2.992  0.030  99 %   1 %      3.763
==  ==================================  ======================================================  ====  ======  =====  ======  =====  =====  ====  ====  =========

4 Findings
==========

The placed cells use 30% of the core and the SRAMs another 30%, so the core
is 60% full with cells that switch. The decoupling cells fill most of the
rest (1,322,611 µm²). Registers take 45% of the placed area. They are scan
flops (``sdfrbpq_1``, 63.5 µm² against 49.0 µm² for ``dfrbpq_1``), so the
scan swap alone adds about 125,000 µm² to the 423,294 µm² of synthesized
registers. The observer engine holds 41% of the placed area, with 3,550
register bits and half of the adders and multipliers. Repair adds 86,801 µm²
of buffers, two thirds of them for setup. An area saving must therefore come
from fewer or non-scan register bits in the observer, or from the observer's
arithmetic, and not from repair.

The eight worst ``clk_core`` groups are the SRAM reads into the capture
registers. The macro's clock-to-output delay at the slow corner is 6.80 ns of
the 7.84 ns shortest period, and the logic after it is one to five cells.
Logic only takes over from rank 9, with 24 cells and 6.0 ns in the observer's
error stage and in the update engine's operand. A shorter ``clk_core`` period
needs a later capture of the SRAM data, and then about 7.3 ns for the logic.
``clk_dac`` is held by the output FIFO's read pointer into the lane
integrators (20 to 26 cells, 3.2 ns), and could run at 4.22 ns.
``clk_adc`` and ``hclk`` are held by their input budgets, and ``scan_clk``
has 16.6 ns of slack. Wires are at most 4% of any worst path, so placement
changes would gain little, and depth and cell sizing set the logic paths.

5 Not checked or open
=====================

Only the slow corner was timed, and hold was not broken down. Shift mode was
not broken down (its WNS is +2.476 ns). The SRAM delays come from the kit's
slow Liberty of the macro, not from a characterization of this instance. The
sign-off extracts and times on its own, so its figures differ from those of
this record (+0.449 ns for func and capture in the R15 run record). Paths are
taken one per endpoint, so a group that is never the worst to any endpoint is
missed. The grouping of logic by function was checked only for its totals
and against the masters that it gives each group.
