# ---------------------------------------------------------------
# eco2.mk   ECO 2 in metal only on the release 2.1 partition
# ---------------------------------------------------------------

ECO2_DIR   := $(BUILD_DIR)/eco2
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
