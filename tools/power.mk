# -----------------------------------------------------------------------------
# power.mk
# Simulated activity and power of a layout stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Stage and folders
# -----------------------------------------------------------------------------

POWER_STAGE        ?= final
POWER_BUILD        ?= $(BUILD)/power
POWER_FLOW_RESULTS ?= $(FLOW_RESULTS)
POWER_DIR           = $(POWER_BUILD)/$(POWER_STAGE)
POWER_THREADS      ?= 4

POWER_DB_place := 3_place.odb
POWER_DB_cts   := 4_cts.odb
POWER_DB_grt   := 5_1_grt.odb
POWER_DB_final := 6_final.odb
POWER_DB        = $(POWER_FLOW_RESULTS)/$(POWER_DB_$(POWER_STAGE))

# Wires are estimated before routing. The final stage reads the flow's SPEF,
# or extracts one when there is none.
POWER_SPEF              ?= $(POWER_FLOW_RESULTS)/6_final.spef
POWER_PARASITICS_place  := placement
POWER_PARASITICS_cts    := placement
POWER_PARASITICS_grt    := global_routing
POWER_PARASITICS_final   = $(if $(wildcard $(POWER_SPEF)),spef,extract)

# The final stage simulates the flow's own netlist, the others one written
# from their database
POWER_FLOW_NETLIST_final = $(wildcard $(POWER_FLOW_RESULTS)/6_final.v)
POWER_NETLIST           ?= $(or $(POWER_FLOW_NETLIST_$(POWER_STAGE)),$(POWER_DIR)/netlist.v)

POWER_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_SDC  ?= constraints/func.sdc

# Sign-off asks for the activity of 95% of the pins
POWER_MIN_ANNOTATED ?= 0.95

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------

POWER_DESIGN      ?= design.json
bench_field        = $(shell $(PYTHON) -c 'import json, sys; v = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(v if isinstance(v, str) else " ".join(v))' $(POWER_DESIGN) $(1))
POWER_BENCH_TOP   := $(call bench_field,top)
POWER_BENCH_FILES := $(call bench_field,files)
POWER_BENCH_INC   := $(call bench_field,inc)

# The workload's figure covers the whole run, so the dump starts at time 0
POWER_WORKLOAD    ?= +test=workload
POWER_FROM_NS     ?= 0
POWER_DUMP        := tests/power/activity_dump.sv

IDLE_BENCH        := tests/idle/idle_tb.sv
IDLE_TOP          := idle_tb
IDLE_SETTLE_US    ?= 5
IDLE_WINDOW_US    ?= 80

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The simulator runs an IHP netlist only with models written from Liberty.
# The clock gates have no function there, and they and the clock mux take
# the bench's own models.
POWER_CELLS := $(POWER_BUILD)/cells/cells.v

$(POWER_CELLS): $(firstword $(POWER_LIBS)) $(SIM_CELLS)
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; delete $(notdir $(basename $(SIM_CELLS))); write_verilog -noattr $@.new" \
		> $(dir $@)/yosys.log 2>&1 || { cat $(dir $@)/yosys.log; exit 1; }
	mv $@.new $@

# Default internal power of the cells' clock pins, which sign-off adds to
# that of their states
POWER_DEFAULTS := $(POWER_BUILD)/cells/default_power.txt

$(POWER_DEFAULTS): $(firstword $(POWER_LIBS)) scripts/liberty_default_power.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/liberty_default_power.py --lib $< --out $@.new
	mv $@.new $@

# -----------------------------------------------------------------------------
# Netlist of the stage
# -----------------------------------------------------------------------------

