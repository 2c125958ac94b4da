# Flat timing of the top across the tiles: their routed netlists and parasitics by instance,
# in each mode at SS and FF, one open-timer session a report

FLAT_DIR = $(BUILD)/flat
FLAT_SCRIPT = scripts/flat_timing.tcl
STA ?= sta
FLAT_THREADS ?= $(THREADS)

FLAT_TOP_NETLIST ?= $(BARINGO_DIR)/final.v
FLAT_TILE_NETLIST ?= $(BUILD)/tile/final.v
FLAT_TILE_SPEF ?= $(BUILD)/tile/final.spef
# An empty FLAT_TOP_SPEF times the top's nets on pin loads alone, and the report says so. Set
# FLAT_TOP_TREE = 0 for a top without a clock tree: every clock is then ideal.
FLAT_TOP_SPEF ?= $(BARINGO_DIR)/final.spef
FLAT_TOP_TREE ?= 1

FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))

$(FLAT_REPORTS): $(FLAT_DIR)/%.rpt: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) \
		$(FLAT_SCRIPT) constraints/baringo_func.sdc constraints/baringo_shift.sdc
	@mkdir -p $(FLAT_DIR)/logs
	@rm -f $@
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SDC=constraints/baringo_$(word 1,$(subst _, ,$*)).sdc \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_TREE=$(FLAT_TOP_TREE) \
	TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@ \
	$(STA) -no_splash -no_init -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) > $(FLAT_DIR)/logs/$*.log 2>&1 \
	|| { grep -v '^Warning' $(FLAT_DIR)/logs/$*.log | tail -n 20; rm -f $@; exit 1; }

.PHONY: flat-timing
flat-timing: $(FLAT_REPORTS)
	@for report in $(FLAT_REPORTS); do echo "$$report:"; sed -n '/^worst /p; /^tns /p' $$report; done
