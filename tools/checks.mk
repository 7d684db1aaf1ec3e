# ==============================================================================
# checks.mk                   Tool calls of the power and reset checks
# ==============================================================================

POPPY         ?= /usr/local/bin/poppy
MODEL_FILES    = $(sort $(wildcard rtl/models/*.sv))

.PHONY: power-check reset-check reset-check-netlist

# ------------------------------------------------------------------------------
# Power at idle and partial load
# ------------------------------------------------------------------------------
# The synthesized netlist is the default. For the routed design give its
# netlist and SPEF, for example
#   make power-check POWER_NETLIST=path/6_final.v POWER_SPEF=path/6_final.spef
POWER_NETLIST ?= $(SYNTH_NETLIST)
POWER_SPEF    ?=
POWER_DIR     ?= build/power
KIT_MODELS     = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                 $(PLATFORM_DIR)/verilog/stdcell/empty.v

# The kit's cell models carry specify blocks with zero delays; the run
# leaves them out, so the netlist simulates with zero delay.
power-check: $(POWER_NETLIST)
	python3 scripts/power_check.py --netlist $(POWER_NETLIST) --spef "$(POWER_SPEF)" \
	    --out $(POWER_DIR) --platform $(PLATFORM_DIR) --kit $(KIT_MODELS) \
	    --simulate "$(POPPY) sim -nospecify --threads $(NUM_CORES) --build-threads $(NUM_CORES)" \
	    --analyze "$(LAYPNR) -threads $(NUM_CORES) -exit -no_splash"

# ------------------------------------------------------------------------------
# Four-state simulation from reset
# ------------------------------------------------------------------------------
RESET_DIR     ?= build/reset

reset-check:
	@test -n "$(RTL_FILES)" || { echo "No RTL files: design.json is missing or empty"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(RTL_FILES) $(MODEL_FILES) tests/reset/ame_reset_x_tb.sv > $(RESET_DIR)/files.f
	@$(POPPY) sim -f $(RESET_DIR)/files.f --top ame_reset_x_tb --threads 1 > $(RESET_DIR)/sim.log 2>&1; \
	    status=$$?; grep '^RESET_X' $(RESET_DIR)/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^RESET_X PASS' $(RESET_DIR)/sim.log; then \
	      echo "reset-check: FAIL, see $(RESET_DIR)/sim.log"; exit 1; \
	    fi

# ------------------------------------------------------------------------------
# Four-state simulation from reset on a netlist
# ------------------------------------------------------------------------------
# The same testbench on the final netlist by default, with the kit's cell
# models and the project's macro and clock-gate models. Every flop starts at
# X, and the testbench holds scan_en and test_mode low.
RESET_NETLIST     ?= $(BUILD)/final.v
RESET_NETLIST_DIR ?= build/reset_netlist

reset-check-netlist:
	@test -f "$(RESET_NETLIST)" || { echo "reset-check-netlist: no netlist $(RESET_NETLIST)"; exit 1; }
	@rm -rf $(RESET_NETLIST_DIR) && mkdir -p $(RESET_NETLIST_DIR)
	@cp $(RESET_NETLIST) $(RESET_NETLIST_DIR)/netlist.v
	@python3 scripts/power_cells.py --netlist $(RESET_NETLIST_DIR)/netlist.v --kit $(KIT_MODELS) \
	    --have $(MODEL_FILES) --out $(RESET_NETLIST_DIR)/cells.v
	@printf '%s\n' $(RESET_NETLIST_DIR)/netlist.v $(RESET_NETLIST_DIR)/cells.v $(KIT_MODELS) $(MODEL_FILES) \
	    tests/reset/ame_reset_x_tb.sv > $(RESET_NETLIST_DIR)/files.f
	@$(POPPY) sim -f $(RESET_NETLIST_DIR)/files.f --top ame_reset_x_tb -nospecify --timescale 1ns/1ps \
	    --threads 1 > $(RESET_NETLIST_DIR)/sim.log 2>&1; \
	    status=$$?; grep '^RESET_X' $(RESET_NETLIST_DIR)/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^RESET_X PASS' $(RESET_NETLIST_DIR)/sim.log; then \
	      echo "reset-check-netlist: FAIL, see $(RESET_NETLIST_DIR)/sim.log"; exit 1; \
	    fi
