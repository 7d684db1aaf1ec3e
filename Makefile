# ==============================================================================
# Makefile                    Build and check targets for ame_top
# ==============================================================================

include tools/flow.mk
include tools/checks.mk
include tools/mutant_proof.mk
include tools/views.mk
include tools/pictures.mk
include tools/eco_metal.mk

.PHONY: all synth floorplan place cts grt route eco eco-plant final gds image count-cells check-floorplan check-routed \
        check-vt check-gating check-spares check-lef-pins eco-metal-own-checks scan-check model bench signoff signoff-layout \
        check-other-settings check-derivative build-record cell-growth power-reports ci readme-image clean

all: place

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

floorplan: $(BUILD)/floorplan.odb

place: $(BUILD)/place.odb

cts: $(BUILD)/cts.odb

grt: $(BUILD)/grt.odb

route: $(BUILD)/route.odb

eco: $(BUILD)/eco.odb

final: $(BUILD)/final.odb

gds: $(BUILD)/final.gds

image: $(BUILD)/final.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --floorplan-def $(BUILD)/floorplan.def \
	    --config $(LAYOUT_CONFIG) --platform $(PLATFORM_DIR)

# The same targets on the routed layout, where the M7 obstructions must still
# stand and every M7 wire, via and cut, signal or supply, must keep its
# spacing to them, and where the clock tree has placed the core gate and the
# macro gates.
check-routed: $(BUILD)/final.def
	python3 scripts/check_floorplan.py --def $(BUILD)/final.def --floorplan-def $(BUILD)/floorplan.def \
	    --config $(LAYOUT_CONFIG) --platform $(PLATFORM_DIR) --clock-gates

# Spare clusters and revision pairs on the routed layout: the cluster count
# that the specification derives from the grid, each cluster's cells, the
# largest distance from a site to a cluster, ties, open outputs, none on a
# chain, and the revision byte.
SPARE_CLUSTERS = $(call layout_setting,SPARE_CLUSTERS)
REVISION       = 0x01

check-spares: $(BUILD)/final.def
	python3 scripts/check_spares.py --def $(BUILD)/final.def --chains $(BUILD)/scan_chains.txt \
	    --platform $(PLATFORM_DIR) --clusters $(SPARE_CLUSTERS) --max-distance 15 --revision $(REVISION)

# SLVT cells may be at most 28% of the cells, and at least 90% of the flops
# must sit behind a clock gate, both on the final netlist. Every pipeline
# stage, list and interpolator column must keep its own gate.
check-vt: $(BUILD)/final.v
	python3 scripts/check_vt_mix.py $(BUILD)/final.v --max-slvt-pct 28

MACRO_WRAPPERS = $(subst +, ,$(call layout_setting,MACRO_CHANNELS))

check-gating: $(BUILD)/final.v
	python3 scripts/check_clock_gating.py $(BUILD)/final.v --min-gated-pct 90 --plan --columns $(INTERP_WIDTH) \
	    --macro-wrappers $(MACRO_WRAPPERS)

# A layout that takes ame_top's slot in the encoder keeps ame_top's outline
# and pins in its LEF view.
SAME_SLOT_LAYOUTS = ame_top_wide

check-lef-pins: $(VIEWS_DIR)/$(VIEWS_CELL).lef
	python3 scripts/check_lef_pins.py --reference views/ame_top.lef --lef $(VIEWS_DIR)/$(VIEWS_CELL).lef

# The layout tool's timing models of the block's netlist, in ame_top and
# ame_top_compact, put the APB setup arcs through the register decode up to
# 10.6 ps (SS) and 6.1 ps (FF) above the routed block, where OpenROAD's model
# of the same database agrees with it to 0.4 ps (run 048). The view check
# lets a setup arc of that interface stand above the routed block by at most
# 12 ps, and never below it.
VIEWS_SETUP_WAIVERS = $(if $(filter ame_top ame_top_compact,$(LAYOUT)),apb_=12)

# Shift through every scan chain of the final netlist.
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS  ?= $(BUILD)/scan_chains.txt
SCAN_DIR     ?= $(BUILD)/scan_check

scan-check: $(SCAN_NETLIST) $(SCAN_CHAINS)
	rm -rf $(SCAN_DIR)
	python3 scripts/scan_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR) \
	    --cells $(PLATFORM_DIR)/verilog/stdcell \
	    --models $(MACRO_MODELS) $(wildcard rtl/models/ICGx*_ASAP7_75t_L.sv)
	$(call simulate_scan,$(SCAN_DIR))
	$(call record_macros,$(SCAN_DIR)/sim.log,scan-check)

