# ---------------------------------------------------------------
# handoff.mk   Views of both levels for chip integration
# ---------------------------------------------------------------

HANDOFF_DIR ?= $(BUILD_DIR)/handoff

# ===============================================================
# Release
# ===============================================================

# The release handed off, by default 3.2. It sets the level folders,
# the sign-off runs whose parasitics are shipped, and the stages that the
# manifest names for each level's GDS, abstract and netlist. Each of them
# can also be named on the command line.
HANDOFF_RELEASE ?= 3.2

HANDOFF_QUAD_1.0        := $(QUAD_DIR)
HANDOFF_TOP_1.0         := $(TOP_DIR)
HANDOFF_QUAD_CONFIG_1.0 := xtc_quad
HANDOFF_TOP_CONFIG_1.0  := xtc_top
HANDOFF_STAGES_1.0      := \
    --stage 'xtc_quad.gds=stream gds, flow/quad/stream_gds.py' \
    --stage 'xtc_quad.lef=abstract, flow/quad/abstract.tcl' \
    --stage 'xtc_quad.v=fill, flow/quad/final.tcl' \
    --stage 'xtc_top.gds=stream gds, flow/top/stream_gds.py' \
    --stage 'xtc_top.v=fill, flow/top/final.tcl'

# ECO 1 patched the routed partition, and release 1.0's repair, fill,
# abstract and stream scripts then ran on it. The top keeps release 1.0's
# layout, which the ECO's own stage timed and wrote again.
HANDOFF_QUAD_1.1        := $(BUILD_DIR)/eco1/xtc_quad
HANDOFF_TOP_1.1         := $(BUILD_DIR)/eco1/xtc_top
HANDOFF_QUAD_CONFIG_1.1 := xtc_quad_eco1
HANDOFF_TOP_CONFIG_1.1  := xtc_top_eco1
HANDOFF_STAGES_1.1      := \
    --stage 'xtc_quad.gds=stream gds eco1, flow/quad/stream_gds.py on the patched layout' \
    --stage 'xtc_quad.lef=abstract eco1, flow/quad/abstract.tcl on the patched layout' \
    --stage 'xtc_quad.v=fill eco1, flow/quad/final.tcl after flow/eco1/patch.tcl and flow/quad/eco.tcl' \
    --stage 'xtc_top.gds=stream gds eco1, flow/top/stream_gds.py with the patched partition' \
    --stage 'xtc_top.v=eco xtc_top eco1, flow/eco1/top_eco.tcl'

# Release 2.0 is laid out afresh by release 1.0's stages in its own
# folders.
HANDOFF_QUAD_2.0        := $(BUILD_DIR)/r2/xtc_quad
HANDOFF_TOP_2.0         := $(BUILD_DIR)/r2/xtc_top
HANDOFF_QUAD_CONFIG_2.0 := xtc_quad_r2
HANDOFF_TOP_CONFIG_2.0  := xtc_top_r2
HANDOFF_STAGES_2.0      := \
    --stage 'xtc_quad.gds=stream gds, flow/quad/stream_gds.py on the release 2.0 layout' \
    --stage 'xtc_quad.lef=abstract, flow/quad/abstract.tcl on the release 2.0 layout' \
    --stage 'xtc_quad.v=fill, flow/quad/final.tcl in the release 2.0 flow' \
    --stage 'xtc_top.gds=stream gds, flow/top/stream_gds.py on the release 2.0 layout' \
    --stage 'xtc_top.v=fill, flow/top/final.tcl in the release 2.0 flow'

# Release 2.1 adds spare cells to release 2.0, laid out afresh by release
# 1.0's stages with release 2.1's placement scripts in its own folders.
HANDOFF_QUAD_2.1        := $(BUILD_DIR)/r21/xtc_quad
HANDOFF_TOP_2.1         := $(BUILD_DIR)/r21/xtc_top
HANDOFF_QUAD_CONFIG_2.1 := xtc_quad_r21
HANDOFF_TOP_CONFIG_2.1  := xtc_top_r21
HANDOFF_STAGES_2.1      := \
    --stage 'xtc_quad.gds=stream gds, flow/quad/stream_gds.py on the release 2.1 layout' \
    --stage 'xtc_quad.lef=abstract, flow/quad/abstract.tcl on the release 2.1 layout' \
    --stage 'xtc_quad.v=fill, flow/quad/final.tcl in the release 2.1 flow' \
    --stage 'xtc_top.gds=stream gds, flow/top/stream_gds.py on the release 2.1 layout' \
    --stage 'xtc_top.v=fill, flow/top/final.tcl in the release 2.1 flow'

