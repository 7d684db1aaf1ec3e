# ==============================================================================
# config.mk                   Layout flow settings for ame_top
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME            = ame_top
export DESIGN_NICKNAME        = ame_top
export PLATFORM               = asap7
export SDC_FILE               = constraints/ame_top_func.sdc

# One layout serves both speed grades, so it is closed against the faster
# grade's 800 ps; sign-off times it at 889 ps as well.
export CLK_PERIOD_PS          = 800

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC

# The macros are those of the layout's design description.
DESIGN_FILE                  ?= design.json
MACRO_NAMES                  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))')
export ADDITIONAL_LEFS        = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS        = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE  = flow/layer_rc.tcl

# The platform overwrites this list, so the make call passes it on its command
# line. DFFHQx4 has no scan twin.
export DONT_USE_CELLS         = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Fixed at RTL freeze: a 1.6:1 die sized for 53% utilization of the frozen
# netlist. floorplan.tcl applies the outline, and the check holds the placed
# design to these targets.
export FLOORPLAN_DIE_AREA     = 0.000 0.000 238.842 149.310
export FLOORPLAN_CORE_AREA    = 1.998 2.160 236.844 147.150
UTILIZATION_TARGET            = 53
ASPECT_TARGET                 = 1.6
export PRE_FLOORPLAN_TCL      = flow/floorplan.tcl
export POST_FLOORPLAN_TCL     = flow/post_floorplan.tcl

# Pins are placed as a footprint, which also keeps the flow's own pin placer
# from moving them later.
export FOOTPRINT_TCL          = flow/pins.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export FASTROUTE_TCL          = flow/routing_layers.tcl
export PRE_GLOBAL_ROUTE_TCL   = flow/pre_global_route.tcl

# The repair on the global routes is post_global_route.tcl's, in place of
# the stock one.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = flow/post_global_route.tcl

# ------------------------------------------------------------------------------
# Macros, taps and power grid
# ------------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL    = flow/macro_place.tcl

# Pin channels of the macro row from west to east, each with the wrappers
# whose macros face it (west member first, + between) and its width in um.
# A list's even and odd banks share a channel, where their words are
# aligned. The record store pairs the same half of sides A and B, which take
# the same write data and whose read data the side select merges, so neither
# bus crosses a macro.
export MACRO_CHANNELS         = u_ref_l0_even+u_ref_l0_odd u_ref_l1_even+u_ref_l1_odd u_org u_rec_a_lo+u_rec_b_lo u_rec_a_hi+u_rec_b_hi
export MACRO_CHANNEL_WIDTHS   = 12.0 12.0 12.0 12.0 12.0
export MACRO_ROWS_HALO_X      = 1.0
export MACRO_ROWS_HALO_Y      = 1.0
export PDN_TCL                = flow/pdn.tcl
export POST_PDN_TCL           = flow/post_pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60

# Spare clusters that flow/spare_cells.tcl derives from this outline's grid
SPARE_CLUSTERS                = 59
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched on the global placement, before the repair
# buffers scan_en.
export POST_GLOBAL_PLACE_TCL  = flow/post_global_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The stock repair after the tree would time the ports against the ideal
# clock, so cts_repair.tcl reads the constraints again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export MODE_SDC_FILE          = $(SDC_FILE)
export PRE_CTS_TCL            = flow/cts_prepare.tcl
export POST_CTS_TCL           = flow/cts_repair.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40

# Each macro clock is scheduled this much before the mean of its launch
# registers at FF (cts_repair.tcl), from the specification's SRAM clock
# schedule.
export SRAM_EARLY_PS          = u_org/u_ram=53 \
                                u_rec_a_hi/u_ram=68 u_rec_a_lo/u_ram=66 \
                                u_rec_b_hi/u_ram=69 u_rec_b_lo/u_ram=71 \
                                u_ref_l0_even/u_ram=56 u_ref_l0_odd/u_ram=55 \
                                u_ref_l1_even/u_ram=54 u_ref_l1_odd/u_ram=53

# The trunk's tap and repeaters, one above each macro channel at most
# this many microns apart, the drop buffers and the macro gates.
export SRAM_TRUNK_CELL        = BUFx12f_ASAP7_75t_L
export SRAM_TRUNK_SPACING     = 80
export SRAM_DROP_CELL         = BUFx6f_ASAP7_75t_L
export SRAM_GATE_CELL         = ICGx5_ASAP7_75t_L

# Hold margins by path class, each the ECO stage's 11 ps and the loss from
# the stage to sign-off at its 95th percentile on the release 1.4 layout:
# register paths lost 6 ps from the tree, scan links 2.8 ps once ordered by
# clock arrival, and every path a few picoseconds from the global routes.
# The SRAM clock pins carry a hold uncertainty of 11 ps, 3 ps above the
# register paths, from a loss of 9 ps at the 95th percentile (cts_repair.tcl).
export HOLD_SLACK_MARGIN      = 17
export HOLD_SCAN_MARGIN       = 14
export HOLD_ROUTE_MARGIN      = 13

# The kit's hold cells, kept from every other repair by their weak drive.
# HB4xp67 gives 29 ps at FF in 0.102 um2, where a BUFx2 gives 12 ps in
# 0.073 um2 and leaks three times as much.
export HOLD_CELLS             = HB4xp67_ASAP7_75t_L

# Setup is repaired to 25 ps beyond the constraints, for the release's own
# 20 ps at sign-off. Without it the repair stopped wherever it reached 0,
# and the broadcast of the CU's bi flag came out at 16 ps once the spare
# clusters had moved the placement.
export SETUP_SLACK_MARGIN     = 25
