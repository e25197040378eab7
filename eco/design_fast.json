{
  "top": "mqe",
  "files": [
    "build/eco/source/rtl/mqe_pkg.sv",
    "build/eco/source/rtl/mqe.sv",
    "build/eco/source/rtl/mqe_intake.sv",
    "build/eco/source/rtl/mqe_landing.sv",
    "build/eco/source/rtl/mqe_pool.sv",
    "build/eco/source/rtl/mqe_frame_walker.sv",
    "build/eco/source/rtl/mqe_chain_walker.sv",
    "build/eco/source/rtl/mqe_dispatch.sv",
    "build/eco/source/rtl/mqe_track.sv",
    "build/eco/source/rtl/mqe_reply.sv",
    "build/eco/source/rtl/mqe_read_arbiter.sv",
    "build/eco/source/rtl/mqe_regs.sv",
    "build/eco/source/rtl/mqe_sram_256x128.sv",
    "build/eco/source/rtl/mqe_sram_64x256.sv",
    "build/eco/source/rtl/mqe_sram_256x64.sv",
    "build/eco/source/rtl/mqe_clock_gate.sv",
    "build/eco/source/rtl/mqe_sync.sv",
    "build/eco/source/rtl/mqe_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mqe_tb",
    "files": [
      "build/eco/source/tb/mqe_tb_pkg.sv",
      "build/eco/source/tb/mqe_tb_host.sv",
      "build/eco/source/tb/mqe_tb_backend.sv",
      "build/eco/source/tb/mqe_tb.sv"
    ],
    "inc": [
      "build/eco/source/tb"
    ],
    "data": [
      "tests/cases/eco/workload.hex",
      "tests/cases/eco/capacity.hex",
      "tests/cases/eco/chained.hex",
      "tests/cases/eco/interleaved.hex",
      "tests/cases/eco/credits.hex",
      "tests/cases/eco/pool.hex",
      "tests/cases/eco/latency.hex",
      "tests/cases/eco/registers.hex",
      "tests/cases/eco/errors.hex",
      "tests/cases/eco/flow.hex",
      "tests/cases/eco/resets.hex",
      "tests/cases/eco/mixed.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+eco +test=workload",
      "+eco +test=chained",
      "+eco +test=interleaved",
      "+eco +test=credits",
      "+eco +test=pool",
      "+eco +test=capacity",
      "+eco +test=latency",
      "+eco +test=registers",
      "+eco +test=errors",
      "+eco +test=flow +timeout=250000",
      "+eco +test=resets",
      "+eco +test=mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mqe_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "build/eco/source/sram/fakeram_256x128.v"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "build/eco/source/sram/fakeram_256x64.v"
      ]
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "build/eco/source/sram/fakeram7_64x256.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mqe_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unchained_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
