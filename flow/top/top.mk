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

# Scripts that a later release may replace
TOP_FLOORPLAN_TCL := flow/top/floorplan.tcl
TOP_PINS_TCL      := flow/top/pins.tcl
TOP_GLOBAL_TCL    := flow/top/place_global.tcl
TOP_GLOBAL_INPUTS := $(TOP_GLOBAL_TCL)

# Extraction: the partition's script in a layout stage, by default
TOP_EXTRACT_RUNNER := pnr_stage
TOP_EXTRACT_TCL    := flow/quad/extract.tcl
TOP_EXTRACT_INPUTS := $(TOP_EXTRACT_TCL)

# The partition's views come from its own flow. Another folder holding
# xtc_quad.lef and xtc_quad_ss.lib can be named on the command line.
PARTITION_VIEWS ?= $(BUILD_DIR)/xtc_quad
PARTITION_LEF   := $(PARTITION_VIEWS)/xtc_quad.lef
PARTITION_LIB   := $(PARTITION_VIEWS)/xtc_quad_ss.lib

TOP_SRAM_LEF      := $(TOP_MACROS)/$(SRAM_NAME).lef
TOP_SRAM_LIB      := $(TOP_MACROS)/$(SRAM_NAME).lib
TOP_SRAM_FAST_LIB := $(TOP_MACROS)/$(SRAM_NAME)_fast.lib
TOP_PARTITION_LEF := $(TOP_MACROS)/xtc_quad.lef

TOP_ENV := DESIGN_NAME=xtc_top \
           RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_REPORTS) \
           FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_COMMON=flow/common \
           SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
           RTL_FILES="$(TOP_RTL)" RESET_PORTS="rst_vec_n rst_fab_n" THREADS=$(THREADS) \
           $(KIT_ENV) \
           ADDITIONAL_LEFS="$(TOP_SRAM_LEF) $(TOP_PARTITION_LEF)" \
           ADDITIONAL_LIBS="$(TOP_SRAM_LIB) $(PARTITION_LIB)"

TOP_VIEWS  := $(TOP_SRAM_LEF) $(TOP_SRAM_LIB) $(TOP_PARTITION_LEF) $(PARTITION_LIB)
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

# The typical view stands in at the fast corner too. The timer takes a
# library name once, so the fast corner reads a copy under its own name.
$(TOP_SRAM_FAST_LIB): $(TOP_SRAM_LIB)
	@sed '1s/^library *(\([^)]*\))/library (\1_fast)/' $< > $@

# The SRAM LEF gives no antenna gate area, so the router would not protect
# the nets into it. The copy gives each input pin a small one.
$(TOP_SRAM_LEF): $(SRAM_LEF) flow/top/top.mk
	@mkdir -p $(dir $@)
	@awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# The partition's abstract states the gate area of a few inputs on met3,
# where their wires meet the gates inside. The sign-off checker counts it
# on every layer, and read one met2 wire into such a pin over the limit
# that the router's checker passed. The flow reads a copy that states the
# area for every layer, so that antenna repair holds the top's wires into
# the partition to the same rule.
$(TOP_PARTITION_LEF): $(PARTITION_LEF) flow/top/top.mk
	@mkdir -p $(dir $@)
	@sed 's/\(ANTENNAGATEAREA [0-9.]*\) LAYER [a-z0-9]* ;/\1 ;/' $< > $@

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

$(eval $(call stage,$(TOP_DIR)/2_floorplan.odb,$(TOP_COMMON) $(TOP_DIR)/1_synth.v $(TOP_FLOORPLAN_TCL)))
$(TOP_DIR)/2_floorplan.odb:
	@echo "floorplan      xtc_top"
	@$(TOP_ENV) $(call pnr_stage,$(TOP_FLOORPLAN_TCL),$(TOP_LOGS)/2_floorplan.log,)

# ===============================================================
# 3 Scan flip-flops
# ===============================================================

