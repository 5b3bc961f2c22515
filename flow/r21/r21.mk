# ---------------------------------------------------------------
# r21.mk   Release 2.1 layouts with spare cells
# ---------------------------------------------------------------

R21_DIR  ?= $(BUILD_DIR)/r21
R21_QUAD := $(R21_DIR)/xtc_quad
R21_TOP  := $(R21_DIR)/xtc_top

# Release 2.1 is release 2.0 with spare cell groups at both levels. Its
# sources and outlines are release 2.0's, and each level runs release 1.0's
# stages with release 2.1's scripts in place of the global placement and
# the partition's placement repair.
R21_QUAD_SETTINGS ?= flow/r21/quad_settings.tcl
R21_TOP_SETTINGS  ?= flow/r21/top_settings.tcl

# The top tree's skew bound is clock_max_skew of the top's settings.
# Both levels are extracted by OpenROAD, as sign-off extracts them. The
# layout tool's extraction read 11% more capacitance in release 2.0's
# partition, which left its flow setup 0.24 ns under sign-off's (run r32).
R21_QUAD_VARS := RC_SETUP=flow/r2/rc.tcl QUAD_DIR=$(R21_QUAD) QUAD_RTL="$(R2_QUAD_RTL)" \
                 QUAD_SETTINGS=$(R21_QUAD_SETTINGS) \
                 QUAD_GLOBAL_TCL=flow/r21/quad_place_global.tcl \
                 QUAD_GLOBAL_INPUTS="flow/r21/quad_place_global.tcl flow/r21/spares.tcl" \
                 QUAD_DETAIL_TCL=flow/r21/quad_place_detail.tcl QUAD_CTS_TCL=flow/r21/quad_cts.tcl \
                 QUAD_EXTRACT_RUNNER=r2_extract QUAD_EXTRACT_TCL=flow/r2/extract.tcl \
                 QUAD_EXTRACT_INPUTS="flow/r2/extract.tcl flow/r2/write_def.tcl"
R21_TOP_VARS  := RC_SETUP=flow/r2/rc.tcl TOP_DIR=$(R21_TOP) TOP_RTL="$(R2_TOP_RTL)" \
                 TOP_FLOORPLAN_TCL=flow/r2/top_floorplan.tcl \
                 TOP_GLOBAL_TCL=flow/r21/top_place_global.tcl \
                 TOP_GLOBAL_INPUTS="flow/r21/top_place_global.tcl flow/r21/spares.tcl" \
                 TOP_EXTRACT_RUNNER=r2_extract TOP_EXTRACT_TCL=flow/r2/extract.tcl \
                 TOP_EXTRACT_INPUTS="flow/r2/extract.tcl flow/r2/write_def.tcl" \
                 TOP_SETTINGS=$(R21_TOP_SETTINGS) PARTITION_VIEWS=$(R21_QUAD) \
                 TOP_FILL_INPUT=$(R21_TOP)/6_7_repair.odb TOP_CLOCK_MAX_SKEW=

# ===============================================================
# Repairs of the routed top after the ECO
# ===============================================================

# Release 2.0's repairs of the routed top (flow/r2/r2.mk), for release
# 2.1's top.
ifeq ($(TOP_DIR),$(R21_TOP))

define r21_eco_extract
$(eval $(call stage,$(TOP_DIR)/6_6_eco_rc_$1.spef,$(FLOW_INPUTS) flow/top/top.mk flow/r21/r21.mk $(TOP_RULES_$1) $(TOP_DIR)/6_6_eco.odb $(TOP_EXTRACT_INPUTS)))
$(TOP_DIR)/6_6_eco_rc_$1.spef:
	@printf '%-14s xtc_top\n' "rc eco $1"
	@$(TOP_ENV) EXTRACT_CORNER=$1 EXTRACT_RULES=$(TOP_RULES_$1) \
	    EXTRACT_DB=$(TOP_DIR)/6_6_eco.odb EXTRACT_SPEF=$$@ \
	    $$(call $(TOP_EXTRACT_RUNNER),$(TOP_EXTRACT_TCL),$(TOP_LOGS)/6_6_extract_$1.log,)
endef

$(foreach corner,slow fast,$(eval $(call r21_eco_extract,$(corner))))

R21_ECO_SPEF := $(TOP_DIR)/6_6_eco_rc_slow.spef $(TOP_DIR)/6_6_eco_rc_fast.spef

$(eval $(call stage,$(TOP_DIR)/6_7_repair.odb,$(TOP_CORNERS_COMMON) flow/r21/r21.mk $(TOP_SHIFT_SDC) $(TOP_DIR)/6_6_eco.odb $(R21_ECO_SPEF) $(TOP_RULES_slow) $(TOP_RULES_fast) flow/common/eco_changes.tcl flow/top/drawn_nets.tcl flow/r2/repair_routed.tcl))
$(TOP_DIR)/6_7_repair.odb:
	@echo "repair routed  xtc_top"
	@$(TOP_CORNERS_ENV) FLOW_MODE=shift SDC_FILE=$(TOP_SHIFT_SDC) \
	    SLOW_RULES=$(TOP_RULES_slow) FAST_RULES=$(TOP_RULES_fast) \
	    ANTENNA_REPORT=$(TOP_DIR)/6_6_eco_rc_slow.antenna.rpt \
	    $(call pnr_stage,flow/r2/repair_routed.tcl,$(TOP_LOGS)/6_7_repair.log,placement routed route_violations antennas)