# The routed checks on a metal-only change (tools/eco_metal.mk builds it):
# outline, pins, M7 reservation and gate places against the release's
# floorplan, the clusters with the used spares and the change's revision
# byte, gating, SLVT share, the changed scan chains and the four-state reset
# of the changed netlist, for example
#   make eco-metal-own-checks ECO_NAME=rehearsal ECO_REVISION=0x02
ECO_REVISION ?=

eco-metal-own-checks: $(ECO_METAL_DIR)/final.odb
	@test -n "$(ECO_REVISION)" || { echo "eco-metal-own-checks: give ECO_REVISION, the change's revision byte"; exit 1; }
	python3 scripts/check_floorplan.py --def $(ECO_METAL_DIR)/final.def --floorplan-def $(BUILD)/floorplan.def \
	    --config $(LAYOUT_CONFIG) --platform $(PLATFORM_DIR) --clock-gates
	python3 scripts/check_spares.py --def $(ECO_METAL_DIR)/final.def --chains $(ECO_METAL_DIR)/scan_chains.txt \
	    --platform $(PLATFORM_DIR) --clusters $(SPARE_CLUSTERS) --max-distance 15 --revision $(ECO_REVISION)
	python3 scripts/check_clock_gating.py $(ECO_METAL_DIR)/final.v --min-gated-pct 90 --plan --columns $(INTERP_WIDTH) \
	    --macro-wrappers $(MACRO_WRAPPERS)
	python3 scripts/check_vt_mix.py $(ECO_METAL_DIR)/final.v --max-slvt-pct 28
	$(MAKE) --no-print-directory eco-metal-scan
	$(MAKE) --no-print-directory reset-check-netlist RESET_NETLIST=$(ECO_METAL_DIR)/final.v \
	    RESET_NETLIST_DIR=$(ECO_METAL_DIR)/reset_netlist

# ------------------------------------------------------------------------------
# Model, bench and sign-off
# ------------------------------------------------------------------------------
model:
	python3 model/gen_cases.py

bench:
	signoff run signoff/ame_top.toml --only design,bench --out build/signoff/bench

# The whole sign-off of the three layouts: ame_top at both grades, and the
# compact and seven-macro layouts at 889 ps, each after its scan check and
# views, whose committed part
# the sign-off compares with the build, and each followed by the own checks
# and the power check of every configuration. The block's synthesis runs
# first, because ame_top and the compact layout share it. The three layouts
# then run side by side, each sign-off run with four jobs (about half an
# hour and up to 20 GB each), and each layout's output is printed when it
# ends. Every step runs whatever an earlier one gave, and the target fails
# if any of them failed. Leave BUILD unset, since each layout builds in its
# own folder.
SIGNOFF_JOBS  = 4
SIGNOFF_ARGS ?=
LAYOUTS       = ame_top ame_top_compact ame_top_wide
CONFIGS       = $(if $(filter ame_top,$(LAYOUT)),ame_top ame_top_g125,$(LAYOUT))
design_of     = $(if $(filter ame_top,$(1)),design.json,design_$(patsubst ame_top_%,%,$(1)).json)

signoff:
	status=0; \
	$(MAKE) --no-print-directory synth || status=1; \
	$(MAKE) --no-print-directory -j $(words $(LAYOUTS)) -O $(addprefix signoff-layout-,$(LAYOUTS)) || status=1; \
	$(MAKE) --no-print-directory check-other-settings || status=1; \
	$(MAKE) --no-print-directory check-derivative || status=1; \
	exit $$status

# Each layout's own steps run in order, since the place stage writes the
# scan chains that the scan check needs.
signoff-layout-%:
	$(MAKE) --no-print-directory -j 1 signoff-layout LAYOUT=$*

signoff-layout: $(BUILD)/final.def $(BUILD)/final.gds scan-check views
	status=0; \
	$(MAKE) --no-print-directory build-record || status=1; \
	for config in $(CONFIGS); do \
	  signoff run signoff/$$config.toml -D build=$(BUILD) $(if $(filter ame_top_compact,$(LAYOUT)),-D synth=$(SYNTH_DIR)) \
	      -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-floorplan check-routed check-spares check-vt check-gating equiv reset-check \
	    reset-check-netlist RESET_DIR=$(BUILD)/reset $(if $(filter $(LAYOUT),$(SAME_SLOT_LAYOUTS)),check-lef-pins) \
	    || status=1; \
	for config in $(CONFIGS); do \
	  $(MAKE) --no-print-directory power-check POWER_NETLIST=$(BUILD)/final.v POWER_SPEF=$(ORFS_RESULTS)/6_final.spef \
	      POWER_DIR=$(BUILD)/power/$$config \
	      POWER_DESIGN=$$(test $$config = ame_top_g125 && echo design_g125.json || echo $(call design_of,$(LAYOUT))) \
	      > $(BUILD)/power_summary_$$config.txt 2>&1 || status=1; \
	  cat $(BUILD)/power_summary_$$config.txt; \
	done; \
	exit $$status

