# ---------------------------------------------------------------
# sram.mk   Bounded SRAM timing views at ss and ff
# ---------------------------------------------------------------

# The kit's view of the table SRAM is characterised at tt only. Sign-off,
# the own checks and the hand-off time the SRAM at ss and ff with views
# bounded by the kit's cell ratios and the transistor-level measurements
# (specification, section 14). No released flow reads them, so they leave
# every released layout as it is.
# Every view holds addr0, addr1 and wmask0 to the slew limit of
# sram/bound.toml, the typical one included.
SRAM_VIEW_DIR     := $(BUILD_DIR)/sram/views
SRAM_SLOW_VIEW    := $(SRAM_VIEW_DIR)/$(SRAM_NAME)_ss_100C_1v60.lib
SRAM_FAST_VIEW    := $(SRAM_VIEW_DIR)/$(SRAM_NAME)_ff_n40C_1v95.lib
SRAM_TYPICAL_VIEW := $(SRAM_VIEW_DIR)/$(SRAM_NAME)_tt_025C_1v80.lib
SRAM_BOUND     := sram/bound.toml
SRAM_MEASURED  := sram/measurements.csv sram/input_flops.csv

sram_views = python3 scripts/sram_views.py --view $(SRAM_LIB) --cell-libs $(LIB_DIR) \
    $(addprefix --measurements ,$1) --settings $(SRAM_BOUND) --out-dir $2

# The input side of the macro is measured by a deck of its own, which runs
# in minutes (make sram-input-flops); sram/sram.mk runs the whole-macro decks.
.PHONY: sram-input-flops
sram-input-flops:
	python3 sram/input_flops.py --work $(BUILD_DIR)/sram/flops --decks sram/decks --csv sram/input_flops.csv

$(eval $(call stage,$(SRAM_SLOW_VIEW),scripts/sram_views.py $(SRAM_BOUND) $(SRAM_MEASURED) $(SRAM_LIB) $(TYPICAL_LIB) $(SLOW_LIB) $(FAST_LIB)))
$(SRAM_SLOW_VIEW):
	@echo "sram views     $(SRAM_VIEW_DIR)"
	@$(call sram_views,$(SRAM_MEASURED),$(SRAM_VIEW_DIR)) > $(SRAM_VIEW_DIR).log 2>&1 \
	    || { cat $(SRAM_VIEW_DIR).log; exit 1; }

$(SRAM_FAST_VIEW) $(SRAM_TYPICAL_VIEW): $(SRAM_SLOW_VIEW)
	@test -s $@

.PHONY: sram-views sram-views-bad
sram-views: $(SRAM_SLOW_VIEW) $(SRAM_FAST_VIEW) $(SRAM_TYPICAL_VIEW)

# The views must stop when the deck of a figure that they rest on did not
# finish, here the input deck at ff, which gives the hold bound.
SRAM_BAD := $(BUILD_DIR)/sram/bad

sram-views-bad:
	@rm -rf $(SRAM_BAD) && mkdir -p $(SRAM_BAD)
	@python3 -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1]))); \
	    [row.__setitem__(6, "failed: not run") for row in rows[1:] if row[5] == "flops_ff_m40c"]; \
	    csv.writer(sys.stdout).writerows(rows)' sram/input_flops.csv > $(SRAM_BAD)/not_run.csv
	@if $(call sram_views,sram/measurements.csv $(SRAM_BAD)/not_run.csv,$(SRAM_BAD)/views) > $(SRAM_BAD)/not_run.log 2>&1; then \
	    echo "sram_views.py passed a measurement that did not run"; exit 1; \
	fi; \
	echo "refused not_run: $$(tail -1 $(SRAM_BAD)/not_run.log)"

# ===============================================================
# Releases timed again
# ===============================================================

# Each release's flat timing is run twice, with the kit's typical view at
# both corners as releases 1.0 to 3.0 were signed off, and with the bounded
# views. Release 3.2 is the fix of release 3.0.
# It reads each level's sign-off parasitics, so make signoff comes first.
SRAM_RETIME          := $(BUILD_DIR)/sram/retime
SRAM_RETIME_RELEASES := 1.0 1.1 2.0 2.1 2.2 3.0 3.2
SRAM_RETIME_OWN_1.0   =
SRAM_RETIME_OWN_1.1   = $(ECO1_OWN)
SRAM_RETIME_OWN_2.0   = $(R2_OWN)
SRAM_RETIME_OWN_2.1   = $(R21_OWN)
SRAM_RETIME_OWN_2.2   = $(ECO2_OWN)
SRAM_RETIME_OWN_3.0   = $(R3_OWN)
SRAM_RETIME_OWN_3.2   = $(R32_OWN)

# $(call sram_retime_run,RELEASE,VIEWS,SS_LIB,FF_LIB)
sram_retime_run = $(MAKE) --no-print-directory own-flat $(SRAM_RETIME_OWN_$1) OWN_DIR=$(SRAM_RETIME)/$1/$2 \
    OWN_SRAM_LIB_ss=$3 OWN_SRAM_LIB_ff=$4 > $(SRAM_RETIME)/$1_$2.log 2>&1 || true

# Each run is a target of its own, so that make -j runs them side by side.
SRAM_RETIME_RUNS := $(foreach release,$(SRAM_RETIME_RELEASES),sram-retime-$(release)-kit sram-retime-$(release)-bound)

.PHONY: sram-retime $(SRAM_RETIME_RUNS)
$(foreach release,$(SRAM_RETIME_RELEASES),sram-retime-$(release)-kit): sram-retime-%-kit:
	@mkdir -p $(SRAM_RETIME) && echo "retime         release $* kit"
	@$(call sram_retime_run,$*,kit,$(SRAM_LIB),$(SRAM_LIB))

$(foreach release,$(SRAM_RETIME_RELEASES),sram-retime-$(release)-bound): sram-retime-%-bound: sram-views
	@mkdir -p $(SRAM_RETIME) && echo "retime         release $* bound"
	@$(call sram_retime_run,$*,bound,$(SRAM_SLOW_VIEW),$(SRAM_FAST_VIEW))

sram-retime: $(SRAM_RETIME_RUNS)
	@python3 scripts/sram_retime.py --folder $(SRAM_RETIME) $(addprefix --release ,$(SRAM_RETIME_RELEASES)) \
	    --report $(SRAM_RETIME)/table.txt

# ===============================================================
# Views for the flow
# ===============================================================

# As for the kit's view (flow/top/top.mk), the flow reads copies that limit
# addr and wmask to 0.5 ns and leave out default_connection_class.
SRAM_FLOW_SLOW := $(SRAM_VIEW_DIR)/flow/$(notdir $(SRAM_SLOW_VIEW))
SRAM_FLOW_FAST := $(SRAM_VIEW_DIR)/flow/$(notdir $(SRAM_FAST_VIEW))

$(SRAM_FLOW_SLOW): $(SRAM_SLOW_VIEW) flow/common/sram.mk
$(SRAM_FLOW_FAST): $(SRAM_FAST_VIEW) flow/common/sram.mk
$(SRAM_FLOW_SLOW) $(SRAM_FLOW_FAST):
	@mkdir -p $(dir $@)
	@sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' -e '/default_connection_class/d' $< > $@
