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
# Every level of the three releases is rebuilt to GDS first. The releases
# are signed off side by side, each partition ahead of its top, whose
# levels check reads the partition's report. The own checks run even when
# a sign-off run fails, and the target fails if any step did.
SIGNOFF_JOBS ?= 5

signoff_release = { signoff run signoff/$1.toml -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$1; partition=$$?; \
    signoff run signoff/$2.toml -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$2; top=$$?; \
    [ $$partition -eq 0 ] && [ $$top -eq 0 ]; } > $(BUILD_DIR)/signoff/$2.release.log 2>&1

.PHONY: signoff
signoff: quad-final top-final eco1-final eco1-picture r2-final
	@mkdir -p $(BUILD_DIR)/signoff; status=0; \
	$(call signoff_release,xtc_quad,xtc_top) & first=$$!; \
	$(call signoff_release,xtc_quad_eco1,xtc_top_eco1) & second=$$!; \
	$(call signoff_release,xtc_quad_r2,xtc_top_r2) & third=$$!; \
	wait $$first || status=1; wait $$second || status=1; wait $$third || status=1; \
	grep -h '^SIGNOFF' $(BUILD_DIR)/signoff/xtc_top.release.log $(BUILD_DIR)/signoff/xtc_top_eco1.release.log \
	    $(BUILD_DIR)/signoff/xtc_top_r2.release.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(MAKE) --no-print-directory r2-checks || status=1; \
	exit $$status
