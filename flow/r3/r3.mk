# ---------------------------------------------------------------
# r3.mk   Release 3.0 layouts at 100 MHz
# ---------------------------------------------------------------

R3_DIR  ?= $(BUILD_DIR)/r3
R3_SRC  := $(R3_DIR)/src
R3_QUAD := $(R3_DIR)/xtc_quad
R3_TOP  := $(R3_DIR)/xtc_top

# ===============================================================
# Sources
# ===============================================================

# Release 3.0 is release 2.2's function with the pair gap of 15 steps,
# retimed for 10 ns. Its change is applied after ECO 1 and ECO 2 to a
# copy of release 1.0's sources, and the vectors are written again for
# the gap of 15.
R3_PATCH        := eco/r3.patch
R3_CASE_OPTIONS := $(ECO1_CASE_OPTIONS) --pair-gap 15
R3_STAMP        := $(R3_DIR)/src.patched

$(eval $(call stage,$(R3_STAMP),$(ECO1_PATCH) $(ECO2_PATCH) $(R3_PATCH) $(ECO1_BASE_SOURCES) flow/r3/r3.mk))
$(R3_STAMP):
	@echo "patch          r3"
	@rm -rf $(R3_SRC) && mkdir -p $(R3_SRC)
	@cp -r rtl tb model tests $(R3_SRC)/
	@patch -d $(R3_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $(ECO1_PATCH) \
	    || { echo "r3: $(ECO1_PATCH) does not apply"; exit 1; }
	@patch -d $(R3_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $(ECO2_PATCH) \
	    || { echo "r3: $(ECO2_PATCH) does not apply after $(ECO1_PATCH)"; exit 1; }
	@patch -d $(R3_SRC) -p1 --quiet --forward --no-backup-if-mismatch < $(R3_PATCH) \
	    || { echo "r3: $(R3_PATCH) does not apply after $(ECO2_PATCH)"; exit 1; }
	@cd $(R3_SRC) && python3 model/gen_cases.py $(R3_CASE_OPTIONS) --output tests/cases > /dev/null
	@touch $@

R3_QUAD_RTL := $(addprefix $(R3_SRC)/,rtl/xtc_pkg.sv $(sort $(wildcard rtl/xtc_quad*.sv)) rtl/xtc_clock_gate.sv)
R3_TOP_RTL  := $(addprefix $(R3_SRC)/,rtl/xtc_pkg.sv \
               $(sort $(filter-out rtl/xtc_pkg.sv $(wildcard rtl/xtc_quad*.sv),$(wildcard rtl/*.sv))))

$(sort $(R3_QUAD_RTL) $(R3_TOP_RTL)): $(R3_STAMP) ;

.PHONY: r3-src
r3-src: $(R3_STAMP)

# ===============================================================
# Level settings
# ===============================================================

R3_QUAD_SETTINGS ?= flow/r3/quad_settings.tcl
R3_TOP_SETTINGS  ?= flow/r3/top_settings.tcl

# Each level runs release 2.1's stages in a second make. The synthesis
# of both levels also reads flow/r3/synth.sdc, which every stage lists,
# and the RC setup is release 2.0's, whichever make calls the stages.
R3_FLOW_INPUTS = $(TOOL_VERSIONS) tools/tools.mk tools/pnr_stage.tcl flow/common/platform.mk \
                 flow/r2/rc.tcl flow/r3/synth.sdc
R3_COMMON_VARS = RC_SETUP=flow/r2/rc.tcl FLOW_INPUTS="$(R3_FLOW_INPUTS)" SYNTH_SDC_EXTRA=flow/r3/synth.sdc

R3_QUAD_VARS = $(R3_COMMON_VARS) QUAD_DIR=$(R3_QUAD) QUAD_RTL="$(R3_QUAD_RTL)" \
               QUAD_SDC=constraints/xtc_quad_r3_func.sdc QUAD_SHIFT_SDC=constraints/xtc_quad_r3_shift.sdc \
               QUAD_SETTINGS=$(R3_QUAD_SETTINGS) \
               QUAD_FLOORPLAN_TCL=flow/r3/quad_floorplan.tcl \
               QUAD_GLOBAL_TCL=flow/r3/quad_place_global.tcl \
               QUAD_GLOBAL_INPUTS="flow/r3/quad_place_global.tcl flow/r3/spares.tcl" \
               QUAD_DETAIL_TCL=flow/r21/quad_place_detail.tcl QUAD_CTS_TCL=flow/r3/quad_cts.tcl \
               QUAD_EXTRACT_RUNNER=r2_extract QUAD_EXTRACT_TCL=flow/r2/extract.tcl \
               QUAD_EXTRACT_INPUTS="flow/r2/extract.tcl flow/r2/write_def.tcl"
R3_TOP_VARS  = $(R3_COMMON_VARS) TOP_DIR=$(R3_TOP) TOP_RTL="$(R3_TOP_RTL)" \
               TOP_SDC=constraints/xtc_top_r3_func.sdc \
               TOP_FLOORPLAN_TCL=flow/r2/top_floorplan.tcl \
               TOP_GLOBAL_TCL=flow/r3/top_place_global.tcl \
               TOP_GLOBAL_INPUTS="flow/r3/top_place_global.tcl flow/r21/spares.tcl" \
               TOP_EXTRACT_RUNNER=r2_extract TOP_EXTRACT_TCL=flow/r2/extract.tcl \
               TOP_EXTRACT_INPUTS="flow/r2/extract.tcl flow/r2/write_def.tcl" \
               TOP_SETTINGS=$(R3_TOP_SETTINGS) PARTITION_VIEWS=$(R3_QUAD) \
               TOP_FILL_INPUT=$(R3_TOP)/6_7_repair.odb TOP_CLOCK_MAX_SKEW=

# ===============================================================
# Repairs of the routed top after the ECO
# ===============================================================

# Release 2.0's repairs of the routed top (flow/r2/r2.mk), for release
# 3.0's top, with a buffer in place of a diode at a macro pin.
ifeq ($(TOP_DIR),$(R3_TOP))

define r3_eco_extract
$(eval $(call stage,$(TOP_DIR)/6_6_eco_rc_$1.spef,$(FLOW_INPUTS) flow/top/top.mk flow/r3/r3.mk $(TOP_RULES_$1) $(TOP_DIR)/6_6_eco.odb $(TOP_EXTRACT_INPUTS)))
$(TOP_DIR)/6_6_eco_rc_$1.spef:
	@printf '%-14s xtc_top\n' "rc eco $1"
	@$(TOP_ENV) EXTRACT_CORNER=$1 EXTRACT_RULES=$(TOP_RULES_$1) \
	    EXTRACT_DB=$(TOP_DIR)/6_6_eco.odb EXTRACT_SPEF=$$@ \
	    $$(call $(TOP_EXTRACT_RUNNER),$(TOP_EXTRACT_TCL),$(TOP_LOGS)/6_6_extract_$1.log,)
endef

$(foreach corner,slow fast,$(eval $(call r3_eco_extract,$(corner))))

R3_ECO_SPEF := $(TOP_DIR)/6_6_eco_rc_slow.spef $(TOP_DIR)/6_6_eco_rc_fast.spef

$(eval $(call stage,$(TOP_DIR)/6_7_repair.odb,$(TOP_CORNERS_COMMON) flow/r3/r3.mk $(TOP_SHIFT_SDC) $(TOP_DIR)/6_6_eco.odb $(R3_ECO_SPEF) $(TOP_RULES_slow) $(TOP_RULES_fast) flow/common/eco_changes.tcl flow/top/drawn_nets.tcl flow/r3/repair_routed.tcl))
$(TOP_DIR)/6_7_repair.odb:
	@echo "repair routed  xtc_top"
	@$(TOP_CORNERS_ENV) FLOW_MODE=shift SDC_FILE=$(TOP_SHIFT_SDC) \
	    SLOW_RULES=$(TOP_RULES_slow) FAST_RULES=$(TOP_RULES_fast) \
	    ANTENNA_REPORT=$(TOP_DIR)/6_6_eco_rc_slow.antenna.rpt \
	    $(call pnr_stage,flow/r3/repair_routed.tcl,$(TOP_LOGS)/6_7_repair.log,placement routed route_violations antennas)

endif

r3_quad = $(MAKE) --no-print-directory $(R3_QUAD_VARS) $1
r3_top  = $(MAKE) --no-print-directory $(R3_TOP_VARS) $1

# ===============================================================
# Partition
# ===============================================================

.PHONY: r3-quad-synth r3-quad-place r3-quad-floorplan-check r3-quad-equivalence r3-quad-groute
.PHONY: r3-quad-final r3-quad-early

r3-quad-synth: r3-src
	@$(call r3_quad,quad-synth)

r3-quad-place: r3-src
	@$(call r3_quad,quad-place)

r3-quad-floorplan-check: r3-src
	@$(call r3_quad,quad-floorplan-check)

r3-quad-equivalence: r3-src
	@$(call r3_quad,quad-equivalence)

r3-quad-groute: r3-src
	@$(call r3_quad,quad-groute)

r3-quad-final: r3-src
	@$(call r3_quad,quad-final)

r3-quad-early: r3-quad-place
	signoff run signoff/xtc_quad_r3.toml --early $(R3_QUAD)/5_place.def --out $(BUILD_DIR)/signoff/xtc_quad_r3.early

# ===============================================================
# Top
# ===============================================================

.PHONY: r3-top-synth r3-top-place r3-top-groute r3-top-final r3-top-early

r3-top-synth: r3-quad-final
	@$(call r3_top,top-synth)

r3-top-place: r3-quad-final
	@$(call r3_top,top-place top-picture)

r3-top-groute: r3-quad-final
	@$(call r3_top,top-groute)

r3-top-final: r3-quad-final
	@$(call r3_top,top-final)

r3-top-early: r3-top-synth
	signoff run signoff/xtc_top_r3.toml --early $(R3_TOP)/1_synth.v --out $(BUILD_DIR)/signoff/xtc_top_r3.early

# ===============================================================
# Release 3.0
# ===============================================================

.PHONY: r3-final
r3-final: r3-top-final

# ===============================================================
# Spare cells
# ===============================================================

# Every spare of each level by group, type, name and place, with the
# distance from the farthest register to the nearest spare of each type,
# as for release 2.1. At the top only the registers of the bands count.
$(R3_QUAD)/reports/7_spares.txt: $(R3_QUAD)/6_final.odb flow/r21/spare_report.py $(R3_QUAD_SETTINGS)
	@$(call R21_SPARE_REPORT,$(R3_QUAD),,$(R3_QUAD_SETTINGS),xtc_quad) --out $@.new && mv $@.new $@

$(R3_TOP)/reports/7_spares.txt: $(R3_TOP)/6_final.odb flow/r21/spare_report.py $(R3_TOP_SETTINGS)
	@$(call R21_SPARE_REPORT,$(R3_TOP),$(R3_TOP)/macros/$(SRAM_NAME).lef $(R3_QUAD)/xtc_quad.lef,$(R3_TOP_SETTINGS),xtc_top,bands) --out $@.new && mv $@.new $@

.PHONY: r3-spares r3-spares-bad
r3-spares: $(R3_QUAD)/reports/7_spares.txt $(R3_TOP)/reports/7_spares.txt

# A copy of the settings that states a shorter reach must be refused.
r3-spares-bad: $(R3_QUAD)/reports/7_spares.txt
	@mkdir -p $(R3_DIR)/bad
	@sed 's/^set spare_reach .*/set spare_reach           100.0/' $(R3_QUAD_SETTINGS) > $(R3_DIR)/bad/short_reach.tcl
	@if $(call R21_SPARE_REPORT,$(R3_QUAD),,$(R3_DIR)/bad/short_reach.tcl,xtc_quad) --out $(R3_DIR)/bad/short_reach.txt \
	        > $(R3_DIR)/bad/short_reach.log 2>&1; then \
	    echo "FAIL spare_report.py passed a reach of 100 um"; exit 1; fi
	@echo "refused short_reach.tcl: $$(grep -m1 '^FAIL' $(R3_DIR)/bad/short_reach.log | cut -c1-200)"

# ===============================================================
# Spare access
# ===============================================================

# ECO 2's access trial on the routed partition: every other wire is held,
# and each logic spare's pins must be reached in the layers that a change
# in metal uses. The routed partition of release 2.1, in which three spares
# were shut in (run r38), must be refused.
R3_ACCESS     := $(R3_DIR)/spare_access
R3_ACCESS_ENV  = DESIGN_NAME=xtc_quad FLOW_SETTINGS=$(R3_QUAD_SETTINGS) FLOW_COMMON=flow/common \
                 SDC_FILE=constraints/xtc_quad_r3_func.sdc RC_SETUP=flow/r2/rc.tcl \
                 THREADS=$(THREADS) $(KIT_ENV) ECO_TOP_LAYER=$(ECO2_NET_TOP)

# $(call r3_spare_access,DIR,DEF,SPARES) runs the trial into DIR and fails
# on any spare that it shuts in.
r3_spare_access = mkdir -p $1 \
    && $(R3_ACCESS_ENV) RESULTS_DIR=$1 REPORTS_DIR=$1 ECO_START_DEF=$2 ECO_SPARES=$3 \
       $(call pnr_trial,flow/eco2/spare_access.tcl,$1/7_spare_access.log) \
    && if grep -q . $1/7_spares_shut.txt; then \
           echo "FAIL $$(grep -c . $1/7_spares_shut.txt) spares shut in: $$(tr '\n' ' ' < $1/7_spares_shut.txt)"; exit 1; \
       fi

.PHONY: r3-spare-access r3-spare-access-bad
r3-spare-access: $(R3_QUAD)/reports/7_spares.txt
	@echo "spare access   xtc_quad r3"
	@$(call r3_spare_access,$(R3_ACCESS),$(R3_QUAD)/6_final.def,$<)
	@echo "spare access: none of $$(grep -c -v '^#' $<) spares shut in"

r3-spare-access-bad: $(R21_QUAD)/reports/7_spares.txt
	@mkdir -p $(R3_DIR)/bad
	@if ( $(call r3_spare_access,$(R3_DIR)/bad/spare_access,$(R21_QUAD)/6_final.def,$<) ) \
	        > $(R3_DIR)/bad/spare_access.log 2>&1; then \
	    echo "FAIL the access trial passed release 2.1's partition"; exit 1; fi
	@grep -q '^FAIL .* shut in' $(R3_DIR)/bad/spare_access.log \
	    || { echo "FAIL the access trial stopped on release 2.1's partition without a spare shut in"; \
	         tail -5 $(R3_DIR)/bad/spare_access.log; exit 1; }
	@echo "refused release 2.1's partition: $$(grep -m1 '^FAIL' $(R3_DIR)/bad/spare_access.log | cut -c1-200)"

# ===============================================================
# Own checks of release 3.0
# ===============================================================

R3_OWN := OWN_DIR=$(R3_DIR)/own OWN_PARTITION=$(R3_QUAD) OWN_TOP=$(R3_TOP) \
          OWN_QUAD_CONFIG=xtc_quad_r3 OWN_TOP_CONFIG=xtc_top_r3 \
          OWN_DESIGN=designs/xtc_top_r3.json OWN_RESET_BENCH=$(R3_SRC)/tests/cases/reset_x_tb.sv \
          OWN_SDC_func=constraints/xtc_top_r3_func.sdc

.PHONY: r3-own-checks r3-own-checks-bad r3-checks
r3-own-checks: r3-final
	@$(MAKE) --no-print-directory own-checks $(R3_OWN)

r3-own-checks-bad: r3-final
	@$(MAKE) --no-print-directory own-checks-bad $(R3_OWN)

r3-checks: r3-final
	@status=0; \
	$(MAKE) --no-print-directory r3-spares || status=1; \
	$(MAKE) --no-print-directory r3-spares-bad || status=1; \
	$(MAKE) --no-print-directory r3-spare-access || status=1; \
	$(MAKE) --no-print-directory r3-spare-access-bad || status=1; \
	$(MAKE) --no-print-directory r3-top-equivalence || status=1; \
	$(MAKE) --no-print-directory r3-top-equivalence-bad || status=1; \
	$(MAKE) --no-print-directory r3-own-checks || status=1; \
	$(MAKE) --no-print-directory r3-own-checks-bad || status=1; \
	exit $$status

# ===============================================================
# Equivalence of the routed top
# ===============================================================

# The routed top against release 3.0's RTL, with the SRAMs and the
# partitions as boxes compared at their pins. Release 2.1's routed top, whose
# engine answers a cycle earlier, must be refused.
R3_TOP_LIBS := $(R3_TOP)/macros/$(SRAM_NAME).lib $(R3_QUAD)/xtc_quad_ss.lib
R3_TOP_ONLY := $(filter-out $(R3_SRC)/rtl/xtc_quad%,$(R3_TOP_RTL))

.PHONY: r3-top-equivalence r3-top-equivalence-bad
r3-top-equivalence: r3-final
	@echo "equivalence    xtc_top r3"
	@$(call equivalence_boxes,$(R3_TOP)/equivalence,xtc_top,tools/equivalence_top.yaml,$(R3_TOP)/6_final.v,$(R3_TOP)/1_synth.stages,scan_out,$(R3_TOP_ONLY),$(R3_TOP_LIBS))
	@cat $(R3_TOP)/equivalence/verdict.txt | cut -c1-160

r3-top-equivalence-bad: r3-final
	@$(call equivalence_boxes_refused,$(R3_DIR)/bad/top_equivalence,xtc_top,tools/equivalence_top.yaml,$(R21_TOP)/6_final.v,$(R3_TOP)/1_synth.stages,scan_out,$(R3_TOP_ONLY),$(R3_TOP_LIBS))
