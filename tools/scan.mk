# -----------------------------------------------------------------------------
# scan.mk
# Scan shift simulation of the routed netlist
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

SCAN_NETLIST     ?= $(FLOW_RESULTS)/6_final.v
SCAN_DB          ?= $(basename $(SCAN_NETLIST)).odb
SCAN_REPORT      ?= $(subst /results/,/reports/,$(dir $(SCAN_NETLIST)))3_3_scan_chains.rpt
SCAN_DIR         := $(BUILD)/scan
SCAN_DELAYS      := $(SCAN_DIR)/delays
SCAN_RESULT      := tests/scan/scan_result.txt
SCAN_BENCH       := tests/scan/scan_tb.sv

SCAN_CELLS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_CELL_MODELS := $(SCAN_CELLS)/sg13g2_stdcell.v $(firstword $(SRAM_MODELS))
SCAN_MODELS      := $(SCAN_CELLS)/sg13g2_stdcell.v $(SCAN_CELLS)/sg13g2_udp.v $(SRAM_MODELS)

# The OCC controllers run on the functional clocks, and a shift through a
# reset synchronizer would reset its domain, so their flops are left off the
# chains
SCAN_UNSCANNED   := u_core_occ.* u_dac_occ.* u_core_reset.* u_dac_reset.* u_adc_reset.*
SCAN_SPARES      := spare_*

# $(1) netlist, $(2) folder for the chain table
define scan_extract
	$(PYTHON) scripts/scan_chains.py --netlist $(1) $(addprefix --cells ,$(SCAN_CELL_MODELS)) \
		$(foreach pattern,$(SCAN_UNSCANNED),--unscanned '$(pattern)') $(foreach pattern,$(SCAN_SPARES),--spare '$(pattern)') --report $(SCAN_REPORT) --out $(2)
endef

# -----------------------------------------------------------------------------
# Delays of the layout
# -----------------------------------------------------------------------------

# Hold is tightest at the fast corner and setup at the slow one, so each
# corner runs at that end of its SDF triples
SCAN_CORNERS     ?= fast slow
SCAN_MTM_fast    := min
SCAN_MTM_slow    := max
SCAN_MODE_SDC    := constraints/shift.sdc
SCAN_DELAY_INPUTS = $(SCAN_DB) $(SCAN_MODE_SDC) constraints/common.sdc constraints/grade.sdc \
                    constraints/grade_$(LAYOUT_GRADE).sdc flow/scan_delays.tcl flow/layer_rc.tcl

# The routed database is read here and never made, so it is not a
# prerequisite. The SDF is written again when the content of the database,
# the constraints or the script changes. The digest holds file names without
# their folders, so that a copy of the project and its build keeps the SDF.
$(SCAN_DELAYS)/%.sdf: pnr-tools-present FORCE
	@mkdir -p $(SCAN_DELAYS)
	@sha256sum $(SCAN_DELAY_INPUTS) | awk '{ n = split($$2, p, "/"); print $$1, p[n] }' > $@.inputs.new
	@if [ -f $@ ] && cmp -s $@.inputs.new $@.inputs; then \
		rm $@.inputs.new; echo "$@ is up to date"; \
	else \
		rm -f $@ $@.inputs; echo "writing $@ from $(SCAN_DB)"; \
		start=$$(date +%s); \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 STAGE_DB=$(SCAN_DB) SCAN_CORNER=$* SPEED_GRADE=$(LAYOUT_GRADE) \
			SCAN_SDC=$(SCAN_MODE_SDC) SCAN_SDF=$@ SCAN_EXTRACTION_RULES=$(RCX_RULES) \
			$(PNR_EXE) -no_init -threads 4 -exit flow/scan_delays.tcl > $(SCAN_DELAYS)/$*.log 2>&1 \
			|| { tail -20 $(SCAN_DELAYS)/$*.log; rm -f $@; exit 1; }; \
		mv $@.inputs.new $@.inputs; \
		echo "$@ written in $$(( $$(date +%s) - start )) s"; \
	fi

# -----------------------------------------------------------------------------
# Simulator options
# -----------------------------------------------------------------------------

# The kit's cell models run with their specify blocks, and the SDF gives
# every cell, clock tree and wire its delay. The SRAM keeps its functional
# model, which has no specify block, so the simulator times it at its pins
# and only reports its checks. The report must stay empty in any case.
#
# The SDF holds negative hold limits, which act only with -neg_tchk, through
# the delayed clock and data nets of the cell models. The simulator merely
# reports a violation unless -tchk_xgen lets the notifier set the flop to X,
# so that the chain fails.
#
# $(1) folder, $(2) corner, $(3) SDF
scan_flags = -DFUNCTIONAL -neg_tchk -tchk_xgen -sdf $(SCAN_MTM_$(2)):scan_tb.dut=$(3) -tchk_report $(1)/violations.txt

