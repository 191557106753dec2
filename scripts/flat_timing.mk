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

# VIEW CHECK
# Every arc of both levels' views against flat timing, at the slow and fast corners. The partition's views are
# timed in place first, on the top's netlist and extraction, and the flat run then compares the slacks through
# each partition pin. The top's views are compared with the flat top loaded to their table points.
VIEW_CHECK_OUT = $(FLAT_OUT)/view-check
VIEW_CHECK_VIEWS ?= $(VIEWS_OUT)
VIEW_CHECK_INPUTS = $(FLAT_INPUTS) $(foreach corner,slow fast,$(foreach view,pcl_lookup_$(corner) pcl_top_$(corner), \
  $(VIEW_CHECK_VIEWS)/$(view).lib $(VIEW_CHECK_VIEWS)/$(view)_early.lib))
# view_check CORNER STEP OUT VIEWS
view_check = VIEW_CHECK_CORNER=$(1) VIEW_CHECK_STEP=$(2) VIEW_CHECK_OUT=$(3) \
  VIEW_CHECK_LOOKUP_LATE=$(4)/pcl_lookup_$(1).lib VIEW_CHECK_LOOKUP_EARLY=$(4)/pcl_lookup_$(1)_early.lib \
  VIEW_CHECK_TOP_LATE=$(4)/pcl_top_$(1).lib VIEW_CHECK_TOP_EARLY=$(4)/pcl_top_$(1)_early.lib \
  VIEW_CHECK_CONTEXT=$(3)/context-$(1).txt FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_SPEF)/pcl_top_$(1).spef FLAT_LOOKUP_NETLIST=$(FLAT_LOOKUP_NETLIST) \
  FLAT_LOOKUP_SPEF=$(FLAT_SPEF)/pcl_lookup_$(1).spef \
  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing/view_check.tcl

.PHONY: view-check view-check-negative

# Every step of both corners runs, also after a failure, and the target fails if any does.
view-check:
	@for file in $(VIEW_CHECK_INPUTS); do test -s $$file || { echo "missing input $$file"; exit 1; }; done
	rm -rf $(VIEW_CHECK_OUT) && mkdir -p $(VIEW_CHECK_OUT)
	failed=0; \
	for corner in slow fast; do \
	  $(call view_check,$${corner},context,$(VIEW_CHECK_OUT),$(VIEW_CHECK_VIEWS)) > $(VIEW_CHECK_OUT)/context-$$corner.log 2>&1 \
	    || { tail -n 5 $(VIEW_CHECK_OUT)/context-$$corner.log; failed=1; continue; }; \
	  for step in lookup top; do \
	    $(call view_check,$${corner},$$step,$(VIEW_CHECK_OUT),$(VIEW_CHECK_VIEWS)) > $(VIEW_CHECK_OUT)/$$step-$$corner.log 2>&1 || failed=1; \
	    tail -n 1 $(VIEW_CHECK_OUT)/view-check-$$corner-$$step.txt 2>/dev/null || { tail -n 5 $(VIEW_CHECK_OUT)/$$step-$$corner.log; failed=1; }; \
	    grep -q "^view-check $$corner $$step: PASS" $(VIEW_CHECK_OUT)/view-check-$$corner-$$step.txt 2>/dev/null || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

# A copy of the fast partition's early view, 2 ns late on pbw_out_data[0] and asking 3 ns less hold on hdr_valid,
# must fail on those rows by more than 1 ns. The timer reads hold checks from the early view, the minimum library.
# A missing view must stop the check before it loads anything.
VIEW_CHECK_NEGATIVE = $(VIEW_CHECK_OUT)-negative
view-check-negative:
	@for file in $(VIEW_CHECK_INPUTS); do test -s $$file || { echo "missing input $$file"; exit 1; }; done
	rm -rf $(VIEW_CHECK_NEGATIVE) && mkdir -p $(VIEW_CHECK_NEGATIVE)/views
	python3 tests/cases/optimistic_view.py $(VIEW_CHECK_VIEWS)/pcl_lookup_fast_early.lib \
	  $(VIEW_CHECK_NEGATIVE)/views/pcl_lookup_fast_early.lib 'pbw_out_data[0]' rising_edge cell_rise 2.0
	python3 tests/cases/optimistic_view.py $(VIEW_CHECK_NEGATIVE)/views/pcl_lookup_fast_early.lib \
	  $(VIEW_CHECK_NEGATIVE)/views/pcl_lookup_fast_early.lib hdr_valid hold_rising rise_constraint -3.0
	cp $(VIEW_CHECK_VIEWS)/pcl_lookup_fast.lib $(VIEW_CHECK_NEGATIVE)/views/
	$(call view_check,fast,context,$(VIEW_CHECK_NEGATIVE),$(VIEW_CHECK_NEGATIVE)/views) \
	  > $(VIEW_CHECK_NEGATIVE)/context-fast.log 2>&1
	! $(call view_check,fast,lookup,$(VIEW_CHECK_NEGATIVE),$(VIEW_CHECK_NEGATIVE)/views) \
	  > $(VIEW_CHECK_NEGATIVE)/lookup-fast.log 2>&1
	grep -q '^view-check fast lookup: FAIL' $(VIEW_CHECK_NEGATIVE)/view-check-fast-lookup.txt
	test $$(awk '$$1 == "pbw_out_data[0]" && $$2 == "early" && $$4 == "rise" && $$7 < -1 && $$NF == "FAIL"' \
	  $(VIEW_CHECK_NEGATIVE)/view-check-fast-lookup.txt | wc -l) -eq 1
	test $$(awk '$$1 == "hdr_valid" && $$2 == "early" && $$3 == "hold_rising" && $$4 == "rise" && $$7 < -1 && $$NF == "FAIL"' \
	  $(VIEW_CHECK_NEGATIVE)/view-check-fast-lookup.txt | wc -l) -eq 1
	! $(call view_check,fast,lookup,$(VIEW_CHECK_NEGATIVE)/missing,$(VIEW_CHECK_NEGATIVE)/views) \
	  > $(VIEW_CHECK_NEGATIVE)/missing.log 2>&1
	grep -q 'VIEW_CHECK_CONTEXT: missing view' $(VIEW_CHECK_NEGATIVE)/missing.log
	@echo "view-check-negative: the optimistic clock-to-output and hold arcs fail, and a missing file stops the check"
