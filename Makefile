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

# -----------------------------------------------------------------------------
# Tool invocations
# -----------------------------------------------------------------------------

include tools/synth.mk
include tools/pnr.mk
include tools/handoff.mk
include tools/sim.mk
include tools/scan.mk

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------

.PHONY: help bench mutants coverage function lock ci signoff signoff-base signoff-eco clean power-sources power-sources-check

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
	@echo "make scan-sim  shift through every scan chain of the routed netlist"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC views for the top"
	@echo "make handoff-views  copy the LEF and Liberty views just built into views/"
	@echo "make power-sources  feed points of the IR check under the top's straps"
	@echo "make signoff   the whole flow and the whole sign-off"
	@echo "make eco-bench testbench on the RTL of release 1.2"
	@echo "make eco-function  testbench, coverage and mutants on the RTL of release 1.2"
	@echo "make eco-layout    the metal-only change of release 1.2 on the routed R10"

lock:
	signoff run $(CONFIG) --only lock --out $(BUILD)/signoff/lock

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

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

ci: function eco-function occ-sim occ-sim-fails xcheck xcheck-fails place equiv early check-floorplan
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
SIGNOFF_ARGS ?=

signoff: signoff-base signoff-eco

# Release 1.2 starts from the rebuilt R10, and its sign-off can run beside
# that of R10 (make -j2 signoff). The OCC RTL is the same in both releases.
signoff-eco: eco-synth eco-gds eco-power-sources-check eco-handoff eco-check-floorplan eco-scan-sim eco-xcheck
	$(MAKE) --no-print-directory eco-clock-table
	$(ECO_SIGNOFF) $(SIGNOFF_ARGS)

# The scan shift reads the routed database without naming it, so it runs
# once the layout is made, also under make -j
signoff-base: gds power-sources-check handoff handoff-fails occ-sim occ-sim-fails xcheck xcheck-fails check-floorplan
	$(MAKE) --no-print-directory scan-sim scan-sim-fails
	$(MAKE) --no-print-directory clock-table clock-table-fails CLOCK_STAGE=final
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Release 1.2 sources
# -----------------------------------------------------------------------------

# Release 1.2 is a metal-only change of the routed R10, so rtl/ and tb/ stay
# those of release 1.1. Its RTL and bench are the patches of eco/, applied
# to a copy under ECO_BUILD with a design description of its own.
ECO_CONFIG  := signoff/$(DESIGN)_eco1.toml
ECO_BUILD   ?= $(BUILD)/eco
ECO_SOURCE  := $(ECO_BUILD)/source
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_DESIGN  := $(ECO_SOURCE)/design.json
ECO_INPUTS  := design.json $(sort $(wildcard rtl/*.v tb/*.sv tb/*.svh tb/cells/*.v)) $(ECO_PATCHES) scripts/eco_design.py

.PHONY: eco-source eco-bench eco-mutants eco-coverage eco-function

eco-source: $(ECO_DESIGN)

$(ECO_SOURCE).sha: $(ECO_INPUTS) FORCE
	$(digest)

$(ECO_DESIGN): $(ECO_SOURCE).sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$file; done
	$(PYTHON) scripts/eco_design.py --design design.json --source $(ECO_SOURCE) --out $@

ECO_SIGNOFF = signoff run $(ECO_CONFIG) -D eco=$(ECO_BUILD) -j $(THREADS)

eco-bench: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_BUILD)/signoff/bench

eco-mutants: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench,mutants --out $(ECO_BUILD)/signoff/mutants

eco-coverage: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench,coverage --out $(ECO_BUILD)/signoff/coverage

eco-function: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff/function

include tools/eco.mk

clean:
	rm -rf $(BUILD)/*
