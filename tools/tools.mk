# Tools of the flow and their common options

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
LEC = eqcheck
SIGNOFF = signoff
PICTURE = openroad
EXTRACTOR = openroad

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# slow-corner views
# The first library gives the units (ps, fF). LVT is read first, so flops and clock buffers come
# from it; RVT and SLVT follow for the logic.
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_SLOW_LIBS = $(foreach vt,LVT RVT SLVT, \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# cells synthesis may not use
# Weak x1p and xp cells as in the platform; scan flops and clock gates are placed by the flow or
# instantiated by the RTL; DFFHQx4 has no scan twin; flops and latches only in LVT, one polarity.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# synthesis
# $(call synthesize,TOP,SOURCES,SDC,OUT_DIR,MACRO_LIBS,BLACKBOXES)
# SOURCES are files or .f lists. Writes OUT_DIR/synth.v, synth_cells.txt (count and area by cell),
# synth_registers.tsv, synth.log with the timing reports and the inner stages that guide the
# equivalence check (OUT_DIR/stages); a failed run leaves no synth.v.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_FIGURES ?= leak_price 0.4
# The top aims 10% under its clock: gatesyn stops once a clock is met and leaves register fan-out
# trees to layout, so without the margin the top reached placement 100 to 250 ps short.
SYNTH_FIGURES_baringo ?= leak_price 0.4 aim 0.9
synthesize = mkdir -p $(4) && rm -rf $(4)/synth.v $(4)/stages && \
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_STAGES='$(4)/stages' \
	SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOXES='$(6)' \
	SYNTH_LIBS='$(strip $(KIT_SLOW_LIBS))' SYNTH_LEFS='$(strip $(KIT_LEFS))' \
	SYNTH_DONT_USE='$(strip $(SYNTH_DONT_USE))' SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_FIGURES='$(or $(SYNTH_FIGURES_$(1)),$(SYNTH_FIGURES))' \
	SYNTH_SDC_DIR=/opt/signoff PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) --run-record $(4)/synth.run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	|| { tail -n 30 $(4)/synth.log; rm -f $(4)/synth.v; exit 1; }

# layout
# $(call place_and_route,SCRIPT,LOG) runs one layout script; its settings come from the environment.
# PNR_SETTINGS names the tool's own settings, which a stage script may source.
PNR_SETTINGS = tools/pnr_settings.tcl
place_and_route = PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) -exit -threads $(THREADS) $(1) > $(2) 2>&1 \
	|| { tail -n 30 $(2); exit 1; }

# equivalence
# $(call prove_equal,TOP,SOURCES,NETLIST,STAGES,OUT_DIR,CLOCKS,BLACKBOXES,MACRO_LIBS)
# Proves NETLIST equal to the RTL in SOURCES (files or .f lists), with the inner stages of the
# synthesis run that made it (STAGES) as hints. Black boxes (modules of SOURCES) and macros (cells
# of MACRO_LIBS) are compared at their pins. Scan is held off and the scan outputs are left out on
# both sides. OUT_DIR gets the reference, the job, eqcheck.out and report.json, and result.txt on a
# proof; any other end fails.
LEC_SCRIPT = tools/equivalence.tcl
LEC_THREADS ?= 8
LEC_WALL ?= 600
prove_equal = LEC_TOP='$(1)' LEC_SOURCES='$(2)' LEC_NETLIST='$(3)' LEC_STAGES='$(4)' LEC_OUT='$(5)' \
	LEC_CLOCKS='$(6)' LEC_BLACKBOXES='$(7)' LEC_MACRO_LIBS='$(8)' LEC_LIBS='$(strip $(KIT_SLOW_LIBS))' \
	LEC_SCAN_OUTPUTS='scan_out' LEC_HELD='scan_en 0' LEC_THREADS=$(LEC_THREADS) LEC_WALL=$(LEC_WALL) \
	LEC='$(LEC)' SYNTH='$(SYNTH)' tclsh $(LEC_SCRIPT)

# simulation
# $(call simulate_netlist,TOP,FILES,PARAMETERS,PLUSARGS,LOG) compiles and runs a bench over gate
# netlists in four states, from an unknown start, with the kit's cell models and their specify
# blocks off. PARAMETERS are NAME=VALUE settings of the bench's top. The run exits non-zero on
# $error or $fatal.
SIM_THREADS ?= 1
simulate_netlist = $(SIM) sim $(2) --top $(1) $(foreach parameter,$(3),-G $(parameter)) -nospecify \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(5) 2>&1
