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
include tools/sim.mk

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------

.PHONY: help bench mutants lock ci signoff clean

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     testbench on the RTL"
	@echo "make synth     synthesis"
	@echo "make place     floorplan, grid, scan and placement"
	@echo "make equiv     equivalence of the placed netlist with the RTL"
	@echo "make early     sign-off's constraint checks on the placed design"
	@echo "make cts       clock trees and timing repair, timed by mode"
	@echo "make grt       global routing, timed by mode"
	@echo "make route     detailed routing, antenna repair and fillers"
	@echo "make gds       metal fill, final report, GDS and routed timing by mode"
	@echo "make clock-table  insertion delay and skew by domain, mode and corner"
	@echo "make occ-sim   capture pulses of each OCC"
	@echo "make xcheck    four-state check of the control outputs after reset"
	@echo "make signoff   the whole flow and the whole sign-off"

lock:
	signoff run $(CONFIG) --only lock --out $(BUILD)/signoff/lock

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: mutants occ-sim occ-sim-fails xcheck xcheck-fails place equiv early check-floorplan
	@cat $(BUILD)/stage_times.txt 2>/dev/null || true

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

signoff: gds clock-table clock-table-fails occ-sim occ-sim-fails xcheck xcheck-fails check-floorplan
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD)/*
