export DESIGN_NAME = pcl_top
export PLATFORM = ihp-sg13g2

TOP_DIR = flow/top

# SOURCES
# Synthesis takes pcl_lookup from its Liberty view as a black box, so its RTL and the modules that only it
# instantiates stay out.
TOP_PARTITION_ONLY = rtl/pcl_lookup.sv rtl/pcl_key_builder.sv rtl/pcl_lookup_engine.sv rtl/pcl_sram_2048x64.sv
TOP_VERILOG ?= $(filter-out $(TOP_PARTITION_ONLY), \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcl_top.json"))["files"]))'))
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = $(TOP_DIR)/func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
# The partition views come from its own flow, written in one session per corner.
TOP_LOOKUP_VIEWS ?= build/lookup/results/ihp-sg13g2/pcl_lookup/base
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
# The partition's abstract is read with its bus pins cut back to the edge (partition_abstract.py).
TOP_LOOKUP_LEF ?= build/top/pcl_lookup.lef
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(TOP_LOOKUP_LEF)
# The partition's layout is merged only into the routed top. The trial placement leaves it empty.
TOP_LOOKUP_GDS ?=
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(TOP_LOOKUP_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(TOP_LOOKUP_VIEWS)/pcl_lookup_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(TOP_LOOKUP_VIEWS)/pcl_lookup_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
  $(TOP_LOOKUP_VIEWS)/pcl_lookup_typ.lib

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# PARASITICS
# Every estimate of the top takes the wire figures of its own extraction, not the platform's (parasitics.tcl).
export LAYER_PARASITICS_FILE = $(TOP_DIR)/parasitics.tcl

# CELLS
# The RTL instantiates sg13g2_slgcp_1 in pcl_clock_gate, which the platform bars. The override keeps the
# platform's later append from bringing it back.
override DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export DONT_USE_CELLS

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 11428

# FLOORPLAN
# The die follows the partition outline: four partitions, three 30 um gaps, two 80 um bus strips and the edges
# take 4 W + 288.4 um. The height stays at 2170 um. floorplan.tcl derives every position from it.
TOP_LOOKUP_WIDTH := $(shell awk '/^LOOKUP_OUTLINE/ { print $$3 }' flow/lookup/config.mk)
export DIE_AREA = 0 0 $(shell awk 'BEGIN { printf "%.2f", 4 * $(TOP_LOOKUP_WIDTH) + 288.4 }') 2170
# The margins are whole sites (0.48 um) and whole rows (3.78 um), so the rows start on the track grid.
export CORE_AREA = $(shell echo $(DIE_AREA) | awk '{ printf "%.2f %.2f %.2f %.2f", $$1 + 10.08, $$2 + 11.34, $$3 - 10.08, $$4 - 11.34 }')
export MAKE_TRACKS = flow/common/tracks.tcl
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl
export TOP_LOOKUP_HALO = 10
export TOP_SRAM_HALO = 20
export PRE_PDN_TCL = flow/lookup/scan_replace.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
# Repair buffers on nets to the bus strips can land over a partition, up to 1360 um from the nearest row.
export TOP_MAX_DISPLACEMENT = 1500 1500
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(TOP_MAX_DISPLACEMENT)}
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/detail_place.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves too. The partitions' clock pins are balanced against the
# insertion delay in their Liberty views (max_clock_tree_path), which -no_insertion_delay would drop.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts.tcl
export TOP_SDC = $(TOP_DIR)/func.sdc

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# The outer bus strips hold several hundred hold buffers. Global routing is allowed to finish with overflow
# there, and the detailed router is left to clear it. Timing is repaired after the clock tree only, since an
# incremental route after repair stops on the same overflow (GRT-0232).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
# Antenna repair at global route reroutes incrementally and stops on the same overflow, so antennas are
# repaired after detailed routing only.
export SKIP_ANTENNA_REPAIR = 1
# Rounds after the second left as many violations as they began with (5, 5 and 6), at about ten minutes each.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/antenna.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl

# FILL
# Decap cells added after detailed routing break Metal1 rules, so fill uses the plain filler cells only. The wide
# ones come first: with only the narrow two, fillers were 1.3 million of the top's flattened cells, and the kit's
# extra DRC rules, which run flat, did not finish on it.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# REPAIR
export HOLD_SLACK_MARGIN = 0.05
# Repair runs on placement parasitics only. The routed spine nets and the final table's address pins came out up
# to 17% over the capacitance limit, so repair aims 40% below it. The partitions' views give each input a fixed
# delay, taken at the transition of the partition's own input driver, and a partition input reached at 1.7 ns
# of slew took 0.8 ns longer inside flat than the view said. Repair therefore aims 75% below the cells' slew
# limit of 2.5 ns, at about 0.6 ns.
export CAP_MARGIN = 40
export SLEW_MARGIN = 75
export TNS_END_PERCENT = 100