# ECO 2 changed the routed release 2.1 partition in metal alone (run r38).
# The top keeps release 2.1's layout, which the ECO's own stage times and
# writes again.
HANDOFF_QUAD_2.2        := $(BUILD_DIR)/eco2/xtc_quad
HANDOFF_TOP_2.2         := $(BUILD_DIR)/eco2/xtc_top
HANDOFF_QUAD_CONFIG_2.2 := xtc_quad_eco2
HANDOFF_TOP_CONFIG_2.2  := xtc_top_eco2
HANDOFF_STAGES_2.2      := \
    --stage 'xtc_quad.gds=stream gds eco2, flow/quad/stream_gds.py on the patched layout' \
    --stage 'xtc_quad.lef=abstract eco2, flow/quad/abstract.tcl on the patched layout' \
    --stage 'xtc_quad.v=patch eco2, the metal change of flow/eco2 on release 2.1' \
    --stage 'xtc_top.gds=stream gds eco2, flow/top/stream_gds.py with the patched partition' \
    --stage 'xtc_top.v=eco xtc_top eco2, flow/eco1/top_eco.tcl on release 2.1'

# Release 3.0 is release 2.2's function laid out afresh for 10 ns by
# release 2.1's stages with release 3.0's scripts in its own folders. Its
# constraints are its own, and the views of its partition are written from
# the constraints of its own flow.
HANDOFF_QUAD_3.0        := $(BUILD_DIR)/r3/xtc_quad
HANDOFF_TOP_3.0         := $(BUILD_DIR)/r3/xtc_top
HANDOFF_QUAD_CONFIG_3.0 := xtc_quad_r3
HANDOFF_TOP_CONFIG_3.0  := xtc_top_r3
HANDOFF_STAGES_3.0      := \
    --stage 'xtc_quad.gds=stream gds, flow/quad/stream_gds.py on the release 3.0 layout' \
    --stage 'xtc_quad.lef=abstract, flow/quad/abstract.tcl on the release 3.0 layout' \
    --stage 'xtc_quad.v=fill, flow/quad/final.tcl in the release 3.0 flow' \
    --stage 'xtc_top.gds=stream gds, flow/top/stream_gds.py on the release 3.0 layout' \
    --stage 'xtc_top.v=fill, flow/top/final.tcl in the release 3.0 flow'
HANDOFF_QUAD_SDC_3.0       := constraints/xtc_quad_r3_func.sdc
HANDOFF_QUAD_SHIFT_SDC_3.0 := constraints/xtc_quad_r3_shift.sdc
HANDOFF_TOP_SDC_3.0        := constraints/xtc_top_r3_func.sdc
HANDOFF_QUAD_VIEW_SDC_3.0  := $(BUILD_DIR)/r3/xtc_quad/xtc_quad_views.sdc

# Release 3.2 is release 3.0 with delay cells at the SRAM inputs, an ECO
# of the routed top (flow/r32/r32.mk). The partition and the constraints
# are release 3.0's.
HANDOFF_QUAD_3.2        := $(BUILD_DIR)/r3/xtc_quad
HANDOFF_TOP_3.2         := $(BUILD_DIR)/r32/xtc_top
HANDOFF_QUAD_CONFIG_3.2 := xtc_quad_r3
HANDOFF_TOP_CONFIG_3.2  := xtc_top_r32
HANDOFF_STAGES_3.2      := \
    --stage 'xtc_quad.gds=stream gds, flow/quad/stream_gds.py on the release 3.0 layout' \
    --stage 'xtc_quad.lef=abstract, flow/quad/abstract.tcl on the release 3.0 layout' \
    --stage 'xtc_quad.v=fill, flow/quad/final.tcl in the release 3.0 flow' \
    --stage 'xtc_top.gds=stream gds, flow/top/stream_gds.py on the release 3.2 layout' \
    --stage 'xtc_top.v=sram hold, flow/sram_hold/sram_hold.tcl on release 3.0'
HANDOFF_QUAD_SDC_3.2       := constraints/xtc_quad_r3_func.sdc
HANDOFF_QUAD_SHIFT_SDC_3.2 := constraints/xtc_quad_r3_shift.sdc
HANDOFF_TOP_SDC_3.2        := constraints/xtc_top_r3_func.sdc
HANDOFF_QUAD_VIEW_SDC_3.2  := $(BUILD_DIR)/r3/xtc_quad/xtc_quad_views.sdc

ifeq ($(HANDOFF_STAGES_$(HANDOFF_RELEASE)),)
$(error HANDOFF_RELEASE $(HANDOFF_RELEASE) is not a release of handoff.mk)
endif

