# Tile: synthesis, then one layout stage a target, each restarting from the previous database

TILE_DIR = $(BUILD)/tile
TILE_FLOW = flow/tile
TILE_THREADS = 8
TILE_RTL = rtl/clock_gate.sv $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/tile/tile.f)
TILE_SDC = constraints/tile_func.sdc
TILE_SHIFT_SDC = constraints/tile_shift.sdc
TILE_NETLIST = $(TILE_DIR)/synth.v
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7

TILE_STAGES = synth floorplan power pins scan_swap slices global_place scan_stitch detail_place report

# stage inputs
TILE_COMMON = $(TILE_FLOW)/libraries.tcl $(PNR_SETTINGS)
TILE_synth_INPUTS = tools/synth.tcl tools/tools.mk rtl/tile/tile.f $(TILE_RTL) $(TILE_SDC)
TILE_floorplan_INPUTS = $(TILE_NETLIST) $(TILE_SDC) $(TILE_FLOW)/floorplan.tcl
TILE_power_INPUTS = $(TILE_DIR)/1_floorplan.odb $(TILE_FLOW)/power.tcl
TILE_pins_INPUTS = $(TILE_DIR)/2_power.odb $(TILE_FLOW)/pins.tcl
TILE_scan_swap_INPUTS = $(TILE_DIR)/3_pins.odb $(TILE_FLOW)/scan_swap.tcl
TILE_slices_INPUTS = $(TILE_DIR)/4_scan_swap.odb $(TILE_SDC) $(TILE_FLOW)/slices.tcl
TILE_global_place_INPUTS = $(TILE_DIR)/5_slices.odb $(TILE_SDC) $(TILE_FLOW)/global_place.tcl
TILE_scan_stitch_INPUTS = $(TILE_DIR)/6_global_place.odb $(TILE_FLOW)/scan_stitch.tcl
TILE_detail_place_INPUTS = $(TILE_DIR)/7_scan_stitch.odb $(TILE_SDC) $(TILE_FLOW)/detail_place.tcl
TILE_report_INPUTS = $(TILE_DIR)/8_detail_place.odb $(TILE_SDC) $(TILE_FLOW)/report.tcl
$(foreach stage,$(filter-out synth,$(TILE_STAGES)),$(eval TILE_$(stage)_INPUTS += $(TILE_COMMON)))

# content stamps
# A stamp holds the sums of its stage's inputs and is rewritten only when they change, so a stage
# reruns when an input's content changes and not when a file is merely touched.
$(TILE_DIR)/stamps/%.md5: TILE_ALWAYS
	@mkdir -p $(@D)
	@md5sum $(TILE_$*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach stage,$(TILE_STAGES),$(eval $(TILE_DIR)/stamps/$(stage).md5: $(TILE_$(stage)_INPUTS)))

.PHONY: TILE_ALWAYS
TILE_ALWAYS:

# synthesis
$(TILE_NETLIST): $(TILE_DIR)/stamps/synth.md5
	$(call synthesize,baringo_tile,rtl/clock_gate.sv rtl/tile/tile.f,$(TILE_SDC),$(TILE_DIR))

# stage runs
# Every stage writes NAME.odb and NAME.def; a failed stage leaves no database behind.
define tile_stage
	@mkdir -p $(TILE_DIR)/logs
	@rm -f $@
	FLOW_DIR=$(TILE_FLOW) BUILD_DIR=$(TILE_DIR) PLATFORM_DIR=$(TILE_PLATFORM) NETLIST=$(TILE_NETLIST) \
	SDC=$(TILE_SDC) SHIFT_SDC=$(TILE_SHIFT_SDC) THREADS=$(TILE_THREADS) \
	$(call place_and_route,$(TILE_FLOW)/$(1).tcl,$(TILE_DIR)/logs/$(1).log)
endef

$(TILE_DIR)/1_floorplan.odb: $(TILE_DIR)/stamps/floorplan.md5
	$(call tile_stage,floorplan)
$(TILE_DIR)/2_power.odb: $(TILE_DIR)/stamps/power.md5
	$(call tile_stage,power)
$(TILE_DIR)/3_pins.odb: $(TILE_DIR)/stamps/pins.md5
	$(call tile_stage,pins)
$(TILE_DIR)/4_scan_swap.odb: $(TILE_DIR)/stamps/scan_swap.md5
	$(call tile_stage,scan_swap)