endif

r21_quad = $(MAKE) --no-print-directory $(R21_QUAD_VARS) $1
r21_top  = $(MAKE) --no-print-directory $(R21_TOP_VARS) $1

# ===============================================================
# Partition
# ===============================================================

.PHONY: r21-quad-place r21-quad-floorplan-check r21-quad-equivalence r21-quad-groute r21-quad-final
.PHONY: r21-quad-early

r21-quad-place: eco1-src
	@$(call r21_quad,quad-place)

r21-quad-floorplan-check: eco1-src
	@$(call r21_quad,quad-floorplan-check)

r21-quad-equivalence: eco1-src
	@$(call r21_quad,quad-equivalence)

r21-quad-groute: eco1-src
	@$(call r21_quad,quad-groute)

r21-quad-final: eco1-src
	@$(call r21_quad,quad-final)

r21-quad-early: r21-quad-place
	signoff run signoff/xtc_quad_r21.toml --early $(R21_QUAD)/5_place.def --out $(BUILD_DIR)/signoff/xtc_quad_r21.early

# ===============================================================
# Top
# ===============================================================

.PHONY: r21-top-place r21-top-groute r21-top-final r21-top-early

r21-top-place: r21-quad-final
	@$(call r21_top,top-place top-picture)

r21-top-groute: r21-quad-final
	@$(call r21_top,top-groute)

r21-top-final: r21-quad-final
	@$(call r21_top,top-final)

r21-top-early: r21-quad-final
	@$(call r21_top,top-synth)
	signoff run signoff/xtc_top_r21.toml --early $(R21_TOP)/1_synth.v --out $(BUILD_DIR)/signoff/xtc_top_r21.early

# ===============================================================
# Release 2.1
# ===============================================================

.PHONY: r21-final
r21-final: r21-top-final

# ===============================================================
# Spare cells
# ===============================================================

# Every spare of each level by group, type, name and place, with the
# distance from the farthest register to the nearest spare of each type.
# At the top only the registers of the bands are counted.
R21_SPARE_REPORT = python3 flow/r21/spare_report.py --lef $(SC_LEF) $2 --def $1/6_final.def \
    --settings $3 --level $4 $(if $5,--regions $1/reports/5_1_spare_groups.txt)

$(R21_QUAD)/reports/7_spares.txt: $(R21_QUAD)/6_final.odb flow/r21/spare_report.py $(R21_QUAD_SETTINGS)
	@$(call R21_SPARE_REPORT,$(R21_QUAD),,$(R21_QUAD_SETTINGS),xtc_quad) --out $@.new && mv $@.new $@

$(R21_TOP)/reports/7_spares.txt: $(R21_TOP)/6_final.odb flow/r21/spare_report.py $(R21_TOP_SETTINGS)
	@$(call R21_SPARE_REPORT,$(R21_TOP),$(R21_TOP)/macros/$(SRAM_NAME).lef $(R21_QUAD)/xtc_quad.lef,$(R21_TOP_SETTINGS),xtc_top,bands) --out $@.new && mv $@.new $@

.PHONY: r21-spares
r21-spares: $(R21_QUAD)/reports/7_spares.txt $(R21_TOP)/reports/7_spares.txt

# The reach is checked on a copy of the settings that states a shorter
# one, which the report must refuse.
.PHONY: r21-spares-bad
r21-spares-bad: $(R21_QUAD)/reports/7_spares.txt
	@mkdir -p $(R21_DIR)/bad
	@sed 's/^set spare_reach .*/set spare_reach           100.0/' $(R21_QUAD_SETTINGS) > $(R21_DIR)/bad/short_reach.tcl
	@if $(call R21_SPARE_REPORT,$(R21_QUAD),,$(R21_DIR)/bad/short_reach.tcl,xtc_quad) --out $(R21_DIR)/bad/short_reach.txt \
	        > $(R21_DIR)/bad/short_reach.log 2>&1; then \
	    echo "FAIL spare_report.py passed a reach of 100 um"; exit 1; fi
	@echo "refused short_reach.tcl: $$(grep -m1 '^FAIL' $(R21_DIR)/bad/short_reach.log | cut -c1-200)"

# ===============================================================
# Own checks of release 2.1
# ===============================================================

R21_OWN := OWN_DIR=$(R21_DIR)/own OWN_PARTITION=$(R21_QUAD) OWN_TOP=$(R21_TOP) \
           OWN_QUAD_CONFIG=xtc_quad_r21 OWN_TOP_CONFIG=xtc_top_r21 \
           OWN_DESIGN=designs/xtc_top_r21.json OWN_RESET_BENCH=$(ECO1_SRC)/tests/cases/reset_x_tb.sv

.PHONY: r21-own-checks r21-own-checks-bad r21-checks
r21-own-checks: r21-final
	@$(MAKE) --no-print-directory own-checks $(R21_OWN)

r21-own-checks-bad: r21-final
	@$(MAKE) --no-print-directory own-checks-bad $(R21_OWN)

r21-checks: r21-final
	@status=0; \
	$(MAKE) --no-print-directory r21-spares || status=1; \
	$(MAKE) --no-print-directory r21-spares-bad || status=1; \
	$(MAKE) --no-print-directory r21-own-checks || status=1; \
	$(MAKE) --no-print-directory r21-own-checks-bad || status=1; \
	exit $$status
