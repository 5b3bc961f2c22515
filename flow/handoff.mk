# ---------------------------------------------------------------
# handoff.mk   Views of both levels for chip integration
# ---------------------------------------------------------------

HANDOFF_DIR := $(BUILD_DIR)/handoff

# ===============================================================
# Netlists with supply connections
# ===============================================================

$(eval $(call stage,$(QUAD_DIR)/6_final_pg.v,$(FLOW_INPUTS) flow/handoff.mk $(QUAD_DIR)/6_final.odb flow/common/netlist_pg.tcl))
$(QUAD_DIR)/6_final_pg.v:
	@echo "netlist pg     xtc_quad"
	@$(QUAD_ENV) $(call pnr_stage,flow/common/netlist_pg.tcl,$(QUAD_LOGS)/6_netlist_pg.log,)

$(eval $(call stage,$(TOP_DIR)/6_final_pg.v,$(FLOW_INPUTS) flow/handoff.mk $(TOP_VIEWS) $(TOP_DIR)/6_final.odb flow/common/netlist_pg.tcl))
$(TOP_DIR)/6_final_pg.v:
	@echo "netlist pg     xtc_top"
	@$(TOP_ENV) $(call pnr_stage,flow/common/netlist_pg.tcl,$(TOP_LOGS)/6_netlist_pg.log,)

# ===============================================================
# Abstract of the top
# ===============================================================

$(eval $(call stage,$(TOP_DIR)/xtc_top.lef,$(FLOW_INPUTS) flow/handoff.mk $(TOP_VIEWS) $(TOP_DIR)/6_final.odb flow/top/abstract.tcl))
$(TOP_DIR)/xtc_top.lef:
	@echo "abstract       xtc_top"
	@$(TOP_ENV) $(call pnr_stage,flow/top/abstract.tcl,$(TOP_LOGS)/6_abstract.log,)

# ===============================================================
# Timing views of the top
# ===============================================================

# As for the partition, the views are written without the port drivers and
# with scan_en free, so that the scan arcs stand beside the functional ones.
TOP_VIEW_SDC := $(TOP_DIR)/xtc_top_views.sdc

$(eval $(call stage,$(TOP_VIEW_SDC),flow/handoff.mk $(TOP_SDC)))
$(TOP_VIEW_SDC):
	@sed -e '/set_driving_cell/d' -e '/set_case_analysis 0 \[get_ports scan_en\]/d' $(TOP_SDC) > $@

TOP_VIEW_CELLS_ss := $(SLOW_LIB)
TOP_VIEW_CELLS_tt := $(TYPICAL_LIB)
TOP_VIEW_CELLS_ff := $(FAST_LIB)

# $(call top_view,VIEW,CORNER) writes xtc_top_VIEW.lib at CORNER.
define top_view
$(eval $(call stage,$(TOP_DIR)/xtc_top_$1.lib,$(FLOW_INPUTS) flow/handoff.mk $(TOP_VIEW_SDC) $(TOP_SRAM_LIB) $(PARTITION_VIEWS)/xtc_quad_$1.lib $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_$2.spef flow/top/timing_view.tcl))
$(TOP_DIR)/xtc_top_$1.lib:
	@printf '%-14s xtc_top\n' "view $1"
	@$(TOP_ENV) VIEW_CORNER=$2 VIEW_SDC=$(TOP_VIEW_SDC) VIEW_FILE=$$@ CELL_LIB=$(TOP_VIEW_CELLS_$1) \
	    SRAM_VIEW=$(TOP_SRAM_LIB) PARTITION_VIEW=$(PARTITION_VIEWS)/xtc_quad_$1.lib SRAM_PINS='u_table*.u_sram/*' \
	    $$(call pnr_stage,flow/top/timing_view.tcl,$(TOP_LOGS)/6_view_$1.log,)
endef

# The views leave out the crossing bounds between the clocks, which form no
# port arc (tools/README.rst).
$(foreach view,ss tt ff,$(TOP_DIR)/xtc_top_$(view).lib): STAGE_ALLOW := LPN-0006

$(eval $(call top_view,ss,slow))
$(eval $(call top_view,tt,typical))
$(eval $(call top_view,ff,fast))

# ===============================================================
# Hand-off folder
# ===============================================================

HANDOFF_INPUTS := $(QUAD_DIR)/6_final.gds $(QUAD_VIEWS) $(QUAD_DIR)/6_final_pg.v \
                  $(foreach corner,slow typical fast,$(QUAD_DIR)/6_final_$(corner).spef) \
                  $(TOP_DIR)/6_final.gds $(TOP_DIR)/xtc_top.lef $(TOP_DIR)/6_final_pg.v \
                  $(foreach view,ss tt ff,$(TOP_DIR)/xtc_top_$(view).lib) \
                  $(foreach corner,slow typical fast,$(TOP_DIR)/6_final_$(corner).spef)

.PHONY: handoff
handoff: $(HANDOFF_INPUTS) scripts/handoff.py
	@echo "handoff        $(HANDOFF_DIR)"
	@python3 scripts/handoff.py --build $(BUILD_DIR) --out $(HANDOFF_DIR)
