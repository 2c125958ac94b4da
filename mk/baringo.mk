# Top level: synthesis, then one layout stage a target, each restarting from the previous database

BARINGO_DIR = $(BUILD)/baringo
BARINGO_FLOW = flow/baringo
BARINGO_TILE_LEF ?= $(BUILD)/tile/baringo_tile.lef
BARINGO_TILE_LIB ?= $(BUILD)/tile/baringo_tile_slow.lib
BARINGO_NETLIST ?= $(BARINGO_DIR)/synth.v
BARINGO_SDC = constraints/baringo_func.sdc
BARINGO_SHIFT_SDC = constraints/baringo_shift.sdc
BARINGO_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

BARINGO_STAGES = floorplan pins power scan_swap global_place scan_stitch detail_place

# synthesis
# The tile is a black box here, timed by its own slow view, which the tile flow writes first.
BARINGO_SOURCES ?= rtl/baringo.f
BARINGO_RTL = $(foreach source,$(BARINGO_SOURCES),$(if $(filter %.f,$(source)),$(source) $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(source) 2>/dev/null),$(source)))
BARINGO_synth_INPUTS = $(BARINGO_RTL) $(BARINGO_SDC) $(SYNTH_SCRIPT) $(BARINGO_SRAM_LIB) $(BARINGO_TILE_LIB)

$(BARINGO_DIR)/synth.v: $(BARINGO_DIR)/stamps/synth.sum
	$(call synthesize,baringo,$(BARINGO_SOURCES),$(BARINGO_SDC),$(BARINGO_DIR),$(BARINGO_SRAM_LIB) $(BARINGO_TILE_LIB),baringo_tile)

# stage inputs
BARINGO_COMMON = $(BARINGO_FLOW)/libraries.tcl $(BARINGO_TILE_LIB) $(PNR_SETTINGS)
BARINGO_floorplan_INPUTS = $(BARINGO_NETLIST) $(BARINGO_SDC) $(BARINGO_TILE_LEF) $(BARINGO_FLOW)/floorplan.tcl
BARINGO_pins_INPUTS = $(BARINGO_DIR)/1_floorplan.odb $(BARINGO_FLOW)/pin_order.txt $(BARINGO_FLOW)/pins.tcl
BARINGO_power_INPUTS = $(BARINGO_DIR)/2_pins.odb $(BARINGO_FLOW)/power.tcl
BARINGO_scan_swap_INPUTS = $(BARINGO_DIR)/3_power.odb $(BARINGO_FLOW)/scan_swap.tcl
BARINGO_global_place_INPUTS = $(BARINGO_DIR)/4_scan_swap.odb $(BARINGO_SDC) $(BARINGO_FLOW)/global_place.tcl $(BARINGO_FLOW)/channels.tcl
BARINGO_scan_stitch_INPUTS = $(BARINGO_DIR)/5_global_place.odb $(BARINGO_FLOW)/scan_stitch.tcl
BARINGO_detail_place_INPUTS = $(BARINGO_DIR)/6_scan_stitch.odb $(BARINGO_SDC) $(BARINGO_FLOW)/detail_place.tcl $(BARINGO_FLOW)/channels.tcl
BARINGO_report_INPUTS = $(BARINGO_DIR)/7_detail_place.odb $(BARINGO_SDC) $(BARINGO_FLOW)/report.tcl

