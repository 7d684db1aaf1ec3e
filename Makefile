# ==============================================================================
# Makefile                    Build and check targets for ame_top
# ==============================================================================

include tools/flow.mk
include tools/checks.mk
include tools/mutant_proof.mk
include tools/views.mk

.PHONY: all synth floorplan place cts grt route final gds image count-cells check-floorplan check-routed check-vt check-gating scan-check \
        model bench signoff ci readme-image congestion-map clean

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

final: $(BUILD)/final.odb

gds: $(BUILD)/final.gds

image: $(BUILD)/final.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --floorplan-def $(BUILD)/floorplan.def \
	    --config flow/config.mk --platform $(PLATFORM_DIR)

# The same targets on the routed layout, where the M7 obstructions must still
# stand and every M7 wire, via and cut, signal or supply, must keep its
# spacing to them.
check-routed: $(BUILD)/final.def
	python3 scripts/check_floorplan.py --def $(BUILD)/final.def --floorplan-def $(BUILD)/floorplan.def \
	    --config flow/config.mk --platform $(PLATFORM_DIR)

# SLVT cells may be at most 28% of the cells, and at least 90% of the flops
# must sit behind a clock gate, both on the final netlist. Every pipeline
# stage, list and interpolator column must keep its own gate.
check-vt: $(BUILD)/final.v
	python3 scripts/check_vt_mix.py $(BUILD)/final.v --max-slvt-pct 28

check-gating: $(BUILD)/final.v
	python3 scripts/check_clock_gating.py $(BUILD)/final.v --min-gated-pct 90 --plan --columns $(INTERP_WIDTH)

# Shift through every scan chain of the final netlist.
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS  ?= $(BUILD)/scan_chains.txt
SCAN_DIR     ?= $(BUILD)/scan_check

scan-check: $(SCAN_NETLIST) $(SCAN_CHAINS)
	rm -rf $(SCAN_DIR)
	python3 scripts/scan_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR) \
	    --cells $(PLATFORM_DIR)/verilog/stdcell \
	    --models rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv rtl/models/ICGx1_ASAP7_75t_L.sv
	$(call simulate_scan,$(SCAN_DIR))

# ------------------------------------------------------------------------------
# Model, bench and sign-off
# ------------------------------------------------------------------------------
model:
	python3 model/gen_cases.py

bench:
	signoff run signoff/ame_top.toml --only design,bench --out build/signoff/bench

# The whole sign-off of the final layout, after the scan check and the views,
# whose committed part the sign-off compares with this build. It takes about
# half an hour and up to 36 GB, so nothing else large should run beside it.
SIGNOFF_JOBS = 8

signoff: $(BUILD)/final.def $(BUILD)/final.gds scan-check views
	signoff run signoff/ame_top.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory check-floorplan check-routed check-vt check-gating equiv reset-check \
	    reset-check-netlist
	$(MAKE) --no-print-directory power-check POWER_NETLIST=$(BUILD)/final.v \
	    POWER_SPEF=$(ORFS_RESULTS)/6_final.spef POWER_DIR=$(BUILD)/power

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, netlists, LEF, Liberty, SPEF and SDC of the routed block for chip
# integration, checked against the routed layout.
.PHONY: views

views: $(VIEWS_FILES) check-views

# The README's picture, drawn small from the final DEF.
readme-image: $(BUILD)/final.def
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD)/final.def \
	    IMAGE_FILE=doc/images/ame_top.png IMAGE_WIDTH=640 \
	    openroad -no_init -exit flow/layout_image.tcl > $(BUILD)/readme_image.log 2>&1

# Overflowing gcell edges of the global route over the floorplan.
congestion-map: $(BUILD)/final.def $(BUILD)/congestion.rpt
	mkdir -p doc/images
	python3 scripts/congestion_map.py --def $(BUILD)/final.def --report $(BUILD)/congestion.rpt \
	    --out doc/images/ame_top_congestion.png

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)
