# Full build and sign-off of both levels

.PHONY: signoff partition-views partition-signoff top-signoff

SIGNOFF_OUT := build/signoff
SIGNOFF_LOG := $(SIGNOFF_OUT)/steps

# Partition views from the finished layout, one corner a session
partition-views: $(P)/10_final.gds
	$(MAKE) --no-print-directory partition-abstract ABSTRACT_STAGE=10_final

# SIGNOFF_RECORD=--record writes each level's main figures into
# runs/signoff.csv, for the release run, whose file is then committed; the
# record check is then not compared in that run.
SIGNOFF_RECORD ?=

partition-signoff: $(P)/10_final.gds
	$(SIGNOFF) run signoff/$(PARTITION).toml -D partition_build=$(P) --out $(SIGNOFF_OUT)/$(PARTITION) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

top-signoff: $(T)/10_final.gds
	$(SIGNOFF) run signoff/$(TOP).toml -D partition_views=$(P) -D top_build=$(T) --out $(SIGNOFF_OUT)/$(TOP) -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD)

# Steps in order, each with its own log and wall time
# The partition's sign-off runs beside the top's flow, and the top's beside
# the gate-level checks. Thread counts are pinned, so that a rebuild repeats:
# the flow on SIGNOFF_THREADS, each sign-off run on SIGNOFF_JOBS.
# The top's sign-off run takes SIGNOFF_TOP_JOBS: its deck took 90.7 of its
# 90.9 minutes on six cores (signoff-09), beside gate-level checks of about
# ten minutes. The cluster checks and the hand-off views both read the
# sign-off runs' parasitics and not each other's results, and run side by
# side (22.6 and 25.7 minutes one after the other on signoff-09).
SIGNOFF_THREADS ?= 8
SIGNOFF_JOBS    ?= 6
SIGNOFF_TOP_JOBS ?= 10
SIGNOFF_GROUPS  := partition-finish partition-views partition-signoff+top-finish \
                   top-signoff+scan-shift+reset-xcheck+bist-gate cluster-checks+handoff

# The gate-level checks read the finished netlists that the flow writes, so
# that they need not wait for the top's sign-off run.
SIGNOFF_GATE := GATE_PARTITION_NETLIST=$(P)/10_final.v GATE_TOP_NETLIST=$(T)/10_final.v \
                GATE_PARTITION_CHAINS=$(P)/scan_chains.txt GATE_TOP_CHAINS=$(T)/scan_chains.txt \
                BIST_NETLIST=$(P)/10_final.v \
                ABSTRACT_STAGE=10_final ROUTED=9_eco TOP_ROUTED=9_eco THREADS=$(SIGNOFF_THREADS)

signoff:
	MAKE_ARGS="$(SIGNOFF_GATE) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_TOP_JOBS=$(SIGNOFF_TOP_JOBS) SIGNOFF_RECORD=$(SIGNOFF_RECORD)" flow/signoff_steps.sh $(SIGNOFF_LOG) $(SIGNOFF_GROUPS)
