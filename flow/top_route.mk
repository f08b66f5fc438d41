# Cluster clock trunk, routing and finish

.PHONY: top-cts top-grt top-route top-eco top-upper-grid top-finish
.PHONY: top-cts-report top-grt-report top-eco-report top-final-report top-route-images

top-cts: $(T)/7_cts.odb
top-grt: $(T)/8_global_route.odb
top-route: $(T)/9_detail_route.odb
top-eco: $(T)/9_eco.odb
top-finish: $(T)/10_final.gds

TOP_STAGE_ENV = BUILD_DIR=$(T) DESIGN=$(TOP) TOP_LAYER=M7 PARTITION_VIEWS=$(P)
TOP_VIEWS = $(P)/spu_partition_SS.lib $(P)/spu_partition_FF.lib
TOP_SETUP = flow/$(TOP)/corners.tcl flow/common/corners.tcl flow/$(TOP)/partition_insertion.tcl constraints/$(TOP).sdc

$(T)/7_cts.odb: $(T)/6_place.odb flow/$(TOP)/cts.tcl flow/$(TOP)/clock_points.tcl flow/common/scan_reorder.tcl $(TOP_SETUP) $(TOP_VIEWS)
	$(TOP_STAGE_ENV) SPU_SCAN_FREE=1 $(OPENROAD) -log $(T)/7_cts.log flow/$(TOP)/cts.tcl

$(T)/8_global_route.odb: $(T)/7_cts.odb flow/$(TOP)/global_route.tcl
	$(TOP_STAGE_ENV) SPU_SCAN_FREE=1 $(OPENROAD) -log $(T)/8_global_route.log flow/$(TOP)/global_route.tcl

$(T)/9_detail_route.odb: $(T)/8_global_route.odb flow/common/detail_route.tcl
	$(TOP_STAGE_ENV) $(OPENROAD) -log $(T)/9_detail_route.log flow/common/detail_route.tcl

