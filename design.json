{
  "top": "gnf_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/ahb_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/candidate_sorter.sv",
    "rtl/config_regs.sv",
    "rtl/sram_128x64.sv",
    "rtl/template_fold.sv",
    "rtl/edge_finder.sv",
    "rtl/edge_gather.sv",
    "rtl/mac_lane.sv",
    "rtl/requantize.sv",
    "rtl/requantize_pt.sv",
    "rtl/mac_array.sv",
    "rtl/pairing_unit.sv",
    "rtl/sram_256x32.sv",
    "rtl/node_builder.sv",
    "rtl/node_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/stub_input.sv",
    "rtl/sram_64x256.sv",
    "rtl/weight_fetch.sv",
    "rtl/gnf_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.998,
      "target_ns": 0.998
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gnf_engine_tb",
    "files": [
      "tb/gnf_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=pairing",
      "+test=ahb",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5 +fab_period_ns=4.0173 +fab_phase_ns=0.61",
      "+test=ahb +seed=2 +verilator+rand+reset+2 +verilator+seed+9 +fab_phase_ns=2.93"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gnf_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
