{
  "top": "anoa_svc",
  "files": [
    "rtl/anoa_schedule_pkg.sv",
    "rtl/anoa_sync.sv",
    "rtl/anoa_clock_gate.sv",
    "rtl/anoa_sram.sv",
    "rtl/anoa_ring_node.sv",
    "rtl/anoa_cfg_cdc.sv",
    "rtl/anoa_read_port.sv",
    "rtl/anoa_write_port.sv",
    "rtl/anoa_port_arbiter.sv",
    "rtl/anoa_port_group.sv",
    "rtl/anoa_column_counter.sv",
    "rtl/anoa_tap_map.sv",
    "rtl/anoa_reduce_lane.sv",
    "rtl/anoa_expand_taps.sv",
    "rtl/anoa_expand_lane.sv",
    "rtl/anoa_blend_lane.sv",
    "rtl/anoa_stream_in.sv",
    "rtl/anoa_stream_out.sv",
    "rtl/anoa_stripe_seq.sv",
    "rtl/anoa_line_buffer.sv",
    "rtl/anoa_weight_buffer.sv",
    "rtl/anoa_band_buffer.sv",
    "rtl/anoa_reduce.sv",
    "rtl/anoa_expand.sv",
    "rtl/anoa_blend.sv",
    "rtl/anoa_collapse.sv",
    "rtl/anoa_svc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "anoa_svc_tb",
    "files": [
      "tb/anoa_svc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=stall_phase",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_ring +seed=1",
      "+test=reset_ring +seed=2",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/anoa_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/anoa_svc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
