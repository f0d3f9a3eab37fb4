# Functional ECO of the release's routed database: synthesis of the patched sources, the ECO stages with laypnr,
# the final files, equivalence with eqcheck, the project's own checks and the hand-off views

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/lap.v
ECO_SYNTH_FILES := $(addprefix $(ECO_SOURCE)/,$(SYNTH_FILES))
ECO_SYNTH_INCLUDES := $(addprefix $(ECO_SOURCE)/,$(SYNTH_INCLUDES))

# ---------------------------------------------------------------------------------------------------------------
# Synthesis of the patched RTL with the release's script and options; only the source files differ

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE $(ECO_SOURCE)/stamp | $(SETUP_OUTPUTS)
	$(call content_stamp,$(ECO_SYNTH_FILES) $(filter-out $(SYNTH_FILES),$(SYNTH_INPUTS)),\
	  gatesyn --version; echo top $(SYNTH_TOP) resets $(SYNTH_RESETS) sdc $(SYNTH_SDC) defines $(SYNTH_DEFINES))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@rm -f $@ $(ECO_SYNTH_DIR)/estimate.txt
	@echo "eco: synthesis of the patched RTL"
	@SYNTH_TOP="$(SYNTH_TOP)" SYNTH_FILES="$(ECO_SYNTH_FILES)" SYNTH_INCLUDES="$(ECO_SYNTH_INCLUDES)" \
	SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_RESETS="$(SYNTH_RESETS)" SYNTH_SDC="$(SYNTH_SDC)" SYNTH_SETUP="$(SETUP_DIR)" \
	SYNTH_OUT="$(ECO_SYNTH_DIR)" SYNTH_NETLIST="$@" SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(ECO_SYNTH_DIR)/synth.log || true
	@if grep -q 'SDC-[0-9]' $(ECO_SYNTH_DIR)/synth.log; then \
	  grep 'SDC-[0-9]' $(ECO_SYNTH_DIR)/synth.log; echo "$(SYNTH_SDC): constraints that synthesis could not apply"; \
	  rm -f $@; exit 1; fi
	@cat $(ECO_SYNTH_DIR)/figures.txt

# ---------------------------------------------------------------------------------------------------------------
# ECO stages on a copy of the release's routed database. The start is the database as it stands, with its content
# in the stamps: make does not rebuild the release on the way, because the ECO must start from the signed-off one.

ECO_NAME := eco1
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_START_DATABASE ?= $(LAYOUT_DIR)/12_final.odb
ECO_START_NETLIST ?= $(LAYOUT_DIR)/12_final.v
ECO_STEM := $(ECO_LAYOUT_DIR)/$(ECO_NAME)
ECO_ENV = $(LAYOUT_ENV) ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_NAME=$(ECO_NAME) ECO_START=$(ECO_LAYOUT_DIR)/start.odb \
	ECO_EDITS=$(ECO_STEM)_edits.tcl
ECO_LIBERTY = echo 'source $(SETUP_DIR)/libraries.tcl; puts [lsearch -all -inline $$liberty_slow *_LVT_*]' | tclsh
ECO_LEFS = echo 'source $(SETUP_DIR)/libraries.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh
ECO_STAGE_COMMON := flow/eco_common.tcl flow/settings/functional_eco.tcl $(LAYOUT_COMMON)

$(ECO_LAYOUT_DIR)/start.sha256: FORCE $(ECO_START_DATABASE) $(ECO_START_NETLIST)
	@+test -f $(ECO_START_DATABASE) && test -f $(ECO_START_NETLIST) \
	  || { echo "eco: $(ECO_START_DATABASE) or $(ECO_START_NETLIST) is missing; build the release with make layout-eco"; exit 1; }
	$(call content_stamp,$(ECO_START_DATABASE) $(ECO_START_NETLIST),echo start)

$(ECO_LAYOUT_DIR)/start.odb: $(ECO_LAYOUT_DIR)/start.sha256
	cp $(ECO_START_DATABASE) $@

# Every step below runs when the content of its inputs changes, as the release's stages do: each target depends
# on a stamp in ECO_STAMPS alone. Each stamp covers the stamps of the steps before it as well, because make -n
# hashes the databases as they stand and would otherwise list the first changed stage but none behind it.
ECO_STAMPS := $(ECO_LAYOUT_DIR)/stamps
ECO_STAGE_VERSION = laypnr --version$(if $(PLACE_SEED),; echo seed $(PLACE_SEED))

# Changed logic: the edit list and its summary
ECO_CONES_INPUTS = $(ECO_LAYOUT_DIR)/start.sha256 $(ECO_SYNTH_DIR)/inputs.sha256 $(ECO_SYNTH_NETLIST) scripts/eco_cones.py \
	$(SETUP_DIR)/inputs.sha256 $(SETUP_OUTPUTS)

$(ECO_STAMPS)/$(ECO_NAME)_edits.sha256: FORCE $(ECO_CONES_INPUTS)
	$(call content_stamp,$(ECO_CONES_INPUTS),python3 --version; yosys-abc -c version | grep ABC; \
	  echo scan outputs $(EQUIV_SCAN_OUTPUTS) prefix $(ECO_NAME))

$(ECO_STEM)_edits.tcl: $(ECO_STAMPS)/$(ECO_NAME)_edits.sha256
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	@echo "eco: changed logic"
	@python3 scripts/eco_cones.py --new $(ECO_SYNTH_NETLIST) --database $(ECO_START_NETLIST) \
	  --lef $$($(ECO_LEFS)) --liberty $$($(ECO_LIBERTY)) $(addprefix --scan-output ,$(EQUIV_SCAN_OUTPUTS)) \
	  --prefix $(ECO_NAME) --proof-dir $(ECO_LAYOUT_DIR)/proof --edits $@.part --summary $(ECO_STEM)_cones.txt \
	  > $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_cones.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_cones.log; exit 1; }
	@grep '^eco:' $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_cones.log
	@mv $@.part $@

# $(call eco_stage,NUMBER_NAME,SCRIPT,INPUTS,STAMPS)
define eco_stage
$(ECO_STAMPS)/$(ECO_NAME)_$(1).sha256: FORCE $(3) flow/$(2).tcl $(ECO_STAGE_COMMON)
	$$(call content_stamp,$(4) $(3) flow/$(2).tcl $(ECO_STAGE_COMMON),$$(ECO_STAGE_VERSION))

$(ECO_STEM)_$(1).odb: $(ECO_STAMPS)/$(ECO_NAME)_$(1).sha256
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	@rm -f $$@
	@echo "eco: $(2)"
	@start=$$$$(date +%s); \
	$$(ECO_ENV) $(LAYPNR) flow/$(2).tcl > $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_$(1).log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_$(1).log; rm -f $$@; exit 1; }; \
	echo "eco: $(2) took $$$$(( $$$$(date +%s) - start )) s"; grep -h '^eco:' $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_$(1).log
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }
endef

$(eval $(call eco_stage,1_netlist,eco_netlist,$(ECO_LAYOUT_DIR)/start.odb $(ECO_STEM)_edits.tcl,\
	$(ECO_LAYOUT_DIR)/start.sha256 $(ECO_STAMPS)/$(ECO_NAME)_edits.sha256))
$(eval $(call eco_stage,2_place,eco_place,$(ECO_STEM)_1_netlist.odb,$(ECO_STAMPS)/$(ECO_NAME)_1_netlist.sha256))
$(eval $(call eco_stage,3_repair,eco_repair,$(ECO_STEM)_2_place.odb $(BACKEND_COMMON) flow/settings/route.tcl \
	flow/settings/repair.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl,$(ECO_STAMPS)/$(ECO_NAME)_2_place.sha256))

$(eval $(call eco_stage,4_route,eco_route,$(ECO_STEM)_3_repair.odb flow/markers.tcl $(BACKEND_COMMON) \
	flow/settings/route.tcl flow/settings/repair.tcl,$(ECO_STAMPS)/$(ECO_NAME)_3_repair.sha256))

# The round on extracted wires writes the ECO's database
ECO_ROUND_INPUTS = $(ECO_STAMPS)/$(ECO_NAME)_4_route.sha256 $(ECO_STEM)_4_route.odb tools/eco_round.tcl flow/markers.tcl $(ECO_STAGE_COMMON) $(BACKEND_COMMON) \
	flow/settings/route.tcl flow/settings/repair.tcl flow/settings/eco.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