# The partition's swap serves unchanged: it names no clock or chain.
$(eval $(call stage,$(TOP_DIR)/3_scan.odb,$(TOP_COMMON) $(TOP_DIR)/2_floorplan.odb flow/quad/scan_swap.tcl))
$(TOP_DIR)/3_scan.odb:
	@echo "scan swap      xtc_top"
	@$(TOP_ENV) $(call pnr_stage,flow/quad/scan_swap.tcl,$(TOP_LOGS)/3_scan.log,)

# ===============================================================
# 4 Power grid and pins
# ===============================================================

$(eval $(call stage,$(TOP_DIR)/4_1_pdn.odb,$(TOP_COMMON) $(TOP_DIR)/3_scan.odb flow/top/pdn.tcl))
$(TOP_DIR)/4_1_pdn.odb:
	@echo "power grid     xtc_top"
	@$(TOP_ENV) $(call pnr_stage,flow/top/pdn.tcl,$(TOP_LOGS)/4_1_pdn.log,power_grid)

$(eval $(call stage,$(TOP_DIR)/4_2_pins.odb,$(TOP_COMMON) $(TOP_DIR)/4_1_pdn.odb $(TOP_PINS_TCL)))
$(TOP_DIR)/4_2_pins.odb:
	@echo "pins           xtc_top"
	@$(TOP_ENV) $(call pnr_stage,$(TOP_PINS_TCL),$(TOP_LOGS)/4_2_pins.log,)

# ===============================================================
# 5 Placement
# ===============================================================

$(eval $(call stage,$(TOP_DIR)/5_1_global.odb,$(TOP_COMMON) $(TOP_DIR)/4_2_pins.odb $(TOP_GLOBAL_INPUTS)))
$(TOP_DIR)/5_1_global.odb:
	@echo "global place   xtc_top"
	@$(TOP_ENV) $(call pnr_stage,$(TOP_GLOBAL_TCL),$(TOP_LOGS)/5_1_global.log,)

$(eval $(call stage,$(TOP_DIR)/5_2_stitch.odb,$(TOP_COMMON) $(TOP_DIR)/5_1_global.odb flow/top/scan_stitch.tcl))
$(TOP_DIR)/5_2_stitch.odb:
	@echo "scan stitch    xtc_top"
	@$(TOP_ENV) $(call pnr_stage,flow/top/scan_stitch.tcl,$(TOP_LOGS)/5_2_stitch.log,)

$(eval $(call stage,$(TOP_DIR)/5_place.odb,$(TOP_COMMON) $(TOP_DIR)/5_2_stitch.odb flow/top/place_detail.tcl))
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
# 6 Clock trees, routing and final layout
# ===============================================================

# Extraction rules of each corner: maximum RC with the slow cells, minimum
# RC with the fast ones.
TOP_RULES_DIR     := $(PDK_ROOT)/sky130A/libs.tech/openlane
TOP_RULES_slow    := $(TOP_RULES_DIR)/rules.openrcx.sky130A.max.calibre
TOP_RULES_typical := $(TOP_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
TOP_RULES_fast    := $(TOP_RULES_DIR)/rules.openrcx.sky130A.min.calibre

PARTITION_FAST_LIB := $(PARTITION_VIEWS)/xtc_quad_ff.lib
PARTITION_GDS      := $(PARTITION_VIEWS)/6_final.gds

# The top tree's own skew bound. The partitions add their own, and the
# block holds 0.7 ns in all.
TOP_CLOCK_MAX_SKEW := 0.20

# From the clock tree on, each stage times one mode at the slow and the
# fast corner in one session, with the SRAM's typical view at both.
TOP_CORNERS_ENV    := $(TOP_ENV) FLOW_MODE=func FAST_LIB=$(FAST_LIB) \
                      SRAM_SLOW_LIB=$(TOP_SRAM_LIB) SRAM_FAST_LIB=$(TOP_SRAM_FAST_LIB) \
                      PARTITION_SLOW_LIB=$(PARTITION_LIB) PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) \
                      ESTIMATE_RULES=$(TOP_RULES_slow) CLOCK_MAX_SKEW=$(TOP_CLOCK_MAX_SKEW)