# The top's netlist with supplies, abstract and the hand-off views of both
# levels are written into the level folders.
HANDOFF_QUAD        ?= $(HANDOFF_QUAD_$(HANDOFF_RELEASE))
HANDOFF_TOP         ?= $(HANDOFF_TOP_$(HANDOFF_RELEASE))
HANDOFF_QUAD_CONFIG ?= $(HANDOFF_QUAD_CONFIG_$(HANDOFF_RELEASE))
HANDOFF_TOP_CONFIG  ?= $(HANDOFF_TOP_CONFIG_$(HANDOFF_RELEASE))

# The constraints of the release, release 1.0's where it names none
HANDOFF_QUAD_SDC       := $(or $(HANDOFF_QUAD_SDC_$(HANDOFF_RELEASE)),$(QUAD_SDC))
HANDOFF_QUAD_SHIFT_SDC := $(or $(HANDOFF_QUAD_SHIFT_SDC_$(HANDOFF_RELEASE)),$(QUAD_SHIFT_SDC))
HANDOFF_TOP_SDC        := $(or $(HANDOFF_TOP_SDC_$(HANDOFF_RELEASE)),$(TOP_SDC))
HANDOFF_QUAD_VIEW_SDC  := $(or $(HANDOFF_QUAD_VIEW_SDC_$(HANDOFF_RELEASE)),$(QUAD_VIEW_SDC))

HANDOFF_QUAD_LOGS := $(HANDOFF_QUAD)/logs
HANDOFF_TOP_LOGS  := $(HANDOFF_TOP)/logs

# ===============================================================
# Signed-off parasitics
# ===============================================================

# The hand-off ships the extraction that each level was signed off with,
# taken from the parasitics of its sign-off run. The flow's own extraction
# lacks the kit's via cut resistances, which sign-off's sets, so a chip
# timer reading it would not see the figures that were signed off. The
# Liberty views below are written on the same files.
HANDOFF_RUN_xtc_quad := $(BUILD_DIR)/signoff/$(HANDOFF_QUAD_CONFIG)
HANDOFF_RUN_xtc_top  := $(BUILD_DIR)/signoff/$(HANDOFF_TOP_CONFIG)

HANDOFF_CORNERS     := ss tt ff
HANDOFF_EXTRACT_ss  := ss_100C_1v60
HANDOFF_EXTRACT_tt  := tt_025C_1v80
HANDOFF_EXTRACT_ff  := ff_n40C_1v95

# $(call handoff_spef,DESIGN,CORNER) is the sign-off SPEF of DESIGN.
handoff_spef = $(HANDOFF_RUN_$1)/parasitics/$(HANDOFF_EXTRACT_$2).spef

# A sign-off run is never started from here, so a missing extraction stops
# make with the run that must be made first.
define handoff_signed_spef
$(call handoff_spef,$1,$2):
	@echo "handoff: no sign-off parasitics $$@: run signoff run signoff/$3.toml --out $(HANDOFF_RUN_$1) first"
	@exit 1
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_signed_spef,xtc_quad,$(corner),$(HANDOFF_QUAD_CONFIG))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_signed_spef,xtc_top,$(corner),$(HANDOFF_TOP_CONFIG))))

# ===============================================================
# Netlists with supply connections
# ===============================================================

$(eval $(call stage,$(HANDOFF_QUAD)/6_final_pg.v,$(FLOW_INPUTS) flow/handoff.mk $(HANDOFF_QUAD)/6_final.odb flow/common/netlist_pg.tcl))
$(HANDOFF_QUAD)/6_final_pg.v:
	@echo "netlist pg     xtc_quad"
	@mkdir -p $(HANDOFF_QUAD_LOGS)
	@$(QUAD_ENV) RESULTS_DIR=$(HANDOFF_QUAD) \
	    $(call pnr_stage,flow/common/netlist_pg.tcl,$(HANDOFF_QUAD_LOGS)/6_netlist_pg.log,)

$(eval $(call stage,$(HANDOFF_TOP)/6_final_pg.v,$(FLOW_INPUTS) flow/handoff.mk $(HANDOFF_TOP)/6_final.odb flow/common/netlist_pg.tcl))
$(HANDOFF_TOP)/6_final_pg.v:
	@echo "netlist pg     xtc_top"
	@mkdir -p $(HANDOFF_TOP_LOGS)
	@$(TOP_ENV) RESULTS_DIR=$(HANDOFF_TOP) \
	    $(call pnr_stage,flow/common/netlist_pg.tcl,$(HANDOFF_TOP_LOGS)/6_netlist_pg.log,)

