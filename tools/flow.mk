# ==============================================================================
# flow.mk                     Tool calls for synthesis and layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools and design
# ------------------------------------------------------------------------------
GATESYN       ?= /usr/local/bin/gatesyn
LAYPNR        ?= /usr/local/bin/laypnr
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
NUM_CORES      = 4

DESIGN_NAME    = ame_top
BUILD         ?= build/$(DESIGN_NAME)
INTERP_WIDTH  ?= 4
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SDC_FILES      = $(wildcard constraints/*.sdc)
FLOW_SCRIPTS   = flow/config.mk $(wildcard flow/*.tcl)

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------
# A stamp holds the hash of a stage's input files and settings, and is
# rewritten only when that hash changes, so make's dates follow content.
define update_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_SETTINGS = INTERP_WIDTH=$(INTERP_WIDTH) $(shell $(GATESYN) --version)

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call update_stamp,$@,tools/synth.tcl tools/flow.mk $(RTL_FILES) $(SDC_FILES),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "No RTL files: design.json is missing or empty"; exit 1; }
	rm -f $@
	env DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    NUM_CORES=$(NUM_CORES) SYNTH_PARAMETERS="INTERP_WIDTH=$(INTERP_WIDTH)" \
	    VERILOG_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/$(DESIGN_NAME)_func.sdc \
	    $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SLVT share' $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# The stock flow's do- targets run a stage without looking at dates; the
# stamps decide when a stage runs.
ORFS_HOME      = $(BUILD)/orfs
ORFS_RESULTS   = $(ORFS_HOME)/results/asap7/$(DESIGN_NAME)/base
ORFS_DONT_USE := $(shell sed -n 's/^export DONT_USE_CELLS *= *//p' flow/config.mk)
ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_HOME) FLOW_HOME=$(FLOW_HOME) \
                 OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
                 SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) VERILOG_FILES="$(RTL_FILES)" \
                 DONT_USE_CELLS="$(ORFS_DONT_USE)"
LAYOUT_SETTINGS = $(shell $(LAYPNR) -version 2>&1 | head -1)

# laypnr writes the DEF that OpenROAD, the checks and signoff read.
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit -no_splash flow/write_def.tcl > $(2).log 2>&1

$(BUILD)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$@,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_SCRIPTS) tools/flow.mk,$(LAYOUT_SETTINGS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	rm -f $@ $(BUILD)/floorplan.def
	$(ORFS) do-yosys do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	$(call write_def,$@,$(BUILD)/floorplan.def)

$(BUILD)/place.stamp: $(BUILD)/floorplan.odb FORCE
	$(call update_stamp,$@,$(BUILD)/floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc $(FLOW_SCRIPTS) tools/flow.mk,$(LAYOUT_SETTINGS))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	rm -f $@ $(BUILD)/place.def
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $@
	$(call write_def,$@,$(BUILD)/place.def)

# ------------------------------------------------------------------------------
# Cell count at both interpolator widths
# ------------------------------------------------------------------------------
count-cells:
	$(MAKE) --no-print-directory $(BUILD)/count_w4/$(DESIGN_NAME).v SYNTH_DIR=$(BUILD)/count_w4 INTERP_WIDTH=4
	$(MAKE) --no-print-directory $(BUILD)/count_w2/$(DESIGN_NAME).v SYNTH_DIR=$(BUILD)/count_w2 INTERP_WIDTH=2
	@for width in 4 2; do \
	  printf 'INTERP_WIDTH=%s  ' $$width; grep -o 'FLOW-040\] [0-9]* cells, [0-9]* of them registers, area [0-9.]*' \
	    $(BUILD)/count_w$$width/synth.log | sed 's/FLOW-040\] //'; \
	done
