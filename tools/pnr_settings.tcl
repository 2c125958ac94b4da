# Settings of laypnr's own, sourced by the tile's layout stages

# Setup repair works longer and places again on new logic.
set_effort high

# Repair goes on past the worst end, so that a path that only the RTL can mend leaves the rest closed,
# and 1% of period is worth 10% of area, since the core is sized with room.
set_opt_config -close_reachable 1 -area_per_period 10
