{
  "top": "mdf_slice",
  "files": [
    "rtl/common/mdf_sram_256x128.sv",
    "rtl/common/mdf_clock_gate.sv",
    "rtl/slice/mdf_write.sv",
    "rtl/slice/mdf_bank_arbiter.sv",
    "rtl/slice/mdf_arbiter.sv",
    "rtl/slice/mdf_read_mux.sv",
    "rtl/slice/mdf_cursor.sv",
    "rtl/slice/mdf_registers.sv",
    "rtl/slice/mdf_capture.sv",
    "rtl/slice/mdf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mdf_tb",
    "files": [
      "rtl/top/mdf_reset.sv",
      "rtl/top/mdf_ingress.sv",
      "rtl/top/mdf_sequencer.sv",
      "rtl/top/mdf_config.sv",
      "rtl/top/mdf_status.sv",
      "rtl/top/mdf_broadcast_row.sv",
      "rtl/top/mdf_broadcast.sv",
      "rtl/top/mdf_top.sv",
      "model/mdf_model.sv",
      "tb/mdf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=bursts +seed=1",
      "+test=replay +seed=1",
      "+test=replay_four +seed=1",
      "+test=config +seed=1",
      "+test=reset +seed=1",
      "+test=tready +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=bursts +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mdf_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mdf_slice.func.sdc"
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
