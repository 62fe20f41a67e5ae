{
  "top": "evp_top",
  "files": [
    "rtl/evp_sync.sv",
    "rtl/evp_reset_sync.sv",
    "rtl/evp_clock_gate.sv",
    "rtl/evp_sram_sp.sv",
    "rtl/evp_sram_dp.sv",
    "rtl/evp_ingest.sv",
    "rtl/evp_lane.sv",
    "rtl/evp_moments.sv",
    "rtl/evp_divider.sv",
    "rtl/evp_depth.sv",
    "rtl/evp_correct.sv",
    "rtl/evp_out_fifo.sv",
    "rtl/evp_apb.sv",
    "rtl/evp_regs.sv",
    "rtl/evp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142857,
      "target_ns": 7.142857
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evp_tb",
    "files": [
      "tb/evp_model.sv",
      "tb/evp_tb_pkg.sv",
      "tb/evp_tb_stimulus_pkg.sv",
      "tb/evp_tb_digitizer.sv",
      "tb/evp_tb_serializer.sv",
      "tb/evp_tb_apb.sv",
      "tb/evp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=malformed",
      "+test=tables",
      "+test=faces",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_apb",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=apb_reset",
      "+test=fifo_reset",
      "+test=contention"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/evp_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/evp/config.tcl",
    "sdc": [
      "constraints/evp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
