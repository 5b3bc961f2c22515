# ---------------------------------------------------------------
# own.mk   Checks of the targets that sign-off leaves out
# ---------------------------------------------------------------

# A later release names its own folders, sign-off configurations and
# sources on the command line, as eco1-own-checks does for release 1.1.
OWN_DIR         ?= $(BUILD_DIR)/own
OWN_BAD         := $(OWN_DIR)/bad
OWN_PARTITION   ?= $(BUILD_DIR)/xtc_quad
OWN_TOP         ?= $(BUILD_DIR)/xtc_top
OWN_QUAD_CONFIG ?= xtc_quad
OWN_TOP_CONFIG  ?= xtc_top
OWN_DESIGN      ?= design.json
OWN_RESET_BENCH ?= tests/cases/reset_x_tb.sv

# Release 1.1 reads the sign-off runs of ECO 1. Its other names are set in
# eco1.mk, which is an input of every ECO 1 stage, so the configurations are
# added here to leave those stages as they are.
ECO1_OWN += OWN_QUAD_CONFIG=xtc_quad_eco1 OWN_TOP_CONFIG=xtc_top_eco1

# The top's routed results. Other files can be named on the command line.
OWN_TOP_NETLIST ?= $(OWN_TOP)/6_final.v
OWN_TOP_DEF     ?= $(OWN_TOP)/6_final.def
OWN_TOP_CHAINS  ?= $(OWN_TOP)/5_2_scan_chains.txt

OWN_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
OWN_LEFS        := $(TECH_LEF) $(SC_LEF) $(OWN_PARTITION)/xtc_quad.lef $(SRAM_LEF)

.PHONY: flat-timing targets scan-shift-sim reset-x-sim own-checks own-checks-bad

# ===============================================================
# Verdicts
# ===============================================================

# $(call own_check,NAME,COMMAND) runs one check with its output in
# $(OWN_DIR)/NAME.log and keeps its verdict line in NAME.verdict. A run
# that ends without a verdict line, or fails after a pass line, fails. A
# failure that signoff/pending lists as own:CONFIG:NAME, with the top's
# configuration, is reported as OPEN with the row's reason.
OWN_PENDING := signoff/pending

own_check = mkdir -p $(OWN_DIR) && rm -f $(OWN_DIR)/$1.verdict; \
    { $2; } > $(OWN_DIR)/$1.log 2>&1; status=$$?; \
    verdict=$$(grep -E '^(PASS|FAIL) $1( |$$)' $(OWN_DIR)/$1.log | tail -1); \
    if [ -z "$$verdict" ]; then verdict="FAIL $1 - no verdict, see $(OWN_DIR)/$1.log"; \
    elif [ $$status -ne 0 ] && [ "$${verdict%% *}" = PASS ]; then verdict="FAIL $1 - exit $$status after a pass line"; fi; \
    listed=$$(grep -E '^own:$(OWN_TOP_CONFIG):$1 ' $(OWN_PENDING) 2>/dev/null | head -1); \
    if [ "$${verdict%% *}" = FAIL ] && [ -n "$$listed" ]; then \
        verdict="OPEN $${verdict\#FAIL } (pending: $$(echo $$listed | cut -d' ' -f2-))"; fi; \
    echo "$$verdict" | tee $(OWN_DIR)/$1.verdict

# $(call own_passed,NAMES) fails unless every named check passed or is
# open under a pending row.
own_passed = for name in $1; do grep -qE '^(PASS|OPEN)' $(OWN_DIR)/$$name.verdict 2>/dev/null || exit 1; done

# ===============================================================
# Flat timing
# ===============================================================

OWN_MODES   := func shift
OWN_CORNERS := ss ff
OWN_LIB_ss  := $(SLOW_LIB)
OWN_LIB_ff  := $(FAST_LIB)

# Each level is timed on the parasitics that it was signed off with, the
# extraction of its sign-off run at the corner, because the flow's own
# extraction lacks the kit's via cut resistances. A missing file fails the
# session and is never replaced by another extraction, so the sign-off runs
# must be made first.
OWN_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
OWN_EXTRACT_ss  := ss_100C_1v60
OWN_EXTRACT_ff  := ff_n40C_1v95

# $(call own_spef,CONFIG,CORNER) is the SPEF of sign-off run CONFIG.
own_spef = $(OWN_SIGNOFF_DIR)/$1/parasitics/$(OWN_EXTRACT_$2).spef

# $(call own_flat,MODE,CORNER,PARTITION_SPEF,OUTPUT) times the top with its
# four partitions in one session, each level with its own parasitics.
# The SRAMs take their bounded view of the corner.
OWN_SRAM_LIB_ss ?= $(SRAM_SLOW_VIEW)
OWN_SRAM_LIB_ff ?= $(SRAM_FAST_VIEW)
OWN_SDC_func  ?= constraints/xtc_top_func.sdc
OWN_SDC_shift ?= constraints/xtc_top_shift.sdc

