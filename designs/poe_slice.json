{
  "top": "poe_slice",
  "files": [
    "rtl/mem/rf_64x64.sv",
    "rtl/mem/rf_128x64.sv",
    "rtl/slice/find_first.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/entry_state.sv",
    "rtl/slice/dep_matrix.sv",
    "rtl/slice/release_picker.sv",
    "rtl/slice/desc_store.sv",
    "rtl/slice/completion.sv",
    "rtl/poe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/interface.rst",
  "model": "model/poe_ref.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "poe_tb",
    "files": [
      "rtl/top/reset_pipeline.sv",
      "rtl/top/config_regs.sv",
      "rtl/top/epoch_tracker.sv",
      "rtl/top/ingress.sv",
      "rtl/top/steer.sv",
      "rtl/top/epoch_ledger.sv",
      "rtl/top/round_robin.sv",
      "rtl/top/durable_arbiter.sv",
      "rtl/top/rotating_priority.sv",
      "rtl/top/ack_sequencer.sv",
      "rtl/poe_top.sv",
      "model/poe_ref.sv",
      "tb/poe_channel_model.sv",
      "tb/poe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=collide",
      "+test=limits",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=fill",
      "+test=reports"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/poe_slice/config.mk",
    "sdc": [
      "constraints/poe_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_per_kcycle",
    "claimed": null
  }
}
