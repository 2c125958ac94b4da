# Equivalence of each level's last layout netlist with the RTL

# tile
# The routed database is written out as a netlist and proved against the tile's RTL, with the
# hints of the synthesis run that made it. This file is read before the tile's, so its paths
# are set here.
TILE_LEC_BUILD = $(BUILD)/tile
TILE_LEC_FLOW = flow/tile
TILE_LEC_STAGE = 12_eco
TILE_LEC_NETLIST = $(TILE_LEC_BUILD)/$(TILE_LEC_STAGE).v
TILE_LEC_DIR = $(TILE_LEC_BUILD)/equivalence
TILE_LEC_SOURCES = rtl/clock_gate.sv rtl/tile/tile.f
TILE_LEC_RTL = rtl/clock_gate.sv rtl/tile/tile.f $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/tile/tile.f)

$(TILE_LEC_NETLIST): $(TILE_LEC_BUILD)/$(TILE_LEC_STAGE).odb $(TILE_LEC_FLOW)/netlist.tcl $(TILE_LEC_FLOW)/libraries.tcl
	@mkdir -p $(TILE_LEC_BUILD)/logs
	@rm -f $@
	FLOW_DIR=$(TILE_LEC_FLOW) BUILD_DIR=$(TILE_LEC_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) STAGE=$(TILE_LEC_STAGE) \
	THREADS=$(THREADS) $(call place_and_route,$(TILE_LEC_FLOW)/netlist.tcl,$(TILE_LEC_BUILD)/logs/netlist.log)

$(TILE_LEC_DIR)/result.txt: $(TILE_LEC_NETLIST) $(TILE_LEC_BUILD)/synth.v $(TILE_LEC_RTL) $(LEC_SCRIPT) tools/tools.mk
	$(call prove_equal,baringo_tile,$(TILE_LEC_SOURCES),$(TILE_LEC_NETLIST),$(TILE_LEC_BUILD)/stages,$(TILE_LEC_DIR),clk,)

# top
# The routed database is written out as a netlist. The tiles and SRAMs are compared at
# their pins, by their timing views as in synthesis; the tile itself is proved at its own level.
BARINGO_LEC_STAGE = 12_routed_slew
BARINGO_LEC_NETLIST = $(BARINGO_DIR)/$(BARINGO_LEC_STAGE).v
BARINGO_LEC_DIR = $(BARINGO_DIR)/equivalence

$(BARINGO_LEC_NETLIST): $(BARINGO_DIR)/$(BARINGO_LEC_STAGE).odb $(BARINGO_FLOW)/netlist.tcl $(BARINGO_FLOW)/libraries.tcl
	@mkdir -p $(BARINGO_DIR)/logs
	@rm -f $@
	FLOW_DIR=$(BARINGO_FLOW) BUILD_DIR=$(BARINGO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) STAGE=$(BARINGO_LEC_STAGE) \
	TILE_LIB=$(BARINGO_TILE_LIB) THREADS=$(THREADS) \
	$(call place_and_route,$(BARINGO_FLOW)/netlist.tcl,$(BARINGO_DIR)/logs/netlist.log)

$(BARINGO_LEC_DIR)/result.txt: $(BARINGO_LEC_NETLIST) $(BARINGO_DIR)/synth.v $(BARINGO_RTL) $(BARINGO_TILE_LIB) \
		$(LEC_SCRIPT) tools/tools.mk
	$(call prove_equal,baringo,$(BARINGO_SOURCES),$(BARINGO_LEC_NETLIST),$(BARINGO_DIR)/stages,$(BARINGO_LEC_DIR),clk hclk,baringo_tile,$(BARINGO_SRAM_LIB) $(BARINGO_TILE_LIB))

.PHONY: tile-equivalence baringo-equivalence
tile-equivalence: tile-eco $(TILE_LEC_DIR)/result.txt
baringo-equivalence: baringo-routed-slew $(BARINGO_LEC_DIR)/result.txt
