# Babbitt-LAP build: technology set-up, synthesis, layout, simulation and sign-off.
# The tool commands live in tools/; this file names the steps and their order.

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Functional ECO on the routed database of the release: the patches that make the new sources, applied to a copy
ECO_PATCHES ?= eco/rtl.patch eco/bench.patch
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_SOURCE_FOLDERS := rtl model tb tests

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
	@echo "make eco-source | eco-synth | eco-layout | eco-equiv | eco-timing | eco-checks | eco-handoff"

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

# The ECO's testbench on its patched copy of the RTL and testbench
ECO_SIGNOFF_CONFIG := signoff/lap-eco1.toml

ci-eco-bench: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/ci/eco-bench -j $(CI_ECO_BENCH_JOBS)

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

# Release 1.0 from the RTL to GDS, the ECO round included, and release 1.1 as the functional ECO on its routed
# database, each with the project's own checks, its hand-off views and its whole sign-off. Under make signoff the
# ECO's sign-off waits for release 1.0's, so that one whole sign-off runs at a time with SIGNOFF_JOBS, while with
# make -j 2 the ECO's build and checks run beside release 1.0's sign-off. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the main figures.
.PHONY: signoff-release signoff-eco

signoff: signoff-release signoff-eco

SIGNOFF_ECO_AFTER := $(if $(filter signoff,$(MAKECMDGOALS)),| signoff-release)

signoff-release: layout-eco handoff checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-eco: eco-layout eco-handoff eco-checks $(SIGNOFF_ECO_AFTER)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Sources of the ECO: a fresh copy of the RTL, the model, the testbench and the tests with every patch of
# ECO_PATCHES applied in order. A listed patch that is missing, a reject or a fuzzy hunk stops the build.
.PHONY: eco-source

eco-source: $(ECO_SOURCE)/stamp

$(ECO_DIR)/source.sha256: FORCE
	@test -n "$(strip $(ECO_PATCHES))" || { echo "eco: ECO_PATCHES names no patch"; exit 1; }
	@for patch in $(ECO_PATCHES); do test -f $$patch || { echo "eco: patch $$patch is missing"; exit 1; }; done
	$(call content_stamp,$$(find $(ECO_SOURCE_FOLDERS) -type f | sort) $(ECO_PATCHES),echo patches $(ECO_PATCHES))

$(ECO_SOURCE)/stamp: $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_SOURCE_FOLDERS) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCE) < $$patch \
	    || { echo "eco: $$patch does not apply cleanly"; rm -rf $(ECO_SOURCE); exit 1; }; \
	done
	@touch $@

# The [frozen] exceptions of the ECO's sign-off are generated from its change report and committed; a list that no
# longer matches the ECO's database fails here
.PHONY: eco-frozen-check eco-frozen-check-bad
eco-frozen-check: $(ECO_STEM)_changes.txt scripts/eco_frozen.py
	@python3 scripts/eco_frozen.py $< $(ECO_DIR)/frozen.toml
	@cmp -s $(ECO_DIR)/frozen.toml signoff/lap-eco1-frozen.toml \
	  || { echo "eco-frozen-check: signoff/lap-eco1-frozen.toml differs from the ECO's change report"; exit 1; }
	@echo "eco-frozen-check: the committed exceptions match the ECO's change report"

# The same comparison must fail when one removed cell is missing from the report
eco-frozen-check-bad: $(ECO_STEM)_changes.txt scripts/eco_frozen.py
	@sed '0,/^removed /{/^removed /d}' $< > $(ECO_DIR)/changes_one_short.txt
	@python3 scripts/eco_frozen.py $(ECO_DIR)/changes_one_short.txt $(ECO_DIR)/frozen_one_short.toml
	@if cmp -s $(ECO_DIR)/frozen_one_short.toml signoff/lap-eco1-frozen.toml; then \
	  echo "eco-frozen-check-bad: FAIL, a report one cell short still matched"; exit 1; \
	else echo "eco-frozen-check-bad: a report one cell short does not match, as it must"; fi
