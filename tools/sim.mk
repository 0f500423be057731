# -----------------------------------------------------------------------------
# sim.mk
# Simulator invocations of the OCC and four-state checks
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Tools and files
# -----------------------------------------------------------------------------

SIM_EXE       ?= $(shell command -v poppy)
SIM_DIR       := $(BUILD)/sim
SIM_THREADS   ?= 4
SIM_OPTIONS   := --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps

SIM_CELLS     := $(sort $(wildcard tb/cells/*.v))
SRAM_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

OCC_WRAPPERS  := rtl/sync_bit.v rtl/clock_gate.v rtl/clock_mux.v
# The OCC bench runs at the functional periods of each speed grade, those of
# constraints/grade_120.sdc and grade_135.sdc in picoseconds, and writes the
# result of each grade
OCC_GRADES    := 120 135
OCC_PERIODS_120 := -G CORE_PERIOD=8333 -G DAC_PERIOD=5303
OCC_PERIODS_135 := -G CORE_PERIOD=7407 -G DAC_PERIOD=4713
# The bridge is named apart, because its broken variant takes its place
XCHECK_OTHERS := $(filter-out rtl/ahb_bridge.v,$(sort $(wildcard rtl/*.v)))

.PHONY: occ-sim $(addprefix occ-sim-,$(OCC_GRADES)) occ-sim-fails xcheck xcheck-fails sim-tools-present

# -----------------------------------------------------------------------------
# Run and judge
# -----------------------------------------------------------------------------

# $(1) folder, $(2) top, $(3) sources. The bench's own lines go to
# bench.txt, without the simulator's report of $error.
define sim_run
	rm -rf $(1)
	mkdir -p $(1)
	@echo "simulating $(2) in $(1)"
	@start=$$(date +%s.%N); status=0; \
	$(SIM_EXE) sim $(SIM_OPTIONS) --top $(2) $(3) > $(1)/sim.log 2> $(1)/sim.err || status=$$?; \
	echo $$status > $(1)/status; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f s\n", end - start }' > $(1)/seconds; \
	sed -e '/^ERROR: /{N;/\n *Time: /d;}' $(1)/sim.log > $(1)/bench.txt
endef

# A pass needs exit 0 and a last line with no failure
define sim_expect_pass
	@if [ "$$(cat $(1)/status)" = 0 ] && tail -1 $(1)/bench.txt | grep -q -E '^[1-9][0-9]* passed, 0 failed$$'; then \
		echo "$(2) passed in $$(cat $(1)/seconds): $$(tail -1 $(1)/bench.txt)"; \
	else \
		cat $(1)/sim.err; tail -20 $(1)/sim.log; grep '^FAIL' $(1)/bench.txt | head -5 || true; \
		echo "$(2) failed (exit $$(cat $(1)/status)), see $(1)/sim.log"; exit 1; \
	fi
endef

# A broken variant is caught when the bench itself counts a failure. A
# compile error or a crash leaves no count and is not taken as caught.
define sim_expect_caught
	@if [ "$$(cat $(1)/status)" != 0 ] && tail -1 $(1)/bench.txt | grep -q -E '^[0-9]+ passed, [1-9][0-9]* failed$$'; then \
		grep '^FAIL' $(1)/bench.txt | head -5; \
		echo "$(2) caught in $$(cat $(1)/seconds): $$(tail -1 $(1)/bench.txt)"; \
	else \
		cat $(1)/sim.err; tail -20 $(1)/sim.log; \
		echo "$(2) was not caught (exit $$(cat $(1)/status)), see $(1)/sim.log"; exit 1; \
	fi
endef

tools-present: sim-tools-present

sim-tools-present:
	@test -x "$(SIM_EXE)" || { echo "missing simulator"; exit 1; }

# -----------------------------------------------------------------------------
# OCC capture pulses
# -----------------------------------------------------------------------------

# The result is written whether the bench passes or fails
occ-sim: $(addprefix occ-sim-,$(OCC_GRADES))

$(addprefix occ-sim-,$(OCC_GRADES)): occ-sim-%: sim-tools-present
	$(call sim_run,$(SIM_DIR)/occ_$*,occ_tb,$(OCC_PERIODS_$*) rtl/occ.v $(OCC_WRAPPERS) $(SIM_CELLS) tests/occ/occ_tb.sv)
	{ echo "# Written by make occ-sim from tests/occ/occ_tb.sv, $* MHz grade"; echo; cat $(SIM_DIR)/occ_$*/bench.txt; } \
		> tests/occ/occ_result_$*.txt
	$(call sim_expect_pass,$(SIM_DIR)/occ_$*,OCC simulation of the $* MHz grade)

occ-sim-fails: sim-tools-present
	rm -rf $(SIM_DIR)/occ-variant
	mkdir -p $(SIM_DIR)/occ-variant/rtl
	cp rtl/occ.v $(SIM_DIR)/occ-variant/rtl/
	patch -s -p1 -d $(SIM_DIR)/occ-variant < tests/occ/occ_three_pulses.patch
	$(call sim_run,$(SIM_DIR)/occ-fails,occ_tb,$(SIM_DIR)/occ-variant/rtl/occ.v $(OCC_WRAPPERS) $(SIM_CELLS) tests/occ/occ_tb.sv)
	$(call sim_expect_caught,$(SIM_DIR)/occ-fails,three-pulse OCC)

# -----------------------------------------------------------------------------
# Four-state control outputs after reset
# -----------------------------------------------------------------------------

xcheck: sim-tools-present
	$(call sim_run,$(SIM_DIR)/xcheck,xcheck_tb,-DFUNCTIONAL rtl/ahb_bridge.v $(XCHECK_OTHERS) $(SIM_CELLS) $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv)
	@cat $(SIM_DIR)/xcheck/bench.txt
	$(call sim_expect_pass,$(SIM_DIR)/xcheck,four-state simulation)

xcheck-fails: sim-tools-present
	rm -rf $(SIM_DIR)/xcheck-variant
	mkdir -p $(SIM_DIR)/xcheck-variant/rtl
	cp rtl/ahb_bridge.v $(SIM_DIR)/xcheck-variant/rtl/
	patch -s -p1 -d $(SIM_DIR)/xcheck-variant < tests/xcheck/rdata_no_reset.patch
	$(call sim_run,$(SIM_DIR)/xcheck-fails,xcheck_tb,-DFUNCTIONAL $(SIM_DIR)/xcheck-variant/rtl/ahb_bridge.v $(XCHECK_OTHERS) $(SIM_CELLS) $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv)
	$(call sim_expect_caught,$(SIM_DIR)/xcheck-fails,read data without reset)

# -----------------------------------------------------------------------------
# SRAM accesses of the workload
# -----------------------------------------------------------------------------

SRAM_ACCESS_DIR   := $(SIM_DIR)/sram_access
SRAM_ACCESS_BENCH := tb/regulator_model.sv tb/cavity_model.sv tb/field_regulator_tb.sv
SRAM_ACCESS_BIND  := tests/power/sram_access.sv

.PHONY: sram-access

# The bench imports CAVITIES from two packages, which the four-state run
# refuses as ambiguous, so the bench is verilated as the sign-off runs it.
sram-access: sim-tools-present
	rm -rf $(SRAM_ACCESS_DIR)
	mkdir -p $(SRAM_ACCESS_DIR)
	$(SIM_EXE) verilate --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps \
		--top-module field_regulator_tb -DFUNCTIONAL -Wno-fatal +incdir+tb \
		--Mdir $(SRAM_ACCESS_DIR)/obj \
		$(sort $(wildcard rtl/*.v)) $(SIM_CELLS) $(SRAM_MODELS) $(SRAM_ACCESS_BENCH) $(SRAM_ACCESS_BIND) \
		> $(SRAM_ACCESS_DIR)/build.log 2>&1 || { tail -20 $(SRAM_ACCESS_DIR)/build.log; exit 1; }
	$(SRAM_ACCESS_DIR)/obj/Vfield_regulator_tb +test=workload > $(SRAM_ACCESS_DIR)/run.log
	@grep -q '^BENCH PASS' $(SRAM_ACCESS_DIR)/run.log && grep -q '^SRAM window' $(SRAM_ACCESS_DIR)/run.log || \
		{ tail -20 $(SRAM_ACCESS_DIR)/run.log; echo "workload with SRAM counts failed"; exit 1; }
	@grep '^SRAM' $(SRAM_ACCESS_DIR)/run.log
# -----------------------------------------------------------------------------
# Host bridge against a core reset
# -----------------------------------------------------------------------------

# The bench runs at the clk_core period of each speed grade in picoseconds.
# The synchronizer model takes the place of rtl/sync_bit.v, so that a clear
# request can reach hclk one cycle late.
BRIDGE_GRADES      := 120 135
BRIDGE_PERIODS_120 := -G CORE_PERIOD=8333
BRIDGE_PERIODS_135 := -G CORE_PERIOD=7407
BRIDGE_UNITS       := rtl/clear_handshake.v rtl/reset_sync.v tests/bridge/sync_bit_late.v
BRIDGE_BENCH       := tests/bridge/bridge_tb.sv

.PHONY: bridge-check $(addprefix bridge-check-,$(BRIDGE_GRADES)) bridge-check-fails

bridge-check: $(addprefix bridge-check-,$(BRIDGE_GRADES))

$(addprefix bridge-check-,$(BRIDGE_GRADES)): bridge-check-%: sim-tools-present
	$(call sim_run,$(SIM_DIR)/bridge_$*,bridge_tb,$(BRIDGE_PERIODS_$*) rtl/ahb_bridge.v $(BRIDGE_UNITS) $(BRIDGE_BENCH))
	@grep -E '^(Core period|Data phase|[0-9]+ steps)' $(SIM_DIR)/bridge_$*/bench.txt || true
	$(call sim_expect_pass,$(SIM_DIR)/bridge_$*,bridge check of the $* MHz grade)

bridge-check-fails: sim-tools-present
	rm -rf $(SIM_DIR)/bridge-variant
	mkdir -p $(SIM_DIR)/bridge-variant/rtl
	cp rtl/ahb_bridge.v $(SIM_DIR)/bridge-variant/rtl/
	patch -s -p1 -d $(SIM_DIR)/bridge-variant < tests/bridge/bridge_two_settle_cycles.patch
	$(call sim_run,$(SIM_DIR)/bridge-fails,bridge_tb,$(BRIDGE_PERIODS_120) $(SIM_DIR)/bridge-variant/rtl/ahb_bridge.v $(BRIDGE_UNITS) $(BRIDGE_BENCH))
	$(call sim_expect_caught,$(SIM_DIR)/bridge-fails,answer after two settle cycles)
