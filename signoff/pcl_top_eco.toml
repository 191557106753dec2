include = "signoff/pcl_top_common.toml"

[files]
synth = "build/top-final/results/ihp-sg13g2/pcl_top/base/1_2_yosys.v"
odb = "build/top-eco/results/ihp-sg13g2/pcl_top/base/6_final.odb"
gds = "build/top-eco/results/ihp-sg13g2/pcl_top/base/6_final.gds"

# The ECO may add and resize cells and reroute the nets that it touches. The rest stays as routed.
[frozen]
start = "build/top-final/results/ihp-sg13g2/pcl_top/base/6_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "hold, removal, slew and capacitance repair on the routed top"
