# -----------------------------------------------------------------------------
# synth.mk
# Synthesis and equivalence tool invocations
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Tools and folders
# -----------------------------------------------------------------------------

SYNTH_EXE        ?= $(shell command -v gatesyn)
EQUIV_EXE        ?= $(shell command -v eqcheck)

SYNTH_DIR        := $(BUILD)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_FLOW_SDC   := $(SYNTH_DIR)/$(DESIGN).sdc
SYNTH_SDC        := constraints/synthesis.sdc
SYNTH_SDC_ALL    := constraints/synthesis.sdc constraints/func.sdc constraints/common.sdc \
                    constraints/functional.sdc constraints/grade.sdc constraints/grade_$(LAYOUT_GRADE).sdc
ifndef SYNTH_RTL
SYNTH_RTL        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif

KIT_LIBS         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBERTY    := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# The checker refuses paths through links, so it runs in the real folder.
# EQUIV_LAYOUT may name a Verilog netlist too, with EQUIV_NEEDS emptied.
EQUIV_DIR        := $(shell realpath -m $(BUILD))/synth/equiv
EQUIV_LAYOUT     ?= $(abspath $(BUILD)/flow)/results/ihp-sg13g2/$(DESIGN)/base/3_5_place_dp.odb
EQUIV_NEEDS      ?= place
EQUIV_PASS       := $(SYNTH_DIR)/equiv.pass
STAGE_TIMES      := $(abspath $(BUILD))/stage_times.txt

.PHONY: synth equiv trial-cavities tools-present synth-tools-present

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST) $(SYNTH_FLOW_SDC)

# Synthesis runs again only when the content of its inputs changes
$(SYNTH_DIR)/inputs.sha: tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC_ALL) FORCE
	@test -n "$(SYNTH_RTL)" || { echo "design.json names no RTL files"; exit 1; }
	$(digest)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	@start=$$(date +%s); \
	SPEED_GRADE=$(LAYOUT_GRADE) SYNTH_THREADS=$(THREADS) $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json \
		tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)
	@cat $(SYNTH_DIR)/summary.txt

# Trial synthesis of another cavity count, for the size study only
TRIAL_CAVITIES   ?= 4
trial-cavities:
	mkdir -p $(BUILD)/trial_cavities_$(TRIAL_CAVITIES)
	SPEED_GRADE=$(LAYOUT_GRADE) SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS=CAVITIES=$(TRIAL_CAVITIES) $(SYNTH_EXE) \
		tools/synth.tcl $(BUILD)/trial_cavities_$(TRIAL_CAVITIES) $(SYNTH_SDC) $(SYNTH_RTL) \
		> $(BUILD)/trial_cavities_$(TRIAL_CAVITIES)/synth.log 2>&1 \
		|| { tail -30 $(BUILD)/trial_cavities_$(TRIAL_CAVITIES)/synth.log; exit 1; }
	@cat $(BUILD)/trial_cavities_$(TRIAL_CAVITIES)/summary.txt

# The layout reads one file, so the constraints that flow.sdc sources are
# written into it, with the table of the layout's grade in place of the
# grade's choice
$(SYNTH_FLOW_SDC): constraints/flow.sdc constraints/common.sdc constraints/functional.sdc \
		constraints/grade_$(LAYOUT_GRADE).sdc
	mkdir -p $(SYNTH_DIR)
	{ echo "# Written by make synth from constraints/flow.sdc and the files it sources,"; \
	  echo "# with the table of the $(LAYOUT_GRADE) MHz grade"; \
	  awk -v grade=constraints/grade_$(LAYOUT_GRADE).sdc \
		'$$1 == "source" && $$2 == "constraints/grade.sdc" { $$2 = grade } \
		 $$1 == "source" && $$2 ~ /^constraints\// { while ((getline line < $$2) > 0) print line; close($$2); next } { print }' $<; \
	} > $@

# -----------------------------------------------------------------------------
# Equivalence of the layout netlist with the RTL
# -----------------------------------------------------------------------------

# The proof runs again only when the layout netlist, the RTL or the job
# changes. The job reads the hints of the synthesis run, stages included.
equiv: $(EQUIV_NEEDS) $(EQUIV_PASS)

$(SYNTH_DIR)/equiv.sha: $(EQUIV_LAYOUT) $(SYNTH_NETLIST) $(SYNTH_RTL) tools/equivalence.yaml \
		tools/equivalence_netlist.tcl FORCE
	$(digest)

# The reference is written from the RTL as it is now, so a change of the RTL
# after synthesis stops the job before a long search on unlike designs
$(EQUIV_PASS): $(SYNTH_DIR)/equiv.sha
	rm -f $@
	date +%s > $@.start
	@if sha256sum $(SYNTH_RTL) | awk '{ n = split($$2, p, "/"); print $$1, p[n] }' \
		| grep -v -x -F -f $(SYNTH_DIR)/inputs.sha; then \
		echo "these RTL files changed after synthesis: run make again"; exit 1; fi
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_LIBERTY) $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	cp tools/equivalence.yaml $(EQUIV_DIR)/job.yaml
	test -f $(EQUIV_LAYOUT) || { echo "no layout at $(EQUIV_LAYOUT)"; exit 1; }
	$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(SYNTH_RTL) \
		> $(EQUIV_DIR)/reference.log 2>&1 || { tail -30 $(EQUIV_DIR)/reference.log; exit 1; }
	EQUIV_LAYOUT=$(abspath $(EQUIV_LAYOUT)) EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v \
		$(PNR_EXE) -no_init -threads $(THREADS) -exit tools/equivalence_netlist.tcl \
		> $(EQUIV_DIR)/netlist.log 2>&1 || { tail -30 $(EQUIV_DIR)/netlist.log; exit 1; }
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
		|| { tail -30 run.log; exit 1; }
	tail -5 $(EQUIV_DIR)/run.log
	echo "equiv $$(( $$(date +%s) - $$(cat $@.start) )) s" >> $(STAGE_TIMES)
	cp $(SYNTH_DIR)/equiv.sha $@

# -----------------------------------------------------------------------------
# Tools on this machine
# -----------------------------------------------------------------------------

tools-present: synth-tools-present

synth-tools-present:
	@test -x "$(SYNTH_EXE)" || { echo "missing synthesis tool"; exit 1; }
	@test -x "$(EQUIV_EXE)" || { echo "missing equivalence checker"; exit 1; }
