{
  "top": "spu_partition",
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
    "rtl/spu_sequencer.sv",
    "rtl/spu_bist.sv",
    "rtl/spu_ring_stop.sv",
    "rtl/spu_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "tb/spu_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "batch_fill_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
