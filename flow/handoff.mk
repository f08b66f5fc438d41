# Hand-off views of both levels

.PHONY: handoff handoff-timing handoff-fault

# Views of one stage of each level, written into one folder a level. The
# stage is HANDOFF_STAGE, or HANDOFF_PARTITION_STAGE and HANDOFF_TOP_STAGE
# apart. The finish writes the GDS, so only 10_final has one. HANDOFF_RUN
# holds the sign-off runs, whose extracted parasitics are taken where they
# exist.
HANDOFF          ?= build/handoff
HANDOFF_STAGE    ?= 10_final
HANDOFF_PARTITION_STAGE ?= $(HANDOFF_STAGE)
HANDOFF_TOP_STAGE       ?= $(HANDOFF_STAGE)
HANDOFF_RUN      ?= $(SIGNOFF_OUT)
HANDOFF_THREADS  ?= 2
HANDOFF_OPENROAD := openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_STA      := sta -threads 1 -no_init -exit
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift

# make signoff writes the views after both sign-off runs, beside the
# cluster checks (flow/signoff.mk)

handoff_build = $(if $(filter $(PARTITION),$(1)),$(P),$(T))
handoff_stage = $(if $(filter $(PARTITION),$(1)),$(HANDOFF_PARTITION_STAGE),$(HANDOFF_TOP_STAGE))
handoff_parasitics = $(if $(wildcard $(HANDOFF_RUN)/$(1)/parasitics/SS.spef),signoff,$(if $(filter 9_% 10_%,$(call handoff_stage,$(1))),extracted,estimated))
handoff_env = DESIGN=$(1) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_LOGS=$(HANDOFF)/logs/$(1) HANDOFF_STAGE=$(call handoff_stage,$(1)) \
	HANDOFF_ODB=$(call handoff_build,$(1))/$(call handoff_stage,$(1)).odb PARTITION_VIEWS=$(HANDOFF)/$(PARTITION)

# Run one session with its log and print its own lines. Arguments: step,
# command, log. A check passes only on its status and a last PASS line, so
# that a crash or a Tcl error that still exits with 0 fails it.
HANDOFF_LINES := ^(Handoff|design|stage|commit|run|parasitics|[A-Za-z_]+\.(gds|lef|lib|v|spef|sdc|txt) |Read-back|LEF|Liberty|Netlist|Parasitics|Constraints|GDS|Hierarchical|FIGURE|PASS|FAIL)|ERROR

handoff_session = { $(2); echo $$? > $(3).status; } > $(3) 2>&1; \
	grep -E '$(HANDOFF_LINES)' $(3) | sed 's/^/$(1): /'; \
	[ "$$(cat $(3).status)" = 0 ] || { echo "$(1): failed, see $(3)"; exit 1; }

handoff_check = $(call handoff_session,$(1),$(2),$(3)); \
	[ "$$(grep -E '^(PASS|FAIL)' $(3) | tail -1 | cut -c1-4)" = PASS ] || { echo "$(1): no PASS line in $(3)"; exit 1; }

# Each level in order, the partition first, since the top's views and
# checks read the partition's
handoff:
	@status=0; \
	for level in $(PARTITION) $(TOP); do \
	  $(MAKE) --no-print-directory -k handoff-views-$$level handoff-gds-$$level || status=1; \
	  $(MAKE) --no-print-directory -k handoff-check-$$level handoff-manifest-$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff-timing || status=1; \
	if [ $$status = 0 ]; then echo "handoff: every view written and read back"; else echo "handoff: failed"; fi; \
	exit $$status

