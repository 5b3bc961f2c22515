# ---------------------------------------------------------------
# platform.mk   sky130hd kit paths common to every level
# ---------------------------------------------------------------

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd

# ===============================================================
# Standard cells
# ===============================================================

TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB     := $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB  := $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB     := $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

PLACE_SITE     := unithd
TAP_CELL_NAME  := sky130_fd_sc_hd__tapvpwrvgnd_1
TIE_CELL       := sky130_fd_sc_hd__conb_1
FILL_CELLS     := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 \
                  sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Probe cells carry metal on every layer, and the lpflow cells belong to
# other supply domains.
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                  sky130_fd_sc_hd__lpflow_*

# ===============================================================
# SRAM macros
# ===============================================================

SRAM_NAME    := sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF     := $(SRAM_DIR)/lef/$(SRAM_NAME).lef
SRAM_GDS     := $(SRAM_DIR)/gds/$(SRAM_NAME).gds
SRAM_LIB     := $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_MODEL   := $(SRAM_DIR)/verilog/$(SRAM_NAME).v

# ===============================================================
# Sign-off procedures read by the constraints
# ===============================================================

SIGNOFF_SDC_DIR := /opt/signoff

# ===============================================================
# Wire and via resistance of estimates and extraction
# ===============================================================

# Sourced after every read of the design. A release may name its own
# script, which must source the platform's first.
RC_SETUP ?= $(PLATFORM_DIR)/setRC.tcl

# ===============================================================
# Environment of a flow stage
# ===============================================================

# A level adds its own names after these; a later ADDITIONAL_LEFS or
# ADDITIONAL_LIBS on the same command line wins.
KIT_ENV = PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
          TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
          SLOW_LIB=$(SLOW_LIB) LIB_FILES=$(SLOW_LIB) \
          ADDITIONAL_LEFS= ADDITIONAL_LIBS= \
          PLACE_SITE=$(PLACE_SITE) TAP_CELL_NAME=$(TAP_CELL_NAME) TIE_CELL=$(TIE_CELL) \
          DONT_USE_CELLS="$(DONT_USE_CELLS)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
          RC_SETUP=$(RC_SETUP)
