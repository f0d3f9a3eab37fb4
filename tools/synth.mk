# Synthesis with gatesyn, from the RTL that design.json lists, at the slow corner

include setup/setup.mk

DESIGN_JSON ?= design.json
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/lap.v
SYNTH_SDC ?= constraints/lap_func.sdc
SYNTH_THREADS := 8

# design.json fields, read when used
design_json = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON))
SYNTH_TOP = $(call design_json,design["top"])
SYNTH_FILES = $(call design_json," ".join(design["files"]))
SYNTH_INCLUDES = $(call design_json," ".join(design.get("inc") or []))
SYNTH_DEFINES = $(call design_json," ".join(f"{k}={v}" for k, v in (design.get("defines") or {}).items()) \
	if isinstance(design.get("defines"), dict) else " ".join(design.get("defines") or []))
SYNTH_RESETS = $(call design_json," ".join(reset["port"] for reset in [design.get("reset")] + (design.get("more_resets") or []) if reset))

SYNTH_INPUTS = $(DESIGN_JSON) $(SYNTH_FILES) $(foreach folder,$(SYNTH_INCLUDES),$(wildcard $(folder)/*)) \
	$(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl tools/synth.tcl $(SETUP_DIR)/inputs.sha256 $(SETUP_OUTPUTS)

.PHONY: synth

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(SETUP_OUTPUTS)
	$(call content_stamp,$(SYNTH_INPUTS),gatesyn --version; echo top $(SYNTH_TOP) resets $(SYNTH_RESETS) sdc $(SYNTH_SDC) defines $(SYNTH_DEFINES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -f $@ $(SYNTH_DIR)/estimate.txt
	SYNTH_TOP="$(SYNTH_TOP)" SYNTH_FILES="$(SYNTH_FILES)" SYNTH_INCLUDES="$(SYNTH_INCLUDES)" \
	SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_RESETS="$(SYNTH_RESETS)" SYNTH_SDC="$(SYNTH_SDC)" SYNTH_SETUP="$(SETUP_DIR)" SYNTH_OUT="$(SYNTH_DIR)" \
	SYNTH_NETLIST="$@" SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
	@if grep -q 'SDC-[0-9]' $(SYNTH_DIR)/synth.log; then \
	  grep 'SDC-[0-9]' $(SYNTH_DIR)/synth.log; echo "$(SYNTH_SDC): constraints that synthesis could not apply"; \
	  rm -f $@; exit 1; fi
	@cat $(SYNTH_DIR)/figures.txt

# Worst setup slack of the layout estimate that gatesyn builds to, for the stage gate. report_estimate lists the
# latest paths of each kind, worst first, so the least slack among them is the estimate's worst. Its slacks are
# taken against the aimed share of the period, so the share that the aim leaves unused is added back.
$(SYNTH_DIR)/setup_slack.rpt: $(SYNTH_NETLIST)
	@awk '/^Module .* of which the aim leaves -?[0-9.]+ unused$$/ { unused = $$(NF - 1) + 0; aims++ } \
	  /^Path from .*, slack -?[0-9.]+$$/ { slack = $$NF + 0; if (!paths++ || slack < worst) worst = slack } \
	  END { if (!paths || aims != 1) exit 1; printf "worst slack max %.3f\n", worst + unused }' \
	  $(SYNTH_DIR)/estimate.txt > $@.part \
	  || { echo "$(SYNTH_DIR)/estimate.txt: no path with a slack, or not one aim line"; rm -f $@.part; exit 1; }
	@mv $@.part $@
