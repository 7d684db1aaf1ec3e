# ==============================================================================
# antenna_rule_planted.txt    Change-list line that plants antenna rules
# ==============================================================================
# Deliberate test damage: the kit holds no antenna rule, so the routed
# change is checked against a side-area ratio of 0.5 and a gate area on
# every input pin, and its antenna count rises from the release's.
antenna_rules 0.5
