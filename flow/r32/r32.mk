# ---------------------------------------------------------------
# r32.mk   Release 3.2, delay cells at the SRAM inputs
# ---------------------------------------------------------------

# Release 3.0's routed top with a delay cell at each SRAM input that the
# SRAM bound leaves short of hold (specification, section 14.5). The
# partition, the RTL, the clock tree and every other cell of the top are
# release 3.0's. The stages run in the make that lays out release 3.0's
# top, whose settings and views they use.
R32_DIR     := $(BUILD_DIR)/r32
R32_TOP     := $(R32_DIR)/xtc_top
R32_REPORTS := $(R32_TOP)/reports
R32_LOGS    := $(R32_TOP)/logs

# The margin covers the difference between the flow's extraction and
# sign-off's, which reached 0.04 ns at the SRAM inputs of release 3.1.
R32_SRAM_HOLD_MARGIN := 0.10
R32_SRAM_HOLD_CELL   := sky130_fd_sc_hd__dlygate4sd3_1
R32_SRAM_HOLD_ROUNDS := 3

ifeq ($(TOP_DIR),$(R3_TOP))

$(eval $(call stage,$(R32_TOP)/6_final.odb,$(TOP_CORNERS_COMMON) flow/r32/r32.mk $(SRAM_FLOW_SLOW) $(SRAM_FLOW_FAST) $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_slow.spef $(TOP_DIR)/6_final_fast.spef $(TOP_RULES_slow) $(TOP_RULES_fast) flow/common/eco_changes.tcl flow/top/drawn_nets.tcl flow/sram_hold/sram_hold.tcl))
$(R32_TOP)/6_final.odb:
	@mkdir -p $(R32_REPORTS) $(R32_LOGS)
	@echo "sram hold      xtc_top r32"
	@$(TOP_CORNERS_ENV) RESULTS_DIR=$(R32_TOP) REPORTS_DIR=$(R32_REPORTS) \
	    SRAM_SLOW_LIB=$(SRAM_FLOW_SLOW) SRAM_FAST_LIB=$(SRAM_FLOW_FAST) SRAM_NAME=$(SRAM_NAME) \
	    ECO_START=$(TOP_DIR)/6_final.odb ECO_SPEF_DIR=$(TOP_DIR) \
	    SLOW_RULES=$(TOP_RULES_slow) FAST_RULES=$(TOP_RULES_fast) FILL_CELLS="$(FILL_CELLS)" \
	    SRAM_HOLD_MARGIN=$(R32_SRAM_HOLD_MARGIN) SRAM_HOLD_CELL=$(R32_SRAM_HOLD_CELL) \
	    SRAM_HOLD_ROUNDS=$(R32_SRAM_HOLD_ROUNDS) \
	    $(call pnr_stage,flow/sram_hold/sram_hold.tcl,$(R32_LOGS)/7_sram_hold.log,placement power_grid routed route_violations antennas)

# The delay cells join nets that carry release 3.0's parasitics until the
# layout is extracted again (tools/README.rst).
$(R32_TOP)/6_final.odb: STAGE_ALLOW := STA-3192

$(R32_TOP)/6_final.def $(R32_TOP)/6_final.v: $(R32_TOP)/6_final.odb ;

$(eval $(call stage,$(R32_TOP)/6_final.gds,$(FLOW_INPUTS) flow/r32/r32.mk $(R32_TOP)/6_final.def $(TOP_SRAM_LEF) $(SRAM_GDS) $(TOP_PARTITION_LEF) $(PARTITION_GDS) flow/top/stream_gds.py flow/common/gds_time.py))
$(R32_TOP)/6_final.gds:
	@echo "stream gds     xtc_top r32"
	@$(KLAYOUT_PYTHON) flow/top/stream_gds.py --def $(R32_TOP)/6_final.def \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) $(SC_LEF) $(TOP_SRAM_LEF) $(TOP_PARTITION_LEF) \
	    --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --macros $(SRAM_GDS) --blocks $(PARTITION_GDS) \
	    --top xtc_top --out $@ > $(R32_LOGS)/7_final_gds.log 2>&1 \
	    || { cat $(R32_LOGS)/7_final_gds.log; exit 1; }
	@python3 flow/common/gds_time.py --epoch $(gds_epoch) $@

