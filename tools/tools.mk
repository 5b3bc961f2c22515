# ---------------------------------------------------------------
# tools.mk   Synthesis, layout, simulation and equivalence tools
# ---------------------------------------------------------------

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

TOOL_VERSION_COMMANDS := $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; \
                         $(EQUIV_TOOL) --version; $(SIM_TOOL) --version | head -1;

# ===============================================================
# Synthesis
# ===============================================================

# $(call synthesize,LOG) runs tools/synth.tcl in the environment of the
# recipe (DESIGN_NAME, RTL_FILES, RESET_PORTS, SDC_FILE, RESULTS_DIR,
# REPORTS_DIR).
synthesize = $(SYNTH_TOOL) --run-record $1.json --no-guess tools/synth.tcl > $1 2>&1 \
             || { tail -40 $1; exit 1; }

# $(call synthesize_pool,LOG) is the same run on the spare pool's cell
# types only, which POOL_CELLS names (tools/synth_pool.tcl).
synthesize_pool = $(SYNTH_TOOL) --run-record $1.json --no-guess tools/synth_pool.tcl > $1 2>&1 \
                  || { tail -40 $1; exit 1; }

# ===============================================================
# Layout
# ===============================================================

# Messages that may pass under --no-guess, each with its reason in
# tools/README.rst.
PNR_ALLOW := DRT-9890,EST-0323,STA-3793

# A stage may let more messages pass through STAGE_ALLOW, a target-specific
# variable set beside its rule.
comma := ,
PNR_FLAGS = -exit -no_init -threads $(THREADS) --no-guess \
            --allow $(PNR_ALLOW)$(if $(STAGE_ALLOW),$(comma)$(STAGE_ALLOW))

# $(call pnr_stage,SCRIPT,LOG,CHECKS) runs one stage script of the flow.
# CHECKS are the end checks of the run: placement, power_grid, clocked,
# timed, setup, hold, limits and the routing ones.
pnr_stage = STAGE_SCRIPT=$1 STAGE_CHECKS="$3" \
            $(PNR_TOOL) $(PNR_FLAGS) --run-record $2.json tools/pnr_stage.tcl > $2 2>&1 \
            || { tail -40 $2; exit 1; }

# $(call pnr_trial,SCRIPT,LOG) runs a layout script that catches the
# router's errors on purpose, as a trial route does. It runs without the
# run record and --no-guess of a stage, which count a caught error as a
# failure. The script itself stops with an error where the trial cannot
# go on.
pnr_trial = $(PNR_TOOL) -exit -no_init -threads $(THREADS) $1 > $2 2>&1 || { tail -40 $2; exit 1; }

# ===============================================================
# Simulation
# ===============================================================

# Four-state simulation, in which registers start unknown. The project's
# own checks fill in {top}, {files} (a list of sources and +define+ lines)
# and {plusargs}.
SIM_FOUR_STATE := $(SIM_TOOL) sim --threads 2 --top {top} -f {files} {plusargs}

# ===============================================================
# Equivalence
# ===============================================================

# $(call equivalence,DIR,TOP,JOB,NETLIST,STAGES,REMOVED_PORTS,RTL) proves
# NETLIST equal to the RTL. The reference and the netlist copy both lose
# REMOVED_PORTS (the scan outputs). eqcheck refuses paths through links and
# inputs in its working folder, so it runs in the real folder of DIR with
# its inputs in DIR/in. Only exit 0 passes: 2 is no answer. The verdict
# line is kept in DIR/verdict.txt.
equivalence = rm -rf $1 && mkdir -p $1/in $1/out \
    && $(SYNTH_TOOL) ref --top $2 --lib $(SLOW_LIB) $(foreach port,$6,--remove-port $(port)) \
           -o $1/in/ref.v $7 > $1/out/ref.log 2>&1 \
    && python3 tools/strip_ports.py $4 $1/in/net.v $6 \
    && cp -r $5 $1/in/stages \
    && sed 's|@SLOW_LIB@|$(SLOW_LIB)|' $3 > $1/job.yaml \
    && (cd $$(realpath $1) && $(EQUIV_TOOL) --config job.yaml > out/eqcheck.log 2>&1) \
    && grep Verdict: $1/out/eqcheck.log > $1/verdict.txt \
    || { tail -20 $1/out/*.log; exit 1; }

# $(call equivalence_boxes,DIR,TOP,JOB,NETLIST,STAGES,REMOVED_PORTS,RTL,LIBS)
# is equivalence for a level that holds hard blocks: the Liberty views LIBS
# (the SRAM's and the partition's) turn them into boxes, compared at their
# pins, in the reference and in the job (@LIBS@).
equivalence_boxes = rm -rf $1 && mkdir -p $1/in $1/out \
    && $(SYNTH_TOOL) ref --top $2 --lib $(SLOW_LIB) $(foreach lib,$8,--lib $(lib)) \
           $(foreach port,$6,--remove-port $(port)) -o $1/in/ref.v $7 > $1/out/ref.log 2>&1 \
    && python3 tools/strip_ports.py $4 $1/in/net.v $6 \
    && cp -r $5 $1/in/stages \
    && sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' \
           -e "s|@LIBS@|$(foreach lib,$8,, '$(abspath $(lib))')|" $3 > $1/job.yaml \
    && (cd $$(realpath $1) && $(EQUIV_TOOL) --config job.yaml > out/eqcheck.log 2>&1) \
    && grep Verdict: $1/out/eqcheck.log > $1/verdict.txt \
    || { tail -20 $1/out/*.log; exit 1; }

# $(call equivalence_boxes_refused,...) takes the arguments of
# equivalence_boxes and passes only on a NOT-EQUIVALENT verdict.
equivalence_boxes_refused = status=0; \
    ( $(call equivalence_boxes,$1,$2,$3,$4,$5,$6,$7,$8) ) > /dev/null 2>&1 || status=$$?; \
    verdict=$$(grep -h -o 'Verdict: [A-Z-]*' $1/out/eqcheck.log 2>/dev/null | tail -1); \
    if [ $$status -ne 0 ] && [ "$$verdict" = "Verdict: NOT-EQUIVALENT" ]; then \
        echo "refused $4: $$verdict"; \
    else \
        echo "FAIL $4 was not refused (exit $$status, $${verdict:-no verdict})"; exit 1; \
    fi

# $(call equivalence_refused,...) takes the arguments of equivalence and
# passes only when eqcheck finds the netlist different from the RTL (exit 1
# with a NOT-EQUIVALENT verdict). A proof, no answer or a crash fails.
equivalence_refused = status=0; \
    ( $(call equivalence,$1,$2,$3,$4,$5,$6,$7) ) > /dev/null 2>&1 || status=$$?; \
    verdict=$$(grep -h -o 'Verdict: [A-Z-]*' $1/out/eqcheck.log 2>/dev/null | tail -1); \
    if [ $$status -ne 0 ] && [ "$$verdict" = "Verdict: NOT-EQUIVALENT" ]; then \
        echo "refused $4: $$verdict"; \
    else \
        echo "FAIL $4 was not refused (exit $$status, $${verdict:-no verdict})"; exit 1; \
    fi

# The equivalence target under the name that CI calls
.PHONY: quad-eqcheck
quad-eqcheck: quad-equivalence
