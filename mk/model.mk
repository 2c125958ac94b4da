# C reference model and generated test cases
CC ?= gcc
BUILD ?= build

# FP32 results must not change with the host: no contraction into FMA, no host-specific ISA.
# The model keeps its own flags so that a project-wide CFLAGS cannot drop -ffp-contract=off.
MODEL_CFLAGS ?= -std=c11 -O2 -ffp-contract=off -Wall -Wextra
MODEL_DIR := $(BUILD)/model
MODEL_BIN := $(MODEL_DIR)/baringo_model
MODEL_SOURCES := model/baringo_model.c model/baringo_cases.c
MODEL_CASES := tests/cases
MODEL_PLANTED := edge tie round range quantize case

.PHONY: model model-check

$(MODEL_BIN): $(MODEL_SOURCES) model/baringo_model.h
	@mkdir -p $(MODEL_DIR)
	$(CC) $(MODEL_CFLAGS) -o $@ $(MODEL_SOURCES) -lm

model: $(MODEL_BIN)
	@mkdir -p $(MODEL_CASES)
	$(MODEL_BIN) cases $(MODEL_CASES)

# Each planted fault must make the self-checks fail with status 1 (a crash or usage error is not a detection).
model-check: $(MODEL_BIN)
	$(MODEL_BIN) check $(MODEL_CASES)
	@for fault in $(MODEL_PLANTED); do \
	  $(MODEL_BIN) check $(MODEL_CASES) --plant $$fault > $(MODEL_DIR)/planted-$$fault.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "planted fault $$fault: status $$status, not detected (see $(MODEL_DIR)/planted-$$fault.log)"; \
	    exit 1; \
	  fi; \
	  echo "planted fault $$fault detected: $$(tail -n 1 $(MODEL_DIR)/planted-$$fault.log)"; \
	done
