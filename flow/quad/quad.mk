# ---------------------------------------------------------------
# quad.mk   Stages of the xtc_quad partition
# ---------------------------------------------------------------

QUAD_DIR     := $(BUILD_DIR)/xtc_quad
QUAD_REPORTS := $(QUAD_DIR)/reports
QUAD_LOGS    := $(QUAD_DIR)/logs

QUAD_RTL       := rtl/xtc_pkg.sv $(sort $(wildcard rtl/xtc_quad*.sv)) rtl/xtc_clock_gate.sv
QUAD_SDC       := constraints/xtc_quad_func.sdc
QUAD_SHIFT_SDC := constraints/xtc_quad_shift.sdc
QUAD_SETTINGS  := flow/quad/settings.tcl

# Scripts that a later release may replace
QUAD_FLOORPLAN_TCL := flow/quad/floorplan.tcl
QUAD_GLOBAL_TCL    := flow/quad/place_global.tcl
QUAD_GLOBAL_INPUTS := $(QUAD_GLOBAL_TCL)
QUAD_DETAIL_TCL    := flow/quad/place_detail.tcl
QUAD_CTS_TCL       := flow/quad/cts.tcl

# Extraction: a layout stage, by default
QUAD_EXTRACT_RUNNER := pnr_stage
QUAD_EXTRACT_TCL    := flow/quad/extract.tcl
QUAD_EXTRACT_INPUTS := $(QUAD_EXTRACT_TCL)

QUAD_ENV := DESIGN_NAME=xtc_quad \
            RESULTS_DIR=$(QUAD_DIR) REPORTS_DIR=$(QUAD_REPORTS) \
            FLOW_SETTINGS=$(QUAD_SETTINGS) FLOW_COMMON=flow/common \
            SDC_FILE=$(QUAD_SDC) \
            RTL_FILES="$(QUAD_RTL)" RESET_PORTS=rst_vec_n THREADS=$(THREADS) \
            $(KIT_ENV)

QUAD_COMMON := $(FLOW_INPUTS) flow/quad/quad.mk flow/common/open.tcl $(QUAD_SETTINGS) $(QUAD_SDC)

# ===============================================================
# 1 Synthesis
# ===============================================================

$(eval $(call stage,$(QUAD_DIR)/1_synth.v,$(FLOW_INPUTS) flow/quad/quad.mk $(QUAD_RTL) $(QUAD_SDC) tools/synth.tcl))
$(QUAD_DIR)/1_synth.v:
	@mkdir -p $(QUAD_REPORTS) $(QUAD_LOGS)
	@echo "synthesis      xtc_quad"
	@rm -rf $(QUAD_DIR)/1_synth.stages
	@$(QUAD_ENV) $(call synthesize,$(QUAD_LOGS)/1_synth.log)
	@cp $(QUAD_SDC) $(QUAD_DIR)/1_synth.sdc

# ===============================================================
# 2 Floorplan
# ===============================================================

$(eval $(call stage,$(QUAD_DIR)/2_floorplan.odb,$(QUAD_COMMON) $(QUAD_DIR)/1_synth.v $(QUAD_FLOORPLAN_TCL)))
$(QUAD_DIR)/2_floorplan.odb:
	@echo "floorplan      xtc_quad"
	@$(QUAD_ENV) $(call pnr_stage,$(QUAD_FLOORPLAN_TCL),$(QUAD_LOGS)/2_floorplan.log,)

# ===============================================================
# 3 Scan flip-flops
# ===============================================================

$(eval $(call stage,$(QUAD_DIR)/3_scan.odb,$(QUAD_COMMON) $(QUAD_DIR)/2_floorplan.odb flow/quad/scan_swap.tcl))
$(QUAD_DIR)/3_scan.odb:
	@echo "scan swap      xtc_quad"
	@$(QUAD_ENV) $(call pnr_stage,flow/quad/scan_swap.tcl,$(QUAD_LOGS)/3_scan.log,)

# ===============================================================
# 4 Power grid
# ===============================================================

$(eval $(call stage,$(QUAD_DIR)/4_pdn.odb,$(QUAD_COMMON) $(QUAD_DIR)/3_scan.odb flow/quad/pdn.tcl))
$(QUAD_DIR)/4_pdn.odb:
	@echo "power grid     xtc_quad"
	@$(QUAD_ENV) $(call pnr_stage,flow/quad/pdn.tcl,$(QUAD_LOGS)/4_pdn.log,power_grid)

# ===============================================================
# 5 Placement
# ===============================================================