# Timing ECO on the routed top, ahead of fill
# Setup, by sizing alone, and the hold left after the clock stage are
# repaired on the extracted parasitics of the routed database, which come
# from a session of their own, and the changed nets are routed again in the
# repair's session. The scan controls stay free as in the clock stage, so that the
# shift paths get their hold repair. Every net is then routed again from
# its guides (ECO_REROUTE=all): routing only the 1,050 changed nets stopped
# on a pin of an untouched net that a new cell had left without an access
# point (DRT-1231, runs/signoff-02), and on top-11 it took 34.9 minutes,
# about as long as the whole route. The result is extracted again for
# top-eco-report. The ECO reads the parasitics ahead of the constraints
# (ECO_PARASITICS_FIRST), so that the port budgets count from the register
# that sign-off chooses (runs/eco-port-reference). It repairs slew on
# global-route parasitics with a 40% margin, since the global route's
# repair reads long wires at about half their extracted resistance
# (ECO_SLEW_MARGIN), and it keeps the wires of the clock trunk, whose arms
# came 30 ps later when routed again (ECO_KEEP_NETS, runs/top-14-eco-slew,
# runs/top-15-trunk-sites). It then repairs slew once more with a 10%
# margin, on the extracted parasitics of every net that the first repair
# left alone (ECO_EXTRACTED_SLEW_MARGIN): the first left a 157.8 um M6 net
# as it was, and routed again it read 333.1 ps against 320 ps, 22 ps more
# than on top-20's route of the same wire (signoff-07). The ECO balances
# the spine's clock pads again on the extracted parasitics before its
# repairs (ECO_BALANCE_PADS=1, flow/$(TOP)/pad_balance.tcl), taking pads out
# from each chain's point end and keeping its head. Top-24 took heads out,
# and a head on a trunk branch puts the branch among the nets routed again
# (55 ps later at two partition clock pins, runs/top-25-view-slew); hold at
# FF fell to -12.0 ps there (runs/top-24-pad-balance). On top-26, keeping the
# heads, the spine's latest register came to 581.6 ps at SS against 596.7
# on the same routed top without the balance, with hold at FF +0.8 ps
# (runs/top-26-pad-balance). Setup is repaired to a margin of 20 ps, which
# flow/marcasite_spu/eco_settings.tcl sets: on top-21's routed database the
# far scan outputs read +2.4 ps before the repair, and a repair to 20 ps
# swapped six repeaters to SLVT and left +23.8 ps (runs/top-21-scan-wires).
# The routed result is then trimmed to the same margin by threshold swaps
# on its own extraction (flow/common/vt_trim.tcl): the ECO's repair reads
# its changed nets on estimated wires, and on top-26 it read +22.2 ps
# where the routed result's extraction read +11.8 ps; four swaps took that
# to +22.0 ps with hold unchanged (runs/top-29-vt-trim), though a fresh
# reading of a trimmed database later showed that a session's own reading
# after swaps can be optimistic, so the trim now reads the extraction again
# after each round. It also takes each register that launches a hold path
# under 3 ps (VT_TRIM_HOLD_MARGIN's default) to the regular threshold: on
# top-30 the routed ECO result read -0.3 ps at FF into the receive buffer's
# entries, and 28 such swaps took it to +3.0 ps with setup unchanged
# (runs/top-30-clock-slew). Its swaps are its own (replace_cell): the
# resizer's took the wires off every net of the cells it swapped, and
# signoff-10's top failed on those 8 nets as open (runs/top-32-trim-wires).
$(T)/9_eco.odb: $(T)/9_detail_route.odb flow/common/extract.tcl flow/common/eco.tcl flow/common/vt_trim.tcl flow/common/clock_slew.tcl flow/common/clock_slew_check.tcl flow/common/data_slew.tcl flow/common/data_slew_eco.tcl flow/common/data_slew_check.tcl flow/$(TOP)/eco_settings.tcl $(TOP_SETUP) $(TOP_VIEWS)
	$(TOP_STAGE_ENV) STAGE_IN=9_detail_route $(OPENROAD) -log $(T)/9_detail_route_extract.log flow/common/extract.tcl
	$(TOP_STAGE_ENV) SPU_SCAN_FREE=1 ECO_MAX_WIRE_LENGTH=0 ECO_SIZING=1 ECO_BALANCE_PADS=1 ECO_REROUTE=all ECO_PARASITICS_FIRST=1 ECO_SLEW_MARGIN=40 ECO_EXTRACTED_SLEW_MARGIN=10 ECO_CLOCK_SLEW_LIMIT=$(TOP_CLOCK_SLEW_REPAIR) ECO_KEEP_NETS='^(core|ring)_clk_(trunk|arm|branch)_' $(OPENROAD) -log $(T)/9_eco.log flow/common/eco.tcl
	$(TOP_STAGE_ENV) STAGE_IN=9_eco $(OPENROAD) -log $(T)/9_eco_extract.log flow/common/extract.tcl || { rm -f $@; exit 1; }
	$(TOP_STAGE_ENV) STAGE_IN=9_eco DATA_SLEW_REPAIR=$(TOP_DATA_SLEW_REPAIR) $(OPENROAD) -log $(T)/9_eco_data_slew.log flow/common/data_slew_eco.tcl || { rm -f $@; exit 1; }
	$(TOP_STAGE_ENV) STAGE_IN=9_eco $(OPENROAD) -log $(T)/9_eco_extract_slew.log flow/common/extract.tcl || { rm -f $@; exit 1; }
	$(TOP_STAGE_ENV) SPU_SCAN_FREE=1 ECO_PARASITICS_FIRST=1 STAGE_IN=9_eco VT_TRIM_MARGIN=20 $(OPENROAD) -log $(T)/9_eco_vt_trim.log flow/common/vt_trim.tcl || { rm -f $@; exit 1; }
	$(TOP_STAGE_ENV) STAGE_IN=9_eco CLOCK_SLEW_LIMIT=$(TOP_CLOCK_SLEW_CHECK) $(OPENROAD) -log $(T)/9_eco_clock_slew.log flow/common/clock_slew_check.tcl || { rm -f $@; exit 1; }
	$(TOP_STAGE_ENV) STAGE_IN=9_eco DATA_SLEW_LIMIT=$(TOP_DATA_SLEW_CHECK) $(OPENROAD) -log $(T)/9_eco_data_slew_check.log flow/common/data_slew_check.tcl || { rm -f $@; exit 1; }

# Clock pin slew of the routed top, at SS on the flow's extraction
# The ECO repairs every clock pin over TOP_CLOCK_SLEW_REPAIR before its
# route (flow/common/clock_slew.tcl), and the stage fails, taking its
# database away, if one is over TOP_CLOCK_SLEW_CHECK once routed and
# extracted again. The specification's limit is 60 ps at TT in sign-off; on
# top-28 the flow's extraction read the worst pin 4.4 ps higher at SS than
# sign-off did at TT (67.8 against 63.4 ps, signoff-09), so 60 ps here
# stays under the limit there, and the repair aims 10 ps lower for the
# change that the route again brings.
TOP_CLOCK_SLEW_REPAIR ?= 50
TOP_CLOCK_SLEW_CHECK  ?= 60

