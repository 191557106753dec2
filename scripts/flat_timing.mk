# FLAT TIMING
# Both levels from their routed netlists and the parasitics that make views extracts for each corner, one sta
# session per corner. The inputs are read in place and never rebuilt here, so a missing file stops the target.
FLAT_OUT = build/flat-timing
FLAT_TOP_NETLIST = build/top-eco/results/ihp-sg13g2/pcl_top/base/6_final.v
FLAT_LOOKUP_NETLIST = build/lookup/results/ihp-sg13g2/pcl_lookup/base/6_final.v
FLAT_SPEF = $(VIEWS_OUT)
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_LOOKUP_NETLIST) \
  $(foreach corner,slow fast,$(FLAT_SPEF)/pcl_top_$(corner).spef $(FLAT_SPEF)/pcl_lookup_$(corner).spef)
flat_sta = FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_SPEF)/pcl_top_$(1).spef \
  FLAT_LOOKUP_NETLIST=$(FLAT_LOOKUP_NETLIST) FLAT_LOOKUP_SPEF=$(FLAT_SPEF)/pcl_lookup_$(1).spef \
  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing/flat_timing.tcl

.PHONY: flat-timing flat-timing-negative flat-timing-inputs

flat-timing-inputs:
	@for file in $(FLAT_INPUTS); do test -s $$file || { echo "missing input $$file"; exit 1; }; done

# Both corners run, also after a failure at the first, and the target fails if either does.
flat-timing: flat-timing-inputs
	rm -rf $(FLAT_OUT)/slow $(FLAT_OUT)/fast
	mkdir -p $(FLAT_OUT)/slow $(FLAT_OUT)/fast
	failed=0; \
	for corner in slow fast; do \
	  FLAT_REPORT_DIR=$(FLAT_OUT)/$$corner $(call flat_sta,$$corner) > $(FLAT_OUT)/$$corner/sta.log 2>&1 || failed=1; \
	  if test -s $(FLAT_OUT)/$$corner/flat_timing.txt; then cat $(FLAT_OUT)/$$corner/flat_timing.txt; else tail -n 20 $(FLAT_OUT)/$$corner/sta.log; fi; \
	  grep -q "^flat-timing $$corner: PASS" $(FLAT_OUT)/$$corner/flat_timing.txt 2>/dev/null || failed=1; \
	done; \
	test $$failed -eq 0

# The result budget is cut to 0.5 ns in a copy of the budget file. The run must fail, with the result rows of all
# four instances over budget.
flat-timing-negative: flat-timing-inputs
	rm -rf $(FLAT_OUT)/negative
	mkdir -p $(FLAT_OUT)/negative
	cp flow/lookup/budgets.tcl $(FLAT_OUT)/negative/budgets.tcl
	echo "set result_budget 0.5" >> $(FLAT_OUT)/negative/budgets.tcl
	! FLAT_REPORT_DIR=$(FLAT_OUT)/negative FLAT_BUDGETS=$(FLAT_OUT)/negative/budgets.tcl $(call flat_sta,slow) \
	  > $(FLAT_OUT)/negative/sta.log 2>&1
	grep -q '^flat-timing slow: FAIL' $(FLAT_OUT)/negative/flat_timing.txt
	grep -q '^FAIL  budgets' $(FLAT_OUT)/negative/flat_timing.txt
	test $$(awk '$$2 == "result" && $$5 == "0.500" && $$7 < 0 && $$12 == "FAIL"' $(FLAT_OUT)/negative/flat_timing.txt | wc -l) -eq 4
	@echo "flat-timing-negative: the result budget of 0.5 ns fails on every instance as expected"

# The per-instance tables of doc/flat_timing.rst, from the last run. FLAT_RUN names that run in the document.
FLAT_RUN ?= make flat-timing
.PHONY: flat-timing-tables
flat-timing-tables:
	python3 scripts/flat_timing/instance_tables.py $(FLAT_OUT)/slow/flat_timing.txt $(FLAT_OUT)/fast/flat_timing.txt \
	  doc/flat_timing_instances.rst "$(FLAT_RUN)"
