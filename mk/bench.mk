# Top-level testbench: one simulator build, then one run for each plusargs entry of design.json

VERILATOR ?= verilator
BENCH_DIR = $(BUILD)/bench
BENCH_JOBS ?= 4
BENCH_OPT ?= -O3 --x-assign fast --x-initial unique
BENCH_DESIGN ?= design.json

# Sign-off models the kit cells that the RTL instantiates from their Liberty, and these files
# give the same behaviour here.
BENCH_CELLS = $(wildcard tb/cells/*.sv)

# read from the design description, so that the runs here are the ones sign-off makes
BENCH_TOP = $(shell python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['bench']['top'])")
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
BENCH_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(run.replace(' ', '~') for run in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")

.PHONY: bench bench-build bench-files

# The design's file list must be the RTL list of rtl/baringo.f, in its order.
bench-files:
	@python3 -c "import json, sys; \
	listed = [line.split('//')[0].strip() for line in open('rtl/baringo.f')]; \
	listed = [name for name in listed if name and not name.startswith(('+', '-', '#'))]; \
	stated = json.load(open('$(BENCH_DESIGN)'))['files']; \
	sys.exit(0 if stated == listed else 'design.json files differ from rtl/baringo.f')"

bench-build: bench-files
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(BENCH_OPT) \
	    --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench -j $(THREADS) \
	    $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 10 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, Verilator's own lines and FIGURE lines aside, is BENCH PASS.
bench: bench-build
	@rm -f $(BENCH_DIR)/run.*.log
	@for run in $(BENCH_RUNS); do echo $$run; done | xargs -P $(BENCH_JOBS) -I RUN sh -c \
	    '$(BENCH_DIR)/obj/bench $$(echo RUN | tr "~" " ") +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/run.$$(echo RUN | tr -d "+" | tr "~" ",").log 2>&1; \
	    echo "exit $$?" >> $(BENCH_DIR)/run.$$(echo RUN | tr -d "+" | tr "~" ",").log'
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d '+' | tr '~' ','); \
	    log=$(BENCH_DIR)/run.$$name.log; \
	    last=$$(grep -v -e '^FIGURE ' -e '^SIGNOFF ' -e '^- ' -e '^exit ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	    seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	    total=$$(awk "BEGIN { print $$total + $${seconds:-0} }"); \
	    printf '%-20s %7s s  %s\n' "$$name" "$${seconds:-?}" "$$last"; \
	    if [ "$$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '^%Error' $$log || ! grep -q '^exit 0$$' $$log; then \
	        status=1; \
	    fi; \
	done; \
	grep -h '^FIGURE ' $(BENCH_DIR)/run.*.log; \
	echo "simulated in $$total s of CPU time"; \
	exit $$status

# one run by its test name, for example make bench-race
bench-%: bench-build
	$(BENCH_DIR)/obj/bench +test=$* +period_ns=$(BENCH_PERIOD)
