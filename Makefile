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

.PHONY: all partition top bench ci clean-flow
.PHONY: partition-synth partition-floorplan partition-pdn partition-scan partition-place partition-gpl partition-check ci-partition
.PHONY: partition-abstract top-synth top-floorplan top-pdn top-scan top-gpl top-place top-ir top-check
.PHONY: early-partition early-top partition-check-fault top-check-fault images partition-timing top-timing

all: partition top

# Testbench of both levels through the sign-off command
bench:
	$(SIGNOFF) run signoff/$(PARTITION).toml --only lock,design,bench --out build/signoff/$(PARTITION).bench -j $(THREADS)
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/$(TOP).bench -j $(THREADS)

# Bench, coverage and mutants of one level
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/$*.function -j $(CI_THREADS)

# Continuous integration: the function checks of both levels beside the
# flow, which takes the partition through global placement with its checks
# and then runs the early sign-off of each level on what it placed or
# synthesized. The three run side by side on 5, 5 and 4 threads, with the
# port check, the eight-lane bench and the BIST fault bench on 2 threads
# each.
CI_THREADS      ?= 5
CI_FLOW_THREADS ?= 4
CI_P := $(BUILD)/ci/$(PARTITION)
CI_T := $(BUILD)/ci/$(TOP)

.PHONY: ci-flow

ci:
	$(MAKE) -j 6 function-$(PARTITION) function-$(TOP) ci-flow port-check bench-lanes8 bist-stuck
	@echo "ci: every check passed"

# The cluster bench on copies of the RTL and SRAM models (tb/bench_copy.sh).
# Each -fault target shows its check failing on a copy with a deliberate
# bug from tests/cases.
BENCH_COPY := tb/bench_copy.sh

# The cluster bench with the partition port checker bound, which the
# sign-off bench leaves out since it refuses a bench that reaches inside
# the design. port-check-fault shows it failing on a partition that drops a
# request, port-check-ring-fault on one that answers an access during the
# core reset with nonzero data beside the error.
.PHONY: port-check port-check-fault port-check-ring-fault

PORT_CHECK := BENCH_BIND=1 BENCH_ARGS=+port_check $(BENCH_COPY)

port-check:
	$(PORT_CHECK) port-check build/port_check

