{
  "top": "vrf_lane_r64",
  "files": [
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_bank.sv",
    "rtl/vrf_prefix_adder.sv",
    "rtl/vrf_mac.sv",
    "rtl/vrf_mac_array.sv",
    "rtl/vrf_lane.sv",
    "rtl/vrf_lane_r64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dittany_vrf_tb",
    "files": [
      "rtl/vrf_decode.sv",
      "rtl/vrf_dispatch.sv",
      "rtl/vrf_scoreboard.sv",
      "rtl/vrf_tmma_context.sv",
      "rtl/vrf_sequencer.sv",
      "rtl/vrf_load_engine.sv",
      "rtl/vrf_store_engine.sv",
      "rtl/vrf_lane_control.sv",
      "rtl/vrf_crossbar.sv",
      "rtl/vrf_completion.sv",
      "rtl/vrf_counters.sv",
      "rtl/vrf_reset_control.sv",
      "rtl/vrf_axi_regs.sv",
      "rtl/vrf_spine.sv",
      "rtl/dittany_vrf_r64.sv",
      "tb/vrf_model.sv",
      "tb/dittany_vrf_tb.sv"
    ],
    "inc": [
      "tests/cases"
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
    "instance": "dut.u_lane0",
    "timescale": "1ns/1ps",
    "defines": [
      "VRF_R64"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vrf_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrf_lane_r64/config.tcl",
    "sdc": [
      "constraints/vrf_lane_r64.func.sdc"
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