TOP_CORNERS_COMMON := $(TOP_COMMON) $(TOP_SRAM_FAST_LIB) $(PARTITION_FAST_LIB) flow/top/open_corners.tcl

$(eval $(call stage,$(TOP_DIR)/6_1_htree.odb,$(TOP_COMMON) $(TOP_DIR)/5_place.odb flow/top/htree.tcl))
$(TOP_DIR)/6_1_htree.odb:
	@echo "h-tree         xtc_top"
	@$(TOP_ENV) $(call pnr_stage,flow/top/htree.tcl,$(TOP_LOGS)/6_1_htree.log,placement)

$(eval $(call stage,$(TOP_DIR)/6_2_cts.odb,$(TOP_CORNERS_COMMON) $(TOP_DIR)/6_1_htree.odb flow/top/cts.tcl))
$(TOP_DIR)/6_2_cts.odb:
	@echo "clock trees    xtc_top"
	@$(TOP_CORNERS_ENV) $(call pnr_stage,flow/top/cts.tcl,$(TOP_LOGS)/6_2_cts.log,placement)

# Scan shift mode holds the clocks in phase: its hold repair has a stage
# of its own.
$(eval $(call stage,$(TOP_DIR)/6_3_shift.odb,$(TOP_CORNERS_COMMON) $(TOP_SHIFT_SDC) $(TOP_DIR)/6_2_cts.odb flow/top/repair_shift.tcl))
$(TOP_DIR)/6_3_shift.odb:
	@echo "shift hold     xtc_top"
	@$(TOP_CORNERS_ENV) FLOW_MODE=shift SDC_FILE=$(TOP_SHIFT_SDC) \
	    $(call pnr_stage,flow/top/repair_shift.tcl,$(TOP_LOGS)/6_3_shift.log,placement)

$(eval $(call stage,$(TOP_DIR)/6_4_groute.odb,$(TOP_CORNERS_COMMON) $(TOP_DIR)/6_3_shift.odb flow/top/drawn_nets.tcl flow/top/route_global.tcl))
$(TOP_DIR)/6_4_groute.odb:
	@echo "global route   xtc_top"
	@$(TOP_CORNERS_ENV) $(call pnr_stage,flow/top/route_global.tcl,$(TOP_LOGS)/6_4_groute.log,placement)

$(eval $(call stage,$(TOP_DIR)/6_5_route.odb,$(TOP_CORNERS_COMMON) $(TOP_DIR)/6_4_groute.odb flow/top/drawn_nets.tcl flow/top/route_detail.tcl))
$(TOP_DIR)/6_5_route.odb:
	@echo "detail route   xtc_top"
	@$(TOP_CORNERS_ENV) $(call pnr_stage,flow/top/route_detail.tcl,$(TOP_LOGS)/6_5_route.log,routed route_violations antennas)

# The routed top is extracted at both corners, by the partition's
# extraction script, and the ECO repairs what the extracted timing still
# misses.
define top_route_extract
$(eval $(call stage,$(TOP_DIR)/6_5_route_$1.spef,$(FLOW_INPUTS) flow/top/top.mk $(TOP_RULES_$1) $(TOP_DIR)/6_5_route.odb $(TOP_EXTRACT_INPUTS)))
$(TOP_DIR)/6_5_route_$1.spef:
	@printf '%-14s xtc_top\n' "rc route $1"
	@$(TOP_ENV) EXTRACT_CORNER=$1 EXTRACT_RULES=$(TOP_RULES_$1) \
	    EXTRACT_DB=$(TOP_DIR)/6_5_route.odb EXTRACT_SPEF=$$@ \
	    $$(call $(TOP_EXTRACT_RUNNER),$(TOP_EXTRACT_TCL),$(TOP_LOGS)/6_5_extract_$1.log,)
