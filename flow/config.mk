# -----------------------------------------------------------------------------
# config.mk
# Layout settings of the field regulator
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Design and kit
# -----------------------------------------------------------------------------

export DESIGN_NAME         = field_regulator
export PLATFORM            = ihp-sg13g2
export NUM_CORES           = 8

export SYNTH_NETLIST_FILES ?= $(abspath $(DESIGN_DIR)/../build/synth/field_regulator.v)
export SDC_FILE            ?= $(abspath $(DESIGN_DIR)/../build/synth/field_regulator.sdc)

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS      = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# Setup at the slow corner, hold at the fast corner
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline is sized by query before the flow makes it, so no utilization
# is given here. The same script places the SRAMs and later blocks their
# channels.
export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 15 15
export IO_CONSTRAINTS      = $(DESIGN_DIR)/pins.tcl
export MAKE_TRACKS         = $(DESIGN_DIR)/tracks.tcl

# Scan flops go in before the grid, since scan replacement fails once it exists
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/post_floorplan.tcl

# The grid script also checks the built grid
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL        = $(DESIGN_DIR)/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The read capture registers are put beside their SRAM pins after global
# placement (sram_capture.tcl), and their read nets held from repair
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/global_place.tcl

# Spare cells go in after the chains are stitched and the netlist repaired,
# so that neither takes them, and before legalization places them
export POST_RESIZE_TCL        = $(DESIGN_DIR)/spares.tcl
export PRE_DETAIL_PLACE_TCL   = $(DESIGN_DIR)/channels.tcl
export POST_DETAIL_PLACE_TCL  = $(DESIGN_DIR)/place_checks.tcl

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The library allows a fanout of 8, clock nets included
export CTS_CLUSTER_SIZE    = 8
export CTS_BUF_DISTANCE    = 100

# Each clock root goes to the centroid of its sinks, and clock nets to Metal4
# and Metal5, before the tree is built
export PRE_CTS_TCL         = $(DESIGN_DIR)/clock_roots.tcl

# Port delays follow the built tree, so repair waits for the constraints to
# be read again in the hook, which gets their path under its own name
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(DESIGN_DIR)/cts_repair.tcl

# The SRAM read capture groups take a clock lateness chosen in the same hook
# (capture_lateness.tcl): read paths are brought to 0.5 ns of setup slack
# under the estimate, since they lost up to 0.26 ns from this step to the
# extracted routed timing in R18d, and no group is clocked more than 0.3 ns
# later. The latest register of a group may be clocked at most 0.5 ns after
# the earliest SRAM clock pin, which keeps the domain's skew under its 0.6 ns
# limit: without that bound R18e reached 0.790 ns. The cells are tried in
# this order.
# The paths that a table group launches cross the SRAM rows into the update
# engine and the SRAM data pins, where the estimate detours round closed
# layers: the worst read -0.503 ns at this step and +0.787 ns once routed and
# extracted (R18a), so their margin here is -0.7 ns, which still keeps
# 0.49 ns after the largest lateness.
export CAPTURE_READ_TARGET    = 0.50
export CAPTURE_LAUNCH_MARGIN  = -0.70
export CAPTURE_LATENESS_MAX   = 0.30
export CAPTURE_SKEW_MAX       = 0.50
export CAPTURE_LATENESS_CELLS = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export LAYOUT_SDC_FILE     = $(SDC_FILE)

# SRAM inputs hold for up to 1.05 ns, and their extracted wires come out
# shorter than the estimate, so hold is repaired with a margin
export HOLD_SLACK_MARGIN   = 0.1

# Estimates take the sign-off's corners (layer_rc.tcl), so repairs aim at
# the sign-off's slack. Setup is repaired to 0.5 ns, so that extraction after
# routing, fill and the change from estimates to routed wires stay within
# it: on R18g the update engine's operand paths from the record data select,
# which cross the die on long wires, read 0.31 ns worse at sign-off than in
# the flow's routed extraction (+0.229 against -0.077 ns).
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/layer_rc.tcl
export SETUP_SLACK_MARGIN    = 0.5

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# TopMetal1 carries the grid only, TopMetal2 belongs to the chip
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# Layer adjustments are set at global routing only, since the placer reads
# those of the floorplan
export PRE_GLOBAL_ROUTE_TCL         = $(DESIGN_DIR)/global_route.tcl

# Decoupling cells go into the row gaps ahead of detailed routing
export PRE_DETAIL_ROUTE_TCL         = $(DESIGN_DIR)/decaps.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# The hook before detailed routing has closed every row gap already, with
# decoupling and filler cells, because decoupling cells placed after routing
# would break Metal1 spacing. This step checks the rows and finds no gap.
export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL            = 1

# Metal fill covers Metal1 to Metal5. TopMetal1 reaches its density with the
# grid's straps, and TopMetal2 over the block belongs to the chip top. The
# make files write the block's fill rules, and override keeps the platform's
# rules from replacing them.
override export FILL_CONFIG = $(abspath $(DESIGN_DIR)/../build/flow/fill_layers.json)

# The SRAM read nets carry the smallest setup margin, so the hook after the
# fill step takes the fill out of a band around them and writes the
# database again.
export POST_DENSITY_FILL_TCL = $(DESIGN_DIR)/fill_clearance.tcl
