TOP_WORK ?= build/top
TOP_CONFIG = flow/top/config.mk
TOP_STAMPS = $(TOP_WORK)/stamps

TOP_PARTITION_ONLY = rtl/pcl_lookup.sv rtl/pcl_key_builder.sv rtl/pcl_lookup_engine.sv rtl/pcl_sram_2048x64.sv
TOP_VERILOG ?= $(filter-out $(TOP_PARTITION_ONLY), \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcl_top.json"))["files"]))'))
TOP_LOOKUP_VIEWS ?= build/lookup/results/ihp-sg13g2/pcl_lookup/base
export TOP_VERILOG TOP_LOOKUP_VIEWS

# INPUTS BY STAGE
TOP_SYNTH_INPUTS = $(TOP_VERILOG) $(TOP_CONFIG) flow/top/func.sdc flow/common/orfs.mk flow/top/top.mk \
  $(addprefix $(TOP_LOOKUP_VIEWS)/,pcl_lookup.lef pcl_lookup_slow.lib pcl_lookup_fast.lib pcl_lookup_typ.lib)
TOP_PLACE_INPUTS = $(TOP_SYNTH_INPUTS) flow/common/tracks.tcl flow/lookup/scan_replace.tcl \
  $(addprefix flow/top/,fastroute.tcl floorplan.tcl tapcell.tcl pdn.tcl scan_stitch.tcl detail_place.tcl place_check.tcl \
  place_image.tcl)

TOP_SYNTH_STAMP := $(TOP_STAMPS)/synth-$(call content_hash,$(TOP_SYNTH_INPUTS),$(TOP_VERILOG) $(TOP_LOOKUP_VIEWS))
TOP_PLACE_STAMP := $(TOP_STAMPS)/place-$(call content_hash,$(TOP_PLACE_INPUTS),$(TOP_VERILOG) $(TOP_LOOKUP_VIEWS))

TOP_ORFS = $(call orfs_make,$(TOP_WORK),$(TOP_CONFIG),$(1))
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/pcl_top/base

.PHONY: synth-top place-top clean-top

synth-top: $(TOP_SYNTH_STAMP)
place-top: $(TOP_PLACE_STAMP)

# Each stage overwrites the results of every later one, so their stamps go first.
$(TOP_SYNTH_STAMP): | views-lookup
	@for file in $(TOP_SYNTH_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -rf $(TOP_STAMPS) $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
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
