# PROJECT TARGETS
# The target builds nothing and reads the final databases, so it runs after route-lookup and eco-top. A check
# that cannot run counts as failed. TARGETS_TOP_SPEF=placement times a top that has no extraction yet.
TARGETS_OUT ?= build/targets
TARGETS_LOOKUP ?= build/lookup/results/ihp-sg13g2/pcl_lookup/base
TARGETS_TOP ?= build/top-eco/results/ihp-sg13g2/pcl_top/base
TARGETS_LOOKUP_ODB ?= $(TARGETS_LOOKUP)/6_final.odb
TARGETS_LOOKUP_SDC ?= $(TARGETS_LOOKUP)/6_final.sdc
TARGETS_LOOKUP_SPEF ?= $(TARGETS_LOOKUP)/6_final.spef
TARGETS_TOP_ODB ?= $(TARGETS_TOP)/6_final.odb
TARGETS_TOP_SDC ?= $(TARGETS_TOP)/6_final.sdc
TARGETS_TOP_SPEF ?= $(TARGETS_TOP)/6_final.spef
TARGETS_TOP_GDS ?= $(TARGETS_TOP)/6_final.gds
TARGETS_VIEWS ?= build/lookup/final-views
TARGETS_CORNERS = slow fast
TARGETS_MODES = func shift
TARGETS_PYTHON ?= $(or $(PYTHON_EXE),python3)

TARGETS_REPORT = $(TARGETS_OUT)/report.txt
TARGETS_OPENROAD = openroad -exit -no_init -no_splash
targets_item = scripts/targets/run.sh item $(TARGETS_REPORT) $(TARGETS_OUT)/logs/$(1).log $(1)

.PHONY: targets targets-negative

targets:
	rm -rf $(TARGETS_OUT)/logs $(TARGETS_REPORT)
	mkdir -p $(TARGETS_OUT)/logs

	$(call targets_item,lookup_floorplan) env LEVEL=lookup ODB=$(TARGETS_LOOKUP_ODB) \
	  $(TARGETS_OPENROAD) scripts/targets/floorplan.tcl
	$(call targets_item,top_floorplan) env LEVEL=top ODB=$(TARGETS_TOP_ODB) \
	  $(TARGETS_OPENROAD) scripts/targets/floorplan.tcl

	for corner in $(TARGETS_CORNERS); do \
	  $(call targets_item,lookup_clock_tree_$$corner) env LEVEL=lookup CORNER=$$corner ODB=$(TARGETS_LOOKUP_ODB) \
	    SDC=$(TARGETS_LOOKUP_SDC) SPEF=$(TARGETS_LOOKUP_SPEF) $(TARGETS_OPENROAD) scripts/targets/clock_tree.tcl; \
	  $(call targets_item,top_clock_tree_$$corner) env LEVEL=top CORNER=$$corner ODB=$(TARGETS_TOP_ODB) \
	    SDC=$(TARGETS_TOP_SDC) SPEF=$(TARGETS_TOP_SPEF) PARTITION_VIEWS=$(TARGETS_VIEWS) \
	    $(TARGETS_OPENROAD) scripts/targets/clock_tree.tcl; \
	done

	$(call targets_item,top_topmetal2_spacing) env GDS=$(TARGETS_TOP_GDS) \
	  $(TARGETS_PYTHON) scripts/targets/topmetal2_spacing.py

	$(call targets_item,top_crossing_antenna) env GDS=$(TARGETS_TOP_GDS) WORK=$(TARGETS_OUT)/antenna \
	  $(TARGETS_PYTHON) scripts/targets/crossing_antenna.py

	for mode in $(TARGETS_MODES); do \
	  for corner in $(TARGETS_CORNERS); do \
	    $(call targets_item,lookup_clock_slew_$${mode}_$$corner) env LEVEL=lookup MODE=$$mode CORNER=$$corner \
	      MODE_SDC=flow/lookup/$$mode.sdc ODB=$(TARGETS_LOOKUP_ODB) SPEF=$(TARGETS_LOOKUP_SPEF) \
	      $(TARGETS_OPENROAD) scripts/targets/clock_slew.tcl; \
	    $(call targets_item,top_clock_slew_$${mode}_$$corner) env LEVEL=top MODE=$$mode CORNER=$$corner \
	      MODE_SDC=flow/top/$$mode.sdc ODB=$(TARGETS_TOP_ODB) SPEF=$(TARGETS_TOP_SPEF) PARTITION_VIEWS=$(TARGETS_VIEWS) \
	      $(TARGETS_OPENROAD) scripts/targets/clock_slew.tcl; \
	  done; \
	done

	scripts/targets/run.sh summary $(TARGETS_REPORT)

# NEGATIVE RUNS
# Each check runs once on an input with a planted fault and must fail on it: a partition with 10,000 extra flops,
# a top with u_lookup3 moved 60 um east and a taller die, zero clock bars, two 6 um TopMetal2 lines 3 um apart
# over 60 um, a gate joined to a Metal2 plate of 500 times its area, a top input pin without its diode, and a
# mode SDC with a clock-path slew limit that the tree cannot meet or that cannot be read.
TARGETS_NEGATIVE = $(TARGETS_OUT)/negative

