# ---------------------------------------------------------------
# r2.mk   Release 2.0 layouts in the smaller outline
# ---------------------------------------------------------------

R2_DIR  ?= $(BUILD_DIR)/r2
R2_QUAD := $(R2_DIR)/xtc_quad
R2_TOP  := $(R2_DIR)/xtc_top

# Release 2.0 is release 1.1's sources, synthesized afresh at both levels
# and laid out by release 1.0's stages. Only the settings, the RC setup and
# the folders differ, so each level runs release 1.0's rules in a second
# make with these names.
R2_QUAD_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(QUAD_RTL))
R2_TOP_RTL  := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

R2_QUAD_SETTINGS ?= flow/r2/quad_settings.tcl
R2_TOP_SETTINGS  ?= flow/r2/top_settings.tcl

# The top tree's skew bound is clock_max_skew in the top's settings, which
# every stage of the top lists, and the stage hook hands it to the tree
# builder. The hook stops a stage that is given a second bound, so
# TOP_CLOCK_MAX_SKEW is passed empty.
R2_COMMON_VARS := RC_SETUP=flow/r2/rc.tcl
R2_QUAD_VARS   := $(R2_COMMON_VARS) QUAD_DIR=$(R2_QUAD) QUAD_RTL="$(R2_QUAD_RTL)" \
                  QUAD_SETTINGS=$(R2_QUAD_SETTINGS)
R2_TOP_VARS    := $(R2_COMMON_VARS) TOP_DIR=$(R2_TOP) TOP_RTL="$(R2_TOP_RTL)" \
                  TOP_FLOORPLAN_TCL=flow/r2/top_floorplan.tcl \
                  TOP_EXTRACT_RUNNER=r2_extract TOP_EXTRACT_TCL=flow/r2/extract.tcl \
                  TOP_EXTRACT_INPUTS="flow/r2/extract.tcl flow/r2/write_def.tcl" \
                  TOP_SETTINGS=$(R2_TOP_SETTINGS) PARTITION_VIEWS=$(R2_QUAD) \
                  TOP_FILL_INPUT=$(R2_TOP)/6_7_repair.odb TOP_CLOCK_MAX_SKEW=

# The top's routed layouts are extracted by OpenROAD, as sign-off extracts
# them. The layout tool's own extraction timed the routed top of this
# outline up to 0.48 ns more optimistic on long wires, so its ECO left a
# setup miss that only sign-off saw. The layout tool writes the DEF that
# OpenROAD reads.
r2_extract = sh -c '$(call pnr_stage,flow/r2/write_def.tcl,$2.def,) \
    && openroad -no_splash -no_init -threads $(THREADS) -exit $1 > $2 2>&1 \
    || { tail -20 $2; exit 1; }'

# ===============================================================
# Repairs of the routed top after the ECO
# ===============================================================

# Release 1.0's ECO times functional mode on the layout tool's view. In
# release 2.0 that left a shift-mode hold miss (run r29, trial T12), and a
# slew miss on the held test_mode net, inputs without a port buffer and an
# antenna miss at an SRAM pin that only sign-off saw (run r31). The ECO's
# layout is extracted by OpenROAD, which also writes its antenna report,
# and flow/r2/repair_routed.tcl repairs all four before the fill stage.
# These stages exist in the make that lays out the release 2.0 top.
ifeq ($(TOP_DIR),$(R2_TOP))

define r2_eco_extract
$(eval $(call stage,$(TOP_DIR)/6_6_eco_rc_$1.spef,$(FLOW_INPUTS) flow/top/top.mk flow/r2/r2.mk $(TOP_RULES_$1) $(TOP_DIR)/6_6_eco.odb $(TOP_EXTRACT_INPUTS)))
$(TOP_DIR)/6_6_eco_rc_$1.spef:
	@printf '%-14s xtc_top\n' "rc eco $1"
	@$(TOP_ENV) EXTRACT_CORNER=$1 EXTRACT_RULES=$(TOP_RULES_$1) \
	    EXTRACT_DB=$(TOP_DIR)/6_6_eco.odb EXTRACT_SPEF=$$@ \
	    $$(call $(TOP_EXTRACT_RUNNER),$(TOP_EXTRACT_TCL),$(TOP_LOGS)/6_6_extract_$1.log,)
endef

$(foreach corner,slow fast,$(eval $(call r2_eco_extract,$(corner))))

