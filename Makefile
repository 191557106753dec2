.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all
all: check-place-lookup place-top

include flow/common/orfs.mk
include flow/lookup/lookup.mk
include $(wildcard flow/top/top.mk)
include flow/top/eco.mk
include flow/views/views.mk
include scripts/sims.mk
include scripts/targets.mk
include scripts/flat_timing.mk

# CHECKS
# The test command of every landing. signoff writes each run to its own folder, since a run empties its folder.
CHECK_OUT = build/check
LOOKUP_PLACED = build/lookup/results/ihp-sg13g2/pcl_lookup/base/3_place.odb
TOP_PLACED = build/top/results/ihp-sg13g2/pcl_top/base/3_place.odb
SIGNOFF_CORES ?= 4

.PHONY: check check-function check-floorplan check-early

check: check-function check-place-lookup place-top check-floorplan check-early xcheck scan-shift views-negative
	@echo "check: 8 passed, 0 failed"

check-function:
	signoff run signoff/pcl_lookup.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/lookup-function
	signoff run signoff/pcl_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/top-function

# The floorplan check must also fail on a database with SRAM B turned back to R0 and a header pin moved north,
# and the spare cell step on a region that one group cannot reach and on a group asked for inside a macro.
check-floorplan: check-place-lookup place-top
	LEVEL=lookup ODB=$(LOOKUP_PLACED) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	LEVEL=top ODB=$(TOP_PLACED) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	mkdir -p $(CHECK_OUT)
	ODB=$(LOOKUP_PLACED) BROKEN_ODB=$(CHECK_OUT)/broken_lookup.odb openroad -exit -no_init -no_splash tests/cases/break_floorplan.tcl
	! LEVEL=lookup ODB=$(CHECK_OUT)/broken_lookup.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  > $(CHECK_OUT)/broken_floorplan.txt 2>&1
	grep -q '^FAIL  lookup_macros' $(CHECK_OUT)/broken_floorplan.txt
	grep -q '^FAIL  lookup_pins' $(CHECK_OUT)/broken_floorplan.txt
	for case in reach row; do \
	  ! ODB=$(LOOKUP_PLACED) CASE=$$case REPORT=$(CHECK_OUT)/spare_far_$$case.txt \
	    openroad -exit -no_init -no_splash tests/cases/spare_far.tcl > $(CHECK_OUT)/spare_far_$$case.log 2>&1 || exit 1; \
	done
	grep -q 'FLW-1104.*region far has a point' $(CHECK_OUT)/spare_far_reach.log
	grep -q 'FLW-1102.*no free row' $(CHECK_OUT)/spare_far_row.log

check-early: check-place-lookup place-top
	signoff run signoff/pcl_lookup.toml --early $(LOOKUP_PLACED) -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/lookup-early
	signoff run signoff/pcl_top.toml --early $(TOP_PLACED) -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/top-early

# SIGN-OFF
# Every level from the checkout to GDS, then the sign-off tool on each level and the project's own checks. It
# takes hours. Every part runs even when an earlier one fails, and the target fails if any of them did. The
# sign-off runs take SIGNOFF_JOBS jobs each, and a run of pcl_top needs about 24 GB. SIGNOFF_ARGS=--record
# writes their figures to runs/signoff.csv.
SIGNOFF_RUNS = build/signoff
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: route-lookup final-views-lookup route-top eco-top check-floorplan
	failed=0; \
	signoff run signoff/pcl_lookup.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_RUNS)/pcl_lookup || failed=1; \
	signoff run signoff/pcl_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_RUNS)/pcl_top || failed=1; \
	$(MAKE) --no-print-directory xcheck || failed=1; \
	$(MAKE) --no-print-directory scan-shift-final || failed=1; \
	$(MAKE) --no-print-directory views-run || failed=1; \
	$(MAKE) --no-print-directory flat-timing || failed=1; \
	$(MAKE) --no-print-directory view-check-judged || failed=1; \
	$(MAKE) --no-print-directory targets || failed=1; \
	$(MAKE) --no-print-directory flat-timing-negative view-check-negative targets-negative || failed=1; \
	test $$failed -eq 0

# A failing view check is open while signoff/pending lists it under view_check, as the sign-off tool treats its
# own pending rows, and the row must go once the check passes. A table without its verdict line still fails.
.PHONY: view-check-judged
view-check-judged:
	if $(MAKE) --no-print-directory view-check; then \
	  ! grep -q '^view_check ' signoff/pending || { echo "view-check: passes, so its row in signoff/pending must go"; exit 1; }; \
	else \
	  grep -q '^view_check ' signoff/pending || exit 1; \
	  for table in slow-lookup slow-top fast-lookup fast-top; do \
	    tail -n 1 $(VIEW_CHECK_OUT)/view-check-$$table.txt 2>/dev/null \
	      | grep -Eq '^view-check [a-z]+ [a-z]+: (PASS|FAIL, [0-9]+ optimistic or failed, [0-9]+ without a path)$$' \
	      || { echo "view-check: the $$table table has no verdict, so the check did not run"; exit 1; }; \
	  done; \
	  echo "view-check: OPEN, listed in signoff/pending"; \
	fi

# RELEASE
# The release bars on the built levels, after make signoff has run on the same build. The top's LVS finds the
# partition's run of make signoff under build/signoff.
.PHONY: release-signoff
release-signoff:
	failed=0; \
	signoff run signoff/pcl_lookup.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/release-pcl_lookup || failed=1; \
	signoff run signoff/pcl_top.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/release-pcl_top || failed=1; \
	test $$failed -eq 0
