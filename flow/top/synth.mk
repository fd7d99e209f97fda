# ORFS synthesis of the top, with the partition as a hardened block

export DESIGN_NAME = polar_top
export DESIGN_NICKNAME = polar_top
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/sdc/polar_top.sdc
export SYNTH_HDL_FRONTEND = slang

# The partition enters by its abstract and slow-corner timing view.
export ADDITIONAL_LEFS = $(PART_VIEWS)/polar_part.lef
export ADDITIONAL_LIBS = $(PART_VIEWS)/polar_part_slow.lib

export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
