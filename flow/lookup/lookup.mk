LOOKUP_WORK ?= build/lookup
LOOKUP_CONFIG = flow/lookup/config.mk
LOOKUP_STAMPS = $(LOOKUP_WORK)/stamps

LOOKUP_VERILOG ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcl_lookup.json"))["files"]))')
export LOOKUP_VERILOG

# INPUTS BY STAGE
LOOKUP_SYNTH_INPUTS = $(LOOKUP_VERILOG) $(LOOKUP_CONFIG) flow/lookup/func.sdc flow/lookup/budgets.tcl flow/common/orfs.mk flow/lookup/lookup.mk
LOOKUP_PLACE_INPUTS = $(LOOKUP_SYNTH_INPUTS) flow/common/tracks.tcl flow/common/scan_procs.tcl flow/common/spare_cells.tcl \
  $(addprefix flow/lookup/,fastroute.tcl floorplan.tcl tapcell.tcl scan_replace.tcl pdn.tcl grid_check.tcl bus_ports.tcl \
  sram_b_pins.tcl scan_stitch.tcl spare_groups.tcl detail_place.tcl)
LOOKUP_CHECK_INPUTS = $(LOOKUP_PLACE_INPUTS) flow/lookup/route_layers.tcl flow/lookup/input_diodes.tcl flow/lookup/place_check.tcl
LOOKUP_CTS_INPUTS = $(LOOKUP_PLACE_INPUTS) flow/lookup/cts.tcl
LOOKUP_ROUTE_INPUTS = $(LOOKUP_CTS_INPUTS) flow/lookup/route_layers.tcl flow/lookup/input_diodes.tcl flow/lookup/post_global_route.tcl flow/lookup/detail_route.tcl flow/common/antenna_margin.tcl

LOOKUP_SYNTH_STAMP := $(LOOKUP_STAMPS)/synth-$(call content_hash,$(LOOKUP_SYNTH_INPUTS),$(LOOKUP_VERILOG))
LOOKUP_PLACE_STAMP := $(LOOKUP_STAMPS)/place-$(call content_hash,$(LOOKUP_PLACE_INPUTS),$(LOOKUP_VERILOG))
LOOKUP_CHECK_STAMP := $(LOOKUP_STAMPS)/check-$(call content_hash,$(LOOKUP_CHECK_INPUTS),$(LOOKUP_VERILOG))
LOOKUP_CTS_STAMP := $(LOOKUP_STAMPS)/cts-$(call content_hash,$(LOOKUP_CTS_INPUTS),$(LOOKUP_VERILOG))
LOOKUP_ROUTE_STAMP := $(LOOKUP_STAMPS)/route-$(call content_hash,$(LOOKUP_ROUTE_INPUTS),$(LOOKUP_VERILOG))

LOOKUP_ORFS = $(call orfs_make,$(LOOKUP_WORK),$(LOOKUP_CONFIG),$(1))

.PHONY: synth-lookup place-lookup check-place-lookup cts-lookup route-lookup clean-lookup
all: check-place-lookup

synth-lookup: $(LOOKUP_SYNTH_STAMP)
place-lookup: $(LOOKUP_PLACE_STAMP)
check-place-lookup: $(LOOKUP_CHECK_STAMP)
cts-lookup: $(LOOKUP_CTS_STAMP)
route-lookup: $(LOOKUP_ROUTE_STAMP)

