# ==============================================================================
# config_wide.mk              Layout settings for ame_top_wide
# ==============================================================================

# The seven-macro layout takes ame_top's settings and outline and differs
# only below. Its design description adds the 256x256 record macros.
DESIGN_FILE                   = design_wide.json
include flow/config.mk

# ------------------------------------------------------------------------------
# Period
# ------------------------------------------------------------------------------
# The layout carries the 1.125 GHz grade alone.
export CLK_PERIOD_PS          = 889

# ------------------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------------------
# Each record macro faces west into a channel of its own, sized at
# ame_top's 33.7 nets per micron: u_rec_a's carries the write data of both
# sides with side A's read data and controls (522 nets), u_rec_b's its own
# read data and controls (266 nets), and side B's write data crosses u_rec_a
# on M5 and M6. One shared channel of 24 um gave shorter write-data wires
# and 377 hold cells into the record macros against 222 (run 044).
export MACRO_CHANNELS         = u_ref_l0_even+u_ref_l0_odd u_ref_l1_even+u_ref_l1_odd u_org u_rec_a u_rec_b
export MACRO_CHANNEL_WIDTHS   = 12.0 12.0 12.0 16.0 8.0

SPARE_CLUSTERS                = 61

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Early amounts of the SRAM clocks at FF on this row. The banks and the
# original keep ame_top's; the record macros take what their first read at
# the tree's stage asks for 95% of their pins (run 044).
export SRAM_EARLY_PS          = u_org/u_ram=53 u_rec_a/u_ram=60 u_rec_b/u_ram=55 \
                                u_ref_l0_even/u_ram=56 u_ref_l0_odd/u_ram=55 \
                                u_ref_l1_even/u_ram=54 u_ref_l1_odd/u_ram=53
