# ==============================================================================
# ame_top_g125_rehearsal.toml Rehearsal change signed off at 1.25 GHz
# ==============================================================================

include = ["signoff/ame_top_g125.limits.toml", "signoff/ame_top_block.toml", "signoff/ame_top_change.toml"]
design  = "$eco/design_g125.json"

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------
# The change's folder and the release it starts from can be moved with
# -D eco=FOLDER and -D release=FOLDER.
[vars]
eco     = "build/ame_top_rehearsal"
release = "build/ame_top"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The faster grade times the change at 800 ps; the change counts only when
# both grades pass.
[[mode]]
name = "func"
sdc  = ["constraints/ame_top_func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/ame_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }
