# Layout stages from floorplan to the ECO round and the hand-off views with laypnr, GDS with KLayout, pictures with openroad

include setup/setup.mk

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/lap.v
LAYOUT_SDC ?= constraints/lap_func.sdc
LAYOUT_THREADS := 8

LAYPNR := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -threads $(LAYOUT_THREADS) -no_splash -exit
PLACE_SEED ?=
LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
	SETUP_DIR=$(SETUP_DIR) PLACE_SEED=$(PLACE_SEED)

# Inputs of every stage
LAYOUT_COMMON := flow/libraries.tcl $(SETUP_OUTPUTS)

# $(call layout_stage,DATABASE,SCRIPT,INPUTS) runs flow/SCRIPT.tcl when the content of its inputs changes
define layout_stage
$(LAYOUT_DIR)/stamps/$(1).sha256: FORCE $(3) $(LAYOUT_COMMON) flow/$(2).tcl
	$$(call content_stamp,$(3) $(LAYOUT_COMMON) flow/$(2).tcl,\
	  laypnr --version$(if $(PLACE_SEED),; echo seed $(PLACE_SEED)))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/stamps/$(1).sha256
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@rm -f $$@ $(LAYOUT_DIR)/reports/$(1)_setup.rpt
	@echo "layout: $(2)"
	@start=$$$$(date +%s); \
	$$(LAYOUT_ENV) $(LAYPNR) flow/$(2).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; rm -f $$@; exit 1; }; \
	echo "layout: $(2) took $$$$(( $$$$(date +%s) - start )) s"
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(LAYOUT_NETLIST) flow/settings/floorplan.tcl flow/technology.tcl))
$(eval $(call layout_stage,2_scan,scan_swap,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_macros,macros,$(LAYOUT_DIR)/2_scan.odb flow/settings/macros.tcl flow/queries.tcl))
$(eval $(call layout_stage,4_pdn,pdn,$(LAYOUT_DIR)/3_macros.odb flow/settings/pdn.tcl))
$(eval $(call layout_stage,5_pins,pins,$(LAYOUT_DIR)/4_pdn.odb flow/settings/pins.tcl flow/settings/macros.tcl flow/queries.tcl \
	signoff/lap-release-1.0-start.def))
$(eval $(call layout_stage,6_place,place,$(LAYOUT_DIR)/5_pins.odb flow/scan_stitch.tcl flow/settings/place.tcl \
	flow/wires.tcl flow/layer_rc.tcl tools/layer_crowding.tcl $(LAYOUT_SDC) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl))

# Global route for the overflow; its table of gcell use feeds the congestion picture
$(LAYOUT_DIR)/7_gcells.txt: $(LAYOUT_DIR)/6_place.odb flow/global_route.tcl flow/wires.tcl
	@echo "layout: global route"
	@$(LAYOUT_ENV) $(LAYPNR) flow/global_route.tcl > $(LAYOUT_DIR)/logs/7_global_route.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/7_global_route.log; rm -f $@; exit 1; }
	@grep -E 'GRT-9038|GRT-9010|GRT-9011' $(LAYOUT_DIR)/logs/7_global_route.log | tail -3

$(LAYOUT_DIR)/6_place.png: $(LAYOUT_DIR)/6_place.odb flow/picture.tcl
	@$(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT_DIR)/6_place.def PICTURE=$@ $(OPENROAD) flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/6_place_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/6_place_picture.log; exit 1; }

$(LAYOUT_DIR)/7_congestion.png: $(LAYOUT_DIR)/7_gcells.txt flow/congestion_picture.tcl
	@$(LAYOUT_ENV) PICTURE=$@ $(OPENROAD) flow/congestion_picture.tcl \
	  > $(LAYOUT_DIR)/logs/7_congestion_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/7_congestion_picture.log; exit 1; }

.PHONY: layout layout-floorplan layout-scan layout-macros layout-pdn layout-pins layout-place layout-route-estimate \
	layout-pictures layout-check layout-check-bad layout-clean

