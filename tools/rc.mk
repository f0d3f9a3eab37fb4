# Per-layer wire values for the pre-route estimates, fitted to OpenRCX on the routed block and checked, with laypnr

include setup/setup.mk

LAYOUT_DIR ?= build/layout
RC_DIR ?= build/rc
RC_DATABASE ?= $(LAYOUT_DIR)/12_final.odb
# OpenRCX parasitics of RC_DATABASE, the reference of every fit and check
RC_SPEF ?= $(LAYOUT_DIR)/12_final.spef
RC_TABLE ?= flow/layer_rc.tcl
RC_STOCK = $(FLOW_HOME)/platforms/asap7/setRC.tcl
RC_BAD_TABLE := tests/cases/layer_rc_m3_doubled.tcl
RC_CROWDING ?= tools/layer_crowding.tcl
RC_CROWDING_PROCS := tools/rc_crowding.tcl
RC_CROWDING_PAIRS ?= one
RC_THREADS := 4

# The layout stages source the crowding factors after the table, and only laypnr reads them
export LAYER_CROWDING := $(RC_CROWDING)

RC_LAYPNR := laypnr -threads $(RC_THREADS) -no_splash -exit
RC_ENV = SETUP_DIR=$(SETUP_DIR) RC_DATABASE=$(RC_DATABASE) RC_SPEF=$(RC_SPEF)
RC_INPUTS = scripts/rc_correlate.tcl $(RC_DATABASE) $(RC_SPEF) $(SETUP_OUTPUTS)

# The script's own lines, from the net count on, and any error before it
RC_REPORT := awk '/^routed nets/ {shown = 1} shown || /^ERROR/'

.PHONY: rc-fit rc-fit-crowding rc-check rc-check-bad

# Refit rewrites RC_TABLE and judges it; RC_RUN names the run in its header
rc-fit: $(RC_INPUTS)
	@test -n "$(RC_RUN)" || { echo "rc-fit: name the run, as in RC_RUN=rc-2"; exit 2; }
	@mkdir -p $(RC_DIR)/logs
	@$(RC_ENV) RC_FIT=$(RC_TABLE) RC_RUN=$(RC_RUN) RC_COMPARE=$(RC_STOCK) RC_NETS=$(RC_DIR)/fit_nets.tsv \
	  $(RC_LAYPNR) scripts/rc_correlate.tcl > $(RC_DIR)/logs/fit.log 2>&1; status=$$?; \
	$(RC_REPORT) $(RC_DIR)/logs/fit.log; exit $$status

# Refit rewrites RC_CROWDING for the committed table, with one pair of factors for all layers or a pair per
# layer (RC_CROWDING_PAIRS=layers)
rc-fit-crowding: $(RC_INPUTS) $(RC_TABLE) $(RC_CROWDING_PROCS)
	@test -n "$(RC_RUN)" || { echo "rc-fit-crowding: name the run, as in RC_RUN=rc-3"; exit 2; }
	@mkdir -p $(RC_DIR)/logs
	@$(RC_ENV) RC_TABLE=$(RC_TABLE) RC_CROWDING_FIT=$(RC_CROWDING) RC_CROWDING_PROCS=$(RC_CROWDING_PROCS) \
	  RC_CROWDING_PAIRS=$(RC_CROWDING_PAIRS) RC_RUN=$(RC_RUN) RC_COMPARE=$(RC_STOCK) \
	  RC_NETS=$(RC_DIR)/fit_crowding_nets.tsv $(RC_LAYPNR) scripts/rc_correlate.tcl \
	  > $(RC_DIR)/logs/fit_crowding.log 2>&1; status=$$?; $(RC_REPORT) $(RC_DIR)/logs/fit_crowding.log; exit $$status

# The committed table and its crowding against both bars, with the platform's values for comparison
rc-check: $(RC_INPUTS) $(RC_TABLE) $(RC_CROWDING) $(RC_CROWDING_PROCS)
	@mkdir -p $(RC_DIR)/logs
	@$(RC_ENV) RC_TABLE=$(RC_TABLE) RC_CROWDING=$(RC_CROWDING) RC_CROWDING_PROCS=$(RC_CROWDING_PROCS) \
	  RC_COMPARE=$(RC_STOCK) RC_NETS=$(RC_DIR)/check_nets.tsv \
	  $(RC_LAYPNR) scripts/rc_correlate.tcl > $(RC_DIR)/logs/check.log 2>&1; status=$$?; \
	$(RC_REPORT) $(RC_DIR)/logs/check.log; exit $$status

# The check must fail on the mean error with the M3 capacitance doubled, and with the lone and crowded factors
# swapped
RC_SWAPPED := $(RC_DIR)/cases/crowding_swapped.tcl
RC_BAD_ENV = $(RC_ENV) RC_CROWDING_PROCS=$(RC_CROWDING_PROCS)

