.. ----------------------------------------------------------------------------
.. R05.rst
.. First sign-off run and the scan enable fix
.. ----------------------------------------------------------------------------

==============================================
R05: first sign-off run and scan enable fix
==============================================

1 What ran
==========

The sign-off command ran whole on the routed database and GDS of R04b, in
the three modes at the slow, typical and fast corners. It ran beside other
work, so its times are long. Its checks as they ended are listed below. When
this record was written the DRC check was still running: its front-end,
back-end and well rules had ended with no marker, as had three of the six
parts of the extra rules, and the other three parts had not finished.

===========  ======  ========================================================
Check        Result  Note
===========  ======  ========================================================
lock         pass
design       pass
size         pass
structure    fail    ``scan_in[31]`` unread and ``scan_out[31]`` constant
equiv        pass    with ``scan_en`` at 0
placement    pass
crossings    fail    the ``scan_en`` entry matched no crossing
antenna      pass
bench        pass    15 of 15
parasitics   pass
electrical   pass    28 of 28
slack        pass    57 of 57: setup, hold, recovery, removal in every mode
                     and corner
corners      pass
grid         pass
macros       pass
lvs          pass    the SRAMs as black boxes
power        pass
exceptions   pass
clocks       pass    30 of 30
sdc          pass
constrained  pass
routing      pass    no router marker, no open or short
ir           pass    0.10% on VDD and VSS, fed over every TopMetal1 pin shape
coverage     pass
mutants      pass
gatesim      fail    final netlist, run ``scan``
rtl          pass    1,348 of 28,363 points rest on 20,000 random cycles
===========  ======  ========================================================

The static drop is small because the grid is fed at all 255 pin shapes of
each rail, as the block's pins are; the drop through the chip top's grid and
pads is the top's share and is not part of this figure.

2 Diagnosis and fixes
=====================

The gate simulation failed on the final netlist only::

    fail final/test=scan: fails from seed1, seed2, seed3, ones: ... scan: pulse
    with scan_en high in function mode: DAC lane 0 not locked to the model stream

The interface says that ``scan_en`` is ignored while ``test_mode`` is 0, but
the scan enable tree drove every scan flop's enable straight from the pin, so
a pulse on ``scan_en`` in function mode shifted the chains. The tree's root
is now an AND of ``scan_en`` and ``test_mode``, and the floorplan check holds
all 8,579 scan flops and the 12 clock gates to it. The 31 chains leave the
32nd scan port pair unused, which is now listed with its reason, and the
``scan_en`` crossing into the two OCC synchronizers is listed again.

The flow was run again from synthesis to GDS with the fix (about six
minutes), equivalence of the placed netlist was proved again, and the checks
that had failed were repeated on it:

===========  ======  ========================================================
Check        Result  Note
===========  ======  ========================================================
structure    pass    7 of 7
crossings    pass    14 of 14, with the ``scan_en`` entry again
slack        pass    57 of 57
gatesim      fail    final netlist, run ``scan``, capture in ``clk_dac``
===========  ======  ========================================================

The function-mode part of run ``scan`` now passes on the netlist. Its
capture check still fails there::

    scan: capture in the clk_dac domain: output changed 1 times (DAC cycles 3
    to 3), expected two in a row

In the netlist the two shift clocks before the capture move real chain data
into the CIC lanes, and with that state the second capture pulse left
``dac_data`` unchanged. The check counts on the RTL, in which a shift moves
no state, so it is the bench's expectation and not the design that needs
changing. It is kept as a listed miss until the check allows for the
shifted state.
