# ---------------------------------------------------------------
# top.mk   Stages of the xtc_top level
# ---------------------------------------------------------------

TOP_DIR     := $(BUILD_DIR)/xtc_top
TOP_REPORTS := $(TOP_DIR)/reports
TOP_LOGS    := $(TOP_DIR)/logs
TOP_MACROS  := $(TOP_DIR)/macros

TOP_RTL       := rtl/xtc_pkg.sv \
                 $(sort $(filter-out rtl/xtc_pkg.sv $(wildcard rtl/xtc_quad*.sv),$(wildcard rtl/*.sv)))
TOP_SDC       := constraints/xtc_top_func.sdc
TOP_SHIFT_SDC := constraints/xtc_top_shift.sdc
TOP_SETTINGS  := flow/top/settings.tcl

# The partition's views come from its own flow. Another folder holding
# xtc_quad.lef and xtc_quad_ss.lib can be named on the command line.
PARTITION_VIEWS ?= $(BUILD_DIR)/xtc_quad
PARTITION_LEF   := $(PARTITION_VIEWS)/xtc_quad.lef
PARTITION_LIB   := $(PARTITION_VIEWS)/xtc_quad_ss.lib

TOP_SRAM_LEF := $(TOP_MACROS)/$(SRAM_NAME).lef
TOP_SRAM_LIB := $(TOP_MACROS)/$(SRAM_NAME).lib

TOP_ENV := DESIGN_NAME=xtc_top \
           RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_REPORTS) \
           FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_COMMON=flow/common \
           SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
           RTL_FILES="$(TOP_RTL)" RESET_PORTS="rst_vec_n rst_fab_n" THREADS=$(THREADS) \
           $(KIT_ENV) \
           ADDITIONAL_LEFS="$(TOP_SRAM_LEF) $(PARTITION_LEF)" \
           ADDITIONAL_LIBS="$(TOP_SRAM_LIB) $(PARTITION_LIB)"

TOP_VIEWS  := $(TOP_SRAM_LEF) $(TOP_SRAM_LIB) $(PARTITION_LEF) $(PARTITION_LIB)
TOP_COMMON := $(FLOW_INPUTS) flow/top/top.mk flow/common/open.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_VIEWS)

# ===============================================================
# SRAM views for the flow
# ===============================================================

# The SRAM Liberty limits addr and wmask to a 0.04 ns transition, which
# no cell meets at the slow corner and which stops repair. The flow reads a
# copy that limits them to 0.5 ns, the view's default for its other pins.
# The copy also drops default_connection_class, which the timer does not
# know.
$(TOP_SRAM_LIB): $(SRAM_LIB) flow/top/top.mk
	@mkdir -p $(dir $@)
	@sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' -e '/default_connection_class/d' $< > $@

# The SRAM LEF gives no antenna gate area, so the router would not protect
# the nets into it. The copy gives each input pin a small one.
$(TOP_SRAM_LEF): $(SRAM_LEF) flow/top/top.mk
	@mkdir -p $(dir $@)
	@awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# ===============================================================
# 1 Synthesis
# ===============================================================

# The partitions and SRAMs are black boxes, read from their Liberty.
$(eval $(call stage,$(TOP_DIR)/1_synth.v,$(FLOW_INPUTS) flow/top/top.mk $(TOP_RTL) $(TOP_SDC) $(TOP_SRAM_LIB) $(PARTITION_LIB) tools/synth.tcl))
$(TOP_DIR)/1_synth.v:
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	@echo "synthesis      xtc_top"
	@rm -rf $(TOP_DIR)/1_synth.stages
	@$(TOP_ENV) $(call synthesize,$(TOP_LOGS)/1_synth.log)
	@cp $(TOP_SDC) $(TOP_DIR)/1_synth.sdc

# ===============================================================
# 2 Floorplan
# ===============================================================

$(eval $(call stage,$(TOP_DIR)/2_floorplan.odb,$(TOP_COMMON) $(TOP_DIR)/1_synth.v flow/top/floorplan.tcl))
$(TOP_DIR)/2_floorplan.odb:
	@echo "floorplan      xtc_top"
	@$(TOP_ENV) $(call pnr_stage,flow/top/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log,)

# ===============================================================
# 3 Power grid
# ===============================================================

$(eval $(call stage,$(TOP_DIR)/3_pdn.odb,$(TOP_COMMON) $(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl))
$(TOP_DIR)/3_pdn.odb:
	@echo "power grid     xtc_top"
	@$(TOP_ENV) $(call pnr_stage,flow/top/pdn.tcl,$(TOP_LOGS)/3_pdn.log,power_grid)

# ===============================================================
# 4 Pins
# ===============================================================

$(eval $(call stage,$(TOP_DIR)/4_pins.odb,$(TOP_COMMON) $(TOP_DIR)/3_pdn.odb flow/top/pins.tcl))
$(TOP_DIR)/4_pins.odb:
	@echo "pins           xtc_top"
	@$(TOP_ENV) $(call pnr_stage,flow/top/pins.tcl,$(TOP_LOGS)/4_pins.log,)

# ===============================================================
# 5 Placement
# ===============================================================

$(eval $(call stage,$(TOP_DIR)/5_1_global.odb,$(TOP_COMMON) $(TOP_DIR)/4_pins.odb flow/top/place_global.tcl))
$(TOP_DIR)/5_1_global.odb:
	@echo "global place   xtc_top"
	@$(TOP_ENV) $(call pnr_stage,flow/top/place_global.tcl,$(TOP_LOGS)/5_1_global.log,)

$(eval $(call stage,$(TOP_DIR)/5_place.odb,$(TOP_COMMON) $(TOP_DIR)/5_1_global.odb flow/top/place_detail.tcl))
$(TOP_DIR)/5_place.odb:
	@echo "detail place   xtc_top"
	@$(TOP_ENV) $(call pnr_stage,flow/top/place_detail.tcl,$(TOP_LOGS)/5_place.log,placement power_grid)

# Constraints of both modes against the placed top, by the partition's
# checks of placement, supplies and constrained endpoints
TOP_CHECKS := placement power_grid clocked timed

$(eval $(call stage,$(TOP_REPORTS)/5_checks_func.rpt,$(TOP_COMMON) $(TOP_DIR)/5_place.odb flow/quad/check_place.tcl))
$(TOP_REPORTS)/5_checks_func.rpt:
	@echo "checks func    xtc_top"
	@$(TOP_ENV) FLOW_MODE=func \
	    $(call pnr_stage,flow/quad/check_place.tcl,$(TOP_LOGS)/5_checks_func.log,$(TOP_CHECKS))

$(eval $(call stage,$(TOP_REPORTS)/5_checks_shift.rpt,$(TOP_COMMON) $(TOP_SHIFT_SDC) $(TOP_DIR)/5_place.odb flow/quad/check_place.tcl))
$(TOP_REPORTS)/5_checks_shift.rpt:
	@echo "checks shift   xtc_top"
	@$(TOP_ENV) FLOW_MODE=shift SDC_FILE=$(TOP_SHIFT_SDC) \
	    $(call pnr_stage,flow/quad/check_place.tcl,$(TOP_LOGS)/5_checks_shift.log,$(TOP_CHECKS))

# ===============================================================
# Picture
# ===============================================================

$(TOP_REPORTS)/5_place.png: $(TOP_DIR)/5_place.odb flow/top/picture.py
	@echo "picture        xtc_top"
	@python3 flow/top/picture.py --def $(TOP_DIR)/5_place.def --lef $(SC_LEF) \
	    --lef $(TOP_SRAM_LEF) --lef $(PARTITION_LEF) $@

# ===============================================================
# Entry points
# ===============================================================

.PHONY: top-synth top-floorplan top-place top-picture top-clean

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/4_pins.odb
top-place: $(TOP_REPORTS)/5_checks_func.rpt $(TOP_REPORTS)/5_checks_shift.rpt
top-picture: $(TOP_REPORTS)/5_place.png

top-clean:
	rm -rf $(TOP_DIR)
