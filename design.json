{
  "top": "levin_l1d",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_sram_256x64.sv",
    "rtl/l1d_sram_256x48.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_clock_mux.sv",
    "rtl/l1d_sync.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_axi_master.sv",
    "rtl/l1d_csr.sv",
    "rtl/l1d_tap.sv",
    "rtl/l1d_mbist.sv",
    "rtl/l1d_tag_bank.sv",
    "rtl/l1d_data_bank.sv",
    "rtl/l1d_otc.sv",
    "rtl/l1d_store_buffer.sv",
    "rtl/l1d_miss.sv",
    "rtl/l1d_inval.sv",
    "rtl/l1d_pipeline.sv",
    "rtl/levin_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_ctl", "period_ns": 15.0, "target_ns": 15.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ctl_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "l1d_tb",
    "files": [
      "model/l1d_model.sv",
      "tb/l1d_tb_memory.sv",
      "tb/l1d_tb_control.sv",
      "tb/l1d_tb_jtag.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=misses",
      "+test=evict",
      "+test=errors",
      "+test=resets",
      "+test=tap_bist",
      "+test=reloc",
      "+test=table_wait",
      "+test=held_order",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/l1d_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
