# ==============================================================================
# views.mk                    Tool calls for the hand-off views
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and results
# ------------------------------------------------------------------------------
# laypnr reads the final database; the extraction runs on OpenROAD from the
# final DEF, because laypnr's own extraction gave 9% more capacitance than
# sign-off's with the same rules.
OPENROAD      ?= openroad
VIEWS_DIR      = $(BUILD)/views
VIEWS_ODB      = $(BUILD)/final.odb
VIEWS_DEF      = $(BUILD)/final.def
VIEWS_THREADS  = 4
# The views carry the cell name of their layout, so that one chip library can
# hold ame_top and a derivative such as ame_top_compact. The database, the
# final netlist and the sign-off keep the module name $(DESIGN_NAME); the
# views written from them are renamed, and check-views-renamed proves the
# renamed netlists equal to the final one.
VIEWS_CELL     = $(LAYOUT)
VIEWS_RENAMED  = $(filter-out $(DESIGN_NAME),$(VIEWS_CELL))
VIEWS_CORNERS  = SS FF
VIEWS_MODES    = func shift
VIEWS_POINTS   = 0 0 40 10
# The views name the layout by its final DEF, which a rebuild reproduces byte
# for byte; the database file also holds state that differs between runs.
VIEWS_SOURCE   = final.def, SHA-256 $$(sha256sum $(VIEWS_DEF) | cut -c1-12)

VIEWS_NLDM     = $(PLATFORM_DIR)/lib/NLDM
VIEWS_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_LEFS     = $(VIEWS_TECH_LEF) \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(MACRO_LEFS)
views_libs     = $(foreach vt,LVT SLVT,$(sort $(wildcard $(VIEWS_NLDM)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*))) \
                 $(MACRO_LIBS)

# Only ame_top carries the 800 ps grade, whose constraints are named g125.
VIEWS_G125     = $(if $(filter $(DESIGN_NAME),$(LAYOUT)),g125)
VIEWS_SDC      = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_CELL)_$(mode).sdc \
                   $(foreach grade,$(VIEWS_G125),$(VIEWS_DIR)/$(VIEWS_CELL)_$(grade)_$(mode).sdc))
VIEWS_FILES    = $(VIEWS_DIR)/$(VIEWS_CELL).gds $(VIEWS_DIR)/$(VIEWS_CELL).v $(VIEWS_DIR)/$(VIEWS_CELL)_physical.v \
                 $(VIEWS_DIR)/$(VIEWS_CELL).lef \
                 $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_CELL)_$(corner).spef $(VIEWS_DIR)/$(VIEWS_CELL)_$(corner).lib) \
                 $(VIEWS_SDC)
VIEWS_TIMING   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/timing_$(corner).tsv)

LAYPNR_VIEWS   = $(LAYPNR) -threads $(VIEWS_THREADS) -exit -no_splash

.PHONY: check-views check-views-renamed

# ------------------------------------------------------------------------------
# GDS and netlists
# ------------------------------------------------------------------------------
# rename_view.py gives the GDS's top structure, the netlists' module and the
# SPEF's design the cell name and copies the rest byte for byte; under the
# name $(DESIGN_NAME) it only checks and copies.
rename_view = python3 scripts/rename_view.py $(1) $(2) $(3) --from $(DESIGN_NAME) --to $(VIEWS_CELL)

$(VIEWS_DIR)/$(VIEWS_CELL).gds: $(BUILD)/final.gds scripts/rename_view.py
	@mkdir -p $(VIEWS_DIR)
	$(call rename_view,gds,$<,$@)

$(VIEWS_DIR)/$(VIEWS_CELL).v $(VIEWS_DIR)/$(VIEWS_CELL)_physical.v &: $(VIEWS_ODB) flow/views/netlist.tcl scripts/rename_view.py
	@mkdir -p $(VIEWS_DIR)
	ODB_FILE=$(VIEWS_ODB) NETLIST_FILE=$(VIEWS_DIR)/$(VIEWS_CELL).v PHYSICAL_NETLIST_FILE=$(VIEWS_DIR)/$(VIEWS_CELL)_physical.v \
	    $(LAYPNR_VIEWS) flow/views/netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }
	$(call rename_view,verilog,$(VIEWS_DIR)/$(VIEWS_CELL).v,$(VIEWS_DIR)/$(VIEWS_CELL).v) \
	    && $(call rename_view,verilog,$(VIEWS_DIR)/$(VIEWS_CELL)_physical.v,$(VIEWS_DIR)/$(VIEWS_CELL)_physical.v) \
	    || { rm -f $(VIEWS_DIR)/$(VIEWS_CELL).v $(VIEWS_DIR)/$(VIEWS_CELL)_physical.v; exit 1; }

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/$(VIEWS_CELL).lef: $(VIEWS_ODB) flow/views/lef.tcl scripts/finish_view.py
	@mkdir -p $(VIEWS_DIR)
	ODB_FILE=$(VIEWS_ODB) LEF_FILE=$@.raw $(LAYPNR_VIEWS) flow/views/lef.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	python3 scripts/finish_view.py lef $@.raw $@ --source "$(VIEWS_SOURCE)" --cell $(VIEWS_CELL)
	@grep '^LEF abstract' $@.log