# ===============================================================
# Abstract of the top
# ===============================================================

$(eval $(call stage,$(HANDOFF_TOP)/xtc_top.lef,$(FLOW_INPUTS) flow/handoff.mk $(HANDOFF_TOP)/6_final.odb flow/top/abstract.tcl))
$(HANDOFF_TOP)/xtc_top.lef:
	@echo "abstract       xtc_top"
	@mkdir -p $(HANDOFF_TOP_LOGS)
	@$(TOP_ENV) RESULTS_DIR=$(HANDOFF_TOP) \
	    $(call pnr_stage,flow/top/abstract.tcl,$(HANDOFF_TOP_LOGS)/6_abstract.log,)

# ===============================================================
# Timing views
# ===============================================================

# Each level's hand-off views are written on its sign-off SPEF, one corner
# a session, into LEVEL/handoff/. The partition's views in its own folder
# are those of the flow's extraction, which the top was built and signed off
# with, and stay as they are.
HANDOFF_QUAD_VIEWS := $(HANDOFF_QUAD)/handoff
HANDOFF_TOP_VIEWS  := $(HANDOFF_TOP)/handoff

HANDOFF_CELLS_ss := $(SLOW_LIB)
HANDOFF_CELLS_tt := $(TYPICAL_LIB)
HANDOFF_CELLS_ff := $(FAST_LIB)

# $(call quad_handoff_view,CORNER) writes the partition's view at CORNER.
define quad_handoff_view
$(eval $(call stage,$(HANDOFF_QUAD_VIEWS)/xtc_quad_$1.lib,$(FLOW_INPUTS) flow/handoff.mk $(HANDOFF_QUAD_VIEW_SDC) $(HANDOFF_CELLS_$1) $(HANDOFF_QUAD)/6_final.odb $(call handoff_spef,xtc_quad,$1) flow/common/handoff_view.tcl))
$(HANDOFF_QUAD_VIEWS)/xtc_quad_$1.lib:
	@printf '%-14s xtc_quad hand-off\n' "view $1"
	@mkdir -p $(HANDOFF_QUAD_VIEWS) $(HANDOFF_QUAD_LOGS)
	@$(QUAD_ENV) RESULTS_DIR=$(HANDOFF_QUAD) VIEW_LIBS="$(HANDOFF_CELLS_$1)" VIEW_SDC=$(HANDOFF_QUAD_VIEW_SDC) \
	    VIEW_SPEF=$(call handoff_spef,xtc_quad,$1) VIEW_FILE=$$@ \
	    $$(call pnr_stage,flow/common/handoff_view.tcl,$(HANDOFF_QUAD_LOGS)/6_handoff_view_$1.log,)
endef

# As for the partition, the top's views are written without the port
# drivers and with scan_en free, so that the scan arcs stand beside the
# functional ones.
TOP_VIEW_SDC := $(HANDOFF_TOP)/xtc_top_views.sdc

$(eval $(call stage,$(TOP_VIEW_SDC),flow/handoff.mk $(HANDOFF_TOP_SDC)))
$(TOP_VIEW_SDC):
	@sed -e '/set_driving_cell/d' -e '/set_case_analysis 0 \[get_ports scan_en\]/d' $(HANDOFF_TOP_SDC) > $@

# The SRAMs take the bounded views at ss and ff (specification, section 14)
# and the typical view with the slew limit of section 4, which the folder
# ships.
HANDOFF_SRAM_ss := $(SRAM_SLOW_VIEW)
HANDOFF_SRAM_tt := $(SRAM_TYPICAL_VIEW)
HANDOFF_SRAM_ff := $(SRAM_FAST_VIEW)

HANDOFF_TOP_LIBS_ss := $(HANDOFF_CELLS_ss) $(HANDOFF_SRAM_ss) $(HANDOFF_QUAD_VIEWS)/xtc_quad_ss.lib
HANDOFF_TOP_LIBS_tt := $(HANDOFF_CELLS_tt) $(HANDOFF_SRAM_tt) $(HANDOFF_QUAD_VIEWS)/xtc_quad_tt.lib
HANDOFF_TOP_LIBS_ff := $(HANDOFF_CELLS_ff) $(HANDOFF_SRAM_ff) $(HANDOFF_QUAD_VIEWS)/xtc_quad_ff.lib

