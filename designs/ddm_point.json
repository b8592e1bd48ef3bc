{
  "top": "ddm_point",
  "files": [
    "rtl/common/ddm_pkg.sv",
    "rtl/common/ddm_clock_gate.sv",
    "rtl/common/ddm_sram_1p_512x32.sv",
    "rtl/common/ddm_sram_1p_512x64.sv",
    "rtl/point/ddm_point.sv",
    "rtl/point/ddm_point_accumulator.sv",
    "rtl/point/ddm_point_correlator.sv",
    "rtl/point/ddm_point_doppler.sv",
    "rtl/point/ddm_point_dump.sv",
    "rtl/point/ddm_point_front.sv",
    "rtl/point/ddm_point_lag_group.sv",
    "rtl/point/ddm_point_map.sv",
    "rtl/point/ddm_point_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddm_tb",
    "files": [
      "rtl/common/ddm_reset_sync.sv",
      "rtl/common/ddm_sram_1p_256x64.sv",
      "rtl/common/ddm_sram_2p_512x32.sv",
      "rtl/common/ddm_sync.sv",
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
      "rtl/top/ddm_top_timebase.sv",
      "tb/ddm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_point0",
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/point/config.mk",
    "sdc": [
      "flow/constraints/ddm_point_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