# content stamps
# A stamp holds the sums of its stage's inputs and is rewritten only when they change, so a
# stage reruns when an input's content changes and not when a file is merely touched.
$(BARINGO_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha1sum $(if $(filter synth,$*),,$(BARINGO_COMMON)) $(BARINGO_$*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(BARINGO_DIR)/stamps/synth.sum: $(BARINGO_synth_INPUTS))
$(foreach stage,$(BARINGO_STAGES) report,$(eval $(BARINGO_DIR)/stamps/$(stage).sum: $(BARINGO_COMMON) $(BARINGO_$(stage)_INPUTS)))

.PHONY: FORCE
FORCE:

# stage runs
# Every stage writes NAME.odb and NAME.def; a failed stage leaves no database behind.
define baringo_stage
	@mkdir -p $(BARINGO_DIR)/logs
	@rm -f $@
	FLOW_DIR=$(BARINGO_FLOW) BUILD_DIR=$(BARINGO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	TILE_LEF=$(BARINGO_TILE_LEF) TILE_LIB=$(BARINGO_TILE_LIB) NETLIST=$(BARINGO_NETLIST) \
	SDC=$(BARINGO_SDC) PIN_ORDER=$(BARINGO_FLOW)/pin_order.txt THREADS=$(THREADS) \
	$(call place_and_route,$(BARINGO_FLOW)/$(1).tcl,$(BARINGO_DIR)/logs/$(1).log)
endef

$(BARINGO_DIR)/1_floorplan.odb: $(BARINGO_DIR)/stamps/floorplan.sum
	$(call baringo_stage,floorplan)
$(BARINGO_DIR)/2_pins.odb: $(BARINGO_DIR)/stamps/pins.sum
	$(call baringo_stage,pins)
$(BARINGO_DIR)/3_power.odb: $(BARINGO_DIR)/stamps/power.sum
	$(call baringo_stage,power)
$(BARINGO_DIR)/4_scan_swap.odb: $(BARINGO_DIR)/stamps/scan_swap.sum
	$(call baringo_stage,scan_swap)
$(BARINGO_DIR)/5_global_place.odb: $(BARINGO_DIR)/stamps/global_place.sum
	$(call baringo_stage,global_place)
$(BARINGO_DIR)/6_scan_stitch.odb: $(BARINGO_DIR)/stamps/scan_stitch.sum
	$(call baringo_stage,scan_stitch)
$(BARINGO_DIR)/7_detail_place.odb: $(BARINGO_DIR)/stamps/detail_place.sum
	$(call baringo_stage,detail_place)
$(BARINGO_DIR)/reports/placed_timing.rpt: $(BARINGO_DIR)/stamps/report.sum
	$(call baringo_stage,report)

# layout picture
# The layout tool draws no picture, so the open one reads the placed DEF.
$(BARINGO_DIR)/baringo_placed.png: $(BARINGO_DIR)/7_detail_place.odb $(BARINGO_FLOW)/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(BARINGO_TILE_LEF) \
	PICTURE_DEF=$(BARINGO_DIR)/7_detail_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	$(PICTURE) -exit $(BARINGO_FLOW)/picture.tcl > $(BARINGO_DIR)/logs/picture.log 2>&1

.PHONY: baringo-synth baringo-floorplan baringo-pins baringo-power baringo-scan baringo-global-place \
	baringo-stitch baringo-place baringo-report baringo-picture baringo-power-sources baringo-early check-targets
baringo-synth: $(BARINGO_DIR)/synth.v
baringo-floorplan: $(BARINGO_DIR)/1_floorplan.odb
baringo-pins: $(BARINGO_DIR)/2_pins.odb
baringo-power: $(BARINGO_DIR)/3_power.odb
baringo-scan: $(BARINGO_DIR)/4_scan_swap.odb
baringo-global-place: $(BARINGO_DIR)/5_global_place.odb
baringo-stitch: $(BARINGO_DIR)/6_scan_stitch.odb
baringo-place: $(BARINGO_DIR)/7_detail_place.odb
baringo-report: $(BARINGO_DIR)/reports/placed_timing.rpt
baringo-picture: $(BARINGO_DIR)/baringo_placed.png

# The power stage writes the bumps' feed points, which the sign-off configuration carries; the
# target check fails while they are off the grid's M9 straps.
baringo-power-sources: $(BARINGO_DIR)/3_power.odb
	tclsh scripts/power_sources.tcl signoff/baringo.toml $(BARINGO_DIR)/power_sources.txt

# constraints and taps of the placed top, with the tile's views at every corner
baringo-early: $(BARINGO_DIR)/7_detail_place.odb $(foreach corner,slow typical fast,$(BUILD)/tile/baringo_tile_$(corner).lib)
	$(SIGNOFF) run signoff/baringo.toml --early $(BARINGO_DIR)/7_detail_place.def --out $(BARINGO_DIR)/early

# floorplan and scan targets at both levels
# The tile is checked on its routed database once it has one newer than its placement, else on its
# placed one; the slice record holds each slice register's fixed place as "instance x y" in um.
TILE_CHECK_DEF ?= $(shell if [ $(BUILD)/tile/final.def -nt $(BUILD)/tile/8_detail_place.def ]; then echo $(BUILD)/tile/final.def; \
	else echo $(BUILD)/tile/placed.def; fi)
TILE_SLICES ?= $(BUILD)/tile/slices.txt
# The top is checked on its routed database once it has one newer than its placement.
BARINGO_CHECK_DEF ?= $(shell if [ $(BARINGO_DIR)/final.def -nt $(BARINGO_DIR)/7_detail_place.def ]; then \
	echo $(BARINGO_DIR)/final.def; else echo $(BARINGO_DIR)/7_detail_place.def; fi)

# The tile's run records its longest chain, which bounds the top's chains.
CHAIN_RECORD = $(BUILD)/checks/tile_chains.txt

check-targets: $(BUILD)/tile/placed.def $(BARINGO_DIR)/7_detail_place.odb
	@mkdir -p $(BUILD)/checks
	@rm -f $(CHAIN_RECORD)
	@status=0; \
	CHECK_LEVEL=tile CHECK_DEF=$(TILE_CHECK_DEF) SLICE_FILE=$(TILE_SLICES) FLOW_DIR=flow/tile \
	CHAIN_RECORD=$(CHAIN_RECORD) \
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash scripts/check_targets.tcl \
	    > $(BUILD)/checks/tile.log 2>&1 || status=1; \
	CHECK_LEVEL=baringo CHECK_DEF=$(BARINGO_CHECK_DEF) FLOW_DIR=$(BARINGO_FLOW) TILE_LEF=$(BARINGO_TILE_LEF) \
	PIN_ORDER=$(BARINGO_FLOW)/pin_order.txt SIGNOFF_CONFIG=signoff/baringo.toml CHAIN_RECORD=$(CHAIN_RECORD) \
	PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash scripts/check_targets.tcl \
	    > $(BUILD)/checks/baringo.log 2>&1 || status=1; \
	grep -h -E '^(pass|FAIL|tile:|baringo:)|^Error' $(BUILD)/checks/tile.log $(BUILD)/checks/baringo.log; \
	exit $$status
