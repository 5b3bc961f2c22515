# ---------------------------------------------------------------
# top.mk   Release 2.1 top with the ECO 2 partition
# ---------------------------------------------------------------

ECO2_QUAD        := $(BUILD_DIR)/eco2/xtc_quad
ECO2_TOP         := $(BUILD_DIR)/eco2/xtc_top
ECO2_TOP_REPORTS := $(ECO2_TOP)/reports
ECO2_TOP_LOGS    := $(ECO2_TOP)/logs

# The top's release 2.1 layout is timed with the patched partition's views,
# and repaired only where they leave a violation. Its wires and their
# parasitics are release 2.1's. These stages exist in the make that lays
# out the release 2.1 top, whose settings and views they use.
ifeq ($(TOP_DIR),$(R21_TOP))

ECO2_TOP_COPIES := 5_2_scan_chains.txt $(foreach corner,slow typical fast,6_final_$(corner).spef)

$(foreach file,$(ECO2_TOP_COPIES),$(ECO2_TOP)/$(file)): $(ECO2_TOP)/%: $(TOP_DIR)/%
	@mkdir -p $(ECO2_TOP_REPORTS) $(ECO2_TOP_LOGS)
	@cp $< $@

ECO2_PARTITION_LIB_slow    := $(ECO2_QUAD)/xtc_quad_ss.lib
ECO2_PARTITION_LIB_typical := $(ECO2_QUAD)/xtc_quad_tt.lib
ECO2_PARTITION_LIB_fast    := $(ECO2_QUAD)/xtc_quad_ff.lib

ECO2_CELL_LIB_slow    := $(SLOW_LIB)
ECO2_CELL_LIB_typical := $(TYPICAL_LIB)
ECO2_CELL_LIB_fast    := $(FAST_LIB)

ECO2_TOP_ENV := $(TOP_ENV) RESULTS_DIR=$(ECO2_TOP) REPORTS_DIR=$(ECO2_TOP_REPORTS) \
                ADDITIONAL_LIBS="$(TOP_SRAM_LIB) $(ECO2_PARTITION_LIB_slow)"

$(eval $(call stage,$(ECO2_TOP)/6_final.odb,$(TOP_CORNERS_COMMON) flow/eco2/top.mk $(ECO2_PARTITION_LIB_slow) $(ECO2_PARTITION_LIB_fast) $(ECO2_QUAD)/xtc_quad.lef $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_slow.spef $(TOP_DIR)/6_final_fast.spef flow/common/eco_changes.tcl flow/eco1/top_eco.tcl))
$(ECO2_TOP)/6_final.odb:
	@mkdir -p $(ECO2_TOP_REPORTS) $(ECO2_TOP_LOGS)
	@echo "eco            xtc_top eco2"
	@$(TOP_CORNERS_ENV) RESULTS_DIR=$(ECO2_TOP) REPORTS_DIR=$(ECO2_TOP_REPORTS) \
	    PARTITION_SLOW_LIB=$(ECO2_PARTITION_LIB_slow) PARTITION_FAST_LIB=$(ECO2_PARTITION_LIB_fast) \
	    ECO_START=$(TOP_DIR)/6_final.odb ECO_SPEF_DIR=$(TOP_DIR) \
	    $(call pnr_stage,flow/eco1/top_eco.tcl,$(ECO2_TOP_LOGS)/7_top_eco.log,placement routed route_violations antennas)

$(ECO2_TOP)/6_final.def $(ECO2_TOP)/6_final.v: $(ECO2_TOP)/6_final.odb ;

define eco2_top_report
$(eval $(call stage,$(ECO2_TOP_REPORTS)/6_timing_$1_$3.rpt,$(FLOW_INPUTS) flow/eco2/top.mk $2 $(TOP_VIEWS) $(ECO2_PARTITION_LIB_$3) $(ECO2_TOP)/6_final.odb $(ECO2_TOP)/6_final_$3.spef flow/top/clock_arrivals.tcl flow/top/report_routed.tcl))
$(ECO2_TOP_REPORTS)/6_timing_$1_$3.rpt:
	@printf '%-14s xtc_top eco2\n' "sta $1 $3"
	@$(ECO2_TOP_ENV) FLOW_MODE=$1 REPORT_CORNER=$3 SDC_FILE=$2 CELL_LIB=$(ECO2_CELL_LIB_$3) \
	    SRAM_VIEW=$(TOP_SRAM_LIB) PARTITION_VIEW=$(ECO2_PARTITION_LIB_$3) \
	    $$(call pnr_stage,flow/top/report_routed.tcl,$(ECO2_TOP_LOGS)/7_timing_$1_$3.log,clocked timed setup hold limits)
