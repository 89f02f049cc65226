# ==============================================================================
# platform.mk : sky130hd platform restricted to the approved cells
# ==============================================================================

# Synthesis maps at the slow corner, which sets the clock
include $(PLATFORM_DIR)/config.orfs.mk

APPROVED_DIR := $(abspath $(PLATFORM_DIR)/..)

export SC_LEF         = $(APPROVED_DIR)/sky130_fd_sc_hd_approved.lef
export LIB_FILES      = $(APPROVED_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES = $(APPROVED_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(APPROVED_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# The probe cells carry shapes on every layer
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
