.. ----------------------------------------------------------------------------
.. README.rst
.. Table of layout and sign-off runs
.. ----------------------------------------------------------------------------

==============
Run table
==============

Every run that decided something has a record beside this table. Timing is
the slow corner with 5% OCV and the specification's uncertainty, worst over
the func and capture modes; up to R03 it is the placed design with ideal
clocks, from R04b the routed design with extracted parasitics. Hold is the
worst over modes and both corners, and is not judged before the clock tree.
Overflow is the global placement's final density overflow up to R03, and the
global router's count of edges over their adjusted capacity from R04b. DRC
is the detailed router's marker count.

=====  ==========  =========================  ============  ============  ==========  ========  ====  ===============  =========================
Run    Date        Stage reached              WNS core, ns  WNS dac, ns   TNS, ns     Overflow  DRC   Cell area, um2   Decided
=====  ==========  =========================  ============  ============  ==========  ========  ====  ===============  =========================
R01    2026-12-21  detailed placement         -0.90         +0.39         -1.12       0.099     --    1,139,577        history, lanes and bridge
                   (chains over budget)                                                                                 trimmed for the scan budget
R02    2026-12-21  detailed placement         +0.139        +0.347        0.000       0.099     --    995,514          synthesis margin needed
R03    2026-12-21  detailed placement         -0.073        +0.530        -0.199      0.0995    --    1,037,482        placement of record
R04a   2026-12-21  clock tree                 --            --            --          --        --    1,037,482        stock tree misses 2.7 ns
R04b   2026-12-21  GDS                        +0.358        +0.879        0.000       5 edges   0     1,037,482        trees on Metal4 and Metal5;
                   (hold +0.061)                                                                                        routed of record
R05    2026-12-21  sign-off of R04b, GDS      +0.226        +0.812        0.000       2 edges   0     1,037,482        scan enable gated by
                   again with the fix                                                                                   test_mode
                   (hold +0.026)
R06    2026-12-21  GDS and sign-off           +0.494        +0.826        0.000       8 edges   0     975,093          clock gating without the
                   (hold +0.064)                                                                                        reset bypass; port buffers
                                                                                                                        kept out of repair
R07    2026-12-21  GDS and whole sign-off     +0.330        +0.875        0.000       6 edges   0     975,093          fill ends on TopMetal1;
                   (hold +0.080)                                                                                        scan budgets of the ADC
                                                                                                                        and host pins in the
                                                                                                                        layout
R08    2026-12-22  GDS and whole sign-off     +0.447        +0.737        0.000       7 edges   0     975,265          layout of record; frame
                   from a clean clone                                                                                   gaps and DAC reset gate
                   (hold +0.092)                                                                                        in the RTL; die frozen
R09    2026-12-22  GDS and partial sign-off   +0.434        +0.835        0.000       1 track   0     975,265          density fill, decoupling
                   (hold +0.070)                                                                                        cells, spare cells, wider
                                                                                                                        TopMetal1 straps
R10    2026-12-22  GDS and whole sign-off     +0.411        +0.852        0.000       1 track   0     975,265          repair at the sign-off's
                   from a clean clone                                                                                   RC corners, setup margin
                   (hold +0.074)                                                                                        0.3 ns; layout of record,
                                                                                                                        release 1.1
R11    2026-12-22  metal-only ECO on R10,     +0.411        +0.852        0.000       --        0     975,265          release 1.2 on 12 spare
                   GDS and whole sign-off                                                                               cells of R10, metal only
                   from a clean clone
                   (hold +0.074)
R12    2026-12-23  GDS and whole sign-off     +0.407        +1.085        0.000       3 tracks  0     971,056          RTL of release 1.2 with
                   (hold +0.084); sign-off                                                                              the flow of release 1.1;
                   fails parasitics on one                                                                              baseline of release 2.0
                   spare tie net
