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
# Standalone constraints
# ===============================================================

# The project's SDCs find the reference register of each port delay on the
# built tree, through a procedure of the sign-off command. The hand-off gets
# them as the timer holds them once read at the slow corner: plain SDC with
# every reference pin named and the clocks propagated.
HANDOFF_SDC_LIBS_xtc_quad := $(SLOW_LIB)
HANDOFF_SDC_LIBS_xtc_top  := $(SLOW_LIB) $(TOP_SRAM_LIB) $(HANDOFF_QUAD)/xtc_quad_ss.lib

# $(call handoff_sdc,DESIGN,FOLDER,MODE,SDC) writes FOLDER/6_final_MODE.sdc.
define handoff_sdc
$(eval $(call stage,$2/6_final_$3.sdc,$(FLOW_INPUTS) flow/handoff.mk $4 $(HANDOFF_SDC_LIBS_$1) $2/6_final.odb $2/6_final_slow.spef flow/common/handoff_sdc.tcl))
$2/6_final_$3.sdc:
	@printf '%-14s %s\n' "sdc $3" $1
	@mkdir -p $2/logs
	@$(KIT_ENV) DESIGN_NAME=$1 RESULTS_DIR=$2 SDC_FILE=$4 HANDOFF_LIBS="$(HANDOFF_SDC_LIBS_$1)" \
	    HANDOFF_SPEF=$2/6_final_slow.spef HANDOFF_SDC=$$@ \
	    $$(call pnr_stage,flow/common/handoff_sdc.tcl,$2/logs/6_sdc_$3.log,)
endef

$(eval $(call handoff_sdc,xtc_quad,$(HANDOFF_QUAD),func,$(QUAD_SDC)))
$(eval $(call handoff_sdc,xtc_quad,$(HANDOFF_QUAD),shift,$(QUAD_SHIFT_SDC)))
$(eval $(call handoff_sdc,xtc_top,$(HANDOFF_TOP),func,$(TOP_SDC)))
$(eval $(call handoff_sdc,xtc_top,$(HANDOFF_TOP),shift,$(TOP_SHIFT_SDC)))

# ===============================================================
# Hand-off folder
# ===============================================================

HANDOFF_QUAD_FILES := 6_final.gds xtc_quad.lef $(foreach view,ss tt ff,xtc_quad_$(view).lib) \
                      6_final.v 6_final_pg.v $(foreach corner,slow typical fast,6_final_$(corner).spef) \
                      6_final_func.sdc 6_final_shift.sdc
HANDOFF_TOP_FILES  := 6_final.gds xtc_top.lef $(foreach view,ss tt ff,xtc_top_$(view).lib) \
                      6_final.v 6_final_pg.v $(foreach corner,slow typical fast,6_final_$(corner).spef) \
                      6_final_func.sdc 6_final_shift.sdc

HANDOFF_INPUTS := $(addprefix $(HANDOFF_QUAD)/,$(HANDOFF_QUAD_FILES)) \
                  $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES))

# The folder's SDCs are checked, then copies of them broken on purpose, each
# of which the check must refuse: a sourced file, a Tcl variable and a
# missing mode.
HANDOFF_BAD       := $(BUILD_DIR)/handoff_bad
HANDOFF_BAD_CASES := sourced variable missing_mode

.PHONY: handoff
handoff: $(HANDOFF_INPUTS) scripts/handoff.py scripts/check_handoff_sdc.py
	@echo "handoff        $(HANDOFF_DIR)"
	@python3 scripts/handoff.py --quad $(HANDOFF_QUAD) --top $(HANDOFF_TOP) --out $(HANDOFF_DIR)
	@python3 scripts/check_handoff_sdc.py $(HANDOFF_DIR)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for case in $(HANDOFF_BAD_CASES); do \
	    mkdir -p $(HANDOFF_BAD)/$$case/xtc_quad $(HANDOFF_BAD)/$$case/xtc_top; \
	    cp $(HANDOFF_DIR)/xtc_quad/*.sdc $(HANDOFF_BAD)/$$case/xtc_quad; \
	    cp $(HANDOFF_DIR)/xtc_top/*.sdc $(HANDOFF_BAD)/$$case/xtc_top; \
	done
	@sed -i '1i source sdc.tcl' $(HANDOFF_BAD)/sourced/xtc_top/xtc_top_func.sdc
	@echo 'set_load $$vnr_load [get_ports {vnr_valid[0]}]' >> $(HANDOFF_BAD)/variable/xtc_top/xtc_top_shift.sdc
	@rm $(HANDOFF_BAD)/missing_mode/xtc_quad/xtc_quad_shift.sdc
	@for case in $(HANDOFF_BAD_CASES); do \
	    if python3 scripts/check_handoff_sdc.py $(HANDOFF_BAD)/$$case > $(HANDOFF_BAD)/$$case.log 2>&1; then \
	        echo "check_handoff_sdc.py passed the broken input $$case"; exit 1; \
	    fi; \
	    echo "refused $$case: $$(tail -1 $(HANDOFF_BAD)/$$case.log)"; \
	done