targets-negative:
	rm -rf $(TARGETS_NEGATIVE)
	mkdir -p $(TARGETS_NEGATIVE)

	LEVEL=lookup ODB=$(TARGETS_LOOKUP_ODB) BROKEN_ODB=$(TARGETS_NEGATIVE)/lookup.odb \
	  $(TARGETS_OPENROAD) tests/cases/break_targets_floorplan.tcl > $(TARGETS_NEGATIVE)/break_lookup.log 2>&1
	! LEVEL=lookup ODB=$(TARGETS_NEGATIVE)/lookup.odb $(TARGETS_OPENROAD) scripts/targets/floorplan.tcl \
	  > $(TARGETS_NEGATIVE)/lookup_floorplan.log 2>&1
	grep -E '^FAIL  lookup_utilization +1[0-9]{2}\.' $(TARGETS_NEGATIVE)/lookup_floorplan.log

	LEVEL=top ODB=$(TARGETS_TOP_ODB) BROKEN_ODB=$(TARGETS_NEGATIVE)/top.odb \
	  $(TARGETS_OPENROAD) tests/cases/break_targets_floorplan.tcl > $(TARGETS_NEGATIVE)/break_top.log 2>&1
	! LEVEL=top ODB=$(TARGETS_NEGATIVE)/top.odb $(TARGETS_OPENROAD) scripts/targets/floorplan.tcl \
	  > $(TARGETS_NEGATIVE)/top_floorplan.log 2>&1
	grep '^FAIL  top_channel_u_lookup2_u_lookup3' $(TARGETS_NEGATIVE)/top_floorplan.log
	grep '^FAIL  top_outline_aspect' $(TARGETS_NEGATIVE)/top_floorplan.log

	! LEVEL=lookup CORNER=slow ODB=$(TARGETS_LOOKUP_ODB) SDC=$(TARGETS_LOOKUP_SDC) SPEF=$(TARGETS_LOOKUP_SPEF) \
	  SKEW_BAR_NS=0 PARTITION_INSERTION_BAR_NS=0 $(TARGETS_OPENROAD) scripts/targets/clock_tree.tcl \
	  > $(TARGETS_NEGATIVE)/clock_tree.log 2>&1
	grep '^FAIL  lookup_clk_insertion_slow' $(TARGETS_NEGATIVE)/clock_tree.log
	grep '^FAIL  lookup_clk_skew_slow' $(TARGETS_NEGATIVE)/clock_tree.log

	GDS=$(TARGETS_NEGATIVE)/topmetal2.gds $(TARGETS_PYTHON) tests/cases/topmetal2_sample.py
	! GDS=$(TARGETS_NEGATIVE)/topmetal2.gds $(TARGETS_PYTHON) scripts/targets/topmetal2_spacing.py \
	  > $(TARGETS_NEGATIVE)/topmetal2.log 2>&1
	grep -E '^FAIL  top_topmetal2_spacing +1 markers' $(TARGETS_NEGATIVE)/topmetal2.log

	GDS=$(TARGETS_NEGATIVE)/antenna.gds $(TARGETS_PYTHON) tests/cases/antenna_sample.py
	! GDS=$(TARGETS_NEGATIVE)/antenna.gds TOP_CELL=antenna_sample WORK=$(TARGETS_NEGATIVE)/antenna \
	  $(TARGETS_PYTHON) scripts/targets/crossing_antenna.py > $(TARGETS_NEGATIVE)/antenna.log 2>&1
	grep -E '^FAIL  top_crossing_antenna +1 over ' $(TARGETS_NEGATIVE)/antenna.log
	grep -E '^ +over: Ant.b_Metal2 in antenna_sample, ratio 5[0-9]{2}\.' $(TARGETS_NEGATIVE)/antenna.log

	! SAMPLE_DIR=$(TARGETS_NEGATIVE) $(TARGETS_OPENROAD) tests/cases/pin_diode_sample.tcl \
	  > $(TARGETS_NEGATIVE)/pin_diode.log 2>&1
	grep -E 'FLW-0957.* 1 of 2 input pins have no diode on their net: uncovered$$' $(TARGETS_NEGATIVE)/pin_diode.log

	{ cat flow/lookup/func.sdc; echo 'set_max_transition -clock_path 0.01 [all_clocks]'; } > $(TARGETS_NEGATIVE)/func.sdc
	! LEVEL=lookup MODE=func CORNER=slow MODE_SDC=$(TARGETS_NEGATIVE)/func.sdc ODB=$(TARGETS_LOOKUP_ODB) \
	  SPEF=$(TARGETS_LOOKUP_SPEF) $(TARGETS_OPENROAD) scripts/targets/clock_slew.tcl > $(TARGETS_NEGATIVE)/clock_slew.log 2>&1
	grep '^FAIL  lookup_clock_slew_func_slow' $(TARGETS_NEGATIVE)/clock_slew.log
	! LEVEL=lookup MODE=func CORNER=slow MODE_SDC=$(TARGETS_NEGATIVE)/missing.sdc ODB=$(TARGETS_LOOKUP_ODB) \
	  SPEF=$(TARGETS_LOOKUP_SPEF) $(TARGETS_OPENROAD) scripts/targets/clock_slew.tcl > $(TARGETS_NEGATIVE)/sdc_missing.log 2>&1
	grep "SDC file '$(TARGETS_NEGATIVE)/missing.sdc' cannot be read" $(TARGETS_NEGATIVE)/sdc_missing.log
	@echo "targets-negative: every check fails on its planted fault"