# The layout's build record: the synthesized netlist that it took, its
# period, its final DEF and its SLVT share.
build-record: $(BUILD)/final.def $(BUILD)/final.v
	{ echo "layout $(LAYOUT) at $(CLK_PERIOD_PS) ps"; \
	  echo "synthesized netlist SHA-256 $$(sha256sum $(SYNTH_NETLIST) | cut -d' ' -f1)"; \
	  echo "final DEF MD5 $$(md5sum $(BUILD)/final.def | cut -d' ' -f1)"; \
	  python3 scripts/check_vt_mix.py $(BUILD)/final.v --max-slvt-pct 28 | grep '^FIGURE'; } > $(BUILD)/build_record.txt
	cat $(BUILD)/build_record.txt

# Cells that the layout added to the synthesized netlist, by kind and by the
# stage that added them. Hold-repair cells are tied to the RSZ-0032 lines of
# each stage's logs. Area and leakage are taken at the power corner (TT).
GROWTH_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib*) \
              $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*) \
              $(MACRO_LIBS)
GROWTH_LOGS = $(ORFS_HOME)/logs/asap7/$(DESIGN_NAME)/base

cell-growth: $(BUILD)/final.v
	python3 scripts/cell_growth.py --synth $(SYNTH_NETLIST) --netlist $(BUILD)/final.v --def $(BUILD)/final.def \
	    --eco-report $(ECO_DIR)/eco.rpt $(foreach stage,floorplan place cts grt,--stage-def $(stage)=$(BUILD)/$(stage).def) \
	    --stage-log floorplan=$(GROWTH_LOGS)/2_1_floorplan.log \
	    --stage-log place=$(GROWTH_LOGS)/3_3_place_gp.log --stage-log place=$(GROWTH_LOGS)/3_4_place_resized.log \
	    --stage-log cts=$(GROWTH_LOGS)/4_1_cts.log --stage-log grt=$(GROWTH_LOGS)/5_1_grt.log \
	    --stage-log route=$(GROWTH_LOGS)/5_2_route.log --stage-log eco=$(ECO_DIR)/eco.log \
	    $(addprefix --liberty ,$(GROWTH_LIBS))

