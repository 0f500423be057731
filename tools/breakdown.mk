# -----------------------------------------------------------------------------
# breakdown.mk
# Area and path breakdowns of the routed layout
# -----------------------------------------------------------------------------

# The routed layout is read here and never made, so its files are no
# prerequisites. Run make gds first.
BREAKDOWN_OUT     ?= $(BUILD)/breakdown/$(SPEED_GRADE)
BREAKDOWN_DEF     ?= $(FLOW_RESULTS)/6_final.def
BREAKDOWN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
BREAKDOWN_SYNTH   ?= $(BUILD)/synth/$(DESIGN).v
BREAKDOWN_DB      ?= $(FLOW_RESULTS)/6_final.odb

# -----------------------------------------------------------------------------
# Area by unit and group
# -----------------------------------------------------------------------------

AREA_LEFS    := --lef $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                --lef $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
AREA_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
AREA_ARGS     = --netlist $(BREAKDOWN_NETLIST) --synth $(BREAKDOWN_SYNTH) $(AREA_LEFS) --liberty $(AREA_LIBERTY)

.PHONY: area-breakdown area-breakdown-fails path-breakdown

area-breakdown: area-breakdown-fails
	@for file in $(BREAKDOWN_DEF) $(BREAKDOWN_NETLIST) $(BREAKDOWN_SYNTH); do \
		test -f $$file || { echo "no $$file: run make gds"; exit 1; }; done
	$(PYTHON) scripts/area_breakdown.py --def $(BREAKDOWN_DEF) $(AREA_ARGS) --out $(BREAKDOWN_OUT)

# A DEF without its COMPONENTS section is refused
area-breakdown-fails:
	@mkdir -p $(BREAKDOWN_OUT)-fails
	@status=0; $(PYTHON) scripts/area_breakdown.py --def tests/cases/area_no_components.def $(AREA_ARGS) \
		--out $(BREAKDOWN_OUT)-fails 2> $(BREAKDOWN_OUT)-fails/error.txt || status=$$?; \
	if [ $$status != 0 ] && grep -q 'has no COMPONENTS section' $(BREAKDOWN_OUT)-fails/error.txt; then \
		echo "refused as it should be: $$(cat $(BREAKDOWN_OUT)-fails/error.txt)"; \
	else \
		cat $(BREAKDOWN_OUT)-fails/error.txt; \
		echo "area breakdown did not refuse a DEF without components (exit $$status)"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Worst path groups by domain
# -----------------------------------------------------------------------------

# Slow corner with the routed extraction of the flow's own timing. The rows
# are made again on every call, because the database is no prerequisite.
PATH_MODES  := func capture
PATH_CORNER := slow
PATH_ROWS   := $(addprefix $(BREAKDOWN_OUT)/,$(addsuffix _$(PATH_CORNER).tsv,$(PATH_MODES)))

$(BREAKDOWN_OUT)/%_$(PATH_CORNER).tsv: constraints/%.sdc constraints/common.sdc constraints/functional.sdc \
		$(GRADE_SDC) flow/path_breakdown.tcl flow/layer_rc.tcl FORCE
	@test -f $(BREAKDOWN_DB) || { echo "no $(BREAKDOWN_DB): run make gds"; exit 1; }
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 STAGE_DB=$(BREAKDOWN_DB) TIMING_SDC=constraints/$*.sdc \
		TIMING_CORNER=$(PATH_CORNER) PATH_MODE=$* PATH_ROWS=$@ $(STAGE_RCX_final) \
		$(PNR_EXE) -no_init -threads 4 -exit flow/path_breakdown.tcl > $(basename $@).log 2>&1 \
		|| { tail -20 $(basename $@).log; exit 1; }

path-breakdown: $(PATH_ROWS) scripts/path_breakdown.py
	$(PYTHON) scripts/path_breakdown.py $(addprefix --rows ,$(PATH_ROWS)) --out $(BREAKDOWN_OUT)

# -----------------------------------------------------------------------------
# SRAM read capture groups
# -----------------------------------------------------------------------------

# For each SRAM: cells between A_DOUT and the capture registers, clock
# arrivals at the macro and its registers, read and launched setup slack
CAPTURE_REPORT := $(BREAKDOWN_OUT)/capture_func_$(PATH_CORNER).txt

.PHONY: capture-report

capture-report:
	@test -f $(BREAKDOWN_DB) || { echo "no $(BREAKDOWN_DB): run make gds"; exit 1; }
	@mkdir -p $(BREAKDOWN_OUT)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 STAGE_DB=$(BREAKDOWN_DB) TIMING_SDC=constraints/func.sdc \
		TIMING_CORNER=$(PATH_CORNER) PATH_MODE=func CAPTURE_REPORT=$(CAPTURE_REPORT) $(STAGE_RCX_final) \
		$(PNR_EXE) -no_init -threads 4 -exit flow/capture_report.tcl > $(basename $(CAPTURE_REPORT)).log 2>&1 \
		|| { tail -20 $(basename $(CAPTURE_REPORT)).log; exit 1; }
	@cat $(CAPTURE_REPORT)