endef

$(foreach corner,slow typical fast,$(eval $(call eco2_top_report,func,$(TOP_SDC),$(corner))))
$(foreach corner,slow typical fast,$(eval $(call eco2_top_report,shift,$(TOP_SHIFT_SDC),$(corner))))

ECO2_TOP_TIMING := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(ECO2_TOP_REPORTS)/6_timing_$(mode)_$(corner).rpt))

# The top's GDS merges the patched partition's.
$(eval $(call stage,$(ECO2_TOP)/6_final.gds,$(FLOW_INPUTS) flow/eco2/top.mk $(ECO2_TOP)/6_final.def $(TOP_SRAM_LEF) $(SRAM_GDS) $(TOP_PARTITION_LEF) $(ECO2_QUAD)/6_final.gds flow/top/stream_gds.py flow/common/gds_time.py))
$(ECO2_TOP)/6_final.gds:
	@echo "stream gds     xtc_top eco2"
	@$(KLAYOUT_PYTHON) flow/top/stream_gds.py --def $(ECO2_TOP)/6_final.def \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) $(SC_LEF) $(TOP_SRAM_LEF) $(TOP_PARTITION_LEF) \
	    --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --macros $(SRAM_GDS) --blocks $(ECO2_QUAD)/6_final.gds \
	    --top xtc_top --out $@ > $(ECO2_TOP_LOGS)/7_final_gds.log 2>&1 \
	    || { cat $(ECO2_TOP_LOGS)/7_final_gds.log; exit 1; }
	@python3 flow/common/gds_time.py --epoch $(gds_epoch) $@

.PHONY: eco2-top-final-here
eco2-top-final-here: $(ECO2_TOP)/6_final.gds $(ECO2_TOP_TIMING) $(addprefix $(ECO2_TOP)/,$(ECO2_TOP_COPIES))

endif

.PHONY: eco2-top-final
eco2-top-final: r21-top-final eco2-quad-final
	@$(call r21_top,eco2-top-final-here)

# ===============================================================
# Unchanged top
# ===============================================================

# The top's ECO stage must write release 2.1's layout again, byte for
# byte, since sign-off of release 2.2 reads release 2.1's DEF with the GDS
# streamed from this one. A copy with one cell moved must fail.
.PHONY: eco2-top-unchanged
eco2-top-unchanged: eco2-top-final
	@$(call eco1_same_def,$(ECO2_TOP)/6_final.def,$(R21_TOP)/6_final.def)
	@mkdir -p $(ECO2_DIR)/bad
	@awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1 } { print }' \
	    $(ECO2_TOP)/6_final.def > $(ECO2_DIR)/bad/moved_cell.def
	@if ( $(call eco1_same_def,$(ECO2_DIR)/bad/moved_cell.def,$(R21_TOP)/6_final.def) ) > $(ECO2_DIR)/bad/moved_cell.log 2>&1; then \
	    echo "FAIL top_unchanged passed a copy with a moved cell"; exit 1; fi
	@echo "refused moved_cell.def: $$(cat $(ECO2_DIR)/bad/moved_cell.log)"

# ===============================================================
# Release 2.2
# ===============================================================

.PHONY: eco2-final
eco2-final: eco2-quad-final eco2-top-final eco2-picture

# ===============================================================
# Own checks of release 2.2
# ===============================================================

ECO2_OWN := OWN_DIR=$(ECO2_DIR)/own OWN_PARTITION=$(ECO2_QUAD) OWN_TOP=$(ECO2_TOP) \
            OWN_QUAD_CONFIG=xtc_quad_eco2 OWN_TOP_CONFIG=xtc_top_eco2 \
            OWN_DESIGN=designs/xtc_top_eco2.json OWN_RESET_BENCH=$(ECO2_SRC)/tests/cases/reset_x_tb.sv

.PHONY: eco2-own-checks eco2-own-checks-bad eco2-checks
eco2-own-checks: eco2-final
	@$(MAKE) --no-print-directory own-checks $(ECO2_OWN)

eco2-own-checks-bad: eco2-final
	@$(MAKE) --no-print-directory own-checks-bad $(ECO2_OWN)

eco2-checks: eco2-final
	@status=0; \
	for check in eco2-equivalence eco2-equivalence-bad eco2-masks eco2-top-unchanged \
	             eco2-own-checks eco2-own-checks-bad; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