$(eval $(call stage,$(QUAD_DIR)/5_1_global.odb,$(QUAD_COMMON) $(QUAD_DIR)/4_pdn.odb $(QUAD_GLOBAL_INPUTS)))
$(QUAD_DIR)/5_1_global.odb:
	@echo "global place   xtc_quad"
	@$(QUAD_ENV) $(call pnr_stage,$(QUAD_GLOBAL_TCL),$(QUAD_LOGS)/5_1_global.log,)

$(eval $(call stage,$(QUAD_DIR)/5_2_stitch.odb,$(QUAD_COMMON) $(QUAD_DIR)/5_1_global.odb flow/quad/scan_stitch.tcl))
$(QUAD_DIR)/5_2_stitch.odb:
	@echo "scan stitch    xtc_quad"
	@$(QUAD_ENV) $(call pnr_stage,flow/quad/scan_stitch.tcl,$(QUAD_LOGS)/5_2_stitch.log,)

$(eval $(call stage,$(QUAD_DIR)/5_place.odb,$(QUAD_COMMON) $(QUAD_DIR)/5_2_stitch.odb $(QUAD_DETAIL_TCL)))
$(QUAD_DIR)/5_place.odb:
	@echo "detail place   xtc_quad"
	@$(QUAD_ENV) $(call pnr_stage,$(QUAD_DETAIL_TCL),$(QUAD_LOGS)/5_place.log,placement)

# Constraints of both modes against the placed partition
QUAD_CHECKS := placement power_grid clocked timed

$(eval $(call stage,$(QUAD_REPORTS)/5_checks_func.rpt,$(QUAD_COMMON) $(QUAD_DIR)/5_place.odb flow/quad/check_place.tcl))
$(QUAD_REPORTS)/5_checks_func.rpt:
	@echo "checks func    xtc_quad"
	@$(QUAD_ENV) FLOW_MODE=func \
	    $(call pnr_stage,flow/quad/check_place.tcl,$(QUAD_LOGS)/5_checks_func.log,$(QUAD_CHECKS))

$(eval $(call stage,$(QUAD_REPORTS)/5_checks_shift.rpt,$(QUAD_COMMON) $(QUAD_SHIFT_SDC) $(QUAD_DIR)/5_place.odb flow/quad/check_place.tcl))
$(QUAD_REPORTS)/5_checks_shift.rpt:
	@echo "checks shift   xtc_quad"
	@$(QUAD_ENV) FLOW_MODE=shift SDC_FILE=$(QUAD_SHIFT_SDC) \
	    $(call pnr_stage,flow/quad/check_place.tcl,$(QUAD_LOGS)/5_checks_shift.log,$(QUAD_CHECKS))

# ===============================================================
# Floorplan and scan check
# ===============================================================

QUAD_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(SC_LEF)

# The check runs on the placed partition, then on broken copies of its
# inputs, each of which it must refuse: a low utilization ceiling, a line
# it cannot read, a pin on met5, a pin off the edge and a cut scan chain.
QUAD_BAD := $(QUAD_DIR)/bad_inputs

$(QUAD_REPORTS)/5_floorplan_check.rpt: $(QUAD_DIR)/5_place.odb scripts/check_floorplan.py $(QUAD_SETTINGS)
	@echo "floorplan check xtc_quad"
	@$(QUAD_FLOORPLAN_CHECK) --def $(QUAD_DIR)/5_place.def --settings $(QUAD_SETTINGS) > $@ || { cat $@; exit 1; }
	@rm -rf $(QUAD_BAD) && mkdir -p $(QUAD_BAD)
	@sed 's/^set utilization_ceiling .*/set utilization_ceiling     0.40/' $(QUAD_SETTINGS) > $(QUAD_BAD)/ceiling.tcl
	@{ cat $(QUAD_SETTINGS); echo 'proc unread {} {}'; } > $(QUAD_BAD)/unread.tcl
	@sed '/^    - test_mode + NET/,/;/s/LAYER met2/LAYER met5/' $(QUAD_DIR)/5_place.def > $(QUAD_BAD)/pin_layer.def
	@sed '/^    - cfg_req + NET/,/;/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 100000 )/' $(QUAD_DIR)/5_place.def > $(QUAD_BAD)/pin_edge.def
	@sed '0,/ SCD )/s/( [^ ()]* SCD )//' $(QUAD_DIR)/5_place.def > $(QUAD_BAD)/cut_chain.def
	@for case in ceiling.tcl unread.tcl pin_layer.def pin_edge.def cut_chain.def; do \
	    case $$case in \
	        *.tcl) inputs="--def $(QUAD_DIR)/5_place.def --settings $(QUAD_BAD)/$$case" ;; \
	        *.def) inputs="--def $(QUAD_BAD)/$$case --settings $(QUAD_SETTINGS)" ;; \
	    esac; \
	    if $(QUAD_FLOORPLAN_CHECK) $$inputs > $(QUAD_BAD)/$$case.log 2>&1; then \
	        echo "check_floorplan.py passed the broken input $$case"; rm -f $@; exit 1; \
	    fi; \
	    echo "refused $$case: $$(tail -1 $(QUAD_BAD)/$$case.log)" >> $@; \
	done

