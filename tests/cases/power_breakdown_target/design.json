{
  "top": "tdi_core",
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695},
    {"port": "pix_clk", "period_ns": 10.0, "target_ns": 10.0}
  ]
}
