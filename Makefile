# ---------------------------------------------------------------
# Makefile   Build of the partition and the top
# ---------------------------------------------------------------

BUILD_DIR := build
THREADS   ?= 8

.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include flow/common/platform.mk
include flow/common/stages.mk
include flow/common/sram.mk
include sram/sram.mk
include tools/tools.mk
include flow/quad/quad.mk
-include flow/top/top.mk
include flow/handoff.mk
include flow/eco1/eco1.mk
include flow/r2/r2.mk
include flow/r21/r21.mk
include flow/eco2/eco2.mk
include flow/eco2/top.mk
include flow/r3/r3.mk
include flow/r3/pictures.mk
include flow/r32/r32.mk

.PHONY: all clean

all: quad-place quad-equivalence quad-floorplan-check

clean:
	rm -rf $(BUILD_DIR)/*

# ---------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------
.PHONY: ci ci-superseded ci-bad
ci:
	scripts/ci.sh

# The landing steps of the superseded releases, which the release run takes
ci-superseded:
	scripts/ci.sh superseded

# The landing steps of the releases in use, each on a broken input
ci-bad: r3-src eco2-src r3-top-synth
	scripts/ci_bad.sh
include scripts/own.mk

# ---------------------------------------------------------------
# Routed timing at the typical corner
# ---------------------------------------------------------------
# The level make files time the routed layouts at ss and ff. Every layout
# stage lists its level's make file as an input, so the typical stages are
# declared here, where adding them redoes no layout. A release laid out in
# a second make, such as release 2.0, gets them through quad-final and
# top-final there.
TOP_CELL_LIB_typical       := $(TYPICAL_LIB)
TOP_PARTITION_LIB_typical  := $(PARTITION_VIEWS)/xtc_quad_tt.lib
ECO1_PARTITION_LIB_typical := $(ECO1_QUAD)/xtc_quad_tt.lib

$(eval $(call quad_report,func,$(QUAD_SDC),typical))
$(eval $(call quad_report,shift,$(QUAD_SHIFT_SDC),typical))
$(eval $(call top_report,func,$(TOP_SDC),typical))
$(eval $(call top_report,shift,$(TOP_SHIFT_SDC),typical))
$(eval $(call eco1_report,func,$(QUAD_SDC),typical))
$(eval $(call eco1_report,shift,$(QUAD_SHIFT_SDC),typical))
$(eval $(call eco1_top_report,func,$(TOP_SDC),typical))
$(eval $(call eco1_top_report,shift,$(TOP_SHIFT_SDC),typical))

typical_timing = $(foreach mode,func shift,$1/6_timing_$(mode)_typical.rpt)

quad-final: $(call typical_timing,$(QUAD_REPORTS))
top-final: $(call typical_timing,$(TOP_REPORTS))
eco1-quad-final: $(call typical_timing,$(ECO1_REPORTS))
eco1-top-final: $(call typical_timing,$(ECO1_TOP_REPORTS))

# ---------------------------------------------------------------
# Flow against sign-off
# ---------------------------------------------------------------
# The flow's worst slacks after routing beside those of each level's
# sign-off run, at ss, tt and ff. It reads the reports as the last
# make signoff left them.
correlation_release = python3 scripts/correlation.py --title "Release $1" \
    --level partition $2/reports $(BUILD_DIR)/signoff/$4/report.json \
    --level top $3/reports $(BUILD_DIR)/signoff/$5/report.json

.PHONY: correlation
correlation:
	@$(call correlation_release,1.0,$(QUAD_DIR),$(TOP_DIR),xtc_quad,xtc_top)
	@$(call correlation_release,1.1,$(ECO1_QUAD),$(ECO1_TOP),xtc_quad_eco1,xtc_top_eco1)
	@$(call correlation_release,2.0,$(R2_QUAD),$(R2_TOP),xtc_quad_r2,xtc_top_r2)
	@$(call correlation_release,2.1,$(R21_QUAD),$(R21_TOP),xtc_quad_r21,xtc_top_r21)
	@$(call correlation_release,2.2,$(ECO2_QUAD),$(ECO2_TOP),xtc_quad_eco2,xtc_top_eco2)
	@$(call correlation_release,3.0,$(R3_QUAD),$(R3_TOP),xtc_quad_r3,xtc_top_r3)

# ---------------------------------------------------------------
# Sign-off of every level and release
# ---------------------------------------------------------------
# Every level of every release is rebuilt to GDS first. The releases are
# signed off three at a time, each partition ahead of its top, whose levels
# check reads the partition's report. The own checks run even when a
# sign-off run fails, and the target fails if any step did.
SIGNOFF_JOBS     ?= 5
SIGNOFF_PARALLEL ?= 3
SIGNOFF_FAILED   := $(BUILD_DIR)/signoff/failed.txt

# Partition and tops of each release, the longest chains first, and the
# make targets of its layouts and of its own checks. Release 3.2 keeps
# release 3.0's partition.
SIGNOFF_RELEASES := xtc_quad_r3:xtc_top_r3:xtc_top_r32 xtc_quad_eco2:xtc_top_eco2 \
                    xtc_quad:xtc_top xtc_quad_eco1:xtc_top_eco1 xtc_quad_r2:xtc_top_r2 xtc_quad_r21:xtc_top_r21
SIGNOFF_LAYOUTS  := sram-views quad-final top-final eco1-final eco1-picture r2-final r21-final eco2-final r3-final r32-final
SIGNOFF_CHECKS   := own-checks eco1-checks r2-checks r21-checks eco2-checks r3-checks r32-checks

# One partition's runs and its tops', for sh -c with the list as its
# argument. The log is named after the last top.
signoff_pair = partition=$${1%%:*}; tops=$$(echo $${1\#*:} | tr : " "); last=$${1\#\#*:}; \
    { signoff run signoff/$$partition.toml -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$$partition; status=$$?; \
      for top in $$tops; do \
          signoff run signoff/$$top.toml -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$$top || status=1; \
      done; \
      [ $$status -eq 0 ]; } > $(BUILD_DIR)/signoff/$$last.release.log 2>&1

# make -n still runs every recipe line that holds $(MAKE), so that the
# sub-make can print its own lines. The sign-off runs therefore share no
# line with a sub-make, and each step names itself in $(SIGNOFF_FAILED)
# when it fails, which the last line reads.
.PHONY: signoff
signoff: $(SIGNOFF_LAYOUTS)
	@mkdir -p $(BUILD_DIR)/signoff && rm -f $(SIGNOFF_FAILED)
	@printf '%s\n' $(SIGNOFF_RELEASES) | xargs -P $(SIGNOFF_PARALLEL) -n 1 sh -c '$(signoff_pair)' sh \
	    || echo "sign-off runs" >> $(SIGNOFF_FAILED); \
	for pair in $(SIGNOFF_RELEASES); do grep -h '^SIGNOFF' $(BUILD_DIR)/signoff/$${pair##*:}.release.log; done
	@for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(paste -sd, $(SIGNOFF_FAILED))"; exit 1; fi