# ===============================================================
# Entry points
# ===============================================================

.PHONY: quad-synth quad-floorplan quad-place quad-floorplan-check quad-clean

quad-synth: $(QUAD_DIR)/1_synth.v
quad-floorplan: $(QUAD_DIR)/2_floorplan.odb
quad-place: $(QUAD_REPORTS)/5_checks_func.rpt $(QUAD_REPORTS)/5_checks_shift.rpt
quad-floorplan-check: $(QUAD_REPORTS)/5_floorplan_check.rpt

quad-clean:
	rm -rf $(QUAD_DIR)

# ===============================================================
# Equivalence of the placed netlist
# ===============================================================

$(eval $(call stage,$(QUAD_REPORTS)/6_equivalence.rpt,$(FLOW_INPUTS) $(QUAD_RTL) $(QUAD_DIR)/5_place.odb tools/equivalence_quad.yaml tools/strip_ports.py))
$(QUAD_REPORTS)/6_equivalence.rpt:
	@echo "equivalence    xtc_quad"
	@$(call equivalence,$(QUAD_DIR)/equivalence,xtc_quad,tools/equivalence_quad.yaml,$(QUAD_DIR)/5_place.v,$(QUAD_DIR)/1_synth.stages,scan_out,$(QUAD_RTL))
	@cp $(QUAD_DIR)/equivalence/verdict.txt $@

.PHONY: quad-equivalence
quad-equivalence: $(QUAD_REPORTS)/6_equivalence.rpt

# ===============================================================
# Early sign-off of the placed partition
# ===============================================================

.PHONY: quad-early
quad-early: $(QUAD_DIR)/5_place.odb
	signoff run signoff/xtc_quad.toml --early $(QUAD_DIR)/5_place.def --out $(BUILD_DIR)/signoff/xtc_quad.early

# ===============================================================
# 6 Clock tree, routing and final layout
# ===============================================================