endef

$(foreach corner,slow fast,$(eval $(call top_route_extract,$(corner))))

TOP_ROUTE_SPEF := $(TOP_DIR)/6_5_route_slow.spef $(TOP_DIR)/6_5_route_fast.spef

$(eval $(call stage,$(TOP_DIR)/6_6_eco.odb,$(TOP_CORNERS_COMMON) $(TOP_DIR)/6_5_route.odb $(TOP_ROUTE_SPEF) $(TOP_RULES_slow) $(TOP_RULES_fast) flow/common/eco_changes.tcl flow/top/drawn_nets.tcl flow/top/eco.tcl))
$(TOP_DIR)/6_6_eco.odb:
	@echo "eco            xtc_top"
	@$(TOP_CORNERS_ENV) SLOW_RULES=$(TOP_RULES_slow) FAST_RULES=$(TOP_RULES_fast) \
	    $(call pnr_stage,flow/top/eco.tcl,$(TOP_LOGS)/6_6_eco.log,placement routed route_violations antennas)

# The layout that the fill stage takes: the ECO's, unless a later release
# repairs it once more.
TOP_FILL_INPUT ?= $(TOP_DIR)/6_6_eco.odb

$(eval $(call stage,$(TOP_DIR)/6_final.odb,$(TOP_CORNERS_COMMON) $(TOP_FILL_INPUT) flow/top/final.tcl))
$(TOP_DIR)/6_final.odb:
	@echo "fill           xtc_top"
	@$(TOP_CORNERS_ENV) FILL_INPUT=$(TOP_FILL_INPUT) FILL_CELLS="$(FILL_CELLS)" \
	    $(call pnr_stage,flow/top/final.tcl,$(TOP_LOGS)/6_final.log,placement power_grid routed route_violations antennas)

# ===============================================================
# Parasitics and routed timing
# ===============================================================

TOP_CELL_LIB_slow      := $(SLOW_LIB)
TOP_CELL_LIB_fast      := $(FAST_LIB)
TOP_PARTITION_LIB_slow := $(PARTITION_LIB)
TOP_PARTITION_LIB_fast := $(PARTITION_FAST_LIB)

# $(call top_extract,CORNER) extracts the final layout with the rules of
# CORNER (slow, typical or fast), by the partition's extraction script.
define top_extract
$(eval $(call stage,$(TOP_DIR)/6_final_$1.spef,$(FLOW_INPUTS) flow/top/top.mk $(TOP_RULES_$1) $(TOP_DIR)/6_final.odb $(TOP_EXTRACT_INPUTS)))
$(TOP_DIR)/6_final_$1.spef:
	@printf '%-14s xtc_top\n' "rc $1"
	@$(TOP_ENV) EXTRACT_CORNER=$1 EXTRACT_RULES=$(TOP_RULES_$1) \
	    $$(call $(TOP_EXTRACT_RUNNER),$(TOP_EXTRACT_TCL),$(TOP_LOGS)/6_extract_$1.log,)
endef

# $(call top_report,MODE,SDC,CORNER) times the final layout in one mode at
# one corner, as sign-off does.
define top_report
$(eval $(call stage,$(TOP_REPORTS)/6_timing_$1_$3.rpt,$(FLOW_INPUTS) flow/top/top.mk $2 $(TOP_VIEWS) $(TOP_PARTITION_LIB_$3) $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_$3.spef flow/top/clock_arrivals.tcl flow/top/report_routed.tcl))
$(TOP_REPORTS)/6_timing_$1_$3.rpt:
	@printf '%-14s xtc_top\n' "sta $1 $3"
	@$(TOP_ENV) FLOW_MODE=$1 REPORT_CORNER=$3 SDC_FILE=$2 CELL_LIB=$(TOP_CELL_LIB_$3) \
	    SRAM_VIEW=$(TOP_SRAM_LIB) PARTITION_VIEW=$(TOP_PARTITION_LIB_$3) \
	    $$(call pnr_stage,flow/top/report_routed.tcl,$(TOP_LOGS)/6_timing_$1_$3.log,clocked timed setup hold limits)