layout: $(LAYOUT_DIR)/6_place.odb
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-scan: $(LAYOUT_DIR)/2_scan.odb
layout-macros: $(LAYOUT_DIR)/3_macros.odb
layout-pdn: $(LAYOUT_DIR)/4_pdn.odb
layout-pins: $(LAYOUT_DIR)/5_pins.odb
layout-place: $(LAYOUT_DIR)/6_place.odb
layout-route-estimate: $(LAYOUT_DIR)/7_gcells.txt
layout-pictures: $(LAYOUT_DIR)/6_place.png $(LAYOUT_DIR)/7_congestion.png

# Floorplan and scan targets on the placed design
layout-check: $(LAYOUT_DIR)/6_place.odb
	@$(LAYOUT_ENV) $(OPENROAD) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|note|ERROR|check_floorplan)' $(LAYOUT_DIR)/logs/check_floorplan.log; exit $$status

# The check must fail on a pin moved to the wrong edge
layout-check-bad: $(LAYOUT_DIR)/6_place.odb tests/cases/pin_wrong_edge.tcl
	@mkdir -p $(LAYOUT_DIR)/cases
	@$(LAYOUT_ENV) CASE_DEF=$(LAYOUT_DIR)/cases/pin_wrong_edge.def $(OPENROAD) tests/cases/pin_wrong_edge.tcl \
	  > $(LAYOUT_DIR)/logs/pin_wrong_edge.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/pin_wrong_edge.log; exit 1; }
	@$(LAYOUT_ENV) CHECK_DEF=$(LAYOUT_DIR)/cases/pin_wrong_edge.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/logs/check_pin_wrong_edge.log 2>&1; status=$$?; \
	grep -E '^(FAIL|ERROR)' $(LAYOUT_DIR)/logs/check_pin_wrong_edge.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  pins.edges: .*vfy0_hit on right, not left' $(LAYOUT_DIR)/logs/check_pin_wrong_edge.log; then \
	  echo "layout-check-bad: the check failed on the moved pin, as it must"; \
	else echo "layout-check-bad: the check did not fail on the moved pin (exit $$status)"; exit 1; fi

layout-clean:
	rm -rf $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.png $(LAYOUT_DIR)/7_gcells.txt \
	  $(LAYOUT_DIR)/stamps $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/cases

# ---------------------------------------------------------------------------------------------------------------
# After detailed placement: repair, clock tree, routing, final files and the ECO round, each stage restarting
# from the database of the one before

BACKEND_COMMON := flow/corners.tcl flow/wires.tcl flow/layer_rc.tcl tools/layer_crowding.tcl flow/vt_share.tcl

# Repair on the placement and on the tree aims for the stage's margin in the stage margin table
STAGE_TARGETS := flow/stage_margin.tcl $(wildcard flow/settings/stage_margins.tsv)

$(eval $(call layout_stage,7_repair,repair,$(LAYOUT_DIR)/6_place.odb $(BACKEND_COMMON) flow/settings/repair.tcl \
	$(STAGE_TARGETS) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl))
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it, which the port budgets can't
# afford; the value is in ps and rebuilds the tree when this file changes
$(LAYOUT_DIR)/8_cts.odb: LAYOUT_ENV += CTS_EXTRA_ARGS="-max_skew 25"
$(eval $(call layout_stage,8_cts,cts,$(LAYOUT_DIR)/7_repair.odb $(BACKEND_COMMON) flow/settings/cts.tcl \
	flow/settings/repair.tcl $(STAGE_TARGETS) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl tools/layout.mk))

$(eval $(call layout_stage,9_route,route,$(LAYOUT_DIR)/8_cts.odb $(BACKEND_COMMON) flow/markers.tcl flow/settings/route.tcl \
	flow/settings/repair.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl))