# Each stage overwrites the results of every later one, so their stamps go first.
$(LOOKUP_SYNTH_STAMP):
	@for file in $(LOOKUP_SYNTH_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -rf $(LOOKUP_STAMPS) $(LOOKUP_WORK)/results $(LOOKUP_WORK)/logs $(LOOKUP_WORK)/reports $(LOOKUP_WORK)/objects
	$(call LOOKUP_ORFS,do-yosys-canonicalize do-yosys do-1_synth)
	mkdir -p $(LOOKUP_STAMPS) && touch $@

$(LOOKUP_PLACE_STAMP): | $(LOOKUP_SYNTH_STAMP)
	@for file in $(LOOKUP_PLACE_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -f $(LOOKUP_STAMPS)/place-* $(LOOKUP_STAMPS)/check-* $(LOOKUP_STAMPS)/cts-* $(LOOKUP_STAMPS)/route-* \
	  $(LOOKUP_STAMPS)/final-views-*
	$(call LOOKUP_ORFS,do-floorplan do-place)
	touch $@

$(LOOKUP_CHECK_STAMP): | $(LOOKUP_PLACE_STAMP)
	rm -f $(LOOKUP_STAMPS)/check-*
	$(call LOOKUP_ORFS,run RUN_SCRIPT=flow/lookup/place_check.tcl RUN_LOG_NAME_STEM=3_place_check \
	  LOOKUP_REPORT=$(LOOKUP_WORK)/place_check.txt LOOKUP_IMAGE=$(LOOKUP_WORK)/pcl_lookup_place.png)
	touch $@

$(LOOKUP_CTS_STAMP): | $(LOOKUP_PLACE_STAMP)
	@test -f flow/lookup/cts.tcl || { echo "missing input flow/lookup/cts.tcl"; exit 1; }
	rm -f $(LOOKUP_STAMPS)/cts-* $(LOOKUP_STAMPS)/route-* $(LOOKUP_STAMPS)/final-views-*
	$(call LOOKUP_ORFS,do-cts)
	touch $@

$(LOOKUP_ROUTE_STAMP): | $(LOOKUP_CTS_STAMP)
	@for file in $(LOOKUP_ROUTE_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -f $(LOOKUP_STAMPS)/route-* $(LOOKUP_STAMPS)/final-views-*
	$(call LOOKUP_ORFS,do-route do-finish do-gds)
	touch $@

clean-lookup:
	rm -rf $(LOOKUP_WORK)

# VIEWS FOR THE TOP
# One session a corner: with several corners loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the top.
LOOKUP_VIEWS_STAMP := $(LOOKUP_STAMPS)/views-$(call content_hash,$(LOOKUP_PLACE_INPUTS),$(LOOKUP_VERILOG))

.PHONY: views-lookup
views-lookup: $(LOOKUP_VIEWS_STAMP)

$(LOOKUP_VIEWS_STAMP): | $(LOOKUP_PLACE_STAMP)
	rm -f $(LOOKUP_STAMPS)/views-*
	for corner in fast typ slow; do \
	  $(call LOOKUP_ORFS,do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$corner) || exit 1; \
	done
	touch $@

# VIEWS OF THE ROUTED PARTITION
# They go to a folder of their own, so that the placement views above stay as the top's current placement
# read them. The folder links the final database, constraints and parasitics in place of a results folder.
LOOKUP_FINAL_VIEWS = $(LOOKUP_WORK)/final-views
LOOKUP_FINAL_RESULTS = $(LOOKUP_WORK)/results/ihp-sg13g2/pcl_lookup/base
LOOKUP_FINAL_VIEWS_STAMP := $(LOOKUP_STAMPS)/final-views-$(call content_hash,$(LOOKUP_ROUTE_INPUTS) flow/views/antenna_lef.py \
  flow/views/early_model.tcl flow/views/late_model.tcl flow/views/lookup_views.tcl,$(LOOKUP_VERILOG))

.PHONY: final-views-lookup
final-views-lookup: $(LOOKUP_FINAL_VIEWS_STAMP)

$(LOOKUP_FINAL_VIEWS_STAMP): | $(LOOKUP_ROUTE_STAMP)
	rm -f $(LOOKUP_STAMPS)/final-views-*
	rm -rf $(LOOKUP_FINAL_VIEWS) && mkdir -p $(LOOKUP_FINAL_VIEWS)/logs
	for file in 6_final.odb 6_final.sdc 6_final.spef; do \
	  test -f $(LOOKUP_FINAL_RESULTS)/$$file || { echo "missing $(LOOKUP_FINAL_RESULTS)/$$file"; exit 1; }; \
	  ln -s $(abspath $(LOOKUP_FINAL_RESULTS))/$$file $(LOOKUP_FINAL_VIEWS)/$$file; \
	done
	for corner in fast typ slow; do \
	  $(call LOOKUP_ORFS,do-generate_abstract ABSTRACT_SOURCE=6_final CORNERS=$$corner \
	    RESULTS_DIR=$(abspath $(LOOKUP_FINAL_VIEWS)) LOG_DIR=$(abspath $(LOOKUP_FINAL_VIEWS))/logs/$$corner) || exit 1; \
	done
	# write_abstract_lef gives the pins no antenna figures, so they are traced from the routed database.
	openroad -python -exit flow/views/antenna_lef.py $(LOOKUP_FINAL_RESULTS)/6_final.odb \
	  $(LOOKUP_FINAL_VIEWS)/pcl_lookup.lef $(LOOKUP_FINAL_VIEWS)/pcl_lookup_antenna.txt
	# The late and early views refill write_timing_model's arcs from the session's own timing, one session a corner,
	# the three side by side, since each takes about a quarter of an hour.
	pids=""; for corner in fast typ slow; do \
	  $(call LOOKUP_ORFS,run RUN_SCRIPT=flow/views/lookup_views.tcl RUN_LOG_NAME_STEM=view_models CORNERS=$$corner \
	    EARLY_RULES=$(VIEWS_RULES) RESULTS_DIR=$(abspath $(LOOKUP_FINAL_VIEWS)) \
	    LOG_DIR=$(abspath $(LOOKUP_FINAL_VIEWS))/logs/$$corner) > $(LOOKUP_FINAL_VIEWS)/logs/view_models_$$corner.txt 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in fast typ slow; do tail -n 6 $(LOOKUP_FINAL_VIEWS)/logs/view_models_$$corner.txt; done; \
	test $$failed -eq 0
	for view in pcl_lookup.lef pcl_lookup_fast.lib pcl_lookup_typ.lib pcl_lookup_slow.lib \
	  pcl_lookup_fast_early.lib pcl_lookup_typ_early.lib pcl_lookup_slow_early.lib; do \
	  test -s $(LOOKUP_FINAL_VIEWS)/$$view || { echo "missing view $$view"; exit 1; }; \
	done
	touch $@

# PIN ROUTE TRIAL
# B's nets alone, detailed-routed on the clocked partition, to show that the column routes before a full route.
.PHONY: pin-route-trial-lookup
pin-route-trial-lookup: | $(LOOKUP_CTS_STAMP)
	$(call LOOKUP_ORFS,run RUN_SCRIPT=flow/lookup/pin_route_trial.tcl RUN_LOG_NAME_STEM=4_pin_route_trial \
	  LOOKUP_TRIAL_REPORT=$(abspath $(LOOKUP_WORK))/pin_route_trial.drc)
