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
# The SRAM views are read too, because the partition's RTL stands in the
# file list and its wrappers name them.
export SYNTH_BLACKBOXES = spu_partition
export ADDITIONAL_LEFS  = $(PARTITION_LEF) \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PARTITION_LIB) \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