# $(call top_handoff_view,CORNER) writes the top's view at CORNER, on the
# partition's hand-off view of that corner.
define top_handoff_view
$(eval $(call stage,$(HANDOFF_TOP_VIEWS)/xtc_top_$1.lib,$(FLOW_INPUTS) flow/handoff.mk $(TOP_VIEW_SDC) $(HANDOFF_TOP_LIBS_$1) $(HANDOFF_TOP)/6_final.odb $(call handoff_spef,xtc_top,$1) flow/common/handoff_view.tcl))
$(HANDOFF_TOP_VIEWS)/xtc_top_$1.lib:
	@printf '%-14s xtc_top hand-off\n' "view $1"
	@mkdir -p $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_LOGS)
	@$(TOP_ENV) RESULTS_DIR=$(HANDOFF_TOP) VIEW_LIBS="$(HANDOFF_TOP_LIBS_$1)" VIEW_SDC=$(TOP_VIEW_SDC) \
	    VIEW_SPEF=$(call handoff_spef,xtc_top,$1) VIEW_FILE=$$@ SRAM_PINS='u_table*.u_sram/*' VIEW_SRAM_LIB=$(HANDOFF_SRAM_$1) \
	    $$(call pnr_stage,flow/common/handoff_view.tcl,$(HANDOFF_TOP_LOGS)/6_handoff_view_$1.log,)
endef

# The top's views leave out the crossing bounds between the clocks, which
# form no port arc (tools/README.rst).
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/xtc_top_$(corner).lib): STAGE_ALLOW := LPN-0006

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call quad_handoff_view,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_handoff_view,$(corner))))

# ===============================================================
# Standalone constraints
# ===============================================================

# The project's SDCs find the reference register of each port delay on the
# built tree, through a procedure of the sign-off command, and sign-off
# makes that choice again at every corner. The hand-off gets one SDC for
# each mode and corner, as the timer holds it once read at that corner alone
# with the signed-off parasitics: plain SDC with every reference pin named
# and the clocks propagated. Each corner has a session of its own, because
# with two corners loaded write_sdc names the slow library in the drivers.
HANDOFF_SDC_LIBS_xtc_quad = $(HANDOFF_CELLS_$1)
HANDOFF_SDC_LIBS_xtc_top  = $(HANDOFF_TOP_LIBS_$1)

# $(call handoff_sdc,DESIGN,FOLDER,MODE,SDC,CORNER) writes
# FOLDER/6_final_MODE_CORNER.sdc.
define handoff_sdc
$(eval $(call stage,$2/6_final_$3_$5.sdc,$(FLOW_INPUTS) flow/handoff.mk $4 $(call HANDOFF_SDC_LIBS_$1,$5) $2/6_final.odb $(call handoff_spef,$1,$5) flow/common/handoff_sdc.tcl))
$2/6_final_$3_$5.sdc:
	@printf '%-14s %s\n' "sdc $3 $5" $1
	@mkdir -p $2/logs
	@$(KIT_ENV) DESIGN_NAME=$1 RESULTS_DIR=$2 SDC_FILE=$4 HANDOFF_LIBS="$(call HANDOFF_SDC_LIBS_$1,$5)" \
	    HANDOFF_SPEF=$(call handoff_spef,$1,$5) HANDOFF_SDC=$$@ \
	    $$(call pnr_stage,flow/common/handoff_sdc.tcl,$2/logs/6_sdc_$3_$5.log,)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,xtc_quad,$(HANDOFF_QUAD),func,$(HANDOFF_QUAD_SDC),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,xtc_quad,$(HANDOFF_QUAD),shift,$(HANDOFF_QUAD_SHIFT_SDC),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,xtc_top,$(HANDOFF_TOP),func,$(HANDOFF_TOP_SDC),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,xtc_top,$(HANDOFF_TOP),shift,$(TOP_SHIFT_SDC),$(corner))))

# ===============================================================
# Hand-off folder
# ===============================================================

HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),6_final_$(mode)_$(corner).sdc))

HANDOFF_QUAD_FILES := 6_final.gds xtc_quad.lef $(foreach corner,$(HANDOFF_CORNERS),handoff/xtc_quad_$(corner).lib) \
                      6_final.v 6_final_pg.v $(HANDOFF_SDCS)
HANDOFF_TOP_FILES  := 6_final.gds xtc_top.lef $(foreach corner,$(HANDOFF_CORNERS),handoff/xtc_top_$(corner).lib) \
                      6_final.v 6_final_pg.v $(HANDOFF_SDCS)

HANDOFF_INPUTS := $(addprefix $(HANDOFF_QUAD)/,$(HANDOFF_QUAD_FILES)) \
                  $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES)) \
                  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,xtc_quad,$(corner)) $(call handoff_spef,xtc_top,$(corner)))

