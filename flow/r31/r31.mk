# ---------------------------------------------------------------
# r31.mk   Release 3.1, release 3.0 with the SRAMs clocked earlier
# ---------------------------------------------------------------

# Release 3.0's routed top with each SRAM clock pin fed from higher up the
# tree (specification, section 14.5). The partition, the RTL and every
# other cell of the top are release 3.0's. The stages run in the make that
# lays out release 3.0's top, whose settings and views they use.
R31_DIR     := $(BUILD_DIR)/r31
R31_TOP     := $(R31_DIR)/xtc_top
R31_REPORTS := $(R31_TOP)/reports
R31_LOGS    := $(R31_TOP)/logs

# Two levels up the tree the SRAMs are clocked 0.5 to 0.9 ns earlier at
# ss. Three levels took 1.3 ns and left an address input 0.11 ns short of
# its setup (section 14.5).
R31_SRAM_CLOCK_LEVELS := 2
R31_SRAM_CLOCK_CELL   := sky130_fd_sc_hd__clkbuf_8

# Registers that take SRAM read data with less hold slack than the margin
# get a delay cell at their data pin.
R31_SRAM_CLOCK_HOLD_MARGIN := 0.05
R31_SRAM_CLOCK_HOLD_CELL   := sky130_fd_sc_hd__dlygate4sd3_1

ifeq ($(TOP_DIR),$(R3_TOP))

$(eval $(call stage,$(R31_TOP)/6_final.odb,$(TOP_CORNERS_COMMON) flow/r31/r31.mk $(SRAM_FLOW_SLOW) $(SRAM_FLOW_FAST) $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_slow.spef $(TOP_DIR)/6_final_fast.spef $(TOP_RULES_slow) $(TOP_RULES_fast) flow/common/eco_changes.tcl flow/top/drawn_nets.tcl flow/sram_clock/sram_clock.tcl))
$(R31_TOP)/6_final.odb:
	@mkdir -p $(R31_REPORTS) $(R31_LOGS)
	@echo "sram clock     xtc_top r31"
	@$(TOP_CORNERS_ENV) RESULTS_DIR=$(R31_TOP) REPORTS_DIR=$(R31_REPORTS) \
	    SRAM_SLOW_LIB=$(SRAM_FLOW_SLOW) SRAM_FAST_LIB=$(SRAM_FLOW_FAST) SRAM_NAME=$(SRAM_NAME) \
	    ECO_START=$(TOP_DIR)/6_final.odb ECO_SPEF_DIR=$(TOP_DIR) \
	    SLOW_RULES=$(TOP_RULES_slow) FAST_RULES=$(TOP_RULES_fast) FILL_CELLS="$(FILL_CELLS)" \
	    SRAM_CLOCK_LEVELS=$(R31_SRAM_CLOCK_LEVELS) SRAM_CLOCK_CELL=$(R31_SRAM_CLOCK_CELL) \
	    SRAM_CLOCK_HOLD_MARGIN=$(R31_SRAM_CLOCK_HOLD_MARGIN) SRAM_CLOCK_HOLD_CELL=$(R31_SRAM_CLOCK_HOLD_CELL) \
	    $(call pnr_stage,flow/sram_clock/sram_clock.tcl,$(R31_LOGS)/7_sram_clock.log,placement power_grid routed route_violations antennas)

# The new buffers join nets that carry release 3.0's parasitics until the
# layout is extracted again (tools/README.rst).
$(R31_TOP)/6_final.odb: STAGE_ALLOW := STA-3192

$(R31_TOP)/6_final.def $(R31_TOP)/6_final.v: $(R31_TOP)/6_final.odb ;

