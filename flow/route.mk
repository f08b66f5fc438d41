# Partition clock tree, routing and finish

.PHONY: partition-cts partition-grt partition-route partition-eco partition-finish
.PHONY: partition-cts-report partition-grt-report partition-eco-report partition-final-report

partition-cts: $(P)/7_cts.odb
partition-grt: $(P)/8_global_route.odb
partition-route: $(P)/9_detail_route.odb
partition-eco: $(P)/9_eco.odb
partition-finish: $(P)/10_final.gds

STAGE_ENV = BUILD_DIR=$(P) DESIGN=$(PARTITION) TOP_LAYER=M6

$(P)/7_cts.odb: $(P)/6_place.odb flow/common/cts.tcl flow/common/corners.tcl constraints/$(PARTITION).sdc
	$(STAGE_ENV) SPU_SCAN_FREE=1 $(OPENROAD) -log $(P)/7_cts.log flow/common/cts.tcl

$(P)/8_global_route.odb: $(P)/7_cts.odb flow/common/global_route.tcl
	$(STAGE_ENV) SPU_SCAN_FREE=1 $(OPENROAD) -log $(P)/8_global_route.log flow/common/global_route.tcl

$(P)/9_detail_route.odb: $(P)/8_global_route.odb flow/common/detail_route.tcl
	$(STAGE_ENV) $(OPENROAD) -log $(P)/9_detail_route.log flow/common/detail_route.tcl

# Timing ECO on the routed database, ahead of fill
# The routed database is extracted in a session of its own, the repair and
# its detailed route run in the next, and the result is extracted again for
# partition-eco-report. ROUTED=9_eco makes the finish take it.
# Where the ECO's detailed route stops on a pin left without an access point,
# the stage lists that pin's cell and is run again, up to three times in all
# (flow/common/eco.tcl); each earlier run's log is kept.
$(P)/9_eco.odb: $(P)/9_detail_route.odb flow/common/extract.tcl flow/common/eco.tcl flow/$(PARTITION)/eco_settings.tcl
	$(STAGE_ENV) STAGE_IN=9_detail_route $(OPENROAD) -log $(P)/9_detail_route_extract.log flow/common/extract.tcl
	rm -f $(P)/9_eco_free_cells.txt $(P)/9_eco_run*.log
	for run in 1 2 3; do \
	  $(STAGE_ENV) ECO_SCAN_INPUT_HOLD_MARGIN=3 $(OPENROAD) -log $(P)/9_eco.log flow/common/eco.tcl && break; \
	  grep -q "^ECO: .* for the next run" $(P)/9_eco.log && [ $$run -lt 3 ] || exit 1; \
	  mv $(P)/9_eco.log $(P)/9_eco_run$$run.log; \
	done
	$(STAGE_ENV) STAGE_IN=9_eco $(OPENROAD) -log $(P)/9_eco_extract.log flow/common/extract.tcl

ROUTED ?= 9_detail_route

$(P)/10_final.gds: $(P)/$(ROUTED).odb flow/common/finish.tcl
	$(STAGE_ENV) ROUTED_STAGE=$(ROUTED) GDS_ALLOW_EMPTY='fake.*' $(OPENROAD) -log $(P)/10_final.log flow/common/finish.tcl

# Clock and timing of a stage in each sign-off mode and corner
# Each runs in a session of its own on one thread, as sign-off times one
# corner at a time, and its summary lines are gathered at the end.
REPORT_OPENROAD := openroad -threads 1 -no_init -exit

define stage_report
	pids=""; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(STAGE_ENV) STAGE_IN=$(1) PARASITICS=$(2) SIGNOFF_MODE=$$mode CORNERS=$$corner \
	      $(REPORT_OPENROAD) -log $(P)/$(1)_report_$${mode}_$$corner.log flow/common/stage_report.tcl > /dev/null & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^$(1) " $(P)/$(1)_report_*.log; \
	exit $$status
endef

partition-cts-report: $(P)/7_cts.odb flow/common/stage_report.tcl
	$(call stage_report,7_cts,placement)

partition-grt-report: $(P)/8_global_route.odb flow/common/stage_report.tcl
	$(call stage_report,8_global_route,global_route)

partition-eco-report: $(P)/9_eco.odb flow/common/stage_report.tcl
	$(call stage_report,9_eco,extracted)

partition-final-report: $(P)/10_final.gds flow/common/stage_report.tcl
	$(call stage_report,10_final,extracted)

# Hold buffers of a database by the path they sit on: scan hop, SRAM input,
# port or functional
.PHONY: hold-classes hold-classes-fault

HOLD_ODB ?= $(P)/8_global_route.odb

hold-classes:
	@mkdir -p $(CHECKS)
	@$(call check_run,hold-classes,HOLD_ODB=$(HOLD_ODB) $(CHECK_OPENROAD) scripts/hold_classes.tcl)

# The class report must fail on a database cut short
hold-classes-fault:
	mkdir -p $(FAULT)
	head -c 1000000 $(HOLD_ODB) > $(FAULT)/hold_cut.odb
	@$(call expect_failure,HOLD_ODB=$(FAULT)/hold_cut.odb $(CHECK_OPENROAD) scripts/hold_classes.tcl,hold-classes-fault,^FAIL cannot read)
