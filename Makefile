# Babbitt-LAP build: technology set-up, synthesis, layout, simulation and sign-off.
# The tool commands live in tools/; this file names the steps and their order.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
-include model/protocol/model.mk

SIGNOFF_CONFIG := signoff/lap.toml
SIGNOFF_JOBS ?= 4

.PHONY: help ci ci-function ci-bench ci-coverage ci-mutants ci-eco-bench ci-flow ci-early signoff

help:
	@echo "make ci        what CI runs: bench, ECO bench, coverage and mutants, the flow through placement, equivalence, early sign-off"
	@echo "make signoff   every level from the RTL to GDS, then the whole sign-off and the project's own checks"
	@echo "make model     the Murphi models of the hop protocol (outside CI)"
	@echo "make handoff   the block's views for integration: GDS, LEF, Liberty, netlist, SPEF and SDC"
	@echo "make synth | layout | layout-eco | bench | checks"

# Function: the locked limits, design.json, the testbench on the RTL, its coverage and its mutants. The sign-off
# command builds a simulator of its own for the bench, for coverage and for the mutants, about two minutes each
# with four compiler processes. Each group runs as a sign-off of its own, so the builds start together, and the
# fifty mutants' runs and proofs follow their build.
CI_BENCH_JOBS := 4
CI_COVERAGE_JOBS := 4
CI_MUTANTS_JOBS := 12
CI_ECO_BENCH_JOBS := 4

ci-function: ci-bench ci-coverage ci-mutants ci-eco-bench

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/ci/bench -j $(CI_BENCH_JOBS)

ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/ci/coverage -j $(CI_COVERAGE_JOBS)

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/ci/mutants -j $(CI_MUTANTS_JOBS)

# Stand-in for the ECO's testbench on its patched copy of the RTL: a second bench run of the release, at the same
# cost. Once the ECO's sign-off configuration and eco-source are in, this target takes eco-source as its
# prerequisite and its recipe becomes
#   signoff run signoff/lap-eco1.toml --only lock,design,bench --out build/ci/eco-bench -j $(CI_ECO_BENCH_JOBS)
ci-eco-bench:
	signoff run $(SIGNOFF_CONFIG) --only bench --out build/ci/bench2 -j $(CI_ECO_BENCH_JOBS)

# Flow through placement, held to the floorplan and scan targets, and its netlist proved equal to the RTL
ci-flow: setup-check layout layout-check layout-check-bad equiv

# Constraints and taps on the placed design, beside the checks of the flow. Its six timing sessions (two modes at
# three corners) run at once.
CI_EARLY_JOBS := 6

ci-early: layout
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/6_place.def --out build/ci/early -j $(CI_EARLY_JOBS)

# Everything above side by side
ci:
	$(MAKE) --no-print-directory -j 8 ci-function ci-flow ci-early

# One full run behind the stage margin table: the layout, the sign-off timing of it, and the dumps of every stage
# against that timing, in build/margins/runs/MARGINS_RUN. PLACE_SEED draws another placement.
MARGINS_RUN ?= first
MARGINS_SIGNOFF_OUT := build/margins/signoff-$(MARGINS_RUN)

.PHONY: margins-run
margins-run: layout-eco
	signoff run $(SIGNOFF_CONFIG) --only slack --out $(MARGINS_SIGNOFF_OUT) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory margins MARGINS_DIR=build/margins/runs/$(MARGINS_RUN) MARGINS_SIGNOFF=$(MARGINS_SIGNOFF_OUT)

# Every stage from the RTL to GDS, the ECO round included, then the project's own checks and the whole sign-off
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
signoff: layout-eco handoff checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
