{
  "top": "sungrebe",
  "files": [
    "rtl/sungrebe_pkg.sv",
    "rtl/base_matrix_pkg.sv",
    "rtl/adjuster.sv",
    "rtl/clock_gate.sv",
    "rtl/decoder_core.sv",
    "rtl/flag_reduce.sv",
    "rtl/forward_shifter.sv",
    "rtl/inverse_shifter.sv",
    "rtl/loader.sv",
    "rtl/min_sum_lane.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_handshake.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sungrebe.sv",
    "rtl/sync_2ff.sv",
    "rtl/unload.sv",
    "rtl/wd_passthrough.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sungrebe_tb",
    "files": [
      "tb/sungrebe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=limit",
      "+test=flips",
      "+test=backpressure +seed=1",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=framing",
      "+test=tables",
      "+test=parity",
      "+test=collapse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sungrebe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sungrebe_func.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
