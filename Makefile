# Baringo-MTI build

BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make model | model-check | bench | tile-place | baringo-place | ci | signoff"