own_flat = rm -f $4.rpt $4.arrivals; \
    FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_SDC=$(OWN_SDC_$1) \
    FLAT_CELL_LIB=$(OWN_LIB_$2) FLAT_SRAM_LIB=$(OWN_SRAM_LIB_$2) \
    FLAT_PARTITION_NETLIST=$(OWN_PARTITION)/6_final.v FLAT_PARTITION_SPEF=$3 \
    FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TOP_SPEF=$(call own_spef,$(OWN_TOP_CONFIG),$2) \
    FLAT_REPORT=$4.rpt FLAT_ARRIVALS=$4.arrivals \
    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

OWN_FLAT_NAMES := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),flat_timing_$(mode)_$(corner)))

# The four sessions run side by side on one thread each.
own_flat_session = ( $(call own_check,flat_timing_$1_$2,$(call own_flat,$1,$2,$(call own_spef,$(OWN_QUAD_CONFIG),$2),$(OWN_DIR)/flat_timing_$1_$2)) ) &

.PHONY: own-flat own-targets own-scan own-reset

own-flat: $(OWN_SRAM_LIB_ss) $(OWN_SRAM_LIB_ff)
	@$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(call own_flat_session,$(mode),$(corner)))) wait

flat-timing: own-flat
	@$(call own_passed,$(OWN_FLAT_NAMES))

# ===============================================================
# Targets outside sign-off
# ===============================================================

# The clock figures come from the functional session at ss.
own_targets = python3 scripts/check_targets.py --partition-def $(or $4,$(OWN_PARTITION)/6_final.def) \
    --top-def $1 --arrivals $2 $(foreach lef,$(OWN_LEFS),--lef $(lef)) --report $3

own-targets: own-flat
	@$(call own_check,targets,$(call own_targets,$(OWN_TOP_DEF),$(OWN_DIR)/flat_timing_func_ss.arrivals,$(OWN_DIR)/targets.rpt))

targets: own-targets
	@$(call own_passed,targets)

# ===============================================================
# Simulations
# ===============================================================

own_scan = python3 scripts/scan_shift_sim.py --partition-netlist $1 --partition-chains $2 \
    --top-netlist $(OWN_TOP_NETLIST) --top-chains $(OWN_TOP_CHAINS) \
    --cells $(OWN_CELL_MODELS) --sram-model $(SRAM_MODEL) --simulator '$(SIM_FOUR_STATE)' \
    --work $3 --report $3/report.txt

own-scan:
	@$(call own_check,scan_shift,$(call own_scan,$(OWN_PARTITION)/6_final.v,$(OWN_PARTITION)/5_2_scan_chains.txt,$(OWN_DIR)/scan_shift))

scan-shift-sim: own-scan
	@$(call own_passed,scan_shift)

own_reset = python3 scripts/reset_x_sim.py --design $(OWN_DESIGN) --bench $(OWN_RESET_BENCH) \
    --cells $(OWN_CELL_MODELS) --sram-model $(SRAM_MODEL) --simulator '$(SIM_FOUR_STATE)' --work $1 $2

own-reset:
	@$(call own_check,reset_x,$(call own_reset,$(OWN_DIR)/reset_x,))

reset-x-sim: own-reset
	@$(call own_passed,reset_x)

# ===============================================================
# All checks
# ===============================================================

OWN_NAMES := $(OWN_FLAT_NAMES) targets scan_shift reset_x

# The runs above keep their verdicts and never stop make, so every check
# runs whatever the others give.
own-checks: own-flat own-targets own-scan own-reset
	@for name in $(OWN_NAMES); do \
	    cat $(OWN_DIR)/$$name.verdict 2>/dev/null || echo "FAIL $$name - did not run"; \
	done > $(OWN_DIR)/summary.txt
	@passed=$$(grep -c '^PASS' $(OWN_DIR)/summary.txt); open=$$(grep -c '^OPEN' $(OWN_DIR)/summary.txt); \
	    failed=$$(grep -vcE '^(PASS|OPEN)' $(OWN_DIR)/summary.txt); \
	    echo "own-checks: $$passed passed, $$open open, $$failed failed" >> $(OWN_DIR)/summary.txt; \
	    echo; cat $(OWN_DIR)/summary.txt; [ $$failed -eq 0 ]

# ===============================================================
# Broken inputs
# ===============================================================

# $(call own_refuse,CASE,EXPECTED,COMMAND) passes when COMMAND fails and
# its output holds EXPECTED, the fault that the case was made with.
own_refuse = if { $3; } > $(OWN_BAD)/$1.log 2>&1; then \
        echo "ACCEPTED $1: $$(tail -1 $(OWN_BAD)/$1.log)"; \
    elif grep -q -- '$2' $(OWN_BAD)/$1.log; then \
        echo "refused $1: $$(grep -E '^FAIL' $(OWN_BAD)/$1.log | tail -1 | cut -c1-240)"; \
    else \
        echo "OTHER FAULT $1: $$(tail -1 $(OWN_BAD)/$1.log | cut -c1-240)"; \
    fi >> $(OWN_BAD)/summary.txt

