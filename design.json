{
  "top": "triglav_bfd",
  "files": [
    "rtl/triglav_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/carry_add.sv",
    "rtl/sram_256x128.sv",
    "rtl/handshake_sender.sv",
    "rtl/handshake_receiver.sv",
    "rtl/sine_table.sv",
    "rtl/angle_dequantizer.sv",
    "rtl/lane_scheduler.sv",
    "rtl/rotation_lane.sv",
    "rtl/phase_align.sv",
    "rtl/decode_path.sv",
    "rtl/report_ingest.sv",
    "rtl/report_buffer.sv",
    "rtl/matrix_store.sv",
    "rtl/interpolator.sv",
    "rtl/register_port.sv",
    "rtl/memory_bist.sv",
    "rtl/triglav_bfd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "triglav_bfd_tb",
    "files": [
      "tb/triglav_bfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=formats",
      "+test=mixed +then=corners",
      "+test=errors",
      "+test=ring",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=formats",
      "+test=registers",
      "+test=resets +seed=3",
      "+test=bist",
      "+test=bist +fakeram_fault"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_group",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