# The layout is read here and never made, so its database is no prerequisite.
# The netlist is written again when the database's content changes.
$(POWER_DIR)/netlist.v: pnr-tools-present FORCE
	@test -n "$(POWER_DB_$(POWER_STAGE))" || { echo "POWER_STAGE must be place, cts, grt or final"; exit 1; }
	@test -f $(POWER_DB) || { echo "no database $(POWER_DB)"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $(POWER_DB) flow/power_estimate.tcl | awk '{ n = split($$2, p, "/"); print $$1, p[n] }' > $@.inputs.new
	@if [ -f $@ ] && cmp -s $@.inputs.new $@.inputs; then rm $@.inputs.new; \
	else \
		rm -f $@ $@.inputs; \
		POWER_STEP=netlist POWER_DB=$(POWER_DB) POWER_NETLIST=$@.new \
			$(PNR_EXE) -no_init -threads $(POWER_THREADS) -exit flow/power_estimate.tcl > $(dir $@)/netlist.log 2>&1 \
			|| { tail -20 $(dir $@)/netlist.log; exit 1; }; \
		mv $@.new $@; mv $@.inputs.new $@.inputs; \
	fi

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

POWER_SIM_FLAGS := --binary --trace-saif --trace-underscore -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                   -DFUNCTIONAL --timescale 1ns/1ps
POWER_MODELS     = $(POWER_CELLS) $(SIM_CELLS) $(SRAM_MODELS)

# One bench on the netlist, with the SAIF of its run in FOLDER/raw.saif and
# that of its window in FOLDER/activity.saif. The run is made again only when
# the content of its inputs or its plusargs change, whatever folder they are
# in, and only a passing bench leaves a SAIF and FOLDER/verdict. The window is
# cut again every time.
#
# $(1) folder, $(2) top, $(3) sources, $(4) include folders, $(5) plusargs,
# $(6) window options of saif_window.py, $(7) name in the stage times
define power_simulate
	@mkdir -p $(1)
	@{ sha256sum $(3) | awk '{ n = split($$2, p, "/"); print $$1, p[n] }'; echo "$(5)"; } > $(1)/inputs.new
	@if [ -f $(1)/raw.saif ] && [ -f $(1)/verdict ] && cmp -s $(1)/inputs.new $(1)/inputs; then \
		rm $(1)/inputs.new; echo "$(1)/raw.saif is up to date"; \
	else \
		rm -rf $(1)/obj $(1)/raw.saif $(1)/activity.saif $(1)/verdict $(1)/inputs; \
		echo "simulating $(2) on $(POWER_NETLIST) in $(1)"; \
		start=$$(date +%s); \
		$(SIM_EXE) verilate $(POWER_SIM_FLAGS) --top-module $(2) $(addprefix -I,$(4)) $(3) -Mdir $(1)/obj \
			> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "build of $(2) failed"; exit 1; }; \
		built=$$(date +%s); \
		status=0; $(1)/obj/V$(2) $(5) +activity=$(1)/run.saif > $(1)/sim.log 2> $(1)/sim.err || status=$$?; \
		echo $$status > $(1)/status; \
		ran=$$(date +%s); \
		if [ $$status != 0 ] || ! grep -q '^BENCH PASS$$' $(1)/sim.log; then \
			tail -5 $(1)/sim.err; grep -m5 'FAIL\|Error' $(1)/sim.log || true; \
			echo "$(2) failed on the netlist (exit $$status), see $(1)/sim.log"; exit 1; \
		fi; \
		mv $(1)/run.saif $(1)/raw.saif; echo pass > $(1)/verdict; mv $(1)/inputs.new $(1)/inputs; \
		echo "build $$(( built - start )) s, run $$(( ran - built )) s" > $(1)/seconds; \
		echo "$(7) $$(( ran - start )) s" >> $(STAGE_TIMES); \
		echo "$(2) passed on the netlist: build $$(( built - start )) s, run $$(( ran - built )) s"; \
	fi
	@rm -f $(1)/activity.saif
	$(PYTHON) scripts/saif_window.py --saif $(1)/raw.saif --log $(1)/sim.log --top $(2) $(6) \
		--out $(1)/activity.saif.new --window $(1)/window.txt
	@mv $(1)/activity.saif.new $(1)/activity.saif
	@cat $(1)/window.txt
endef

POWER_WORKLOAD_SOURCES = $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH_FILES) $(POWER_DUMP)
POWER_IDLE_SOURCES     = $(POWER_MODELS) $(POWER_NETLIST) $(IDLE_BENCH)

# -----------------------------------------------------------------------------
# Estimate
# -----------------------------------------------------------------------------

