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
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(TOP_LOOKUP_VIEWS)/pcl_lookup.lef
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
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

# CELLS
# The RTL instantiates sg13g2_slgcp_1 in pcl_clock_gate, which the platform bars. The override keeps the
# platform's later append from bringing it back.
override DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export DONT_USE_CELLS

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 11428

# FLOORPLAN
# The die is fixed at RTL freeze from the partition outline. floorplan.tcl derives every position from it.
export DIE_AREA = 0 0 6970 2170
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
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 1500}
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/detail_place.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# REPAIR
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