$(eval $(call stage,$(R31_TOP)/6_final.gds,$(FLOW_INPUTS) flow/r31/r31.mk $(R31_TOP)/6_final.def $(TOP_SRAM_LEF) $(SRAM_GDS) $(TOP_PARTITION_LEF) $(PARTITION_GDS) flow/top/stream_gds.py flow/common/gds_time.py))
$(R31_TOP)/6_final.gds:
	@echo "stream gds     xtc_top r31"
	@$(KLAYOUT_PYTHON) flow/top/stream_gds.py --def $(R31_TOP)/6_final.def \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) $(SC_LEF) $(TOP_SRAM_LEF) $(TOP_PARTITION_LEF) \
	    --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --macros $(SRAM_GDS) --blocks $(PARTITION_GDS) \
	    --top xtc_top --out $@ > $(R31_LOGS)/7_final_gds.log 2>&1 \
	    || { cat $(R31_LOGS)/7_final_gds.log; exit 1; }
	@python3 flow/common/gds_time.py --epoch $(gds_epoch) $@

# The layout's picture is an output of the release's layout target.
$(R31_DIR)/pictures/xtc_top_final.png: $(R31_TOP)/6_final.gds flow/top/layout_picture.py
	@echo "picture        r31 xtc_top routed"
	@mkdir -p $(dir $@)
	@$(KLAYOUT_PYTHON) flow/top/layout_picture.py --gds $< --top xtc_top --width 800 $@

.PHONY: r31-top-final-here
r31-top-final-here: $(R31_TOP)/6_final.gds $(R31_DIR)/pictures/xtc_top_final.png

endif

.PHONY: r31-top-final r31-final
r31-top-final: r3-top-final $(SRAM_FLOW_SLOW) $(SRAM_FLOW_FAST)
	@$(call r3_top,r31-top-final-here)

r31-final: r31-top-final

# ===============================================================
# Equivalence of the routed top
# ===============================================================

# As for release 3.0: the routed top against the RTL, with the SRAMs and
# partitions as boxes, and release 2.1's routed top refused.
.PHONY: r31-top-equivalence r31-top-equivalence-bad
r31-top-equivalence: r31-final
	@echo "equivalence    xtc_top r31"
	@$(call equivalence_boxes,$(R31_TOP)/equivalence,xtc_top,tools/equivalence_top.yaml,$(R31_TOP)/6_final.v,$(R3_TOP)/1_synth.stages,scan_out,$(R3_TOP_ONLY),$(R3_TOP_LIBS))
	@cat $(R31_TOP)/equivalence/verdict.txt | cut -c1-160

r31-top-equivalence-bad: r31-final
	@$(call equivalence_boxes_refused,$(R31_DIR)/bad/top_equivalence,xtc_top,tools/equivalence_top.yaml,$(R21_TOP)/6_final.v,$(R3_TOP)/1_synth.stages,scan_out,$(R3_TOP_ONLY),$(R3_TOP_LIBS))

# ===============================================================
# Own checks of release 3.1
# ===============================================================

# The scan chains of the top are release 3.0's, which the ECO leaves.
R31_OWN := OWN_DIR=$(R31_DIR)/own OWN_PARTITION=$(R3_QUAD) OWN_TOP=$(R31_TOP) \
           OWN_TOP_CHAINS=$(R3_TOP)/5_2_scan_chains.txt \
           OWN_QUAD_CONFIG=xtc_quad_r3 OWN_TOP_CONFIG=xtc_top_r31 \
           OWN_DESIGN=designs/xtc_top_r3.json OWN_RESET_BENCH=$(R3_SRC)/tests/cases/reset_x_tb.sv \
           OWN_SDC_func=constraints/xtc_top_r3_func.sdc

.PHONY: r31-own-checks r31-own-checks-bad r31-checks
r31-own-checks: r31-final
	@$(MAKE) --no-print-directory own-checks $(R31_OWN)

r31-own-checks-bad: r31-final
	@$(MAKE) --no-print-directory own-checks-bad $(R31_OWN)

r31-checks: r31-final
	@status=0; \
	$(MAKE) --no-print-directory r31-top-equivalence || status=1; \
	$(MAKE) --no-print-directory r31-top-equivalence-bad || status=1; \
	$(MAKE) --no-print-directory r31-own-checks || status=1; \
	$(MAKE) --no-print-directory r31-own-checks-bad || status=1; \
	exit $$status
