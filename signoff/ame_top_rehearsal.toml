# ==============================================================================
# ame_top_rehearsal.toml      Rehearsal change signed off at 1.125 GHz
# ==============================================================================

include = ["signoff/ame_top.limits.toml", "signoff/ame_top_block.toml", "signoff/ame_top_change.toml"]
design  = "$eco/design.json"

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
# The mission grade times the change at 889 ps.
[[mode]]
name = "func"
sdc  = ["constraints/ame_top_func.sdc"]
vars = { CLK_PERIOD_PS = "889" }

[[mode]]
name = "shift"
sdc  = ["constraints/ame_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "889" }
