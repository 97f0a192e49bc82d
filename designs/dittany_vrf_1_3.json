{
  "top": "dittany_vrf",
  "files": [
    "build/eco/src/rtl/vrf_clock_gate.sv",
    "build/eco/src/rtl/vrf_bank.sv",
    "build/eco/src/rtl/vrf_prefix_adder.sv",
    "build/eco/src/rtl/vrf_mac.sv",
    "build/eco/src/rtl/vrf_mac_array.sv",
    "build/eco/src/rtl/vrf_lane.sv",
    "build/eco/src/rtl/vrf_decode.sv",
    "build/eco/src/rtl/vrf_dispatch.sv",
    "build/eco/src/rtl/vrf_scoreboard.sv",
    "build/eco/src/rtl/vrf_tmma_context.sv",
    "build/eco/src/rtl/vrf_sequencer.sv",
    "build/eco/src/rtl/vrf_load_engine.sv",
    "build/eco/src/rtl/vrf_store_engine.sv",
    "build/eco/src/rtl/vrf_lane_control.sv",
    "build/eco/src/rtl/vrf_crossbar.sv",
    "build/eco/src/rtl/vrf_completion.sv",
    "build/eco/src/rtl/vrf_counters.sv",
    "build/eco/src/rtl/vrf_reset_control.sv",
    "build/eco/src/rtl/vrf_axi_regs.sv",
    "build/eco/src/rtl/vrf_spine.sv",
    "build/eco/src/rtl/dittany_vrf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dittany_vrf_tb",
    "files": [
      "build/eco/src/tb/vrf_model.sv",
      "build/eco/src/tb/dittany_vrf_tb.sv"
    ],
    "inc": [
      "build/eco/src/tests/cases"
    ],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=isa",
      "+test=tiles",
      "+test=hazards",
      "+test=phases",
      "+test=completions",
      "+test=counters",
      "+test=reset_sweep",
      "+test=reset_traffic",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=status"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/vrf_model.sv",
  "macros": [
    "vrf_lane",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dittany_vrf/config.tcl",
    "sdc": [
      "constraints/dittany_vrf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
