include = "signoff/pcl_top_common.toml"

[files]
synth = "build/top-final/results/ihp-sg13g2/pcl_top/base/1_2_yosys.v"
odb = "build/top-final/results/ihp-sg13g2/pcl_top/base/6_final.odb"
gds = "build/top-final/results/ihp-sg13g2/pcl_top/base/6_final.gds"
