# ==============================================================================
# checks.mk                   Tool calls of the power and reset checks
# ==============================================================================

POPPY         ?= /usr/local/bin/poppy
MODEL_FILES    = $(sort $(wildcard rtl/models/*.sv))

# The macro cells that a simulation's log must name, each macro model naming
# itself when elaborated. The checks' own tests simulate netlists without
# macros and leave the list empty.
MACRO_RECORD  ?= $(MACRO_NAMES)
record_macros  = $(if $(MACRO_RECORD),python3 scripts/macro_cells.py --log $(1) --macros $(MACRO_RECORD) --label $(2),\
                 @echo "$(2): no macro record asked for")

.PHONY: power-check reset-check reset-check-netlist

# ------------------------------------------------------------------------------
# Power at idle and partial load
# ------------------------------------------------------------------------------
# The synthesized netlist is the default. For the routed design give its
# netlist and SPEF, and for the 1.25 GHz grade its design description, for
# example
#   make power-check POWER_NETLIST=path/6_final.v POWER_SPEF=path/6_final.spef
#   POWER_DESIGN=design_g125.json
POWER_NETLIST ?= $(SYNTH_NETLIST)
POWER_SPEF    ?=
POWER_DIR     ?= build/power
POWER_DESIGN  ?= $(DESIGN_FILE)
KIT_MODELS     = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                 $(PLATFORM_DIR)/verilog/stdcell/empty.v

# The kit's cell models carry specify blocks with zero delays; the run
# leaves them out, so the netlist simulates with zero delay.
power-check: $(POWER_NETLIST)
	python3 scripts/power_check.py --netlist $(POWER_NETLIST) --spef "$(POWER_SPEF)" \
	    --out $(POWER_DIR) --platform $(PLATFORM_DIR) --kit $(KIT_MODELS) --design $(POWER_DESIGN) \
	    --simulate "$(POPPY) sim -nospecify --threads $(NUM_CORES) --build-threads $(NUM_CORES)" \
	    --analyze "$(LAYPNR) -threads $(NUM_CORES) -exit -no_splash"

# ------------------------------------------------------------------------------
# Four-state simulation from reset
# ------------------------------------------------------------------------------
RESET_DIR     ?= build/reset

reset-check:
	@test -n "$(RTL_FILES)" || { echo "No RTL files: $(DESIGN_FILE) is missing or empty"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(addprefix +define+,$(RTL_DEFINES)) $(RTL_FILES) $(MODEL_FILES) tests/reset/ame_reset_x_tb.sv \
	    > $(RESET_DIR)/files.f
	@$(POPPY) sim -f $(RESET_DIR)/files.f --top ame_reset_x_tb --threads 1 > $(RESET_DIR)/sim.log 2>&1; \
	    status=$$?; grep '^RESET_X' $(RESET_DIR)/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^RESET_X PASS' $(RESET_DIR)/sim.log; then \
	      echo "reset-check: FAIL, see $(RESET_DIR)/sim.log"; exit 1; \
	    fi
	@$(call record_macros,$(RESET_DIR)/sim.log,reset-check)

# ------------------------------------------------------------------------------
# Four-state simulation from reset on a netlist
# ------------------------------------------------------------------------------
# The same testbench on the final netlist by default, with the kit's cell
# models and the project's macro and clock-gate models. Every flop starts at
# X, and the testbench holds scan_en and test_mode low.
RESET_NETLIST     ?= $(BUILD)/final.v
RESET_NETLIST_DIR ?= $(BUILD)/reset_netlist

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
	@$(call record_macros,$(RESET_NETLIST_DIR)/sim.log,reset-check-netlist)

# ------------------------------------------------------------------------------
# Timing read-out of the final layout
# ------------------------------------------------------------------------------
# Worst paths by group, clock latency and skew, one corner a session. The
# parasitics default to the flow's final extraction; the sign-off run's own
# can be given, for example
#   make timing-readout READOUT_SPEF_SLOW=build/signoff/ame_top/parasitics/SS.spef
READOUT_DIR       ?= $(BUILD)/readout
# The grade's period reaches the read-out's constraints alone, so that a
# read-out at 889 ps leaves the layout built at 800 ps as it is, for example
# make timing-readout READOUT_PERIOD_PS=889
READOUT_PERIOD_PS ?= $(CLK_PERIOD_PS)
READOUT_SPEF_SLOW ?= $(ORFS_RESULTS)/6_final.spef
READOUT_SPEF_FAST ?= $(ORFS_RESULTS)/6_final.spef
READOUT_MACROS     = $(MACRO_LIBS)
READOUT_LIBS_slow  = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*) \
                            $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*)) $(READOUT_MACROS)
READOUT_LIBS_fast  = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_FF_*.lib*) \
                            $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_*.lib*)) $(READOUT_MACROS)

.PHONY: timing-readout sram-clocks
timing-readout: $(BUILD)/final.odb
	rm -rf $(READOUT_DIR) && mkdir -p $(READOUT_DIR)
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo $(READOUT_SPEF_SLOW) || echo $(READOUT_SPEF_FAST)); \
	  libs=$$([ $$corner = slow ] && echo "$(READOUT_LIBS_slow)" || echo "$(READOUT_LIBS_fast)"); \
	  env READOUT_DIR=$(READOUT_DIR) READOUT_CORNER=$$corner READOUT_ODB=$(BUILD)/final.odb \
	      READOUT_SPEF=$$spef READOUT_LIBS="$$libs" CLK_PERIOD_PS=$(READOUT_PERIOD_PS) \
	      $(LAYPNR) -threads $(NUM_CORES) -exit -no_splash scripts/timing_readout.tcl \
	      > $(READOUT_DIR)/$$corner.log 2>&1 || { tail -20 $(READOUT_DIR)/$$corner.log; exit 1; }; \
	done
	python3 scripts/timing_readout.py $(READOUT_DIR) | tee $(READOUT_DIR)/readout.txt

# SRAM clock arrival against the mean of the clk registers, per corner
sram-clocks: $(BUILD)/final.odb
	mkdir -p $(READOUT_DIR)
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo $(READOUT_SPEF_SLOW) || echo $(READOUT_SPEF_FAST)); \
	  libs=$$([ $$corner = slow ] && echo "$(READOUT_LIBS_slow)" || echo "$(READOUT_LIBS_fast)"); \
	  env READOUT_CORNER=$$corner READOUT_ODB=$(BUILD)/final.odb READOUT_SPEF=$$spef READOUT_LIBS="$$libs" \
	      SRAM_MACRO_COUNT=$(words $(MACRO_WRAPPERS)) $(LAYPNR) -threads $(NUM_CORES) -exit -no_splash scripts/sram_clocks.tcl \
	      > $(READOUT_DIR)/sram_$$corner.log 2>&1 || { tail -20 $(READOUT_DIR)/sram_$$corner.log; exit 1; }; \
	  grep '^SRAM clocks' $(READOUT_DIR)/sram_$$corner.log; \
	done

# Hold paths by cause at flow stages, one mode a session at the fast corner:
# cts and grt on estimated wires, final on the flow's extraction or on
# sign-off's (HOLD_SPEF_FINAL), and the loss of each cause from one stage to
# the next, for example make hold-paths HOLD_STAGES="cts final"
HOLD_STAGES     ?= cts final
HOLD_DIR        ?= $(BUILD)/hold
HOLD_SPEF_FINAL ?= $(ORFS_RESULTS)/6_final.spef
HOLD_SLACK_MAX  ?= 60

.PHONY: hold-paths
hold-paths: $(foreach stage,$(HOLD_STAGES),$(BUILD)/$(stage).odb)
	rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	for stage in $(HOLD_STAGES); do \
	  for mode in func shift; do \
	    env HOLD_ODB=$(BUILD)/$$stage.odb HOLD_SPEF=$$(test $$stage = final && echo $(HOLD_SPEF_FINAL)) \
	        HOLD_MODE=$$mode HOLD_OUT=$(HOLD_DIR)/$${stage}_$$mode.tsv HOLD_SLACK_MAX=$(HOLD_SLACK_MAX) \
	        HOLD_LIBS="$(READOUT_LIBS_fast)" CLK_PERIOD_PS=$(READOUT_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(LAYPNR) -threads $(NUM_CORES) -exit -no_splash scripts/hold_readout.tcl \
	        > $(HOLD_DIR)/$${stage}_$$mode.log 2>&1 || { tail -20 $(HOLD_DIR)/$${stage}_$$mode.log; exit 1; }; \
	  done; \
	done
	python3 scripts/hold_paths.py $(foreach stage,$(HOLD_STAGES),--stage $(stage)=$(HOLD_DIR)/$(stage)_func.tsv,$(HOLD_DIR)/$(stage)_shift.tsv) \
	    | tee $(HOLD_DIR)/hold_paths.txt

# SRAM macro clocks and paths by macro at a stage (SRAM_STAGE, final on the
# extraction, cts on estimated wires): setup at SS at
# both grades' periods, hold at FF in both modes, clock arrivals at both
# corners, and the hold cells that an earlier macro clock would leave
# unneeded (SRAM_TARGET is the hold slack wanted), for example
#   make sram-paths READOUT_SPEF_SLOW=build/signoff/ame_top/parasitics/SS.spef
SRAM_STAGE    ?= final
SRAM_DIR      ?= $(BUILD)/sram_$(SRAM_STAGE)
SRAM_TARGET   ?= 27
SRAM_SESSIONS  = slow_889 slow_800 fast_func fast_shift

.PHONY: sram-paths
sram-paths: $(BUILD)/$(SRAM_STAGE).odb
	rm -rf $(SRAM_DIR) && mkdir -p $(SRAM_DIR)
	for session in $(SRAM_SESSIONS); do \
	  corner=$${session%_*}; part=$${session#*_}; mode=func; period=$$part; \
	  case $$part in func|shift) mode=$$part; period=$(READOUT_PERIOD_PS);; esac; \
	  spef=$$([ $$corner = slow ] && echo $(READOUT_SPEF_SLOW) || echo $(READOUT_SPEF_FAST)); \
	  test $(SRAM_STAGE) = final || spef=; \
	  libs=$$([ $$corner = slow ] && echo "$(READOUT_LIBS_slow)" || echo "$(READOUT_LIBS_fast)"); \
	  env READOUT_CORNER=$$corner SRAM_MODE=$$mode READOUT_ODB=$(BUILD)/$(SRAM_STAGE).odb READOUT_SPEF=$$spef \
	      PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MACRO_COUNT=$(words $(MACRO_WRAPPERS)) \
	      READOUT_LIBS="$$libs" CLK_PERIOD_PS=$$period SRAM_OUT=$(SRAM_DIR)/$$session.tsv \
	      $(LAYPNR) -threads $(NUM_CORES) -exit -no_splash scripts/sram_readout.tcl \
	      > $(SRAM_DIR)/$$session.log 2>&1 || { tail -20 $(SRAM_DIR)/$$session.log; exit 1; }; \
	done
	python3 scripts/sram_paths.py $(foreach session,$(SRAM_SESSIONS),--session $(session)=$(SRAM_DIR)/$(session).tsv) \
	    --target $(SRAM_TARGET) --title $(LAYOUT) --macro-count $(words $(MACRO_WRAPPERS)) \
	    --json $(SRAM_DIR)/sram_paths.json > $(SRAM_DIR)/sram_paths.txt
	cat $(SRAM_DIR)/sram_paths.txt

# Port registers against the register mean, port, scan_out and worst setup
# paths and clock slew at SS on estimated wires, at the tree's stage, beside
# another build of the same netlist, for example
#   make tree-paths TREE_BASE=/var/cache/other/ame_top/cts.odb
TREE_STAGE ?= cts
TREE_DIR   ?= $(BUILD)/tree

.PHONY: tree-paths
tree-paths: $(BUILD)/$(TREE_STAGE).odb
	test -n "$(TREE_BASE)" || { echo "tree-paths: TREE_BASE names no database to compare with"; exit 1; }
	rm -rf $(TREE_DIR) && mkdir -p $(TREE_DIR)
	for side in base new; do \
	  odb=$$([ $$side = base ] && echo $(TREE_BASE) || echo $(BUILD)/$(TREE_STAGE).odb); \
	  env TREE_LIBS="$(READOUT_LIBS_slow)" TREE_ODB=$$odb TREE_SPEF= TREE_OUT=$(TREE_DIR)/$$side.tsv \
	      CLK_PERIOD_PS=$(READOUT_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(LAYPNR) -threads $(NUM_CORES) -exit -no_splash scripts/tree_readout.tcl \
	      > $(TREE_DIR)/$$side.log 2>&1 || { tail -20 $(TREE_DIR)/$$side.log; exit 1; }; \
	done
	python3 scripts/tree_paths.py --base $(TREE_DIR)/base.tsv --new $(TREE_DIR)/new.tsv | tee $(TREE_DIR)/tree_paths.txt

# Setup paths by family and cause at a stage: place (estimated wires, ideal
# clocks), cts (estimated wires, built tree) or final (the flow's extraction),
# for example make path-families FAMILY_STAGE=place
FAMILY_STAGE     ?= place
FAMILY_SLACK_MAX ?= 0
FAMILY_DIR       ?= $(BUILD)/families

.PHONY: path-families
path-families: $(BUILD)/$(FAMILY_STAGE).odb
	mkdir -p $(FAMILY_DIR)
	env FAMILY_LIBS="$(READOUT_LIBS_slow)" FAMILY_ODB=$(BUILD)/$(FAMILY_STAGE).odb PLATFORM_DIR=$(PLATFORM_DIR) \
	    FAMILY_SPEF=$(if $(filter final,$(FAMILY_STAGE)),$(ORFS_RESULTS)/6_final.spef) \
	    FAMILY_PROPAGATED=$(if $(filter place,$(FAMILY_STAGE)),0,1) FAMILY_SLACK_MAX=$(FAMILY_SLACK_MAX) \
	    FAMILY_JSON=$(FAMILY_DIR)/$(FAMILY_STAGE).json \
	    $(LAYPNR) -threads $(NUM_CORES) -exit -no_splash scripts/path_families.tcl \
	    > $(FAMILY_DIR)/$(FAMILY_STAGE).log 2>&1 || { tail -20 $(FAMILY_DIR)/$(FAMILY_STAGE).log; exit 1; }
	grep -E '^(tns|wns)' $(FAMILY_DIR)/$(FAMILY_STAGE).log
	python3 scripts/path_families.py $(FAMILY_DIR)/$(FAMILY_STAGE).json | tee $(FAMILY_DIR)/$(FAMILY_STAGE).txt
