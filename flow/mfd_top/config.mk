# Top synthesis settings

export PROJECT_DIR  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME     = mfd_top
export DESIGN_NICKNAME = mfd_top
export PLATFORM        = ihp-sg13g2
export WORK_HOME      ?= $(PROJECT_DIR)/build/mfd_top/orfs

# Sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/gen/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/mfd_top.func.sdc

# Keep the slice out
# The four slices are hardened apart and join the top as a macro.
export SYNTH_BLACKBOXES = mfd_slice

# Macro views
# They come from the PDK: the platform's copy of the 512x64 Liberty gives its
# outputs a maximum capacitance of 6.4e-14 pF, which stops the resizer (RSZ-0169).
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TOP_SRAM).lef

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib

# Map against the slow corner, where setup is signed off
# The slice's macros are read too, only so that the elaborator knows the
# modules that the slice's wrappers name.
SLICE_SRAM_LIBS = $(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
                    $(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export LIB_FILES = $(SLOW_LIB_FILES) $(SLICE_SRAM_LIBS)

# Synthesis
# The slow-corner period is given directly, because the SDC sources its clocks
# from shared files that the platform's period search cannot follow.
export ABC_CLOCK_PERIOD_IN_PS = 8474
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# Keep pads out of the logic
export DONT_USE_CELLS += sg13g2_IOPad*
