.. ----------------------------------------------------------------------------
.. README.rst
.. Table of layout and sign-off runs
.. ----------------------------------------------------------------------------

==============
Run table
==============

Every run that decided something has a record beside this table. Timing is
the slow corner with 5% OCV and the specification's uncertainty, from the
placed design with ideal clocks unless the stage says otherwise. Overflow is
the global placement's final density overflow, since no run has reached
global routing yet. Hold is not judged before the clock tree, and DRC is not
run before routing.

=====  ==========  =========================  ============  ============  ==========  ========  ====  ===============  =========================
Run    Date        Stage reached              WNS core, ns  WNS dac, ns   TNS, ns     Overflow  DRC   Cell area, um2   Decided
=====  ==========  =========================  ============  ============  ==========  ========  ====  ===============  =========================
R01    2026-12-21  detailed placement         -0.90         +0.39         -1.12       0.099     --    1,139,577        history, lanes and bridge
                   (chains over budget)                                                                                 trimmed for the scan budget
R02    2026-12-21  detailed placement         +0.139        +0.347        0.000       0.099     --    995,514          synthesis margin needed
R03    2026-12-21  detailed placement         -0.073        +0.530        -0.199      0.0995    --    1,037,482        placement of record
=====  ==========  =========================  ============  ============  ==========  ========  ====  ===============  =========================