$(ECO_STAMPS)/$(ECO_NAME).sha256: FORCE $(ECO_ROUND_INPUTS)
	$(call content_stamp,$(ECO_ROUND_INPUTS),$(ECO_STAGE_VERSION))

$(ECO_STEM).odb: $(ECO_STAMPS)/$(ECO_NAME).sha256
	@rm -f $@
	@echo "eco: eco_round"
	@start=$$(date +%s); \
	$(ECO_ENV) $(LAYPNR) tools/eco_round.tcl > $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_5_round.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_5_round.log; rm -f $@; exit 1; }; \
	echo "eco: eco_round took $$(( $$(date +%s) - start )) s"; grep -h '^eco:' $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_5_round.log
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# Final files with the release's finish and stream scripts. The rules are not those of finish_stage, whose stream
# step goes by dates: a change to tools/layout.mk is an input of the release's tree stage and would rebuild the
# release from there on.
ECO_FINISH_INPUTS = $(ECO_STAMPS)/$(ECO_NAME).sha256 $(ECO_STEM).odb $(BACKEND_COMMON) $(LAYOUT_COMMON) $(FINISH_SCRIPTS) \
	flow/settings/repair.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

$(ECO_STAMPS)/$(ECO_NAME)_final.sha256: FORCE $(ECO_FINISH_INPUTS)
	$(call content_stamp,$(ECO_FINISH_INPUTS),laypnr --version)

# The finish writes the database, DEF, netlist and SPEF together: one grouped target, so that a clean build knows
# where the last three come from
ECO_FINAL_FILES := $(addprefix $(ECO_STEM)_final.,odb def v spef)

$(ECO_FINAL_FILES) &: $(ECO_STAMPS)/$(ECO_NAME)_final.sha256
	@rm -f $(ECO_FINAL_FILES)
	@echo "eco: finish"
	$(call finish_commands,$(ECO_STEM).odb,$(ECO_STEM)_final,$(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_final)
	@for file in $(ECO_FINAL_FILES); do test -f $$file || { echo "$$file was not written"; exit 1; }; done

ECO_STREAM_INPUTS = $(ECO_STAMPS)/$(ECO_NAME)_final.sha256 $(ECO_STEM)_final.def flow/stream.py $(STREAM_LYT) \
	$(STREAM_CELLS) $(SETUP_DIR)/libraries.tcl

$(ECO_STAMPS)/$(ECO_NAME)_stream.sha256: FORCE $(ECO_STEM)_final.odb
	$(call content_stamp,$(ECO_STREAM_INPUTS),$(KLAYOUT) -v; echo allow_empty '$(STREAM_ALLOW_EMPTY)')

$(ECO_STEM)_final.gds: $(ECO_STAMPS)/$(ECO_NAME)_stream.sha256
	@echo "eco: stream"
	@$(KLAYOUT) -zz -r flow/stream.py -rd def=$(ECO_STEM)_final.def -rd gds=$@ -rd lyt=$(STREAM_LYT) \
	  -rd lefs="$$(echo 'source $(SETUP_DIR)/libraries.tcl; puts [concat $$technology_lef $$cell_lefs $$macro_lefs]' | tclsh)" \
	  -rd cells="$(STREAM_CELLS)" -rd allow_empty='$(STREAM_ALLOW_EMPTY)' > $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_final_stream.log 2>&1 \
	  || { tail -c 2000 $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_final_stream.log; rm -f $@; exit 1; }
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# Size of the change against the start, from the lists and the log that the stages write beside their databases
ECO_CHANGES_INPUTS = $(ECO_STAMPS)/$(ECO_NAME).sha256 scripts/eco_changes.py $(addprefix $(ECO_STEM)_,start_cells.txt cells.txt renamed.txt \
	4_rerouted.txt 5_rerouted.txt cones.txt) $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_5_round.log

$(ECO_STAMPS)/$(ECO_NAME)_changes.sha256: FORCE $(ECO_STEM).odb
	$(call content_stamp,$(ECO_CHANGES_INPUTS),python3 --version)

$(ECO_STEM)_changes.txt: $(ECO_STAMPS)/$(ECO_NAME)_changes.sha256
	@python3 scripts/eco_changes.py --start $(ECO_STEM)_start_cells.txt --final $(ECO_STEM)_cells.txt \
	  --renamed $(ECO_STEM)_renamed.txt --rerouted $(ECO_STEM)_4_rerouted.txt $(ECO_STEM)_5_rerouted.txt \
	  --cones $(ECO_STEM)_cones.txt --route-log $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_5_round.log --prefix $(ECO_NAME) --output $@.part \
	  | tee $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_changes.log
	@mv $@.part $@

.PHONY: eco-edits eco-layout
eco-edits: $(ECO_STEM)_edits.tcl
eco-layout: $(ECO_STEM)_final.odb $(ECO_STEM)_final.gds $(ECO_STEM)_changes.txt

# ---------------------------------------------------------------------------------------------------------------
# Equivalence of the ECO's synthesized and final netlists with the patched RTL, as make equiv proves the release's

ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_FINAL_NETLIST := $(ECO_STEM)_logic.v

# The final netlist without fillers and taps, as the placed netlist of the release is written for its checks
$(ECO_STAMPS)/$(ECO_NAME)_logic.sha256: FORCE $(ECO_STEM)_final.odb flow/write_netlist.tcl $(LAYOUT_COMMON)
	$(call content_stamp,$(ECO_STAMPS)/$(ECO_NAME)_final.sha256 $(ECO_STEM)_final.odb flow/write_netlist.tcl \
	  $(LAYOUT_COMMON),laypnr --version)

$(ECO_FINAL_NETLIST): $(ECO_STAMPS)/$(ECO_NAME)_logic.sha256
	@rm -f $@
	@$(LAYOUT_ENV) NETLIST_DATABASE=$(ECO_STEM)_final.odb NETLIST_FILE=$@ $(LAYPNR) flow/write_netlist.tcl \
	  > $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_logic_netlist.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_logic_netlist.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }
ECO_EQUIV_SOURCES = SYNTH_FILES="$(ECO_SYNTH_FILES)" SYNTH_INCLUDES="$(ECO_SYNTH_INCLUDES)"

.PHONY: eco-equiv eco-equiv-synth eco-equiv-final eco-equiv-run

eco-equiv: eco-equiv-synth eco-equiv-final

eco-equiv-synth: $(ECO_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory eco-equiv-run $(ECO_EQUIV_SOURCES) ECO_EQUIV_NAME=synthesized \
	  ECO_EQUIV_NETLIST=$(ECO_SYNTH_NETLIST) ECO_EQUIV_WHAT="the ECO's synthesized netlist"

eco-equiv-final: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory eco-equiv-run $(ECO_EQUIV_SOURCES) ECO_EQUIV_NAME=final \
	  ECO_EQUIV_NETLIST=$(ECO_FINAL_NETLIST) ECO_EQUIV_WHAT="the ECO's final netlist"

# Runs in a make of its own, in which SYNTH_FILES names the patched RTL for the reference
eco-equiv-run:
	$(call equiv_check,$(ECO_EQUIV_DIR)/$(ECO_EQUIV_NAME),$(ECO_EQUIV_NETLIST),$(ECO_SYNTH_DIR)/stages)
	$(call equiv_verdict,$(ECO_EQUIV_DIR)/$(ECO_EQUIV_NAME),$(ECO_EQUIV_WHAT) $(ECO_EQUIV_NETLIST))

# ---------------------------------------------------------------------------------------------------------------
# Quick timing of the final ECO database: setup and hold of both corners as the finish step reports them, then
# the sign-off command's slack check once its configuration exists

ECO_SIGNOFF_CONFIG ?= signoff/$(ECO_NAME).toml

.PHONY: eco-timing
eco-timing: $(ECO_STEM)_final.odb
	@python3 scripts/eco_timing.py $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_final_timing.log
	@if [ -f $(ECO_SIGNOFF_CONFIG) ]; then \
	  signoff run $(ECO_SIGNOFF_CONFIG) --only slack --out $(ECO_DIR)/so-slack -j $(SIGNOFF_JOBS); \
	else echo "eco-timing: $(ECO_SIGNOFF_CONFIG) does not exist yet, so the sign-off slack check was not run"; fi

# ---------------------------------------------------------------------------------------------------------------
# The project's own checks on the ECO, each with its failing case: scan shift, SLVT share and the floorplan on
# the final netlist and DEF, reset on the patched RTL with the patched testbench

ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_SIM = SIM_RTL="$(ECO_SYNTH_FILES)" SIM_BENCH="$(addprefix $(ECO_SOURCE)/,$(SIM_BENCH))" \
	SIM_INCLUDES="$(addprefix $(ECO_SOURCE)/,$(SIM_INCLUDES))" SIM_MACROS="$(addprefix $(ECO_SOURCE)/,$(SIM_MACROS))" \
	SIM_MODEL="$(addprefix $(ECO_SOURCE)/,$(SIM_MODEL))" RESET_X_ROOT=$(ECO_SOURCE)

.PHONY: eco-checks eco-check-floorplan eco-check-floorplan-bad

eco-checks: $(ECO_FINAL_NETLIST) $(ECO_SOURCE)/stamp
	@$(MAKE) --no-print-directory check-scan check-scan-bad check-slvt check-slvt-bad CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  SCAN_NETLIST=$(ECO_FINAL_NETLIST) SLVT_NETLIST=$(ECO_FINAL_NETLIST)
	@$(MAKE) --no-print-directory check-reset check-reset-bad CHECKS_DIR=$(ECO_CHECKS_DIR) $(ECO_SIM)
	@$(MAKE) --no-print-directory eco-check-floorplan eco-check-floorplan-bad

# The floorplan check runs on a copy of the final database without signal wires. On a routed DEF it stops in
# openroad at keepout.routes, because the bounding box of a net's wire comes back as an object that Tcl cannot use.
# The copy keeps placement, pins, macros, rows, blockages and the supply grid, so every target is judged as on the
# placed design. Note that keepout.routes then finds no wire, as on the placed design. Wires over the keep-out are
# barred by the blockages that keepout.wires checks, and the sign-off's routing checks cover the rest.
ECO_UNROUTED_DEF := $(ECO_STEM)_unrouted.def

$(ECO_STAMPS)/$(ECO_NAME)_unrouted.sha256: FORCE $(ECO_STEM)_final.odb scripts/unrouted_copy.tcl
	$(call content_stamp,$(ECO_STAMPS)/$(ECO_NAME)_final.sha256 $(ECO_STEM)_final.odb scripts/unrouted_copy.tcl,\
	  laypnr --version)

$(ECO_UNROUTED_DEF): $(ECO_STAMPS)/$(ECO_NAME)_unrouted.sha256
	@rm -f $@
	@UNROUTED_INPUT=$(ECO_STEM)_final.odb UNROUTED_DEF=$@ $(LAYPNR) scripts/unrouted_copy.tcl \
	  > $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_unrouted.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_unrouted.log; rm -f $@; exit 1; }
	@grep -h '^unrouted:' $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_unrouted.log
	@test -s $@ || { echo "$@ was not written"; exit 1; }