# $(1) folder with the activity, $(2) scope of the block in it, $(3) folder
# of the results
define power_estimate
	@test -f $(1)/activity.saif && grep -qx pass $(1)/verdict || { echo "no passing activity in $(1)"; exit 1; }
	@test -f $(POWER_DB) || { echo "no database $(POWER_DB)"; exit 1; }
	@mkdir -p $(3)
	@rm -f $(3)/totals.txt $(3)/instances.tsv $(3)/totals.txt.new $(3)/instances.tsv.new
	@start=$$(date +%s); \
	POWER_STEP=estimate POWER_STAGE=$(POWER_STAGE) POWER_DB=$(POWER_DB) POWER_LIBS="$(POWER_LIBS)" \
		POWER_SDC=$(POWER_SDC) POWER_PARASITICS=$(POWER_PARASITICS_$(POWER_STAGE)) POWER_SPEF=$(POWER_SPEF) \
		POWER_EXTRACTION_RULES=$(RCX_RULES) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		POWER_ACTIVITY=$(1)/activity.saif POWER_WINDOW=$(1)/window.txt POWER_SCOPE=$(2) POWER_DEFAULT_GROUPS=$(POWER_DEFAULTS) \
		POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_INSTANCES=$(3)/instances.tsv \
		POWER_TOTALS=$(3)/totals.txt POWER_REPORT=$(3)/power.txt POWER_UNANNOTATED=$(3)/unannotated.txt \
		$(PNR_EXE) -no_init -threads $(POWER_THREADS) -exit flow/power_estimate.tcl > $(3)/estimate.log 2>&1 \
		|| { tail -5 $(3)/estimate.log; echo "power estimate failed, see $(3)/estimate.log"; exit 1; }; \
	echo "power-estimate $(POWER_STAGE) $(notdir $(1)) $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)
	@for key in stage power_mw annotated_fraction; do \
		grep -q "^$$key " $(3)/totals.txt || { echo "$(3)/totals.txt has no $$key"; exit 1; }; done
	@tail -1 $(3)/estimate.log
	@cat $(3)/totals.txt
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: power-activity power-estimate power-estimate-fails idle-activity idle-power idle-power-fails power-compare

power-activity: sim-tools-present $(POWER_NETLIST) $(POWER_CELLS)
	$(call power_simulate,$(POWER_DIR)/workload,$(POWER_BENCH_TOP),$(POWER_WORKLOAD_SOURCES),$(POWER_BENCH_INC),$(POWER_WORKLOAD) +activity_from_ns=$(POWER_FROM_NS),--from-ns $(POWER_FROM_NS),power-activity $(POWER_STAGE) workload)

power-estimate: power-activity $(POWER_DEFAULTS)
	$(call power_estimate,$(POWER_DIR)/workload,$(POWER_BENCH_TOP)/dut,$(POWER_DIR)/workload)

idle-activity: sim-tools-present $(POWER_NETLIST) $(POWER_CELLS)
	$(call power_simulate,$(POWER_DIR)/idle,$(IDLE_TOP),$(POWER_IDLE_SOURCES),,+settle_us=$(IDLE_SETTLE_US) +window_us=$(IDLE_WINDOW_US),--from-figure activity_from_ns --to-figure activity_to_ns,power-activity $(POWER_STAGE) idle)

idle-power: idle-activity $(POWER_DEFAULTS)
	$(call power_estimate,$(POWER_DIR)/idle,$(IDLE_TOP)/dut,$(POWER_DIR)/idle)
	@echo "idle power $$(awk '$$1 == "power_mw" { print $$2 }' $(POWER_DIR)/idle/totals.txt) mW ($(POWER_STAGE))"

# The estimate must refuse the workload's activity read one level too high,
# where no pin of the block is found
power-estimate-fails: power-activity
	@if $(MAKE) --no-print-directory power-estimate-scope POWER_BAD_SCOPE=$(POWER_BENCH_TOP) > $(POWER_DIR)/fails.log 2>&1; then \
		cat $(POWER_DIR)/fails.log; echo "the estimate passed an activity of the wrong scope"; exit 1; \
	else grep 'power_estimate:' $(POWER_DIR)/fails.log | tail -1; echo "the estimate refused the activity of the wrong scope, as it must"; fi

.PHONY: power-estimate-scope
power-estimate-scope: $(POWER_DEFAULTS)
	$(call power_estimate,$(POWER_DIR)/workload,$(POWER_BAD_SCOPE),$(POWER_DIR)/fails)

