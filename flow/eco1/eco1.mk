# ---------------------------------------------------------------
# eco1.mk   ECO 1 on the routed release 1.0 databases
# ---------------------------------------------------------------

ECO1_DIR     := $(BUILD_DIR)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCH   := eco/eco1.patch
ECO1_QUAD    := $(ECO1_DIR)/xtc_quad
ECO1_TOP     := $(ECO1_DIR)/xtc_top
ECO1_REPORTS := $(ECO1_QUAD)/reports
ECO1_LOGS    := $(ECO1_QUAD)/logs

# ===============================================================
# Patched sources
# ===============================================================

# Release 1.0's sources stay as committed. The patch is applied to a copy,
# which the ECO's synthesis, testbench and sign-off read.
ECO1_BASE_SOURCES := $(sort $(wildcard rtl/*.sv tb/* model/*.py tests/*.py tests/cases/*))

# The vector files of the copy are written again by its patched generator,
# with the options that release 1.0's files name in their first line.
ECO1_CASE_OPTIONS := --aggressors 8 --seed 1 --random-cycles 40
ECO1_STAMP        := $(ECO1_DIR)/src.patched

$(eval $(call stage,$(ECO1_STAMP),$(ECO1_PATCH) $(ECO1_BASE_SOURCES) flow/eco1/eco1.mk))
$(ECO1_STAMP):
	@echo "patch          eco1"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model tests $(ECO1_SRC)/
	@patch -d $(ECO1_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $(ECO1_PATCH) \
	    || { echo "eco1: $(ECO1_PATCH) does not apply"; exit 1; }
	@cd $(ECO1_SRC) && python3 model/gen_cases.py $(ECO1_CASE_OPTIONS) --output tests/cases > /dev/null
	@touch $@

# The list is taken from the committed sources, not from QUAD_RTL. A
# release's partition make sets QUAD_RTL to its own copy, and the rule
# below would then make that copy wait for ECO 1's patch.
ECO1_QUAD_RTL := $(addprefix $(ECO1_SRC)/,rtl/xtc_pkg.sv $(sort $(wildcard rtl/xtc_quad*.sv)) rtl/xtc_clock_gate.sv)

$(ECO1_QUAD_RTL): $(ECO1_STAMP) ;

.PHONY: eco1-src
eco1-src: $(ECO1_STAMP)

# ===============================================================
# Synthesis of the patched partition
# ===============================================================

ECO1_QUAD_ENV := $(QUAD_ENV) RESULTS_DIR=$(ECO1_QUAD) REPORTS_DIR=$(ECO1_REPORTS) \
                 RTL_FILES="$(ECO1_QUAD_RTL)"

$(eval $(call stage,$(ECO1_QUAD)/1_synth.v,$(FLOW_INPUTS) flow/eco1/eco1.mk $(ECO1_QUAD_RTL) $(QUAD_SDC) tools/synth.tcl))
$(ECO1_QUAD)/1_synth.v:
	@mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	@echo "synthesis      xtc_quad eco1"
	@rm -rf $(ECO1_QUAD)/1_synth.stages
	@$(ECO1_QUAD_ENV) $(call synthesize,$(ECO1_LOGS)/1_synth.log)

# ===============================================================
# Cones of the changed registers
# ===============================================================

# Slot 2v+1's time in each channel's reorder stage
ECO1_REGISTERS := u_reorder\.out_(coarse|fine)\[[5-9]\]

$(eval $(call stage,$(ECO1_QUAD)/7_cones.tcl,flow/eco1/eco1.mk $(ECO1_QUAD)/1_synth.v flow/eco1/cone.py))
$(ECO1_QUAD)/7_cones.tcl:
	@echo "cones          xtc_quad eco1"
	@python3 flow/eco1/cone.py --netlist $(ECO1_QUAD)/1_synth.v --lef $(SC_LEF) \
	    --registers '$(ECO1_REGISTERS)' --out $@ > $(ECO1_REPORTS)/7_cones.rpt \
	    || { cat $(ECO1_REPORTS)/7_cones.rpt; rm -f $@; exit 1; }

# ===============================================================
# Patch of the routed partition
# ===============================================================

# The patched layout takes the name of the routed stage, so that release
# 1.0's repair, fill, extraction and view scripts run on it unchanged.
ECO1_CORNERS_ENV := $(QUAD_CORNERS_ENV) RESULTS_DIR=$(ECO1_QUAD) REPORTS_DIR=$(ECO1_REPORTS)

$(eval $(call stage,$(ECO1_QUAD)/6_3_route.odb,$(QUAD_CORNERS_COMMON) $(QUAD_DIR)/6_final.odb $(ECO1_QUAD)/7_cones.tcl flow/common/eco_changes.tcl flow/eco1/patch.tcl))
$(ECO1_QUAD)/6_3_route.odb:
	@echo "patch layout   xtc_quad eco1"
	@$(ECO1_CORNERS_ENV) ECO_START=$(QUAD_DIR)/6_final.odb ECO_CONES=$(ECO1_QUAD)/7_cones.tcl \
	    $(call pnr_stage,flow/eco1/patch.tcl,$(ECO1_LOGS)/7_patch.log,placement routed route_violations antennas)

# ===============================================================
# Extraction, repair and fill
# ===============================================================

# From here on the stage scripts are release 1.0's, run in the ECO's
# folder.
ECO1_VIEW_ENV := $(QUAD_VIEW_ENV) RESULTS_DIR=$(ECO1_QUAD) REPORTS_DIR=$(ECO1_REPORTS)

define eco1_route_extract
$(eval $(call stage,$(ECO1_QUAD)/6_3_route_$1.spef,$(FLOW_INPUTS) flow/eco1/eco1.mk $(QUAD_RULES_$1) $(ECO1_QUAD)/6_3_route.odb flow/quad/extract.tcl))
$(ECO1_QUAD)/6_3_route_$1.spef:
	@printf '%-14s xtc_quad eco1\n' "rc patch $1"
	@$(ECO1_VIEW_ENV) EXTRACT_CORNER=$1 EXTRACT_RULES=$(QUAD_RULES_$1) \
	    EXTRACT_DB=$(ECO1_QUAD)/6_3_route.odb EXTRACT_SPEF=$$@ \
	    $$(call pnr_stage,flow/quad/extract.tcl,$(ECO1_LOGS)/7_extract_$1.log,)
endef

$(foreach corner,slow fast,$(eval $(call eco1_route_extract,$(corner))))

ECO1_ROUTE_SPEF := $(ECO1_QUAD)/6_3_route_slow.spef $(ECO1_QUAD)/6_3_route_fast.spef

$(eval $(call stage,$(ECO1_QUAD)/6_4_eco.odb,$(QUAD_CORNERS_COMMON) $(ECO1_QUAD)/6_3_route.odb $(ECO1_ROUTE_SPEF) $(QUAD_RULES_slow) $(QUAD_RULES_fast) flow/common/eco_changes.tcl flow/quad/eco.tcl))
$(ECO1_QUAD)/6_4_eco.odb:
	@echo "eco repair     xtc_quad eco1"
	@$(ECO1_CORNERS_ENV) SLOW_RULES=$(QUAD_RULES_slow) FAST_RULES=$(QUAD_RULES_fast) \
	    $(call pnr_stage,flow/quad/eco.tcl,$(ECO1_LOGS)/7_eco.log,placement routed route_violations antennas)

$(eval $(call stage,$(ECO1_QUAD)/6_final.odb,$(QUAD_CORNERS_COMMON) $(ECO1_QUAD)/6_4_eco.odb flow/quad/final.tcl))
$(ECO1_QUAD)/6_final.odb:
	@echo "fill           xtc_quad eco1"
	@$(ECO1_CORNERS_ENV) FILL_CELLS="$(FILL_CELLS)" \
	    $(call pnr_stage,flow/quad/final.tcl,$(ECO1_LOGS)/7_final.log,placement power_grid routed route_violations antennas)

# ===============================================================
# Parasitics and routed timing
# ===============================================================

define eco1_extract
$(eval $(call stage,$(ECO1_QUAD)/6_final_$1.spef,$(FLOW_INPUTS) flow/eco1/eco1.mk $(QUAD_RULES_$1) $(ECO1_QUAD)/6_final.odb flow/quad/extract.tcl))
$(ECO1_QUAD)/6_final_$1.spef:
	@printf '%-14s xtc_quad eco1\n' "rc $1"
	@$(ECO1_VIEW_ENV) EXTRACT_CORNER=$1 EXTRACT_RULES=$(QUAD_RULES_$1) \
	    $$(call pnr_stage,flow/quad/extract.tcl,$(ECO1_LOGS)/7_extract_final_$1.log,)
endef

define eco1_report
$(eval $(call stage,$(ECO1_REPORTS)/6_timing_$1_$3.rpt,$(FLOW_INPUTS) flow/eco1/eco1.mk $2 $(ECO1_QUAD)/6_final.odb $(ECO1_QUAD)/6_final_$3.spef flow/quad/report_routed.tcl))
$(ECO1_REPORTS)/6_timing_$1_$3.rpt:
	@printf '%-14s xtc_quad eco1\n' "sta $1 $3"
	@$(ECO1_VIEW_ENV) FLOW_MODE=$1 REPORT_CORNER=$3 SDC_FILE=$2 \
	    $$(call pnr_stage,flow/quad/report_routed.tcl,$(ECO1_LOGS)/7_timing_$1_$3.log,clocked timed setup hold limits)
endef

$(foreach corner,slow typical fast,$(eval $(call eco1_extract,$(corner))))
$(foreach corner,slow fast,$(eval $(call eco1_report,func,$(QUAD_SDC),$(corner))))
$(foreach corner,slow fast,$(eval $(call eco1_report,shift,$(QUAD_SHIFT_SDC),$(corner))))

ECO1_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO1_REPORTS)/6_timing_$(mode)_$(corner).rpt))

# ===============================================================
# GDS
# ===============================================================

# The stream carries a fixed time, the commit's, so that two builds of one
# commit give equal files.
$(eval $(call stage,$(ECO1_QUAD)/6_final.gds,$(FLOW_INPUTS) flow/eco1/eco1.mk $(ECO1_QUAD)/6_final.odb flow/quad/stream_gds.py flow/common/gds_time.py))
$(ECO1_QUAD)/6_final.gds:
	@echo "stream gds     xtc_quad eco1"
	@$(KLAYOUT_PYTHON) flow/quad/stream_gds.py --def $(ECO1_QUAD)/6_final.def \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) $(SC_LEF) \
	    --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --top xtc_quad --out $@ \
	    > $(ECO1_LOGS)/7_final_gds.log 2>&1 || { cat $(ECO1_LOGS)/7_final_gds.log; exit 1; }
	@python3 flow/common/gds_time.py --epoch $(gds_epoch) $@

# ===============================================================
# Views for the top
# ===============================================================

$(eval $(call stage,$(ECO1_QUAD)/xtc_quad.lef,$(FLOW_INPUTS) flow/eco1/eco1.mk $(QUAD_SETTINGS) $(ECO1_QUAD)/6_final.odb flow/quad/abstract.tcl))
$(ECO1_QUAD)/xtc_quad.lef:
	@echo "abstract       xtc_quad eco1"
	@$(ECO1_VIEW_ENV) $(call pnr_stage,flow/quad/abstract.tcl,$(ECO1_LOGS)/7_abstract.log,)

define eco1_view
$(eval $(call stage,$(ECO1_QUAD)/xtc_quad_$1.lib,$(FLOW_INPUTS) flow/eco1/eco1.mk $(QUAD_VIEW_SDC) $(ECO1_QUAD)/6_final.odb $(ECO1_QUAD)/6_final_$2.spef flow/quad/timing_view.tcl))
$(ECO1_QUAD)/xtc_quad_$1.lib:
	@printf '%-14s xtc_quad eco1\n' "view $1"
	@$(ECO1_VIEW_ENV) VIEW_CORNER=$2 VIEW_SDC=$(QUAD_VIEW_SDC) VIEW_FILE=$$@ \
	    $$(call pnr_stage,flow/quad/timing_view.tcl,$(ECO1_LOGS)/7_view_$1.log,)
endef

$(eval $(call eco1_view,ss,slow))
$(eval $(call eco1_view,tt,typical))
$(eval $(call eco1_view,ff,fast))

ECO1_VIEWS := $(ECO1_QUAD)/xtc_quad.lef $(foreach view,ss tt ff,$(ECO1_QUAD)/xtc_quad_$(view).lib)

# The chains are those of release 1.0, since no flop is added or moved.
$(ECO1_QUAD)/5_2_scan_chains.txt: $(QUAD_DIR)/5_2_scan_chains.txt
	@cp $< $@

.PHONY: eco1-quad-final
eco1-quad-final: $(ECO1_QUAD)/6_final.gds $(ECO1_VIEWS) $(ECO1_TIMING) $(ECO1_QUAD)/5_2_scan_chains.txt

# ===============================================================
# Top
# ===============================================================

# The top's release 1.0 layout is timed with the patched partition's views,
# and repaired only where they leave a violation. Its wires and their
# parasitics are release 1.0's.
ECO1_TOP_REPORTS := $(ECO1_TOP)/reports
ECO1_TOP_LOGS    := $(ECO1_TOP)/logs
ECO1_TOP_COPIES  := 5_2_scan_chains.txt $(foreach corner,slow typical fast,6_final_$(corner).spef)

$(foreach file,$(ECO1_TOP_COPIES),$(ECO1_TOP)/$(file)): $(ECO1_TOP)/%: $(TOP_DIR)/%
	@mkdir -p $(ECO1_TOP_REPORTS) $(ECO1_TOP_LOGS)
	@cp $< $@

ECO1_TOP_ENV := $(TOP_ENV) RESULTS_DIR=$(ECO1_TOP) REPORTS_DIR=$(ECO1_TOP_REPORTS) \
                ADDITIONAL_LIBS="$(TOP_SRAM_LIB) $(ECO1_QUAD)/xtc_quad_ss.lib"

$(eval $(call stage,$(ECO1_TOP)/6_final.odb,$(TOP_CORNERS_COMMON) $(ECO1_QUAD)/xtc_quad_ss.lib $(ECO1_QUAD)/xtc_quad_ff.lib $(ECO1_QUAD)/xtc_quad.lef $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_slow.spef $(TOP_DIR)/6_final_fast.spef flow/common/eco_changes.tcl flow/eco1/top_eco.tcl))
$(ECO1_TOP)/6_final.odb:
	@mkdir -p $(ECO1_TOP_REPORTS) $(ECO1_TOP_LOGS)
	@echo "eco            xtc_top eco1"
	@$(TOP_CORNERS_ENV) RESULTS_DIR=$(ECO1_TOP) REPORTS_DIR=$(ECO1_TOP_REPORTS) \
	    PARTITION_SLOW_LIB=$(ECO1_QUAD)/xtc_quad_ss.lib PARTITION_FAST_LIB=$(ECO1_QUAD)/xtc_quad_ff.lib \
	    ECO_START=$(TOP_DIR)/6_final.odb ECO_SPEF_DIR=$(TOP_DIR) \
	    $(call pnr_stage,flow/eco1/top_eco.tcl,$(ECO1_TOP_LOGS)/7_top_eco.log,placement routed route_violations antennas)

$(ECO1_TOP)/6_final.def $(ECO1_TOP)/6_final.v: $(ECO1_TOP)/6_final.odb ;

ECO1_PARTITION_LIB_slow := $(ECO1_QUAD)/xtc_quad_ss.lib
ECO1_PARTITION_LIB_fast := $(ECO1_QUAD)/xtc_quad_ff.lib

define eco1_top_report
$(eval $(call stage,$(ECO1_TOP_REPORTS)/6_timing_$1_$3.rpt,$(FLOW_INPUTS) flow/eco1/eco1.mk $2 $(TOP_VIEWS) $(ECO1_PARTITION_LIB_$3) $(ECO1_TOP)/6_final.odb $(ECO1_TOP)/6_final_$3.spef flow/top/clock_arrivals.tcl flow/top/report_routed.tcl))
$(ECO1_TOP_REPORTS)/6_timing_$1_$3.rpt:
	@printf '%-14s xtc_top eco1\n' "sta $1 $3"
	@$(ECO1_TOP_ENV) FLOW_MODE=$1 REPORT_CORNER=$3 SDC_FILE=$2 CELL_LIB=$(TOP_CELL_LIB_$3) \
	    SRAM_VIEW=$(TOP_SRAM_LIB) PARTITION_VIEW=$(ECO1_PARTITION_LIB_$3) \
	    $$(call pnr_stage,flow/top/report_routed.tcl,$(ECO1_TOP_LOGS)/7_timing_$1_$3.log,clocked timed setup hold limits)
endef

$(foreach corner,slow fast,$(eval $(call eco1_top_report,func,$(TOP_SDC),$(corner))))
$(foreach corner,slow fast,$(eval $(call eco1_top_report,shift,$(TOP_SHIFT_SDC),$(corner))))

ECO1_TOP_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO1_TOP_REPORTS)/6_timing_$(mode)_$(corner).rpt))

# The top's GDS merges the patched partition's.
$(eval $(call stage,$(ECO1_TOP)/6_final.gds,$(FLOW_INPUTS) flow/eco1/eco1.mk $(ECO1_TOP)/6_final.def $(TOP_SRAM_LEF) $(SRAM_GDS) $(TOP_PARTITION_LEF) $(ECO1_QUAD)/6_final.gds flow/top/stream_gds.py flow/common/gds_time.py))
$(ECO1_TOP)/6_final.gds:
	@echo "stream gds     xtc_top eco1"
	@$(KLAYOUT_PYTHON) flow/top/stream_gds.py --def $(ECO1_TOP)/6_final.def \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) $(SC_LEF) $(TOP_SRAM_LEF) $(TOP_PARTITION_LEF) \
	    --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --macros $(SRAM_GDS) --blocks $(ECO1_QUAD)/6_final.gds \
	    --top xtc_top --out $@ > $(ECO1_TOP_LOGS)/7_final_gds.log 2>&1 \
	    || { cat $(ECO1_TOP_LOGS)/7_final_gds.log; exit 1; }
	@python3 flow/common/gds_time.py --epoch $(gds_epoch) $@

.PHONY: eco1-top-final eco1-final
eco1-top-final: $(ECO1_TOP)/6_final.gds $(ECO1_TOP_TIMING) $(addprefix $(ECO1_TOP)/,$(ECO1_TOP_COPIES))
eco1-final: eco1-quad-final eco1-top-final

# ===============================================================
# Equivalence of the patched partition
# ===============================================================

# The routed ECO netlist is proved equal to the patched RTL.
$(eval $(call stage,$(ECO1_REPORTS)/7_equivalence.rpt,$(FLOW_INPUTS) $(ECO1_QUAD_RTL) $(ECO1_QUAD)/6_final.odb tools/equivalence_quad.yaml tools/strip_ports.py))
$(ECO1_REPORTS)/7_equivalence.rpt:
	@echo "equivalence    xtc_quad eco1"
	@$(call equivalence,$(ECO1_QUAD)/equivalence,xtc_quad,tools/equivalence_quad.yaml,$(ECO1_QUAD)/6_final.v,$(ECO1_QUAD)/1_synth.stages,scan_out,$(ECO1_QUAD_RTL))
	@cp $(ECO1_QUAD)/equivalence/verdict.txt $@

.PHONY: eco1-equivalence
eco1-equivalence: $(ECO1_REPORTS)/7_equivalence.rpt

# Release 1.0's routed netlist must be refused against the patched RTL.
.PHONY: eco1-equivalence-bad
eco1-equivalence-bad: $(ECO1_QUAD_RTL) $(QUAD_DIR)/6_final.odb
	@echo "equivalence    xtc_quad eco1, release 1.0 netlist"
	@$(call equivalence_refused,$(ECO1_QUAD)/equivalence_bad,xtc_quad,tools/equivalence_quad.yaml,$(QUAD_DIR)/6_final.v,$(ECO1_QUAD)/1_synth.stages,scan_out,$(ECO1_QUAD_RTL))

# ===============================================================
# Own checks of release 1.1
# ===============================================================

ECO1_OWN := OWN_DIR=$(ECO1_DIR)/own OWN_PARTITION=$(ECO1_QUAD) OWN_TOP=$(ECO1_TOP) \
            OWN_DESIGN=designs/xtc_top_eco1.json OWN_RESET_BENCH=$(ECO1_SRC)/tests/cases/reset_x_tb.sv

.PHONY: eco1-own-checks eco1-own-checks-bad
eco1-own-checks: eco1-final
	@$(MAKE) --no-print-directory own-checks $(ECO1_OWN)

eco1-own-checks-bad: eco1-final
	@$(MAKE) --no-print-directory own-checks-bad $(ECO1_OWN)

# ===============================================================
# Picture
# ===============================================================

$(ECO1_REPORTS)/7_eco.png: $(ECO1_QUAD)/6_final.gds $(ECO1_QUAD)/6_final.odb flow/eco1/picture.py
	@echo "picture        xtc_quad eco1"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/eco1/picture.py --gds $(ECO1_QUAD)/6_final.gds \
	    --def $(ECO1_QUAD)/6_final.def --start-def $(QUAD_DIR)/6_final.def \
	    --removed $(ECO1_REPORTS)/7_patch_removed.txt --lef $(SC_LEF) --top xtc_quad $@ \
	    > $(ECO1_LOGS)/7_picture.log 2>&1 || { cat $(ECO1_LOGS)/7_picture.log; exit 1; }

.PHONY: eco1-picture
eco1-picture: $(ECO1_REPORTS)/7_eco.png

# ===============================================================
# Unchanged top
# ===============================================================

# Records that the top's ECO stage wrote release 1.0's layout again, byte
# for byte. Sign-off of release 1.1 reads release 1.0's DEF with the GDS
# streamed from this one, so the two must be equal. A copy with one cell
# moved must fail.
eco1_same_def = if cmp -s $1 $2; then echo "PASS top_unchanged $1 equals $2"; \
    else echo "FAIL top_unchanged $1 differs from $2: $$(cmp $1 $2 2>&1 | head -1)"; exit 1; fi

.PHONY: eco1-top-unchanged
eco1-top-unchanged: $(ECO1_TOP)/6_final.odb
	@$(call eco1_same_def,$(ECO1_TOP)/6_final.def,$(TOP_DIR)/6_final.def)
	@mkdir -p $(ECO1_DIR)/bad
	@awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1 } { print }' \
	    $(ECO1_TOP)/6_final.def > $(ECO1_DIR)/bad/moved_cell.def
	@if ( $(call eco1_same_def,$(ECO1_DIR)/bad/moved_cell.def,$(TOP_DIR)/6_final.def) ) > $(ECO1_DIR)/bad/moved_cell.log 2>&1; then \
	    echo "FAIL top_unchanged passed a copy with a moved cell"; exit 1; fi
	@echo "refused moved_cell.def: $$(cat $(ECO1_DIR)/bad/moved_cell.log)"

# ===============================================================
# All checks of ECO 1 outside sign-off
# ===============================================================

.PHONY: eco1-checks
eco1-checks: eco1-final
	@status=0; \
	$(MAKE) --no-print-directory eco1-equivalence || status=1; \
	$(MAKE) --no-print-directory eco1-equivalence-bad || status=1; \
	$(MAKE) --no-print-directory eco1-top-unchanged || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status
