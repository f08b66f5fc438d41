# Cluster top synthesis settings

export DESIGN_NAME     = marcasite_spu
export DESIGN_NICKNAME = marcasite_spu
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

# The partition is a hardened block, read from its abstract
export SYNTH_BLACKBOXES = spu_partition
export ADDITIONAL_LEFS  = $(PARTITION_LEF)
export ADDITIONAL_LIBS  = $(PARTITION_LIB)
