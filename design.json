{
  "top": "sge",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/particle_queue.sv",
    "rtl/spline_weights.sv",
    "rtl/stencil_sequencer.sv",
    "rtl/grid_store.sv",
    "rtl/bank_crossbar.sv",
    "rtl/gather_lane.sv",
    "rtl/x_reduce.sv",
    "rtl/yz_apply.sv",
    "rtl/force_finish.sv",
    "rtl/result_queue.sv",
    "rtl/axil_regs.sv",
    "rtl/sge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sge_tb",
    "files": [
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=steps",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_reset",
      "+test=order_change",
      "+test=edges",
      "+test=extreme",
      "+test=registers",
      "+test=mixed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sge_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/drivers.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
