# Repair margins after placement

# Repair the tree and the routed design with margins, since sign-off's
# extraction of the routed layout read up to 0.03 ns less setup slack and
# SRAM input slews up to 1.4 times those of the flow's estimates. Placement
# keeps the flow's own settings. Each level sets its slew margin.
set ::env(SETUP_SLACK_MARGIN) 0.08
set ::env(HOLD_SLACK_MARGIN) 0.05
set ::env(SLEW_MARGIN) $::env(REPAIR_SLEW_MARGIN)
set ::env(CAP_MARGIN) 20
