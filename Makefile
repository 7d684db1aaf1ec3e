# ==============================================================================
# Makefile                    Build and check targets for ame_top
# ==============================================================================

include tools/flow.mk

.PHONY: all synth floorplan place cts route final count-cells check-floorplan check-vt model bench signoff clean

all: place

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

floorplan: $(BUILD)/floorplan.odb

place: $(BUILD)/place.odb

cts route final:
	@echo "$@: not part of the flow yet"; exit 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --floorplan-def $(BUILD)/floorplan.def \
	    --config flow/config.mk --platform $(PLATFORM_DIR)

# SLVT cells may be at most 28% of the placed cells.
check-vt: $(BUILD)/place.odb
	@awk '/^COMPONENTS/,/^END COMPONENTS/ { if ($$3 ~ /_ASAP7_75t_/) { total++; if ($$3 ~ /_SL$$/) slvt++ } } \
	    END { printf "SLVT %d of %d cells (%.1f%%), limit 28%%\n", slvt, total, 100 * slvt / total; \
	          exit (slvt > 0.28 * total) }' $(BUILD)/place.def

# ------------------------------------------------------------------------------
# Model, bench and sign-off
# ------------------------------------------------------------------------------
model bench signoff:
	@echo "$@: no recipe yet"; exit 1

clean:
	rm -rf $(BUILD)