R13    2026-12-23  power breakdown of R12     --            --            --          --        --    --               register file, observer
                   and own estimate                                                                                     and CIC lanes clocked in
                                                                                                                        every cycle
R14    2026-12-23  three trial layouts,       +0.491        +1.082        0.000       --        0     948,075          power changes taken;
                   partial sign-off                                                                                     reset input port buffer
                   (hold +0.090)                                                                                        fixed
R15    2026-12-23  GDS and whole sign-off     +0.491        +1.082        0.000       4 tracks  0     948,075          layout of record,
                   from a clean clone                                                                                   release 2.0, 35.99 mW
                   (hold +0.090)
R16    2026-12-23  GDS and whole sign-off     +0.491        +1.082        0.000       4 tracks  0     948,075          R15 rebuilt unchanged with
                   from a clean clone                                                                                   the tests of release 2.1;
                   (hold +0.090)                                                                                        record of release 2.1
R17a   2026-12-23  global route, 135 MHz      -0.217        +0.589        -27.137     34 edges  --    967,947          repair buffers on the
                   (RTL of release 3.0,                                                                                 SRAM read nets bind:
                   no capture placement)                                                                                capture beside the pins
R17    2026-12-23  GDS and whole sign-off     +0.253        +0.704        0.000       17 edges  0     967,947          layout of record,
                   of both grades from a      (135 MHz)     (135 MHz)                                                   release 3.0
                   clean clone
R18a   2026-12-24  GDS, 135 MHz               -0.011        +0.626        -0.011      --        --    980,383          release 3.1 RTL: table
                   (fixes of release 3.0,                                                                               capture groups get no
                   R17's settings)                                                                                      lateness
R18b   2026-12-24  GDS, 135 MHz               -0.043        +0.624        -0.196      --        --    980,383          a repair before the
                                                                                                                        lateness gains nothing
R18c   2026-12-24  GDS, 135 MHz               -0.002        +0.565        -0.002      --        --    980,383          launch margin -0.6 ns
R18d   2026-12-24  GDS, 135 MHz               +0.102        +0.634        0.000       --        --    980,383          launch margin -0.7 ns
R18e   2026-12-24  GDS, 135 MHz               +0.178        +0.622        0.000       --        --    980,383          read target 0.5 ns:
                                                                                                                        skew 0.790 ns, over
R18f   2026-12-24  GDS, 135 MHz               +0.110        +0.631        0.000       --        --    980,383          lateness bounded by skew;
                                                                                                                        sign-off -0.182 ns
R18g   2026-12-24  GDS, 135 MHz               +0.122        +0.664        0.000       --        --    980,383          slew held to 1.0 ns at
                                                                                                                        global route; sign-off
                                                                                                                        -0.077 ns
R18    2026-12-24  GDS and sign-off of both   +0.396        +0.431        0.000       6 edges   0     980,383          setup margin 0.5 ns;
                   grades (R18h)              (135 MHz)     (135 MHz)                                                   layout of record,
                                                                                                                        release 3.1 (not signed
                                                                                                                        off)
R19a   2026-12-25  GDS, 135 MHz               +0.145        +0.677        0.000       --        --    981,824          refused FIFO marker drops
                   (refused marker drops                                                                                its frame; capture
                   its frame, R18's                                                                                     registers moved 300 um by
                   settings)                                                                                            a legalization, two read
                                                                                                                        nets over 64 fF
R19b   2026-12-25  clock tree (stopped)       --            --            --          --        --    981,824          port buffer at its loads
                                                                                                                        changes nothing
R19    2026-12-25  GDS and sign-off of both   +0.314        +0.472        0.000       --        0     981,824          added cells legalized
                   grades (R19c)              (135 MHz)     (135 MHz)                                                   alone; layout of record,
                                                                                                                        release 3.1
=====  ==========  =========================  ============  ============  ==========  ========  ====  ===============  =========================

The sign-off command's figures of the last whole run are kept in
``signoff.csv``, written by ``signoff run --record``, which the command's
record check compares with every later run.
