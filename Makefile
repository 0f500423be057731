# -----------------------------------------------------------------------------
# Makefile
# Build, check and sign off the field regulator
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

DESIGN      := field_regulator
BUILD       := build
CONFIG      := signoff/$(DESIGN).toml
THREADS     ?= 8

export PYTHON ?= python3

# Speed grades. The one layout is closed with the constraints of the 135 MHz
# grade and signed off against both grades' configurations. SPEED_GRADE names
# the table of periods and uncertainties that the constraints read
# (constraints/grade.sdc); the project's own timing, clock, hand-off and
# breakdown reports follow it and keep their results apart by grade.
GRADES       := 120 135
LAYOUT_GRADE := 135
SPEED_GRADE  ?= $(LAYOUT_GRADE)
export SPEED_GRADE
GRADE_SDC    := constraints/grade.sdc constraints/grade_$(SPEED_GRADE).sdc
CONFIG_120   := signoff/$(DESIGN).toml
CONFIG_135   := signoff/$(DESIGN)_135.toml

# -----------------------------------------------------------------------------
# Tool invocations
# -----------------------------------------------------------------------------

include tools/synth.mk
include tools/pnr.mk
include tools/handoff.mk
include tools/sim.mk
include tools/scan.mk
include tools/power.mk
include tools/breakdown.mk

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------

.PHONY: help bench bench-135 function-grades mutants coverage function lock ci signoff signoff-inputs clean power-sources power-sources-check

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     testbench on the RTL"
	@echo "make function  testbench, coverage and mutants on the RTL"
	@echo "make synth     synthesis"
	@echo "make place     floorplan, grid, scan and placement"
	@echo "make equiv     equivalence of the placed netlist with the RTL"
	@echo "make early     sign-off's constraint checks on the placed design"
	@echo "make cts       clock trees and timing repair, timed by mode"
	@echo "make grt       global routing, timed by mode"
	@echo "make route     detailed routing, antenna repair and fillers"
	@echo "make gds       metal fill, final report, GDS and routed timing by mode"
	@echo "make clock-table  insertion delay and skew by domain, mode and corner"
	@echo "make fill-timing  metal fill in the sign-off extraction and its cost in slack"
	@echo "make occ-sim   capture pulses of each OCC"
	@echo "make xcheck    four-state check of the control outputs after reset"
	@echo "make bridge-check  host bridge against a core reset, late clear request"
	@echo "make sram-inputs  no SRAM input reached from an asynchronous clear without a register"
	@echo "make scan-sim  shift through every scan chain of the routed netlist"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC views for the top"
	@echo "make handoff-views  copy the LEF and Liberty views just built into views/"
	@echo "make power-sources  feed points of the IR check under the top's straps"
	@echo "make signoff   the whole flow and the whole sign-off"
	@echo "make density   the sign-off's DRC alone with the kit's density rules on"
	@echo "make power-breakdown  power by unit, group and gating from the sign-off's power table"
	@echo "make power-estimate POWER_STAGE=place|grt|final  own power estimate of a layout stage"
	@echo "make idle-power POWER_STAGE=...  idle power from the project's idle bench"
	@echo "make area-breakdown  cell area by unit and group of the routed layout"
	@echo "make path-breakdown  ten worst path groups of each domain, slow corner"
	@echo "make sram-power  SRAM power of R15 at the counted accesses and typical Liberty energies"
	@echo "make read-capture-proof  the SRAM read capture proven equal to that of release 2.1"
	@echo "make grade-power  power of the 135 MHz grade from the 120 MHz workload, an estimate"
	@echo "make capture-report  cells, clock lateness and slack of each SRAM capture group"
	@echo "make scan-enable-check  scan_en fall against the capture launch, routed layout"

lock:
	signoff run $(CONFIG) --only lock --out $(BUILD)/signoff/lock

bench: bench-135
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

# The function checks of the 120 MHz configuration and the bench of the
# 135 MHz one, side by side, each with its own log
function-grades:
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function \
		> $(BUILD)/signoff/function.log 2>&1 & first=$$!; \
	signoff run $(CONFIG_135) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_135 \
		> $(BUILD)/signoff/bench_135.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat $(BUILD)/signoff/function.log $(BUILD)/signoff/bench_135.log; exit $$status

