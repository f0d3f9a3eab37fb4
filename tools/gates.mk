# Stage gates: the flow stops after synthesis, after repair on the placement and after the clock tree when the
# stage's worst setup slack is below its margin in the stage margin table

STAGE_MARGINS ?= flow/settings/stage_margins.tsv
STAGE_GATES ?= $(if $(wildcard $(STAGE_MARGINS)),on,off)
GATES_DIR ?= build/gates
GATE_SCRIPTS := scripts/stage_gate.py scripts/margin_table.py scripts/stage_margins.py
GATE_BAD_CASE := tests/cases/margin_raised.py

# The gates turn on once the table exists. Until then, or with STAGE_GATES=off, each gate reports why it is off
gate_off_reason = $(if $(wildcard $(STAGE_MARGINS)),STAGE_GATES=off,no table $(STAGE_MARGINS) yet)

# $(call stage_gate,STAGE,SLACK REPORT)
define stage_gate
	@case "$(STAGE_GATES)" in \
	  on) python3 scripts/stage_gate.py --stage $(1) --table $(STAGE_MARGINS) $(2) ;; \
	  off) python3 scripts/stage_gate.py --stage $(1) --off "$(gate_off_reason)" $(2) ;; \
	  *) echo "stage gate $(1): FAIL, STAGE_GATES is '$(STAGE_GATES)', not on or off"; exit 1 ;; \
	esac
endef

.PHONY: gate-synth gate-place gate-cts gate-bad

gate-synth: $(SYNTH_DIR)/setup_slack.rpt $(GATE_SCRIPTS)
	$(call stage_gate,synth,$<)

gate-place: $(LAYOUT_DIR)/7_repair.odb $(GATE_SCRIPTS)
	$(call stage_gate,place,$(LAYOUT_DIR)/reports/7_repair_setup.rpt)

gate-cts: $(LAYOUT_DIR)/8_cts.odb $(GATE_SCRIPTS)
	$(call stage_gate,cts,$(LAYOUT_DIR)/reports/8_cts_setup.rpt)

# Each gate runs before the next stage, and again whenever that stage is asked for
synth: gate-synth
layout-repair: gate-place
layout-cts: gate-cts
$(LAYOUT_DIR)/1_floorplan.odb: | gate-synth
$(LAYOUT_DIR)/8_cts.odb: | gate-place
$(LAYOUT_DIR)/9_route.odb: | gate-cts

# The gate must stop synthesis on a copy of the table whose synthesis margin is raised to a clock period
gate-bad: $(SYNTH_DIR)/setup_slack.rpt $(GATE_SCRIPTS) $(GATE_BAD_CASE)
	@mkdir -p $(GATES_DIR)
	@python3 $(GATE_BAD_CASE) $(STAGE_MARGINS) $(GATES_DIR)/margin_raised.tsv synth
	@python3 scripts/stage_gate.py --stage synth --table $(GATES_DIR)/margin_raised.tsv $< \
	  > $(GATES_DIR)/bad.log 2>&1; status=$$?; cat $(GATES_DIR)/bad.log; \
	if [ $$status -eq 1 ] && grep -q '^stage gate synth: FAIL, worst setup slack .* ps is below the synthesis margin of +1250.0 ps' \
	    $(GATES_DIR)/bad.log; then \
	  echo "gate-bad: the gate stopped synthesis on the raised margin, as it must"; \
	else echo "gate-bad: the gate did not stop synthesis on the raised margin (exit $$status)"; exit 1; fi
