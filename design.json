{
  "top": "evaporite",
  "files": [
    "rtl/evaporite_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/lps_range_table.sv",
    "rtl/lps_state_table.sv",
    "rtl/event_counter.sv",
    "rtl/operation_checker.sv",
    "rtl/lane_dealer.sv",
    "rtl/record_parser.sv",
    "rtl/ref_loader.sv",
    "rtl/ref_bank.sv",
    "rtl/ref_hub.sv",
    "rtl/lane_record_buffer.sv",
    "rtl/lane_reference_buffer.sv",
    "rtl/binarizer.sv",
    "rtl/context_ram.sv",
    "rtl/context_store.sv",
    "rtl/coder.sv",
    "rtl/byte_stage.sv",
    "rtl/lane_output_buffer.sv",
    "rtl/lane.sv",
    "rtl/packer_merge.sv",
    "rtl/packer.sv",
    "rtl/csr.sv",
    "rtl/ring_node.sv",
    "rtl/evaporite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "evaporite_tb",
    "files": [
      "tb/coder_model.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/ring_master.sv",
      "tb/reset_monitor.sv",
      "tb/evaporite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency_offsets",
      "+test=latency_flush",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=windows",
      "+test=alphabet",
      "+test=carry",
      "+test=backpressure",
      "+test=ring",
      "+test=context",
      "+test=lanes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evaporite_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}