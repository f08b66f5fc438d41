# Partition synthesis settings

export DESIGN_NAME     = spu_partition
export DESIGN_NICKNAME = spu_partition
export PLATFORM        = asap7

# Read SystemVerilog with slang
export SYNTH_HDL_FRONTEND = slang

# Map for delay at the core clock, flops and clock buffers on LVT
export ABC_CLOCK_PERIOD_IN_PS  = 943
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
