{
  "top": "tignish",
  "files": [
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_set_reset_flop.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/clk_rst.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/mbist_compare.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/pix_capture.sv",
    "rtl/pix_fifo.sv",
    "rtl/frame_ctrl.sv",
    "rtl/interp.sv",
    "rtl/bank_ram.sv",
    "rtl/line_bank.sv",
    "rtl/line_weight.sv",
    "rtl/normalizer.sv",
    "rtl/out_port.sv",
    "rtl/vel_bin.sv",
    "rtl/history_ram.sv",
    "rtl/vel_history.sv",
    "rtl/vel_corr.sv",
    "rtl/vel_peak.sv",
    "rtl/vel_loop.sv",
    "rtl/tdi_core.sv",
    "rtl/tignish.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.0
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tignish_tb",
    "files": [
      "tb/tignish_scene_pkg.sv",
      "tb/tignish_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=bist",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=estimator",
      "+test=spi",
      "+test=overflow",
      "+test=bist_phases",
      "+test=test_mode",
      "+test=stopped_clocks +verilator+rand+reset+2 +verilator+seed+5",
      "+test=correlator"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdi_model.py",
  "macros": [
    {
      "name": "RM_IHPSG13_2P_512x32_c2_bm_bist",
      "count": 8,
      "level": "tdi_core"
    },
    {
      "name": "RM_IHPSG13_1P_512x64_c2_bm_bist",
      "count": 1,
      "level": "tdi_core"
    },
    {
      "name": "tdi_core",
      "count": 1,
      "level": "tignish"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tignish/config.mk",
    "sdc": [
      "constraints/tignish.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