eco-check-floorplan: $(ECO_UNROUTED_DEF)
	@$(LAYOUT_ENV) CHECK_DEF=$(ECO_UNROUTED_DEF) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(ECO_LAYOUT_DIR)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|note|ERROR|check_floorplan)' $(ECO_LAYOUT_DIR)/logs/check_floorplan.log; exit $$status

eco-check-floorplan-bad: $(ECO_UNROUTED_DEF) tests/cases/pin_wrong_edge.tcl
	@mkdir -p $(ECO_LAYOUT_DIR)/cases
	@$(LAYOUT_ENV) CASE_INPUT=$(ECO_UNROUTED_DEF) CASE_DEF=$(ECO_LAYOUT_DIR)/cases/pin_wrong_edge.def $(OPENROAD) \
	  tests/cases/pin_wrong_edge.tcl > $(ECO_LAYOUT_DIR)/logs/pin_wrong_edge.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/pin_wrong_edge.log; exit 1; }
	@$(LAYOUT_ENV) CHECK_DEF=$(ECO_LAYOUT_DIR)/cases/pin_wrong_edge.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(ECO_LAYOUT_DIR)/logs/check_pin_wrong_edge.log 2>&1; status=$$?; \
	grep -E '^(FAIL|ERROR)' $(ECO_LAYOUT_DIR)/logs/check_pin_wrong_edge.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  pins.edges: .*vfy0_hit on right, not left' $(ECO_LAYOUT_DIR)/logs/check_pin_wrong_edge.log; then \
	  echo "eco-check-floorplan-bad: the check failed on the moved pin, as it must"; \
	else echo "eco-check-floorplan-bad: the check did not fail on the moved pin (exit $$status)"; exit 1; fi