# Netlist, LEF, parasitics, one Liberty view a corner and the constraints of
# each mode, each written in a session of its own
handoff-views-%:
	@test -f $(call handoff_build,$*)/$(call handoff_stage,$*).odb || \
	  { echo "handoff-views-$*: FAIL $(call handoff_build,$*)/$(call handoff_stage,$*).odb is missing"; exit 1; }
	@rm -rf $(HANDOFF)/$* $(HANDOFF)/logs/$*
	@mkdir -p $(HANDOFF)/$* $(HANDOFF)/logs/$*
	@echo "handoff-views-$*: $(call handoff_build,$*)/$(call handoff_stage,$*).odb, $(call handoff_parasitics,$*) parasitics"
	@$(call handoff_session,handoff-views-$*,$(call handoff_env,$*) $(HANDOFF_OPENROAD) flow/handoff/layout_views.tcl,$(HANDOFF)/logs/$*/layout_views.log)
	@cp $(call handoff_build,$*)/scan_chains.txt $(HANDOFF)/$*/$*_scan_chains.txt
	@echo "handoff-views-$*: Handoff: wrote $(HANDOFF)/$*/$*_scan_chains.txt from the scan stitcher"
	@if [ $(call handoff_parasitics,$*) = signoff ]; then \
	  if [ $(call handoff_build,$*)/$(call handoff_stage,$*).odb -nt $(HANDOFF_RUN)/$*/parasitics/SS.spef ]; then \
	    echo "handoff-views-$*: FAIL $(HANDOFF_RUN)/$* is older than $(call handoff_build,$*)/$(call handoff_stage,$*).odb"; exit 1; \
	  fi; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_RUN)/$*/parasitics/$$corner.spef $(HANDOFF)/$*/$*_$$corner.spef || exit 1; \
	    echo "handoff-views-$*: Handoff: $(HANDOFF)/$*/$*_$$corner.spef from $(HANDOFF_RUN)/$*/parasitics"; \
	  done; \
	else \
	  $(call handoff_session,handoff-views-$*,$(call handoff_env,$*) HANDOFF_PARASITICS=$(call handoff_parasitics,$*) \
	    $(HANDOFF_OPENROAD) flow/handoff/parasitics.tcl,$(HANDOFF)/logs/$*/parasitics.log); \
	fi
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,handoff-views-$*,$(call handoff_env,$*) CORNER=$$corner \
	    $(if $(filter $(TOP),$*),BLOCK_LIBS=$(HANDOFF)/$(PARTITION)/$(PARTITION)_$$corner.lib) \
	    $(HANDOFF_OPENROAD) flow/handoff/timing_view.tcl,$(HANDOFF)/logs/$*/timing_view_$$corner.log); \
	done
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,handoff-views-$*,$(call handoff_env,$*) HANDOFF_MODE=$$mode \
	    $(if $(filter $(TOP),$*),BLOCK_LIBS=$(HANDOFF)/$(PARTITION)/$(PARTITION)_SS.lib) \
	    $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl,$(HANDOFF)/logs/$*/constraints_$$mode.log); \
	done

# The finished layout, streamed in KLayout; the top's holds the partition's
handoff-gds-%:
	@mkdir -p $(HANDOFF)/$* $(HANDOFF)/logs/$*
	@test -s $(call handoff_build,$*)/$(call handoff_stage,$*).gds || \
	  { echo "handoff-gds-$*: FAIL no GDS at $(call handoff_build,$*)/$(call handoff_stage,$*).gds; the finish writes 10_final.gds"; exit 1; }
	@cp $(call handoff_build,$*)/$(call handoff_stage,$*).gds $(HANDOFF)/$*/$*.gds
	@$(call handoff_check,handoff-gds-$*,$(call handoff_env,$*) $(PYTHON_EXE) flow/handoff/read_gds.py,$(HANDOFF)/logs/$*/read_gds.log)

# Read every other view back with the tools an integrator uses
handoff-check-%:
	@status=0; \
	( $(call handoff_check,handoff-check-$*,$(call handoff_env,$*) $(HANDOFF_OPENROAD) flow/handoff/read_views.tcl,$(HANDOFF)/logs/$*/read_views.log) ) || status=1; \
	( $(call handoff_check,handoff-check-$*,$(call handoff_env,$*) $(HANDOFF_STA) flow/handoff/read_netlist.tcl,$(HANDOFF)/logs/$*/read_netlist.log) ) || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  ( $(call handoff_check,handoff-check-$*,$(call handoff_env,$*) HANDOFF_MODE=$$mode CORNER=SS \
	    $(HANDOFF_STA) flow/handoff/read_constraints.tcl,$(HANDOFF)/logs/$*/read_constraints_$$mode.log) ) || status=1; \
	done; \
	exit $$status

handoff-manifest-%:
	@mkdir -p $(HANDOFF)/logs/$*
	@$(call handoff_check,handoff-manifest-$*,flow/handoff/manifest.sh $(HANDOFF)/$* $* $(call handoff_stage,$*) $(HANDOFF_RUN)/$* \
	  $(call handoff_parasitics,$*),$(HANDOFF)/logs/$*/manifest.log)

