# Babbitt-LAP build: technology set-up, synthesis, layout, simulation and sign-off.
# The tool commands live in tools/; this file names the steps and their order.

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Functional ECO on a routed database: the patches that make the new sources, applied to a copy. Release 1.1 was
# such an ECO on release 1.0 (commit 79da99c builds both); its patches are now part of the sources, so none is
# named by default.
ECO_PATCHES ?=
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_SOURCE_FOLDERS := rtl model tb tests

include tools/tools.mk
-include model/protocol/model.mk

SIGNOFF_CONFIG := signoff/lap.toml
SIGNOFF_JOBS ?= 4

.PHONY: help ci ci-function ci-bench ci-coverage ci-mutants ci-flow ci-early signoff

help:
	@echo "make ci        what CI runs: bench, coverage and mutants, the flow through placement, equivalence, early sign-off"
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

ci-function: ci-bench ci-coverage ci-mutants

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/ci/bench -j $(CI_BENCH_JOBS)

ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/ci/coverage -j $(CI_COVERAGE_JOBS)

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/ci/mutants -j $(CI_MUTANTS_JOBS)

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

# One full run behind the stage margin table: the layout up to the ECO round, the sign-off timing of it, and the
# dumps of every stage against that timing, in build/margins/runs/MARGINS_RUN. The power recovery comes after the
# table's routed block, because it spends the slack that the margins leave. PLACE_SEED draws another placement,
# and LAYOUT_DIR=build/margins/NAME/layout lets runs go side by side.
MARGINS_RUN ?= first
MARGINS_SIGNOFF_OUT := build/margins/signoff-$(MARGINS_RUN)

.PHONY: margins-run
margins-run: layout-eco
	signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT_DIR) -D final=12_final --only slack --out $(MARGINS_SIGNOFF_OUT) \
	  -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory margins MARGINS_DIR=build/margins/runs/$(MARGINS_RUN) MARGINS_SIGNOFF=$(MARGINS_SIGNOFF_OUT)

# The release from the RTL to GDS, the ECO round and the power recovery included, with its hand-off views, the
# project's own checks and the whole sign-off, then the correlation of the flow's extraction and timing with that
# sign-off run. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
.PHONY: signoff-release signoff-correlate

signoff: signoff-correlate

signoff-release: layout-release handoff checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-correlate: signoff-release
	$(MAKE) --no-print-directory -k correlate correlate-bad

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
ECO_FROZEN ?= signoff/$(ECO_NAME)-frozen.toml
.PHONY: eco-frozen-check eco-frozen-check-bad
eco-frozen-check: $(ECO_STEM)_changes.txt scripts/eco_frozen.py
	@python3 scripts/eco_frozen.py $< $(ECO_DIR)/frozen.toml
	@cmp -s $(ECO_DIR)/frozen.toml $(ECO_FROZEN) \
	  || { echo "eco-frozen-check: $(ECO_FROZEN) differs from the ECO's change report"; exit 1; }
	@echo "eco-frozen-check: the committed exceptions match the ECO's change report"

# The same comparison must fail when one removed cell is missing from the report
eco-frozen-check-bad: $(ECO_STEM)_changes.txt scripts/eco_frozen.py
	@sed '0,/^removed /{/^removed /d}' $< > $(ECO_DIR)/changes_one_short.txt
	@python3 scripts/eco_frozen.py $(ECO_DIR)/changes_one_short.txt $(ECO_DIR)/frozen_one_short.toml
	@if cmp -s $(ECO_DIR)/frozen_one_short.toml $(ECO_FROZEN); then \
	  echo "eco-frozen-check-bad: FAIL, a report one cell short still matched"; exit 1; \
	else echo "eco-frozen-check-bad: a report one cell short does not match, as it must"; fi
