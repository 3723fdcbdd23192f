{
  "top": "tignish",
  "files": [
    "build/eco1/src/rtl/cell_clock_gate.sv",
    "build/eco1/src/rtl/cell_clock_mux.sv",
    "build/eco1/src/rtl/sync_bit.sv",
    "build/eco1/src/rtl/sync_reset.sv",
    "build/eco1/src/rtl/clk_rst.sv",
    "build/eco1/src/rtl/spi_slave.sv",
    "build/eco1/src/rtl/reg_file.sv",
    "build/eco1/src/rtl/mbist_compare.sv",
    "build/eco1/src/rtl/mbist_ctrl.sv",
    "build/eco1/src/rtl/pix_capture.sv",
    "build/eco1/src/rtl/pix_fifo.sv",
    "build/eco1/src/rtl/frame_ctrl.sv",
    "build/eco1/src/rtl/interp.sv",
    "build/eco1/src/rtl/bank_ram.sv",
    "build/eco1/src/rtl/line_bank.sv",
    "build/eco1/src/rtl/line_weight.sv",
    "build/eco1/src/rtl/normalizer.sv",
    "build/eco1/src/rtl/out_port.sv",
    "build/eco1/src/rtl/vel_bin.sv",
    "build/eco1/src/rtl/history_ram.sv",
    "build/eco1/src/rtl/vel_history.sv",
    "build/eco1/src/rtl/vel_corr.sv",
    "build/eco1/src/rtl/vel_peak.sv",
    "build/eco1/src/rtl/vel_loop.sv",
    "build/eco1/src/rtl/tdi_core.sv",
    "build/eco1/src/rtl/tignish.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "build/eco1/src/tb/tignish_scene_pkg.sv",
      "build/eco1/src/tb/tignish_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
