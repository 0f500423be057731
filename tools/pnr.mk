# -----------------------------------------------------------------------------
# pnr.mk
# Place-and-route tool invocations and layout targets
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Tools and folders
# -----------------------------------------------------------------------------

PNR_EXE        ?= $(shell command -v laypnr)
VIEW_EXE       ?= $(shell command -v openroad)
FLOW_HOME      ?= /opt/orfs/flow

FLOW_CONFIG    := $(abspath flow/config.mk)
FLOW_WORK      := $(abspath $(BUILD)/flow)
FLOW_RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
FLOW_LOGS      := $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
FLOW_REPORTS   := $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
FLOW_DIGESTS   := $(FLOW_WORK)/digests

FLOW_NETLIST   ?= $(BUILD)/synth/$(DESIGN).v
FLOW_SDC       ?= $(BUILD)/synth/$(DESIGN).sdc

# The stock flow's make, one step at a time. Steps are chosen here, by the
# digest of their inputs, so the flow's own time stamps play no part. It runs
# serially even under make -j, because the flow's copy goals (do-5_route
# after do-5_3_fillcell) are not ordered and would copy a stale database.
FLOW = $(MAKE) -j1 --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(PNR_EXE) PNR_HOOKS=$(abspath tools/pnr_hooks.tcl) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

# A digest of the inputs' content, rewritten only when it changes
define digest
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | awk '{ n = split($$2, p, "/"); print $$1, p[n] }' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $(basename $@))"; fi
endef

# $(1) step, $(2) inputs, $(3) the flow's targets
define flow_step
$(FLOW_DIGESTS)/$(1).sha: $(2) FORCE
	$$(digest)

$(FLOW_RESULTS)/$(1).odb: $(FLOW_DIGESTS)/$(1).sha
	@mkdir -p $(FLOW_WORK)
	@start=$$$$(date +%s); $$(FLOW) $(3); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $$(STAGE_TIMES)
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

# Metal fill rules of the block
FLOW_FILL_CONFIG := $(FLOW_WORK)/fill_layers.json

$(FLOW_FILL_CONFIG): scripts/fill_layers.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/fill_layers.py --out $@

# Every step loads the wire values of layer_rc.tcl
FLOW_SETTINGS := $(FLOW_CONFIG) flow/layer_rc.tcl

FLOW_SCRIPTS_FLOORPLAN := flow/floorplan.tcl flow/pins.tcl flow/tracks.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/sram_capture.tcl

$(eval $(call flow_step,1_synth,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SETTINGS),do-yosys do-1_synth))
$(eval $(call flow_step,2_1_floorplan,$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_SETTINGS) $(FLOW_SCRIPTS_FLOORPLAN),do-2_1_floorplan))
$(eval $(call flow_step,2_2_floorplan_macro,$(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_1_floorplan.sdc $(FLOW_SETTINGS) flow/floorplan.tcl,do-2_2_floorplan_macro))
$(eval $(call flow_step,2_3_floorplan_tapcell,$(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_SETTINGS),do-2_3_floorplan_tapcell))
$(eval $(call flow_step,2_4_floorplan_pdn,$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_SETTINGS) flow/pdn.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call flow_step,3_1_place_gp_skip_io,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SETTINGS),do-3_1_place_gp_skip_io))
$(eval $(call flow_step,3_2_place_iop,$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_SETTINGS),do-3_2_place_iop))
$(eval $(call flow_step,3_3_place_gp,$(FLOW_RESULTS)/3_2_place_iop.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SETTINGS) flow/global_place.tcl flow/sram_capture.tcl flow/scan_stitch.tcl,do-3_3_place_gp))
$(eval $(call flow_step,3_4_place_resized,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SETTINGS) flow/spares.tcl,do-3_4_place_resized))
$(eval $(call flow_step,3_5_place_dp,$(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_SETTINGS) flow/channels.tcl flow/place_checks.tcl,do-3_5_place_dp do-3_place do-3_place.sdc))