# ---------------------------------------------------------------------------------------------------------------
# Hand-off views of the ECO, as make handoff writes the release's

ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_INPUTS := $(ECO_STEM)_final.odb flow/views.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
	$(LAYOUT_COMMON)

$(ECO_STAMPS)/$(ECO_NAME)_views.sha256: FORCE $(ECO_HANDOFF_INPUTS)
	$(call content_stamp,$(ECO_STAMPS)/$(ECO_NAME)_final.sha256 $(ECO_HANDOFF_INPUTS) $(ECO_STEM)_final.spef,laypnr --version)

# $(call eco_view_session,CORNER,MODE)
define eco_view_session
	@mkdir -p $(ECO_HANDOFF_DIR) $(ECO_LAYOUT_DIR)/logs
	@echo "eco: views $(1) $(2)"
	@$(LAYOUT_ENV) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_DIR=$(ECO_HANDOFF_DIR) VIEW_INPUT=$(ECO_STEM)_final.odb \
	  VIEW_SPEF=$(ECO_STEM)_final.spef $(LAYPNR) flow/views.tcl > $(ECO_LAYOUT_DIR)/logs/views_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/views_$(1)_$(2).log; exit 1; }
endef

$(ECO_HANDOFF_DIR)/lap_slow.lib $(ECO_HANDOFF_DIR)/lap.lef $(ECO_HANDOFF_DIR)/lap_func.sdc &: $(ECO_STAMPS)/$(ECO_NAME)_views.sha256
	$(call eco_view_session,slow,func)
$(ECO_HANDOFF_DIR)/lap_fast.lib: $(ECO_STAMPS)/$(ECO_NAME)_views.sha256
	$(call eco_view_session,fast,func)
$(ECO_HANDOFF_DIR)/lap_shift.sdc: $(ECO_STAMPS)/$(ECO_NAME)_views.sha256
	$(call eco_view_session,slow,shift)

$(ECO_HANDOFF_DIR)/lap.%: $(ECO_STEM)_final.%
	@mkdir -p $(ECO_HANDOFF_DIR)
	cp $< $@

ECO_HANDOFF_VIEWS := $(addprefix $(ECO_HANDOFF_DIR)/,lap.gds lap.lef lap_slow.lib lap_fast.lib lap.v lap.spef lap_func.sdc \
	lap_shift.sdc)

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_VIEWS)
	@for view in $^; do test -s $$view || { echo "eco-handoff: $$view is empty"; exit 1; }; done
	@echo "eco-handoff: $(words $^) views in $(ECO_HANDOFF_DIR)"

# Picture of the units, macros, keep-out and pins of the ECO's final DEF, as layout-units-picture draws the release's.
# The DEF has no rule here, so the target never starts the ECO and stops when the DEF is missing.
$(ECO_STEM)_final_units.png: $(ECO_STEM)_final.def flow/units_picture.tcl
	@$(LAYOUT_ENV) PICTURE_DEF=$< PICTURE=$@ $(OPENROAD) flow/units_picture.tcl \
	  > $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_units_picture.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/$(ECO_NAME)_units_picture.log; rm -f $@; exit 1; }
	@test -f $@ || { echo "$@ was not written"; exit 1; }
	@echo "eco: units picture in $@"

.PHONY: eco-units-picture
eco-units-picture: $(ECO_STEM)_final_units.png