# The folder's SDCs are checked, then copies of them broken on purpose, each
# of which the check must refuse: a sourced file, a Tcl variable, a missing
# mode and a missing corner.
HANDOFF_BAD       := $(BUILD_DIR)/handoff_bad/sdc
HANDOFF_BAD_CASES := sourced variable missing_mode missing_corner

.PHONY: handoff
handoff: $(HANDOFF_INPUTS) $(SRAM_SLOW_VIEW) $(SRAM_TYPICAL_VIEW) $(SRAM_FAST_VIEW) scripts/handoff.py scripts/check_handoff_sdc.py flow/common/gds_time.py
	@echo "handoff        $(HANDOFF_DIR)"
	@python3 scripts/handoff.py --quad $(HANDOFF_QUAD) --top $(HANDOFF_TOP) \
	    --sram-view ss=$(SRAM_SLOW_VIEW) --sram-view tt=$(SRAM_TYPICAL_VIEW) --sram-view ff=$(SRAM_FAST_VIEW) \
	    --quad-signoff $(HANDOFF_RUN_xtc_quad) --top-signoff $(HANDOFF_RUN_xtc_top) \
	    --release $(HANDOFF_RELEASE) $(HANDOFF_STAGES_$(HANDOFF_RELEASE)) \
	    --gds-epoch $(gds_epoch) --out $(HANDOFF_DIR)
	@python3 scripts/check_handoff_sdc.py $(HANDOFF_DIR)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for case in $(HANDOFF_BAD_CASES); do \
	    mkdir -p $(HANDOFF_BAD)/$$case/xtc_quad $(HANDOFF_BAD)/$$case/xtc_top; \
	    cp $(HANDOFF_DIR)/xtc_quad/*.sdc $(HANDOFF_BAD)/$$case/xtc_quad; \
	    cp $(HANDOFF_DIR)/xtc_top/*.sdc $(HANDOFF_BAD)/$$case/xtc_top; \
	done
	@sed -i '1i source sdc.tcl' $(HANDOFF_BAD)/sourced/xtc_top/xtc_top_func_ss.sdc
	@echo 'set_load $$vnr_load [get_ports {vnr_valid[0]}]' >> $(HANDOFF_BAD)/variable/xtc_top/xtc_top_shift_ff.sdc
	@rm $(HANDOFF_BAD)/missing_mode/xtc_quad/xtc_quad_shift_*.sdc
	@rm $(HANDOFF_BAD)/missing_corner/xtc_top/xtc_top_func_tt.sdc
	@for case in $(HANDOFF_BAD_CASES); do \
	    if python3 scripts/check_handoff_sdc.py $(HANDOFF_BAD)/$$case > $(HANDOFF_BAD)/$$case.log 2>&1; then \
	        echo "check_handoff_sdc.py passed the broken input $$case"; exit 1; \
	    fi; \
	    echo "refused $$case: $$(tail -1 $(HANDOFF_BAD)/$$case.log)"; \
	done

# ===============================================================
# Hand-off timing against sign-off
# ===============================================================

# The top is timed from the hand-off folder alone, with the kit's cell
# Liberty and the folder's SRAM views, in both modes at ss and ff. Its setup and hold slacks must
# lie within 5 ps of sign-off's figures for the same views. Each session
# reads the SDC and SPEF of its corner. It reads the folder as make handoff
# last left it.
HANDOFF_TIMING := $(BUILD_DIR)/handoff_timing

# The top's sign-off run times the partition by the views that the top was
# built with, on the flow's extraction, and the hand-off views move its
# setup slack by up to 0.18 ns. The reference is therefore a timing run of
# the sign-off command on the same layout with the partition's hand-off
# views, in a folder of its own.
HANDOFF_REFERENCE     := $(BUILD_DIR)/signoff/$(HANDOFF_TOP_CONFIG)_handoff
HANDOFF_TIMING_REPORT := $(HANDOFF_REFERENCE)/report.json

$(HANDOFF_TIMING_REPORT): signoff/$(HANDOFF_TOP_CONFIG).toml \
                          $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_QUAD_VIEWS)/xtc_quad_$(corner).lib)
	@echo "sign-off timing $(HANDOFF_TOP_CONFIG) on the hand-off views"
	@signoff run signoff/$(HANDOFF_TOP_CONFIG).toml --only timing -D partition_views=$(HANDOFF_QUAD_VIEWS) \
	    -j $(THREADS) --out $(HANDOFF_REFERENCE) > $(HANDOFF_REFERENCE).log 2>&1 \
	    || { tail -20 $(HANDOFF_REFERENCE).log; exit 1; }

# $(call handoff_timing,FOLDER,REPORT,WORK) runs the four sessions side by
# side, on one thread each.
handoff_timing = python3 scripts/handoff_timing.py --folder $1 --report $2 --work $3 \
    --corner ss,$(SLOW_LIB),$1/sram/$(notdir $(SRAM_SLOW_VIEW)) \
    --corner ff,$(FAST_LIB),$1/sram/$(notdir $(SRAM_FAST_VIEW)) --jobs 4

.PHONY: handoff-timing handoff-timing-bad
handoff-timing: $(HANDOFF_TIMING_REPORT)
	@$(call handoff_timing,$(HANDOFF_DIR),$(HANDOFF_TIMING_REPORT),$(HANDOFF_TIMING))

# Releases 1.0 to 2.0 extract the partition with the layout tool, whose
# views put the top's setup up to 0.18 ns off the hand-off views, so the
# top's own sign-off report is a broken input there. From release 2.1 on
# the partition is extracted as sign-off extracts it, and that report lies
# within 5 ps of the hand-off timing (run r36).
HANDOFF_FLOW_VIEWS_APART_1.0 := yes
HANDOFF_FLOW_VIEWS_APART_1.1 := yes
HANDOFF_FLOW_VIEWS_APART_2.0 := yes

# The comparison must refuse each broken input for the fault put in: a
# clock period changed in the SDC, a sign-off figure taken out of the
# report, an SDC line that the timer cannot read and the ss SDCs read at ff.
# The last is a plain SDC of the right level and mode, which only the
# comparison can tell from the ff one. For releases 1.0 to 2.0 the report
# of the top's own sign-off run, made with the partition views of the
# flow's extraction, must be refused too.
HANDOFF_TIMING_BAD := $(BUILD_DIR)/handoff_bad/timing

# $(call handoff_refuse,CASE,EXPECTED,FOLDER,REPORT) passes when the
# comparison fails and its verdict holds EXPECTED.
handoff_refuse = if $(call handoff_timing,$3,$4,$(HANDOFF_TIMING_BAD)/$1) > $(HANDOFF_TIMING_BAD)/$1.log 2>&1; then \
        echo "ACCEPTED $1: $$(tail -1 $(HANDOFF_TIMING_BAD)/$1.log)"; \
    elif grep -q -- '$2' $(HANDOFF_TIMING_BAD)/$1/verdict.txt; then \
        echo "refused $1: $$(cut -c1-240 $(HANDOFF_TIMING_BAD)/$1/verdict.txt)"; \
    else \
        echo "OTHER FAULT $1: $$(tail -1 $(HANDOFF_TIMING_BAD)/$1.log | cut -c1-240)"; \
    fi >> $(HANDOFF_TIMING_BAD)/summary.txt

handoff-timing-bad: $(HANDOFF_TIMING_REPORT)
	@rm -rf $(HANDOFF_TIMING_BAD) && mkdir -p $(HANDOFF_TIMING_BAD) && touch $(HANDOFF_TIMING_BAD)/summary.txt
	@for case in period unread corner; do \
	    for level in xtc_quad xtc_top sram; do \
	        mkdir -p $(HANDOFF_TIMING_BAD)/$$case/$$level; \
	        ln -s $(abspath $(HANDOFF_DIR))/$$level/* $(HANDOFF_TIMING_BAD)/$$case/$$level/; \
	    done; \
	done
	@rm $(HANDOFF_TIMING_BAD)/period/xtc_top/xtc_top_func_ss.sdc $(HANDOFF_TIMING_BAD)/unread/xtc_top/xtc_top_func_ss.sdc
	@sed 's/^\(create_clock -name clk_vec -period\) [0-9.]*/\1 12.000000/' $(HANDOFF_DIR)/xtc_top/xtc_top_func_ss.sdc \
	    > $(HANDOFF_TIMING_BAD)/period/xtc_top/xtc_top_func_ss.sdc
	@sed 's/^create_clock -name clk_fab -period [0-9.]*/create_clock -name clk_fab -period/' $(HANDOFF_DIR)/xtc_top/xtc_top_func_ss.sdc \
	    > $(HANDOFF_TIMING_BAD)/unread/xtc_top/xtc_top_func_ss.sdc
	@for mode in func shift; do \
	    rm $(HANDOFF_TIMING_BAD)/corner/xtc_top/xtc_top_$${mode}_ff.sdc; \
	    cp $(HANDOFF_DIR)/xtc_top/xtc_top_$${mode}_ss.sdc $(HANDOFF_TIMING_BAD)/corner/xtc_top/xtc_top_$${mode}_ff.sdc; \
	done
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"][sys.argv[3]]; json.dump(report, open(sys.argv[2], "w"))' \
	    $(HANDOFF_TIMING_REPORT) $(HANDOFF_TIMING_BAD)/report.json hold_slack_shift_ff_n40C_1v95_ns
	@$(call handoff_refuse,period,clk_vec period,$(HANDOFF_TIMING_BAD)/period,$(HANDOFF_TIMING_REPORT))
	@$(call handoff_refuse,figure,hold_slack_shift_ff_n40C_1v95_ns,$(HANDOFF_DIR),$(HANDOFF_TIMING_BAD)/report.json)
	@$(call handoff_refuse,unread,gave no figures,$(HANDOFF_TIMING_BAD)/unread,$(HANDOFF_TIMING_REPORT))
	@$(call handoff_refuse,corner,ff setup,$(HANDOFF_TIMING_BAD)/corner,$(HANDOFF_TIMING_REPORT))
	@$(if $(HANDOFF_FLOW_VIEWS_APART_$(HANDOFF_RELEASE)),$(call handoff_refuse,flow_views,off sign-off by more than 5 ps,$(HANDOFF_DIR),$(HANDOFF_RUN_xtc_top)/report.json))
	@cat $(HANDOFF_TIMING_BAD)/summary.txt; \
	    [ $$(grep -c '^refused' $(HANDOFF_TIMING_BAD)/summary.txt) -eq $(if $(HANDOFF_FLOW_VIEWS_APART_$(HANDOFF_RELEASE)),5,4) ]

