# ORFS synthesis of the decoder partition

export DESIGN_NAME = polar_part
export DESIGN_NICKNAME = polar_part
export PLATFORM = asap7

export VERILOG_FILES = $(PART_RTL)
export SDC_FILE = $(PROJECT_ROOT)/sdc/polar_part.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAMs stay black boxes with their own views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# timing-driven mapping at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock adder map (FAx1, HAxp5) and the fast abc pass inside synth
# leave the adders and comparators slow at this size, so abc alone maps
# them with the speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Paths and units stay separate modules, so equal registers in different
# lanes are not merged across the die.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
