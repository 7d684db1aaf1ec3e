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
                 $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef
views_libs     = $(foreach vt,LVT SLVT,$(sort $(wildcard $(VIEWS_NLDM)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*))) \
                 $(VIEWS_NLDM)/fakeram_256x128.lib $(VIEWS_NLDM)/fakeram_256x64.lib

VIEWS_FILES    = $(VIEWS_DIR)/ame_top.gds $(VIEWS_DIR)/ame_top.v $(VIEWS_DIR)/ame_top_physical.v \
                 $(VIEWS_DIR)/ame_top.lef \
                 $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ame_top_$(corner).spef $(VIEWS_DIR)/ame_top_$(corner).lib) \
                 $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ame_top_$(mode).sdc $(VIEWS_DIR)/ame_top_g125_$(mode).sdc)
VIEWS_TIMING   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/timing_$(corner).tsv)

LAYPNR_VIEWS   = $(LAYPNR) -threads $(VIEWS_THREADS) -exit -no_splash

.PHONY: check-views

# ------------------------------------------------------------------------------
# GDS and netlists
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/ame_top.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/ame_top.v $(VIEWS_DIR)/ame_top_physical.v &: $(VIEWS_ODB) flow/views/netlist.tcl
	@mkdir -p $(VIEWS_DIR)
	ODB_FILE=$(VIEWS_ODB) NETLIST_FILE=$(VIEWS_DIR)/ame_top.v PHYSICAL_NETLIST_FILE=$(VIEWS_DIR)/ame_top_physical.v \
	    $(LAYPNR_VIEWS) flow/views/netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
$(VIEWS_DIR)/ame_top.lef: $(VIEWS_ODB) flow/views/lef.tcl scripts/finish_view.py
	@mkdir -p $(VIEWS_DIR)
	ODB_FILE=$(VIEWS_ODB) LEF_FILE=$@.raw $(LAYPNR_VIEWS) flow/views/lef.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	python3 scripts/finish_view.py lef $@.raw $@ --source "$(VIEWS_SOURCE)"
	@grep '^LEF abstract' $@.log

# ------------------------------------------------------------------------------
# Parasitics, timing models and constraints
# ------------------------------------------------------------------------------
# The writer stamps the SPEF with the date, which is blanked so that a rebuild
# gives the same file.
$(VIEWS_DIR)/ame_top_%.spef: $(VIEWS_DEF) flow/views/spef.tcl
	@mkdir -p $(VIEWS_DIR)
	LEF_FILES="$(VIEWS_LEFS)" DEF_FILE=$(VIEWS_DEF) CORNER=$* RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_FILE=$@ \
	    $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -no_splash -exit flow/views/spef.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@

$(VIEWS_DIR)/ame_top_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/ame_top_%.spef $(SDC_FILES) flow/views/liberty.tcl \
                            flow/views/constraints.tcl scripts/finish_view.py
	LIB_FILES="$(call views_libs,$*)" ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(VIEWS_DIR)/ame_top_$*.spef CORNER=$* \
	    SDC_FILE=constraints/$(DESIGN_NAME)_func.sdc LIB_FILE=$@.raw \
	    $(LAYPNR_VIEWS) flow/views/liberty.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	python3 scripts/finish_view.py liberty $@.raw $@ --source "$(VIEWS_SOURCE)" --corner $* --mode func

# The Liberty models serve both grades; each grade has its own mode
# constraints: ame_top_MODE.sdc at 889 ps and ame_top_g125_MODE.sdc at 800 ps.
# $(1) core period in ps, $(2) mode
define write_sdc_view
	LIB_FILES="$(call views_libs,SS)" ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(VIEWS_DIR)/ame_top_SS.spef \
	    SDC_FILE=constraints/$(DESIGN_NAME)_$(2).sdc OUT_FILE=$@.raw CLK_PERIOD_PS=$(1) \
	    $(LAYPNR_VIEWS) flow/views/sdc.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	python3 scripts/finish_view.py sdc $@.raw $@ --source "$(VIEWS_SOURCE)" --mode $(2) --period $(1)
endef

$(VIEWS_DIR)/ame_top_g125_%.sdc: $(VIEWS_ODB) $(VIEWS_DIR)/ame_top_SS.spef $(SDC_FILES) flow/views/sdc.tcl scripts/finish_view.py
	$(call write_sdc_view,800,$*)

$(VIEWS_DIR)/ame_top_%.sdc: $(VIEWS_ODB) $(VIEWS_DIR)/ame_top_SS.spef $(SDC_FILES) flow/views/sdc.tcl scripts/finish_view.py
	$(call write_sdc_view,889,$*)

# ------------------------------------------------------------------------------
# Check against the routed block
# ------------------------------------------------------------------------------
# Each corner's ports are timed in a session of their own, apart from the
# session that wrote the model.
$(VIEWS_DIR)/timing_%.tsv: $(VIEWS_ODB) $(VIEWS_DIR)/ame_top_%.spef $(SDC_FILES) flow/views/timing.tcl \
                           flow/views/constraints.tcl
	LIB_FILES="$(call views_libs,$*)" ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(VIEWS_DIR)/ame_top_$*.spef CORNER=$* \
	    SDC_FILE=constraints/$(DESIGN_NAME)_func.sdc TIMING_FILE=$@ TIMING_POINTS="$(VIEWS_POINTS)" \
	    $(LAYPNR_VIEWS) flow/views/timing.tcl > $@.log 2>&1 || { rm -f $@; tail -20 $@.log; exit 1; }
	@grep '^Port timing' $@.log

check-views: $(VIEWS_FILES) $(VIEWS_TIMING) $(VIEWS_DEF)
	python3 scripts/check_views.py --lef $(VIEWS_DIR)/ame_top.lef --def $(VIEWS_DEF) --tech-lef $(VIEWS_TECH_LEF) \
	    $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/ame_top_$(corner).lib \
	    --timing $(corner)=$(VIEWS_DIR)/timing_$(corner).tsv)
	@cd $(VIEWS_DIR) && sha256sum ame_top.gds ame_top.v ame_top_physical.v $(foreach corner,$(VIEWS_CORNERS),ame_top_$(corner).spef)
