# Scan shift and four-state runs of the layout netlists

VERIFY_DIR = $(BUILD)/verify

# netlists
# The placed netlists by default; VERIFY_LAYOUT=routed takes the routed ones. The chain reports
# are those of the stitching stages, which the later stages keep.
VERIFY_LAYOUT ?= placed
VERIFY_TILE_placed = $(BUILD)/tile/8_detail_place.v
VERIFY_TILE_routed = $(BUILD)/tile/final.v
VERIFY_TOP_placed = $(BUILD)/baringo/7_detail_place.v
VERIFY_TOP_routed = $(BUILD)/baringo/final.v
VERIFY_TILE_NETLIST ?= $(VERIFY_TILE_$(VERIFY_LAYOUT))
VERIFY_TOP_NETLIST ?= $(VERIFY_TOP_$(VERIFY_LAYOUT))
VERIFY_TILE_CHAINS ?= $(BUILD)/tile/scan_chains.txt
VERIFY_TOP_CHAINS ?= $(BUILD)/baringo/scan_chains.txt
VERIFY_MACROS = sim/fakeram7_64x256.sv

# The stitching stages write the chain reports beside their databases.
$(BUILD)/tile/scan_chains.txt: $(BUILD)/tile/7_scan_stitch.odb
$(BUILD)/baringo/scan_chains.txt: $(BUILD)/baringo/6_scan_stitch.odb

$(BUILD)/tile/8_detail_place.v: $(BUILD)/tile/8_detail_place.odb flow/tile/netlist.tcl flow/tile/libraries.tcl
	@mkdir -p $(BUILD)/tile/logs
	@rm -f $@
	FLOW_DIR=flow/tile BUILD_DIR=$(BUILD)/tile PLATFORM_DIR=$(PLATFORM_DIR) STAGE=8_detail_place THREADS=$(THREADS) \
	$(call place_and_route,flow/tile/netlist.tcl,$(BUILD)/tile/logs/netlist_placed.log)

# cell models
# The kit models its RVT cells only. LVT and SLVT cells have the same functions, so each model
# file is copied under their names.
VERIFY_CELLS = $(VERIFY_DIR)/cells/cells.f
VERIFY_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

$(VERIFY_CELLS): $(VERIFY_KIT_MODELS)
	@if [ -z "$(VERIFY_KIT_MODELS)" ]; then echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; fi
	@mkdir -p $(@D)
	@rm -f $(@D)/*.v
	@for model in $(VERIFY_KIT_MODELS); do \
	    for vt in R L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model); \
	    done; \
	done
	@ls $(@D)/*.v > $@

# A run passes when the simulator exits 0 and the last line of its log is PASS_LINE.
# $(call verify_result,LOG,PASS_LINE)
verify_result = last=$$(grep -v '^[[:space:]]*$$' $(1) | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "$(2)" ]; then \
	    grep -m 20 -e 'scan: [^0-9]' -e 'four-state: [^0-9]' $(1); \
	    echo "$(2) not reached (exit $$status), see $(1)"; exit 1; \
	fi; \
	grep -h -e '^scan: [0-9]' -e '^four-state: [0-9]' $(1); echo "$(2)"

# scan shift
# A pattern of 256 bits goes through every chain with scan_en and test_mode high, and every bit
# must leave at scan_out after exactly as many edges as the chain has registers. Only the chain's
# own clock runs, so a register of the other clock on a chain fails it. The top's run takes the
# tile netlist for all twelve tiles, so it covers all 64 chains.
.PHONY: scan-shift scan-shift-tile scan-shift-top
scan-shift: scan-shift-tile scan-shift-top

SCAN_TILE_FILES = -f $(VERIFY_CELLS) $(VERIFY_TILE_NETLIST) tb/scan_shift_tb.sv
SCAN_TOP_FILES = -f $(VERIFY_CELLS) $(VERIFY_MACROS) $(VERIFY_TILE_NETLIST) $(VERIFY_TOP_NETLIST) tb/scan_shift_tb.sv
SCAN_TILE_ARGS = +tile_chains=$(VERIFY_TILE_CHAINS)
SCAN_TOP_ARGS = +tile_chains=$(VERIFY_TILE_CHAINS) +top_chains=$(VERIFY_TOP_CHAINS)

scan-shift-tile: $(VERIFY_CELLS) $(VERIFY_TILE_NETLIST) $(VERIFY_TILE_CHAINS) tb/scan_shift_tb.sv
	@mkdir -p $(VERIFY_DIR)
	@echo "scan shift of $(VERIFY_TILE_NETLIST)"
	@$(call simulate_netlist,scan_shift_tb,$(SCAN_TILE_FILES),TOP_LEVEL=0,$(SCAN_TILE_ARGS),$(VERIFY_DIR)/scan_shift_tile.log); \
	status=$$?; $(call verify_result,$(VERIFY_DIR)/scan_shift_tile.log,SCAN PASS)

scan-shift-top: $(VERIFY_CELLS) $(VERIFY_MACROS) $(VERIFY_TILE_NETLIST) $(VERIFY_TOP_NETLIST) $(VERIFY_TILE_CHAINS) \
		$(VERIFY_TOP_CHAINS) tb/scan_shift_tb.sv
	@mkdir -p $(VERIFY_DIR)
	@echo "scan shift of $(VERIFY_TOP_NETLIST), with $(VERIFY_TILE_NETLIST) in every tile"
	@$(call simulate_netlist,scan_shift_tb,$(SCAN_TOP_FILES),TOP_LEVEL=1,$(SCAN_TOP_ARGS),$(VERIFY_DIR)/scan_shift_top.log); \
	status=$$?; $(call verify_result,$(VERIFY_DIR)/scan_shift_top.log,SCAN PASS)

# four-state run
# The top's netlist with the tile netlist in every tile starts from an unknown state, is reset,
# and takes one fill and four pairs. Every control output must be known from the fourth clk edge
# after rst_n falls (hclk outputs from the first hclk edge in reset), and the results and reads
# must be known and right. FOUR_STATE_ARGS=+bad=compute_reset shows the check failing.
FOUR_STATE_FILES = -f $(VERIFY_CELLS) $(VERIFY_MACROS) $(VERIFY_TILE_NETLIST) $(VERIFY_TOP_NETLIST) tb/four_state_tb.sv
FOUR_STATE_ARGS ?=

.PHONY: four-state
four-state: $(VERIFY_CELLS) $(VERIFY_MACROS) $(VERIFY_TILE_NETLIST) $(VERIFY_TOP_NETLIST) tb/four_state_tb.sv \
		tests/cases/latency.count.hex tests/cases/latency.fill.hex tests/cases/latency.pair.hex
	@mkdir -p $(VERIFY_DIR)
	@echo "four-state run of $(VERIFY_TOP_NETLIST), with $(VERIFY_TILE_NETLIST) in every tile"
	@$(call simulate_netlist,four_state_tb,$(FOUR_STATE_FILES),,$(FOUR_STATE_ARGS),$(VERIFY_DIR)/four_state.log); \
	status=$$?; $(call verify_result,$(VERIFY_DIR)/four_state.log,FOUR-STATE PASS)
