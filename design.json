{
  "top": "ddm_top",
  "files": [
    "rtl/common/ddm_pkg.sv",
    "rtl/common/ddm_clock_gate.sv",
    "rtl/common/ddm_reset_sync.sv",
    "rtl/common/ddm_sram_1p_256x64.sv",
    "rtl/common/ddm_sram_1p_512x32.sv",
    "rtl/common/ddm_sram_1p_512x64.sv",
    "rtl/common/ddm_sram_2p_512x32.sv",
    "rtl/common/ddm_sync.sv",
    "rtl/point/ddm_point.sv",
    "rtl/point/ddm_point_accumulator.sv",
    "rtl/point/ddm_point_correlator.sv",
    "rtl/point/ddm_point_doppler.sv",
    "rtl/point/ddm_point_dump.sv",
    "rtl/point/ddm_point_front.sv",
    "rtl/point/ddm_point_lag_group.sv",
    "rtl/point/ddm_point_map.sv",
    "rtl/point/ddm_point_multiplier.sv",
    "rtl/top/ddm_top.sv",
    "rtl/top/ddm_top_bus_sync.sv",
    "rtl/top/ddm_top_counter.sv",
    "rtl/top/ddm_top_crc.sv",
    "rtl/top/ddm_top_input_fifo.sv",
    "rtl/top/ddm_top_readout.sv",
    "rtl/top/ddm_top_record_fifo.sv",
    "rtl/top/ddm_top_reg_port.sv",
    "rtl/top/ddm_top_registers.sv",
    "rtl/top/ddm_top_spine.sv",
    "rtl/top/ddm_top_steering.sv",
    "rtl/top/ddm_top_timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "samp_clk",
      "period_ns": 24.437,
      "target_ns": 24.437
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "samp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddm_tb",
    "files": [
      "tb/ddm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ddm_point"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/ddm_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
