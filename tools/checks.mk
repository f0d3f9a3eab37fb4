# The project's own checks, each with a target that must see it fail on a bad input

CHECKS_DIR ?= build/checks
CHECKS_THREADS := 4

.PHONY: checks check-scan check-scan-bad check-reset check-reset-bad check-slvt check-slvt-bad check-floorplan \
	check-floorplan-bad

checks: check-scan check-scan-bad check-reset check-reset-bad check-slvt check-slvt-bad check-floorplan \
	check-floorplan-bad

# The release's own checks read its final netlist and database
FINAL_STEM := $(LAYOUT_DIR)/14_final
FINAL_NETLIST := $(FINAL_STEM).v

# ---------------------------------------------------------------------------------------------------------------
# Scan shift through every chain of the final netlist, in Poppy with the kit's cell models

SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS := 16
SCAN_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
	SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
SCAN_MODELS = tb/cells/ICGx2_ASAP7_75t_R.v $(SIM_MACROS)
SCAN_INPUTS = scripts/scan_chains.py tests/scan_shift_tb.sv $(SCAN_MODELS)

# $(call scan_shift,NETLIST,FOLDER,CHAINS) shifts the pattern through NETLIST with the chain lengths of the
# plusargs file CHAINS, and leaves the exit code in FOLDER/exit. The copy leaves out the tap and filler cells,
# which hold no logic and some of which have no model. The kit models RVT alone, so the copy names every cell by
# its RVT twin, which has the same function. Its own clock gate model comes first, and the kit's
# files are libraries that only fill in the cells still missing.
define scan_shift
	@sed -E -e '/^ (TAPCELL|FILLER)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' -e 's/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1) \
	  > $(2)/netlist.v
	@start=$$(date +%s); \
	poppy sim --top scan_shift_tb -nospecify --threads $(CHECKS_THREADS) --timescale 1ns/1ps \
	  tests/scan_shift_tb.sv $(2)/netlist.v $(SCAN_MODELS) $(addprefix -v ,$(SCAN_KIT_MODELS)) -f $(3) \
	  > $(2)/shift.log 2>&1 < /dev/null; echo $$? > $(2)/exit; \
	echo $$(( $$(date +%s) - start )) > $(2)/seconds
endef

check-scan: $(SCAN_NETLIST) $(SCAN_INPUTS)
	@mkdir -p $(CHECKS_DIR)/scan
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --plusargs $(CHECKS_DIR)/scan/chains.f \
	  > $(CHECKS_DIR)/scan/trace.log; echo $$? > $(CHECKS_DIR)/scan/trace_exit
	@grep -v ': [0-9]* flops, ' $(CHECKS_DIR)/scan/trace.log
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_DIR)/scan,$(CHECKS_DIR)/scan/chains.f)
	@grep -E '^scan:|^ERROR|error:' $(CHECKS_DIR)/scan/shift.log; \
	seconds=$$(cat $(CHECKS_DIR)/scan/seconds); \
	if [ $$(cat $(CHECKS_DIR)/scan/trace_exit) -eq 0 ] && [ $$(cat $(CHECKS_DIR)/scan/exit) -eq 0 ] \
	    && grep -q '^scan: all $(SCAN_CHAINS) chains shift the pattern' $(CHECKS_DIR)/scan/shift.log; then \
	  echo "check-scan: pass, $(SCAN_CHAINS) chains of $(SCAN_NETLIST) in $$seconds s"; \
	else echo "check-scan: FAIL on $(SCAN_NETLIST) (see $(CHECKS_DIR)/scan/shift.log)"; exit 1; fi

