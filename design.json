{
  "top": "uwb_acq",
  "files": [
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_128x64.sv",
    "rtl/acq_sram_256x128.sv",
    "rtl/acq_rx_frontend.sv",
    "rtl/acq_contexts.sv",
    "rtl/acq_derotator.sv",
    "rtl/acq_coherent_buffer.sv",
    "rtl/acq_front.sv",
    "rtl/acq_broadcast.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_search_ctrl.sv",
    "rtl/acq_detector.sv",
    "rtl/acq_report_queue.sv",
    "rtl/acq_search.sv",
    "rtl/acq_feedthrough.sv",
    "rtl/uwb_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "uwb_acq_tb",
    "files": [
      "tb/uwb_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=feedthrough",
      "+test=reset",
      "+test=contexts",
      "+test=overrun",
      "+test=rows",
      "+test=detect",
      "+test=small",
      "+test=wrap",
      "+test=sweep",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uwb_acq_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}