# ==============================================================================
# eco_metal.mk                Metal-only change of a routed release
# ==============================================================================

# ------------------------------------------------------------------------------
# Change and folders
# ------------------------------------------------------------------------------
# The change under eco/$(ECO_NAME) is applied to the routed release in
# $(BUILD), which is only read; everything is written to $(ECO_METAL_DIR).
ECO_NAME          ?= rehearsal
ECO_METAL_CHANGE   = eco/$(ECO_NAME)
ECO_METAL_LIST    ?= $(ECO_METAL_CHANGE)/changes.txt
ECO_METAL_PATCHES  = $(sort $(wildcard $(ECO_METAL_CHANGE)/*.patch))
ECO_METAL_START   ?= $(BUILD)/final.odb
ECO_METAL_SDC     ?= $(ORFS_RESULTS)/6_final.sdc
ECO_METAL_CHAINS  ?= $(BUILD)/scan_chains.txt
ECO_METAL_DIR     ?= $(BUILD)_$(ECO_NAME)
ECO_METAL_CONFIG  ?= signoff/ame_top_$(ECO_NAME).toml
ECO_METAL_CONFIGS ?= $(ECO_METAL_CONFIG) signoff/ame_top_g125_$(ECO_NAME).toml

ECO_METAL_SRC      = $(ECO_METAL_DIR)/src
ECO_METAL_RTL      = $(addprefix $(ECO_METAL_SRC)/,$(RTL_FILES))
ECO_METAL_VARIANT  = eco_$(ECO_NAME)
ECO_METAL_RESULTS  = $(ECO_METAL_DIR)/orfs/results/asap7/$(DESIGN_NAME)/$(ECO_METAL_VARIANT)

.PHONY: eco-metal eco-metal-source eco-metal-layout eco-metal-scan eco-metal-check eco-metal-faults \
        eco-metal-frozen-fault

eco-metal: eco-metal-source eco-metal-layout

# ------------------------------------------------------------------------------
# Patched sources, vectors and synthesis
# ------------------------------------------------------------------------------
# The change's patches apply to copies of rtl/, model/, tb/ and doc/. The
# patched model writes the bench vectors, and the patched design description
# of each grade names the copies, so that the sign-off of the change runs its
# own testbench at each grade's period.
ECO_METAL_DESIGNS = design.json design_g125.json
ECO_METAL_SOURCES = $(ECO_METAL_PATCHES) $(ECO_METAL_DESIGNS) $(RTL_FILES) $(wildcard model/*.py) tb/ame_tb.sv \
                    doc/spec.rst doc/interface.rst tools/eco_metal.mk

$(ECO_METAL_DIR)/source.stamp: FORCE
	$(call update_stamp,$@,$(ECO_METAL_SOURCES),$(ECO_NAME))

$(ECO_METAL_DIR)/design.json: $(ECO_METAL_DIR)/source.stamp
	@test -n "$(ECO_METAL_PATCHES)" || { echo "$(ECO_METAL_CHANGE) holds no patch"; exit 1; }
	rm -rf $(ECO_METAL_SRC) $(ECO_METAL_DIR)/cases $@
	mkdir -p $(ECO_METAL_SRC)
	cp -r rtl model tb doc $(ECO_METAL_SRC)/
	for patch in $(ECO_METAL_PATCHES); do \
	  patch -p1 -s -N -d $(ECO_METAL_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 $(ECO_METAL_SRC)/model/gen_cases.py --out $(ECO_METAL_DIR)/cases --quiet
	python3 $(ECO_METAL_SRC)/model/gen_sleep_cases.py --out $(ECO_METAL_DIR)/cases > /dev/null
	for grade in $(ECO_METAL_DESIGNS); do \
	  python3 -c 'import json, sys; src, out, name = sys.argv[1:]; d = json.load(open(name)); \
	    d["files"] = [f"{src}/{file}" for file in d["files"]]; \
	    d["spec"], d["model"] = src + "/" + d["spec"], src + "/" + d["model"]; \
	    d["bench"]["files"] = [f"{src}/{file}" for file in d["bench"]["files"]]; \
	    d["bench"]["data"] = [f"{out}/cases"]; \
	    d["bench"]["plusargs"] = [f"{args} +cases={out}/cases" for args in d["bench"]["plusargs"]]; \
	    json.dump(d, open(f"{out}/{name}", "w"), indent=2)' $(ECO_METAL_SRC) $(ECO_METAL_DIR) $$grade || exit 1; \
	done

eco-metal-source: $(ECO_METAL_DIR)/design.json
	$(MAKE) --no-print-directory $(ECO_METAL_DIR)/synth/$(DESIGN_NAME).v SYNTH_DIR=$(ECO_METAL_DIR)/synth \
	    RTL_FILES="$(ECO_METAL_RTL)"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# $(1) folder that holds the run's stock flow
eco_metal_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(1)/orfs FLOW_HOME=$(FLOW_HOME) \
                 FLOW_VARIANT=$(ECO_METAL_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES) \
                 SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) DONT_USE_CELLS="$(ORFS_DONT_USE)"

# $(1) change list, $(2) folder of the stage. The stage works on a copy of the
# start database and fails if a cell, place, orientation, fill cell, supply
# shape or obstruction differs after routing.
run_eco_metal = rm -rf $(2) && mkdir -p $(2) && cp $(ECO_METAL_START) $(2)/start.odb && \
                env ECO_METAL_INPUT=$(2)/start.odb ECO_METAL_OUTPUT=$(2)/eco.odb ECO_METAL_DIR=$(2) \
                    ECO_METAL_CHANGES=$(1) ECO_METAL_CHAINS=$(ECO_METAL_CHAINS) \
                    $(call eco_metal_orfs,$(2)) run RUN_SCRIPT=flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal \
                    > $(2)/eco_metal.log 2>&1

ECO_METAL_INPUTS = $(ECO_METAL_START) $(ECO_METAL_SDC) $(ECO_METAL_CHAINS) $(ECO_METAL_LIST) flow/eco_metal.tcl \
                   flow/routing_layers.tcl $(SDC_FILES) $(LAYOUT_FILES) tools/eco_metal.mk

$(ECO_METAL_DIR)/layout.stamp: FORCE
	$(call update_stamp,$@,$(ECO_METAL_INPUTS),$(LAYOUT_SETTINGS))

# The changed database takes the place of the fill stage's in a flow variant
# of its own, so that the stock final report and GDS stream write the views.
$(ECO_METAL_DIR)/final.odb: $(ECO_METAL_DIR)/layout.stamp
	rm -rf $@ $(ECO_METAL_DIR)/final.* $(ECO_METAL_DIR)/orfs
	@$(call run_eco_metal,$(ECO_METAL_LIST),$(ECO_METAL_DIR)/stage) \
	    || { grep -E 'Error|FAIL' $(ECO_METAL_DIR)/stage/eco_metal.log | tail -20; exit 1; }
	@grep -E '^(ECO-METAL|nets_rerouted|Cells:|Obstructions:)' $(ECO_METAL_DIR)/stage/eco_metal.rpt
	mkdir -p $(ECO_METAL_RESULTS)
	cp $(ECO_METAL_DIR)/stage/eco.odb $(ECO_METAL_RESULTS)/6_1_fill.odb
	cp $(ECO_METAL_SDC) $(ECO_METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_METAL_SDC) $(ECO_METAL_RESULTS)/6_final.sdc
	$(call eco_metal_orfs,$(ECO_METAL_DIR)) do-6_report do-gds > $(ECO_METAL_DIR)/final.log 2>&1 \
	    || { tail -20 $(ECO_METAL_DIR)/final.log; exit 1; }
	cp $(ECO_METAL_RESULTS)/6_final.odb $@
	cp $(ECO_METAL_RESULTS)/6_final.v $(ECO_METAL_DIR)/final.v
	cp $(ECO_METAL_RESULTS)/6_final.spef $(ECO_METAL_DIR)/final.spef
	cp $(ECO_METAL_RESULTS)/6_final.gds $(ECO_METAL_DIR)/final.gds
	cp $(ECO_METAL_DIR)/stage/eco_metal.rpt $(ECO_METAL_DIR)/stage/scan_chains.txt $(ECO_METAL_DIR)/
	$(call write_def,$@,$(ECO_METAL_DIR)/final.def)

eco-metal-layout: $(ECO_METAL_DIR)/final.odb

# ------------------------------------------------------------------------------
# Checks of the change
# ------------------------------------------------------------------------------
# The scan check on the changed chains, then the sign-off groups that need no
# whole run, at each grade. The whole sign-off of the change is one run of
# each grade's configuration, for example
#   signoff run $(ECO_METAL_CONFIG) -D eco=$(ECO_METAL_DIR) -D release=$(BUILD)
# and the change counts only when both pass.
ECO_METAL_SIGNOFF_ARGS = -D eco=$(ECO_METAL_DIR) -D release=$(BUILD)

eco-metal-scan: $(ECO_METAL_DIR)/final.odb
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO_METAL_DIR)/final.v \
	    SCAN_CHAINS=$(ECO_METAL_DIR)/scan_chains.txt SCAN_DIR=$(ECO_METAL_DIR)/scan_check

eco-metal-check: eco-metal eco-metal-scan
	for config in $(ECO_METAL_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config $(ECO_METAL_SIGNOFF_ARGS) --only frozen --out $(ECO_METAL_DIR)/$${name}_frozen || exit 1; \
	  signoff run $$config $(ECO_METAL_SIGNOFF_ARGS) --only design,bench --out $(ECO_METAL_DIR)/$${name}_bench \
	      || exit 1; \
	done

# ------------------------------------------------------------------------------
# Frozen layers, seen to fail
# ------------------------------------------------------------------------------
# The change list with tests/eco/moved_cell.txt added moves one cell. The
# stage must refuse it, and the frozen check must fail on what it wrote.
ECO_METAL_FAULT = $(ECO_METAL_DIR)_moved_cell

eco-metal-frozen-fault: $(ECO_METAL_DIR)/design.json
	rm -rf $(ECO_METAL_FAULT) && mkdir -p $(ECO_METAL_FAULT)
	cat $(ECO_METAL_LIST) tests/eco/moved_cell.txt > $(ECO_METAL_FAULT)/changes.txt
	@if $(call run_eco_metal,$(ECO_METAL_FAULT)/changes.txt,$(ECO_METAL_FAULT)/stage); then \
	  echo "eco-metal-frozen-fault: the stage took a moved cell"; exit 1; fi
	@grep -E '^ECO-METAL' $(ECO_METAL_FAULT)/stage/eco_metal.rpt
	@grep -q 'changed from' $(ECO_METAL_FAULT)/stage/eco_metal.rpt
	$(call write_def,$(ECO_METAL_FAULT)/stage/eco.odb,$(ECO_METAL_FAULT)/final.def)
	cp $(foreach design,$(ECO_METAL_DESIGNS),$(ECO_METAL_DIR)/$(design)) $(ECO_METAL_FAULT)/
	@signoff run $(ECO_METAL_CONFIG) -D eco=$(ECO_METAL_FAULT) -D release=$(BUILD) --only frozen -v \
	    --out $(ECO_METAL_FAULT)/signoff_frozen > $(ECO_METAL_FAULT)/signoff_frozen.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL) |^ +fail|^SIGNOFF' $(ECO_METAL_FAULT)/signoff_frozen.log; \
	    test $$status -eq 1 && grep -q '^ *fail base_layers' $(ECO_METAL_FAULT)/signoff_frozen.log

# The change list with one of these added must be refused by the stage with
# the message given: a spare output joined to a driven net, a reserved M7
# track opened, a VDD shape removed, and antenna rules planted after routing
# (the kit has none, so the count would stay 0).
ECO_METAL_STAGE_FAULTS = two_drivers:has.2.drivers m7_obstruction_dropped:routing.obstructions.changed \
                         supply_shape_dropped:supply.net.VDD.changed antenna_rule_planted:antenna.violations.rose

# $(1) name of the fault, $(2) the stage's message, dots for spaces
define eco_metal_stage_fault
.PHONY: eco-metal-fault-$(1)
eco-metal-fault-$(1):
	rm -rf $(ECO_METAL_DIR)_$(1) && mkdir -p $(ECO_METAL_DIR)_$(1)
	cat $(ECO_METAL_LIST) tests/eco/$(1).txt > $(ECO_METAL_DIR)_$(1)/changes.txt
	@if $$(call run_eco_metal,$(ECO_METAL_DIR)_$(1)/changes.txt,$(ECO_METAL_DIR)_$(1)/stage); then \
	  echo "eco-metal-fault-$(1): the stage took it"; exit 1; fi
	@grep -E '^ECO-METAL' $(ECO_METAL_DIR)_$(1)/stage/eco_metal.rpt
	@grep -q '$(2)' $(ECO_METAL_DIR)_$(1)/stage/eco_metal.rpt
endef
$(foreach fault,$(ECO_METAL_STAGE_FAULTS),$(eval $(call eco_metal_stage_fault,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault))))))

eco-metal-faults: eco-metal-frozen-fault $(foreach fault,$(ECO_METAL_STAGE_FAULTS),eco-metal-fault-$(word 1,$(subst :, ,$(fault))))