# The testbench with the 135 MHz grade's clk_core period
bench-135:
	signoff run $(CONFIG_135) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_135

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff/coverage

# Every function check that needs only the sources, in one run
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Both grades' configurations get the bench and the early checks. Coverage
# and mutants run on the 120 MHz grade's configuration only, since they judge
# the RTL and the bench, which the grades share; make signoff runs them for
# both.
ci: function-grades occ-sim occ-sim-fails xcheck xcheck-fails bridge-check bridge-check-fails sram-inputs sram-inputs-fails place equiv early check-floorplan
	@cat $(BUILD)/stage_times.txt 2>/dev/null || true

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The IR check feeds each TopMetal1 strap where the chip top's TopMetal2
# straps cross it. The feed points are committed, so the sign-off
# configuration reads them, and the build stops when the grid has moved.
POWER_SOURCES := signoff/power_sources.toml

power-sources: gds
	$(PYTHON) scripts/power_sources.py --def $(FLOW_WORK)/6_final.def --out $(POWER_SOURCES)

power-sources-check: gds
	$(PYTHON) scripts/power_sources.py --def $(FLOW_WORK)/6_final.def --out $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml $(POWER_SOURCES) || \
		{ echo "$(POWER_SOURCES) differs from the routed grid: run make power-sources"; exit 1; }

# The clock table is measured on the routed design. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS    ?=
SIGNOFF_THREADS ?= 7

# The hand-off views, the clock table and the sign-off are made for each grade
# on the one layout. The two sign-off runs go side by side, each with its own
# threads and log; each writes its own rows of runs/signoff.csv at its end.
GRADE_TARGETS := handoff handoff-fails scan-enable-check scan-enable-check-fails

# The layout, views, clock tables and the project's own checks, which the
# sign-off runs read
signoff-inputs: gds power-sources-check occ-sim occ-sim-fails xcheck xcheck-fails bridge-check bridge-check-fails sram-inputs sram-inputs-fails check-floorplan
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory $(GRADE_TARGETS) SPEED_GRADE=$(grade) &&) true
	$(MAKE) --no-print-directory scan-sim scan-sim-fails
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory clock-table clock-table-fails CLOCK_STAGE=final SPEED_GRADE=$(grade) &&) true

signoff: signoff-inputs
	@mkdir -p $(BUILD)/signoff
	@echo "signing off $(CONFIG_120) and $(CONFIG_135) side by side"
	@signoff run $(CONFIG_120) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff/$(DESIGN).log 2>&1 & first=$$!; \
	signoff run $(CONFIG_135) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff/$(DESIGN)_135.log 2>&1 & second=$$!; \
	status=0; wait $$first || status=1; wait $$second || status=1; \
	for log in $(BUILD)/signoff/$(DESIGN).log $(BUILD)/signoff/$(DESIGN)_135.log; do echo "== $$log"; cat $$log; done; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$(DESIGN).log || status=1; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$(DESIGN)_135.log || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# SRAM inputs at a core reset
# -----------------------------------------------------------------------------

# Every SRAM input must come through logic only from registers without an
# asynchronous clear or set, so that a core reset moves no macro pin between
# clock edges. The check reads the synthesized netlist and the Liberty files
# of synthesis.
SRAM_INPUTS_DIR   := $(BUILD)/sram_inputs
SRAM_INPUT_CHECK  := $(PYTHON) scripts/sram_input_check.py $(addprefix --liberty ,$(SYNTH_LIBERTY))

.PHONY: sram-inputs sram-inputs-fails

sram-inputs: synth
	@mkdir -p $(SRAM_INPUTS_DIR)
	$(SRAM_INPUT_CHECK) --top $(DESIGN) --netlist $(SYNTH_NETLIST) > $(SRAM_INPUTS_DIR)/check.txt 2>&1 \
		|| { cat $(SRAM_INPUTS_DIR)/check.txt; exit 1; }
	@cat $(SRAM_INPUTS_DIR)/check.txt

