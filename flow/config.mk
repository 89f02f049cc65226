# ==============================================================================
# config.mk : ORFS synthesis settings for lsq
# ==============================================================================

LSQ_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LSQ_BUILD := $(LSQ_ROOT)/build

export DESIGN_NAME     = lsq
export DESIGN_NICKNAME = lsq
export PLATFORM        = sky130hd
export PLATFORM_DIR    = $(LSQ_BUILD)/platform/sky130hd

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Entries of the file list are paths from the repository root, with
# +incdir+ or -I for include folders
RTL_FILELIST ?= $(LSQ_ROOT)/rtl/files.f
RTL_ENTRIES  := $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_FILELIST))
RTL_INCDIRS  := $(patsubst +incdir+%,%,$(patsubst -I%,%,$(filter +incdir+% -I%,$(RTL_ENTRIES))))

export VERILOG_FILES        = $(foreach entry,$(filter-out +% -%,$(RTL_ENTRIES)),$(abspath $(if $(filter /%,$(entry)),$(entry),$(LSQ_ROOT)/$(entry))))
export VERILOG_INCLUDE_DIRS = $(foreach entry,$(RTL_INCDIRS),$(abspath $(if $(filter /%,$(entry)),$(entry),$(LSQ_ROOT)/$(entry))))
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(LSQ_ROOT)/constraints/lsq_func.sdc

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Run-time SRAM views: antenna gate area on every input, no 0.04 ns slew
# limit on the address and mask pins
export ADDITIONAL_LEFS = $(LSQ_BUILD)/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(LSQ_BUILD)/platform/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Hierarchical synthesis keeps each unit's cells under its instance name and
# stops equal registers of separate units (the two load pipes, the two store
# searches) from being merged into one flop that serves both ends of the die
export SYNTH_HIERARCHICAL = 1

# The search loop decides the clock. The area script maps for delay
# (map -B 0.9, then buffering and sizing), and with -noabc Yosys leaves the
# whole mapping to that one ABC run. The stock full-adder map is left out,
# because at the slow corner a full adder takes 1.2 ns and the compare and
# pointer arithmetic come out faster as ABC's own gates.
export ABC_AREA       = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc

export ABC_CLOCK_PERIOD_IN_PS = 12660
export NUM_CORES              = 8
