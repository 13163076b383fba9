# Synthesis settings for ORFS
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = bpt
export DESIGN_NICKNAME = bpt

# Sources
export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/bpt_func.sdc

# SRAM views
export SRAM_DIR             = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_NAMES           = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Map at the slow corner, where the core clock must close
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
# The area script gave faster logic than the delay script on this kit.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7299
export SYNTH_ARGS             =
