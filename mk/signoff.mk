# Sign-off: both levels rebuilt to GDS, the sign-off command whole at each level, the project's own
# checks on the routed layouts and the hand-off views of the top. It runs outside CI, and what fails
# is the next work.
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT = $(BUILD)/signoff
# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-tile signoff-baringo signoff-checks
signoff: signoff-tile signoff-baringo signoff-checks baringo-handoff

signoff-tile: tile-final
	$(SIGNOFF) run signoff/tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/tile

# The top's run counts each tile at the power of the tile's own run on the same GDS and RTL, and its
# levels check reads that run, so under make signoff it waits for the tile's run.
signoff-baringo: baringo-final $(if $(filter signoff,$(MAKECMDGOALS)),signoff-tile)
	$(SIGNOFF) run signoff/baringo.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/baringo

# The target check reads the routed top once there is one, and its misses pass, as in CI, only at a
# figure no worse than their rows in signoff/pending; the scan shift and four-state runs take the
# routed netlists.
signoff-checks: tile-final baringo-final
	-$(MAKE) --no-print-directory check-targets BARINGO_CHECK_DEF=$(BARINGO_DIR)/final.def
	tclsh scripts/target_gate.tcl signoff/pending $(BUILD)/checks/tile.log $(BUILD)/checks/baringo.log
	$(MAKE) --no-print-directory scan-shift four-state VERIFY_LAYOUT=routed
	$(MAKE) --no-print-directory flat-timing