endef

$(foreach corner,slow typical fast,$(eval $(call top_extract,$(corner))))
$(foreach corner,slow fast,$(eval $(call top_report,func,$(TOP_SDC),$(corner))))
$(foreach corner,slow fast,$(eval $(call top_report,shift,$(TOP_SHIFT_SDC),$(corner))))

TOP_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_REPORTS)/6_timing_$(mode)_$(corner).rpt))

# ===============================================================
# GDS
# ===============================================================

$(eval $(call stage,$(TOP_DIR)/6_final.gds,$(FLOW_INPUTS) flow/top/top.mk $(TOP_DIR)/6_final.odb $(TOP_SRAM_LEF) $(SRAM_GDS) $(TOP_PARTITION_LEF) $(PARTITION_GDS) flow/top/stream_gds.py))
$(TOP_DIR)/6_final.gds:
	@echo "stream gds     xtc_top"
	@$(KLAYOUT_PYTHON) flow/top/stream_gds.py --def $(TOP_DIR)/6_final.def \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) $(SC_LEF) $(TOP_SRAM_LEF) $(TOP_PARTITION_LEF) \
	    --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --macros $(SRAM_GDS) --blocks $(PARTITION_GDS) \
	    --top xtc_top --out $@ > $(TOP_LOGS)/6_final_gds.log 2>&1 \
	    || { cat $(TOP_LOGS)/6_final_gds.log; exit 1; }

# ===============================================================
# Early sign-off of the synthesized top
# ===============================================================

# The top is not placed on every landing, so its constraints are held to
# their limits on the synthesized netlist.
.PHONY: top-early
top-early: $(TOP_DIR)/1_synth.v
	signoff run signoff/xtc_top.toml --early $(TOP_DIR)/1_synth.v --out $(BUILD_DIR)/signoff/xtc_top.early

# ===============================================================
# Pictures
# ===============================================================

$(TOP_REPORTS)/5_place.png: $(TOP_DIR)/5_place.odb flow/top/picture.py
	@echo "picture        xtc_top"
	@python3 flow/top/picture.py --def $(TOP_DIR)/5_place.def --lef $(SC_LEF) \
	    --lef $(TOP_SRAM_LEF) --lef $(TOP_PARTITION_LEF) $@

$(TOP_REPORTS)/6_final.png: $(TOP_DIR)/6_final.gds flow/top/layout_picture.py
	@echo "picture        xtc_top routed"
	@$(KLAYOUT_PYTHON) flow/top/layout_picture.py --gds $(TOP_DIR)/6_final.gds --top xtc_top $@

# ===============================================================
# Entry points
# ===============================================================

.PHONY: top-synth top-floorplan top-place top-picture top-cts top-groute top-route top-final top-signoff top-clean

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/4_2_pins.odb
top-place: $(TOP_REPORTS)/5_checks_func.rpt $(TOP_REPORTS)/5_checks_shift.rpt
top-picture: $(TOP_REPORTS)/5_place.png
top-cts: $(TOP_DIR)/6_3_shift.odb
top-groute: $(TOP_DIR)/6_4_groute.odb
top-route: $(TOP_DIR)/6_5_route.odb
top-final: $(TOP_DIR)/6_final.gds $(TOP_TIMING) $(TOP_REPORTS)/6_final.png

# A whole sign-off run of the top takes about a quarter of an hour.
top-signoff: top-final
	signoff run signoff/xtc_top.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/xtc_top

top-clean:
	rm -rf $(TOP_DIR)
