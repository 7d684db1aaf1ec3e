# ==============================================================================
# flow.mk                     Tool calls for synthesis and layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools and design
# ------------------------------------------------------------------------------
GATESYN       ?= /usr/local/bin/gatesyn
LAYPNR        ?= /usr/local/bin/laypnr
POPPY         ?= /usr/local/bin/poppy
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
NUM_CORES      = 4
LAYOUT_CORES   = 8

DESIGN_NAME    = ame_top

# Two layouts of the one synthesized netlist: ame_top on the specification's
# outline and ame_top_compact, each with its own settings and build folder,
# for example make final LAYOUT=ame_top_compact
LAYOUT        ?= ame_top
LAYOUT_CONFIG  = $(if $(filter ame_top,$(LAYOUT)),flow/config.mk,flow/config_$(patsubst ame_top_%,%,$(LAYOUT)).mk)
BUILD         ?= build/$(LAYOUT)

# A layout setting, the last assignment in the layout's settings and the
# file that they include.
layout_setting = $(shell sed -n 's/^\(export \)*$(1) *= *//p' flow/config.mk $(LAYOUT_CONFIG) | tail -1)
INTERP_WIDTH  ?= 4

# The layout's design description gives every reader of the RTL its files,
# defines and macros: ame_top and ame_top_compact share design.json's, and
# ame_top_wide has its own record store.
DESIGN_FILE   ?= $(if $(filter ame_top ame_top_compact,$(LAYOUT)),design.json,design_$(patsubst ame_top_%,%,$(LAYOUT)).json)
design_list    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("$(1)") or []))' 2>/dev/null)
RTL_FILES     ?= $(call design_list,files)
RTL_DEFINES   ?= $(call design_list,defines)
MACRO_NAMES   ?= $(call design_list,macros)
MACRO_LEFS     = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS     = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_MODELS   = $(foreach macro,$(MACRO_NAMES),rtl/models/$(macro).sv)
RTL_DEFINE_FLAGS = $(addprefix -D ,$(RTL_DEFINES))