# Extraction rules of each corner: maximum RC with the slow cells, minimum
# RC with the fast ones.
QUAD_RULES_DIR     := $(PDK_ROOT)/sky130A/libs.tech/openlane
QUAD_RULES_slow    := $(QUAD_RULES_DIR)/rules.openrcx.sky130A.max.calibre
QUAD_RULES_typical := $(QUAD_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
QUAD_RULES_fast    := $(QUAD_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# The tree's skew bound is a fifth of the specification's 0.5 ns, so that
# the partition adds little to the skew across the block. The stage hook
# gives it to the tree builder, and the slow rules to wire estimates.
QUAD_CLOCK_MAX_SKEW := 0.10

# From the clock tree on, each stage times the slow and the fast corner in
# one session.
QUAD_CORNERS_ENV    := $(QUAD_ENV) FAST_LIB=$(FAST_LIB) SHIFT_SDC_FILE=$(QUAD_SHIFT_SDC) \
                       ESTIMATE_RULES=$(QUAD_RULES_slow) CLOCK_MAX_SKEW=$(QUAD_CLOCK_MAX_SKEW)
QUAD_CORNERS_COMMON := $(QUAD_COMMON) $(QUAD_SHIFT_SDC) flow/quad/open_corners.tcl

$(eval $(call stage,$(QUAD_DIR)/6_1_cts.odb,$(QUAD_CORNERS_COMMON) $(QUAD_DIR)/5_place.odb $(QUAD_CTS_TCL)))
$(QUAD_DIR)/6_1_cts.odb:
	@echo "clock tree     xtc_quad"
	@$(QUAD_CORNERS_ENV) $(call pnr_stage,$(QUAD_CTS_TCL),$(QUAD_LOGS)/6_1_cts.log,placement)

$(eval $(call stage,$(QUAD_DIR)/6_2_groute.odb,$(QUAD_CORNERS_COMMON) $(QUAD_DIR)/6_1_cts.odb flow/quad/route_global.tcl))
$(QUAD_DIR)/6_2_groute.odb:
	@echo "global route   xtc_quad"
	@$(QUAD_CORNERS_ENV) $(call pnr_stage,flow/quad/route_global.tcl,$(QUAD_LOGS)/6_2_groute.log,placement)

$(eval $(call stage,$(QUAD_DIR)/6_3_route.odb,$(QUAD_CORNERS_COMMON) $(QUAD_DIR)/6_2_groute.odb flow/quad/route_detail.tcl))
$(QUAD_DIR)/6_3_route.odb:
	@echo "detail route   xtc_quad"
	@$(QUAD_CORNERS_ENV) $(call pnr_stage,flow/quad/route_detail.tcl,$(QUAD_LOGS)/6_3_route.log,routed route_violations antennas)

# The routed layout is extracted at both corners, and the ECO repairs what
# the extracted timing still misses.
define quad_route_extract
$(eval $(call stage,$(QUAD_DIR)/6_3_route_$1.spef,$(FLOW_INPUTS) flow/quad/quad.mk $(QUAD_RULES_$1) $(QUAD_DIR)/6_3_route.odb $(QUAD_EXTRACT_INPUTS)))
$(QUAD_DIR)/6_3_route_$1.spef:
	@printf '%-14s xtc_quad\n' "rc route $1"
	@$(QUAD_ENV) EXTRACT_CORNER=$1 EXTRACT_RULES=$(QUAD_RULES_$1) \
	    EXTRACT_DB=$(QUAD_DIR)/6_3_route.odb EXTRACT_SPEF=$$@ \
	    $$(call $(QUAD_EXTRACT_RUNNER),$(QUAD_EXTRACT_TCL),$(QUAD_LOGS)/6_3_extract_$1.log,)
endef

$(foreach corner,slow fast,$(eval $(call quad_route_extract,$(corner))))

QUAD_ROUTE_SPEF := $(QUAD_DIR)/6_3_route_slow.spef $(QUAD_DIR)/6_3_route_fast.spef

$(eval $(call stage,$(QUAD_DIR)/6_4_eco.odb,$(QUAD_CORNERS_COMMON) $(QUAD_DIR)/6_3_route.odb $(QUAD_ROUTE_SPEF) $(QUAD_RULES_slow) $(QUAD_RULES_fast) flow/common/eco_changes.tcl flow/quad/eco.tcl))
$(QUAD_DIR)/6_4_eco.odb:
	@echo "eco            xtc_quad"
	@$(QUAD_CORNERS_ENV) SLOW_RULES=$(QUAD_RULES_slow) FAST_RULES=$(QUAD_RULES_fast) \
	    $(call pnr_stage,flow/quad/eco.tcl,$(QUAD_LOGS)/6_4_eco.log,placement routed route_violations antennas)

$(eval $(call stage,$(QUAD_DIR)/6_final.odb,$(QUAD_CORNERS_COMMON) $(QUAD_DIR)/6_4_eco.odb flow/quad/final.tcl))
$(QUAD_DIR)/6_final.odb:
	@echo "fill           xtc_quad"
	@$(QUAD_CORNERS_ENV) FILL_CELLS="$(FILL_CELLS)" \
	    $(call pnr_stage,flow/quad/final.tcl,$(QUAD_LOGS)/6_final.log,placement power_grid routed route_violations antennas)

# ===============================================================
# Parasitics and routed timing
# ===============================================================

QUAD_VIEW_ENV := $(QUAD_ENV) FAST_LIB=$(FAST_LIB) TYPICAL_LIB=$(TYPICAL_LIB)

# $(call quad_extract,CORNER) extracts the final layout with the rules of
# CORNER (slow, typical or fast).
define quad_extract
$(eval $(call stage,$(QUAD_DIR)/6_final_$1.spef,$(FLOW_INPUTS) flow/quad/quad.mk $(QUAD_RULES_$1) $(QUAD_DIR)/6_final.odb $(QUAD_EXTRACT_INPUTS)))
$(QUAD_DIR)/6_final_$1.spef:
	@printf '%-14s xtc_quad\n' "rc $1"
	@$(QUAD_VIEW_ENV) EXTRACT_CORNER=$1 EXTRACT_RULES=$(QUAD_RULES_$1) \
	    $$(call $(QUAD_EXTRACT_RUNNER),$(QUAD_EXTRACT_TCL),$(QUAD_LOGS)/6_extract_$1.log,)
endef

# $(call quad_report,MODE,SDC,CORNER) times the final layout in one mode at
# one corner, as sign-off does.
define quad_report
$(eval $(call stage,$(QUAD_REPORTS)/6_timing_$1_$3.rpt,$(FLOW_INPUTS) flow/quad/quad.mk $2 $(QUAD_DIR)/6_final.odb $(QUAD_DIR)/6_final_$3.spef flow/quad/report_routed.tcl))
$(QUAD_REPORTS)/6_timing_$1_$3.rpt:
	@printf '%-14s xtc_quad\n' "sta $1 $3"
	@$(QUAD_VIEW_ENV) FLOW_MODE=$1 REPORT_CORNER=$3 SDC_FILE=$2 \
	    $$(call pnr_stage,flow/quad/report_routed.tcl,$(QUAD_LOGS)/6_timing_$1_$3.log,clocked timed setup hold limits)
endef

$(foreach corner,slow typical fast,$(eval $(call quad_extract,$(corner))))
$(foreach corner,slow fast,$(eval $(call quad_report,func,$(QUAD_SDC),$(corner))))
$(foreach corner,slow fast,$(eval $(call quad_report,shift,$(QUAD_SHIFT_SDC),$(corner))))

QUAD_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(QUAD_REPORTS)/6_timing_$(mode)_$(corner).rpt))

