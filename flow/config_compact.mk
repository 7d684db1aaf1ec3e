# ==============================================================================
# config_compact.mk           Layout settings for ame_top_compact
# ==============================================================================

# The compact layout takes ame_top's settings and differs only below.
include flow/config.mk

# ------------------------------------------------------------------------------
# Period
# ------------------------------------------------------------------------------
# The compact layout carries the 1.125 GHz grade alone.
export CLK_PERIOD_PS          = 889

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The core is exactly as wide as the macro row without end slots, and the die
# is 1.6:1 on the row grid with ame_top's margins.
export FLOORPLAN_DIE_AREA     = 0.000 0.000 220.482 137.700
export FLOORPLAN_CORE_AREA    = 1.998 2.160 218.484 135.540
UTILIZATION_TARGET            = 63

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Derived from the logic band's share of the placed cells, so that the band
# takes them at global placement instead of spilling into the channels.
export PLACE_DENSITY          = 0.68

SPARE_CLUSTERS                = 48

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Register gates whose registers the tree clocks more than this after the
# register mean move up the tree (cts_repair.tcl). Port registers may stand
# 44 ps from their mean.
export CTS_GATE_WINDOW_PS     = 20

# Early amounts of the SRAM clocks at FF on this outline
export SRAM_EARLY_PS          = u_org/u_ram=52 \
                                u_rec_a_hi/u_ram=71 u_rec_a_lo/u_ram=70 \
                                u_rec_b_hi/u_ram=70 u_rec_b_lo/u_ram=68 \
                                u_ref_l0_even/u_ram=68 u_ref_l0_odd/u_ram=73 \
                                u_ref_l1_even/u_ram=69 u_ref_l1_odd/u_ram=64

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# At 889 ps the paths have room for HB3xp67 (21 ps at FF in 0.087 um2) as
# well. ame_top, closed at 800 ps, keeps to HB4xp67: with both there, the
# ECO stage's setup repair took 560 cells and 14% SLVT.
export HOLD_CELLS             = HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
