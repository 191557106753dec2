.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all
all: check-place-lookup place-top

include flow/common/orfs.mk
include flow/lookup/lookup.mk
include $(wildcard flow/top/top.mk)
include scripts/sims.mk

# CHECKS
# The test command of every landing. signoff writes each run to its own folder, since a run empties its folder.
CHECK_OUT = build/check
LOOKUP_PLACED = build/lookup/results/ihp-sg13g2/pcl_lookup/base/3_place.odb
TOP_PLACED = build/top/results/ihp-sg13g2/pcl_top/base/3_place.odb
SIGNOFF_CORES ?= 4

.PHONY: check check-function check-floorplan check-early

check: check-function check-place-lookup place-top check-floorplan check-early xcheck scan-shift
	@echo "check: 7 passed, 0 failed"

check-function:
	signoff run signoff/pcl_lookup.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/lookup-function
	signoff run signoff/pcl_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/top-function

# The floorplan check must also fail on a database with SRAM C turned and a header pin moved north.
check-floorplan: check-place-lookup place-top
	LEVEL=lookup ODB=$(LOOKUP_PLACED) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	LEVEL=top ODB=$(TOP_PLACED) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	mkdir -p $(CHECK_OUT)
	ODB=$(LOOKUP_PLACED) BROKEN_ODB=$(CHECK_OUT)/broken_lookup.odb openroad -exit -no_init -no_splash scripts/break_floorplan.tcl
	! LEVEL=lookup ODB=$(CHECK_OUT)/broken_lookup.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  > $(CHECK_OUT)/broken_floorplan.txt 2>&1
	grep -q '^FAIL  lookup_macros' $(CHECK_OUT)/broken_floorplan.txt
	grep -q '^FAIL  lookup_pins' $(CHECK_OUT)/broken_floorplan.txt

check-early: check-place-lookup place-top
	signoff run signoff/pcl_lookup.toml --early $(LOOKUP_PLACED) -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/lookup-early
	signoff run signoff/pcl_top.toml --early $(TOP_PLACED) -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/top-early

# SIGN-OFF
# Every level from the checkout to GDS, then the sign-off tool on each and the project's own checks. It takes hours.
# Flat timing per instance is not written yet, so it is not part of this target.
.PHONY: signoff
signoff: route-lookup final-views-lookup route-top check-floorplan sims
	signoff run signoff/pcl_lookup.toml -j $(NUM_CORES) --out build/signoff/pcl_lookup; lookup=$$?; \
	signoff run signoff/pcl_top.toml -j $(NUM_CORES) --out build/signoff/pcl_top; top=$$?; \
	test $$lookup -eq 0 && test $$top -eq 0