# A flop with its reset pin on a net before an address pin, a netlist without
# a macro and a cut-off netlist are refused
sram-inputs-fails:
	@mkdir -p $(SRAM_INPUTS_DIR)
	@for case in async_clear:'address_q_reg[0] (sg13g2_dfrbpq_1) RESET_B on rst_n drives u_sram/A_ADDR[0]' \
	             no_macro:'no SRAM macro in the netlist' \
	             unreadable:'the netlist ends early'; do \
		status=0; $(SRAM_INPUT_CHECK) --top sram_case --netlist tests/sram_inputs/$${case%%:*}.v \
			> $(SRAM_INPUTS_DIR)/$${case%%:*}.txt 2>&1 || status=$$?; \
		if [ $$status = 1 ] && grep -qF "$${case#*:}" $(SRAM_INPUTS_DIR)/$${case%%:*}.txt; then \
			echo "refused as it should be: $$(grep -F "$${case#*:}" $(SRAM_INPUTS_DIR)/$${case%%:*}.txt | head -1)"; \
		else \
			cat $(SRAM_INPUTS_DIR)/$${case%%:*}.txt; \
			echo "sram_input_check did not refuse tests/sram_inputs/$${case%%:*}.v (exit $$status)"; exit 1; \
		fi; \
	done

# -----------------------------------------------------------------------------
# Scan enable in capture
# -----------------------------------------------------------------------------

.PHONY: scan-enable-check scan-enable-check-fails

# The report must hold a row with pins and a slack of at least 0 for each of
# the four domains and end met. A missing report or row, a domain without
# pins or a slack that is not a number fails.
#
# $(1) report
define scan_enable_judge
{ test -s $(1) || { echo "no scan enable report $(1)"; false; }; } && \
awk 'BEGIN { split("clk_core clk_dac clk_adc hclk", wanted, " ") } \
	$$1 ~ /^(clk_core|clk_dac|clk_adc|hclk)$$/ && NF == 8 { \
		if ($$4 ~ /^[0-9]+$$/ && $$4 > 0 && $$7 ~ /^-?[0-9]+\.[0-9]+$$/ && $$7 >= 0) met[$$1] = 1; \
		rows[$$1]++ } \
	/^result: met in every domain$$/ { result = 1 } \
	END { status = result ? 0 : 1; \
		for (i = 1; i <= 4; i++) if (rows[wanted[i]] != 1 || !met[wanted[i]]) { \
			print "scan enable bound not met in " wanted[i]; status = 1 } \
		exit status }' $(1)
endef

# Both grades run on the one layout: SPEED_GRADE=120 and SPEED_GRADE=135
scan-enable-check: pnr-tools-present
	@mkdir -p $(SCAN_ENABLE_DIR)
	rm -f $(SCAN_ENABLE_DIR)/check.txt
	$(call scan_enable_run,constraints/capture_scan_enable.sdc,$(SCAN_ENABLE_DIR)/check.txt) \
		|| { tail -5 $(SCAN_ENABLE_DIR)/check.log; cat $(SCAN_ENABLE_DIR)/check.txt 2>/dev/null; exit 1; }
	@$(call scan_enable_judge,$(SCAN_ENABLE_DIR)/check.txt) || { cat $(SCAN_ENABLE_DIR)/check.txt; exit 1; }
	@echo "scan enable fall, $(SPEED_GRADE) MHz grade:"; cat $(SCAN_ENABLE_DIR)/check.txt

# A clk_dac bound cut below the tree's delay must stop the check in that
# domain, and the judge must refuse its report. A margin that asks more clock
# latency allowance than any layout has must stop it in clk_core and clk_dac.
scan-enable-check-fails: pnr-tools-present
	@mkdir -p $(SCAN_ENABLE_DIR)
	rm -f $(SCAN_ENABLE_DIR)/bound_too_short.txt
	@if $(call scan_enable_run,tests/scan_enable/bound_too_short.sdc,$(SCAN_ENABLE_DIR)/bound_too_short.txt); then \
		echo "scan_enable_check.tcl passed a bound below the tree's delay"; exit 1; fi
	@grep -E '^clk_dac +clk_dac ' $(SCAN_ENABLE_DIR)/bound_too_short.txt
	@grep -q '^fault: clk_dac: slack -' $(SCAN_ENABLE_DIR)/bound_too_short.txt \
		|| { echo "the check failed, but not on the clk_dac bound"; cat $(SCAN_ENABLE_DIR)/bound_too_short.txt; exit 1; }
	@if $(call scan_enable_judge,$(SCAN_ENABLE_DIR)/bound_too_short.txt); then \
		echo "the judge passed a report with a negative slack"; exit 1; fi
	@echo "scan_enable_check.tcl and the judge refused the cut bound, as they must"
	rm -f $(SCAN_ENABLE_DIR)/margin_too_small.txt
	@if $(call scan_enable_run,tests/scan_enable/margin_too_small.sdc,$(SCAN_ENABLE_DIR)/margin_too_small.txt); then \
		echo "scan_enable_check.tcl passed a clock latency allowance below its margin"; exit 1; fi
	@grep -q '^fault: clk_core: clock latency allowance ' $(SCAN_ENABLE_DIR)/margin_too_small.txt \
		&& grep -q '^fault: clk_dac: clock latency allowance ' $(SCAN_ENABLE_DIR)/margin_too_small.txt \
		|| { echo "the check failed, but not on the allowances"; cat $(SCAN_ENABLE_DIR)/margin_too_small.txt; exit 1; }
	@echo "scan_enable_check.tcl refused allowances below the margin, as it must"

# -----------------------------------------------------------------------------
# The SRAM read capture against release 2.1
# -----------------------------------------------------------------------------

# Release 3.0 changed the read capture (whole words, registered enables) and
# meant to keep the function. The proof takes the RTL of release 2.1 out of
# the repository's history and the current RTL, makes a miter of the two with
# the unchanged units as black boxes (tests/formal/read_capture.ys) and
# proves it for every reachable state. Its failing variant plants a wrong
# record select in the current RTL and must show a difference.
PROOF_DIR    := $(BUILD)/formal
PROOF_GOLD   := a540346
PROOF_SBY    := cd tests/formal && sby -f

.PHONY: read-capture-proof read-capture-proof-fails

define proof_sides
	rm -rf $(PROOF_DIR)/gold $(PROOF_DIR)/gate
	mkdir -p $(PROOF_DIR)/gold $(PROOF_DIR)/gate
	for file in $$(git ls-tree --name-only $(PROOF_GOLD) rtl/); do \
		git show $(PROOF_GOLD):$$file > $(PROOF_DIR)/gold/$$(basename $$file); done
	cp rtl/*.v $(PROOF_DIR)/gate/
endef

define proof_miter
	yosys -q -l $(PROOF_DIR)/miter.log -p "script tests/formal/read_capture.ys; write_rtlil $(PROOF_DIR)/miter.il" \
		> /dev/null || { tail -20 $(PROOF_DIR)/miter.log; exit 1; }
endef

read-capture-proof:
	$(proof_sides)
	$(proof_miter)
	@start=$$(date +%s); status=0; \
	$(PROOF_SBY) -d ../../$(PROOF_DIR)/prove read_capture.sby prove > ../../$(PROOF_DIR)/prove.log 2>&1 || status=$$?; \
	cd ../..; tail -3 $(PROOF_DIR)/prove.log; \
	echo "read-capture-proof $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES); \
	grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/prove.log || { echo "the read capture is not proven equal to release 2.1 (exit $$status)"; exit 1; }
	@echo "the read capture is proven equal to that of release 2.1"

read-capture-proof-fails:
	$(proof_sides)
	patch -s -p2 -d $(PROOF_DIR)/gate < tests/formal/record_capture_wrong_select.patch
	$(proof_miter)
	@status=0; $(PROOF_SBY) -d ../../$(PROOF_DIR)/fails read_capture.sby bmc > ../../$(PROOF_DIR)/fails.log 2>&1 || status=$$?; \
	cd ../..; tail -3 $(PROOF_DIR)/fails.log; \
	if grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/fails.log && grep -q 'Assert failed in miter' $(PROOF_DIR)/fails.log; then \
		echo "the proof found the planted record select, as it must"; \
	else echo "the proof did not find the planted record select (exit $$status)"; exit 1; fi

# -----------------------------------------------------------------------------
# Density run
# -----------------------------------------------------------------------------

# The sign-off keeps the kit's density rules off, because TopMetal2 belongs to
# the chip top. This run is the drc check alone with them on, from a copy of
# the configuration in the build folder. The verdict is read from its report.
DENSITY_DIR := $(BUILD)/density

.PHONY: density

density: gds
	@mkdir -p $(DENSITY_DIR)
	sed -e 's/^density = false/density = true/' signoff/$(DESIGN)_common.toml > $(DENSITY_DIR)/common.toml
	sed -e 's|"signoff/$(DESIGN)_common.toml"|"$(DENSITY_DIR)/common.toml"|' $(CONFIG) > $(DENSITY_DIR)/$(DESIGN).toml
	signoff run $(DENSITY_DIR)/$(DESIGN).toml --only drc -j $(THREADS) --out $(DENSITY_DIR)/run

# -----------------------------------------------------------------------------
# SRAM power at the counted accesses
# -----------------------------------------------------------------------------

# The macros' reads and writes of R15's workload priced at the typical
# Liberty energies, beside the sign-off's SRAM figure (an estimate)
SRAM_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_POWER   := $(PYTHON) scripts/sram_power.py --breakdown runs/R15/breakdown.csv \
	--record runs/R15/breakdown.rst --signoff runs/signoff.csv

.PHONY: sram-power sram-power-fails

sram-power:
	$(SRAM_POWER) --liberty $(SRAM_LIBERTY) --remove-record-reads 72720 --remove-record-reads 84672

# A clock pin without its read energy and a table short of values are refused
sram-power-fails:
	@mkdir -p $(BUILD)/power
	@for case in sram_no_read_power:'no internal power for A_MEN & !A_WEN & A_REN' \
	             sram_unparsed_table:'2 values on 3 slew points'; do \
		status=0; $(SRAM_POWER) --liberty tests/cases/$${case%%:*}.lib \
			> /dev/null 2> $(BUILD)/power/$${case%%:*}.txt || status=$$?; \
		if [ $$status != 0 ] && grep -qF "$${case#*:}" $(BUILD)/power/$${case%%:*}.txt; then \
			echo "refused as it should be: $$(cat $(BUILD)/power/$${case%%:*}.txt)"; \
		else \
			cat $(BUILD)/power/$${case%%:*}.txt; \
			echo "sram_power did not refuse tests/cases/$${case%%:*}.lib (exit $$status)"; exit 1; \
		fi; \
	done

# -----------------------------------------------------------------------------
# Power breakdown of a layout
# -----------------------------------------------------------------------------

# The sign-off's power table and activity of the workload, with the routed
# and the synthesized netlist that it was made from
POWER_RUN      ?= $(BUILD)/signoff/$(DESIGN)
POWER_TABLE    ?= $(POWER_RUN)/power/instances.tsv
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_NETLIST  ?= $(FLOW_RESULTS)/6_final.v
POWER_SYNTH    ?= $(BUILD)/synth/$(DESIGN).v
POWER_OUT      ?= $(BUILD)/power/breakdown

.PHONY: power-breakdown power-breakdown-fails

power-breakdown: sram-access
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_TABLE) --netlist $(POWER_NETLIST) \
		--synth $(POWER_SYNTH) --activity $(POWER_ACTIVITY) \
		--accesses $(SRAM_ACCESS_DIR)/run.log --out $(POWER_OUT)

# A power table without its switching column is refused
power-breakdown-fails:
	mkdir -p $(POWER_OUT)-fails
	@status=0; $(PYTHON) scripts/power_breakdown.py --instances tests/cases/power_no_switching.tsv \
		--netlist $(POWER_NETLIST) --synth $(POWER_SYNTH) --out $(POWER_OUT)-fails \
		2> $(POWER_OUT)-fails/error.txt || status=$$?; \
	if [ $$status != 0 ] && grep -q 'has no column switching_w' $(POWER_OUT)-fails/error.txt; then \
		echo "refused as it should be: $$(cat $(POWER_OUT)-fails/error.txt)"; \
	else \
		cat $(POWER_OUT)-fails/error.txt; \
		echo "power breakdown did not refuse a table without switching power (exit $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)/*