# The flow extracts as sign-off does, with OpenRCX on the written DEF, since the router's own extraction holds
# about 9% more wire capacitance on the same layout (run extract-1). One thread keeps the result repeatable.
EXTRACT := openroad -threads 1 -no_splash -exit
FINISH_SCRIPTS := flow/finish.tcl flow/extract.tcl flow/routed_timing.tcl

# $(call finish_commands,DATABASE,STEM,LOG) writes STEM.odb, .def and .v, extracts STEM.spef and times it, with
# the logs LOG.log, LOG_extract.log and LOG_timing.log
define finish_commands
	@start=$$(date +%s); \
	$(LAYOUT_ENV) FINISH_INPUT=$(1) FINISH_STEM=$(2) $(LAYPNR) flow/finish.tcl > $(3).log 2>&1 \
	  || { tail -20 $(3).log; rm -f $(2).odb; exit 1; }; \
	SETUP_DIR=$(SETUP_DIR) EXTRACT_DEF=$(2).def EXTRACT_SPEF=$(2).spef $(EXTRACT) flow/extract.tcl \
	  > $(3)_extract.log 2>&1 || { tail -20 $(3)_extract.log; rm -f $(2).odb; exit 1; }; \
	$(LAYOUT_ENV) FINISH_STEM=$(2) $(LAYPNR) flow/routed_timing.tcl > $(3)_timing.log 2>&1 \
	  || { tail -20 $(3)_timing.log; rm -f $(2).odb; exit 1; }; \
	echo "layout: finish $(notdir $(2)) took $$(( $$(date +%s) - start )) s"
endef

