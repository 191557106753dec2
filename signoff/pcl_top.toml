include = "signoff/pcl_top.limits.toml"
design = "designs/pcl_top.json"
# The top is seven times the partition's area, with four partition layouts inside it.
patience = 4

[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/shift.sdc"]

# KIT MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# HARDENED PARTITION
[[macro]]
name = "pcl_lookup"
lef = "build/top-final/pcl_lookup.lef"
gds = "build/lookup/results/ihp-sg13g2/pcl_lookup/base/6_final.gds"
lib = { slow = "build/lookup/final-views/pcl_lookup_slow.lib", typical = "build/lookup/final-views/pcl_lookup_typ.lib", fast = "build/lookup/final-views/pcl_lookup_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both reset pins are sampled by two-flop synchronizers in each clock that uses them"

[[crossing]]
scheme = "synchroniser"
from = ["lost_gray", "u_cmd_fifo.lost_gray", "u_cmd_fifo.read_gray", "u_cmd_fifo.u_write_pointer_sync.d", "u_cmd_fifo.write_gray[0]", "u_write_engine.bank_sel"]
modes = ["func"]
reason = "the command FIFO's pointers and its lost-entry count cross in Gray code, and the bank selects are read as a status word, each through a two-flop synchronizer in the reading clock"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.g_entry[*].stored"]
modes = ["func"]
reason = "a FIFO entry is held from its write until the core side has seen the write pointer pass it through the synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["res_data[29]", "res_data[30]", "res_data[31]"]
reason = "reserved bits of the result word, which the interface specifies as 0"

# DATABASE AFTER THE ECO
[files]
synth = "build/top-final/results/ihp-sg13g2/pcl_top/base/1_2_yosys.v"
odb = "build/top-eco/results/ihp-sg13g2/pcl_top/base/6_final.odb"
gds = "build/top-eco/results/ihp-sg13g2/pcl_top/base/6_final.gds"

# The ECO may add and resize cells and reroute the nets that it touches. The rest stays as routed.
[frozen]
start = "build/top-final/results/ihp-sg13g2/pcl_top/base/6_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "hold, removal, slew and capacitance repair on the routed top"
