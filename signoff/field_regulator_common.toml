# -----------------------------------------------------------------------------
# field_regulator_common.toml
# Decks, scan and crossings of every release and grade
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Timing modes
# -----------------------------------------------------------------------------

# The modes func, shift and capture, with their constraint files, stand in
# each grade's configuration, which gives them the grade by SPEED_GRADE.

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The kit's density rules stay off only because TopMetal2, which belongs to
# the chip top, is empty over the block. The drc check alone with density on
# and the extra rules off, on the filled layouts of R09 and R10, failed one
# rule, TM2.c (TopMetal2 0.00% against 25%), and passed every other rule,
# with no other marker. Global density, R08, R09 and R10, against the kit's
# minimum:
#   Activ      32.48%  36.94%  37.01%   35%
#   GatPoly    22.60%  23.83%  23.72%   15%
#   Metal1     29.47%  41.74%  41.73%   35%
#   Metal2     24.88%  36.28%  36.23%   35%
#   Metal3     27.95%  35.95%  35.81%   35%
#   Metal4     33.50%  38.68%  38.56%   35%
#   Metal5     32.43%  42.55%  42.63%   35%
#   TopMetal1  14.59%  28.88%  28.88%   25%
#   TopMetal2   0.00%   0.00%   0.00%   25%
# R08 also had Metal2 and Metal3 under 25% in some 800 um windows, and R09
# and R10 have no window marker.
[decks]
density = false

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow; the RTL leaves scan_in unread and ties scan_out low"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_fifo.wr_gray", "u_input_fifo.rd_gray", "u_output_fifo.wr_gray", "u_output_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_input_fifo.u_clear.a_request", "u_input_fifo.u_clear.a_acknowledge",
    "u_input_fifo.u_clear.b_request", "u_input_fifo.u_clear.b_acknowledge",
    "u_output_fifo.u_clear.a_request", "u_output_fifo.u_clear.a_acknowledge",
    "u_output_fifo.u_clear.b_request", "u_output_fifo.u_clear.b_acknowledge",
    "u_ahb_bridge.u_clear.a_request", "u_ahb_bridge.u_clear.a_acknowledge",
    "u_ahb_bridge.u_clear.b_request", "u_ahb_bridge.u_clear.b_acknowledge",
]
reason = "four-phase reset handshake levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["frame_error_toggle", "output_missing_toggle", "u_ahb_bridge.request_toggle", "u_ahb_bridge.acknowledge_toggle"]
reason = "event toggles, edge-detected after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["scan_en"]
reason = "test input, synchronized into each functional clock by its OCC to start the capture pulses"

[[crossing]]
scheme = "qualified"
from   = ["u_input_fifo.entry*", "u_output_fifo.entry*"]
reason = "FIFO storage written on the write clock and read only at entries that the synchronized Gray write pointer shows full"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.address", "u_ahb_bridge.write", "u_ahb_bridge.write_data"]
reason = "request held stable while the request toggle is open, taken into clk_core after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.host_rdata", "u_ahb_bridge.error_hold"]
reason = "answer held until the next request, taken into hclk after the synchronized acknowledge toggle"

[[crossing]]
scheme = "static"
from   = ["test_domain"]
reason = "held for a whole test pattern, selects the OCC that issues the capture pulses"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_dac_n", "rst_adc_n"]
reason = "asserted asynchronously, released through the domain's two-flop reset synchronizer, which is not scanned"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
modes  = ["shift", "capture"]
reason = "clears the host registers, which run on scan_clk in test mode, and the tester holds it inactive through shift and capture"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "a transfer is NONSEQ or SEQ, which bit 1 alone tells apart from IDLE and BUSY"