port-check-fault:
	if BENCH_PATCHES=tests/cases/egress_drop_request.patch $(PORT_CHECK) port-check-fault build/port_check_fault; then \
	  echo "port-check-fault: the check passed a partition that drops a request"; exit 1; fi
	grep -h "port rule" build/port_check_fault/*.log | head -1

port-check-ring-fault:
	if BENCH_PATCHES=tests/cases/ring_refusal_data.patch BENCH_LANES=8 BENCH_RUNS=+test=core_reset \
	  $(PORT_CHECK) port-check-ring-fault build/port_check_ring_fault; then \
	  echo "port-check-ring-fault: the check passed a ring stop that answers an error with nonzero data"; exit 1; fi
	grep -h "port rule" build/port_check_ring_fault/*.log | head -1

# The cluster bench at eight lanes, with the port checker bound. The
# sign-off bench builds the cluster at six lanes, and the hazard of the
# last partial word of a projecting pass that partial_word covers arises
# only at eight. The lock and cancel tests stop on a CYCLES bound at eight
# lanes, so only the tests below run here. bench-lanes8-fault shows the
# check failing on a copy that loads a bank's data register while a staged
# word still waits in it.
.PHONY: bench-lanes8 bench-lanes8-fault

LANES8_TESTS := partial_word last_row status_edge core_reset
LANES8       := BENCH_LANES=8 BENCH_RUNS="$(addprefix +test=,$(LANES8_TESTS))" $(PORT_CHECK)

bench-lanes8:
	$(LANES8) bench-lanes8 build/bench_lanes8

bench-lanes8-fault:
	if BENCH_PATCHES=tests/cases/late_word_load.patch $(LANES8) bench-lanes8-fault build/bench_lanes8_fault; then \
	  echo "bench-lanes8-fault: the check passed a partition that overwrites a staged word"; exit 1; fi
	grep -m 1 '^ERROR' build/bench_lanes8_fault/test=partial_word.log

# BIST on SRAM models with a planted fault: the cluster bench's bist_fault
# test on a copy whose every bank 5 has the stuck cell of
# tests/cases/bank_stuck_bit.patch must read macro 5, and it alone, as
# failing on every partition, through the cluster's ring port. The
# sign-off's fault group plants the same cell under the BIST test on the
# partition netlist, which continuous integration does not build.
# bist-stuck-fault shows the check failing on a BIST whose bank march never
# runs.
.PHONY: bist-stuck bist-stuck-fault

BIST_STUCK := BENCH_RUNS=+test=bist_fault\#+bist_fail_mask=020 $(BENCH_COPY)

bist-stuck:
	BENCH_PATCHES=tests/cases/bank_stuck_bit.patch $(BIST_STUCK) bist-stuck build/bist_stuck

bist-stuck-fault:
	if BENCH_PATCHES="tests/cases/bank_stuck_bit.patch tests/cases/bist_skip_banks.patch" \
	  $(BIST_STUCK) bist-stuck-fault build/bist_stuck_fault; then \
	  echo "bist-stuck-fault: the check passed a BIST that never tests the banks"; exit 1; fi
	grep -m 1 '^ERROR' build/bist_stuck_fault/*.log

ci-flow:
	$(MAKE) ci-partition THREADS=$(CI_FLOW_THREADS)
	$(MAKE) early-partition EARLY_ODB=$(CI_P)/5_global_place.odb THREADS=$(CI_FLOW_THREADS)
	$(MAKE) early-top P=$(CI_P) T=$(CI_T) ABSTRACT_STAGE=5_global_place THREADS=$(CI_FLOW_THREADS)

# Partition synthesis
P ?= $(BUILD)/$(PARTITION)
GPL_EFFORT ?= routability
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

$(P)/5_global_place.odb: $(P)/4_scan.odb flow/common/global_place.tcl flow/common/scan_stitch.tcl constraints/$(PARTITION).sdc
	BUILD_DIR=$(P) DESIGN=$(PARTITION) TOP_LAYER=M6 SPU_SCAN_FREE=1 GPL_EFFORT=$(GPL_EFFORT) \
	  $(OPENROAD) -log $(P)/5_global_place.log flow/common/global_place.tcl

$(P)/6_place.odb: $(P)/5_global_place.odb flow/common/detail_place.tcl constraints/$(PARTITION).sdc
	BUILD_DIR=$(P) DESIGN=$(PARTITION) TOP_LAYER=M6 SPU_SCAN_FREE=1 REMOVE_SYNTH_BUFFERS=1 \
	  $(OPENROAD) -log $(P)/6_place.log flow/common/detail_place.tcl

# Partition checks: constraints in both modes, supplies and macros, then the
# floorplan and scan targets. A warning while the SDC is read fails the check,
# in the global placement log too, which read it in the flow's own mode.
partition-check: $(P)/5_global_place.odb
	if grep -E '^\[(WARNING|ERROR) STA-' $(P)/5_global_place.log; then echo "SDC read with warnings in the flow"; exit 1; fi
	for mode in func shift; do \
	  BUILD_DIR=$(P) DESIGN=$(PARTITION) STAGE_IN=5_global_place CHECK_MODE=$$mode \
	    $(OPENROAD) -log $(P)/check_$$mode.log flow/common/check_stage.tcl > /dev/null || \
	    { grep -E '^FAIL|Error' $(P)/check_$$mode.log; exit 1; }; \
	  if grep -E '^\[(WARNING|ERROR) STA-' $(P)/check_$$mode.log; then echo "SDC read with warnings in $$mode"; exit 1; fi; \
	  tail -1 $(P)/check_$$mode.log | sed "s/^/$$mode: /"; \
	done
	CHECK_ODB=$(P)/5_global_place.odb CHECK_CHAINS=$(P)/scan_chains.txt TOP_LAYER=M6 \
	  $(OPENROAD) -log $(P)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || \
	  { grep FAIL $(P)/check_floorplan.log; exit 1; }
	tail -1 $(P)/check_floorplan.log

# The floorplan check must fail on a copy with one bank rotated
partition-check-fault: $(P)/5_global_place.odb
	CHECK_SOURCE=$(P)/5_global_place.odb CHECK_ODB=$(P)/fault_rotated.odb \
	  $(OPENROAD) -log $(P)/fault_rotated.log tests/cases/rotate_bank.tcl > /dev/null
	if CHECK_ODB=$(P)/fault_rotated.odb CHECK_CHAINS=$(P)/scan_chains.txt TOP_LAYER=M6 \
	  $(OPENROAD) -log $(P)/check_fault.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed a rotated bank"; exit 1; fi
	grep FAIL $(P)/check_fault.log

# CI: the partition through global placement in its own folder, then the checks
ci-partition:
	$(MAKE) partition-check P=$(BUILD)/ci/$(PARTITION) GPL_EFFORT=quick

# Partition abstract: the layout view and one timing view a corner, each
# written in a session of its own
partition-abstract: $(P)/spu_partition_SS.lib $(P)/spu_partition_TT.lib $(P)/spu_partition_FF.lib

ABSTRACT_STAGE ?= 6_place

$(P)/spu_partition_%.lib: $(P)/$(ABSTRACT_STAGE).odb flow/$(PARTITION)/abstract.tcl
	BUILD_DIR=$(P) STAGE_IN=$(ABSTRACT_STAGE) CORNER=$* $(OPENROAD) -log $(P)/abstract_$*.log flow/$(PARTITION)/abstract.tcl

# Top synthesis with the partition as a black box
T ?= $(BUILD)/$(TOP)
T_ORFS := $(CURDIR)/$(T)/orfs
T_RESULTS := $(T_ORFS)/results/asap7/$(TOP)/base
BLOCK_VIEWS := BLOCK_LEFS=$(P)/spu_partition.lef BLOCK_LIBS=$(P)/spu_partition_SS.lib

top: top-place

top-synth: $(T)/1_synth.v
top-floorplan: $(T)/2_floorplan.odb
top-pdn: $(T)/3_pdn.odb
top-scan: $(T)/4_scan.odb
top-gpl: $(T)/5_global_place.odb
top-place: $(T)/6_place.odb

# The partition's own file is left out, so that its Liberty view stands alone
TOP_RTL = $(filter-out %/$(PARTITION).sv,$(call rtl_files,$(TOP)))

$(T)/1_synth.v: flow/$(TOP)/config.mk constraints/$(TOP).sdc $(TOP_RTL) $(P)/spu_partition_SS.lib
	mkdir -p $(T)
	rm -rf $(T_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk WORK_HOME=$(T_ORFS) \
	  VERILOG_FILES="$(TOP_RTL)" SDC_FILE=$(CURDIR)/constraints/$(TOP).sdc \
	  PARTITION_LEF=$(CURDIR)/$(P)/spu_partition.lef PARTITION_LIB=$(CURDIR)/$(P)/spu_partition_SS.lib \
	  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS) SPU_SCAN_FREE=1 \
	  $(T_RESULTS)/1_2_yosys.v > $(T)/1_synth.log 2>&1
	cp $(T_ORFS)/reports/asap7/$(TOP)/base/synth_stat.txt $(T)/1_synth_stat.txt
	cp $(T_RESULTS)/1_2_yosys.v $@

# Top physical stages
$(T)/2_floorplan.odb: $(T)/1_synth.v flow/$(TOP)/floorplan.tcl flow/common/libraries.tcl
	BUILD_DIR=$(T) $(BLOCK_VIEWS) $(OPENROAD) -log $(T)/2_floorplan.log flow/$(TOP)/floorplan.tcl

$(T)/3_pdn.odb: $(T)/2_floorplan.odb flow/$(TOP)/pdn.tcl flow/$(TOP)/upper_straps.tcl
	BUILD_DIR=$(T) $(OPENROAD) -log $(T)/3_pdn.log flow/$(TOP)/pdn.tcl

$(T)/4_scan.odb: $(T)/3_pdn.odb flow/common/scan_swap.tcl
	BUILD_DIR=$(T) STAGE_IN=3_pdn STAGE_OUT=4_scan $(OPENROAD) -log $(T)/4_scan.log flow/common/scan_swap.tcl

$(T)/5_global_place.odb: $(T)/4_scan.odb flow/common/global_place.tcl flow/common/scan_stitch.tcl constraints/$(TOP).sdc
	BUILD_DIR=$(T) DESIGN=$(TOP) TOP_LAYER=M7 SPU_SCAN_FREE=1 GPL_EFFORT=$(GPL_EFFORT) $(BLOCK_VIEWS) \
	  $(OPENROAD) -log $(T)/5_global_place.log flow/common/global_place.tcl

$(T)/6_place.odb: $(T)/5_global_place.odb flow/common/detail_place.tcl constraints/$(TOP).sdc
	BUILD_DIR=$(T) DESIGN=$(TOP) TOP_LAYER=M7 SPU_SCAN_FREE=1 $(BLOCK_VIEWS) \
	  $(OPENROAD) -log $(T)/6_place.log flow/common/detail_place.tcl

# Placed timing at SS in each sign-off mode
partition-timing: $(P)/6_place.odb flow/common/report_timing.tcl
	for mode in func shift; do \
	  BUILD_DIR=$(P) DESIGN=$(PARTITION) STAGE_IN=6_place SIGNOFF_MODE=$$mode TOP_LAYER=M6 \
	    $(OPENROAD) -log $(P)/timing_$$mode.log flow/common/report_timing.tcl > /dev/null || exit 1; \
	  grep -A8 "^Timing of" $(P)/timing_$$mode.log; \
	done

top-timing: $(T)/6_place.odb flow/common/report_timing.tcl
	for mode in func shift; do \
	  BUILD_DIR=$(T) DESIGN=$(TOP) STAGE_IN=6_place SIGNOFF_MODE=$$mode TOP_LAYER=M7 $(BLOCK_VIEWS) \
	    $(OPENROAD) -log $(T)/timing_$$mode.log flow/common/report_timing.tcl > /dev/null || exit 1; \
	  grep -A8 "^Timing of" $(T)/timing_$$mode.log; \
	done

# Top checks: constraints in both modes, supplies and macros, then the
# floorplan and scan targets
top-check: $(T)/5_global_place.odb
	for mode in func shift; do \
	  BUILD_DIR=$(T) DESIGN=$(TOP) STAGE_IN=5_global_place CHECK_MODE=$$mode $(BLOCK_VIEWS) \
	    $(OPENROAD) -log $(T)/check_$$mode.log flow/common/check_stage.tcl > /dev/null || \
	    { grep -E '^FAIL|Error' $(T)/check_$$mode.log; exit 1; }; \
	  if grep -E '^\[(WARNING|ERROR) STA-' $(T)/check_$$mode.log; then echo "SDC read with warnings in $$mode"; exit 1; fi; \
	  tail -1 $(T)/check_$$mode.log | sed "s/^/$$mode: /"; \
	done
	CHECK_ODB=$(T)/5_global_place.odb CHECK_CHAINS=$(T)/scan_chains.txt CHECK_DESIGN=$(TOP) TOP_LAYER=M7 \
	  $(OPENROAD) -log $(T)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || \
	  { grep FAIL $(T)/check_floorplan.log; exit 1; }
	tail -1 $(T)/check_floorplan.log

# The top's floorplan check must fail on a flipped partition and a pin off M7
top-check-fault: $(T)/5_global_place.odb
	CHECK_SOURCE=$(T)/5_global_place.odb CHECK_ODB=$(T)/fault_flipped.odb \
	  $(OPENROAD) -log $(T)/fault_flipped.log tests/cases/flip_partition.tcl > /dev/null
	if CHECK_ODB=$(T)/fault_flipped.odb CHECK_CHAINS=$(T)/scan_chains.txt CHECK_DESIGN=$(TOP) TOP_LAYER=M7 \
	  $(OPENROAD) -log $(T)/check_fault.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed a flipped partition"; exit 1; fi
	grep -E "FAIL u_partition_5|misplaced|FAIL host" $(T)/check_fault.log

# Pictures of the placed levels
images: doc/images/$(PARTITION).png doc/images/$(TOP).png

doc/images/$(PARTITION).png: $(P)/6_place.odb flow/common/dump_layout.tcl flow/common/plot_layout.py
	BUILD_DIR=$(P) STAGE_IN=6_place $(OPENROAD) flow/common/dump_layout.tcl
	python3 flow/common/plot_layout.py $(P)/6_place.rects $@ --width 360

doc/images/$(TOP).png: $(T)/6_place.odb flow/common/dump_layout.tcl flow/common/plot_layout.py
	BUILD_DIR=$(T) STAGE_IN=6_place $(OPENROAD) flow/common/dump_layout.tcl
	python3 flow/common/plot_layout.py $(T)/6_place.rects $@ --width 640

# Early sign-off: constraints and taps on the placed partition, and on the
# top's synthesized netlist
EARLY_ODB ?= $(P)/6_place.odb

early-partition: $(EARLY_ODB)
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $(EARLY_ODB) --out build/signoff/$(PARTITION).early -j $(THREADS)

early-top: $(T)/1_synth.v $(P)/spu_partition_TT.lib $(P)/spu_partition_FF.lib
	$(SIGNOFF) run signoff/$(TOP).toml --early $(T)/1_synth.v -D partition_views=$(P) --out build/signoff/$(TOP).early -j $(THREADS)

# Top-only static drop with the partitions' macro power, fed at the bumps,
# and a map of each rail
IR_MAPS ?= $(T)
top-ir: $(T)/6_place.odb flow/$(TOP)/ir.tcl flow/common/dump_layout.tcl flow/common/plot_layout.py
	BUILD_DIR=$(T) STAGE_IN=6_place $(BLOCK_VIEWS) $(OPENROAD) -log $(T)/ir.log flow/$(TOP)/ir.tcl
	BUILD_DIR=$(T) STAGE_IN=6_place $(OPENROAD) flow/common/dump_layout.tcl
	python3 flow/common/plot_layout.py $(T)/6_place.rects $(IR_MAPS)/ir_VDD.png --width 640 --voltages $(T)/ir_VDD.csv --bumps $(T)/bumps_VDD.vsrc
	python3 flow/common/plot_layout.py $(T)/6_place.rects $(IR_MAPS)/ir_VSS.png --width 640 --voltages $(T)/ir_VSS.csv --bumps $(T)/bumps_VSS.vsrc --ground

clean-flow:
	rm -rf $(BUILD)

# Cluster checks: flat timing, core clock insertion, SLVT share,
# utilization and channels, and the drop of each partition instance
.PHONY: cluster-checks flat-views flat-timing clock-insertion slvt-share utilization drop-inputs instance-drop
.PHONY: flat-timing-fault clock-insertion-fault slvt-share-fault utilization-fault instance-drop-fault

CHECKS         := build/scripts_b
CHECK_JOBS     ?= 3
CHECK_OPENROAD := openroad -threads 1 -no_init -exit
CHECK_STA      := sta -threads 1 -no_init -exit

# Output folders of the sign-off runs
PARTITION_SIGNOFF ?= build/signoff/$(PARTITION)
TOP_SIGNOFF       ?= build/signoff/$(TOP)

# Each run of a check prints its progress and keeps a log, and its last
# verdict line must be a PASS, so that a crash or a Tcl error that still
# exits with 0 fails it
TOOL_BANNER := ^(OpenROAD [0-9]|Features included|This program|Components of|OpenSTA [0-9]|License GPL|This is free|under certain|\[INFO ORD|$$)

check_run = { $(2); echo $$? > $(CHECKS)/$(1).status; } 2>&1 | tee $(CHECKS)/$(1).log | \
	grep --line-buffered -vE '$(TOOL_BANNER)' | sed -u 's/^/$(1): /'; \
	status=$$(cat $(CHECKS)/$(1).status); \
	[ "$$(grep -E '^(PASS|FAIL)' $(CHECKS)/$(1).log | tail -1 | cut -c1-4)" = PASS ] || status=1; \
	[ $$status -eq 0 ] || echo "$(1): failed, see $(CHECKS)/$(1).log"; \
	exit $$status

# Views for the flat checks: the sign-off runs' layouts and extracted
# parasitics once both levels have them, else netlists and placement
# estimates written from the placed databases. % in a SPEF path stands for
# the corner. Flat timing on the estimates uses ideal clocks, since the
# placed databases have no tree. Give FLAT_CLOCKS=propagated for databases
# from the clock tree stage on.
FLAT_PARTITION_ODB ?= $(P)/6_place.odb
FLAT_TOP_ODB       ?= $(T)/6_place.odb
ifneq ($(and $(wildcard $(PARTITION_SIGNOFF)/parasitics/SS.spef),$(wildcard $(TOP_SIGNOFF)/parasitics/SS.spef)),)
FLAT_PARTITION_NETLIST ?= $(PARTITION_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST       ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_PARTITION_SPEF    ?= $(PARTITION_SIGNOFF)/parasitics/%.spef
FLAT_TOP_SPEF          ?= $(TOP_SIGNOFF)/parasitics/%.spef
FLAT_CLOCKS            ?= propagated
else
FLAT_PARTITION_NETLIST ?= $(CHECKS)/$(PARTITION).v
FLAT_TOP_NETLIST       ?= $(CHECKS)/$(TOP).v
FLAT_PARTITION_SPEF    ?= $(CHECKS)/$(PARTITION).spef
FLAT_TOP_SPEF          ?= $(CHECKS)/$(TOP).spef
FLAT_CLOCKS            ?= ideal
FLAT_ESTIMATE          ?= netlists of the placed databases with placement-estimated wires
endif
FLAT_ENV = PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	PARTITION_SPEF=$(FLAT_PARTITION_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ESTIMATE="$(FLAT_ESTIMATE)"

# Write the estimated views of each level that uses them, when its database
# is newer than them. The databases are not prerequisites, since make would
# otherwise rebuild a level for any newer source.
flat-views:
	mkdir -p $(CHECKS)
	for level in $(PARTITION):$(FLAT_PARTITION_ODB):$(FLAT_PARTITION_NETLIST) $(TOP):$(FLAT_TOP_ODB):$(FLAT_TOP_NETLIST); do \
	  name=$${level%%:*}; rest=$${level#*:}; odb=$${rest%%:*}; netlist=$${rest#*:}; \
	  if [ $$netlist != $(CHECKS)/$$name.v ]; then echo "flat-views: $$name from $$netlist"; continue; fi; \
	  test -f $$odb || { echo "flat-views: $$odb is missing"; exit 1; }; \
	  if [ ! -f $(CHECKS)/$$name.spef ] || [ $$odb -nt $(CHECKS)/$$name.spef ]; then \
	    VIEW_ODB=$$odb VIEW_OUT=$(CHECKS)/$$name $(CHECK_OPENROAD) -log $(CHECKS)/views_$$name.log scripts/flat_views.tcl > /dev/null || exit 1; \
	    tail -1 $(CHECKS)/views_$$name.log; \
	  else \
	    echo "flat-views: $(CHECKS)/$$name.v and .spef are newer than $$odb"; \
	  fi; \
	done

# Flat timing in each mode at the slow and fast corners, one session each
FLAT_RUNS := func-SS func-FF shift-SS shift-FF

flat-timing: flat-views
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(addprefix flat-timing-,$(FLAT_RUNS)); status=$$?; \
	  grep -h '^FIGURE' $(addprefix $(CHECKS)/flat-timing-,$(addsuffix .log,$(FLAT_RUNS))); exit $$status

flat-timing-%:
	@echo "flat-timing-$*: $(FLAT_CLOCKS) clocks on $(FLAT_TOP_NETLIST) and $(FLAT_PARTITION_NETLIST)"
	@$(call check_run,flat-timing-$*,SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_CLOCKS=$(FLAT_CLOCKS) OUT_PREFIX=$(CHECKS)/flat_$* $(FLAT_ENV) $(CHECK_STA) scripts/flat_timing.tcl)

# Core clock insertion and skew at every corner, propagated clocks
INSERTION_CORNERS := SS TT FF

clock-insertion: flat-views
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(addprefix clock-insertion-,$(INSERTION_CORNERS)); status=$$?; \
	  grep -h '^FIGURE' $(addprefix $(CHECKS)/clock-insertion-,$(addsuffix .log,$(INSERTION_CORNERS))); exit $$status

clock-insertion-%:
	@echo "clock-insertion-$*: on $(FLAT_TOP_NETLIST) and $(FLAT_PARTITION_NETLIST)"
	@$(call check_run,clock-insertion-$*,CORNER=$* OUT_PREFIX=$(CHECKS)/insertion_$* $(FLAT_ENV) $(CHECK_STA) scripts/clock_insertion.tcl)

# SLVT share of the standard cells of both levels, each copy counted
SLVT_PARTITION_ODB ?= $(P)/6_place.odb
SLVT_TOP_ODB       ?= $(T)/6_place.odb

slvt-share:
	@mkdir -p $(CHECKS)
	@$(call check_run,slvt-share,PARTITION_ODB=$(SLVT_PARTITION_ODB) TOP_ODB=$(SLVT_TOP_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

# Partition utilization at the start and later, and the channels at the
# top. UTILIZATION_PCT holds the start's target until RTL freeze, and the
# utilization measured at freeze after it.
UTILIZATION_PCT   ?= 53.8
UTILIZATION_START ?= $(P)/2_floorplan.odb
UTILIZATION_LATER ?= $(wildcard $(P)/6_place.odb $(P)/10_final.odb)
CHANNEL_TOP_ODB   ?= $(T)/6_place.odb

utilization:
	@mkdir -p $(CHECKS)
	@$(call check_run,utilization,UTILIZATION_PCT=$(UTILIZATION_PCT) START_ODB=$(UTILIZATION_START) LATER_ODBS="$(UTILIZATION_LATER)" \
	  TOP_ODB=$(CHANNEL_TOP_ODB) $(CHECK_OPENROAD) scripts/utilization.tcl)

# Drop of each partition instance at 1.25 times the virus power, with a map
# of each instance and rail. The partition's own drop comes from its
# sign-off run's ir check once that exists, else from an OpenROAD run on
# the placed partition at an estimated activity. The top's drop is solved
# on the finished top once it exists, else on the placed top.
# PARTITION_POWER_MW sets the power that each instance draws at the top,
# which otherwise comes from the same source.
DROP              := $(CHECKS)/drop
DROP_TOP_ODB      ?= $(if $(wildcard $(T)/10_final.odb),$(T)/10_final.odb,$(T)/6_place.odb)
DROP_PARTITION_ODB ?= $(if $(PARTITION_IR),$(PARTITION_IR)/layout/final.odb,$(P)/6_place.odb)
DROP_IMAGES       ?= $(DROP)/images
PARTITION_IR      ?= $(if $(wildcard $(PARTITION_SIGNOFF)/ir/VDD.voltage.csv),$(PARTITION_SIGNOFF))
DROP_ENV = TOP_ODB=$(DROP_TOP_ODB) PARTITION_IR=$(PARTITION_IR) PARTITION_POWER_MW=$(PARTITION_POWER_MW) \
	BLOCK_LIBS=$(P)/spu_partition_SS.lib

drop-inputs:
	mkdir -p $(DROP)
	test -f $(DROP_PARTITION_ODB) || { echo "instance-drop: $(DROP_PARTITION_ODB) is missing"; exit 1; }
	ln -sf $(abspath $(DROP_PARTITION_ODB)) $(DROP)/partition.odb
	BUILD_DIR=$(DROP) STAGE_IN=partition $(CHECK_OPENROAD) flow/common/dump_layout.tcl | tail -1
	$(if $(PARTITION_IR),,if [ ! -f $(DROP)/partition_VSS.csv ] || [ $(DROP_PARTITION_ODB) -nt $(DROP)/partition_VSS.csv ]; then \
	  DROP_OUT=$(DROP) PARTITION_ODB=$(DROP_PARTITION_ODB) $(CHECK_OPENROAD) -log $(DROP)/partition.log \
	    scripts/instance_drop_partition.tcl > /dev/null || exit 1; fi)
	$(if $(PARTITION_IR),,grep -E '^(Partition|Percentage)' $(DROP)/partition.log)

instance-drop: drop-inputs
	@$(call check_run,instance-drop,DROP_OUT=$(DROP) DROP_IMAGES=$(DROP_IMAGES) $(DROP_ENV) \
	  openroad -python -threads 1 -no_init -exit scripts/instance_drop.py)

# All the cluster checks
cluster-checks:
	$(MAKE) --no-print-directory -k slvt-share utilization flat-timing clock-insertion instance-drop

# Each check must fail on a bad input from tests/cases: all-RVT netlists
# for flat timing and clock insertion, a partition with its LVT cells
# swapped to SLVT, the placed partition given as the start and a channel
# widened by 10 um, and a partition drop ten times over
FAULT := $(CHECKS)/fault

expect_failure = { $(1); echo $$? > $(FAULT)/$(2).status; } 2>&1 | tee $(FAULT)/$(2).log | \
	grep --line-buffered -E '^(FAIL|PASS|FIGURE)' | sed -u 's/^/$(2): /'; \
	if [ "$$(cat $(FAULT)/$(2).status)" = 0 ]; then echo "$(2): the check passed a bad input"; exit 1; fi; \
	grep -qE '$(3)' $(FAULT)/$(2).log || { echo "$(2): failed without $(3)"; exit 1; }; \
	echo "$(2): the bad input was caught"

$(FAULT)/%_rvt.v: $(CHECKS)/%.v tests/cases/flat_timing_rvt.tcl
	mkdir -p $(FAULT)
	tclsh tests/cases/flat_timing_rvt.tcl $< $@

FAULT_FLAT_ENV = PARTITION_NETLIST=$(FAULT)/$(PARTITION)_rvt.v TOP_NETLIST=$(FAULT)/$(TOP)_rvt.v \
	PARTITION_SPEF=$(CHECKS)/$(PARTITION).spef TOP_SPEF=$(CHECKS)/$(TOP).spef FLAT_ESTIMATE="all-RVT copies of the estimated views"

flat-timing-fault: flat-views
	$(MAKE) --no-print-directory $(FAULT)/$(PARTITION)_rvt.v $(FAULT)/$(TOP)_rvt.v
	@$(call expect_failure,SIGNOFF_MODE=func CORNER=SS FLAT_CLOCKS=ideal OUT_PREFIX=$(FAULT)/flat $(FAULT_FLAT_ENV) \
	  $(CHECK_STA) scripts/flat_timing.tcl,flat-timing-fault,^FAIL setup)

clock-insertion-fault: flat-views
	$(MAKE) --no-print-directory $(FAULT)/$(PARTITION)_rvt.v $(FAULT)/$(TOP)_rvt.v
	@$(call expect_failure,CORNER=SS OUT_PREFIX=$(FAULT)/insertion $(FAULT_FLAT_ENV) $(CHECK_STA) scripts/clock_insertion.tcl,clock-insertion-fault,^FAIL (insertion|skew))

slvt-share-fault:
	mkdir -p $(FAULT)
	CHECK_SOURCE=$(SLVT_PARTITION_ODB) CHECK_ODB=$(FAULT)/slvt.odb $(CHECK_OPENROAD) tests/cases/slvt_swap.tcl
	@$(call expect_failure,PARTITION_ODB=$(FAULT)/slvt.odb TOP_ODB=$(SLVT_TOP_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl,slvt-share-fault,^FAIL SLVT share)

utilization-fault:
	mkdir -p $(FAULT)
	CHECK_SOURCE=$(CHANNEL_TOP_ODB) CHECK_ODB=$(FAULT)/wide_channel.odb $(CHECK_OPENROAD) tests/cases/widen_channel.tcl
	@$(call expect_failure,START_ODB=$(P)/6_place.odb TOP_ODB=$(FAULT)/wide_channel.odb $(CHECK_OPENROAD) scripts/utilization.tcl,utilization-fault,^FAIL start utilization)
	@grep -q '^FAIL channel u_partition_6 to u_partition_7' $(FAULT)/utilization-fault.log || { echo "utilization-fault: the wide channel was not caught"; exit 1; }

# The drop case scales the estimated partition drop, so it leaves the
# partition's sign-off run aside
instance-drop-fault:
	$(MAKE) --no-print-directory drop-inputs PARTITION_IR=
	mkdir -p $(FAULT)/drop
	tclsh tests/cases/scale_partition_drop.tcl $(DROP) $(FAULT)/drop 10
	cp $(DROP)/partition.rects $(FAULT)/drop/
	@$(call expect_failure,DROP_OUT=$(FAULT)/drop DROP_IMAGES=$(FAULT)/drop/images $(DROP_ENV) PARTITION_IR= \
	  openroad -python -threads 1 -no_init -exit scripts/instance_drop.py,instance-drop-fault,^FAIL .* instance rails over)

# Gate-level scan shift through every chain and the reset X check
# The netlists are written from the placed databases unless
# GATE_PARTITION_NETLIST and GATE_TOP_NETLIST name others (a routed
# netlist, or the sign-off run's layout/final.v), and GATE_RUN names the
# logs. The chain lengths come from the stitcher's reports.
.PHONY: scan-shift scan-shift-partition scan-shift-cluster reset-xcheck gate-netlists
.PHONY: scan-shift-fault reset-xcheck-fault

GATE                   ?= build/scripts_a
GATE_RUN               ?= placed
GATE_PARTITION_ODB     ?= $(P)/6_place.odb
GATE_TOP_ODB           ?= $(T)/6_place.odb
GATE_PARTITION_NETLIST ?= $(GATE)/$(PARTITION).v
GATE_TOP_NETLIST       ?= $(GATE)/$(TOP).v
GATE_PARTITION_CHAINS  ?= $(P)/scan_chains.txt
GATE_TOP_CHAINS        ?= $(T)/scan_chains.txt
GATE_CELLS             := $(GATE)/asap7_cells.v
GATE_MODELS            := models/fakeram_256x64.v models/fakeregfile_64x64.v
GATE_OPENROAD          := openroad -threads 2 -no_init -exit
GATE_WRITE             := $(if $(filter $(GATE)/$(PARTITION).v $(GATE)/$(TOP).v,$(GATE_PARTITION_NETLIST) $(GATE_TOP_NETLIST)),gate-netlists)

# Compile one bench with Icarus, run it and look for its pass line
# Arguments: bench module, netlists and bench files, plusargs, pass line
define gate_sim
	@echo "$(1): compiling on $(filter %.v,$(2))"
	iverilog -g2012 -o $(GATE)/$(GATE_RUN)_$(1).vvp -s $(1) $(GATE_CELLS) $(GATE_MODELS) $(2) \
	  > $(GATE)/$(GATE_RUN)_$(1)_compile.log 2>&1 || { grep -v "sorry: ifnone" $(GATE)/$(GATE_RUN)_$(1)_compile.log; exit 1; }
	vvp -n $(GATE)/$(GATE_RUN)_$(1).vvp $(3) 2>&1 | tee $(GATE)/$(GATE_RUN)_$(1).log
	grep -q "^$(4)$$" $(GATE)/$(GATE_RUN)_$(1).log
endef

$(GATE_CELLS): scripts/gate_cells.tcl
	mkdir -p $(GATE)
	tclsh scripts/gate_cells.tcl $(FLOW_HOME)/platforms/asap7 $@

# Write a netlist when its database is newer. The databases are not
# prerequisites, since make would otherwise rebuild a level for any newer
# source.
gate-netlists:
	mkdir -p $(GATE)
	for level in $(PARTITION):$(GATE_PARTITION_ODB) $(TOP):$(GATE_TOP_ODB); do \
	  name=$${level%%:*}; odb=$${level#*:}; \
	  test -f $$odb || { echo "gate-netlists: $$odb is missing"; exit 1; }; \
	  if [ ! -f $(GATE)/$$name.v ] || [ $$odb -nt $(GATE)/$$name.v ] || [ scripts/gate_netlist.tcl -nt $(GATE)/$$name.v ]; then \
	    NETLIST_ODB=$$odb NETLIST_OUT=$(GATE)/$$name.v $(GATE_OPENROAD) -log $(GATE)/netlist_$$name.log scripts/gate_netlist.tcl > /dev/null || exit 1; \
	  fi; \
	  tail -1 $(GATE)/netlist_$$name.log; \
	done

scan-shift: scan-shift-partition scan-shift-cluster

SCAN_PARTITION_FILES = $(GATE_PARTITION_NETLIST) tb/gate/scan_shift_check.sv tb/gate/partition_scan_tb.sv
SCAN_CLUSTER_FILES   = $(GATE_PARTITION_NETLIST) $(GATE_TOP_NETLIST) tb/gate/scan_shift_check.sv tb/gate/cluster_scan_tb.sv
SCAN_CLUSTER_CHAINS  = +chains=$(GATE_TOP_CHAINS) +partition_chains=$(GATE_PARTITION_CHAINS)
XCHECK_FILES         = $(GATE_PARTITION_NETLIST) $(GATE_TOP_NETLIST) tb/gate/reset_xcheck_tb.sv

scan-shift-partition: $(GATE_CELLS) $(GATE_WRITE)
	$(call gate_sim,partition_scan_tb,$(SCAN_PARTITION_FILES),+chains=$(GATE_PARTITION_CHAINS),SCAN SHIFT PASS)

scan-shift-cluster: $(GATE_CELLS) $(GATE_WRITE)
	$(call gate_sim,cluster_scan_tb,$(SCAN_CLUSTER_FILES),$(SCAN_CLUSTER_CHAINS),SCAN SHIFT PASS)

reset-xcheck: $(GATE_CELLS) $(GATE_WRITE)
	$(call gate_sim,reset_xcheck_tb,$(XCHECK_FILES),,RESET XCHECK PASS)

# The scan shift must fail on a partition with one flop bypassed in a chain
scan-shift-fault: $(GATE_CELLS)
	mkdir -p $(GATE)
	NETLIST_ODB=$(GATE_PARTITION_ODB) NETLIST_EDIT=tests/cases/scan_skip_flop.tcl NETLIST_OUT=$(GATE)/fault_$(PARTITION).v \
	  $(GATE_OPENROAD) -log $(GATE)/netlist_fault_$(PARTITION).log scripts/gate_netlist.tcl > /dev/null
	grep "^scan_skip_flop" $(GATE)/netlist_fault_$(PARTITION).log
	if $(MAKE) --no-print-directory scan-shift-partition GATE_RUN=fault GATE_PARTITION_NETLIST=$(GATE)/fault_$(PARTITION).v; then \
	  echo "scan-shift-fault: the scan shift passed a chain with a flop bypassed"; exit 1; fi
	grep "inverted, expected" $(GATE)/fault_partition_scan_tb.log

# The reset X check must fail on a cluster whose link-up register has its D
# pin open
reset-xcheck-fault: $(GATE_CELLS) $(GATE_WRITE)
	NETLIST_ODB=$(GATE_TOP_ODB) NETLIST_EDIT=tests/cases/reset_open_link_up.tcl NETLIST_OUT=$(GATE)/fault_$(TOP).v \
	  $(GATE_OPENROAD) -log $(GATE)/netlist_fault_$(TOP).log scripts/gate_netlist.tcl > /dev/null
	grep "^reset_open_link_up" $(GATE)/netlist_fault_$(TOP).log
	if $(MAKE) --no-print-directory reset-xcheck GATE_RUN=fault GATE_TOP_NETLIST=$(GATE)/fault_$(TOP).v; then \
	  echo "reset-xcheck-fault: the reset X check passed an open link-up register"; exit 1; fi
	grep "host_tx_link_up unknown" $(GATE)/fault_reset_xcheck_tb.log

# BIST on the partition netlist
# The netlist is written from BIST_ODB, the placed database until the
# routed one exists. Set BIST_NETLIST to $(P)/10_final.v once the partition
# is finished. The run starts from three random states and from all ones.
.PHONY: bist-gate FORCE

BIST_ODB     ?= $(P)/6_place.odb
BIST_NETLIST ?= build/verif/$(PARTITION)_$(basename $(notdir $(BIST_ODB))).v
BIST_BUILD   := build/verif/bist_$(basename $(notdir $(BIST_NETLIST)))
BIST_BENCH   := $(BIST_BUILD)/obj/Vspu_partition_bist_tb
BIST_CELLS   := build/verif/cells.v
BIST_MODELS  := models/fakeram_256x64.v models/fakeregfile_64x64.v
BIST_THREADS ?= 4

# Write the netlist on every run but keep the old file where nothing changed,
# so that only a new layout rebuilds the bench. The database is not a
# prerequisite, since make would otherwise rebuild the partition for any
# newer source.
build/verif/$(PARTITION)_%.v: FORCE
	test -f $(BIST_ODB) || { echo "bist-gate: $(BIST_ODB) is missing"; exit 1; }
	mkdir -p $(@D)
	NETLIST_ODB=$(BIST_ODB) NETLIST_OUT=$@.new openroad -threads 1 -no_init -exit -log build/verif/netlist.log tb/bist_netlist.tcl > /dev/null
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BIST_CELLS): tb/bist_cells.tcl
	mkdir -p $(@D)
	CELLS_OUT=$@ yosys -q -c tb/bist_cells.tcl > build/verif/cells.log

# Build each netlist's bench in a folder of its own, since a netlist chosen
# later may be older than the last build
$(BIST_BENCH): $(BIST_NETLIST) $(BIST_CELLS) $(BIST_MODELS) tb/spu_partition_bist_tb.sv
	@echo "bist-gate: building the bench on $(BIST_NETLIST)"
	rm -rf $(BIST_BUILD)/obj
	mkdir -p $(BIST_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(BIST_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module spu_partition_bist_tb \
	  $(BIST_NETLIST) $(BIST_MODELS) $(BIST_CELLS) tb/spu_partition_bist_tb.sv \
	  --Mdir $(BIST_BUILD)/obj > $(BIST_BUILD)/build.log 2>&1 || { tail -20 $(BIST_BUILD)/build.log; exit 1; }

bist-gate: $(BIST_BENCH)
	for start in 1 2 3 ones; do \
	  if [ $$start = ones ]; then init=+verilator+rand+reset+1; else init="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  echo "bist-gate: start $$start"; \
	  $(BIST_BENCH) $$init > $(BIST_BUILD)/run_$$start.log 2>&1; \
	  grep -E '^(\[|ERROR|BENCH)' $(BIST_BUILD)/run_$$start.log; \
	  if grep -q '^BENCH FAIL' $(BIST_BUILD)/run_$$start.log || ! grep -q '^BENCH PASS$$' $(BIST_BUILD)/run_$$start.log; then \
	    echo "bist-gate: failed from start $$start"; exit 1; \
	  fi; \
	done
	@echo "bist-gate: BIST passed on $(BIST_NETLIST) from every start"

FORCE:

# Clock tree, routing, finish and the full sign-off
include flow/route.mk
include flow/top_route.mk
include flow/signoff.mk
include flow/handoff.mk