# ===============================================================
# GDS
# ===============================================================

KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

$(eval $(call stage,$(QUAD_DIR)/6_final.gds,$(FLOW_INPUTS) flow/quad/quad.mk $(QUAD_DIR)/6_final.odb flow/quad/stream_gds.py))
$(QUAD_DIR)/6_final.gds:
	@echo "stream gds     xtc_quad"
	@$(KLAYOUT_PYTHON) flow/quad/stream_gds.py --def $(QUAD_DIR)/6_final.def \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) $(SC_LEF) \
	    --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --top xtc_quad --out $@ \
	    > $(QUAD_LOGS)/6_final_gds.log 2>&1 || { cat $(QUAD_LOGS)/6_final_gds.log; exit 1; }

# ===============================================================
# Views for the top
# ===============================================================

$(eval $(call stage,$(QUAD_DIR)/xtc_quad.lef,$(FLOW_INPUTS) flow/quad/quad.mk $(QUAD_SETTINGS) $(QUAD_DIR)/6_final.odb flow/quad/abstract.tcl))
$(QUAD_DIR)/xtc_quad.lef:
	@echo "abstract       xtc_quad"
	@$(QUAD_VIEW_ENV) $(call pnr_stage,flow/quad/abstract.tcl,$(QUAD_LOGS)/6_abstract.log,)

# The timing views are written without the port drivers, which the model
# would count into every arc, and with scan_en free, so that the top finds
# the scan arcs in shift mode as well as the functional ones.
QUAD_VIEW_SDC := $(QUAD_DIR)/xtc_quad_views.sdc

$(eval $(call stage,$(QUAD_VIEW_SDC),flow/quad/quad.mk $(QUAD_SDC)))
$(QUAD_VIEW_SDC):
	@sed -e '/set_driving_cell/d' -e '/set_case_analysis 0 \[get_ports scan_en\]/d' $(QUAD_SDC) > $@

# $(call quad_view,VIEW,CORNER) writes xtc_quad_VIEW.lib at CORNER.
define quad_view
$(eval $(call stage,$(QUAD_DIR)/xtc_quad_$1.lib,$(FLOW_INPUTS) flow/quad/quad.mk $(QUAD_VIEW_SDC) $(QUAD_DIR)/6_final.odb $(QUAD_DIR)/6_final_$2.spef flow/quad/timing_view.tcl))
$(QUAD_DIR)/xtc_quad_$1.lib:
	@printf '%-14s xtc_quad\n' "view $1"
	@$(QUAD_VIEW_ENV) VIEW_CORNER=$2 VIEW_SDC=$(QUAD_VIEW_SDC) VIEW_FILE=$$@ \
	    $$(call pnr_stage,flow/quad/timing_view.tcl,$(QUAD_LOGS)/6_view_$1.log,)
endef

$(eval $(call quad_view,ss,slow))
$(eval $(call quad_view,tt,typical))
$(eval $(call quad_view,ff,fast))

QUAD_VIEWS := $(QUAD_DIR)/xtc_quad.lef $(foreach view,ss tt ff,$(QUAD_DIR)/xtc_quad_$(view).lib)

# ===============================================================
# Entry points of the layout
# ===============================================================

.PHONY: quad-cts quad-groute quad-route quad-final quad-signoff
quad-cts: $(QUAD_DIR)/6_1_cts.odb
quad-groute: $(QUAD_DIR)/6_2_groute.odb
quad-route: $(QUAD_DIR)/6_3_route.odb
quad-final: $(QUAD_DIR)/6_final.gds $(QUAD_VIEWS) $(QUAD_TIMING)

# A whole sign-off run takes 10 to 60 minutes.
quad-signoff: quad-final
	signoff run signoff/xtc_quad.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/xtc_quad