$(TILE_DIR)/5_slices.odb: $(TILE_DIR)/stamps/slices.md5
	$(call tile_stage,slices)
$(TILE_DIR)/6_global_place.odb: $(TILE_DIR)/stamps/global_place.md5
	$(call tile_stage,global_place)
$(TILE_DIR)/7_scan_stitch.odb: $(TILE_DIR)/stamps/scan_stitch.md5
	$(call tile_stage,scan_stitch)
$(TILE_DIR)/8_detail_place.odb: $(TILE_DIR)/stamps/detail_place.md5
	$(call tile_stage,detail_place)
$(TILE_DIR)/reports/placed_timing.rpt: $(TILE_DIR)/stamps/report.md5
	$(call tile_stage,report)

# The placed layout under the name that the target check and the early sign-off read.
$(TILE_DIR)/placed.def: $(TILE_DIR)/8_detail_place.odb
	cp $(TILE_DIR)/8_detail_place.def $@

# early block views
# Written from the placed tile, one corner a session, so that the top can be laid out before the
# tile's tree and routing; the slow session writes the abstract too.
TILE_VIEW_INPUTS = $(TILE_DIR)/8_detail_place.odb $(TILE_SDC) $(TILE_FLOW)/views.tcl $(TILE_COMMON)
define tile_view
	@mkdir -p $(TILE_DIR)/logs
	FLOW_DIR=$(TILE_FLOW) BUILD_DIR=$(TILE_DIR) PLATFORM_DIR=$(TILE_PLATFORM) SDC=$(TILE_SDC) \
	THREADS=$(TILE_THREADS) CORNER=$(1) VIEW_NAME=$(2) VIEW_LIB=$(TILE_DIR)/baringo_tile_$(2).lib $(3) \
	$(call place_and_route,$(TILE_FLOW)/views.tcl,$(TILE_DIR)/logs/views_$(2).log)
endef
$(TILE_DIR)/baringo_tile_slow.lib $(TILE_DIR)/baringo_tile.lef &: $(TILE_VIEW_INPUTS)
	$(call tile_view,SS,slow,VIEW_LEF=$(TILE_DIR)/baringo_tile.lef)
$(TILE_DIR)/baringo_tile_typical.lib: $(TILE_VIEW_INPUTS)
	$(call tile_view,TT,typical)
$(TILE_DIR)/baringo_tile_fast.lib: $(TILE_VIEW_INPUTS)
	$(call tile_view,FF,fast)

# layout picture
# The router cannot draw, so the open tool reads the placed DEF.
$(TILE_DIR)/tile_placed.png: $(TILE_DIR)/placed.def $(TILE_FLOW)/picture.tcl
	PLATFORM_DIR=$(TILE_PLATFORM) PICTURE_DEF=$(TILE_DIR)/placed.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	$(PICTURE) -exit -no_splash $(TILE_FLOW)/picture.tcl > $(TILE_DIR)/logs/picture.log 2>&1

.PHONY: tile-synth tile-floorplan tile-power tile-pins tile-scan tile-slices tile-global-place \
	tile-stitch tile-place tile-report tile-picture tile-views tile-early tile-bench-check
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_DIR)/1_floorplan.odb
tile-power: $(TILE_DIR)/2_power.odb
tile-pins: $(TILE_DIR)/3_pins.odb
tile-scan: $(TILE_DIR)/4_scan_swap.odb
tile-slices: $(TILE_DIR)/5_slices.odb
tile-global-place: $(TILE_DIR)/6_global_place.odb
tile-stitch: $(TILE_DIR)/7_scan_stitch.odb
tile-place: $(TILE_DIR)/placed.def
tile-report: $(TILE_DIR)/reports/placed_timing.rpt
tile-picture: $(TILE_DIR)/tile_placed.png
tile-views: $(TILE_DIR)/baringo_tile.lef $(TILE_DIR)/baringo_tile_slow.lib $(TILE_DIR)/baringo_tile_typical.lib \
	$(TILE_DIR)/baringo_tile_fast.lib

# constraints and taps of the placed tile, and the design and bench entries of its configuration
tile-early: $(TILE_DIR)/placed.def
	$(SIGNOFF) run signoff/tile.toml --early $(TILE_DIR)/placed.def --out $(TILE_DIR)/early
tile-bench-check:
	$(SIGNOFF) run signoff/tile.toml --only lock,design,bench --out $(TILE_DIR)/bench_check