SDC_FILES      = $(wildcard constraints/*.sdc)

# The constraints read the core period of the grade from the environment.
# Each layout closes against its own period, and so does a synthesis of its
# own; ame_top_compact's netlist is ame_top's, synthesized against
# flow/config.mk's. The layout's value overrides one in the environment, so
# that a make for one layout called from a make for the other does not take
# the caller's.
CLK_PERIOD_PS   := $(call layout_setting,CLK_PERIOD_PS)
SYNTH_PERIOD_PS := $(if $(filter ame_top_compact,$(LAYOUT)),$(shell sed -n 's/^export CLK_PERIOD_PS *= *//p' flow/config.mk),$(CLK_PERIOD_PS))
export CLK_PERIOD_PS

# Scripts by the stage that runs them; the floorplan takes all others.
PLACE_SCRIPTS  = flow/scan_stitch.tcl flow/post_global_place.tcl
CTS_SCRIPTS    = flow/cts_prepare.tcl flow/cts_repair.tcl flow/scan_order.tcl
FINAL_SCRIPTS  = flow/write_def.tcl flow/layout_image.tcl
LAYOUT_FILES   = flow/config.mk $(filter-out flow/config.mk,$(LAYOUT_CONFIG))
FLOW_SCRIPTS   = $(LAYOUT_FILES) $(filter-out $(PLACE_SCRIPTS) $(CTS_SCRIPTS) $(FINAL_SCRIPTS) flow/eco_metal.tcl,$(wildcard flow/*.tcl))

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------
# A stamp holds the hash of a stage's input files and settings, and is
# rewritten only when that hash changes, so make's dates follow content.
define update_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new.$$$$; \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# ame_top_compact takes the netlist that synthesis writes into ame_top's
# build folder; ame_top_wide synthesizes its own RTL in its own folder.
SYNTH_BUILD   ?= $(if $(filter ame_top_compact,$(LAYOUT)),build/$(DESIGN_NAME),$(BUILD))
SYNTH_DIR     ?= $(SYNTH_BUILD)/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_SETTINGS = INTERP_WIDTH=$(INTERP_WIDTH) CLK_PERIOD_PS=$(SYNTH_PERIOD_PS) $(shell $(GATESYN) --version) \
                 $(RTL_DEFINES) $(MACRO_NAMES)

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call update_stamp,$@,tools/synth.tcl tools/flow.mk $(DESIGN_FILE) $(RTL_FILES) $(SDC_FILES),$(SYNTH_SETTINGS))

# The record names the macro cell of every macro instance, so that it shows
# which record store synthesis read.
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "No RTL files: $(DESIGN_FILE) is missing or empty"; exit 1; }
	@test -n "$(MACRO_NAMES)" || { echo "No macros: $(DESIGN_FILE) names none"; exit 1; }
	rm -f $@
	env DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) CLK_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	    NUM_CORES=$(NUM_CORES) SYNTH_PARAMETERS="INTERP_WIDTH=$(INTERP_WIDTH)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	    SYNTH_MACROS="$(MACRO_NAMES)" VERILOG_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/$(DESIGN_NAME)_func.sdc \
	    $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|SLVT share' $(SYNTH_DIR)/synth.log
	@python3 scripts/macro_cells.py --netlist $@ --macros $(MACRO_NAMES) --label synthesis | tee $(SYNTH_DIR)/macro_cells.txt

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# The stock flow's do- targets run a stage without looking at dates; the
# stamps decide when a stage runs.
ORFS_HOME      = $(BUILD)/orfs
ORFS_RESULTS   = $(ORFS_HOME)/results/asap7/$(DESIGN_NAME)/base
ORFS_DONT_USE := $(shell sed -n 's/^export DONT_USE_CELLS *= *//p' flow/config.mk)
ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(ORFS_HOME) FLOW_HOME=$(FLOW_HOME) \
                 OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES) \
                 SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) VERILOG_FILES="$(RTL_FILES)" \
                 DONT_USE_CELLS="$(ORFS_DONT_USE)"
LAYOUT_SETTINGS = CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(shell $(LAYPNR) -version 2>&1 | head -1)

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
	$(call update_stamp,$@,$(BUILD)/floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc $(FLOW_SCRIPTS) $(PLACE_SCRIPTS) tools/flow.mk,$(LAYOUT_SETTINGS))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	rm -f $@ $(BUILD)/place.def $(BUILD)/scan_chains.txt
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $@
	cp $(ORFS_RESULTS)/scan_chains.txt $(BUILD)/scan_chains.txt
	$(call write_def,$@,$(BUILD)/place.def)

# The tree's stage reads the mode constraints again after the tree.
$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	$(call update_stamp,$@,$(BUILD)/place.odb $(ORFS_RESULTS)/3_place.sdc $(SDC_FILES) $(LAYOUT_FILES) $(CTS_SCRIPTS) tools/flow.mk,$(LAYOUT_SETTINGS))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	rm -f $@ $(BUILD)/cts.def $(BUILD)/scan_chains.txt
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $@
	cp $(ORFS_RESULTS)/scan_chains_cts.txt $(BUILD)/scan_chains.txt
	$(call write_def,$@,$(BUILD)/cts.def)

# Global routing is judged on its own before the detailed router runs.
$(BUILD)/grt.stamp: $(BUILD)/cts.odb FORCE
	$(call update_stamp,$@,$(BUILD)/cts.odb $(ORFS_RESULTS)/4_cts.sdc $(LAYOUT_FILES) tools/flow.mk,$(LAYOUT_SETTINGS))

# The router writes no congestion report when nothing overflows, so the old
# reports go first; the overflow itself is read from the final congestion
# table of the log.
ORFS_REPORTS   = $(ORFS_HOME)/reports/asap7/$(DESIGN_NAME)/base
GRT_LOG        = $(ORFS_HOME)/logs/asap7/$(DESIGN_NAME)/base/5_1_grt.log

$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	rm -f $@ $(BUILD)/grt.def $(BUILD)/congestion.rpt $(BUILD)/grt_overflow.txt $(ORFS_REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@
	$(call write_def,$@,$(BUILD)/grt.def)
	if [ -f $(ORFS_REPORTS)/congestion.rpt ]; then cp $(ORFS_REPORTS)/congestion.rpt $(BUILD)/congestion.rpt; \
	else : > $(BUILD)/congestion.rpt; fi
	grep -A12 'Final congestion report' $(GRT_LOG) | grep '^Total' > $(BUILD)/grt_overflow.txt
	@awk '{ print "Global route overflow (H / V / total):", $$(NF-4), $$(NF-2), $$NF }' $(BUILD)/grt_overflow.txt

$(BUILD)/route.stamp: $(BUILD)/grt.odb FORCE
	$(call update_stamp,$@,$(BUILD)/grt.odb $(ORFS_RESULTS)/5_1_grt.sdc $(LAYOUT_FILES) tools/flow.mk,$(LAYOUT_SETTINGS))

$(BUILD)/route.odb: $(BUILD)/route.stamp
	rm -f $@
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@

# The ECO stage times the routed database in both modes at both corners,
# repairs what misses and then takes SLVT cells with slack back to LVT. Its
# result takes the place of the stock routed database.
ECO_SETUP_MARGIN ?= 28
ECO_HOLD_MARGIN  ?= 11
ECO_VT_MARGIN    ?= 30
ECO_INPUT        ?= $(BUILD)/route.odb
ECO_DIR          ?= $(BUILD)/eco

$(BUILD)/eco.stamp: $(BUILD)/route.odb FORCE
	$(call update_stamp,$@,$(ECO_INPUT) flow/eco.tcl $(SDC_FILES) $(LAYOUT_FILES) tools/flow.mk,$(LAYOUT_SETTINGS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_VT_MARGIN))

# $(1) input database, $(2) output database, $(3) folder of the reports
run_eco = rm -rf $(2) $(3) && mkdir -p $(3) && \
          env ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_DIR=$(3) \
              ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_VT_MARGIN=$(ECO_VT_MARGIN) \
              $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(3)/eco.log 2>&1 \
          || { tail -20 $(3)/eco.log; exit 1; }; \
          test -f $(2) || { echo "ECO wrote no database"; exit 1; }; \
          grep -E '^(ECO|Threshold)' $(3)/eco.rpt; \
          grep -qE '^ECO: (no change|every miss repaired)' $(3)/eco.rpt

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	@$(call run_eco,$(ECO_INPUT),$@,$(ECO_DIR))
	cp $@ $(ORFS_RESULTS)/5_route.odb

# The ECO stage on a copy of the routed database with a setup miss planted
# by tests/eco/plant_setup_miss.tcl; the build's own stages are untouched.
PLANT_DIR = $(BUILD)/eco_plant

eco-plant: $(BUILD)/route.odb
	rm -rf $(PLANT_DIR) && mkdir -p $(PLANT_DIR)
	env PLANT_INPUT=$(BUILD)/route.odb PLANT_OUTPUT=$(PLANT_DIR)/planted.odb \
	    $(ORFS) run RUN_SCRIPT=tests/eco/plant_setup_miss.tcl RUN_LOG_NAME_STEM=5_4_plant \
	    > $(PLANT_DIR)/plant.log 2>&1 || { tail -20 $(PLANT_DIR)/plant.log; exit 1; }
	@grep '^Plant' $(PLANT_DIR)/plant.log
	@$(call run_eco,$(PLANT_DIR)/planted.odb,$(PLANT_DIR)/eco.odb,$(PLANT_DIR)/eco)
	@grep -q '^ECO: every miss repaired' $(PLANT_DIR)/eco/eco.rpt

# The final database keeps the M7 reservation; the stock final DEF, from
# which the GDS is streamed, has it removed.
$(BUILD)/final.stamp: $(BUILD)/eco.odb FORCE
	$(call update_stamp,$@,$(BUILD)/eco.odb $(ORFS_RESULTS)/5_route.sdc $(LAYOUT_FILES) $(FINAL_SCRIPTS) tools/flow.mk,$(LAYOUT_SETTINGS))

$(BUILD)/final.odb: $(BUILD)/final.stamp
	rm -f $@ $(BUILD)/final.def $(BUILD)/final.v
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(ORFS_RESULTS)/6_final.odb $@
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v
	$(call write_def,$@,$(BUILD)/final.def)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

$(BUILD)/final.gds: $(BUILD)/final.odb
	rm -f $@
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# laypnr draws no pictures, so OpenROAD draws the final DEF.
$(BUILD)/final.png: $(BUILD)/final.def flow/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD)/final.def IMAGE_FILE=$@ \
	    openroad -no_init -exit flow/layout_image.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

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

# ------------------------------------------------------------------------------
# Placed design checks
# ------------------------------------------------------------------------------
# Macros and supplies by flow/check_place.tcl, on the placed DEF or another
# given as PLACE_DEF.
PLACE_DEF     ?= $(BUILD)/place.def
PLACE_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(MACRO_LEFS)

place-check:
	DEF_FILE=$(PLACE_DEF) LEF_FILES="$(PLACE_LEFS)" MACRO_COUNT=$(words $(MACRO_WRAPPERS)) \
	    $(LAYPNR) -exit -no_splash flow/check_place.tcl \
	    > $(PLACE_DEF).check.log 2>&1 || { grep -E 'FAIL|Error' $(PLACE_DEF).check.log; exit 1; }
	@tail -1 $(PLACE_DEF).check.log

# ------------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ------------------------------------------------------------------------------
# The reference and the job lie in a real folder (the checker refuses paths
# through the build link), with the inputs one folder below it.
EQUIV_NETLIST ?= $(BUILD)/place.v
EQUIV_DIR      = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))_equiv