# Each layout's routed floorplan check against every other layout's settings
# must fail: outline, utilization, macros and channels come from the layout,
# not from the checks. So must the spare check wherever the other layout's
# cluster count differs.
check-other-settings: $(foreach layout,$(LAYOUTS),build/$(layout)/final.def)
	@for layout in $(LAYOUTS); do \
	  own=$$(sed -n 's/^SPARE_CLUSTERS *= *//p' $$(test $$layout = ame_top && echo flow/config.mk || echo flow/config_$${layout#ame_top_}.mk)); \
	  for other in $(LAYOUTS); do \
	    test $$other = $$layout && continue; \
	    config=$$(test $$other = ame_top && echo flow/config.mk || echo flow/config_$${other#ame_top_}.mk); \
	    clusters=$$(sed -n 's/^SPARE_CLUSTERS *= *//p' $$config); \
	    if python3 scripts/check_floorplan.py --def build/$$layout/final.def --floorplan-def build/$$layout/floorplan.def \
	        --config $$config --platform $(PLATFORM_DIR) > build/$$layout/other_floorplan_$$other.txt 2>&1; then \
	      echo "check-other-settings: FAIL, $$layout passed the floorplan check with $$other's settings"; exit 1; fi; \
	    grep '^FAIL' build/$$layout/other_floorplan_$$other.txt | sed "s/^/$$layout with $$other's settings: /"; \
	    if test "$$clusters" = "$$own"; then \
	      echo "$$layout with $$other's settings: same cluster count ($$own), spare check not repeated"; continue; fi; \
	    if python3 scripts/check_spares.py --def build/$$layout/final.def --chains build/$$layout/scan_chains.txt \
	        --platform $(PLATFORM_DIR) --clusters $$clusters --max-distance 15 --revision $(REVISION) \
	        > build/$$layout/other_spares_$$other.txt 2>&1; then \
	      echo "check-other-settings: FAIL, $$layout passed the spare check with $$other's $$clusters clusters"; exit 1; fi; \
	    grep '^FAIL' build/$$layout/other_spares_$$other.txt | sed "s/^/$$layout with $$other's settings: /"; \
	  done; \
	done
	@echo "check-other-settings: PASS, each layout fails every other layout's floorplan and spare figures"

# The seven-macro layout's targets of the specification, section 13.8: SRAM
# input hold-repair cells at most 348, with ame_top's of the same run beside
# them, and against ame_top in the same run final standard-cell area,
# full-load standard-cell power and the block power saving, from the sign-off
# reports, the power checks and each layout's cell growth.
check-derivative: build/ame_top/final.v build/ame_top_wide/final.v
	$(MAKE) --no-print-directory cell-growth LAYOUT=ame_top > build/ame_top/cell_growth.txt
	$(MAKE) --no-print-directory cell-growth LAYOUT=ame_top_wide > build/ame_top_wide/cell_growth.txt
	python3 scripts/check_derivative.py --base-report build/signoff/ame_top/report.json \
	    --report build/signoff/ame_top_wide/report.json \
	    --base-power-summary build/ame_top/power_summary_ame_top.txt \
	    --power-summary build/ame_top_wide/power_summary_ame_top_wide.txt \
	    --base-power-dir build/ame_top/power/ame_top \
	    --base-growth build/ame_top/cell_growth.txt --growth build/ame_top_wide/cell_growth.txt --max-sram-hold 348

# The three power reports of each configuration of the last make signoff,
# for the hand-off, named after the run that made them, for example
# make power-reports POWER_RUN=007
POWER_RUN ?=
POWER_CONFIGS = ame_top:ame_top ame_top:ame_top_g125 ame_top_compact:ame_top_compact ame_top_wide:ame_top_wide

power-reports:
	@test -n "$(POWER_RUN)" || { echo "power-reports: give POWER_RUN"; exit 1; }
	mkdir -p views/power
	for pair in $(POWER_CONFIGS); do \
	  layout=$${pair%%:*}; config=$${pair##*:}; \
	  test -f build/$$layout/power_summary_$$config.txt || { echo "power-reports: no summary of $$config"; exit 1; }; \
	  for measure in full idle partial; do \
	    { echo "Generated by make power-check (scripts/power_check.py) in make signoff, run $(POWER_RUN)."; \
	      cat build/$$layout/power/$$config/power_$$measure.rpt; } > views/power/$${config}_$$measure.rpt; \
	  done; \
	done
	{ echo "Generated by make power-check (scripts/power_check.py) in make signoff, run $(POWER_RUN)."; \
	  echo "Specification targets: idle at most 15% and partial load at most 50% of full-load standard-cell power."; \
	  echo "Release targets: idle standard-cell power at most 5% of full load, idle block power with the"; \
	  echo "macros at most 3.0 mW and sustained block power with the macros at most 32.7 mW, in every"; \
	  echo "configuration. The block figures are estimates, because the macros have a typical view only."; \
	  for pair in $(POWER_CONFIGS); do \
	    layout=$${pair%%:*}; config=$${pair##*:}; \
	    echo; echo "$$config"; grep -E '^(FIGURE|power_check)' build/$$layout/power_summary_$$config.txt; \
	  done; } > views/power/summary.txt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, netlists, LEF, Liberty, SPEF and SDC of the routed block for chip
# integration, checked against the routed layout.
.PHONY: views

views: $(VIEWS_FILES) check-views

# The layout picture of a layout, a small one for the README and the
# placement by threshold voltage, drawn from the final DEF and named after
# the run that made the layout, for example
# make readme-image PICTURE_RUN="run 019" LAYOUT=ame_top_compact
PICTURE_RUN ?=

readme-image: $(BUILD)/final.def
	@test -n "$(PICTURE_RUN)" || { echo "readme-image: give PICTURE_RUN, for example PICTURE_RUN=\"run 019\""; exit 1; }
	mkdir -p doc/images
	python3 scripts/layout_picture.py --def $(BUILD)/final.def --platform $(PLATFORM_DIR) \
	    --out doc/images/$(LAYOUT).png --title "$(LAYOUT), routed layout of $(PICTURE_RUN), supplies left out"
	python3 scripts/layout_picture.py --def $(BUILD)/final.def --platform $(PLATFORM_DIR) --width 1100 \
	    --out doc/images/$(LAYOUT)_small.png --title "$(LAYOUT), $(PICTURE_RUN)"
	python3 scripts/layout_picture.py --def $(BUILD)/final.def --platform $(PLATFORM_DIR) --slvt \
	    --out doc/images/$(LAYOUT)_slvt.png --title "$(LAYOUT) placement by threshold voltage, $(PICTURE_RUN)"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