# ------------------------------------------------------------------------------
# Parasitics, timing models and constraints
# ------------------------------------------------------------------------------
# The writer stamps the SPEF with the date, which is blanked so that a rebuild
# gives the same file.
define extract_view
	@mkdir -p $(VIEWS_DIR)
	LEF_FILES="$(VIEWS_LEFS)" DEF_FILE=$(VIEWS_DEF) CORNER=$* RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_FILE=$@ \
	    $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -no_splash -exit flow/views/spef.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@
endef

# The sessions on the database read the parasitics under the database's
# design name: a renamed layout's SPEF view is a renamed copy of the
# extraction, CORNER.spef.raw. $(1) corner
views_parasitics = $(VIEWS_DIR)/$(VIEWS_CELL)_$(1).spef$(if $(VIEWS_RENAMED),.raw)

VIEWS_PARASITICS = $(foreach corner,$(VIEWS_CORNERS),$(call views_parasitics,$(corner)))

ifneq ($(VIEWS_RENAMED),)
$(VIEWS_DIR)/$(VIEWS_CELL)_%.spef.raw: $(VIEWS_DEF) flow/views/spef.tcl
	$(extract_view)

$(VIEWS_DIR)/$(VIEWS_CELL)_%.spef: $(VIEWS_DIR)/$(VIEWS_CELL)_%.spef.raw scripts/rename_view.py
	$(call rename_view,spef,$<,$@)
else
$(VIEWS_DIR)/$(VIEWS_CELL)_%.spef: $(VIEWS_DEF) flow/views/spef.tcl
	$(extract_view)
endif

$(VIEWS_DIR)/$(VIEWS_CELL)_%.lib: $(VIEWS_ODB) $(call views_parasitics,%) $(SDC_FILES) flow/views/liberty.tcl \
                                  flow/views/constraints.tcl scripts/finish_view.py
	LIB_FILES="$(call views_libs,$*)" ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(call views_parasitics,$*) CORNER=$* \
	    SDC_FILE=constraints/$(DESIGN_NAME)_func.sdc LIB_FILE=$@.raw CELL_NAME=$(VIEWS_CELL) \
	    $(LAYPNR_VIEWS) flow/views/liberty.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	python3 scripts/finish_view.py liberty $@.raw $@ --source "$(VIEWS_SOURCE)" --cell $(VIEWS_CELL) --corner $* --mode func

# The Liberty models serve both grades; each grade has its own mode
# constraints: ame_top_MODE.sdc at 889 ps and ame_top_g125_MODE.sdc at 800 ps.
# A derivative layout carries the 889 ps grade alone (CELL_MODE.sdc).
# $(1) core period in ps, $(2) mode
define write_sdc_view
	LIB_FILES="$(call views_libs,SS)" ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(call views_parasitics,SS) \
	    SDC_FILE=constraints/$(DESIGN_NAME)_$(2).sdc OUT_FILE=$@.raw CLK_PERIOD_PS=$(1) \
	    $(LAYPNR_VIEWS) flow/views/sdc.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	python3 scripts/finish_view.py sdc $@.raw $@ --source "$(VIEWS_SOURCE)" --cell $(VIEWS_CELL) --mode $(2) --period $(1)
endef

ifneq ($(VIEWS_G125),)
$(VIEWS_DIR)/$(VIEWS_CELL)_g125_%.sdc: $(VIEWS_ODB) $(call views_parasitics,SS) $(SDC_FILES) flow/views/sdc.tcl \
                                       scripts/finish_view.py
	$(call write_sdc_view,800,$*)
endif

$(VIEWS_DIR)/$(VIEWS_CELL)_%.sdc: $(VIEWS_ODB) $(call views_parasitics,SS) $(SDC_FILES) flow/views/sdc.tcl \
                                  scripts/finish_view.py
	$(call write_sdc_view,889,$*)