# Clock tree, routing and finishing. This tree builder spends skew on timing
# unless -max_skew bounds it, so its arguments are given here in full, with
# the fanout limit of the settings repeated. It spaces its own trunk buffers
# for the clock layers, and a fixed spacing of 100 um gave a clk_core tree
# of 38 levels and 3.3 ns (run R04).
PNR_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.40

FLOW_SCRIPTS_CTS := flow/clock_roots.tcl flow/cts_repair.tcl flow/capture_lateness.tcl tools/pnr_hooks.tcl

$(eval $(call flow_step,4_1_cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_SCRIPTS_CTS),CTS_ARGS="$(PNR_CTS_ARGS)" do-4_1_cts do-4_cts))
$(eval $(call flow_step,5_1_grt,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_SETTINGS) flow/global_route.tcl,do-5_1_grt))
$(eval $(call flow_step,5_2_route,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_SETTINGS) flow/decaps.tcl,do-5_2_route))
$(eval $(call flow_step,5_3_fillcell,$(FLOW_RESULTS)/5_2_route.odb $(FLOW_SETTINGS),do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call flow_step,6_1_fill,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_SETTINGS) $(FLOW_FILL_CONFIG) flow/fill_clearance.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

# Files that a step writes beside its database
$(FLOW_RESULTS)/1_synth.sdc $(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_RESULTS)/1_synth.odb
	@test -f $@
$(FLOW_RESULTS)/2_1_floorplan.sdc: $(FLOW_RESULTS)/2_1_floorplan.odb
	@test -f $@
$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	@test -f $@
$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc: $(FLOW_RESULTS)/3_5_place_dp.odb
	@test -f $@
$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc: $(FLOW_RESULTS)/4_1_cts.odb
	@test -f $@
$(FLOW_RESULTS)/5_1_grt.sdc: $(FLOW_RESULTS)/5_1_grt.odb
	@test -f $@
$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc: $(FLOW_RESULTS)/5_3_fillcell.odb
	@test -f $@
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.sdc: $(FLOW_RESULTS)/6_1_fill.odb
	@test -f $@

# -----------------------------------------------------------------------------
# Views of the layout
# -----------------------------------------------------------------------------

# The viewer can't read the router's database, so each stage is also written
# as DEF and drawn from that.
$(FLOW_WORK)/%.def: $(FLOW_RESULTS)/%.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(FLOW_WORK)/write_$*.tcl
	$(PNR_EXE) -no_init -threads $(THREADS) -exit $(FLOW_WORK)/write_$*.tcl > $(FLOW_WORK)/write_$*.log 2>&1 \
		|| { tail -20 $(FLOW_WORK)/write_$*.log; exit 1; }

$(FLOW_WORK)/2_floorplan.png: IMAGE_VIEW = grid
$(FLOW_WORK)/3_place.png: IMAGE_VIEW = cells
$(FLOW_WORK)/6_final.png: IMAGE_VIEW = clock

$(FLOW_WORK)/%.png: $(FLOW_WORK)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ IMAGE_VIEW=$(IMAGE_VIEW) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		$(VIEW_EXE) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(FLOW_WORK)/picture_$*.log 2>&1 \
		|| { tail -20 $(FLOW_WORK)/picture_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Placed timing by mode
# -----------------------------------------------------------------------------

TIMING_MODES := func capture shift
TIMING_DIR   := $(FLOW_WORK)/timing/$(SPEED_GRADE)

$(TIMING_DIR)/%.txt: $(FLOW_RESULTS)/3_5_place_dp.odb constraints/%.sdc constraints/common.sdc \
		constraints/functional.sdc $(GRADE_SDC) flow/placed_timing.tcl flow/layer_rc.tcl
	@mkdir -p $(TIMING_DIR)
	PLACED_DB=$< PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TIMING_SDC=constraints/$*.sdc \
		TIMING_REPORT=$@.new TIMING_PATHS=$(TIMING_DIR)/$*_paths.txt \
		$(PNR_EXE) -no_init -threads 4 -exit flow/placed_timing.tcl > $(TIMING_DIR)/$*.log 2>&1 \
		|| { tail -20 $(TIMING_DIR)/$*.log; exit 1; }
	mv $@.new $@
	@echo "$* mode, slow corner, placed, $(SPEED_GRADE) MHz grade:"; cat $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: floorplan place early check-floorplan check-floorplan-built check-floorplan-fails pnr-tools-present

floorplan: $(FLOW_WORK)/2_floorplan.def $(FLOW_WORK)/2_floorplan.png

place: floorplan $(FLOW_WORK)/3_place.def $(FLOW_WORK)/3_place.png \
	$(addprefix $(TIMING_DIR)/,$(addsuffix .txt,$(TIMING_MODES)))

# Sign-off's early checks of each grade's configuration run again only when
# the placed layout, the constraints or the sign-off configuration change
EARLY_CONFIGS := $(DESIGN) $(DESIGN)_135
EARLY_PASSES  := $(foreach config,$(EARLY_CONFIGS),$(BUILD)/signoff/early_$(config).pass)

early: place $(EARLY_PASSES)

$(BUILD)/signoff/early_%.sha: $(FLOW_WORK)/3_place.def $(wildcard constraints/*.sdc) signoff/%.toml \
		$(wildcard signoff/*.toml) $(wildcard design*.json) FORCE
	$(digest)

$(BUILD)/signoff/early_%.pass: $(BUILD)/signoff/early_%.sha
	rm -f $@
	@start=$$(date +%s); \
	signoff run signoff/$*.toml --early $(FLOW_WORK)/3_place.def --out $(BUILD)/signoff/early_$* \
		> $(BUILD)/signoff/early_$*.log 2>&1 || { tail -30 $(BUILD)/signoff/early_$*.log; exit 1; }; \
	echo "early $* $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)
	tail -4 $(BUILD)/signoff/early_$*.log
	grep -q '^SIGNOFF PARTIAL' $(BUILD)/signoff/early_$*.log || { echo "early checks of $* did not end in SIGNOFF PARTIAL"; exit 1; }
	cp $(BUILD)/signoff/early_$*.sha $@

FLOW_LEFS := $(addprefix --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

define floorplan_check
	@start=$$(date +%s); \
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_WORK)/3_place.def \
		--netlist $(FLOW_RESULTS)/1_2_yosys.v --config $(FLOW_CONFIG) $(FLOW_LEFS); \
	echo "check-floorplan $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)
endef

check-floorplan: place check-floorplan-fails
	$(floorplan_check)

# The same check on the placed files as they stand, which remakes nothing.
# A planted fault runs it in a copy whose build lacks the earlier stages.
check-floorplan-built:
	$(floorplan_check)

# The check must reject a layout whose SRAM pins face away from the channels
check-floorplan-fails:
	@if $(PYTHON) scripts/check_floorplan.py --stage floorplan --def tests/cases/floorplan_bad.def \
		--netlist tests/cases/floorplan_bad.v --config $(FLOW_CONFIG) $(FLOW_LEFS); then \
		echo "check_floorplan.py passed a bad layout"; exit 1; \
	else echo "check_floorplan.py rejected the bad layout, as it must"; fi

# -----------------------------------------------------------------------------
# Timing by mode and corner after the tree
# -----------------------------------------------------------------------------

CORNERS_TIMED := slow fast
STAGE_DB_cts   := $(FLOW_RESULTS)/4_cts.odb
STAGE_DB_grt   := $(FLOW_RESULTS)/5_1_grt.odb
STAGE_DB_final := $(FLOW_RESULTS)/6_final.odb
RCX_RULES      := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
STAGE_RCX_final := TIMING_EXTRACTION_RULES=$(RCX_RULES) CLOCK_EXTRACTION_RULES=$(RCX_RULES)

# $(1) stage, $(2) mode, $(3) corner
define mode_timing
$(FLOW_WORK)/timing_$(1)/$(SPEED_GRADE)/$(2)_$(3).txt: $(STAGE_DB_$(1)) constraints/$(2).sdc constraints/common.sdc \
		constraints/functional.sdc $(GRADE_SDC) flow/mode_timing.tcl flow/layer_rc.tcl
	@mkdir -p $$(dir $$@)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 STAGE_DB=$$< TIMING_SDC=constraints/$(2).sdc \
		TIMING_CORNER=$(3) TIMING_REPORT=$$@.new TIMING_PATHS=$$(basename $$@)_paths.txt $(STAGE_RCX_$(1)) \
		$(PNR_EXE) -no_init -threads 4 -exit flow/mode_timing.tcl > $$(basename $$@).log 2>&1 \
		|| { tail -20 $$(basename $$@).log; exit 1; }
	mv $$@.new $$@

$(FLOW_WORK)/clock_$(1)/$(SPEED_GRADE)/$(2)_$(3).rows: $(STAGE_DB_$(1)) constraints/$(2).sdc constraints/common.sdc \
		constraints/functional.sdc $(GRADE_SDC) scripts/clock_table.tcl flow/layer_rc.tcl
	@mkdir -p $$(dir $$@)
	CLOCK_STEP=measure PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 CLOCK_DB=$$< CLOCK_MODE=$(2) \
		CLOCK_CORNER=$(3) CLOCK_ROWS=$$@.new $(STAGE_RCX_$(1)) \
		$(PNR_EXE) -no_init -threads 4 -exit scripts/clock_table.tcl > $$(basename $$@).log 2>&1 \
		|| { tail -20 $$(basename $$@).log; exit 1; }
	mv $$@.new $$@
endef

$(foreach stage,cts grt final,$(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS_TIMED), \
	$(eval $(call mode_timing,$(stage),$(mode),$(corner))))))

stage_timing = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS_TIMED),$(FLOW_WORK)/timing_$(1)/$(SPEED_GRADE)/$(mode)_$(corner).txt))
stage_clocks = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS_TIMED),$(FLOW_WORK)/clock_$(1)/$(SPEED_GRADE)/$(mode)_$(corner).rows))

# Slack of every mode and corner of one stage, printed in one list
define print_timing
	@for report in $(call stage_timing,$(1)); do echo "== $(1) $$(basename $$report .txt) $(SPEED_GRADE) MHz grade"; cat $$report; done
endef

# -----------------------------------------------------------------------------
# Clock insertion and skew table
# -----------------------------------------------------------------------------

# The table is made from the tree stage unless CLOCK_STAGE names grt or final
CLOCK_STAGE ?= cts
CLOCK_DIR   := $(FLOW_WORK)/clock_$(CLOCK_STAGE)/$(SPEED_GRADE)

.PHONY: clock-table clock-table-fails

clock-table: $(call stage_clocks,$(CLOCK_STAGE))
	CLOCK_STEP=table CLOCK_ROWS_DIR=$(CLOCK_DIR) CLOCK_TABLE=$(CLOCK_DIR)/table.txt \
		$(PNR_EXE) -no_init -exit scripts/clock_table.tcl

# The table must refuse the same rows under a limit below the measured skew
clock-table-fails: $(call stage_clocks,$(CLOCK_STAGE))
	@if CLOCK_STEP=table CLOCK_ROWS_DIR=$(CLOCK_DIR) CLOCK_TABLE=$(CLOCK_DIR)/table_bad.txt \
		CLOCK_SKEW_LIMIT=0.005 $(PNR_EXE) -no_init -exit scripts/clock_table.tcl > $(CLOCK_DIR)/table_bad.log 2>&1; then \
		echo "clock_table.tcl passed a skew over its limit"; exit 1; \
	else tail -1 $(CLOCK_DIR)/table_bad.log; echo "clock_table.tcl refused the rows, as it must"; fi

# -----------------------------------------------------------------------------
# Clock tree, routing and GDS
# -----------------------------------------------------------------------------

.PHONY: cts grt route gds

cts: $(FLOW_RESULTS)/4_cts.odb $(call stage_timing,cts)
	$(call print_timing,cts)

grt: $(FLOW_RESULTS)/5_1_grt.odb $(call stage_timing,grt)
	@grep -h 'GRT-0096' -A9 $(FLOW_LOGS)/5_1_grt.log
	$(call print_timing,grt)

route: $(FLOW_RESULTS)/5_route.odb
	@grep -h 'DRT-0199\|violations' $(FLOW_LOGS)/5_2_route.log | tail -3

gds: $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/6_final.def $(FLOW_WORK)/6_final.png $(call stage_timing,final)
	$(call print_timing,final)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	@start=$$(date +%s); $(FLOW) do-gds; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)

# -----------------------------------------------------------------------------
# Metal fill in the sign-off extraction
# -----------------------------------------------------------------------------

# The routed DEF is extracted by OpenROAD with the kit's rules, as sign-off
# extracts it, once as drawn, once without fill and once with the fill as
# a grounded net. The router then times each mode, setup at the slow corner
# and hold at the fast one, with and without the grounded fill.
EXTRACT_EXE      ?= $(shell command -v openroad)
PDK_ROOT         ?= /opt/pdk
SIGNOFF_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_DIR         := $(FLOW_WORK)/fill_timing/$(SPEED_GRADE)
FILL_VARIANTS    := as_drawn removed grounded
FILL_SPEFS       := $(addprefix $(FILL_DIR)/,$(addsuffix .spef,$(FILL_VARIANTS)))

$(FILL_DIR)/%.spef: $(FLOW_WORK)/6_final.def scripts/fill_timing.tcl
	@mkdir -p $(dir $@)
	FILL_STEP=extract FILL_VARIANT=$* FILL_DEF=$< FILL_SPEF=$@.new FILL_RULES=$(SIGNOFF_RCX_RULES) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		$(EXTRACT_EXE) -no_init -no_splash -threads 4 -exit scripts/fill_timing.tcl > $(FILL_DIR)/$*.log 2>&1 \
		|| { tail -20 $(FILL_DIR)/$*.log; exit 1; }
	mv $@.new $@

$(FILL_DIR)/compare.txt: $(FILL_SPEFS) scripts/fill_timing.tcl
	FILL_STEP=compare FILL_SPEF_DIR=$(FILL_DIR) FILL_COMPARE=$@.new \
		$(PNR_EXE) -no_init -threads 4 -exit scripts/fill_timing.tcl > $(FILL_DIR)/compare.log 2>&1 \
		|| { tail -20 $(FILL_DIR)/compare.log; exit 1; }
	mv $@.new $@

# $(1) mode, $(2) corner, $(3) variant
define fill_timing
$(FILL_DIR)/$(1)_$(2)_$(3).row: $(FILL_DIR)/$(3).spef $(STAGE_DB_final) constraints/$(1).sdc \
		constraints/common.sdc constraints/functional.sdc $(GRADE_SDC) scripts/fill_timing.tcl
	FILL_STEP=time FILL_MODE=$(1) FILL_CORNER=$(2) FILL_DB=$(STAGE_DB_final) FILL_SPEF=$$< FILL_ROW=$$@.new \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		$(PNR_EXE) -no_init -threads 4 -exit scripts/fill_timing.tcl > $$(basename $$@).log 2>&1 \
		|| { tail -20 $$(basename $$@).log; exit 1; }
	mv $$@.new $$@
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS_TIMED),$(foreach variant,removed grounded, \
	$(eval $(call fill_timing,$(mode),$(corner),$(variant))))))

FILL_ROWS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS_TIMED), \
	$(FILL_DIR)/$(mode)_$(corner)_removed.row $(FILL_DIR)/$(mode)_$(corner)_grounded.row))

.PHONY: fill-timing fill-timing-fails

fill-timing: $(FILL_DIR)/compare.txt $(FILL_ROWS)
	FILL_STEP=table FILL_DB=$(STAGE_DB_final) FILL_ROWS_DIR=$(FILL_DIR) FILL_COMPARE=$(FILL_DIR)/compare.txt FILL_TABLE=$(FILL_DIR)/table.txt \
		$(PNR_EXE) -no_init -threads 4 -exit scripts/fill_timing.tcl

# The check must refuse a claim that the extraction sees the fill, and a
# limit on lost slack below the loss it measures
fill-timing-fails: $(FILL_DIR)/compare.txt $(FILL_ROWS)
	@if FILL_STEP=compare FILL_SPEF_DIR=$(FILL_DIR) FILL_COMPARE=$(FILL_DIR)/compare_bad.txt FILL_EXTRACTION_SEES=yes \
		$(PNR_EXE) -no_init -threads 4 -exit scripts/fill_timing.tcl > $(FILL_DIR)/compare_bad.log 2>&1; then \
		echo "fill_timing.tcl passed a claim that the extraction sees the fill"; exit 1; \
	else tail -1 $(FILL_DIR)/compare_bad.log; echo "fill_timing.tcl refused the claim, as it must"; fi
	@if FILL_STEP=table FILL_DB=$(STAGE_DB_final) FILL_ROWS_DIR=$(FILL_DIR) FILL_COMPARE=$(FILL_DIR)/compare.txt FILL_TABLE=$(FILL_DIR)/table_bad.txt \
		FILL_SLACK_LOSS_LIMIT=0.001 $(PNR_EXE) -no_init -threads 4 -exit scripts/fill_timing.tcl > $(FILL_DIR)/table_bad.log 2>&1; then \
		echo "fill_timing.tcl passed a loss over its limit"; exit 1; \
	else tail -1 $(FILL_DIR)/table_bad.log; echo "fill_timing.tcl refused the rows, as it must"; fi

# -----------------------------------------------------------------------------
# Tools on this machine
# -----------------------------------------------------------------------------

tools-present: pnr-tools-present

pnr-tools-present:
	@test -x "$(PNR_EXE)" || { echo "missing place-and-route tool"; exit 1; }
	@test -x "$(VIEW_EXE)" || { echo "missing layout viewer"; exit 1; }
	@test -x "$(EXTRACT_EXE)" || { echo "missing sign-off extractor"; exit 1; }
	@test -f "$(FLOW_HOME)/Makefile" || { echo "missing flow scripts in $(FLOW_HOME)"; exit 1; }

# -----------------------------------------------------------------------------
# Scan enable fall against the capture launch
# -----------------------------------------------------------------------------

# The router's timer on the routed database, slow corner, extracted wires.
# The database is read here and never made, so it is not a prerequisite.
SCAN_ENABLE_DB  ?= $(STAGE_DB_final)
SCAN_ENABLE_DIR := $(FLOW_WORK)/scan_enable/$(SPEED_GRADE)

# $(1) constraints, $(2) report
define scan_enable_run
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 STAGE_DB=$(SCAN_ENABLE_DB) TIMING_SDC=$(1) \
		TIMING_REPORT=$(2) TIMING_PATHS=$(basename $(2))_paths.txt TIMING_EXTRACTION_RULES=$(RCX_RULES) \
		SCAN_ENABLE_SPARES='$(SCAN_SPARES)' \
		$(PNR_EXE) -no_init -threads 4 -exit flow/scan_enable_check.tcl > $(basename $(2)).log 2>&1
endef
