# Continuous integration: the model, the bench under sign-off, both levels as far as their flows
# go, early sign-off, equivalence and the project's own target checks

CI_DIR = $(BUILD)/ci
# Coverage joined at RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_CORES ?= 4

.PHONY: ci ci-model ci-function ci-tile-function ci-baringo-function ci-layout ci-early \
	ci-equivalence ci-targets ci-slack
ci: ci-model ci-function ci-layout ci-early ci-equivalence ci-targets ci-slack
	@echo "ci: every step passed"

ci-model: model-check

# bench, coverage of the design entry and mutants at both levels
# The two levels run side by side with a few cores each, beside the layout.
ci-function: ci-tile-function ci-baringo-function
ci-tile-function:
	$(SIGNOFF) run signoff/tile.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_SIGNOFF_CORES) \
	    --out $(CI_DIR)/tile-function
ci-baringo-function:
	$(SIGNOFF) run signoff/baringo.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_SIGNOFF_CORES) \
	    --out $(CI_DIR)/baringo-function

# full-size layout of each level through detailed routing, the timing ECO, fill, GDS and the
# per-corner timing reports
ci-layout: tile-final tile-picture baringo-place baringo-report baringo-picture baringo-final \
	baringo-routed-picture

# The steps after the layout read its databases, so under make -j they wait for it, and they run one
# after another, since each make recomputes the stages' stamps.
ci-early: ci-layout
	$(MAKE) --no-print-directory tile-early baringo-early

ci-equivalence: ci-early
	$(MAKE) --no-print-directory tile-equivalence baringo-equivalence

# floorplan and scan targets; a miss passes only where signoff/pending lists it
ci-targets: ci-equivalence
	-$(MAKE) --no-print-directory check-targets
	tclsh scripts/target_gate.tcl signoff/pending $(BUILD)/checks/tile.log $(BUILD)/checks/baringo.log

ci-slack: ci-targets
	tclsh scripts/slack_gate.tcl signoff/pending \
	    tile_routed_ss $(BUILD)/tile/reports/final_timing_SS.rpt \
	    tile_routed_ff $(BUILD)/tile/reports/final_timing_FF.rpt \
	    baringo_placed_ss $(BUILD)/baringo/reports/placed_timing.rpt \
	    baringo_routed_ss $(BUILD)/baringo/reports/final_timing_SS.rpt \
	    baringo_routed_ff $(BUILD)/baringo/reports/final_timing_FF.rpt