# ===============================================================
# Earlier releases unchanged
# ===============================================================

# An earlier release's hand-off is built again with the GDS time of its
# release commit, and its GDS, LEF and netlist files must give the
# checksums that were recorded once in runs/. A recorded list with one
# checksum changed must be refused.
RELEASE_1.1_COMMIT   := 19e1c9a
RELEASE_1.1_RECORDED := runs/r22_handoff_checksums.txt
RELEASE_2.0_COMMIT   := d309ff7
RELEASE_2.0_RECORDED := runs/r32_handoff_checksums.txt
RELEASE_2.2_COMMIT   := 2f23588
RELEASE_2.2_RECORDED := runs/r39_handoff_checksums.txt
RELEASE_3.0_COMMIT   := b149515
RELEASE_3.0_RECORDED := runs/r45_handoff_checksums.txt

# $(call release_handoff,RELEASE) builds the hand-off of RELEASE into
# $(BUILD_DIR)/handoff_RELEASE.
release_handoff = epoch=$$(git log -1 --format=%ct $(RELEASE_$1_COMMIT)) \
    && [ -n "$$epoch" ] || { echo "FAIL checksums - commit $(RELEASE_$1_COMMIT) not found"; exit 1; }; \
    $(MAKE) --no-print-directory handoff HANDOFF_RELEASE=$1 HANDOFF_DIR=$(BUILD_DIR)/handoff_$1 GDS_EPOCH=$$epoch