# $(1) chain table folder, $(2) netlist
scan_sources = -I $(1) $(SCAN_MODELS) $(2) $(SCAN_BENCH)

# The annotation summary and the violation report of one run, in delays.txt,
# with a line "fault ..." for every cell, path or check left without its SDF
# value. The netlist leaves out the antenna diodes, so only the wires to them
# may find no pin.
#
# $(1) folder, $(2) corner, $(3) SDF
define scan_delay_summary
	@annotation=$$(grep -m1 '^\[sdf\]' $(1)/sim.err || true); \
	checks=$$(grep -m1 '^\[tchk\]' $(1)/sim.err || true); \
	field() { printf '%s\n' "$$annotation" | sed -n -E "s|.*$$1.*|\\1 \\2|p"; }; \
	read cells_matched cells_total <<< "$$(field 'cells ([0-9]+)/([0-9]+) matched')"; \
	read cells_missing cells_other <<< "$$(field '\(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch')"; \
	read paths_total paths_applied <<< "$$(field 'IOPATH ([0-9]+) \(([0-9]+) applied')"; \
	read checks_total checks_applied <<< "$$(field 'TIMINGCHECK ([0-9]+) \(([0-9]+) applied')"; \
	read unresolved rest <<< "$$(field ' ([0-9]+) unresolved()')"; \
	read parse_errors rest <<< "$$(field 'parse errors ([0-9]+)()')"; \
	diodes=$$(grep -c -E '^ *\(INTERCONNECT [^ ]+ ANTENNA_[0-9]+/' $(3) || true); \
	setup=$$(sed -n 's/^worst slack max //p' $(SCAN_DELAYS)/$(2).log); \
	hold=$$(sed -n 's/^worst slack min //p' $(SCAN_DELAYS)/$(2).log); \
	{ echo "$(2) corner, $(SCAN_MTM_$(2)) values of $(3)"; \
	  echo "shift-mode worst slack of the same layout and corner: setup $${setup:-?} ns, hold $${hold:-?} ns"; \
	  echo "cells with delays $${cells_matched:-?} of $${cells_total:-?}, path delays $${paths_applied:-?} of $${paths_total:-?}, timing checks $${checks_applied:-?} of $${checks_total:-?}"; \
	  echo "wire delays left without a pin $${unresolved:-?}, to antenna diodes $$diodes"; \
	  if [ -f $(1)/violations.txt ]; then \
		echo "timing check violations $$(( $$(wc -l < $(1)/violations.txt) - 1 ))"; \
	  else echo "fault: no timing check report"; fi; \
	  [ -n "$$annotation" ] || echo "fault: no annotation summary"; \
	  [ "$$cells_matched" = "$$cells_total" ] && [ "$$cells_missing" = 0 ] && [ "$$cells_other" = 0 ] \
		|| echo "fault: cells of the SDF not matched"; \
	  [ -n "$$paths_total" ] && [ "$$paths_applied" = "$$paths_total" ] || echo "fault: path delays not applied"; \
	  [ -n "$$checks_total" ] && [ "$$checks_applied" = "$$checks_total" ] || echo "fault: timing checks not applied"; \
	  [ "$$unresolved" = "$$diodes" ] || echo "fault: $${unresolved:-?} wire delays without a pin, $$diodes to antenna diodes"; \
	  [ "$$parse_errors" = 0 ] || echo "fault: SDF parse errors $${parse_errors:-?}"; \
	  case "$$checks" in *"x-injection ON"*) ;; *) echo "fault: timing checks do not set X";; esac; \
	} > $(1)/delays.txt
endef

# $(1) folder
define scan_expect_delays
	@if grep '^fault' $(1)/delays.txt || ! grep -q '^timing check violations 0$$' $(1)/delays.txt; then \
		cat $(1)/delays.txt; head -20 $(1)/violations.txt 2>/dev/null || true; \
		echo "delays or timing checks failed, see $(1)"; exit 1; \
	fi
endef

# $(1) corner
define scan_corner
	$(call sim_run,$(SCAN_DIR)/sim-$(1),scan_tb,$(call scan_flags,$(SCAN_DIR)/sim-$(1),$(1),$(SCAN_DELAYS)/$(1).sdf) $(call scan_sources,$(SCAN_DIR)/chains,$(SCAN_NETLIST)))
	$(call scan_delay_summary,$(SCAN_DIR)/sim-$(1),$(1),$(SCAN_DELAYS)/$(1).sdf)