# Top timing on the partition's Liberty against flat timing of both
# netlists, setup at SS and hold at FF in func
HANDOFF_TIMING  := $(HANDOFF)/logs/timing
HANDOFF_TREE    := $(if $(filter 7_% 8_% 9_% 10_%,$(HANDOFF_TOP_STAGE)),propagated,ideal)
HANDOFF_FLAT_ENV = PARTITION_NETLIST=$(HANDOFF)/$(PARTITION)/$(PARTITION).v TOP_NETLIST=$(HANDOFF)/$(TOP)/$(TOP).v \
	PARTITION_SPEF=$(HANDOFF)/$(PARTITION)/$(PARTITION)_%.spef TOP_SPEF=$(HANDOFF)/$(TOP)/$(TOP)_%.spef \
	FLAT_CLOCKS=$(HANDOFF_TREE) FLAT_ESTIMATE="$(if $(filter estimated,$(call handoff_parasitics,$(TOP)) $(call handoff_parasitics,$(PARTITION))),placement-estimated parasitics)"

handoff-timing:
	@mkdir -p $(HANDOFF_TIMING)
	@echo "handoff-timing: $(TOP) on $(PARTITION)'s Liberty and flat, $(HANDOFF_TREE) clocks"
	@pids=""; \
	for corner in SS FF; do \
	  ( $(call handoff_session,handoff-timing,$(call handoff_env,$(TOP)) CORNER=$$corner OUT_PREFIX=$(HANDOFF_TIMING)/hier_$$corner \
	    $(HANDOFF_STA) flow/handoff/hier_timing.tcl,$(HANDOFF_TIMING)/hier_$$corner.log) ) & \
	  pids="$$pids $$!"; \
	  ( SIGNOFF_MODE=func CORNER=$$corner OUT_PREFIX=$(HANDOFF_TIMING)/flat_$$corner $(HANDOFF_FLAT_ENV) \
	    $(HANDOFF_STA) scripts/flat_timing.tcl > $(HANDOFF_TIMING)/flat_$$corner.log 2>&1; \
	    grep -E '^(FIGURE|PASS|FAIL|Parasitics|Estimate)' $(HANDOFF_TIMING)/flat_$$corner.log | sed 's/^/handoff-timing: flat: /' ) & \
	  pids="$$pids $$!"; \
	  for pid in $$pids; do wait $$pid; done; pids=""; \
	done
	@$(call handoff_check,handoff-timing,tclsh flow/handoff/compare_timing.tcl $(HANDOFF_TIMING),$(HANDOFF_TIMING)/compare.log)

# The read-back must fail on a truncated Liberty view and on a LEF with a
# pin taken out, each a copy of the partition's views from tests/cases
HANDOFF_FAULT := $(HANDOFF)/fault

handoff-fault:
	@for fault in truncated_liberty missing_pin; do \
	  rm -rf $(HANDOFF_FAULT)/$$fault; mkdir -p $(HANDOFF_FAULT)/$$fault/logs; \
	  tclsh tests/cases/handoff_bad_views.tcl $$fault $(HANDOFF)/$(PARTITION) $(HANDOFF_FAULT)/$$fault || exit 1; \
	  if DESIGN=$(PARTITION) HANDOFF_OUT=$(HANDOFF_FAULT)/$$fault HANDOFF_LOGS=$(HANDOFF_FAULT)/$$fault/logs \
	    $(HANDOFF_OPENROAD) flow/handoff/read_views.tcl > $(HANDOFF_FAULT)/$$fault/read_views.log 2>&1; then \
	    echo "handoff-fault: the read-back passed the $$fault case"; exit 1; \
	  fi; \
	  grep -E '^(LEF|Liberty|PASS|FAIL|\[ERROR)' $(HANDOFF_FAULT)/$$fault/read_views.log | sed "s/^/handoff-fault: $$fault: /"; \
	  grep -q '^FAIL' $(HANDOFF_FAULT)/$$fault/read_views.log || { echo "handoff-fault: $$fault failed without a FAIL line"; exit 1; }; \
	  echo "handoff-fault: $$fault caught"; \
	done
