# Top level: clock tree, routing and the final views, each stage restarting from the previous database

# From the clock tree on, the top rests on the routed tile's abstract and timing views.
BARINGO_ROUTED_TILE = $(BUILD)/tile/final
BARINGO_ROUTED_TILE_LEF = $(BARINGO_ROUTED_TILE)/baringo_tile.lef
BARINGO_ROUTED_TILE_LIBS = $(foreach view,slow typical fast,$(BARINGO_ROUTED_TILE)/baringo_tile_$(view).lib)

BARINGO_ROUTE_STAGES = cts global_route detail_route routed_repair routed_slew finish
# settings of the layout tool's own that only the repair after routing reads
PNR_REPAIR = tools/pnr_repair.tcl
BARINGO_ROUTE_COMMON = $(BARINGO_FLOW)/libraries.tcl $(BARINGO_FLOW)/corners.tcl $(PNR_SETTINGS) $(BARINGO_SDC) \
	$(BARINGO_ROUTED_TILE_LEF) $(BARINGO_ROUTED_TILE_LIBS)
BARINGO_ROUTE_cts_INPUTS = $(BARINGO_DIR)/7_detail_place.odb $(BARINGO_FLOW)/cts.tcl $(BARINGO_FLOW)/channels.tcl $(PNR_REPAIR)
BARINGO_ROUTE_global_route_INPUTS = $(BARINGO_DIR)/8_cts.odb $(BARINGO_FLOW)/global_route.tcl
BARINGO_ROUTE_detail_route_INPUTS = $(BARINGO_DIR)/9_global_route.odb $(BARINGO_FLOW)/detail_route.tcl
BARINGO_ROUTE_routed_repair_INPUTS = $(BARINGO_DIR)/10_detail_route.odb $(BARINGO_FLOW)/routed_repair.tcl \
	$(BARINGO_FLOW)/gate_moves.tcl $(BARINGO_FLOW)/routed_eco.tcl $(BARINGO_SHIFT_SDC) \
	$(PNR_REPAIR)
# The last ECO stage and the finish take their parasitics from the open extractor (open_extraction.tcl).
BARINGO_OPEN_EXTRACTION = $(BARINGO_FLOW)/open_extraction.tcl $(BARINGO_FLOW)/extract.tcl
BARINGO_ROUTE_routed_slew_INPUTS = $(BARINGO_DIR)/11_routed_repair.odb $(BARINGO_FLOW)/routed_slew.tcl \
	$(BARINGO_FLOW)/routed_eco.tcl $(PNR_REPAIR) $(BARINGO_OPEN_EXTRACTION)
BARINGO_ROUTE_finish_INPUTS = $(BARINGO_DIR)/12_routed_slew.odb $(BARINGO_FLOW)/finish.tcl $(BARINGO_OPEN_EXTRACTION)

# content stamps, as for the stages up to placement
$(BARINGO_DIR)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(BARINGO_ROUTE_COMMON) $(BARINGO_ROUTE_$*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach stage,$(BARINGO_ROUTE_STAGES),$(eval $(BARINGO_DIR)/stamps/$(stage).md5: $(BARINGO_ROUTE_COMMON) $(BARINGO_ROUTE_$(stage)_INPUTS)))