# A copy with one scan input open: the trace must stop at that flop, and the simulation, given the lengths of
# the intact netlist, must see unknowns at the scan output of its chain alone
check-scan-bad: $(SCAN_NETLIST) $(SCAN_INPUTS) tests/cases/scan_link_open.py
	@rm -rf $(CHECKS_DIR)/scan_open && mkdir -p $(CHECKS_DIR)/scan_open
	@python3 tests/cases/scan_link_open.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_open/open.v
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --plusargs $(CHECKS_DIR)/scan_open/chains.f \
	  > /dev/null || { echo "check-scan-bad: the intact netlist does not trace"; exit 1; }
	@python3 scripts/scan_chains.py $(CHECKS_DIR)/scan_open/open.v --chains $(SCAN_CHAINS) \
	  > $(CHECKS_DIR)/scan_open/trace.log; echo $$? > $(CHECKS_DIR)/scan_open/trace_exit
	@grep -v ': [0-9]* flops, ' $(CHECKS_DIR)/scan_open/trace.log
	$(call scan_shift,$(CHECKS_DIR)/scan_open/open.v,$(CHECKS_DIR)/scan_open,$(CHECKS_DIR)/scan_open/chains.f)
	@grep -E 'FAIL|^ERROR' $(CHECKS_DIR)/scan_open/shift.log; \
	if [ $$(cat $(CHECKS_DIR)/scan_open/trace_exit) -eq 1 ] \
	    && grep -q 'broken at the input of .u_chain_control.rpl_busy' $(CHECKS_DIR)/scan_open/trace.log \
	    && [ $$(cat $(CHECKS_DIR)/scan_open/exit) -eq 1 ] \
	    && [ $$(grep -c '^scan: chain .*: FAIL, [0-9]* flops in the netlist, [1-9][0-9]* unknown' $(CHECKS_DIR)/scan_open/shift.log) -eq 1 ] \
	    && [ $$(grep -c '^scan: chain .*: pass$$' $(CHECKS_DIR)/scan_open/shift.log) -eq $$(( $(SCAN_CHAINS) - 1 )) ]; then \
	  echo "check-scan-bad: the trace and the simulation found the open link, as they must"; \
	else echo "check-scan-bad: FAIL, the open link was not found as expected"; exit 1; fi

# ---------------------------------------------------------------------------------------------------------------
# No unknown control output from the first edge after reset, in a four-state run of the testbench on the RTL

RESET_X_RUN := +test=random +seed=1
RESET_X_CYCLES := 1500
RESET_X_INPUTS = $(SIM_SOURCES) tests/reset_x_monitor.sv
# Folder that holds rtl/ for the failing case, where the RTL comes from a copy such as an ECO's sources
RESET_X_ROOT ?=

# $(call reset_x,FOLDER,RTL) runs the testbench with the monitor bound into lap and leaves the exit code in
# FOLDER/exit. The monitor ends the run after RESET_X_CYCLES cycles.
define reset_x
	@printf '%s\n' $(2) $(SIM_MACROS) $(SIM_MODEL) $(SIM_BENCH) tests/reset_x_monitor.sv \
	  $(addprefix +incdir+,$(SIM_INCLUDES)) > $(1)/files.f
	@start=$$(date +%s); \
	poppy sim -f $(1)/files.f --top $(SIM_TOP) --threads $(CHECKS_THREADS) --seed 1 $(RESET_X_RUN) \
	  +x_check_cycles=$(RESET_X_CYCLES) > $(1)/run.log 2>&1 < /dev/null; echo $$? > $(1)/exit; \
	echo $$(( $$(date +%s) - start )) > $(1)/seconds
endef

check-reset: $(RESET_X_INPUTS)
	@mkdir -p $(CHECKS_DIR)/reset
	$(call reset_x,$(CHECKS_DIR)/reset,$(SIM_RTL))
	@grep -E '^reset-x:|^ERROR: tests/|error:' $(CHECKS_DIR)/reset/run.log | head -12; \
	seconds=$$(cat $(CHECKS_DIR)/reset/seconds); \
	if [ $$(cat $(CHECKS_DIR)/reset/exit) -eq 0 ] \
	    && grep -q '^reset-x: $(RESET_X_CYCLES) clk cycles .* 0 unknown values: pass' $(CHECKS_DIR)/reset/run.log; then \
	  echo "check-reset: pass in $$seconds s"; \
	else echo "check-reset: FAIL (see $(CHECKS_DIR)/reset/run.log)"; exit 1; fi

# A copy of the RTL with the reset of rpl_busy taken out: the monitor must see it unknown in the first cycle
check-reset-bad: $(RESET_X_INPUTS) tests/cases/reset_missing.patch
	@rm -rf $(CHECKS_DIR)/reset_missing && mkdir -p $(CHECKS_DIR)/reset_missing
	@cp --parents $(SIM_RTL) $(CHECKS_DIR)/reset_missing/
	@patch -s -p1 -d $(CHECKS_DIR)/reset_missing/$(RESET_X_ROOT) < tests/cases/reset_missing.patch
	$(call reset_x,$(CHECKS_DIR)/reset_missing,$(addprefix $(CHECKS_DIR)/reset_missing/,$(SIM_RTL)))
	@grep -E '^reset-x:|^ERROR: tests/' $(CHECKS_DIR)/reset_missing/run.log | head -4; \
	if [ $$(cat $(CHECKS_DIR)/reset_missing/exit) -eq 1 ] \
	    && grep -q 'reset-x: rpl_busy unknown in clk cycle 1 after' $(CHECKS_DIR)/reset_missing/run.log \
	    && grep -q '^reset-x: .* unknown values: FAIL' $(CHECKS_DIR)/reset_missing/run.log; then \
	  echo "check-reset-bad: the check found rpl_busy unknown after reset, as it must"; \
	else echo "check-reset-bad: FAIL, the register without reset was not found"; exit 1; fi

