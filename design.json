{
  "top": "lap",
  "files": [
    "rtl/lap_pkg.sv",
    "rtl/lap_clock_gate.sv",
    "rtl/lap_sync.sv",
    "rtl/lap_reset_sync.sv",
    "rtl/lap_sram_256x64.sv",
    "rtl/lap_regfile_128x64.sv",
    "rtl/lap_registers.sv",
    "rtl/lap_trainer.sv",
    "rtl/lap_table.sv",
    "rtl/lap_hop_generator.sv",
    "rtl/lap_hop_buffer.sv",
    "rtl/lap_chain_control.sv",
    "rtl/lap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rp_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lap_tb",
    "files": [
      "model/lap_model.sv",
      "tb/cells/ICGx2_ASAP7_75t_R.v",
      "tb/lap_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers +rp_period_ns=10.07",
      "+test=resets",
      "+test=hops",
      "+test=training",
      "+test=verify",
      "+test=refute",
      "+test=review",
      "+test=buffer_random",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lap_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lap_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
