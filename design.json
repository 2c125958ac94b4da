{
  "top": "baringo",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_64x256.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_mul.sv",
    "rtl/divider_digit.sv",
    "rtl/divider_radix16.sv",
    "rtl/divider_radix4.sv",
    "rtl/tile/tile_scalar_address.sv",
    "rtl/tile/tile_walk_sequencer.sv",
    "rtl/tile/tile_pair_registers.sv",
    "rtl/tile/tile_displacement_buffer.sv",
    "rtl/tile/tile_walk_constants.sv",
    "rtl/tile/tile_lane_accumulator.sv",
    "rtl/tile/tile_vertex_lane.sv",
    "rtl/tile/tile_triangle_register.sv",
    "rtl/tile/tile_edge_unit.sv",
    "rtl/tile/tile_depth_range.sv",
    "rtl/tile/tile_carry_save.sv",
    "rtl/tile/tile_cross_compare.sv",
    "rtl/tile/tile_closest_hit.sv",
    "rtl/tile/tile_result_sender.sv",
    "rtl/tile/baringo_tile.sv",
    "rtl/baringo_setup.sv",
    "rtl/baringo_merge.sv",
    "rtl/baringo_request_queue.sv",
    "rtl/baringo_fill_writer.sv",
    "rtl/baringo_dispatch.sv",
    "rtl/baringo_bus_relay.sv",
    "rtl/baringo_column.sv",
    "rtl/baringo_status.sv",
    "rtl/baringo_ahb.sv",
    "rtl/baringo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "baringo_tb",
    "files": [
      "sim/fakeram7_64x256.sv",
      "tb/baringo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 17,
    "plusargs": [
      "+test=normal",
      "+test=backpressure",
      "+test=race",
      "+test=reset +then=reset_ports,fill_held_results,short_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=ties",
      "+test=neighbours +test_mode +then=short_reset",
      "+test=latency",
      "+test=workload",
      "+test=sweep",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram7_64x256",
    "baringo_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/baringo_func.sdc",
      "constraints/baringo_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pair",
    "claimed": 21.33
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