# The layout's picture is an output of the release's layout target.
$(R32_DIR)/pictures/xtc_top_final.png: $(R32_TOP)/6_final.gds flow/top/layout_picture.py
	@echo "picture        r32 xtc_top routed"
	@mkdir -p $(dir $@)
	@$(KLAYOUT_PYTHON) flow/top/layout_picture.py --gds $< --top xtc_top --width 800 $@

.PHONY: r32-top-final-here
r32-top-final-here: $(R32_TOP)/6_final.gds $(R32_DIR)/pictures/xtc_top_final.png

endif

.PHONY: r32-top-final r32-final
r32-top-final: r3-top-final $(SRAM_FLOW_SLOW) $(SRAM_FLOW_FAST)
	@$(call r3_top,r32-top-final-here)

r32-final: r32-top-final

# ===============================================================
# Equivalence of the routed top
# ===============================================================

# As for release 3.0: the routed top against the RTL, with the SRAMs and
# partitions as boxes, and release 2.1's routed top refused.
.PHONY: r32-top-equivalence r32-top-equivalence-bad
r32-top-equivalence: r32-final
	@echo "equivalence    xtc_top r32"
	@$(call equivalence_boxes,$(R32_TOP)/equivalence,xtc_top,tools/equivalence_top.yaml,$(R32_TOP)/6_final.v,$(R3_TOP)/1_synth.stages,scan_out,$(R3_TOP_ONLY),$(R3_TOP_LIBS))
	@cat $(R32_TOP)/equivalence/verdict.txt | cut -c1-160

r32-top-equivalence-bad: r32-final
	@$(call equivalence_boxes_refused,$(R32_DIR)/bad/top_equivalence,xtc_top,tools/equivalence_top.yaml,$(R21_TOP)/6_final.v,$(R3_TOP)/1_synth.stages,scan_out,$(R3_TOP_ONLY),$(R3_TOP_LIBS))

# ===============================================================
# Own checks of release 3.2
# ===============================================================

# The scan chains of the top are release 3.0's, which the ECO leaves.
R32_OWN := OWN_DIR=$(R32_DIR)/own OWN_PARTITION=$(R3_QUAD) OWN_TOP=$(R32_TOP) \
           OWN_TOP_CHAINS=$(R3_TOP)/5_2_scan_chains.txt \
           OWN_QUAD_CONFIG=xtc_quad_r3 OWN_TOP_CONFIG=xtc_top_r32 \
           OWN_DESIGN=designs/xtc_top_r3.json OWN_RESET_BENCH=$(R3_SRC)/tests/cases/reset_x_tb.sv \
           OWN_SDC_func=constraints/xtc_top_r3_func.sdc

.PHONY: r32-own-checks r32-own-checks-bad r32-checks
r32-own-checks: r32-final
	@$(MAKE) --no-print-directory own-checks $(R32_OWN)

r32-own-checks-bad: r32-final
	@$(MAKE) --no-print-directory own-checks-bad $(R32_OWN)

r32-checks: r32-final
	@status=0; \
	$(MAKE) --no-print-directory r32-top-equivalence || status=1; \
	$(MAKE) --no-print-directory r32-top-equivalence-bad || status=1; \
	$(MAKE) --no-print-directory r32-own-checks || status=1; \
	$(MAKE) --no-print-directory r32-own-checks-bad || status=1; \
	exit $$status

# ===============================================================
# Constraints before layout
# ===============================================================

# Release 3.2's configuration on release 3.0's synthesized top, which the
# ECO leaves as it is, with the partition's routed views.
.PHONY: r32-top-early
r32-top-early: r3-top-synth
	signoff run signoff/xtc_top_r32.toml --early $(R3_TOP)/1_synth.v --out $(BUILD_DIR)/signoff/xtc_top_r32.early