# $(call baringo_route_session,SCRIPT,LOG,SETTINGS) runs one layout script of the routed stages.
define baringo_route_session
	@mkdir -p $(BARINGO_DIR)/logs $(BARINGO_DIR)/reports
	FLOW_DIR=$(BARINGO_FLOW) BUILD_DIR=$(BARINGO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	TILE_LEF=$(BARINGO_ROUTED_TILE_LEF) TILE_LIB=$(BARINGO_ROUTED_TILE)/baringo_tile_slow.lib \
	SDC=$(BARINGO_SDC) SHIFT_SDC=$(BARINGO_SHIFT_SDC) PNR_REPAIR=$(PNR_REPAIR) THREADS=$(THREADS) \
	EXTRACTOR=$(EXTRACTOR) $(3) \
	$(call place_and_route,$(BARINGO_FLOW)/$(1).tcl,$(BARINGO_DIR)/logs/$(2).log)
endef

$(BARINGO_DIR)/8_cts.odb: $(BARINGO_DIR)/stamps/cts.md5
	@rm -f $@
	$(call baringo_route_session,cts,cts)
$(BARINGO_DIR)/9_global_route.odb: $(BARINGO_DIR)/stamps/global_route.md5
	@rm -f $@
	$(call baringo_route_session,global_route,global_route)
$(BARINGO_DIR)/10_detail_route.odb: $(BARINGO_DIR)/stamps/detail_route.md5
	@rm -f $@
	$(call baringo_route_session,detail_route,detail_route)
$(BARINGO_DIR)/11_routed_repair.odb: $(BARINGO_DIR)/stamps/routed_repair.md5
	@rm -f $@ $(BARINGO_DIR)/11_shift_repair.odb
	$(call baringo_route_session,routed_repair,routed_repair_shift,REPAIR_MODE=shift)
	$(call baringo_route_session,routed_repair,routed_repair_func,REPAIR_MODE=func)

$(BARINGO_DIR)/12_routed_slew.odb: $(BARINGO_DIR)/stamps/routed_slew.md5
	@rm -f $@
	$(call baringo_route_session,routed_slew,routed_slew)

# final database, DEF, netlist and parasitics
$(BARINGO_DIR)/final.odb $(BARINGO_DIR)/final.def $(BARINGO_DIR)/final.v $(BARINGO_DIR)/final.spef &: \
		$(BARINGO_DIR)/stamps/finish.md5
	@rm -f $(BARINGO_DIR)/final.odb $(BARINGO_DIR)/final.def $(BARINGO_DIR)/final.v $(BARINGO_DIR)/final.spef
	$(call baringo_route_session,finish,finish)

# timing of the routed top, one corner a session
BARINGO_FINAL_INPUTS = $(BARINGO_DIR)/final.odb $(BARINGO_DIR)/final.spef $(BARINGO_FLOW)/final_timing.tcl \
	$(BARINGO_ROUTE_COMMON)
$(BARINGO_DIR)/reports/final_timing_%.rpt: $(BARINGO_FINAL_INPUTS)
	$(call baringo_route_session,final_timing,final_timing_$*,CORNER=$*)

# GDS
# The open layout viewer streams the final DEF with the kit's cell layouts and the routed tile's GDS.
# Its technology file names the LEF files relative to the DEF, so a copy with full paths is made for
# the run. The SRAM model has no layout, so its cells stay empty.
KLAYOUT ?= klayout
BARINGO_GDS = $(BARINGO_DIR)/final.gds
BARINGO_TILE_GDS = $(BUILD)/tile/baringo_tile.gds
BARINGO_CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BARINGO_LAYOUT_LEFS = $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(abspath $(BARINGO_ROUTED_TILE_LEF))
$(BARINGO_GDS): $(BARINGO_DIR)/final.def $(BARINGO_TILE_GDS)
	@mkdir -p $(BARINGO_DIR)/final $(BARINGO_DIR)/logs
	@rm -f $@
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(BARINGO_LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BARINGO_DIR)/final/asap7.lyt
	GDS_ALLOW_EMPTY='fakeram7_64x256' $(KLAYOUT) -zz -rd design_name=baringo -rd in_def=$(BARINGO_DIR)/final.def \
	    -rd in_files='$(BARINGO_CELL_GDS) $(abspath $(BARINGO_TILE_GDS))' -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(BARINGO_DIR)/final/asap7.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    > $(BARINGO_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(BARINGO_DIR)/logs/gds.log; rm -f $@; exit 1; }

# layout picture of the routed top
$(BARINGO_DIR)/baringo_routed.png: $(BARINGO_DIR)/final.def $(BARINGO_FLOW)/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(BARINGO_ROUTED_TILE_LEF) \
	PICTURE_DEF=$(BARINGO_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	$(PICTURE) -exit $(BARINGO_FLOW)/picture.tcl > $(BARINGO_DIR)/logs/routed_picture.log 2>&1

.PHONY: baringo-cts baringo-global-route baringo-route baringo-routed-repair baringo-routed-slew baringo-final \
	baringo-routed-picture
baringo-cts: $(BARINGO_DIR)/8_cts.odb
baringo-global-route: $(BARINGO_DIR)/9_global_route.odb
baringo-route: $(BARINGO_DIR)/10_detail_route.odb
baringo-routed-repair: $(BARINGO_DIR)/11_routed_repair.odb
baringo-routed-slew: $(BARINGO_DIR)/12_routed_slew.odb
baringo-final: $(BARINGO_DIR)/final.def $(BARINGO_GDS) \
	$(foreach corner,SS TT FF,$(BARINGO_DIR)/reports/final_timing_$(corner).rpt)
baringo-routed-picture: $(BARINGO_DIR)/baringo_routed.png
