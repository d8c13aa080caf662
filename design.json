{
  "top": "gdr_top",
  "files": [
    "rtl/gdr_pkg.sv",
    "rtl/gdr_clock_gate.sv",
    "rtl/gdr_sync.sv",
    "rtl/gdr_event_ram.sv",
    "rtl/gdr_chain_stage.sv",
    "rtl/gdr_chain.sv",
    "rtl/gdr_sector_input.sv",
    "rtl/gdr_event_buffer.sv",
    "rtl/gdr_replay.sv",
    "rtl/gdr_drain_fifo.sv",
    "rtl/gdr_sector.sv",
    "rtl/gdr_merger.sv",
    "rtl/gdr_counters.sv",
    "rtl/gdr_registers.sv",
    "rtl/gdr_clock_reset.sv",
    "rtl/gdr_top.sv"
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
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gdr_tb",
    "files": [
      "tb/gdr_tb_pkg.sv",
      "tb/gdr_tb.sv"
    ],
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
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "gdr_chain"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gdr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
