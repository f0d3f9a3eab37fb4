{
  "top": "lap",
  "files": [
    "build/eco/src/rtl/lap_pkg.sv",
    "build/eco/src/rtl/lap_clock_gate.sv",
    "build/eco/src/rtl/lap_sync.sv",
    "build/eco/src/rtl/lap_reset_sync.sv",
    "build/eco/src/rtl/lap_sram_256x64.sv",
    "build/eco/src/rtl/lap_regfile_128x64.sv",
    "build/eco/src/rtl/lap_registers.sv",
    "build/eco/src/rtl/lap_trainer.sv",
    "build/eco/src/rtl/lap_table.sv",
    "build/eco/src/rtl/lap_hop_generator.sv",
    "build/eco/src/rtl/lap_hop_buffer.sv",
    "build/eco/src/rtl/lap_chain_control.sv",
    "build/eco/src/rtl/lap.sv"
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
      "build/eco/src/model/lap_model.sv",
      "build/eco/src/tb/cells/ICGx2_ASAP7_75t_R.v",
      "build/eco/src/tb/lap_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/model/lap_model.sv",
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
