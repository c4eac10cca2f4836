{
  "top": "davos_ssd",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w.sv",
    "rtl/hash_unit.sv",
    "rtl/filter_bank.sv",
    "rtl/sketch_row.sv",
    "rtl/promote.sv",
    "rtl/watch_table.sv",
    "rtl/ingress.sv",
    "rtl/epoch_timer.sv",
    "rtl/ring_node.sv",
    "rtl/report_fifo.sv",
    "rtl/davos_ssd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ts_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "davos_ssd_tb",
    "files": [
      "tb/davos_ssd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=epoch",
      "+test=seeds",
      "+test=ring",
      "+test=core_reset",
      "+test=ts_reset",
      "+test=reports",
      "+test=limits",
      "+test=registers",
      "+test=unreported",
      "+test=table_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/davos_ssd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