# $(call release_checksums,RELEASE) is the rule release-RELEASE-checksums:
# the hand-off of RELEASE against its record, then a record with one
# checksum changed, which must be refused.
define release_checksums
.PHONY: release-$1-checksums
release-$1-checksums:
	@$$(call release_handoff,$1)
	@python3 scripts/compare_checksums.py --manifest $(BUILD_DIR)/handoff_$1/MANIFEST.txt \
	    --recorded $(RELEASE_$1_RECORDED) > $(BUILD_DIR)/handoff_$1/checksums.txt; \
	    status=$$$$?; cat $(BUILD_DIR)/handoff_$1/checksums.txt; exit $$$$status
	@sed 's/^\(xtc_top\/xtc_top.gds \).*/\1$(shell printf '0%.0s' $$(seq 64))/' $(RELEASE_$1_RECORDED) \
	    > $(BUILD_DIR)/handoff_$1/bad_recorded.txt
	@if python3 scripts/compare_checksums.py --manifest $(BUILD_DIR)/handoff_$1/MANIFEST.txt \
	        --recorded $(BUILD_DIR)/handoff_$1/bad_recorded.txt > $(BUILD_DIR)/handoff_$1/bad_recorded.log; then \
	    echo "compare_checksums.py passed a changed checksum"; exit 1; \
	fi; \
	echo "refused a changed checksum: $$$$(tail -1 $(BUILD_DIR)/handoff_$1/bad_recorded.log)"
endef

$(eval $(call release_checksums,1.1))
$(eval $(call release_checksums,2.0))
$(eval $(call release_checksums,2.2))
$(eval $(call release_checksums,3.0))