# The idle bench must fail on a trigger in its window
idle-power-fails: sim-tools-present $(POWER_NETLIST) $(POWER_CELLS)
	@mkdir -p $(POWER_DIR)
	@if $(MAKE) --no-print-directory idle-fault-activity > $(POWER_DIR)/idle-fails.log 2>&1; then \
		cat $(POWER_DIR)/idle-fails.log; echo "the idle bench passed a trigger in its window"; exit 1; \
	else grep '^FAIL' $(POWER_DIR)/idle-fault/sim.log | head -3; echo "the idle bench failed on the trigger, as it must"; fi

.PHONY: idle-fault-activity
idle-fault-activity:
	$(call power_simulate,$(POWER_DIR)/idle-fault,$(IDLE_TOP),$(POWER_IDLE_SOURCES),,+settle_us=$(IDLE_SETTLE_US) +window_us=20 +trigger_us=2,--from-figure activity_from_ns --to-figure activity_to_ns,power-activity $(POWER_STAGE) idle-fault)

# Comparison of the workload's estimate with a sign-off run's power figures
# and instance table, POWER_REFERENCE=build/signoff/NAME
POWER_REFERENCE ?=

power-compare: power-estimate
	@test -n "$(POWER_REFERENCE)" || { echo "POWER_REFERENCE must name a sign-off run's folder"; exit 1; }
	$(PYTHON) scripts/power_compare.py --totals $(POWER_DIR)/workload/totals.txt \
		--instances $(POWER_DIR)/workload/instances.tsv --reference-report $(POWER_REFERENCE)/report.json \
		--reference-instances $(POWER_REFERENCE)/power/instances.tsv --out $(POWER_DIR)/workload/compare.txt

# -----------------------------------------------------------------------------
# Power of the 135 MHz grade from the 120 MHz workload
# -----------------------------------------------------------------------------

# The 120 MHz sign-off's power table, with every LO-derived domain's dynamic
# power scaled by the LO ratio of the grades and the hclk domain kept. The
# routed database is read and never made, so it is no prerequisite.
GRADE_POWER_SCALE ?= 1.125
GRADE_POWER_DIR   ?= $(BUILD)/power/grade
GRADE_POWER_DB    ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: grade-power grade-power-fails

$(GRADE_POWER_DIR)/hclk_cells.tsv: constraints/func.sdc flow/domain_cells.tcl FORCE
	@test -f $(GRADE_POWER_DB) || { echo "no $(GRADE_POWER_DB): run make gds"; exit 1; }
	@mkdir -p $(dir $@)
	SPEED_GRADE=120 PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 STAGE_DB=$(GRADE_POWER_DB) DOMAIN_CELLS=$@.new \
		$(PNR_EXE) -no_init -threads 4 -exit flow/domain_cells.tcl > $(GRADE_POWER_DIR)/domain_cells.log 2>&1 \
		|| { tail -20 $(GRADE_POWER_DIR)/domain_cells.log; exit 1; }
	mv $@.new $@

grade-power: $(GRADE_POWER_DIR)/hclk_cells.tsv grade-power-fails
	$(PYTHON) scripts/grade_power.py --instances $(POWER_TABLE) --domain-cells $< \
		--scale $(GRADE_POWER_SCALE) --out $(GRADE_POWER_DIR)/estimate.txt

# A power table without its leakage column is refused
grade-power-fails: $(GRADE_POWER_DIR)/hclk_cells.tsv
	@status=0; $(PYTHON) scripts/grade_power.py --instances tests/cases/power_no_switching.tsv --domain-cells $< \
		--scale $(GRADE_POWER_SCALE) --out $(GRADE_POWER_DIR)/fails.txt 2> $(GRADE_POWER_DIR)/fails.err || status=$$?; \
	if [ $$status != 0 ] && grep -q 'has no column' $(GRADE_POWER_DIR)/fails.err; then \
		echo "refused as it should be: $$(cat $(GRADE_POWER_DIR)/fails.err)"; \
	else cat $(GRADE_POWER_DIR)/fails.err; echo "grade_power did not refuse a table without its columns (exit $$status)"; exit 1; fi
