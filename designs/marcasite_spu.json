{
  "top": "marcasite_spu",
  "files": [
    "rtl/spu_sync.sv",
    "rtl/spu_clock_gate.sv",
    "rtl/spu_bank.sv",
    "rtl/spu_uop_ram.sv",
    "rtl/spu_stripe.sv",
    "rtl/spu_field_crossbar.sv",
    "rtl/spu_lane.sv",
    "rtl/spu_compact.sv",
    "rtl/spu_egress.sv",
    "rtl/spu_bank_schedule.sv",
    "rtl/spu_sequencer.sv",
    "rtl/spu_bist.sv",
    "rtl/spu_ring_stop.sv",
    "rtl/spu_partition.sv",
    "rtl/spu_skid_buffer.sv",
    "rtl/spu_host_rx.sv",
    "rtl/spu_distributor.sv",
    "rtl/spu_spine_stop.sv",
    "rtl/spu_collector.sv",
    "rtl/spu_host_tx.sv",
    "rtl/spu_ring_master.sv",
    "rtl/marcasite_spu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "marcasite_spu_tb",
    "files": [
      "tb/spu_port_checker.sv",
      "tb/spu_model.sv",
      "tb/marcasite_spu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=stream8",
      "+test=core_reset",
      "+test=ring_reset,reset_crossing,reset_write",
      "+test=bist",
      "+test=cycles,widths,ingress_latch",
      "+test=back_to_back,standing",
      "+test=two_sided,backpressure,partial_word",
      "+test=lock,cancel,status_edge",
      "+test=oversize,zero_fields,last_row",
      "+test=alternate,pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/spu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "spu_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/marcasite_spu/config.mk",
    "sdc": [
      "constraints/marcasite_spu.sdc"
    ]
  },
  "goal": {
    "figure": "batch_fill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Microblaze-based coprocessor for data stream management systems, section 2.2.4 (Stream Register File)"
    ]
  }
}