endef

# $(1) corner
define scan_judge
	$(call sim_expect_pass,$(SCAN_DIR)/sim-$(1),scan shift simulation at the $(1) corner)
	$(call scan_expect_delays,$(SCAN_DIR)/sim-$(1))

endef

.PHONY: scan-sim scan-sim-fails

# -----------------------------------------------------------------------------
# Shift through every chain
# -----------------------------------------------------------------------------

# The corners run one after the other. The result is written whether the
# bench passes or fails.
scan-sim: sim-tools-present $(addprefix $(SCAN_DELAYS)/,$(addsuffix .sdf,$(SCAN_CORNERS)))
	rm -rf $(SCAN_DIR)/chains
	$(call scan_extract,$(SCAN_NETLIST),$(SCAN_DIR)/chains)
	$(foreach corner,$(SCAN_CORNERS),$(call scan_corner,$(corner)))
	{ echo "# Written by make scan-sim from $(SCAN_BENCH) on $(patsubst $(CURDIR)/%,%,$(SCAN_NETLIST))"; \
	  echo "# with the SDF of $(patsubst $(CURDIR)/%,%,$(SCAN_DB)) in shift mode, written by flow/scan_delays.tcl"; \
	  echo; cat $(SCAN_DIR)/chains/summary.txt; \
	  for corner in $(SCAN_CORNERS); do \
		echo; echo "# -----------------------------------------------------------------------------"; \
		sed 's/^/# /' $(SCAN_DIR)/sim-$$corner/delays.txt; \
		echo "# -----------------------------------------------------------------------------"; \
		echo; cat $(SCAN_DIR)/sim-$$corner/bench.txt; \
	  done; } > $(SCAN_RESULT)
	$(foreach corner,$(SCAN_CORNERS),$(call scan_judge,$(corner)))

# -----------------------------------------------------------------------------
# Broken variants at the fast corner
# -----------------------------------------------------------------------------

# Scan inputs swapped between two chains, and one flop whose hold limit on
# its scan input is raised above every arrival, so that its timing check
# fires. Each must be counted as a failing chain by the bench.
scan-sim-fails: sim-tools-present $(SCAN_DELAYS)/fast.sdf
	rm -rf $(SCAN_DIR)/variant $(SCAN_DIR)/variant-hold
	mkdir -p $(SCAN_DIR)/variant $(SCAN_DIR)/variant-hold
	$(PYTHON) tests/scan/swap_scan_inputs.py --netlist $(SCAN_NETLIST) \
		$(addprefix --cells ,$(SCAN_CELL_MODELS)) --out $(SCAN_DIR)/variant/6_final.v
	$(call scan_extract,$(SCAN_DIR)/variant/6_final.v,$(SCAN_DIR)/variant/chains)
	$(call sim_run,$(SCAN_DIR)/sim-fails,scan_tb,$(call scan_flags,$(SCAN_DIR)/sim-fails,fast,$(SCAN_DELAYS)/fast.sdf) $(call scan_sources,$(SCAN_DIR)/variant/chains,$(SCAN_DIR)/variant/6_final.v))
	$(call sim_expect_caught,$(SCAN_DIR)/sim-fails,swapped scan inputs)

	$(call scan_extract,$(SCAN_NETLIST),$(SCAN_DIR)/variant-hold/chains)
	$(PYTHON) tests/scan/raise_hold_limit.py --sdf $(SCAN_DELAYS)/fast.sdf --netlist $(SCAN_NETLIST) \
		$(addprefix --cells ,$(SCAN_CELL_MODELS)) --out $(SCAN_DIR)/variant-hold/fast.sdf
	$(call sim_run,$(SCAN_DIR)/sim-hold,scan_tb,$(call scan_flags,$(SCAN_DIR)/sim-hold,fast,$(SCAN_DIR)/variant-hold/fast.sdf) $(call scan_sources,$(SCAN_DIR)/variant-hold/chains,$(SCAN_NETLIST)))
	$(call sim_expect_caught,$(SCAN_DIR)/sim-hold,raised hold limit)
	@rows=$$(( $$(wc -l < $(SCAN_DIR)/sim-hold/violations.txt) - 1 )); \
	if [ $$rows -gt 0 ]; then echo "timing check violations $$rows, the first:"; sed -n 2p $(SCAN_DIR)/sim-hold/violations.txt; \
	else echo "the raised hold limit gave no timing check violation"; exit 1; fi
