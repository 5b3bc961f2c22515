# ---------------------------------------------------------------
# Makefile   Build of the partition and the top
# ---------------------------------------------------------------

BUILD_DIR := build
THREADS   ?= 8

.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include flow/common/platform.mk
include flow/common/stages.mk
include tools/tools.mk
include flow/quad/quad.mk
-include flow/top/top.mk

.PHONY: all clean

all: quad-place quad-equivalence quad-floorplan-check

clean:
	rm -rf $(BUILD_DIR)/*

# ---------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh
include scripts/own.mk
