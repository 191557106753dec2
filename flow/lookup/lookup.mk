LOOKUP_WORK ?= build/lookup
LOOKUP_CONFIG = flow/lookup/config.mk
LOOKUP_STAMPS = $(LOOKUP_WORK)/stamps

LOOKUP_VERILOG ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcl_lookup.json"))["files"]))')
export LOOKUP_VERILOG

# INPUTS BY STAGE
LOOKUP_SYNTH_INPUTS = $(LOOKUP_VERILOG) $(LOOKUP_CONFIG) flow/lookup/func.sdc flow/lookup/budgets.tcl flow/common/orfs.mk flow/lookup/lookup.mk
LOOKUP_PLACE_INPUTS = $(LOOKUP_SYNTH_INPUTS) flow/common/tracks.tcl \
  $(addprefix flow/lookup/,fastroute.tcl floorplan.tcl tapcell.tcl scan_replace.tcl pdn.tcl bus_ports.tcl scan_stitch.tcl detail_place.tcl)
LOOKUP_CHECK_INPUTS = $(LOOKUP_PLACE_INPUTS) flow/lookup/route_layers.tcl flow/lookup/place_check.tcl
LOOKUP_CTS_INPUTS = $(LOOKUP_PLACE_INPUTS) flow/lookup/cts.tcl

LOOKUP_SYNTH_STAMP := $(LOOKUP_STAMPS)/synth-$(call content_hash,$(LOOKUP_SYNTH_INPUTS),$(LOOKUP_VERILOG))
LOOKUP_PLACE_STAMP := $(LOOKUP_STAMPS)/place-$(call content_hash,$(LOOKUP_PLACE_INPUTS),$(LOOKUP_VERILOG))
LOOKUP_CHECK_STAMP := $(LOOKUP_STAMPS)/check-$(call content_hash,$(LOOKUP_CHECK_INPUTS),$(LOOKUP_VERILOG))
LOOKUP_CTS_STAMP := $(LOOKUP_STAMPS)/cts-$(call content_hash,$(LOOKUP_CTS_INPUTS),$(LOOKUP_VERILOG))

LOOKUP_ORFS = $(call orfs_make,$(LOOKUP_WORK),$(LOOKUP_CONFIG),$(1))

.PHONY: synth-lookup place-lookup check-place-lookup cts-lookup clean-lookup
all: check-place-lookup

synth-lookup: $(LOOKUP_SYNTH_STAMP)
place-lookup: $(LOOKUP_PLACE_STAMP)
check-place-lookup: $(LOOKUP_CHECK_STAMP)
cts-lookup: $(LOOKUP_CTS_STAMP)

# Each stage overwrites the results of every later one, so their stamps go first.
$(LOOKUP_SYNTH_STAMP):
	@for file in $(LOOKUP_SYNTH_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -rf $(LOOKUP_STAMPS) $(LOOKUP_WORK)/results $(LOOKUP_WORK)/logs $(LOOKUP_WORK)/reports $(LOOKUP_WORK)/objects
	$(call LOOKUP_ORFS,do-yosys-canonicalize do-yosys do-1_synth)
	mkdir -p $(LOOKUP_STAMPS) && touch $@

$(LOOKUP_PLACE_STAMP): | $(LOOKUP_SYNTH_STAMP)
	@for file in $(LOOKUP_PLACE_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -f $(LOOKUP_STAMPS)/place-* $(LOOKUP_STAMPS)/check-* $(LOOKUP_STAMPS)/cts-*
	$(call LOOKUP_ORFS,do-floorplan do-place)
	touch $@

$(LOOKUP_CHECK_STAMP): | $(LOOKUP_PLACE_STAMP)
	rm -f $(LOOKUP_STAMPS)/check-*
	$(call LOOKUP_ORFS,run RUN_SCRIPT=flow/lookup/place_check.tcl RUN_LOG_NAME_STEM=3_place_check \
	  LOOKUP_REPORT=$(LOOKUP_WORK)/place_check.txt LOOKUP_IMAGE=$(LOOKUP_WORK)/pcl_lookup_place.png)
	touch $@

$(LOOKUP_CTS_STAMP): | $(LOOKUP_PLACE_STAMP)
	@test -f flow/lookup/cts.tcl || { echo "missing input flow/lookup/cts.tcl"; exit 1; }
	rm -f $(LOOKUP_STAMPS)/cts-*
	$(call LOOKUP_ORFS,do-cts)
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
