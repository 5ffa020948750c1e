# Slice synthesis settings

export PROJECT_DIR  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME     = mfd_slice
export DESIGN_NICKNAME = mfd_slice
export PLATFORM        = ihp-sg13g2
export WORK_HOME      ?= $(PROJECT_DIR)/build/mfd_slice/orfs

# Sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/gen/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/mfd_slice.func.sdc

# Macro views
# The 512x32 macros are not in the platform folder, so they come from the PDK.
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_SRAM),$(SRAM_DIR)/lef/$(m).lef)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SLICE_SRAM),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SLICE_SRAM),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SLICE_SRAM),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Map against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The slow-corner period is given directly, because the SDC sources its clocks
# from a shared file that the platform's period search cannot follow.
export ABC_CLOCK_PERIOD_IN_PS = 8474
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# Keep pads out of the logic
export DONT_USE_CELLS += sg13g2_IOPad*

# Allow the twiddle table
# The 256 x 30 twiddle ROM is inferred as a memory and built in logic on purpose.
export SYNTH_MEMORY_MAX_BITS = 8192
