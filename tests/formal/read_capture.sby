# -----------------------------------------------------------------------------
# read_capture.sby
# Proof that the SRAM read capture keeps the function of release 2.1
# -----------------------------------------------------------------------------

# The miter of read_capture.ys (the RTL of release 2.1 against the current
# RTL, both from the core reset), proven for every reachable state by
# property-directed reachability in the task prove. The task bmc searches 16
# cycles for a difference, which the failing variant of make
# read-capture-proof-fails must show. make writes the RTL of both sides into
# build/formal first.
[tasks]
prove
bmc

[options]
prove: mode prove
bmc: mode bmc
bmc: depth 16
timeout 1800

[engines]
prove: abc pdr
bmc: smtbmc yices

[script]
read_rtlil miter.il
prep -top miter

[files]
../../build/formal/miter.il
