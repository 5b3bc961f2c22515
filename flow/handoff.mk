# ---------------------------------------------------------------
# handoff.mk   Views of both levels for chip integration
# ---------------------------------------------------------------

HANDOFF_DIR ?= $(BUILD_DIR)/handoff

# Level folders that the views are taken from. Another folder with the
# same file names, such as an ECO's results, can be named on the command
# line. The top's netlist with supplies, abstract and Liberty views are
# written into its folder, and its views read the partition's Liberty from
# HANDOFF_QUAD.
HANDOFF_QUAD ?= $(QUAD_DIR)
HANDOFF_TOP  ?= $(TOP_DIR)

HANDOFF_QUAD_LOGS := $(HANDOFF_QUAD)/logs
HANDOFF_TOP_LOGS  := $(HANDOFF_TOP)/logs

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
# Timing views of the top
# ===============================================================

# As for the partition, the views are written without the port drivers and
# with scan_en free, so that the scan arcs stand beside the functional ones.
TOP_VIEW_SDC := $(HANDOFF_TOP)/xtc_top_views.sdc

$(eval $(call stage,$(TOP_VIEW_SDC),flow/handoff.mk $(TOP_SDC)))
$(TOP_VIEW_SDC):
	@sed -e '/set_driving_cell/d' -e '/set_case_analysis 0 \[get_ports scan_en\]/d' $(TOP_SDC) > $@

TOP_VIEW_CELLS_ss := $(SLOW_LIB)
TOP_VIEW_CELLS_tt := $(TYPICAL_LIB)
TOP_VIEW_CELLS_ff := $(FAST_LIB)

# $(call top_view,VIEW,CORNER) writes xtc_top_VIEW.lib at CORNER.
define top_view
$(eval $(call stage,$(HANDOFF_TOP)/xtc_top_$1.lib,$(FLOW_INPUTS) flow/handoff.mk $(TOP_VIEW_SDC) $(TOP_SRAM_LIB) $(HANDOFF_QUAD)/xtc_quad_$1.lib $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final_$2.spef flow/top/timing_view.tcl))
$(HANDOFF_TOP)/xtc_top_$1.lib:
	@printf '%-14s xtc_top\n' "view $1"
	@mkdir -p $(HANDOFF_TOP_LOGS)
	@$(TOP_ENV) RESULTS_DIR=$(HANDOFF_TOP) VIEW_CORNER=$2 VIEW_SDC=$(TOP_VIEW_SDC) VIEW_FILE=$$@ CELL_LIB=$(TOP_VIEW_CELLS_$1) \
	    SRAM_VIEW=$(TOP_SRAM_LIB) PARTITION_VIEW=$(HANDOFF_QUAD)/xtc_quad_$1.lib SRAM_PINS='u_table*.u_sram/*' \
	    $$(call pnr_stage,flow/top/timing_view.tcl,$(HANDOFF_TOP_LOGS)/6_view_$1.log,)
endef

# The views leave out the crossing bounds between the clocks, which form no
# port arc (tools/README.rst).
$(foreach view,ss tt ff,$(HANDOFF_TOP)/xtc_top_$(view).lib): STAGE_ALLOW := LPN-0006

$(eval $(call top_view,ss,slow))
$(eval $(call top_view,tt,typical))
$(eval $(call top_view,ff,fast))

# ===============================================================
# Hand-off folder
# ===============================================================

HANDOFF_QUAD_FILES := 6_final.gds xtc_quad.lef $(foreach view,ss tt ff,xtc_quad_$(view).lib) \
                      6_final.v 6_final_pg.v $(foreach corner,slow typical fast,6_final_$(corner).spef)
HANDOFF_TOP_FILES  := 6_final.gds xtc_top.lef $(foreach view,ss tt ff,xtc_top_$(view).lib) \
                      6_final.v 6_final_pg.v $(foreach corner,slow typical fast,6_final_$(corner).spef)

HANDOFF_INPUTS := $(addprefix $(HANDOFF_QUAD)/,$(HANDOFF_QUAD_FILES)) \
                  $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES))

.PHONY: handoff
handoff: $(HANDOFF_INPUTS) scripts/handoff.py
	@echo "handoff        $(HANDOFF_DIR)"
	@python3 scripts/handoff.py --quad $(HANDOFF_QUAD) --top $(HANDOFF_TOP) --out $(HANDOFF_DIR)