# $(call finish_stage,STEM,DATABASE) writes STEM.odb, .def, .v and .spef from a routed database, one grouped target,
# so that a clean build knows where the last three come from
define finish_stage
$(LAYOUT_DIR)/stamps/$(1).sha256: FORCE $(2) $(BACKEND_COMMON) $(LAYOUT_COMMON) $(FINISH_SCRIPTS) flow/settings/repair.tcl \
	$(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
	$$(call content_stamp,$(2) $(BACKEND_COMMON) $(LAYOUT_COMMON) $(FINISH_SCRIPTS) flow/settings/repair.tcl \
	  $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl,laypnr --version; openroad -version)

$(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def $(LAYOUT_DIR)/$(1).v $(LAYOUT_DIR)/$(1).spef &: $(LAYOUT_DIR)/stamps/$(1).sha256
	@rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def $(LAYOUT_DIR)/$(1).v $(LAYOUT_DIR)/$(1).spef
	@echo "layout: finish $(1)"
	$$(call finish_commands,$(2),$(LAYOUT_DIR)/$(1),$(LAYOUT_DIR)/logs/$(1))
	@for file in $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def $(LAYOUT_DIR)/$(1).v $(LAYOUT_DIR)/$(1).spef; do \
	  test -f $$$$file || { echo "$$$$file was not written"; exit 1; }; done

$(LAYOUT_DIR)/$(1).gds: $(LAYOUT_DIR)/$(1).odb flow/stream.py
	@echo "layout: stream $(1)"
	@$(KLAYOUT) -zz -r flow/stream.py -rd def=$(LAYOUT_DIR)/$(1).def -rd gds=$$@ -rd lyt=$(STREAM_LYT) \
	  -rd lefs="$$$$(echo 'source $(SETUP_DIR)/libraries.tcl; puts [concat $$$$technology_lef $$$$cell_lefs $$$$macro_lefs]' | tclsh)" \
	  -rd cells="$(STREAM_CELLS)" -rd allow_empty='$(STREAM_ALLOW_EMPTY)' > $(LAYOUT_DIR)/logs/$(1)_stream.log 2>&1 \
	  || { tail -c 2000 $(LAYOUT_DIR)/logs/$(1)_stream.log; rm -f $$@; exit 1; }
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }
endef

# GDS: the platform's layer map and the cells' layouts in the Vts of the set-up. The kit has no layout for
# its fake macros, which stay empty cells.
KLAYOUT := QT_QPA_PLATFORM=offscreen klayout
STREAM_LYT = $(SETUP_KIT)/KLayout/asap7.lyt
STREAM_CELLS = $(foreach vt,$(SETUP_VT),$(SETUP_KIT)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
STREAM_ALLOW_EMPTY := fake.*

$(eval $(call finish_stage,10_final,$(LAYOUT_DIR)/9_route.odb))

# The round on extracted wires, and the files of its result
$(eval $(call layout_stage,11_eco,eco,$(LAYOUT_DIR)/10_final.odb $(BACKEND_COMMON) flow/markers.tcl flow/settings/eco.tcl \
	flow/settings/route.tcl flow/settings/repair.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl))
$(eval $(call finish_stage,12_final,$(LAYOUT_DIR)/11_eco.odb))

# Power recovery on the routed block, and the files of the release
$(eval $(call layout_stage,13_recover,recover,$(LAYOUT_DIR)/12_final.odb $(LAYOUT_DIR)/12_final.spef $(BACKEND_COMMON) \
	flow/markers.tcl flow/settings/recover.tcl flow/settings/route.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl))
$(eval $(call finish_stage,14_final,$(LAYOUT_DIR)/13_recover.odb))
$(addprefix $(LAYOUT_DIR)/14_final.,odb def v spef): LAYOUT_ENV += FINISH_GATE=1

# LEF copies with the obstructions that routing adds over pin strips, for sign-off's view of the macros
$(LAYOUT_DIR)/lef/stamp: flow/abstract.tcl flow/settings/route.tcl $(SETUP_OUTPUTS)
	@SETUP_DIR=$(SETUP_DIR) tclsh flow/abstract.tcl $(LAYOUT_DIR)/lef
	@touch $@

.PHONY: layout-repair layout-cts layout-route layout-final layout-eco layout-recover layout-release

layout-repair: $(LAYOUT_DIR)/7_repair.odb
layout-cts: $(LAYOUT_DIR)/8_cts.odb
layout-route: $(LAYOUT_DIR)/9_route.odb
layout-final: $(LAYOUT_DIR)/10_final.odb $(LAYOUT_DIR)/10_final.gds $(LAYOUT_DIR)/lef/stamp
layout-eco: $(LAYOUT_DIR)/12_final.odb $(LAYOUT_DIR)/12_final.gds $(LAYOUT_DIR)/lef/stamp
layout-recover: $(LAYOUT_DIR)/13_recover.odb
layout-release: $(LAYOUT_DIR)/14_final.odb $(LAYOUT_DIR)/14_final.gds $(LAYOUT_DIR)/lef/stamp

# Picture of the units, macros, keep-out and pins, drawn from the final DEF as it stands. The DEF has no rule here,
# so the target never starts a layout run and stops when the DEF is missing.
$(LAYOUT_DIR)/14_final_units.png: $(LAYOUT_DIR)/14_final.def flow/units_picture.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	@$(LAYOUT_ENV) PICTURE_DEF=$< PICTURE=$@ $(OPENROAD) flow/units_picture.tcl > $(LAYOUT_DIR)/logs/units_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/units_picture.log; rm -f $@; exit 1; }
	@test -f $@ || { echo "$@ was not written"; exit 1; }
	@echo "layout: units picture in $@"

# The routed block at full wire detail, for the run records
$(LAYOUT_DIR)/14_final.png: $(LAYOUT_DIR)/14_final.def flow/picture.tcl
	@$(LAYOUT_ENV) PICTURE_DEF=$< PICTURE=$@ $(OPENROAD) flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/14_final_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/14_final_picture.log; rm -f $@; exit 1; }
	@echo "layout: routed picture in $@"

.PHONY: layout-units-picture layout-routed-picture
layout-units-picture: $(LAYOUT_DIR)/14_final_units.png
layout-routed-picture: $(LAYOUT_DIR)/14_final.png

