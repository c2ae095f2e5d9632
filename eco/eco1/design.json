{
  "top": "bucket_engine",
  "files": [
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/sync_cell.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/sram_256x128.v",
    "build/eco1/src/rtl/mont_mul_compressor.v",
    "build/eco1/src/rtl/mont_mul.v",
    "build/eco1/src/rtl/gcd_inverter.v",
    "build/eco1/src/rtl/mod_addsub.v",
    "build/eco1/src/rtl/ring_command_crossing.v",
    "build/eco1/src/rtl/ring_snapshot_crossing.v",
    "build/eco1/src/rtl/ring_node.v",
    "build/eco1/src/rtl/point_port.v",
    "build/eco1/src/rtl/collision_filter.v",
    "build/eco1/src/rtl/memory_arbiter.v",
    "build/eco1/src/rtl/operand_stage.v",
    "build/eco1/src/rtl/batch_sequencer.v",
    "build/eco1/src/rtl/bucket_port.v",
    "build/eco1/src/rtl/bucket_engine.v"
  ],
  "inc": [
    "build/eco1/src/rtl"
  ],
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
    "top": "bucket_engine_tb",
    "files": [
      "build/eco1/src/tb/bucket_engine_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb",
      "build/eco1/src/rtl"
    ],
    "data": [
      "tests/cases/eco1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=batches",
      "+test=exceptions",
      "+test=flush",
      "+test=ring",
      "+test=backpressure",
      "+test=limits",
      "+test=drops",
      "+test=reset_compute",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=infinity"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/engine.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "batch_latencies",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware Design of K'RED Modular Multiplication Algorithm Used in Number Theoretic Transform for Post Quantum Cryptography and Homomorphic Encryption"
    ]
  }
}