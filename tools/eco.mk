# -----------------------------------------------------------------------------
# eco.mk
# Tool invocations of the release 1.2 change
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Folders
# -----------------------------------------------------------------------------

ECO_RTL          = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_FLOW_WORK    := $(abspath $(ECO_BUILD)/flow)
ECO_RESULTS      := $(ECO_FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ECO_LOGS         := $(ECO_FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
ECO_REPORTS      := $(ECO_FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
ECO_START        := $(FLOW_RESULTS)/6_final.odb

ECO_FLOW = $(MAKE) -j1 --no-print-directory -C $(ECO_FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_FLOW_WORK) OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_BUILD)/synth/$(DESIGN).v) SDC_FILE=$(abspath $(ECO_BUILD)/synth/$(DESIGN).sdc)

# Checks that read a finished layout from BUILD run again in ECO_BUILD. The
# change's database stands in for the flow's fill step there, which make
# takes as made (-o), so that no earlier step is remade and the views follow
# the final database.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SYNTH_RTL="$(ECO_RTL)" \
	-o $(ECO_RESULTS)/6_1_fill.odb

.PHONY: eco-synth eco-layout eco-gds

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) SYNTH_RTL="$(ECO_RTL)"

# -----------------------------------------------------------------------------
# The change on the routed R10
# -----------------------------------------------------------------------------

ECO_LAYOUT_INPUTS := $(ECO_START) eco/trigger_ignored.tcl flow/global_route.tcl flow/fill_clearance.tcl \
	flow/layer_rc.tcl $(FLOW_FILL_CONFIG) $(FLOW_RESULTS)/6_final.sdc $(FLOW_REPORTS)/3_3_scan_chains.rpt

# The chain report is written by the flow's placement step
$(FLOW_REPORTS)/3_3_scan_chains.rpt: $(FLOW_RESULTS)/3_3_place_gp.odb
	@test -f $@

$(ECO_BUILD)/layout.sha: $(ECO_LAYOUT_INPUTS) FORCE
	$(digest)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/layout.sha
	rm -rf $(ECO_FLOW_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@start=$$(date +%s); \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_START=$(ECO_START) ECO_SDC=$(FLOW_RESULTS)/6_final.sdc \
		ECO_REPORT=$(ECO_REPORTS)/eco.txt ECO_DRC_REPORT=$(ECO_REPORTS)/eco_drc.rpt \
		ECO_ANTENNA_REPORT=$(ECO_REPORTS)/eco_antennas.log ECO_FILL_RULES=$(FLOW_FILL_CONFIG) \
		ECO_FILL_MARGIN_UM=10 RESULTS_DIR=$(ECO_RESULTS) \
		ECO_USED_SPARES=$(ECO_REPORTS)/used_spares.txt ECO_CHAIN_REPORT_BASE=$(FLOW_REPORTS)/3_3_scan_chains.rpt ECO_CHAIN_REPORT=$(ECO_REPORTS)/3_3_scan_chains.rpt \
		$(PNR_EXE) -no_init -threads $(THREADS) -exit eco/trigger_ignored.tcl > $(ECO_LOGS)/eco.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)
	@cat $(ECO_REPORTS)/eco.txt

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	@start=$$(date +%s); $(ECO_FLOW) do-6_final.sdc do-6_report; \
	echo "eco 6_report $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)
	@test -f $@

eco-layout: $(ECO_RESULTS)/6_final.odb

# -----------------------------------------------------------------------------
# GDS, DEF, picture and routed timing by mode
# -----------------------------------------------------------------------------

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	@start=$$(date +%s); $(ECO_FLOW) do-gds; \
	echo "eco gds $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)

$(ECO_FLOW_WORK)/6_final.def: $(ECO_RESULTS)/6_final.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(ECO_FLOW_WORK)/write_6_final.tcl
	$(PNR_EXE) -no_init -threads $(THREADS) -exit $(ECO_FLOW_WORK)/write_6_final.tcl > $(ECO_FLOW_WORK)/write_6_final.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_WORK)/write_6_final.log; exit 1; }