$(RC_SWAPPED): $(RC_CROWDING)
	@mkdir -p $(@D)
	@sed -E 's/\{([0-9.e+-]+) ([0-9.e+-]+)\}/{\2 \1}/' $< > $@
	@grep -q '^set_layer_rc' $@ || { echo "$@: no factors to swap"; rm -f $@; exit 1; }

# The check must stop with exit 2, never skip, on a SPEF with a capacitance unit that it does not read, on one
# that laypnr's own extraction wrote, with the first net's section left out, and with a number of that net made
# unreadable
RC_SPEF_CASES := unit program net_missing line_broken
RC_SPEF_ERROR.unit := is not a unit that is read
RC_SPEF_ERROR.program := not by OpenRCX
RC_SPEF_ERROR.net_missing := lacks 1 routed nets of the database
RC_SPEF_ERROR.line_broken := is not a number

$(RC_DIR)/cases/spef_unit.spef: $(RC_SPEF)
	@mkdir -p $(@D)
	@sed 's/^\*C_UNIT .*/*C_UNIT 1 NF/' $< > $@
	@grep -q '^\*C_UNIT 1 NF' $@ || { echo "$@: no unit to change"; rm -f $@; exit 1; }

$(RC_DIR)/cases/spef_program.spef: $(RC_SPEF)
	@mkdir -p $(@D)
	@sed 's/^\*PROGRAM .*/*PROGRAM "laypnr"/' $< > $@
	@grep -q '^\*PROGRAM "laypnr"' $@ || { echo "$@: no program to change"; rm -f $@; exit 1; }

$(RC_DIR)/cases/spef_net_missing.spef: $(RC_SPEF)
	@mkdir -p $(@D)
	@awk '/^\*D_NET/ && !cut {cut = 1; skip = 1} !skip; skip && /^\*END/ {skip = 0}' $< > $@
	@test $$(grep -c '^\*D_NET' $@) -eq $$(( $$(grep -c '^\*D_NET' $<) - 1 )) \
	  || { echo "$@: no net left out"; rm -f $@; exit 1; }

$(RC_DIR)/cases/spef_line_broken.spef: $(RC_SPEF)
	@mkdir -p $(@D)
	@awk 'after_cap && !broken {$$NF = "1.0.0"; broken = 1} {after_cap = /^\*CAP/; print}' $< > $@
	@grep -q ' 1\.0\.0$$' $@ || { echo "$@: no line to break"; rm -f $@; exit 1; }

rc-check-bad: $(RC_INPUTS) $(RC_TABLE) $(RC_BAD_TABLE) $(RC_CROWDING) $(RC_CROWDING_PROCS) $(RC_SWAPPED) \
  $(foreach case,$(RC_SPEF_CASES),$(RC_DIR)/cases/spef_$(case).spef)
	@mkdir -p $(RC_DIR)/logs
	@for bad in "$(RC_BAD_TABLE) $(RC_CROWDING) m3_doubled" "$(RC_TABLE) $(RC_SWAPPED) crowding_swapped"; do \
	  set -- $$bad; \
	  $(RC_BAD_ENV) RC_TABLE=$$1 RC_CROWDING=$$2 $(RC_LAYPNR) scripts/rc_correlate.tcl \
	    > $(RC_DIR)/logs/check_bad_$$3.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|ERROR)' $(RC_DIR)/logs/check_bad_$$3.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  mean error' $(RC_DIR)/logs/check_bad_$$3.log; then \
	    echo "rc-check-bad: the check failed on $$3, as it must"; \
	  else echo "rc-check-bad: the check did not fail on the mean error with $$3 (exit $$status)"; exit 1; fi; \
	done
	@$(foreach case,$(RC_SPEF_CASES),\
	  $(RC_ENV) RC_SPEF=$(RC_DIR)/cases/spef_$(case).spef RC_TABLE=$(RC_TABLE) $(RC_LAYPNR) scripts/rc_correlate.tcl \
	    > $(RC_DIR)/logs/check_bad_spef_$(case).log 2>&1; \
	  status=$$?; grep '^ERROR' $(RC_DIR)/logs/check_bad_spef_$(case).log; \
	  if [ $$status -eq 2 ] && grep -q '^ERROR.*$(RC_SPEF_ERROR.$(case))' \
	    $(RC_DIR)/logs/check_bad_spef_$(case).log; then \
	    echo "rc-check-bad: the check stopped on spef_$(case), as it must"; \
	  else echo "rc-check-bad: the check did not stop on spef_$(case) (exit $$status)"; exit 1; fi;)
