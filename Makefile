# Babbitt-LAP build: technology set-up, synthesis, layout, simulation and sign-off.
# The tool commands live in tools/; this file names the steps and their order.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
-include model/protocol/model.mk

SIGNOFF_CONFIG := signoff/lap.toml
SIGNOFF_JOBS ?= 4

.PHONY: help ci ci-function ci-flow ci-early signoff

help:
	@echo "make ci        what CI runs: bench, coverage and mutants, the flow through placement, equivalence, early sign-off"
	@echo "make signoff   every level from the RTL to GDS, then the whole sign-off and the project's own checks"
	@echo "make model     the Murphi models of the hop protocol (outside CI)"
	@echo "make handoff   the block's views for integration: GDS, LEF, Liberty, netlist, SPEF and SDC"
	@echo "make synth | layout | layout-eco | bench | checks"

# Function: the locked limits, design.json, the testbench on the RTL, its coverage and its mutants. The mutants
# take most of CI's time, so they get six jobs while the flow runs beside them.
CI_FUNCTION_JOBS := 6

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j $(CI_FUNCTION_JOBS)

# Flow through placement, held to the floorplan and scan targets, and its netlist proved equal to the RTL
ci-flow: setup-check layout layout-check layout-check-bad equiv

# Constraints and taps on the placed design
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/6_place.def --out build/ci/early -j $(SIGNOFF_JOBS)

# The function checks in one job slot, and the flow with its early run in the other
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-early

# Every stage from the RTL to GDS, the ECO round included, then the project's own checks and the whole sign-off
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
signoff: layout-eco handoff checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
