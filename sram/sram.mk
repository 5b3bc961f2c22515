# ---------------------------------------------------------------
# sram.mk   Transistor-level timing of the SRAM macro
# ---------------------------------------------------------------

SRAM_MK     := $(lastword $(MAKEFILE_LIST))
BUILD_DIR   ?= build
PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
NGSPICE     ?= ngspice

SRAM_DECKS  := sram/decks
SRAM_BUILD  := $(BUILD_DIR)/sram
SRAM_NAMES  := $(shell cat $(SRAM_DECKS)/decks.txt 2>/dev/null)

# Each deck runs on one thread. The whole run is pinned to the cores
# that the rest of the build leaves free.
SRAM_JOBS    ?= 8
SRAM_CORES   ?= 7-14
SRAM_TIMEOUT ?= 14400

export OMP_NUM_THREADS := 1
export PDK_ROOT FLOW_HOME

.PHONY: sram-decks sram-measure sram-results

# ===============================================================
# Decks
# ===============================================================

sram-decks:
	$(PYTHON_EXE) sram/make_decks.py

# ===============================================================
# Simulation
# ===============================================================

# The kit's models need ngspice's HSPICE compatibility, which is read
# from .spiceinit in the working directory only.
$(SRAM_BUILD)/.spiceinit:
	mkdir -p $(SRAM_BUILD)
	printf 'set ngbehavior=hsa\nset ng_nomodcheck\nset skywaterpdk\n' > $@

# The bitcell subcircuits with shared latch model cards are read from
# the kit at build time (see make_decks.py, section Bitcell devices).
SRAM_BITCELLS := $(SRAM_BUILD)/bitcell_cells.spice

$(SRAM_BITCELLS): sram/make_decks.py
	$(PYTHON_EXE) sram/make_decks.py --bitcells $(SRAM_BUILD)

# A deck that fails or times out leaves its log and exit code behind,
# and read_results.py reports it as not run.
$(SRAM_BUILD)/%.dat: $(SRAM_DECKS)/%.sp $(SRAM_BUILD)/.spiceinit $(SRAM_BITCELLS)
	rm -f $@ $(SRAM_BUILD)/$*.status
	cd $(SRAM_BUILD) && start=$$(date +%s) ; \
	  taskset -c $(SRAM_CORES) timeout $(SRAM_TIMEOUT) $(NGSPICE) -b $(abspath $<) > $*.log 2>&1 ; \
	  code=$$? ; \
	  echo "exit $$code seconds $$(( $$(date +%s) - start ))" > $*.status ; \
	  test $$code -eq 0

sram-measure:
	$(MAKE) -f $(SRAM_MK) -k -j$(SRAM_JOBS) $(SRAM_NAMES:%=$(SRAM_BUILD)/%.dat)

# ===============================================================
# Results
# ===============================================================

sram-results:
	$(PYTHON_EXE) sram/read_results.py --decks $(SRAM_DECKS) --build $(SRAM_BUILD) \
	  --csv sram/measurements.csv
