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
include flow/handoff.mk
include flow/eco1/eco1.mk
include flow/r2/r2.mk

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

# ---------------------------------------------------------------
# Sign-off of every level and release
# ---------------------------------------------------------------
# Every level of release 1.0 and of ECO 1 is rebuilt to GDS first. A
# partition is judged before its top, whose levels check reads the
# partition's report. The own checks run even when a sign-off run fails,
# and the target fails if any step did.
.PHONY: signoff
signoff: quad-final top-final eco1-final eco1-picture
	@status=0; \
	signoff run signoff/xtc_quad.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/xtc_quad || status=1; \
	signoff run signoff/xtc_top.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/xtc_top || status=1; \
	signoff run signoff/xtc_quad_eco1.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/xtc_quad_eco1 || status=1; \
	signoff run signoff/xtc_top_eco1.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/xtc_top_eco1 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status
