{
  "top": "gdr_chain",
  "files": [
    "rtl/gdr_pkg.sv",
    "rtl/gdr_clock_gate.sv",
    "rtl/gdr_chain_stage.sv",
    "rtl/gdr_chain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gdr_tb",
    "files": [
      "rtl/gdr_sync.sv",
      "rtl/gdr_event_ram.sv",
      "rtl/gdr_sector_input.sv",
      "rtl/gdr_event_buffer.sv",
      "rtl/gdr_replay.sv",
      "rtl/gdr_drain_fifo.sv",
      "rtl/gdr_sector.sv",
      "rtl/gdr_merger.sv",
      "rtl/gdr_counters.sv",
      "rtl/gdr_registers.sv",
      "rtl/gdr_clock_reset.sv",
      "rtl/gdr_top.sv",
      "tb/gdr_tb_pkg.sv",
      "tb/gdr_tb.sv"
    ],
    "instance": "dut.u_chain0",
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=latency",
      "+test=overflow",
      "+test=last",
      "+test=resets",
      "+test=axi",
      "+test=enable",
      "+test=edges",
      "+test=testmode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gdr_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gdr_chain_func.sdc"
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
