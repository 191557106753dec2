{
  "top": "pcl_top",
  "files": [
    "rtl/pcl_sram_2048x64.sv",
    "rtl/pcl_sram_1024x64.sv",
    "rtl/pcl_sram_512x64.sv",
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_sync.sv",
    "rtl/pcl_reset_sync.sv",
    "rtl/pcl_bus_stage.sv",
    "rtl/pcl_key_builder.sv",
    "rtl/pcl_lookup_engine.sv",
    "rtl/pcl_lookup.sv",
    "rtl/pcl_frame.sv",
    "rtl/pcl_cmd_fifo.sv",
    "rtl/pcl_apb_regs.sv",
    "rtl/pcl_write_engine.sv",
    "rtl/pcl_resolve.sv",
    "rtl/pcl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.428, "target_ns": 11.428},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pcl_tb",
    "files": ["tb/pcl_model.sv", "tb/pcl_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=alignment",
      "+test=rebuild",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset",
      "+test=crossing",
      "+test=bus",
      "+test=window",
      "+test=tags",
      "+test=start_alone +verilator+rand+reset+2",
      "+test=start_both +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pcl_model.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "pcl_lookup"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/config.mk", "sdc": ["flow/top/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
