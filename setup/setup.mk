# Technology set-up, redone only when the kit's views, the script or its options change

ifndef setup_mk_included
setup_mk_included := 1

SETUP_DIR := build/setup
SETUP_VT ?= LVT RVT SLVT
SETUP_MACROS ?= fakeram_256x64 fakeregfile_128x64
SETUP_KIT = $(FLOW_HOME)/platforms/asap7
SETUP_LISTS := dont_use.txt synthesis_dont_use.txt hold_cells.txt clock_cells.txt scan_twins.txt layers.tcl
SETUP_OUTPUTS := $(addprefix $(SETUP_DIR)/,$(SETUP_LISTS) libraries.tcl)
SETUP_INPUTS = setup/technology.tcl \
	$(foreach vt,$(SETUP_VT),$(wildcard $(SETUP_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_*_nldm_2*.lib*)) \
	$(foreach macro,$(SETUP_MACROS),$(SETUP_KIT)/lib/NLDM/$(macro).lib $(SETUP_KIT)/lef/$(macro).lef) \
	$(wildcard $(SETUP_KIT)/lef/asap7_tech_*.lef $(SETUP_KIT)/lef/asap7sc7p5t_28_*_1x_*.lef)

# $(call content_stamp,FILES,COMMAND) rewrites the target only when the output of COMMAND or the content of FILES
# differs from the last run, so that a stage follows content and not dates.
define content_stamp
	@mkdir -p $(@D)
	@{ $(2); } > $@.new
	@sha256sum $(1) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: setup setup-check FORCE
FORCE:

setup: $(SETUP_OUTPUTS)

$(SETUP_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SETUP_INPUTS),echo vt $(SETUP_VT) macros $(SETUP_MACROS); echo 'puts [info patchlevel]' | tclsh)

$(SETUP_OUTPUTS) &: $(SETUP_DIR)/inputs.sha256
	tclsh setup/technology.tcl $(SETUP_DIR) -vt "$(SETUP_VT)" -macros "$(SETUP_MACROS)"

# committed lists against the kit as installed
setup-check: $(SETUP_OUTPUTS)
	@for list in $(SETUP_LISTS); do \
	  cmp -s $(SETUP_DIR)/$$list setup/$$list || { echo "setup/$$list differs from $(SETUP_DIR)/$$list, made from the kit"; exit 1; }; \
	done
	@echo "setup lists match the kit"

endif
