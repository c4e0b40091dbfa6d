{
  "top": "bpu_index",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_sram_128x64.sv",
    "rtl/bpu_hash.sv",
    "rtl/bpu_snapshot.sv",
    "rtl/bpu_retire_buffer.sv",
    "rtl/bpu_match_count.sv",
    "rtl/bpu_train_decide.sv",
    "rtl/bpu_credits.sv",
    "rtl/bpu_index.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bpu_tb",
    "files": [
      "rtl/bpu_pkg.sv",
      "rtl/bpu_clock_gate.sv",
      "rtl/bpu_sram_128x64.sv",
      "rtl/bpu_update_queue.sv",
      "rtl/bpu_table_half.sv",
      "rtl/bpu_bank.sv",
      "rtl/bpu_sync.sv",
      "rtl/bpu_reset_sync.sv",
      "rtl/bpu_handshake_source.sv",
      "rtl/bpu_handshake_sink.sv",
      "rtl/bpu_ahb_slave.sv",
      "rtl/bpu_top.sv",
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/correction.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=lookup",
      "+test=train",
      "+test=correction",
      "+test=drops",
      "+test=core_reset,short_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=loops",
      "+test=peak",
      "+test=workload",
      "+test=queues",
      "+test=merge"
    ],
    "instance": "dut.u_index"
  },
  "spec": "doc/specification.rst",
  "model": "model/bpu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpu_index/config.mk",
    "sdc": [
      "constraints/bpu_index.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Tarjan and Skadron, Merging Path and Gshare Indexing in Perceptron Branch Prediction"
    ]
  }
}
