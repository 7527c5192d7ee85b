{
  "top": "discriminator",
  "files": [
    "rtl/discriminator_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/score_lane.sv",
    "rtl/decide.sv",
    "rtl/accumulator_file.sv",
    "rtl/mac_lane.sv",
    "rtl/write_back.sv",
    "rtl/stream_input.sv",
    "rtl/matrix_memory.sv",
    "rtl/weight_memory.sv",
    "rtl/score_sequencer.sv",
    "rtl/control_status.sv",
    "rtl/ring_agent.sv",
    "rtl/ring_bridge.sv",
    "rtl/discriminator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "discriminator_tb",
    "files": [
      "tb/discriminator_model.sv",
      "tb/ring_frames.sv",
      "tb/discriminator_stimulus.sv",
      "tb/discriminator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=frames",
      "+test=busy_write",
      "+test=overrun",
      "+test=file_writes",
      "+test=ties",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/discriminator_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/discriminator/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
