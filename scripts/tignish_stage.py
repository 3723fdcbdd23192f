#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_stage  # noqa: E402

# the chip top runs on past placement, so its stages and hooks reach the final report
flow_stage.STAGES.extend([
    ("4_1_cts", "cts"),
    ("5_1_grt", "grt"),
    ("5_2_route", "route"),
    ("5_3_fillcell", "route"),
    ("6_report", "final"),
    ("6_gds", "final"),
])
flow_stage.HOOKS.update({
    "CTS": "4_1_cts",
    "GLOBAL_ROUTE": "5_1_grt",
    "DETAIL_ROUTE": "5_2_route",
    "FILLCELL": "5_3_fillcell",
    "FINAL_REPORT": "6_report",
})
flow_stage.LATER.update({"FILL_CELLS": "5_3_fillcell"})

if __name__ == "__main__":
    sys.exit(flow_stage.main())
