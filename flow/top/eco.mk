# ECO ON THE ROUTED TOP
# flow/top/eco.tcl repairs hold, removal, slew and capacitance on the routed top's database and its extraction,
# and leaves the routed top as it is. The result goes to a folder of its own and is signed off with
# signoff/pcl_top.toml.
TOP_ECO_WORK = build/top-eco
TOP_ECO_STAMPS = $(TOP_ECO_WORK)/stamps
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/ihp-sg13g2/pcl_top/base
TOP_ECO_INPUTS = $(TOP_FINAL_ROUTE_INPUTS) flow/top/eco.tcl flow/top/eco.mk flow/top/shift.sdc
TOP_ECO_STAMP := $(TOP_ECO_STAMPS)/eco-$(call content_hash,$(TOP_ECO_INPUTS),$(TOP_VERILOG) $(TOP_FINAL_VIEWS))

# The ECO times the routed top on the flow's extraction at nominal RC, while sign-off takes minimum RC at the
# fast corner, so hold is repaired with margin.
ECO_HOLD_MARGIN = 0.08

TOP_ECO_ORFS = $(call orfs_make,$(TOP_ECO_WORK),$(TOP_CONFIG),TOP_LOOKUP_VIEWS=$(TOP_FINAL_VIEWS) \
  TOP_LOOKUP_LEF=$(TOP_FINAL_LEF) TOP_LOOKUP_GDS=$(TOP_FINAL_GDS) TOP_SHIFT_SDC=flow/top/shift.sdc \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_START=$(abspath $(TOP_FINAL_RESULTS))/6_final.odb \
  ECO_START_SPEF=$(abspath $(TOP_FINAL_RESULTS))/6_final.spef \
  ECO_ROUTE_DRC=$(abspath $(TOP_FINAL_WORK))/reports/ihp-sg13g2/pcl_top/base/5_route_drc.rpt $(1))

.PHONY: eco-top top-eco-stage clean-top-eco

# Through a new make, as for the routed top, since the stamp hashes the routed partition's views and GDS.
eco-top: final-views-lookup
	$(MAKE) --no-print-directory top-eco-stage
top-eco-stage: $(TOP_ECO_STAMP)

# The ECO writes the stage before the final report, so that the flow's report and GDS steps finish it.
$(TOP_ECO_STAMP): | $(TOP_FINAL_ROUTE_STAMP)
	@for file in $(TOP_ECO_INPUTS); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	rm -rf $(TOP_ECO_WORK)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_FINAL_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_FINAL_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(call TOP_ECO_ORFS,run RUN_SCRIPT=flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	test -s $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(call TOP_ECO_ORFS,do-6_report do-gds)
	test -s $(TOP_ECO_RESULTS)/6_final.gds
	TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb TOP_IMAGE=$(TOP_ECO_WORK)/pcl_top_eco.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/top/route_image.tcl
	mkdir -p $(TOP_ECO_STAMPS) && touch $@

clean-top-eco:
	rm -rf $(TOP_ECO_WORK)