# ------------------------------------------------------------------------------
# Check against the routed block
# ------------------------------------------------------------------------------
# Each corner's ports are timed in a session of their own, apart from the
# session that wrote the model.
$(VIEWS_DIR)/timing_%.tsv: $(VIEWS_ODB) $(call views_parasitics,%) $(SDC_FILES) flow/views/timing.tcl \
                           flow/views/constraints.tcl
	LIB_FILES="$(call views_libs,$*)" ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(call views_parasitics,$*) CORNER=$* \
	    SDC_FILE=constraints/$(DESIGN_NAME)_func.sdc TIMING_FILE=$@ TIMING_POINTS="$(VIEWS_POINTS)" \
	    $(LAYPNR_VIEWS) flow/views/timing.tcl > $@.log 2>&1 || { rm -f $@; tail -20 $@.log; exit 1; }
	@grep '^Port timing' $@.log

# The view check holds the abstract, the models and the GDS to the routed
# block and every view to the cell name; a renamed layout's netlists are also
# proved equal to the final netlist.
check-views: $(VIEWS_FILES) $(VIEWS_PARASITICS) $(VIEWS_TIMING) $(VIEWS_DEF) $(BUILD)/final.gds \
             $(if $(VIEWS_RENAMED),check-views-renamed)
	python3 scripts/check_views.py --cell $(VIEWS_CELL) --lef $(VIEWS_DIR)/$(VIEWS_CELL).lef --def $(VIEWS_DEF) \
	    --tech-lef $(VIEWS_TECH_LEF) \
	    $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/$(VIEWS_CELL)_$(corner).lib \
	    --timing $(corner)=$(VIEWS_DIR)/timing_$(corner).tsv --spef $(VIEWS_DIR)/$(VIEWS_CELL)_$(corner).spef) \
	    --netlist $(VIEWS_DIR)/$(VIEWS_CELL).v --netlist $(VIEWS_DIR)/$(VIEWS_CELL)_physical.v \
	    $(addprefix --sdc ,$(VIEWS_SDC)) --gds $(VIEWS_DIR)/$(VIEWS_CELL).gds --gds-reference $(BUILD)/final.gds \
	    $(addprefix --setup-waiver ,$(VIEWS_SETUP_WAIVERS))
	@cd $(VIEWS_DIR) && sha256sum $(VIEWS_CELL).gds $(VIEWS_CELL).v $(VIEWS_CELL)_physical.v \
	    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CELL)_$(corner).spef)

# ------------------------------------------------------------------------------
# Renamed netlists against the final netlist
# ------------------------------------------------------------------------------
# eqcheck compares both netlist views, module $(VIEWS_CELL), with the final
# netlist, module $(DESIGN_NAME), register by register (views_equiv_job.py).
# It refuses a path through a symbolic link and inputs in its working folder,
# so it runs in the resolved folder with the inputs one folder below. Only
# exit 0 passes.
EQCHECK         ?= /usr/local/bin/eqcheck
VIEWS_EQUIV_DIR  = $(BUILD)/views_equiv

# $(1) job
define prove_view_netlist
	cd $$(realpath $(VIEWS_EQUIV_DIR)) && timeout 1800 $(EQCHECK) --config $(1).yaml > $(1).log 2>&1 \
	    || { grep -v 'at work' $(1).log | tail -3; echo "check-views-renamed: $(1) not proved"; exit 1; }
	@grep -o 'Verdict: EQUIVALENT (exit 0)' $(VIEWS_EQUIV_DIR)/$(1).log
endef

check-views-renamed: $(VIEWS_DIR)/$(VIEWS_CELL).v $(VIEWS_DIR)/$(VIEWS_CELL)_physical.v $(BUILD)/final.v \
                     tools/views_equiv_job.py
	rm -rf $(VIEWS_EQUIV_DIR) && mkdir -p $(VIEWS_EQUIV_DIR)
	python3 tools/views_equiv_job.py --out $(VIEWS_EQUIV_DIR) --golden $(BUILD)/final.v --golden-top $(DESIGN_NAME) \
	    --netlist $(VIEWS_DIR)/$(VIEWS_CELL).v --physical $(VIEWS_DIR)/$(VIEWS_CELL)_physical.v --top $(VIEWS_CELL) \
	    --threads $(VIEWS_THREADS) --lib $(call views_libs,SS)
	$(call prove_view_netlist,netlist)
	$(call prove_view_netlist,physical)
	@echo "check-views-renamed: $(VIEWS_CELL).v and $(VIEWS_CELL)_physical.v equal to final.v, module $(DESIGN_NAME)"
