include = "signoff/pcl_lookup.limits.toml"
design = "designs/pcl_lookup.json"

[files]
synth = "build/lookup/results/ihp-sg13g2/pcl_lookup/base/1_2_yosys.v"
odb = "build/lookup/results/ihp-sg13g2/pcl_lookup/base/6_final.odb"
gds = "build/lookup/results/ihp-sg13g2/pcl_lookup/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# The top's tables, for the testbench around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/lookup/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lookup/shift.sdc"]

# PORT BUDGETS
# One set for all four instances, derived for the outer ones and revised once from the first flat timing.
[[timing.port]]
name = ["hdr*"]
modes = ["func"]
input_ns = [-0.2, 7.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["frame_start", "bank_sel*", "wr_*"]
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = ["lk_*"]
modes = ["func"]
output_ns = [-0.5, 6.4]

[[timing.port]]
name = ["pbw_in_*"]
modes = ["func"]
input_ns = [-0.2, 5.6]

[[timing.port]]
name = ["pbw_out_*"]
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset from the top is sampled again by the partition's own two-stage reset pipeline"
