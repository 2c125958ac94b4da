# Settings of laypnr's own, sourced by the tile's layout stages

# Setup repair works longer and places again on new logic.
set_effort high

# Repair goes on past the worst end, so that a path that only the RTL can mend leaves the rest closed.
set_opt_config -close_reachable 1
