rtl/tile/tile_scalar_address.sv
rtl/tile/tile_walk_sequencer.sv
rtl/tile/tile_pair_registers.sv
rtl/tile/tile_displacement_buffer.sv
rtl/tile/tile_walk_constants.sv
rtl/tile/tile_lane_accumulator.sv
rtl/tile/tile_vertex_lane.sv
rtl/tile/tile_triangle_register.sv
rtl/tile/tile_carry_save.sv
rtl/tile/tile_edge_unit.sv
rtl/tile/tile_depth_range.sv
rtl/tile/tile_cross_compare.sv
rtl/tile/tile_closest_hit.sv
rtl/tile/tile_result_sender.sv
rtl/tile/baringo_tile.sv
