# Equivalence of the synthesized and placed netlists with the RTL, proved by eqcheck

EQUIV_DIR ?= build/equiv
EQUIV_THREADS := 8
EQUIV_BUDGET_S ?= 1200
LAYOUT_PLACED_NETLIST = $(LAYOUT_DIR)/6_place.v

# Stitching drives scan_out from the last flop of each chain, where the RTL ties it to 0, so the port comes off
# the reference and off a copy of each netlist. With scan_en held at 0 the shift path is not compared.
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_CONSTANTS := {scan_en: 0}
EQUIV_LIBERTY = echo 'source $(SETUP_DIR)/libraries.tcl; puts [concat $$liberty_slow $$macro_liberty]' | tclsh
EQUIV_CLOCKS = $(call design_json," ".join(clock["port"] for clock in design["clocks"]))

# Placed netlist
$(LAYOUT_PLACED_NETLIST): $(LAYOUT_DIR)/6_place.odb flow/write_netlist.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	@rm -f $@
	@$(LAYOUT_ENV) NETLIST_DATABASE=$< NETLIST_FILE=$@ $(LAYPNR) flow/write_netlist.tcl \
	  > $(LAYOUT_DIR)/logs/6_place_netlist.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/6_place_netlist.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# Bad input: the placed design with one gate changed
$(LAYOUT_DIR)/cases/gate_swap.odb: $(LAYOUT_DIR)/6_place.odb tests/cases/gate_swap.tcl
	@mkdir -p $(LAYOUT_DIR)/cases $(LAYOUT_DIR)/logs
	@$(LAYOUT_ENV) CASE_DATABASE=$@ $(LAYPNR) tests/cases/gate_swap.tcl > $(LAYOUT_DIR)/logs/gate_swap.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/gate_swap.log; rm -f $@; exit 1; }
	@grep '^case:' $(LAYOUT_DIR)/logs/gate_swap.log

$(LAYOUT_DIR)/cases/gate_swap.v: $(LAYOUT_DIR)/cases/gate_swap.odb flow/write_netlist.tcl
	@$(LAYOUT_ENV) NETLIST_DATABASE=$< NETLIST_FILE=$@ $(LAYPNR) flow/write_netlist.tcl \
	  > $(LAYOUT_DIR)/logs/gate_swap_netlist.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/gate_swap_netlist.log; rm -f $@; exit 1; }

# $(call equiv_check,FOLDER,NETLIST,HINTS) runs eqcheck on NETLIST against the RTL in FOLDER and leaves its exit
# code in FOLDER/exit. eqcheck refuses a path through the build link and inputs in its own folder, so it runs in
# the real folder with its inputs in in/. Mode replace with golden_x free asks that every power-up of the netlist
# acts as one of the RTL, whatever an x of the RTL holds.
#
# control_rule is off, as eqcheck needs with more than one clock (clk and rp_clk here). Pulses that the RTL lacks
# on a clock, gated clock, reset, wired port or the crossings between the two clocks are therefore not looked for.
define equiv_check
	@test -n "$(EQUIV_CLOCKS)" || { echo "equiv: $(DESIGN_JSON) lists no clocks"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/in
	@gatesyn ref --top $(SYNTH_TOP) $$(printf -- '--lib %s ' $$($(EQUIV_LIBERTY))) \
	  $(addprefix -I ,$(SYNTH_INCLUDES)) $(addprefix -D ,$(SYNTH_DEFINES)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) --findings $(1)/in/ref_findings.txt \
	  -o $(1)/in/ref.v $(SYNTH_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; echo "equiv: the reference was not written from the RTL"; exit 1; }
	@python3 scripts/remove_ports.py $(2) $(1)/in/net.v --top $(SYNTH_TOP) $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS))
	@if [ -d $(3) ]; then cp -r $(3) $(1)/in/stages; else echo "equiv: no synthesis stages in $(3), so no hints"; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	  echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	  echo "liberty_files: [$$(realpath $$($(EQUIV_LIBERTY)) | paste -s -d ,)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(echo $(EQUIV_CLOCKS) | sed 's/ /, /g')]"; \
	  echo "control_rule: off"; \
	  echo "constants: $(EQUIV_CONSTANTS)"; \
	  if [ -d $(1)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	@cd "$$(realpath $(1))" || exit 1; start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit; \
	echo $$(( $$(date +%s) - start )) > seconds; rm -rf in/stages
endef

# $(call equiv_verdict,FOLDER,NAME) passes on exit 0 alone
define equiv_verdict
	@status=$$(cat $(1)/exit); seconds=$$(cat $(1)/seconds); \
	case $$status in \
	  0) reason="" ;; \
	  1) reason="differs from the RTL"; grep -E 'Found difference|diagnosis' $(1)/run.log | head -8 ;; \
	  2) reason="was not decided within the budget of $(EQUIV_BUDGET_S) s or the search's limits" ;; \
	  3) reason="was refused as the candidate" ;; \
	  4) reason="could not be compared: the job, a library or the reference was refused" ;; \
	  5) reason="could not be compared: eqcheck could not run" ;; \
	  *) reason="could not be compared: eqcheck ended with exit $$status" ;; \
	esac; \
	if [ -z "$$reason" ]; then \
	  echo "equiv: $(2) equals the RTL ($$seconds s)"; grep -o 'Verdict: .*' $(1)/run.log | tail -1; \
	else \
	  grep -E '\[(error|critical)\]' $(1)/run.log | tail -5; \
	  echo "equiv: FAIL, $(2) $$reason (exit $$status, $$seconds s; see $(1)/eqcheck.log)"; exit 1; \
	fi
