{
  "top": "qee_top",
  "files": [
    "rtl/qee_top.v",
    "rtl/qee_input.v",
    "rtl/qee_dispatch.v",
    "rtl/qee_merger.v",
    "rtl/qee_report_out.v",
    "rtl/qee_wheel.v",
    "rtl/qee_config.v",
    "rtl/qee_ring_node.v",
    "rtl/qee_ring_buffer.v",
    "rtl/qee_slice.v",
    "rtl/qee_slice_cfg.v",
    "rtl/qee_slice_events.v",
    "rtl/qee_bank.v",
    "rtl/qee_bank_queue.v",
    "rtl/qee_write_buffer.v",
    "rtl/qee_saturating_add.v",
    "rtl/qee_sram_256x128.v",
    "rtl/qee_sram_256x64.v",
    "rtl/qee_clock_gate.v",
    "rtl/qee_sync.v",
    "rtl/qee_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "qee_tb",
    "files": ["tb/qee_model.sv", "tb/qee_tb.sv"],
    "inc": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hotspot +seed=2",
      "+test=banks +seed=3",
      "+test=crossings +seed=4",
      "+test=wheel +seed=5",
      "+test=ring +seed=6",
      "+test=backpressure +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ring +seed=9",
      "+test=buffers +seed=10",
      "+test=slices +seed=11",
      "+test=event_lane +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram_256x64", "qee_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["flow/sdc/qee_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
