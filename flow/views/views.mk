# HAND-OFF VIEWS
# The views of both levels from the databases that sign-off judges: the partition's fourth route and the top
# after its ECO. views-run alone writes them from what is built, and fails on a missing input.
VIEWS_OUT ?= build/views
VIEWS_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
VIEWS_LOOKUP_RESULTS ?= $(LOOKUP_FINAL_RESULTS)
VIEWS_LOOKUP_VIEWS ?= $(LOOKUP_FINAL_VIEWS)
VIEWS_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_CORNERS = slow typ fast
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

VIEWS_STDCELL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_CORNER_slow = slow_1p08V_125C
VIEWS_CORNER_typ = typ_1p20V_25C
VIEWS_CORNER_fast = fast_1p32V_m40C
VIEWS_SRAM_CORNER_slow = slow_1p08V_125C
VIEWS_SRAM_CORNER_typ = typ_1p20V_25C
VIEWS_SRAM_CORNER_fast = fast_1p32V_m55C
views_lookup_libs = $(VIEWS_STDCELL)_$(VIEWS_CORNER_$(1)).lib \
  $(VIEWS_SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist_$(VIEWS_SRAM_CORNER_$(1)).lib
views_top_libs = $(VIEWS_STDCELL)_$(VIEWS_CORNER_$(1)).lib \
  $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,$(VIEWS_SRAM)/$(sram)_$(VIEWS_SRAM_CORNER_$(1)).lib) \
  $(VIEWS_LOOKUP_VIEWS)/pcl_lookup_$(1).lib

VIEWS_INPUTS = $(addprefix $(VIEWS_TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v) \
  $(addprefix $(VIEWS_LOOKUP_RESULTS)/,6_final.odb 6_final.gds 6_final.v) \
  $(addprefix $(VIEWS_LOOKUP_VIEWS)/,pcl_lookup.lef pcl_lookup_slow.lib pcl_lookup_typ.lib pcl_lookup_fast.lib) \
  $(addprefix $(VIEWS_LOOKUP_VIEWS)/,pcl_lookup_slow_early.lib pcl_lookup_typ_early.lib pcl_lookup_fast_early.lib) \
  $(VIEWS_RULES) flow/top/func.sdc flow/top/shift.sdc flow/lookup/func.sdc flow/lookup/shift.sdc

.PHONY: views views-run views-negative

views: route-lookup final-views-lookup eco-top
	$(MAKE) --no-print-directory views-run

views-run:
	@for file in $(VIEWS_INPUTS); do test -s $$file || { echo "views: missing input $$file"; exit 1; }; done
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)/logs

	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_OUT)/pcl_top.gds
	cp $(VIEWS_TOP_RESULTS)/6_final.v $(VIEWS_OUT)/pcl_top.v
	cp $(VIEWS_LOOKUP_RESULTS)/6_final.gds $(VIEWS_OUT)/pcl_lookup.gds
	cp $(VIEWS_LOOKUP_RESULTS)/6_final.v $(VIEWS_OUT)/pcl_lookup.v
	cp $(VIEWS_LOOKUP_VIEWS)/pcl_lookup.lef $(VIEWS_OUT)/pcl_lookup.lef
	# The flow names every corner's library pcl_lookup. A timer with several corners loaded needs one name each.
	for corner in $(VIEWS_CORNERS); do \
	  sed '1s/^library (pcl_lookup)/library (pcl_lookup_'$$corner')/' $(VIEWS_LOOKUP_VIEWS)/pcl_lookup_$$corner.lib \
	    > $(VIEWS_OUT)/pcl_lookup_$$corner.lib || exit 1; \
	  grep -q '^library (pcl_lookup_'$$corner')' $(VIEWS_OUT)/pcl_lookup_$$corner.lib || exit 1; \
	  cp $(VIEWS_LOOKUP_VIEWS)/pcl_lookup_$${corner}_early.lib $(VIEWS_OUT)/ || exit 1; \
	  grep -q '^library (pcl_lookup_'$$corner'_early)' $(VIEWS_OUT)/pcl_lookup_$${corner}_early.lib || exit 1; \
	done

	$(foreach corner,$(VIEWS_CORNERS), \
	  VIEWS_LEVEL=pcl_lookup VIEWS_CORNER=$(corner) VIEWS_OUT=$(VIEWS_OUT) VIEWS_RULES=$(VIEWS_RULES) VIEWS_MODEL=0 \
	  VIEWS_ODB=$(VIEWS_LOOKUP_RESULTS)/6_final.odb VIEWS_LIBS="$(call views_lookup_libs,$(corner))" \
	  $(VIEWS_OPENROAD) flow/views/write_views.tcl > $(VIEWS_OUT)/logs/pcl_lookup_$(corner).log 2>&1 \
	  || { tail -n 20 $(VIEWS_OUT)/logs/pcl_lookup_$(corner).log; exit 1; };)
	# The top's corners run side by side, since each takes about half an hour.
	pids=""; $(foreach corner,$(VIEWS_CORNERS), \
	  VIEWS_LEVEL=pcl_top VIEWS_CORNER=$(corner) VIEWS_OUT=$(VIEWS_OUT) VIEWS_RULES=$(VIEWS_RULES) VIEWS_MODEL=1 \
	  VIEWS_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_LIBS="$(call views_top_libs,$(corner))" VIEWS_SDC=flow/top/func.sdc \
	  VIEWS_MIN_LIBS=$(VIEWS_LOOKUP_VIEWS)/pcl_lookup_$(corner)_early.lib \
	  $(VIEWS_OPENROAD) flow/views/write_views.tcl > $(VIEWS_OUT)/logs/pcl_top_$(corner).log 2>&1 & pids="$$pids $$!";) \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	$(foreach corner,$(VIEWS_CORNERS),tail -n 6 $(VIEWS_OUT)/logs/pcl_top_$(corner).log;) \
	test $$failed -eq 0
	# Both abstracts get their pins' antenna figures from the databases that they describe.
	openroad -python -exit flow/views/antenna_lef.py $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_OUT)/pcl_top.lef \
	  $(VIEWS_OUT)/logs/pcl_top_antenna.txt
	openroad -python -exit flow/views/antenna_lef.py $(VIEWS_LOOKUP_RESULTS)/6_final.odb $(VIEWS_OUT)/pcl_lookup.lef \
	  $(VIEWS_OUT)/logs/pcl_lookup_antenna.txt

	$(foreach level,lookup top,$(foreach mode,func shift, \
	  VIEWS_LEVEL=pcl_$(level) VIEWS_MODE=$(mode) VIEWS_OUT=$(VIEWS_OUT) VIEWS_SDC=flow/$(level)/$(mode).sdc \
	  VIEWS_ODB=$(if $(filter top,$(level)),$(VIEWS_TOP_RESULTS),$(VIEWS_LOOKUP_RESULTS))/6_final.odb \
	  VIEWS_LIBS_SLOW="$(call views_$(level)_libs,slow)" VIEWS_LIBS_FAST="$(call views_$(level)_libs,fast)" \
	  $(VIEWS_OPENROAD) flow/views/write_sdc.tcl > $(VIEWS_OUT)/logs/pcl_$(level)_$(mode)_sdc.log 2>&1 \
	  || { tail -n 20 $(VIEWS_OUT)/logs/pcl_$(level)_$(mode)_sdc.log; exit 1; };))

	python3 flow/views/manifest.py $(VIEWS_OUT) \
	  pcl_top=$(VIEWS_TOP_RESULTS) pcl_lookup=$(VIEWS_LOOKUP_RESULTS) pcl_lookup_views=$(VIEWS_LOOKUP_VIEWS) \
	  top_stamps=$(TOP_ECO_STAMPS) lookup_stamps=$(LOOKUP_STAMPS)

