# Per-layer wire values for the pre-route estimates, fitted to OpenRCX on the routed block and checked, with laypnr

include setup/setup.mk

LAYOUT_DIR ?= build/layout
RC_DIR ?= build/rc
RC_DATABASE ?= $(LAYOUT_DIR)/12_final.odb
RC_TABLE ?= flow/layer_rc.tcl
RC_STOCK = $(FLOW_HOME)/platforms/asap7/setRC.tcl
RC_BAD_TABLE := tests/cases/layer_rc_m3_doubled.tcl
RC_THREADS := 4

RC_LAYPNR := laypnr -threads $(RC_THREADS) -no_splash -exit
RC_ENV = SETUP_DIR=$(SETUP_DIR) RC_DATABASE=$(RC_DATABASE)
RC_INPUTS = scripts/rc_correlate.tcl $(RC_DATABASE) $(SETUP_OUTPUTS)

# The script's own lines, from the net count on, and any error before it
RC_REPORT := awk '/^routed nets/ {shown = 1} shown || /^ERROR/'

.PHONY: rc-fit rc-check rc-check-bad

# Refit rewrites RC_TABLE and judges it; RC_RUN names the run in its header
rc-fit: $(RC_INPUTS)
	@test -n "$(RC_RUN)" || { echo "rc-fit: name the run, as in RC_RUN=rc-2"; exit 2; }
	@mkdir -p $(RC_DIR)/logs
	@$(RC_ENV) RC_FIT=$(RC_TABLE) RC_RUN=$(RC_RUN) RC_COMPARE=$(RC_STOCK) RC_NETS=$(RC_DIR)/fit_nets.tsv \
	  $(RC_LAYPNR) scripts/rc_correlate.tcl > $(RC_DIR)/logs/fit.log 2>&1; status=$$?; \
	$(RC_REPORT) $(RC_DIR)/logs/fit.log; exit $$status

# The committed table against both bars, with the platform's values for comparison
rc-check: $(RC_INPUTS) $(RC_TABLE)
	@mkdir -p $(RC_DIR)/logs
	@$(RC_ENV) RC_TABLE=$(RC_TABLE) RC_COMPARE=$(RC_STOCK) RC_NETS=$(RC_DIR)/check_nets.tsv \
	  $(RC_LAYPNR) scripts/rc_correlate.tcl > $(RC_DIR)/logs/check.log 2>&1; status=$$?; \
	$(RC_REPORT) $(RC_DIR)/logs/check.log; exit $$status

# The check must fail on the table with M3 capacitance doubled, and on the mean error
rc-check-bad: $(RC_INPUTS) $(RC_TABLE) $(RC_BAD_TABLE)
	@mkdir -p $(RC_DIR)/logs
	@$(RC_ENV) RC_TABLE=$(RC_BAD_TABLE) $(RC_LAYPNR) scripts/rc_correlate.tcl > $(RC_DIR)/logs/check_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|ERROR)' $(RC_DIR)/logs/check_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  mean error' $(RC_DIR)/logs/check_bad.log; then \
	  echo "rc-check-bad: the check failed on the doubled M3 capacitance, as it must"; \
	else echo "rc-check-bad: the check did not fail on the mean error (exit $$status)"; exit 1; fi