# ---------------------------------------------------------------------------------------------------------------
# SLVT share of a netlist (synthesized, placed or final)

SLVT_NETLIST ?= $(FINAL_NETLIST)
SLVT_LIMIT := 0.35

check-slvt: $(SLVT_NETLIST) scripts/slvt_share.py
	@python3 scripts/slvt_share.py $(SLVT_NETLIST) --limit $(SLVT_LIMIT)

check-slvt-bad: $(SLVT_NETLIST) scripts/slvt_share.py tests/cases/slvt_over_limit.py
	@mkdir -p $(CHECKS_DIR)/slvt
	@python3 tests/cases/slvt_over_limit.py $(SLVT_NETLIST) $(CHECKS_DIR)/slvt/over_limit.v
	@python3 scripts/slvt_share.py $(CHECKS_DIR)/slvt/over_limit.v --limit $(SLVT_LIMIT) > $(CHECKS_DIR)/slvt/over_limit.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/slvt/over_limit.log; \
	if [ $$status -eq 1 ] && grep -q '^slvt: .*: FAIL' $(CHECKS_DIR)/slvt/over_limit.log; then \
	  echo "check-slvt-bad: the check failed on the share over the limit, as it must"; \
	else echo "check-slvt-bad: FAIL, the check did not fail on the share over the limit (exit $$status)"; exit 1; fi

# ---------------------------------------------------------------------------------------------------------------
# Floorplan targets on the final database. The check reads a copy without signal wires, because on a routed DEF it
# stops in openroad at keepout.routes, where the bounding box of a net's wire comes back as an object that Tcl
# cannot use. The copy keeps placement, pins, macros, rows, blockages and the supply grid. Wires over the keep-out
# are barred by the blockages that keepout.wires checks, and the sign-off's routing checks cover the rest.

FINAL_UNROUTED_DEF := $(FINAL_STEM)_unrouted.def

$(FINAL_UNROUTED_DEF): $(FINAL_STEM).odb scripts/unrouted_copy.tcl
	@rm -f $@
	@UNROUTED_INPUT=$(FINAL_STEM).odb UNROUTED_DEF=$@ $(LAYPNR) scripts/unrouted_copy.tcl \
	  > $(LAYOUT_DIR)/logs/14_final_unrouted.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/14_final_unrouted.log; rm -f $@; exit 1; }
	@grep -h '^unrouted:' $(LAYOUT_DIR)/logs/14_final_unrouted.log
	@test -s $@ || { echo "$@ was not written"; exit 1; }

check-floorplan: $(FINAL_UNROUTED_DEF)
	@$(LAYOUT_ENV) CHECK_DEF=$(FINAL_UNROUTED_DEF) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/logs/check_floorplan_final.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|note|ERROR|check_floorplan)' $(LAYOUT_DIR)/logs/check_floorplan_final.log; exit $$status

