# Tile: clock tree, routing and the final views, each stage restarting from the previous database

TILE_ROUTE_STAGES = cts global_route detail_route eco finish

TILE_ROUTE_COMMON = $(TILE_COMMON) $(TILE_SDC) $(TILE_FLOW)/corners.tcl
TILE_cts_INPUTS = $(TILE_DIR)/8_detail_place.odb $(TILE_FLOW)/cts.tcl $(TILE_ROUTE_COMMON)
TILE_global_route_INPUTS = $(TILE_DIR)/9_cts.odb $(TILE_FLOW)/global_route.tcl $(TILE_ROUTE_COMMON)
TILE_detail_route_INPUTS = $(TILE_DIR)/10_global_route.odb $(TILE_FLOW)/detail_route.tcl $(TILE_ROUTE_COMMON)
TILE_eco_INPUTS = $(TILE_DIR)/11_detail_route.odb $(TILE_FLOW)/eco.tcl $(TILE_SHIFT_SDC) $(TILE_ROUTE_COMMON)
TILE_finish_INPUTS = $(TILE_DIR)/12_eco.odb $(TILE_FLOW)/finish.tcl $(TILE_ROUTE_COMMON)

$(foreach stage,$(TILE_ROUTE_STAGES),$(eval $(TILE_DIR)/stamps/$(stage).md5: $(TILE_$(stage)_INPUTS)))

$(TILE_DIR)/9_cts.odb: $(TILE_DIR)/stamps/cts.md5
	@mkdir -p $(TILE_DIR)/reports
	$(call tile_stage,cts)
$(TILE_DIR)/10_global_route.odb: $(TILE_DIR)/stamps/global_route.md5
	$(call tile_stage,global_route)
$(TILE_DIR)/11_detail_route.odb: $(TILE_DIR)/stamps/detail_route.md5
	$(call tile_stage,detail_route)

# The last timing misses are repaired on the routed database and only the nets that changed are
# routed again.
$(TILE_DIR)/12_eco.odb: $(TILE_DIR)/stamps/eco.md5
	$(call tile_stage,eco)

.PHONY: tile-cts tile-global-route tile-route tile-eco tile-final tile-views-final
tile-cts: $(TILE_DIR)/9_cts.odb
tile-global-route: $(TILE_DIR)/10_global_route.odb
tile-route: $(TILE_DIR)/11_detail_route.odb
tile-eco: $(TILE_DIR)/12_eco.odb

# final database, DEF, netlist, abstract and parasitics
$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.spef \
		$(TILE_DIR)/final/baringo_tile.lef &: $(TILE_DIR)/stamps/finish.md5
	@rm -f $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.spef
	$(call tile_stage,finish)

# GDS
# The open layout viewer streams the final DEF with the kit's cell layouts. Its technology file
# names the LEF files relative to the DEF, so a copy with full paths is made for the run.
KLAYOUT ?= klayout
TILE_GDS = $(TILE_DIR)/baringo_tile.gds
TILE_CELL_GDS = $(foreach vt,L R SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_LAYOUT_TECH = $(TILE_DIR)/final/asap7.lyt
$(TILE_GDS): $(TILE_DIR)/final.def
	@mkdir -p $(TILE_DIR)/final $(TILE_DIR)/logs
	@rm -f $@
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(TILE_PLATFORM)/KLayout/asap7.lyt > $(TILE_LAYOUT_TECH)
	$(KLAYOUT) -zz -rd design_name=baringo_tile -rd in_def=$(TILE_DIR)/final.def \
	    -rd in_files='$(TILE_CELL_GDS)' -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(TILE_LAYOUT_TECH) -r $(FLOW_HOME)/util/def2stream.py \
	    > $(TILE_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(TILE_DIR)/logs/gds.log; rm -f $@; exit 1; }

# timing of the routed tile, one corner a session
TILE_FINAL_INPUTS = $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef $(TILE_SDC) $(TILE_COMMON)
define tile_final_session
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	FLOW_DIR=$(TILE_FLOW) BUILD_DIR=$(TILE_DIR) PLATFORM_DIR=$(TILE_PLATFORM) SDC=$(TILE_SDC) \
	THREADS=$(TILE_THREADS) CORNER=$(1) $(3) \
	$(call place_and_route,$(TILE_FLOW)/$(2).tcl,$(TILE_DIR)/logs/$(2)_$(1).log)
endef
$(TILE_DIR)/reports/final_timing_%.rpt: $(TILE_FINAL_INPUTS) $(TILE_FLOW)/final_timing.tcl
	$(call tile_final_session,$*,final_timing)

# block views of the routed tile
# Written beside the early views of the placed tile, which the top reads until it takes these.
TILE_FINAL_VIEWS = $(foreach view,slow typical fast,$(TILE_DIR)/final/baringo_tile_$(view).lib)
TILE_VIEW_CORNER_slow = SS
TILE_VIEW_CORNER_typical = TT
TILE_VIEW_CORNER_fast = FF
$(TILE_DIR)/final/baringo_tile_%.lib: $(TILE_FINAL_INPUTS) $(TILE_FLOW)/final_view.tcl
	$(call tile_final_session,$(TILE_VIEW_CORNER_$*),final_view,VIEW_NAME=$* VIEW_LIB=$@)

tile-final: $(TILE_DIR)/final.def $(TILE_GDS) $(foreach corner,SS TT FF,$(TILE_DIR)/reports/final_timing_$(corner).rpt)
tile-views-final: $(TILE_DIR)/final/baringo_tile.lef $(TILE_FINAL_VIEWS)
