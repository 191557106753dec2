export DESIGN_NAME = pcl_lookup
export PLATFORM = ihp-sg13g2

LOOKUP_DIR = flow/lookup

# SOURCES
LOOKUP_VERILOG ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcl_lookup.json"))["files"]))')
export VERILOG_FILES = $(LOOKUP_VERILOG)
export SDC_FILE = $(LOOKUP_DIR)/func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
SRAM_NAME = RM_IHPSG13_1P_2048x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# CORNERS
# Synthesis maps against the slow corner, where the clock is specified.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CELLS
# The platform bars sg13g2_slgcp_1, but the RTL instantiates it in pcl_clock_gate. The override keeps the
# platform's later append from bringing it back.
override DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export DONT_USE_CELLS

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 11428
export ABC_AREA = 1

# FLOORPLAN
# The width is A's, B's upright and a column of 92.18 um for B's pins, the narrowest that global routing cleared.
# Macro, channel, band and pin positions are derived from the outline in floorplan.tcl.
# The core stops one Metal1 track (0.42 um) short of the north and south edges, so that the outer supply rails
# and their vias stay inside the outline.
LOOKUP_OUTLINE = 1503.36 1360.80
export DIE_AREA = 0 0 $(LOOKUP_OUTLINE)
export CORE_AREA = $(shell echo $(LOOKUP_OUTLINE) | awk '{ printf "0 0.42 %.2f %.2f", $$1, $$2 - 0.42 }')
export MAKE_TRACKS = flow/common/tracks.tcl
export FASTROUTE_TCL = $(LOOKUP_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(LOOKUP_DIR)/floorplan.tcl
export TAPCELL_TCL = $(LOOKUP_DIR)/tapcell.tcl
export PRE_PDN_TCL = $(LOOKUP_DIR)/scan_replace.tcl
export PDN_TCL = $(LOOKUP_DIR)/pdn.tcl
export POST_PDN_TCL = $(LOOKUP_DIR)/grid_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(LOOKUP_DIR)/bus_ports.tcl
export POST_GLOBAL_PLACE_TCL = $(LOOKUP_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LOOKUP_DIR)/detail_place.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LOOKUP_DIR)/cts.tcl
export LOOKUP_SDC = $(LOOKUP_DIR)/func.sdc

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(LOOKUP_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(LOOKUP_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(LOOKUP_DIR)/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/common/antenna_margin.tcl

# FILL
# Decap cells added after detailed routing break Metal1 rules, so fill uses the plain filler cells only. The wide
# ones come first: with only the narrow two, fillers were 1.3 million of the top's flattened cells, and the kit's
# extra DRC rules, which run flat, did not finish on it.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# REPAIR
# The third route ended on a clock-gate enable behind an sg13g2_nor3_1 at 1.63 ns of slew, within the cells'
# limit of 2.5 ns but slow. Repair aims 60% below that limit, at 1.0 ns.
export HOLD_SLACK_MARGIN = 0.05
export SLEW_MARGIN = 60
# The header inputs reach the key builder's clock-gate enables with 7.0 ns of their 11.428 ns spent outside. On
# the second upright route a hold buffer on hdr_first, placed with no setup margin, left that path 0.057 ns short
# once extracted. Repair keeps 0.2 ns of setup slack, and hold repair inserts no buffer that takes it below that.
export SETUP_SLACK_MARGIN = 0.2
