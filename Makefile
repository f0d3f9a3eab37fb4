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
	@echo "make ci        what CI runs: bench and mutants, the flow through placement, equivalence, early sign-off"
	@echo "make signoff   every level from the RTL to GDS, then the whole sign-off and the project's own checks"
	@echo "make model     the Murphi models of the hop protocol (outside CI)"
	@echo "make handoff   the block's views for integration: GDS, LEF, Liberty, netlist, SPEF and SDC"
	@echo "make synth | layout | layout-eco | bench | checks"

# Function: the locked limits, design.json, the testbench on the RTL and its mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/ci/function -j $(SIGNOFF_JOBS)

# Flow through placement, held to the floorplan and scan targets, and its netlist proved equal to the RTL
ci-flow: setup-check layout layout-check layout-check-bad equiv

# Constraints and taps on the placed design
ci-early: layout
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/6_place.def --out build/ci/early -j $(SIGNOFF_JOBS)

ci: ci-function ci-flow ci-early

# Every stage from the RTL to GDS, the ECO round included, then the project's own checks and the whole sign-off
signoff: layout-eco handoff checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
