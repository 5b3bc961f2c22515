# ---------------------------------------------------------------
# eco2.mk   ECO 2 in metal only on the release 2.1 partition
# ---------------------------------------------------------------

ECO2_DIR   := $(BUILD_DIR)/eco2

# ECO 2's stages run from the top-level make and, for the top, from release
# 2.1's sub-make, which sets another RC_SETUP. Their inputs name release
# 2.0's RC setup in both, so that neither redoes the other's stages.
ECO2_FLOW_INPUTS = $(TOOL_VERSIONS) tools/tools.mk tools/pnr_stage.tcl flow/common/platform.mk flow/r2/rc.tcl
ECO2_SRC   := $(ECO2_DIR)/src
ECO2_PATCH := eco/eco2.patch

# ===============================================================
# Patched sources
# ===============================================================

# ECO 2 is applied after ECO 1 to a copy of release 1.0's sources. The
# vector files of the copy are written again with the gap of 12 steps.
ECO2_CASE_OPTIONS := $(ECO1_CASE_OPTIONS) --pair-gap 12
ECO2_STAMP        := $(ECO2_DIR)/src.patched

$(eval $(call stage,$(ECO2_STAMP),$(ECO1_PATCH) $(ECO2_PATCH) $(ECO1_BASE_SOURCES) flow/eco2/eco2.mk))
$(ECO2_STAMP):
	@echo "patch          eco2"
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r rtl tb model tests $(ECO2_SRC)/
	@patch -d $(ECO2_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $(ECO1_PATCH) \
	    || { echo "eco2: $(ECO1_PATCH) does not apply"; exit 1; }
	@patch -d $(ECO2_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $(ECO2_PATCH) \
	    || { echo "eco2: $(ECO2_PATCH) does not apply after $(ECO1_PATCH)"; exit 1; }
	@cd $(ECO2_SRC) && python3 model/gen_cases.py $(ECO2_CASE_OPTIONS) --output tests/cases > /dev/null
	@touch $@

# The lists are taken from the committed sources, since a release's make
# may be given other QUAD_RTL and TOP_RTL.
ECO2_QUAD_RTL := $(addprefix $(ECO2_SRC)/,rtl/xtc_pkg.sv $(sort $(wildcard rtl/xtc_quad*.sv)) rtl/xtc_clock_gate.sv)
ECO2_TOP_RTL  := $(addprefix $(ECO2_SRC)/,rtl/xtc_pkg.sv \
                 $(sort $(filter-out rtl/xtc_pkg.sv $(wildcard rtl/xtc_quad*.sv),$(wildcard rtl/*.sv))))

$(sort $(ECO2_QUAD_RTL) $(ECO2_TOP_RTL)): $(ECO2_STAMP) ;

.PHONY: eco2-src
eco2-src: $(ECO2_STAMP)

# ===============================================================
# Synthesis of the patched partition on the pool's types
# ===============================================================

ECO2_QUAD    := $(ECO2_DIR)/xtc_quad
ECO2_REPORTS := $(ECO2_QUAD)/reports
ECO2_LOGS    := $(ECO2_QUAD)/logs
ECO2_START   := $(R21_QUAD)

# The combinational types of release 2.1's spare groups
ECO2_POOL_CELLS = $(shell printf '%s\n' 'source $(R21_QUAD_SETTINGS)' \
    'foreach {cell count} $$spare_cells { puts $$spare_library$$cell }' | tclsh)

ECO2_QUAD_ENV := $(QUAD_ENV) RESULTS_DIR=$(ECO2_QUAD) REPORTS_DIR=$(ECO2_REPORTS) \
                 FLOW_SETTINGS=$(R21_QUAD_SETTINGS) RTL_FILES="$(ECO2_QUAD_RTL)" \
                 RC_SETUP=flow/r2/rc.tcl

$(eval $(call stage,$(ECO2_QUAD)/1_synth.v,$(ECO2_FLOW_INPUTS) flow/eco2/eco2.mk $(ECO2_QUAD_RTL) $(QUAD_SDC) $(R21_QUAD_SETTINGS) tools/synth.tcl tools/synth_pool.tcl))
$(ECO2_QUAD)/1_synth.v:
	@mkdir -p $(ECO2_REPORTS) $(ECO2_LOGS)
	@echo "synthesis      xtc_quad eco2, spare types"
	@rm -rf $(ECO2_QUAD)/1_synth.stages
	@$(ECO2_QUAD_ENV) POOL_CELLS="$(ECO2_POOL_CELLS)" $(call synthesize_pool,$(ECO2_LOGS)/1_synth.log)

# ===============================================================
# Spares that can be reached
# ===============================================================

# Release 2.1 routed over the spares, whose outputs were open, so held
# wires shut some of their pins in. A trial route on release 2.1's wires
# finds them, and the mapping leaves them out.
ECO2_NET_TOP    := met3
ECO2_LAYOUT_ENV := $(ECO2_QUAD_ENV) ECO_START_DEF=$(ECO2_START)/6_final.def ECO_TOP_LAYER=$(ECO2_NET_TOP)
ECO2_SPARES     := $(ECO2_QUAD)/7_spares_open.txt

$(eval $(call stage,$(ECO2_SPARES),$(ECO2_FLOW_INPUTS) flow/eco2/eco2.mk $(R21_QUAD_SETTINGS) $(ECO2_START)/6_final.def $(ECO2_START)/reports/7_spares.txt flow/eco2/spare_access.tcl))
$(ECO2_SPARES):
	@mkdir -p $(ECO2_REPORTS) $(ECO2_LOGS)
	@echo "spare access   xtc_quad eco2"
	@$(ECO2_LAYOUT_ENV) ECO_SPARES=$(ECO2_START)/reports/7_spares.txt \
	    $(call pnr_trial,flow/eco2/spare_access.tcl,$(ECO2_LOGS)/7_spare_access.log)

# ===============================================================
# Mapping onto the spares
# ===============================================================

# The new functions of the changed registers are built from release 2.1's
# spare gates on top of old nets, with scan_en held at 0 as in functional
# mode.
# Spares whose pins the route of the changed nets cannot reach with every
# other wire held: both inputs of spare_04_nand2_1_14, beside a register
# of channel 0's reorder stage, stayed shorted to each other's net through
# eight passes (run r38).
ECO2_AVOID := spare_04_nand2_1_14

ECO2_EDITS := $(ECO2_QUAD)/7_edits.tcl
ECO2_NETS  := $(ECO2_QUAD)/7_nets.txt
ECO2_TRIMS := $(ECO2_QUAD)/7_trims.txt
ECO2_FIRST := $(ECO2_QUAD)/7_first.txt

$(eval $(call stage,$(ECO2_EDITS),flow/eco2/eco2.mk flow/eco2/map.py $(TECH_LEF) $(ECO2_QUAD)/1_synth.v $(ECO2_START)/6_final.v $(ECO2_START)/6_final.def $(ECO2_SPARES)))
$(ECO2_EDITS):
	@echo "map spares     xtc_quad eco2"
	@python3 flow/eco2/map.py --netlist $(ECO2_START)/6_final.v --def $(ECO2_START)/6_final.def \
	    --spares $(ECO2_SPARES) --new-netlist $(ECO2_QUAD)/1_synth.v --liberty $(SLOW_LIB) --lef $(SC_LEF) \
	    --tech-lef $(TECH_LEF) --keep-layers $(ECO2_FIXED_LAYERS) --trims $(ECO2_TRIMS) --first $(ECO2_FIRST) \
	    --avoid $(ECO2_AVOID) \
	    --hold scan_en=0 --tcl $@.new --nets $(ECO2_NETS) --report $(ECO2_REPORTS)/7_map.rpt \
	    --counts $(ECO2_REPORTS)/7_counts.txt > $(ECO2_LOGS)/7_map.log 2>&1 \
	    || { cat $(ECO2_LOGS)/7_map.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(ECO2_NETS) $(ECO2_TRIMS) $(ECO2_FIRST): $(ECO2_EDITS) ;

# A register's old data net with wire on met4 or via3 is cut back from the
# register's pin, and keeps the rest of its wire, instead of being laid
# anew.
ECO2_TRIMMED_DEF := $(ECO2_QUAD)/7_start.def

$(eval $(call stage,$(ECO2_TRIMMED_DEF),flow/eco2/eco2.mk flow/eco2/trim.py flow/eco2/map.py $(TECH_LEF) $(ECO2_START)/6_final.def $(ECO2_EDITS)))
$(ECO2_TRIMMED_DEF):
	@echo "trim wires     xtc_quad eco2"
	@python3 flow/eco2/trim.py --def $(ECO2_START)/6_final.def --trims $(ECO2_TRIMS) --tech-lef $(TECH_LEF) \
	    --lef $(SC_LEF) --keep-layers $(ECO2_FIXED_LAYERS) --out $@.new --report $(ECO2_REPORTS)/7_trims.rpt \
	    > $(ECO2_LOGS)/7_trim.log 2>&1 || { cat $(ECO2_LOGS)/7_trim.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# ===============================================================
# Metal-only patch of the routed partition
# ===============================================================

# The edits are made on release 2.1's routed DEF, cut back where a net
# loses a pin under a wire on met4 or via3, and the changed nets are
# routed on met1 to met3 in a session where every other wire is fixed and
# the free tracks of met4 and via3 near them are blocked. Nets with wire
# within ECO2_GIVE_WAY um of a used spare may give way to them, apart from
# clock nets and nets with wire on the fixed layers; at 0 none does. The
# routed nets' wires are then spliced into the edited DEF, and the splice
# refuses any change on the fixed layers. Reused nets with wire on the
# fixed layers, which gain branches, are routed first and alone, with
# every other wire held, and the other changed nets in a second session
# on the first one's result.
ECO2_GIVE_WAY      := 0
ECO2_ROUTE_PASSES  := 4
ECO2_FIXED_LAYERS  := met4 via3
ECO2_BLOCK_MARGIN  := 5.0
ECO2_BLOCK_SPACING := 0.6
ECO2_ROUTE_OPTIONS :=

ECO2_PATCH_ENV = $(ECO2_LAYOUT_ENV) ECO_GIVE_WAY=$(ECO2_GIVE_WAY) \
    ECO_FIXED_LAYERS="$(ECO2_FIXED_LAYERS)" ECO_BLOCK_MARGIN=$(ECO2_BLOCK_MARGIN) \
    ECO_BLOCK_SPACING=$(ECO2_BLOCK_SPACING) \
    ECO_ROUTE_PASSES=$(ECO2_ROUTE_PASSES) ECO_ROUTE_OPTIONS="$(ECO2_ROUTE_OPTIONS)"

# The nets of the first session: the reused nets with wire on the fixed
# layers; the others are held there and routed in the second.
ECO2_REST := $(ECO2_QUAD)/7_rest.txt

$(ECO2_REST): $(ECO2_NETS) $(ECO2_FIRST) $(ECO2_TRIMS)
	@grep -v '^#' $(ECO2_FIRST) $(ECO2_TRIMS) | cut -d' ' -f1 | cut -d: -f2- > $@.held
	@grep -v -x -F -f $@.held $(ECO2_NETS) > $@.new || true
	@rm -f $@.held && mv $@.new $@

$(eval $(call stage,$(ECO2_QUAD)/7_patch_routed.def,$(ECO2_FLOW_INPUTS) flow/eco2/eco2.mk $(R21_QUAD_SETTINGS) $(QUAD_SDC) $(ECO2_TRIMMED_DEF) $(ECO2_EDITS) $(ECO2_REST) flow/common/eco_changes.tcl flow/eco2/patch.tcl))
$(ECO2_QUAD)/7_patch_routed.def:
	@echo "patch layout   xtc_quad eco2"
	@$(ECO2_PATCH_ENV) ECO_START_DEF=$(ECO2_TRIMMED_DEF) ECO_TRIMS=$(ECO2_TRIMS) ECO_DEFER=$(ECO2_REST) \
	    ECO_EDITS=$(ECO2_EDITS) ECO_NETS=$(ECO2_NETS) ECO_STEM=7_patch \
	    $(call pnr_stage,flow/eco2/patch.tcl,$(ECO2_LOGS)/7_patch.log,)

$(ECO2_QUAD)/7_patch.def $(ECO2_QUAD)/7_patch_rerouted.txt: $(ECO2_QUAD)/7_patch_routed.def ;

$(eval $(call stage,$(ECO2_QUAD)/7_spliced_first.def,flow/eco2/eco2.mk flow/eco2/splice.py $(TECH_LEF) $(ECO2_START)/6_final.def $(ECO2_QUAD)/7_patch.def $(ECO2_QUAD)/7_patch_routed.def $(ECO2_QUAD)/7_patch_rerouted.txt $(ECO2_TRIMS) $(ECO2_REST)))
$(ECO2_QUAD)/7_spliced_first.def:
	@echo "splice         xtc_quad eco2, first session"
	@python3 flow/eco2/splice.py --start $(ECO2_START)/6_final.def --base $(ECO2_QUAD)/7_patch.def \
	    --routes $(ECO2_QUAD)/7_patch_routed.def --nets $(ECO2_QUAD)/7_patch_rerouted.txt \
	    --base-nets $(ECO2_TRIMS) $(ECO2_REST) --lef $(TECH_LEF) \
	    --fixed $(ECO2_FIXED_LAYERS) --out $@ > $(ECO2_LOGS)/7_splice_first.log 2>&1 \
	    || { cat $(ECO2_LOGS)/7_splice_first.log; rm -f $@; exit 1; }

# The other changed nets, routed on the first session's result
$(eval $(call stage,$(ECO2_QUAD)/7_rest_routed.def,$(ECO2_FLOW_INPUTS) flow/eco2/eco2.mk $(R21_QUAD_SETTINGS) $(QUAD_SDC) $(ECO2_QUAD)/7_spliced_first.def $(ECO2_REST) flow/common/eco_changes.tcl flow/eco2/patch.tcl))
$(ECO2_QUAD)/7_rest_routed.def:
	@echo "patch layout   xtc_quad eco2, second session"
	@$(ECO2_PATCH_ENV) ECO_START_DEF=$(ECO2_QUAD)/7_spliced_first.def ECO_TRIMS= ECO_DEFER= ECO_EDITS= \
	    ECO_NETS=$(ECO2_REST) ECO_STEM=7_rest \
	    $(call pnr_stage,flow/eco2/patch.tcl,$(ECO2_LOGS)/7_rest.log,)

$(ECO2_QUAD)/7_rest_rerouted.txt: $(ECO2_QUAD)/7_rest_routed.def ;

$(eval $(call stage,$(ECO2_QUAD)/7_spliced.def,flow/eco2/eco2.mk flow/eco2/splice.py $(TECH_LEF) $(ECO2_START)/6_final.def $(ECO2_QUAD)/7_spliced_first.def $(ECO2_QUAD)/7_rest_routed.def $(ECO2_QUAD)/7_rest_rerouted.txt $(ECO2_QUAD)/7_patch_rerouted.txt $(ECO2_TRIMS) $(ECO2_FIRST)))
$(ECO2_QUAD)/7_spliced.def:
	@echo "splice         xtc_quad eco2, second session"
	@python3 flow/eco2/splice.py --start $(ECO2_START)/6_final.def --base $(ECO2_QUAD)/7_spliced_first.def \
	    --routes $(ECO2_QUAD)/7_rest_routed.def --nets $(ECO2_QUAD)/7_rest_rerouted.txt \
	    --base-nets $(ECO2_TRIMS) $(ECO2_QUAD)/7_patch_rerouted.txt --lef $(TECH_LEF) \
	    --fixed $(ECO2_FIXED_LAYERS) --out $@ > $(ECO2_LOGS)/7_splice.log 2>&1 \
	    || { cat $(ECO2_LOGS)/7_splice.log; rm -f $@; exit 1; }

# The spliced layout takes the name of the final stage, so that release
# 1.0's extraction, timing, view and stream scripts run on it unchanged.
$(eval $(call stage,$(ECO2_QUAD)/6_final.odb,$(ECO2_FLOW_INPUTS) flow/eco2/eco2.mk $(R21_QUAD_SETTINGS) $(QUAD_SDC) $(ECO2_QUAD)/7_spliced.def flow/eco2/final.tcl))
$(ECO2_QUAD)/6_final.odb:
	@echo "final          xtc_quad eco2"
	@$(ECO2_QUAD_ENV) ECO_SPLICED_DEF=$(ECO2_QUAD)/7_spliced.def \
	    $(call pnr_stage,flow/eco2/final.tcl,$(ECO2_LOGS)/7_final.log,placement power_grid routed route_violations antennas)

$(ECO2_QUAD)/6_final.def $(ECO2_QUAD)/6_final.v: $(ECO2_QUAD)/6_final.odb ;

.PHONY: eco2-patch
eco2-patch: $(ECO2_QUAD)/6_final.odb

# ===============================================================
# Parasitics and routed timing
# ===============================================================

# OpenROAD extracts the final layout, as sign-off does, with release
# 2.0's via resistances, and stops at any antenna violation.
ECO2_VIEW_ENV := $(ECO2_QUAD_ENV) FAST_LIB=$(FAST_LIB) TYPICAL_LIB=$(TYPICAL_LIB)

define eco2_extract
$(eval $(call stage,$(ECO2_QUAD)/6_final_$1.spef,$(ECO2_FLOW_INPUTS) flow/eco2/eco2.mk flow/r2/rc.tcl $(QUAD_RULES_$1) $(ECO2_QUAD)/6_final.odb flow/r2/extract.tcl flow/r2/write_def.tcl))
$(ECO2_QUAD)/6_final_$1.spef:
	@printf '%-14s xtc_quad eco2\n' "rc $1"
	@$(ECO2_VIEW_ENV) EXTRACT_CORNER=$1 EXTRACT_RULES=$(QUAD_RULES_$1) \
	    $$(call r2_extract,flow/r2/extract.tcl,$(ECO2_LOGS)/7_extract_$1.log,)
endef

define eco2_report
$(eval $(call stage,$(ECO2_REPORTS)/6_timing_$1_$3.rpt,$(ECO2_FLOW_INPUTS) flow/eco2/eco2.mk $2 $(ECO2_QUAD)/6_final.odb $(ECO2_QUAD)/6_final_$3.spef flow/quad/report_routed.tcl))
$(ECO2_REPORTS)/6_timing_$1_$3.rpt:
	@printf '%-14s xtc_quad eco2\n' "sta $1 $3"
	@$(ECO2_VIEW_ENV) FLOW_MODE=$1 REPORT_CORNER=$3 SDC_FILE=$2 \
	    $$(call pnr_stage,flow/quad/report_routed.tcl,$(ECO2_LOGS)/7_timing_$1_$3.log,clocked timed setup hold limits)
endef

$(foreach corner,slow typical fast,$(eval $(call eco2_extract,$(corner))))
$(foreach corner,slow typical fast,$(eval $(call eco2_report,func,$(QUAD_SDC),$(corner))))
$(foreach corner,slow typical fast,$(eval $(call eco2_report,shift,$(QUAD_SHIFT_SDC),$(corner))))

ECO2_TIMING := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(ECO2_REPORTS)/6_timing_$(mode)_$(corner).rpt))

# ===============================================================
# GDS
# ===============================================================

# The stream carries a fixed time, the commit's, so that two builds of one
# commit give equal files.
$(eval $(call stage,$(ECO2_QUAD)/6_final.gds,$(ECO2_FLOW_INPUTS) flow/eco2/eco2.mk $(ECO2_QUAD)/6_final.odb flow/quad/stream_gds.py flow/common/gds_time.py))
$(ECO2_QUAD)/6_final.gds:
	@echo "stream gds     xtc_quad eco2"
	@$(KLAYOUT_PYTHON) flow/quad/stream_gds.py --def $(ECO2_QUAD)/6_final.def \
	    --tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(TECH_LEF) $(SC_LEF) \
	    --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --top xtc_quad --out $@ \
	    > $(ECO2_LOGS)/7_final_gds.log 2>&1 || { cat $(ECO2_LOGS)/7_final_gds.log; exit 1; }
	@python3 flow/common/gds_time.py --epoch $(gds_epoch) $@

# ===============================================================
# Views for the top
# ===============================================================

$(eval $(call stage,$(ECO2_QUAD)/xtc_quad.lef,$(ECO2_FLOW_INPUTS) flow/eco2/eco2.mk $(R21_QUAD_SETTINGS) $(ECO2_QUAD)/6_final.odb flow/quad/abstract.tcl))
$(ECO2_QUAD)/xtc_quad.lef:
	@echo "abstract       xtc_quad eco2"
	@$(ECO2_VIEW_ENV) $(call pnr_stage,flow/quad/abstract.tcl,$(ECO2_LOGS)/7_abstract.log,)

define eco2_view
$(eval $(call stage,$(ECO2_QUAD)/xtc_quad_$1.lib,$(ECO2_FLOW_INPUTS) flow/eco2/eco2.mk $(QUAD_VIEW_SDC) $(ECO2_QUAD)/6_final.odb $(ECO2_QUAD)/6_final_$2.spef flow/quad/timing_view.tcl))
$(ECO2_QUAD)/xtc_quad_$1.lib:
	@printf '%-14s xtc_quad eco2\n' "view $1"
	@$(ECO2_VIEW_ENV) VIEW_CORNER=$2 VIEW_SDC=$(QUAD_VIEW_SDC) VIEW_FILE=$$@ \
	    $$(call pnr_stage,flow/quad/timing_view.tcl,$(ECO2_LOGS)/7_view_$1.log,)
endef

$(eval $(call eco2_view,ss,slow))
$(eval $(call eco2_view,tt,typical))
$(eval $(call eco2_view,ff,fast))

ECO2_VIEWS := $(ECO2_QUAD)/xtc_quad.lef $(foreach view,ss tt ff,$(ECO2_QUAD)/xtc_quad_$(view).lib)

# The chains are those of release 2.1, since no flop is added or moved.
$(ECO2_QUAD)/5_2_scan_chains.txt: $(ECO2_START)/5_2_scan_chains.txt
	@cp $< $@

.PHONY: eco2-quad-final
eco2-quad-final: r21-quad-final
	@$(MAKE) --no-print-directory $(ECO2_QUAD)/6_final.gds $(ECO2_VIEWS) $(ECO2_TIMING) \
	    $(ECO2_QUAD)/5_2_scan_chains.txt $(foreach corner,slow typical fast,$(ECO2_QUAD)/6_final_$(corner).spef)

# ===============================================================
# Equivalence of the patched partition
# ===============================================================

# The routed ECO netlist is proved equal to the patched RTL, with the
# stages of the synthesis on the pool's types as hints.
$(eval $(call stage,$(ECO2_REPORTS)/7_equivalence.rpt,$(ECO2_FLOW_INPUTS) $(ECO2_QUAD_RTL) $(ECO2_QUAD)/6_final.odb tools/equivalence_quad.yaml tools/strip_ports.py))
$(ECO2_REPORTS)/7_equivalence.rpt:
	@echo "equivalence    xtc_quad eco2"
	@$(call equivalence,$(ECO2_QUAD)/equivalence,xtc_quad,tools/equivalence_quad.yaml,$(ECO2_QUAD)/6_final.v,$(ECO2_QUAD)/1_synth.stages,scan_out,$(ECO2_QUAD_RTL))
	@cp $(ECO2_QUAD)/equivalence/verdict.txt $@

.PHONY: eco2-equivalence
eco2-equivalence: $(ECO2_REPORTS)/7_equivalence.rpt

# Release 2.1's routed netlist must be refused against the patched RTL.
.PHONY: eco2-equivalence-bad
eco2-equivalence-bad: $(ECO2_QUAD_RTL) $(ECO2_QUAD)/1_synth.v
	@echo "equivalence    xtc_quad eco2, release 2.1 netlist"
	@$(call equivalence_refused,$(ECO2_QUAD)/equivalence_bad,xtc_quad,tools/equivalence_quad.yaml,$(ECO2_START)/6_final.v,$(ECO2_QUAD)/1_synth.stages,scan_out,$(ECO2_QUAD_RTL))

# ===============================================================
# Masks against release 2.1
# ===============================================================

# Every layer that differs from release 2.1's GDS is listed with its area.
# A base layer, li1, met4 or via3 that differs fails the check, and a
# comparison with release 2.0's GDS, laid out afresh, must fail.
ECO2_MASKS = $(KLAYOUT_PYTHON) flow/eco2/compare_masks.py --top xtc_quad

$(ECO2_REPORTS)/7_masks.rpt: $(ECO2_QUAD)/6_final.gds $(ECO2_START)/6_final.gds flow/eco2/compare_masks.py
	@echo "masks          xtc_quad eco2"
	@$(ECO2_MASKS) --gds $< --reference $(ECO2_START)/6_final.gds --report $@.new > $(ECO2_LOGS)/7_masks.log 2>&1 \
	    || { cat $(ECO2_LOGS)/7_masks.log; rm -f $@.new; exit 1; }
	@if $(ECO2_MASKS) --gds $< --reference $(R2_QUAD)/6_final.gds --report $(ECO2_REPORTS)/7_masks_r2.rpt \
	    > $(ECO2_LOGS)/7_masks_r2.log 2>&1; then \
	    echo "compare_masks.py passed release 2.0's GDS as the start"; rm -f $@.new; exit 1; fi
	@echo "refused release 2.0's GDS: $$(tail -1 $(ECO2_REPORTS)/7_masks_r2.rpt)" >> $@.new
	@mv $@.new $@
	@grep -E '^(PASS|FAIL|refused)' $@

.PHONY: eco2-masks
eco2-masks: $(ECO2_REPORTS)/7_masks.rpt

# ===============================================================
# Picture
# ===============================================================

$(ECO2_REPORTS)/7_eco.png: $(ECO2_QUAD)/6_final.gds $(ECO2_QUAD)/6_final.odb flow/eco2/picture.py
	@echo "picture        xtc_quad eco2"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/eco2/picture.py --gds $(ECO2_QUAD)/6_final.gds \
	    --def $(ECO2_QUAD)/6_final.def --map-report $(ECO2_REPORTS)/7_map.rpt --nets $(ECO2_NETS) \
	    --moved $(ECO2_REPORTS)/7_patch_moved.txt --lef $(SC_LEF) --top xtc_quad $@ \
	    > $(ECO2_LOGS)/7_picture.log 2>&1 || { cat $(ECO2_LOGS)/7_picture.log; exit 1; }

.PHONY: eco2-picture
eco2-picture: $(ECO2_REPORTS)/7_eco.png