endef

.PHONY: layout-netlist equiv equiv-synth equiv-bad equiv-clean

layout-netlist: $(LAYOUT_PLACED_NETLIST)

# Placed netlist, the last of the flow through placement
equiv: $(LAYOUT_PLACED_NETLIST) $(SYNTH_FILES) $(SETUP_OUTPUTS) scripts/remove_ports.py
	$(call equiv_check,$(EQUIV_DIR)/placed,$(LAYOUT_PLACED_NETLIST),$(dir $(LAYOUT_NETLIST))stages)
	$(call equiv_verdict,$(EQUIV_DIR)/placed,the placed netlist $(LAYOUT_PLACED_NETLIST))

equiv-synth: $(SYNTH_NETLIST) $(SYNTH_FILES) $(SETUP_OUTPUTS) scripts/remove_ports.py
	$(call equiv_check,$(EQUIV_DIR)/synthesized,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
	$(call equiv_verdict,$(EQUIV_DIR)/synthesized,the synthesized netlist $(SYNTH_NETLIST))

# The check must find the changed gate and end with exit 1
equiv-bad: $(LAYOUT_DIR)/cases/gate_swap.v $(SYNTH_FILES) $(SETUP_OUTPUTS) scripts/remove_ports.py
	$(call equiv_check,$(EQUIV_DIR)/gate_swap,$(LAYOUT_DIR)/cases/gate_swap.v,$(dir $(LAYOUT_NETLIST))stages)
	@status=$$(cat $(EQUIV_DIR)/gate_swap/exit); seconds=$$(cat $(EQUIV_DIR)/gate_swap/seconds); \
	grep -E 'Found difference' $(EQUIV_DIR)/gate_swap/run.log | head -3; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/gate_swap/run.log; then \
	  echo "equiv-bad: the check found the changed gate, as it must ($$seconds s)"; \
	elif [ $$status -eq 0 ]; then \
	  echo "equiv-bad: FAIL, the check proved the netlist with a changed gate equal to the RTL"; exit 1; \
	else \
	  echo "equiv-bad: FAIL, the check gave no verdict on the changed gate (exit $$status, $$seconds s)"; exit 1; \
	fi

equiv-clean:
	rm -rf $(EQUIV_DIR)/placed $(EQUIV_DIR)/synthesized $(EQUIV_DIR)/gate_swap $(LAYOUT_PLACED_NETLIST)
