{
  "top": "bucket_engine",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/mont_mul_compressor.v",
    "rtl/mont_mul.v",
    "rtl/gcd_inverter.v",
    "rtl/mod_addsub.v",
    "rtl/ring_command_crossing.v",
    "rtl/ring_snapshot_crossing.v",
    "rtl/ring_node.v",
    "rtl/point_port.v",
    "rtl/collision_filter.v",
    "rtl/memory_arbiter.v",
    "rtl/operand_stage.v",
    "rtl/batch_sequencer.v",
    "rtl/bucket_port.v",
    "rtl/bucket_engine.v"
  ],
  "inc": [
    "rtl"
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
    "files": ["tb/bucket_engine_tb.sv"],
    "inc": ["tb", "rtl"],
    "data": ["tests/cases"],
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
  "model": "model/engine.py",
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