R2_ECO_SPEF := $(TOP_DIR)/6_6_eco_rc_slow.spef $(TOP_DIR)/6_6_eco_rc_fast.spef

$(eval $(call stage,$(TOP_DIR)/6_7_repair.odb,$(TOP_CORNERS_COMMON) flow/r2/r2.mk $(TOP_SHIFT_SDC) $(TOP_DIR)/6_6_eco.odb $(R2_ECO_SPEF) $(TOP_RULES_slow) $(TOP_RULES_fast) flow/common/eco_changes.tcl flow/top/drawn_nets.tcl flow/r2/repair_routed.tcl))
$(TOP_DIR)/6_7_repair.odb:
	@echo "repair routed  xtc_top"
	@$(TOP_CORNERS_ENV) FLOW_MODE=shift SDC_FILE=$(TOP_SHIFT_SDC) \
	    SLOW_RULES=$(TOP_RULES_slow) FAST_RULES=$(TOP_RULES_fast) \
	    ANTENNA_REPORT=$(TOP_DIR)/6_6_eco_rc_slow.antenna.rpt \
	    $(call pnr_stage,flow/r2/repair_routed.tcl,$(TOP_LOGS)/6_7_repair.log,placement routed route_violations antennas)

endif

r2_quad = $(MAKE) --no-print-directory $(R2_QUAD_VARS) $1
r2_top  = $(MAKE) --no-print-directory $(R2_TOP_VARS) $1

# ===============================================================
# Partition
# ===============================================================

.PHONY: r2-quad-synth r2-quad-place r2-quad-floorplan-check r2-quad-equivalence r2-quad-early
.PHONY: r2-quad-groute r2-quad-final

r2-quad-synth: eco1-src
	@$(call r2_quad,quad-synth)

r2-quad-place: eco1-src
	@$(call r2_quad,quad-place)

r2-quad-floorplan-check: eco1-src
	@$(call r2_quad,quad-floorplan-check)

r2-quad-equivalence: eco1-src
	@$(call r2_quad,quad-equivalence)

r2-quad-groute: eco1-src
	@$(call r2_quad,quad-groute)

r2-quad-final: eco1-src
	@$(call r2_quad,quad-final)

r2-quad-early: r2-quad-place
	signoff run signoff/xtc_quad_r2.toml --early $(R2_QUAD)/5_place.def --out $(BUILD_DIR)/signoff/xtc_quad_r2.early

# ===============================================================
# Top
# ===============================================================

.PHONY: r2-top-synth r2-top-place r2-top-picture r2-top-groute r2-top-final r2-top-early

r2-top-synth: r2-quad-final
	@$(call r2_top,top-synth)

r2-top-place: r2-quad-final
	@$(call r2_top,top-place top-picture)

r2-top-groute: r2-quad-final
	@$(call r2_top,top-groute)

r2-top-final: r2-quad-final
	@$(call r2_top,top-final)

r2-top-early: r2-top-synth
	signoff run signoff/xtc_top_r2.toml --early $(R2_TOP)/1_synth.v --out $(BUILD_DIR)/signoff/xtc_top_r2.early

# ===============================================================
# Release 2.0
# ===============================================================

.PHONY: r2-final
r2-final: r2-top-final

# ===============================================================
# Own checks of release 2.0
# ===============================================================

R2_OWN := OWN_DIR=$(R2_DIR)/own OWN_PARTITION=$(R2_QUAD) OWN_TOP=$(R2_TOP) \
          OWN_QUAD_CONFIG=xtc_quad_r2 OWN_TOP_CONFIG=xtc_top_r2 \
          OWN_DESIGN=designs/xtc_top_r2.json OWN_RESET_BENCH=$(ECO1_SRC)/tests/cases/reset_x_tb.sv

.PHONY: r2-own-checks r2-own-checks-bad
r2-own-checks: r2-final
	@$(MAKE) --no-print-directory own-checks $(R2_OWN)

r2-own-checks-bad: r2-final
	@$(MAKE) --no-print-directory own-checks-bad $(R2_OWN)

.PHONY: r2-checks
r2-checks: r2-final
	@status=0; \
	$(MAKE) --no-print-directory r2-own-checks || status=1; \
	$(MAKE) --no-print-directory r2-own-checks-bad || status=1; \
	exit $$status