$(ECO_FLOW_WORK)/6_final.png: $(ECO_FLOW_WORK)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ IMAGE_VIEW=clock \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		$(VIEW_EXE) -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(ECO_FLOW_WORK)/picture_6_final.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_WORK)/picture_6_final.log; exit 1; }

# The stage "eco" of the timing and clock rules of pnr.mk
STAGE_DB_eco  := $(ECO_RESULTS)/6_final.odb
STAGE_RCX_eco := TIMING_EXTRACTION_RULES=$(RCX_RULES) CLOCK_EXTRACTION_RULES=$(RCX_RULES)

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(CORNERS_TIMED), \
	$(eval $(call mode_timing,eco,$(mode),$(corner)))))

eco-gds: eco-layout $(ECO_RESULTS)/6_final.gds $(ECO_FLOW_WORK)/6_final.def $(ECO_FLOW_WORK)/6_final.png \
		$(ECO_FLOW_WORK)/eco_wires.png $(call stage_timing,eco)
	$(call print_timing,eco)

# -----------------------------------------------------------------------------
# Checks of the ECO layout
# -----------------------------------------------------------------------------

.PHONY: eco-check-floorplan eco-check-floorplan-built eco-scan-sim eco-clock-table eco-handoff eco-handoff-views eco-power-sources-check eco-xcheck eco-occ-sim

# The floorplan and scan targets with the spares that are left. The change
# moves no cell (the frozen check), so the placed layout of R10 holds the
# places of registers and spares. A planted fault runs the same check on
# the files as they stand.
define eco_floorplan_check
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_WORK)/3_place.def \
		--netlist $(FLOW_RESULTS)/1_2_yosys.v --config $(FLOW_CONFIG) $(FLOW_LEFS) \
		--used-spares $(ECO_REPORTS)/used_spares.txt
endef

eco-check-floorplan: eco-gds place
	$(eco_floorplan_check)

eco-check-floorplan-built:
	$(eco_floorplan_check)

# Shift through every chain of the ECO netlist. The flops of the change are
# on a chain, so only the spares that are left must stay off.
ECO_SCAN_RESULT := tests/scan/scan_result_eco1.txt

eco-scan-sim: eco-gds
	$(ECO_MAKE) scan-sim SCAN_RESULT=$(ECO_SCAN_RESULT) \
		SCAN_SPARES="$$(grep -v -x -F -f $(ECO_REPORTS)/used_spares.txt <(sed -n 's/^ *- \(spare_c[0-9]*_flop_[0-9]*\) .*/\1/p' $(ECO_FLOW_WORK)/6_final.def) | tr '\n' ' ')"

eco-clock-table: eco-gds
	$(ECO_MAKE) clock-table clock-table-fails CLOCK_STAGE=final

# Views of the ECO layout, committed apart from those of release 1.1
ECO_VIEWS := views/release_1.2

eco-handoff: eco-gds
	$(ECO_MAKE) handoff handoff-fails

eco-handoff-views: eco-gds
	$(ECO_MAKE) handoff-views HANDOFF_COMMITTED=$(ECO_VIEWS)

eco-power-sources-check: eco-gds
	$(PYTHON) scripts/power_sources.py --def $(ECO_FLOW_WORK)/6_final.def --out $(ECO_BUILD)/power_sources.toml
	@cmp -s $(ECO_BUILD)/power_sources.toml $(POWER_SOURCES) || \
		{ echo "$(POWER_SOURCES) differs from the grid of the ECO layout"; exit 1; }

# Four-state check of the control outputs, and the OCC, on the patched RTL
eco-xcheck: $(ECO_DESIGN)
	$(MAKE) --no-print-directory xcheck BUILD=$(ECO_BUILD) \
		XCHECK_OTHERS="$(filter-out %/ahb_bridge.v,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.v)))"

# Picture of the change's wires in its fill box
$(ECO_FLOW_WORK)/eco_wires.png: $(ECO_FLOW_WORK)/6_final.def eco/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ ECO_REPORT=$(ECO_REPORTS)/eco.txt \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		$(VIEW_EXE) -no_init -no_splash -threads $(THREADS) -exit eco/picture.tcl > $(ECO_FLOW_WORK)/picture_eco.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_WORK)/picture_eco.log; exit 1; }