# A run without the top's database must stop before it writes anything.
VIEWS_NEGATIVE = $(CHECK_OUT)/views-negative
views-negative:
	rm -rf $(VIEWS_NEGATIVE) && mkdir -p $(VIEWS_NEGATIVE)
	! $(MAKE) --no-print-directory views-run VIEWS_OUT=$(VIEWS_NEGATIVE)/views \
	  VIEWS_TOP_RESULTS=$(VIEWS_NEGATIVE)/no-top > $(VIEWS_NEGATIVE)/views.log 2>&1
	grep -q '^views: missing input $(VIEWS_NEGATIVE)/no-top/6_final.odb' $(VIEWS_NEGATIVE)/views.log
	test ! -e $(VIEWS_NEGATIVE)/views
	@echo "views-negative: make views stops on a missing database as expected"

	SAMPLE_DIR=$(VIEWS_NEGATIVE) openroad -exit -no_init -no_splash tests/cases/antenna_lef_sample.tcl \
	  > $(VIEWS_NEGATIVE)/antenna_lef_sample.log 2>&1
	! openroad -python -exit flow/views/antenna_lef.py $(VIEWS_NEGATIVE)/antenna_lef_sample.odb \
	  $(VIEWS_NEGATIVE)/antenna_lef_sample.lef $(VIEWS_NEGATIVE)/antenna_lef_sample.txt > $(VIEWS_NEGATIVE)/antenna_lef.log 2>&1
	grep -q '^antenna_lef: error: short: terminal short_buffer/A is not joined' $(VIEWS_NEGATIVE)/antenna_lef.log
	grep -q '^antenna_lef: error: unrouted: net unrouted has no routed wire' $(VIEWS_NEGATIVE)/antenna_lef.log
	grep -q '^antenna_lef: error: detached: the pin shape touches no wire' $(VIEWS_NEGATIVE)/antenna_lef.log
	! grep -q ANTENNA $(VIEWS_NEGATIVE)/antenna_lef_sample.lef
	@echo "views-negative: the antenna figures stop on three pins that the wire does not join"
