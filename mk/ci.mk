# Continuous integration: the model, the bench under sign-off, both levels as far as their flows
# go, early sign-off, equivalence and the project's own target checks

CI_DIR = $(BUILD)/ci
# Coverage joined at RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_CORES ?= 4

.PHONY: ci ci-model ci-function ci-tile-function ci-baringo-function ci-layout ci-early \
	ci-equivalence ci-targets ci-slack gate-test sram-port-proof
ci: ci-model gate-test sram-port-proof ci-function ci-layout ci-early ci-equivalence ci-targets ci-slack
	@echo "ci: every step passed"

ci-model: model-check

# The SRAM ports take the dispatcher's launch decision from register copies of its own, and the
# holding register's gate leaves out fill_valid; the proof shows that the dispatcher and fill writer
# still act at their ports, cycle for cycle, as those of f40ed59.
SRAM_PORT_REFERENCE ?= f40ed59
sram-port-proof:
	scripts/sram_port_proof.sh $(SRAM_PORT_REFERENCE) $(CI_DIR)/sram-port-proof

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

# floorplan and scan targets; a miss passes only at a figure no worse than its row in signoff/pending
ci-targets: ci-equivalence
	-$(MAKE) --no-print-directory check-targets
	tclsh scripts/target_gate.tcl signoff/pending $(BUILD)/checks/tile.log $(BUILD)/checks/baringo.log

# negative slack of the flow's own reports, held to signoff/pending the same way
ci-slack: ci-targets
	tclsh scripts/slack_gate.tcl signoff/pending \
	    tile_routed_ss $(BUILD)/tile/reports/final_timing_SS.rpt \
	    tile_routed_ff $(BUILD)/tile/reports/final_timing_FF.rpt \
	    baringo_placed_ss $(BUILD)/baringo/reports/placed_timing.rpt \
	    baringo_routed_ss $(BUILD)/baringo/reports/final_timing_SS.rpt \
	    baringo_routed_ff $(BUILD)/baringo/reports/final_timing_FF.rpt

# the gates on small fixtures
# A case that must fail passes only on exit 1 with the line in tests/gates/expected/CASE, so that a
# crash of the gate is never taken for the failure sought. The gates run in tests/gates.
GATE_FIXTURES = tests/gates
GATE_TEST_DIR = $(abspath $(CI_DIR)/gate-test)
SLACK_GATE = tclsh ../../scripts/slack_gate.tcl
TARGET_GATE = tclsh ../../scripts/target_gate.tcl

# $(call gate_passes,CASE,COMMAND) and $(call gate_fails,CASE,COMMAND)
define gate_run
@echo "gate-test $(1): $(2)"
@cd $(GATE_FIXTURES) || exit 1; $(2) > $(GATE_TEST_DIR)/$(1).log 2>&1; echo $$? > $(GATE_TEST_DIR)/$(1).status; \
	sed 's/^/    /' $(GATE_TEST_DIR)/$(1).log
endef
define gate_passes
$(call gate_run,$(1),$(2))
@test "$$(cat $(GATE_TEST_DIR)/$(1).status)" = 0 || \
	{ echo "gate-test $(1): exit $$(cat $(GATE_TEST_DIR)/$(1).status), expected a pass"; exit 1; }
endef
define gate_fails
$(call gate_run,$(1),$(2))
@test "$$(cat $(GATE_TEST_DIR)/$(1).status)" = 1 && grep -q -x -F -f $(GATE_FIXTURES)/expected/$(1) $(GATE_TEST_DIR)/$(1).log || \
	{ echo "gate-test $(1): exit $$(cat $(GATE_TEST_DIR)/$(1).status), expected 1 and this line:"; cat $(GATE_FIXTURES)/expected/$(1); exit 1; }
endef

gate-test:
	@rm -rf $(GATE_TEST_DIR)
	@mkdir -p $(GATE_TEST_DIR)
	$(call gate_passes,slack_within,$(SLACK_GATE) pending tile_routed_ss tile_routed_ss.rpt baringo_placed_ss placed_within.rpt baringo_routed_ss routed_within.rpt)
	$(call gate_fails,slack_worse_setup,$(SLACK_GATE) pending baringo_routed_ss routed_worse.rpt)
	$(call gate_fails,slack_worse_hold,$(SLACK_GATE) pending baringo_placed_ss placed_worse.rpt)
	$(call gate_fails,slack_unlisted,$(SLACK_GATE) pending tile_routed_ff tile_routed_ff_negative.rpt)
	$(call gate_fails,slack_unreadable_row,$(SLACK_GATE) pending_unreadable baringo_routed_ss routed_within.rpt)
	$(call gate_fails,slack_row_twice,$(SLACK_GATE) pending_twice baringo_routed_ss routed_within.rpt)
	$(call gate_fails,slack_missing_report,$(SLACK_GATE) pending baringo_routed_ss absent.rpt)
	$(call gate_fails,slack_truncated_report,$(SLACK_GATE) pending baringo_routed_ss routed_truncated.rpt)
	$(call gate_fails,slack_missing_pending,$(SLACK_GATE) absent baringo_routed_ss routed_within.rpt)
	$(call gate_passes,targets_within,$(TARGET_GATE) pending tile_within.log targets_within.log)
	$(call gate_fails,targets_worse_cells,$(TARGET_GATE) pending targets_worse_cells.log)
	$(call gate_fails,targets_worse_utilization,$(TARGET_GATE) pending targets_worse_utilization.log)
	$(call gate_fails,targets_other_side,$(TARGET_GATE) pending targets_other_side.log)
	$(call gate_fails,targets_halo,$(TARGET_GATE) pending targets_halo.log)
	$(call gate_fails,targets_blockage,$(TARGET_GATE) pending targets_blockage.log)
	$(call gate_fails,targets_old_format,$(TARGET_GATE) pending targets_old_format.log)
	$(call gate_fails,targets_unfinished,$(TARGET_GATE) pending targets_unfinished.log)
	$(call gate_fails,targets_miscount,$(TARGET_GATE) pending targets_miscount.log)
	$(call gate_fails,targets_two_lines,$(TARGET_GATE) pending targets_two_lines.log)
	$(call gate_fails,targets_unit,$(TARGET_GATE) pending targets_unit.log)
	$(call gate_fails,targets_unreadable_row,$(TARGET_GATE) pending_unreadable targets_within.log)
	$(call gate_fails,targets_row_twice,$(TARGET_GATE) pending_twice targets_within.log)
	$(call gate_fails,targets_missing_log,$(TARGET_GATE) pending absent.log)
	$(call gate_fails,targets_missing_pending,$(TARGET_GATE) absent targets_within.log)
	@echo "gate-test: every case as expected"
