TOP_WORK ?= build/top
TOP_CONFIG = flow/top/config.mk
TOP_STAMPS = $(TOP_WORK)/stamps

TOP_PARTITION_ONLY = rtl/pcl_lookup.sv rtl/pcl_key_builder.sv rtl/pcl_lookup_engine.sv rtl/pcl_sram_2048x64.sv
TOP_VERILOG ?= $(filter-out $(TOP_PARTITION_ONLY), \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcl_top.json"))["files"]))'))
TOP_LOOKUP_VIEWS ?= build/lookup/results/ihp-sg13g2/pcl_lookup/base
TOP_LOOKUP_LEF = $(TOP_WORK)/pcl_lookup.lef
export TOP_VERILOG TOP_LOOKUP_VIEWS TOP_LOOKUP_LEF

# INPUTS BY STAGE
TOP_SYNTH_INPUTS = $(TOP_VERILOG) $(TOP_CONFIG) $(LOOKUP_CONFIG) flow/top/func.sdc flow/common/orfs.mk flow/top/top.mk flow/top/partition_abstract.py \
  $(addprefix $(TOP_LOOKUP_VIEWS)/,pcl_lookup.lef pcl_lookup_slow.lib pcl_lookup_fast.lib pcl_lookup_typ.lib)
TOP_PLACE_INPUTS = $(TOP_SYNTH_INPUTS) flow/common/tracks.tcl flow/common/scan_procs.tcl flow/common/spare_cells.tcl \
  flow/lookup/scan_replace.tcl \
  $(addprefix flow/top/,fastroute.tcl floorplan.tcl tapcell.tcl pdn.tcl scan_stitch.tcl spare_groups.tcl detail_place.tcl \
  place_check.tcl place_image.tcl parasitics.tcl)

TOP_SYNTH_STAMP := $(TOP_STAMPS)/synth-$(call content_hash,$(TOP_SYNTH_INPUTS),$(TOP_VERILOG) $(TOP_LOOKUP_VIEWS))
TOP_PLACE_STAMP := $(TOP_STAMPS)/place-$(call content_hash,$(TOP_PLACE_INPUTS),$(TOP_VERILOG) $(TOP_LOOKUP_VIEWS))

TOP_ORFS = $(call orfs_make,$(TOP_WORK),$(TOP_CONFIG),$(1))
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/pcl_top/base

.PHONY: synth-top place-top top-synth-stage top-place-stage clean-top

# A stamp's name is fixed when make reads this file, and it hashes the partition's views, which the same run
# may write first. So each stage goes through a new make that reads the file after the views exist, or a later
# make of the same run would see another hash and build the stage again.
synth-top: views-lookup
	$(MAKE) --no-print-directory top-synth-stage
place-top: views-lookup
	$(MAKE) --no-print-directory top-place-stage
top-synth-stage: $(TOP_SYNTH_STAMP)
top-place-stage: $(TOP_PLACE_STAMP)

# Each stage overwrites the results of every later one, so their stamps go first.
$(TOP_SYNTH_STAMP): | views-lookup
	@for file in $(TOP_SYNTH_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -rf $(TOP_STAMPS) $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_WORK)
	python3 flow/top/partition_abstract.py $(TOP_LOOKUP_VIEWS)/pcl_lookup.lef $(TOP_LOOKUP_LEF)
	$(call TOP_ORFS,do-yosys-canonicalize do-yosys do-1_synth)
	mkdir -p $(TOP_STAMPS) && touch $@

# The picture comes first, so that it exists when the check fails. Setup is judged at the slow corner alone,
# so the check loads that corner only.
$(TOP_PLACE_STAMP): | $(TOP_SYNTH_STAMP)
	@for file in $(TOP_PLACE_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -f $(TOP_STAMPS)/place-*
	$(call TOP_ORFS,do-floorplan do-place)
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(TOP_WORK)/pcl_top_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/top/place_image.tcl
	test -s $(TOP_WORK)/pcl_top_place.png
	$(call TOP_ORFS,run RUN_SCRIPT=flow/top/place_check.tcl RUN_LOG_NAME_STEM=3_place_check CORNERS=slow \
	  TOP_REPORT=$(TOP_WORK)/place_check.txt)
	touch $@

clean-top:
	rm -rf $(TOP_WORK)

# ROUTED TOP
# The top goes to GDS with the routed partition's views in a folder of its own, so that build/top keeps the
# trial placement that the checks read.
TOP_FINAL_WORK = build/top-final
TOP_FINAL_STAMPS = $(TOP_FINAL_WORK)/stamps
TOP_FINAL_RESULTS = $(TOP_FINAL_WORK)/results/ihp-sg13g2/pcl_top/base
TOP_FINAL_VIEWS = build/lookup/final-views
TOP_FINAL_GDS = build/lookup/results/ihp-sg13g2/pcl_lookup/base/6_final.gds
TOP_FINAL_VIEW_FILES = $(addprefix $(TOP_FINAL_VIEWS)/,pcl_lookup.lef pcl_lookup_slow.lib pcl_lookup_fast.lib pcl_lookup_typ.lib \
  pcl_lookup_slow_early.lib pcl_lookup_fast_early.lib)

TOP_FINAL_SYNTH_INPUTS = $(filter-out $(TOP_LOOKUP_VIEWS)/%,$(TOP_SYNTH_INPUTS)) $(TOP_FINAL_VIEW_FILES)
TOP_FINAL_PLACE_INPUTS = $(filter-out $(TOP_LOOKUP_VIEWS)/%,$(TOP_PLACE_INPUTS)) $(TOP_FINAL_VIEW_FILES)
TOP_FINAL_CTS_INPUTS = $(TOP_FINAL_PLACE_INPUTS) $(addprefix flow/top/,cts.tcl pre_cts.tcl strip_clock.tcl stock_calls.tcl)
TOP_FINAL_ROUTE_INPUTS = $(TOP_FINAL_CTS_INPUTS) $(TOP_FINAL_GDS) \
  $(addprefix flow/top/,antenna.tcl pin_diode_check.tcl sram_edges.tcl post_global_route.tcl route_image.tcl)

TOP_FINAL_SYNTH_STAMP := $(TOP_FINAL_STAMPS)/synth-$(call content_hash,$(TOP_FINAL_SYNTH_INPUTS),$(TOP_VERILOG) $(TOP_FINAL_VIEWS))
TOP_FINAL_PLACE_STAMP := $(TOP_FINAL_STAMPS)/place-$(call content_hash,$(TOP_FINAL_PLACE_INPUTS),$(TOP_VERILOG) $(TOP_FINAL_VIEWS))
TOP_FINAL_CTS_STAMP := $(TOP_FINAL_STAMPS)/cts-$(call content_hash,$(TOP_FINAL_CTS_INPUTS),$(TOP_VERILOG) $(TOP_FINAL_VIEWS))
TOP_FINAL_ROUTE_STAMP := $(TOP_FINAL_STAMPS)/route-$(call content_hash,$(TOP_FINAL_ROUTE_INPUTS),$(TOP_VERILOG) $(TOP_FINAL_VIEWS))

TOP_FINAL_LEF = $(TOP_FINAL_WORK)/pcl_lookup.lef
TOP_FINAL_ORFS = $(call orfs_make,$(TOP_FINAL_WORK),$(TOP_CONFIG),TOP_LOOKUP_VIEWS=$(TOP_FINAL_VIEWS) TOP_LOOKUP_LEF=$(TOP_FINAL_LEF) \
  TOP_LOOKUP_GDS=$(TOP_FINAL_GDS) $(1))

.PHONY: cts-top route-top top-final-cts-stage top-final-route-stage clean-top-final

# Through a new make, as for the trial top, since these stamps hash the routed partition's views and GDS.
cts-top: final-views-lookup
	$(MAKE) --no-print-directory top-final-cts-stage
route-top: final-views-lookup
	$(MAKE) --no-print-directory top-final-route-stage
top-final-cts-stage: $(TOP_FINAL_CTS_STAMP)
top-final-route-stage: $(TOP_FINAL_ROUTE_STAMP)

$(TOP_FINAL_SYNTH_STAMP): | final-views-lookup
	@for file in $(TOP_FINAL_SYNTH_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -rf $(TOP_FINAL_STAMPS) $(TOP_FINAL_WORK)/results $(TOP_FINAL_WORK)/logs $(TOP_FINAL_WORK)/reports \
	  $(TOP_FINAL_WORK)/objects
	mkdir -p $(TOP_FINAL_WORK)
	python3 flow/top/partition_abstract.py $(TOP_FINAL_VIEWS)/pcl_lookup.lef $(TOP_FINAL_LEF)
	$(call TOP_FINAL_ORFS,do-yosys-canonicalize do-yosys do-1_synth)
	mkdir -p $(TOP_FINAL_STAMPS) && touch $@

$(TOP_FINAL_PLACE_STAMP): | $(TOP_FINAL_SYNTH_STAMP)
	@for file in $(TOP_FINAL_PLACE_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -f $(TOP_FINAL_STAMPS)/place-* $(TOP_FINAL_STAMPS)/cts-* $(TOP_FINAL_STAMPS)/route-*
	$(call TOP_FINAL_ORFS,do-floorplan do-place)
	touch $@

$(TOP_FINAL_CTS_STAMP): | $(TOP_FINAL_PLACE_STAMP)
	@test -f flow/top/cts.tcl || { echo "missing input flow/top/cts.tcl"; exit 1; }
	rm -f $(TOP_FINAL_STAMPS)/cts-* $(TOP_FINAL_STAMPS)/route-*
	$(call TOP_FINAL_ORFS,do-cts)
	touch $@

$(TOP_FINAL_ROUTE_STAMP): | $(TOP_FINAL_CTS_STAMP)
	@for file in $(TOP_FINAL_ROUTE_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -f $(TOP_FINAL_STAMPS)/route-*
	$(call TOP_FINAL_ORFS,do-route do-finish do-gds)
	test -s $(TOP_FINAL_RESULTS)/6_final.gds
	TOP_ODB=$(TOP_FINAL_RESULTS)/6_final.odb TOP_IMAGE=$(TOP_FINAL_WORK)/pcl_top_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/top/route_image.tcl
	touch $@

clean-top-final:
	rm -rf $(TOP_FINAL_WORK)