# Worst port slack of each interface of the final block in both modes, on the database as it stands
PORT_SLACK_SOURCE ?= $(LAYOUT_DIR)
PORT_SLACK_DIR ?= build/port_slack
PORT_SLACK_ENV = SETUP_DIR=$(SETUP_DIR) PORT_INPUT=$(PORT_SLACK_SOURCE)/14_final.odb PORT_SPEF=$(PORT_SLACK_SOURCE)/14_final.spef

.PHONY: layout-port-slack layout-port-slack-bad
layout-port-slack: scripts/port_slack.tcl flow/corners.tcl $(SETUP_OUTPUTS)
	@mkdir -p $(PORT_SLACK_DIR)
	@for mode in func shift; do \
	  $(PORT_SLACK_ENV) LAYOUT_SDC=constraints/lap_$$mode.sdc $(LAYPNR) scripts/port_slack.tcl \
	    > $(PORT_SLACK_DIR)/$$mode.log 2>&1; status=$$?; \
	  grep -E '^port' $(PORT_SLACK_DIR)/$$mode.log; \
	  [ $$status -eq 0 ] || { tail -5 $(PORT_SLACK_DIR)/$$mode.log; exit 1; }; \
	done

# The report must fail when an interface has no timed path
layout-port-slack-bad: scripts/port_slack.tcl tests/cases/port_untimed.sdc $(SETUP_OUTPUTS)
	@mkdir -p $(PORT_SLACK_DIR)
	@$(PORT_SLACK_ENV) LAYOUT_SDC=tests/cases/port_untimed.sdc $(LAYPNR) scripts/port_slack.tcl \
	  > $(PORT_SLACK_DIR)/untimed.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^port  ldret .*setup *none' $(PORT_SLACK_DIR)/untimed.log; then \
	  echo "layout-port-slack-bad: the report failed on the untimed interface, as it must"; \
	else echo "layout-port-slack-bad: the report did not fail on the untimed interface (exit $$status)"; exit 1; fi

# ---------------------------------------------------------------------------------------------------------------
# Hand-off views of the final block: GDS, abstract LEF, Liberty at both corners, netlist, SPEF and each mode's SDC

HANDOFF_DIR := build/handoff
HANDOFF_INPUTS := $(LAYOUT_DIR)/14_final.odb flow/views.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# $(call view_session,CORNER,MODE)
define view_session
	@mkdir -p $(HANDOFF_DIR) $(LAYOUT_DIR)/logs
	@echo "layout: views $(1) $(2)"
	@$(LAYOUT_ENV) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_DIR=$(HANDOFF_DIR) VIEW_INPUT=$(LAYOUT_DIR)/14_final.odb \
	  VIEW_SPEF=$(LAYOUT_DIR)/14_final.spef $(LAYPNR) flow/views.tcl > $(LAYOUT_DIR)/logs/views_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/views_$(1)_$(2).log; exit 1; }
endef

$(HANDOFF_DIR)/lap_slow.lib $(HANDOFF_DIR)/lap.lef $(HANDOFF_DIR)/lap_func.sdc &: $(HANDOFF_INPUTS)
	$(call view_session,slow,func)
$(HANDOFF_DIR)/lap_fast.lib: $(HANDOFF_INPUTS)
	$(call view_session,fast,func)
$(HANDOFF_DIR)/lap_shift.sdc: $(HANDOFF_INPUTS)
	$(call view_session,slow,shift)

$(HANDOFF_DIR)/lap.%: $(LAYOUT_DIR)/14_final.%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,lap.gds lap.lef lap_slow.lib lap_fast.lib lap.v lap.spef lap_func.sdc lap_shift.sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@for view in $^; do test -s $$view || { echo "handoff: $$view is empty"; exit 1; }; done
	@echo "handoff: $(words $^) views in $(HANDOFF_DIR)"
