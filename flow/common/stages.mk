# ---------------------------------------------------------------
# stages.mk   Content-hash stamps for flow stages
# ---------------------------------------------------------------

BUILD_DIR ?= build
THREADS   ?= 8

.PHONY: FORCE
FORCE:

# ===============================================================
# Content stamps
# ===============================================================

# A stamp holds the SHA-256 sum of every input of a stage. It is written
# again only when a sum differs, so a file that is touched or rebuilt to the
# same bytes redoes nothing downstream.
define content_stamp
@mkdir -p $(dir $1)
@sha256sum $2 > $1.new
@if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; fi
endef

# $(eval $(call stage,OUTPUT,INPUTS)) makes OUTPUT depend on the content of
# INPUTS. The recipe of OUTPUT is given in a rule of its own.
define stage
$1.stamp: $2 FORCE
	$$(call content_stamp,$$@,$2)
$1: $1.stamp
endef

# ===============================================================
# Tool versions
# ===============================================================

# Every stage also lists these, so a new tool release or a changed tool
# command redoes the flow.
TOOL_VERSIONS := $(BUILD_DIR)/tool_versions.txt
FLOW_INPUTS   := $(TOOL_VERSIONS) tools/tools.mk tools/pnr_stage.tcl flow/common/platform.mk $(RC_SETUP)

$(TOOL_VERSIONS): FORCE
	@mkdir -p $(dir $@)
	@{ $(TOOL_VERSION_COMMANDS) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ===============================================================
# Stream time of GDS files
# ===============================================================

# A GDS stream records the time it was written, so two builds of one commit
# would differ. flow/common/gds_time.py sets every stamp to GDS_EPOCH
# instead, by default the date of the commit. $(gds_epoch) stops make where
# it is empty, as outside a git checkout.
GDS_EPOCH ?= $(shell git log -1 --format=%ct 2>/dev/null)
gds_epoch = $(or $(GDS_EPOCH),$(error GDS_EPOCH is empty: no commit date was found, so give GDS_EPOCH=SECONDS))