# Data pin slew of the routed top, at SS on the flow's extraction
# After the ECO's route and extraction, each net with an input pin over
# TOP_DATA_SLEW_REPAIR gets a repeater halfway to its far loads, and the
# changed nets are routed again in that session
# (flow/common/data_slew_eco.tcl). After the threshold trim, the stage
# fails, taking its database away, if any pin is over TOP_DATA_SLEW_CHECK.
# The ECO's repairs before the route read new nets on estimates: on
# signoff-10's top, a net that its second repair made, 160 um from a
# BUFx16f to four far loads, was routed on M2 and M3 and read 329.6 ps at
# SS both here and in sign-off, against the specification's 320 ps. The
# flow's extraction and sign-off's read those pins equal at SS, so the
# check stands at the limit. The repair takes the nets over the limit too:
# the nets it leaves keep their wires, while each net it repairs has its
# wire halved. With 300 ps it took two nets at 306.1 and 305.2 ps on
# signoff-11's first ECO result, and their route stopped on a pin that a
# new buffer had left without an access point (DRT-1231).
TOP_DATA_SLEW_REPAIR ?= 320
TOP_DATA_SLEW_CHECK  ?= 320

# Upper grid of a routed top
# M8 and M9 carry power only, so a top routed before its upper straps
# changed takes the new ones on its repaired database, and the finish then
# reads that database (TOP_ROUTED=9_upper_grid).
TOP_ROUTED ?= 9_eco

top-upper-grid: $(T)/9_upper_grid.odb

$(T)/9_upper_grid.odb: $(T)/9_eco.odb flow/$(TOP)/upper_grid.tcl flow/$(TOP)/upper_straps.tcl
	BUILD_DIR=$(T) STAGE_IN=9_eco STAGE_OUT=9_upper_grid $(OPENROAD) -log $(T)/9_upper_grid.log flow/$(TOP)/upper_grid.tcl

$(T)/10_final.gds: $(T)/$(TOP_ROUTED).odb flow/common/finish.tcl $(P)/10_final.gds
	$(TOP_STAGE_ENV) ROUTED_STAGE=$(TOP_ROUTED) $(OPENROAD) -log $(T)/10_final.log flow/common/finish.tcl

# Clock and timing of a stage in each sign-off mode and corner
# Each runs in a session of its own on one thread, as sign-off times one
# corner at a time, and its summary lines are gathered at the end.
TOP_REPORT_OPENROAD := openroad -threads 1 -no_init -exit

define top_stage_report
	pids=""; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(TOP_STAGE_ENV) STAGE_IN=$(1) PARASITICS=$(2) SIGNOFF_MODE=$$mode CORNERS=$$corner \
	      $(TOP_REPORT_OPENROAD) -log $(T)/$(1)_report_$${mode}_$$corner.log flow/$(TOP)/stage_report.tcl > /dev/null & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^$(1) " $(T)/$(1)_report_*.log; \
	exit $$status
endef

top-cts-report: $(T)/7_cts.odb flow/$(TOP)/stage_report.tcl
	$(call top_stage_report,7_cts,placement)

top-grt-report: $(T)/8_global_route.odb flow/$(TOP)/stage_report.tcl
	$(call top_stage_report,8_global_route,global_route)

top-eco-report: $(T)/9_eco.odb flow/$(TOP)/stage_report.tcl
	$(call top_stage_report,9_eco,extracted)

top-final-report: $(T)/10_final.gds flow/$(TOP)/stage_report.tcl
	$(call top_stage_report,10_final,extracted)

# Picture of the top at one of these stages
TOP_IMAGE_STAGE ?= 10_final

top-route-images: $(T)/$(TOP_IMAGE_STAGE).odb flow/common/dump_layout.tcl flow/common/plot_layout.py
	BUILD_DIR=$(T) STAGE_IN=$(TOP_IMAGE_STAGE) $(OPENROAD) flow/common/dump_layout.tcl
	python3 flow/common/plot_layout.py $(T)/$(TOP_IMAGE_STAGE).rects doc/images/$(TOP)_$(TOP_IMAGE_STAGE).png --width 640
