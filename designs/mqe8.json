{
  "top": "mqe",
  "files": [
    "rtl/mqe_pkg.sv",
    "rtl/mqe.sv",
    "rtl/mqe_intake.sv",
    "rtl/mqe_landing.sv",
    "rtl/mqe_pool.sv",
    "rtl/mqe_frame_walker.sv",
    "rtl/mqe_chain_walker.sv",
    "rtl/mqe_dispatch.sv",
    "rtl/mqe_track.sv",
    "rtl/mqe_reply.sv",
    "rtl/mqe_read_arbiter.sv",
    "rtl/mqe_regs.sv",
    "rtl/mqe_sram_256x128.sv",
    "rtl/mqe_sram_64x256.sv",
    "rtl/mqe_sram_256x64.sv",
    "rtl/mqe_clock_gate.sv",
    "rtl/mqe_sync.sv",
    "rtl/mqe_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
      "tb/mqe_tb_pkg.sv",
      "tb/mqe_tb_host.sv",
      "tb/mqe_tb_backend.sv",
      "tb/mqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lanes8/workload.hex",
      "tests/cases/lanes8/capacity.hex",
      "tests/cases/lanes8/chained.hex",
      "tests/cases/lanes8/interleaved.hex",
      "tests/cases/lanes8/credits.hex",
      "tests/cases/lanes8/pool.hex",
      "tests/cases/lanes8/latency.hex",
      "tests/cases/lanes8/registers.hex",
      "tests/cases/lanes8/errors.hex",
      "tests/cases/lanes8/flow.hex",
      "tests/cases/lanes8/resets.hex",
      "tests/cases/lanes8/mixed.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/lanes8",
      "+test=chained +cases=tests/cases/lanes8",
      "+test=interleaved +cases=tests/cases/lanes8",
      "+test=credits +cases=tests/cases/lanes8",
      "+test=pool +cases=tests/cases/lanes8",
      "+test=capacity +cases=tests/cases/lanes8",
      "+test=latency +cases=tests/cases/lanes8",
      "+test=registers +cases=tests/cases/lanes8",
      "+test=errors +cases=tests/cases/lanes8",
      "+test=flow +cases=tests/cases/lanes8",
      "+test=resets +cases=tests/cases/lanes8",
      "+test=mixed +cases=tests/cases/lanes8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mqe_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "sram/fakeram_256x128.v"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "sram/fakeram_256x64.v"
      ]
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "sram/fakeram7_64x256.v"
      ]
    },
    {
      "name": "mqe_chain_walker",
      "model": []
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mqe8/config.mk",
    "sdc": [
      "constraints/mqe8_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unchained_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "MQE_LANES": "8"
  }
}