$(BUILD)/place.v: $(BUILD)/place.odb
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit -no_splash flow/write_netlist.tcl > $@.log 2>&1

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	python3 tools/equiv_job.py --out $(EQUIV_DIR) --libs $(PLATFORM_DIR)/lib/NLDM --files $(RTL_FILES) \
	    --macros $(MACRO_NAMES)
	cd $(EQUIV_DIR) && $(GATESYN) ref --top $(DESIGN_NAME) $$(sed 's/^/--lib /' libs.txt) --remove-port scan_out \
	    -o in/ref.v --findings in/findings.txt $(RTL_DEFINE_FLAGS) $(addprefix $(CURDIR)/,$(RTL_FILES)) > ref.log 2>&1
	python3 scripts/macro_cells.py --netlist $(EQUIV_DIR)/in/net.v --macros $(MACRO_NAMES) --label equivalence \
	    | tee $(EQUIV_DIR)/macro_cells.txt
	cd $(EQUIV_DIR) && timeout 1800 /usr/local/bin/eqcheck --config job.yaml > equiv.log 2>&1 \
	    || { tail -5 equiv.log; exit 1; }
	@grep -o 'Verdict: [A-Z]* (exit 0)' $(EQUIV_DIR)/equiv.log

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
# Runs the testbench that scripts/scan_check.py wrote into folder $(1). Only
# an exit of 0 with the pass line passes, so that a run that stops early or
# ends on the testbench's $error fails.
simulate_scan = $(POPPY) sim -f $(1)/files.f --top scan_tb -nospecify > $(1)/sim.log 2>&1; status=$$?; \
                grep -E '^SCAN|ERROR' $(1)/sim.log | head -40; \
                test $$status -eq 0 && grep -q '^SCAN PASS' $(1)/sim.log
