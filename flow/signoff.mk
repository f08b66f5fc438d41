# Full build and sign-off of both levels

.PHONY: signoff partition-views partition-signoff top-signoff

SIGNOFF_OUT := build/signoff
SIGNOFF_LOG := $(SIGNOFF_OUT)/steps

# Partition views from the finished layout, one corner a session
partition-views: $(P)/10_final.gds
	$(MAKE) --no-print-directory partition-abstract ABSTRACT_STAGE=10_final

partition-signoff: $(P)/10_final.gds
	$(SIGNOFF) run signoff/$(PARTITION).toml -D partition_build=$(P) --out $(SIGNOFF_OUT)/$(PARTITION) -j $(THREADS)

top-signoff: $(T)/10_final.gds
	$(SIGNOFF) run signoff/$(TOP).toml -D partition_views=$(P) -D top_build=$(T) --out $(SIGNOFF_OUT)/$(TOP) -j $(THREADS)

# Steps in order, each with its own log
# A step that fails does not stop the later ones, so that one run reports
# every check. A sign-off run passes only with SIGNOFF PASS; OPEN and
# PARTIAL are reported as such.
SIGNOFF_STEPS := partition-finish partition-views partition-signoff top-finish top-signoff \
                 scan-shift reset-xcheck bist-gate cluster-checks

SIGNOFF_GATE := GATE_PARTITION_NETLIST=$(SIGNOFF_OUT)/$(PARTITION)/layout/final.v \
                GATE_TOP_NETLIST=$(SIGNOFF_OUT)/$(TOP)/layout/final.v \
                GATE_PARTITION_CHAINS=$(P)/scan_chains.txt GATE_TOP_CHAINS=$(T)/scan_chains.txt \
                BIST_NETLIST=$(SIGNOFF_OUT)/$(PARTITION)/layout/final.v \
                ABSTRACT_STAGE=10_final

signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@rm -f $(SIGNOFF_LOG)/summary.txt
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory -f Makefile $$step $(SIGNOFF_GATE) > $(SIGNOFF_LOG)/$$step.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; status=1; \
	  fi; \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOG)/$$step.log | tail -1 | cut -d' ' -f2); \
	  if [ -n "$$verdict" ] && [ "$$verdict" != PASS ]; then result=$$verdict; status=1; fi; \
	  printf '%-20s %s\n' $$step $$result | tee -a $(SIGNOFF_LOG)/summary.txt; \
	done; \
	echo "signoff: summary in $(SIGNOFF_LOG)/summary.txt, logs beside it"; \
	exit $$status