OWN_BAD_BASE_DEF := $(firstword $(wildcard $(OWN_TOP_DEF) $(OWN_TOP)/5_place.def))
OWN_BAD_CASES    := wide_channel tall_die low_utilization tap_spread sram_early cut_chain short_chain \
                    thin_parasitics missing_parasitics early_reset

# The missing_parasitics case names its sub-make through own_flat_make.
# make -n runs every line that holds $(MAKE) itself, and a dry run of this
# one would write an ACCEPTED line into the summary.
own_flat_make = $(MAKE) --no-print-directory flat-timing

# Each check is run on inputs broken on purpose, and must refuse each
# for the fault that was put in.
own-checks-bad:
	@rm -rf $(OWN_BAD) && mkdir -p $(OWN_BAD) && touch $(OWN_BAD)/summary.txt
	@$(call own_refuse,wide_channel,plain channel: 40.0 um, \
	    python3 scripts/bad_inputs.py wide_channel $(OWN_BAD_BASE_DEF) $(OWN_BAD)/wide_channel.def \
	        --lef $(OWN_PARTITION)/xtc_quad.lef \
	    && $(call own_targets,$(OWN_BAD)/wide_channel.def,$(OWN_DIR)/flat_timing_func_ss.arrivals,$(OWN_BAD)/wide_channel.rpt))
	@$(call own_refuse,tall_die,die aspect ratio: 1.250, \
	    python3 scripts/bad_inputs.py tall_die $(OWN_BAD_BASE_DEF) $(OWN_BAD)/tall_die.def \
	    && $(call own_targets,$(OWN_BAD)/tall_die.def,$(OWN_DIR)/flat_timing_func_ss.arrivals,$(OWN_BAD)/tall_die.rpt))
	@$(call own_refuse,low_utilization,partition utilization: 5[0-3]\., \
	    python3 scripts/bad_inputs.py low_utilization $(OWN_PARTITION)/6_final.def $(OWN_BAD)/low_utilization.def \
	    && $(call own_targets,$(OWN_TOP_DEF),$(OWN_DIR)/flat_timing_func_ss.arrivals,$(OWN_BAD)/low_utilization.rpt,$(OWN_BAD)/low_utilization.def))
	@$(call own_refuse,tap_spread,tap arrivals: 0.300 ns apart, \
	    $(call own_targets,$(OWN_TOP_DEF),tests/cases/tap_spread_arrivals.txt,$(OWN_BAD)/tap_spread.rpt))
	@$(call own_refuse,sram_early,skew within an instance: 0.600 ns, \
	    $(call own_targets,$(OWN_TOP_DEF),tests/cases/sram_early_arrivals.txt,$(OWN_BAD)/sram_early.rpt))
	@$(call own_refuse,cut_chain,pattern never came out whole, \
	    python3 scripts/bad_inputs.py cut_chain $(OWN_PARTITION)/6_final.v $(OWN_BAD)/cut_chain.v \
	    && $(call own_scan,$(OWN_BAD)/cut_chain.v,$(OWN_PARTITION)/5_2_scan_chains.txt,$(OWN_BAD)/cut_chain))
	@$(call own_refuse,short_chain,the chain file lists, \
	    python3 scripts/bad_inputs.py short_chain $(OWN_PARTITION)/5_2_scan_chains.txt $(OWN_BAD)/short_chain.txt \
	    && $(call own_scan,$(OWN_PARTITION)/6_final.v,$(OWN_BAD)/short_chain.txt,$(OWN_BAD)/short_chain))
	@$(call own_refuse,thin_parasitics,loaded drivers without parasitics, \
	    python3 scripts/bad_inputs.py thin_parasitics $(call own_spef,$(OWN_QUAD_CONFIG),ss) $(OWN_BAD)/thin.spef \
	    && $(call own_flat,func,ss,$(OWN_BAD)/thin.spef,$(OWN_BAD)/thin_parasitics))
	@$(call own_refuse,missing_parasitics,missing $(OWN_BAD)/no_signoff/$(OWN_QUAD_CONFIG)/parasitics/$(OWN_EXTRACT_ss).spef, \
	    mkdir -p $(OWN_BAD)/no_signoff \
	    && $(own_flat_make) OWN_DIR=$(OWN_BAD)/missing_parasitics OWN_SIGNOFF_DIR=$(OWN_BAD)/no_signoff)
	@$(call own_refuse,early_reset,first unknown, \
	    $(call own_reset,$(OWN_BAD)/early_reset,--plusargs '+unknown_cycles=0 +vec_reset_cycles=0 +fab_reset_cycles=0'))
	@cat $(OWN_BAD)/summary.txt; \
	    [ $$(grep -c '^refused' $(OWN_BAD)/summary.txt) -eq $(words $(OWN_BAD_CASES)) ]
