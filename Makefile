# Marcasite-SPU build

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     := build/flow
DESIGNS   ?= designs
OPENROAD  := openroad -threads $(THREADS) -no_init -exit
SIGNOFF   ?= signoff

PARTITION := spu_partition
TOP       := marcasite_spu
MACROS    := fakeram_256x64 fakeregfile_64x64

# Cells kept out of synthesis; DFFHQx4 has no scan twin
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

rtl_files = $(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json))

export FLOW_HOME THREADS
export MACRO_NAMES := $(MACROS)

.PHONY: all partition top bench lint clean-flow
.PHONY: partition-synth partition-floorplan partition-pdn partition-scan partition-place partition-gpl partition-check ci-partition
.PHONY: top-synth top-abstract top-floorplan top-pdn top-place top-ir top-check
.PHONY: early-partition early-top check-floorplan

all: partition top

bench:

lint:

# Partition synthesis
P := $(BUILD)/$(PARTITION)
P_ORFS := $(CURDIR)/$(P)/orfs
P_RESULTS := $(P_ORFS)/results/asap7/$(PARTITION)/base

partition-synth: $(P)/1_synth.v

$(P)/1_synth.v: flow/$(PARTITION)/config.mk constraints/$(PARTITION).sdc $(call rtl_files,$(PARTITION))
	mkdir -p $(P)
	rm -rf $(P_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(PARTITION)/config.mk WORK_HOME=$(P_ORFS) \
	  VERILOG_FILES="$(call rtl_files,$(PARTITION))" SDC_FILE=$(CURDIR)/constraints/$(PARTITION).sdc \
	  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS) SPU_SCAN_FREE=1 \
	  $(P_RESULTS)/1_2_yosys.v > $(P)/1_synth.log 2>&1
	cp $(P_ORFS)/reports/asap7/$(PARTITION)/base/synth_stat.txt $(P)/1_synth_stat.txt
	cp $(P_RESULTS)/1_2_yosys.v $@

# Partition physical stages
partition: partition-place

partition-floorplan: $(P)/2_floorplan.odb
partition-pdn: $(P)/3_pdn.odb
partition-scan: $(P)/4_scan.odb
partition-gpl: $(P)/5_global_place.odb
partition-place: $(P)/6_place.odb

$(P)/2_floorplan.odb: $(P)/1_synth.v flow/$(PARTITION)/floorplan.tcl flow/common/libraries.tcl
	BUILD_DIR=$(P) $(OPENROAD) -log $(P)/2_floorplan.log flow/$(PARTITION)/floorplan.tcl

$(P)/3_pdn.odb: $(P)/2_floorplan.odb flow/$(PARTITION)/pdn.tcl
	BUILD_DIR=$(P) $(OPENROAD) -log $(P)/3_pdn.log flow/$(PARTITION)/pdn.tcl

$(P)/4_scan.odb: $(P)/3_pdn.odb flow/common/scan_swap.tcl
	BUILD_DIR=$(P) STAGE_IN=3_pdn STAGE_OUT=4_scan $(OPENROAD) -log $(P)/4_scan.log flow/common/scan_swap.tcl

$(P)/5_global_place.odb: $(P)/4_scan.odb flow/$(PARTITION)/global_place.tcl flow/common/scan_stitch.tcl constraints/$(PARTITION).sdc
	BUILD_DIR=$(P) SPU_SCAN_FREE=1 $(OPENROAD) -log $(P)/5_global_place.log flow/$(PARTITION)/global_place.tcl

$(P)/6_place.odb: $(P)/5_global_place.odb flow/common/detail_place.tcl constraints/$(PARTITION).sdc
	BUILD_DIR=$(P) DESIGN=$(PARTITION) TOP_LAYER=M6 SPU_SCAN_FREE=1 $(OPENROAD) -log $(P)/6_place.log flow/common/detail_place.tcl

clean-flow:
	rm -rf $(BUILD)