check-floorplan-bad: $(FINAL_UNROUTED_DEF) tests/cases/pin_wrong_edge.tcl
	@mkdir -p $(LAYOUT_DIR)/cases
	@$(LAYOUT_ENV) CASE_INPUT=$(FINAL_UNROUTED_DEF) CASE_DEF=$(LAYOUT_DIR)/cases/final_pin_wrong_edge.def $(OPENROAD) \
	  tests/cases/pin_wrong_edge.tcl > $(LAYOUT_DIR)/logs/final_pin_wrong_edge.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/final_pin_wrong_edge.log; exit 1; }
	@$(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/cases/final_pin_wrong_edge.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/logs/check_final_pin_wrong_edge.log 2>&1; status=$$?; \
	grep -E '^(FAIL|ERROR)' $(LAYOUT_DIR)/logs/check_final_pin_wrong_edge.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  pins.edges: .*vfy0_hit on right, not left' $(LAYOUT_DIR)/logs/check_final_pin_wrong_edge.log; then \
	  echo "check-floorplan-bad: the check failed on the moved pin, as it must"; \
	else echo "check-floorplan-bad: the check did not fail on the moved pin (exit $$status)"; exit 1; fi

# ---------------------------------------------------------------------------------------------------------------
# Correlation of the flow's extraction and timing with the sign-off's on the final database: net capacitance over
# the shared nets within 1%, the worst setup slack at SS in the functional mode within 3 ps, and 95% of the 1,000
# worst setup endpoints within 5 ps. It reads the folder of a sign-off run that holds the slack check.

CORRELATE_SIGNOFF ?= build/signoff/lap
CORRELATE_DIR := $(CHECKS_DIR)/correlate
CORRELATE_BARS := --worst-bound 3 --share 95
CORRELATE_INPUTS = $(FINAL_STEM).odb $(FINAL_STEM).spef scripts/spef_caps.py scripts/timing_correlate.py \
	scripts/stage_margins.tcl

# $(call flow_dump,SPEF,DUMP) writes the flow's endpoint slacks of the final database on SPEF
define flow_dump
	@$(MARGINS_ENV) LAYOUT_SDC=constraints/lap_func.sdc MARGINS_STAGE=routed MARGINS_INPUT=$(FINAL_STEM).odb \
	  MARGINS_SPEF=$(1) MARGINS_TSV=$(2) $(MARGINS_LAYPNR) scripts/stage_margins.tcl > $(2:.tsv=.log) 2>&1 \
	  || { tail -20 $(2:.tsv=.log); rm -f $(2); exit 1; }
endef

# The dump is a target of its own, so that the correlation and its bad cases can run side by side under make -j
$(CORRELATE_DIR)/flow.tsv: $(CORRELATE_INPUTS)
	@mkdir -p $(CORRELATE_DIR)
	$(call flow_dump,$(FINAL_STEM).spef,$@)

.PHONY: correlate correlate-bad
correlate: $(CORRELATE_DIR)/flow.tsv $(CORRELATE_INPUTS)
	@test -f $(CORRELATE_SIGNOFF)/parasitics/SS.spef -a -f $(CORRELATE_SIGNOFF)/timing/func/SS/sta.tsv \
	  || { echo "correlate: $(CORRELATE_SIGNOFF) holds no sign-off extraction and timing"; exit 1; }
	@python3 scripts/spef_caps.py $(CORRELATE_SIGNOFF)/parasitics/SS.spef $(FINAL_STEM).spef --limit 1 \
	  > $(CORRELATE_DIR)/caps.log; status=$$?; cat $(CORRELATE_DIR)/caps.log; \
	python3 scripts/timing_correlate.py --signoff $(CORRELATE_SIGNOFF)/timing/func --flow $(CORRELATE_DIR)/flow.tsv \
	  $(CORRELATE_BARS) > $(CORRELATE_DIR)/timing.log; timing=$$?; cat $(CORRELATE_DIR)/timing.log; \
	if [ $$status -eq 0 ] && [ $$timing -eq 0 ]; then echo "correlate: pass"; \
	else echo "correlate: FAIL (capacitance exit $$status, timing exit $$timing)"; exit 1; fi

# The router's own extraction of the same layout must fail the capacitance bar, and the flow's dump with every
# slack 6 ps higher must fail both timing bars
correlate-bad: $(CORRELATE_DIR)/flow.tsv $(CORRELATE_INPUTS) tests/cases/router_extraction.tcl tests/cases/slack_raised.py
	@CASE_INPUT=$(FINAL_STEM).odb CASE_SPEF=$(CORRELATE_DIR)/router.spef $(MARGINS_LAYPNR) \
	  tests/cases/router_extraction.tcl > $(CORRELATE_DIR)/router.log 2>&1 || { tail -20 $(CORRELATE_DIR)/router.log; exit 1; }
	@python3 scripts/spef_caps.py $(CORRELATE_SIGNOFF)/parasitics/SS.spef $(CORRELATE_DIR)/router.spef --limit 1 \
	  > $(CORRELATE_DIR)/caps_bad.log; status=$$?; cat $(CORRELATE_DIR)/caps_bad.log; \
	python3 tests/cases/slack_raised.py $(CORRELATE_DIR)/flow.tsv $(CORRELATE_DIR)/flow_raised.tsv 6; \
	python3 scripts/timing_correlate.py --signoff $(CORRELATE_SIGNOFF)/timing/func --flow $(CORRELATE_DIR)/flow_raised.tsv \
	  $(CORRELATE_BARS) --shown 0 > $(CORRELATE_DIR)/timing_bad.log; timing=$$?; grep -E '^(pass|FAIL)' $(CORRELATE_DIR)/timing_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  net capacitance' $(CORRELATE_DIR)/caps_bad.log && [ $$timing -eq 1 ] \
	    && [ $$(grep -c '^FAIL  worst' $(CORRELATE_DIR)/timing_bad.log) -eq 2 ]; then \
	  echo "correlate-bad: the router's extraction and the raised slacks failed, as they must"; \
	else echo "correlate-bad: FAIL, a bad input passed (capacitance exit $$status, timing exit $$timing)"; exit 1; fi
