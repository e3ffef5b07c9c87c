# ----------------------------------------------------------------------
# config.mk
# ORFS synthesis settings of dtu_slice
# ----------------------------------------------------------------------

# ======================================================================
# Design
# ======================================================================
export DESIGN_NAME        = dtu_slice
export DESIGN_NICKNAME    = dtu_slice
export PLATFORM           = ihp-sg13g2
export PLATFORM_DIR       = $(PROJECT_ROOT)/build/platform/ihp-sg13g2

SLICE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*_pkg.sv) \
                    $(wildcard $(PROJECT_ROOT)/rtl/slice/*_pkg.sv)) \
             $(sort $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) \
                                          $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)))
export VERILOG_FILES      = $(SLICE_RTL)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/dtu_slice/func.sdc
export SYNTH_HDL_FRONTEND = slang
TAPS ?= 3
export VERILOG_TOP_PARAMS = TAPS $(TAPS)

# ======================================================================
# Frame buffer macro
# ======================================================================
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds

# ======================================================================
# Synthesis
# ======================================================================
# Map at the slow corner, where the block is closed.
export CORNERS            = slow fast
export LIB_FILES          = $(SLOW_LIB_FILES)
export ABC_AREA           = 1
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
# The coefficient and sine tables are constant and map to logic.
export SYNTH_MEMORY_MAX_BITS = 8192
