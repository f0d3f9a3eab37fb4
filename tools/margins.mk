# Slack that the routed block takes from the worst endpoints of synthesis, placement and clock tree, with laypnr

include setup/setup.mk

LAYOUT_DIR ?= build/layout
LAYOUT_SDC ?= constraints/lap_func.sdc
MARGINS_DIR ?= build/margins
MARGINS_SOURCE ?= $(LAYOUT_DIR)
MARGINS_NETLIST ?= build/synth/lap.v
MARGINS_ESTIMATE ?= $(dir $(MARGINS_NETLIST))setup_slack.rpt
MARGINS_PLACE ?= $(MARGINS_SOURCE)/7_repair.odb
MARGINS_CTS ?= $(MARGINS_SOURCE)/8_cts.odb
MARGINS_ROUTED ?= $(MARGINS_SOURCE)/12_final.odb
MARGINS_SPEF ?= $(MARGINS_SOURCE)/12_final.spef
MARGINS_COUNT := 1000
MARGINS_BAD_CASE := tests/cases/margins_cut_short.tsv
MARGINS_THREADS := 4

MARGINS_LAYPNR := laypnr -threads $(MARGINS_THREADS) -no_splash -exit
MARGINS_ENV = SETUP_DIR=$(SETUP_DIR) LAYOUT_SDC=$(LAYOUT_SDC)
MARGINS_SCRIPTS = scripts/stage_margins.tcl flow/corners.tcl flow/wires.tcl flow/layer_rc.tcl tools/layer_crowding.tcl \
	$(SETUP_OUTPUTS) \
	$(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
MARGINS_STAGES := synth place cts

# $(call margins_dump,STAGE,DATABASE OR NETLIST,SPEF) writes the endpoint slacks of a stage to STAGE.tsv
define margins_dump
$(MARGINS_DIR)/$(1).tsv: $(2) $(3) $(MARGINS_SCRIPTS)
	@mkdir -p $(MARGINS_DIR)/logs
	@echo "margins: $(1) from $(2)"
	@$(MARGINS_ENV) MARGINS_STAGE=$(1) MARGINS_INPUT=$(2) MARGINS_SPEF=$(3) MARGINS_TSV=$$@ \
	  $(MARGINS_LAYPNR) scripts/stage_margins.tcl > $(MARGINS_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(MARGINS_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
	@grep -E '^worst setup' $(MARGINS_DIR)/logs/$(1).log
endef

$(eval $(call margins_dump,synth,$(MARGINS_NETLIST)))
$(eval $(call margins_dump,place,$(MARGINS_PLACE)))
$(eval $(call margins_dump,cts,$(MARGINS_CTS)))

# The routed dump is the sign-off timing of the functional mode when MARGINS_SIGNOFF names the folder of a
# sign-off slack run, and else the flow's own timing of its routed block
MARGINS_SIGNOFF ?=
ifeq ($(MARGINS_SIGNOFF),)
$(eval $(call margins_dump,routed,$(MARGINS_ROUTED),$(MARGINS_SPEF)))
else
$(MARGINS_DIR)/routed.tsv: $(MARGINS_SIGNOFF)/timing/func/SS/sta.tsv $(MARGINS_SIGNOFF)/timing/func/FF/sta.tsv \
	  scripts/signoff_dump.py scripts/timing_correlate.py scripts/stage_margins.py
	@mkdir -p $(MARGINS_DIR)/logs
	@echo "margins: routed from the sign-off timing in $(MARGINS_SIGNOFF)"
	@python3 scripts/signoff_dump.py --signoff $(MARGINS_SIGNOFF)/timing/func --out $@
endif

# The synthesis row takes the worst slack of gatesyn's estimate, which names no endpoint slacks
$(MARGINS_DIR)/synth_estimate.rpt: $(MARGINS_ESTIMATE)
	@mkdir -p $(MARGINS_DIR)
	@cp $< $@
	@echo "margins: synthesis estimate $$(cat $@)"

.PHONY: margins margins-bad margins-table margins-table-bad

margins: $(foreach stage,$(MARGINS_STAGES) routed,$(MARGINS_DIR)/$(stage).tsv) $(MARGINS_DIR)/synth_estimate.rpt \
	  scripts/stage_margins.py
	@python3 scripts/stage_margins.py --routed $(MARGINS_DIR)/routed.tsv --count $(MARGINS_COUNT) \
	  --out $(MARGINS_DIR)/margins.txt $(foreach stage,$(MARGINS_STAGES),$(MARGINS_DIR)/$(stage).tsv)

# The join must fail on a stage dump that was cut short
margins-bad: $(MARGINS_DIR)/routed.tsv scripts/stage_margins.py $(MARGINS_BAD_CASE)
	@python3 scripts/stage_margins.py --routed $(MARGINS_DIR)/routed.tsv $(MARGINS_BAD_CASE) \
	  > $(MARGINS_DIR)/logs/bad.log 2>&1; status=$$?; cat $(MARGINS_DIR)/logs/bad.log; \
	if [ $$status -eq 1 ] && grep -q '^stage_margins: FAIL .*cut short' $(MARGINS_DIR)/logs/bad.log; then \
	  echo "margins-bad: the join failed on the dump cut short, as it must"; \
	else echo "margins-bad: the join did not fail on the dump cut short (exit $$status)"; exit 1; fi

# The stage margin table from full runs, each measured with make margins MARGINS_DIR=build/margins/runs/NAME.
# MARGINS_TABLE_ARGS=--provisional accepts fewer than three runs, for a table outside the flow.
MARGINS_RUNS_DIR ?= $(MARGINS_DIR)/runs
MARGINS_RUNS ?=
MARGINS_TABLE_ARGS ?=

margins-table: scripts/margin_table.py scripts/stage_margins.py
	@mkdir -p $(dir $(STAGE_MARGINS))
	@python3 scripts/margin_table.py --count $(MARGINS_COUNT) --out $(STAGE_MARGINS) $(MARGINS_TABLE_ARGS) \
	  $(foreach run,$(MARGINS_RUNS),--run $(run)=$(MARGINS_RUNS_DIR)/$(run))

# The generator must refuse a table from two runs
margins-table-bad: scripts/margin_table.py scripts/stage_margins.py
	@mkdir -p $(MARGINS_DIR)/logs
	@rm -f $(MARGINS_DIR)/two_runs.tsv
	@python3 scripts/margin_table.py --out $(MARGINS_DIR)/two_runs.tsv --run first=$(MARGINS_RUNS_DIR)/first \
	  --run second=$(MARGINS_RUNS_DIR)/second > $(MARGINS_DIR)/logs/table_bad.log 2>&1; status=$$?; \
	cat $(MARGINS_DIR)/logs/table_bad.log; \
	if [ $$status -eq 1 ] && [ ! -e $(MARGINS_DIR)/two_runs.tsv ] \
	    && grep -q '^margin_table: FAIL 2 runs given, the table needs at least 3' $(MARGINS_DIR)/logs/table_bad.log; then \
	  echo "margins-table-bad: the generator refused two runs, as it must"; \
	else echo "margins-table-bad: the generator did not refuse two runs (exit $$status)"; exit 1; fi
