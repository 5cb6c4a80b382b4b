{
  "top": "uwb_acq",
  "files": [
    "build/eco2/src/rtl/acq_reset_sync.sv",
    "build/eco2/src/rtl/acq_clock_gate.sv",
    "build/eco2/src/rtl/acq_sram_128x64.sv",
    "build/eco2/src/rtl/acq_sram_256x128.sv",
    "build/eco2/src/rtl/acq_rx_frontend.sv",
    "build/eco2/src/rtl/acq_contexts.sv",
    "build/eco2/src/rtl/acq_derotator.sv",
    "build/eco2/src/rtl/acq_coherent_buffer.sv",
    "build/eco2/src/rtl/acq_front.sv",
    "build/eco2/src/rtl/acq_broadcast.sv",
    "build/eco2/src/rtl/acq_lane.sv",
    "build/eco2/src/rtl/acq_search_ctrl.sv",
    "build/eco2/src/rtl/acq_detector.sv",
    "build/eco2/src/rtl/acq_report_queue.sv",
    "build/eco2/src/rtl/acq_search.sv",
    "build/eco2/src/rtl/acq_feedthrough.sv",
    "build/eco2/src/rtl/uwb_acq.sv"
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
      "build/eco2/src/tb/uwb_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=stalls +cases=build/eco2/src/tests/cases",
      "+test=feedthrough +cases=build/eco2/src/tests/cases",
      "+test=reset +cases=build/eco2/src/tests/cases",
      "+test=contexts +cases=build/eco2/src/tests/cases",
      "+test=overrun +cases=build/eco2/src/tests/cases",
      "+test=rows +cases=build/eco2/src/tests/cases",
      "+test=detect +cases=build/eco2/src/tests/cases",
      "+test=small +case=small,wrap +cases=build/eco2/src/tests/cases",
      "+test=sweep +cases=build/eco2/src/tests/cases",
      "+test=corners +cases=build/eco2/src/tests/cases",
      "+test=strongest +case=strongest_pair,strongest_decided,strongest_discard,strongest_tie,strongest_commit,reuse_discard,reuse_abandon,reuse_stall,reuse_edges,reuse_stream,reuse_meet +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "build/eco2/src/doc/specification.rst",
  "model": "build/eco2/src/model/uwb_acq_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco2/src/flow/config.mk",
    "sdc": [
      "build/eco2/src/constraints/func.sdc"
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
