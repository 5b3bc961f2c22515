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

$(eval $(call stage,$(QUAD_DIR)/2_floorplan.odb,$(QUAD_COMMON) $(QUAD_DIR)/1_synth.v flow/quad/floorplan.tcl))
$(QUAD_DIR)/2_floorplan.odb:
	@echo "floorplan      xtc_quad"
	@$(QUAD_ENV) $(call pnr_stage,flow/quad/floorplan.tcl,$(QUAD_LOGS)/2_floorplan.log,)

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

$(eval $(call stage,$(QUAD_DIR)/5_1_global.odb,$(QUAD_COMMON) $(QUAD_DIR)/4_pdn.odb flow/quad/place_global.tcl))
$(QUAD_DIR)/5_1_global.odb:
	@echo "global place   xtc_quad"
	@$(QUAD_ENV) $(call pnr_stage,flow/quad/place_global.tcl,$(QUAD_LOGS)/5_1_global.log,)

$(eval $(call stage,$(QUAD_DIR)/5_2_stitch.odb,$(QUAD_COMMON) $(QUAD_DIR)/5_1_global.odb flow/quad/scan_stitch.tcl))
$(QUAD_DIR)/5_2_stitch.odb:
	@echo "scan stitch    xtc_quad"
	@$(QUAD_ENV) $(call pnr_stage,flow/quad/scan_stitch.tcl,$(QUAD_LOGS)/5_2_stitch.log,)

$(eval $(call stage,$(QUAD_DIR)/5_place.odb,$(QUAD_COMMON) $(QUAD_DIR)/5_2_stitch.odb flow/quad/place_detail.tcl))
$(QUAD_DIR)/5_place.odb:
	@echo "detail place   xtc_quad"
	@$(QUAD_ENV) $(call pnr_stage,flow/quad/place_detail.tcl,$(QUAD_LOGS)/5_place.log,placement)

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
# 6 Equivalence of the placed netlist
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
