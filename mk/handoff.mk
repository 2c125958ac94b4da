# Hand-off views of the routed top, from the database and parasitics of its finish stage

BARINGO_HANDOFF = $(BARINGO_DIR)/handoff
HANDOFF_VIEWS = slow typical fast
HANDOFF_CORNER_slow = SS
HANDOFF_CORNER_typical = TT
HANDOFF_CORNER_fast = FF
HANDOFF_SETS = $(foreach mode,func shift,$(foreach view,$(HANDOFF_VIEWS),$(mode)_$(view)))
HANDOFF_MODE = $(word 1,$(subst _, ,$(1)))
HANDOFF_VIEW = $(word 2,$(subst _, ,$(1)))

# abstract
$(BARINGO_HANDOFF)/baringo.lef: $(BARINGO_DIR)/final.odb $(BARINGO_FLOW)/handoff_abstract.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call baringo_route_session,handoff_abstract,handoff_abstract,HANDOFF_DIR=$(BARINGO_HANDOFF))

# timing models and constraints, one mode and corner a session
# The model is written from the constraints without their input drivers. The constraints are read
# whole in a session of their own, as sign-off reads them, and written with every port budget as a
# plain number at that corner.
HANDOFF_SESSION_INPUTS = $(BARINGO_DIR)/final.odb $(BARINGO_DIR)/final.spef $(BARINGO_SDC) $(BARINGO_SHIFT_SDC) \
	$(BARINGO_FLOW)/libraries.tcl $(BARINGO_FLOW)/corners.tcl $(BARINGO_ROUTED_TILE_LIBS)
HANDOFF_SETTINGS = HANDOFF_DIR=$(BARINGO_HANDOFF) MODE=$(call HANDOFF_MODE,$(1)) CORNER=$(HANDOFF_CORNER_$(call HANDOFF_VIEW,$(1)))
$(BARINGO_HANDOFF)/baringo_%.lib: $(HANDOFF_SESSION_INPUTS) $(BARINGO_FLOW)/handoff_model.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call baringo_route_session,handoff_model,handoff_model_$*,$(call HANDOFF_SETTINGS,$*))
$(BARINGO_HANDOFF)/baringo_%.sdc: $(HANDOFF_SESSION_INPUTS) $(BARINGO_FLOW)/handoff_sdc.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call baringo_route_session,handoff_sdc,handoff_sdc_$*,$(call HANDOFF_SETTINGS,$*))

# netlist, parasitics and GDS, and the tile's views that the netlist needs
$(BARINGO_HANDOFF)/baringo.v: $(BARINGO_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(BARINGO_HANDOFF)/baringo.spef: $(BARINGO_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(BARINGO_HANDOFF)/baringo.gds: $(BARINGO_GDS)
	@mkdir -p $(@D)
	cp $< $@
HANDOFF_TILE_VIEWS = $(BARINGO_HANDOFF)/tile/baringo_tile.lef \
	$(foreach view,$(HANDOFF_VIEWS),$(BARINGO_HANDOFF)/tile/baringo_tile_$(view).lib)
$(HANDOFF_TILE_VIEWS): $(BARINGO_HANDOFF)/tile/%: $(BARINGO_ROUTED_TILE)/%
	@mkdir -p $(@D)
	cp $< $@

# read-back
# Each constraint file is read by the open timer on the hand-off netlist and parasitics alone, and any
# message while it is read fails the run.
HANDOFF_READBACKS = $(foreach set,$(HANDOFF_SETS),$(BARINGO_DIR)/reports/handoff_readback_$(set).rpt)
$(HANDOFF_READBACKS): $(BARINGO_DIR)/reports/handoff_readback_%.rpt: $(BARINGO_HANDOFF)/baringo_%.sdc \
		$(BARINGO_HANDOFF)/baringo.v $(BARINGO_HANDOFF)/baringo.spef $(HANDOFF_TILE_VIEWS) \
		$(BARINGO_FLOW)/handoff_readback.tcl
	@mkdir -p $(BARINGO_DIR)/logs $(@D)
	@rm -f $@
	CORNER=$(HANDOFF_CORNER_$(call HANDOFF_VIEW,$*)) HANDOFF_SDC=$< REPORT=$@ TOP=baringo \
	NETLIST=$(BARINGO_HANDOFF)/baringo.v SPEF=$(BARINGO_HANDOFF)/baringo.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	MACRO_LIBS='$(BARINGO_SRAM_LIB) $(BARINGO_HANDOFF)/tile/baringo_tile_$(call HANDOFF_VIEW,$*).lib' \
	$(STA) -no_splash -no_init -threads $(THREADS) -exit $(BARINGO_FLOW)/handoff_readback.tcl \
	    > $(BARINGO_DIR)/logs/handoff_readback_$*.log 2>&1 \
	|| { grep -v '^Warning' $(BARINGO_DIR)/logs/handoff_readback_$*.log | tail -n 20; rm -f $@; exit 1; }

HANDOFF_FILES = $(BARINGO_HANDOFF)/baringo.lef $(BARINGO_HANDOFF)/baringo.v $(BARINGO_HANDOFF)/baringo.spef \
	$(BARINGO_HANDOFF)/baringo.gds $(HANDOFF_TILE_VIEWS) \
	$(foreach set,$(HANDOFF_SETS),$(BARINGO_HANDOFF)/baringo_$(set).lib $(BARINGO_HANDOFF)/baringo_$(set).sdc)

.PHONY: baringo-handoff
baringo-handoff: $(HANDOFF_FILES) $(HANDOFF_READBACKS)
	@for report in $(HANDOFF_READBACKS); do echo "$$report:"; sed -n '/^worst slack/p' $$report; done
