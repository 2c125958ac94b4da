// Baringo-MTI tile: lattice walk, micro-vertices, exact edge functions, closest hit
//
// The tile takes pairs and displacement words from the tile bus, walks the 256
// micro-triangles of a pair one per cycle in serpentine order, and sends the
// closest hit over its two-beat result link. It holds the pair it walks, one next
// pair and four displacement words, and grants credits for both. A walk starts
// when the next pair, its words 0 and 1 and a free result register are there, so
// walks run back to back.
module baringo_tile (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   tile_id,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out,

    input  logic         bus_valid,
    input  logic [3:0]   bus_tile,
    input  logic [1:0]   bus_kind,
    input  logic [252:0] bus_data,

    output logic         pair_credit,
    output logic         disp_credit,

    output logic         link_valid,
    output logic [63:0]  link_data,
    input  logic         link_ack
);

    // Scan chains are stitched in the layout.
    assign scan_out = 4'd0;

    // reset register
    // The reset comes from the top's reset pipeline across most of the die, so it is registered
    // here before it fans out to the tile's control and clock gates.
    logic rst_n_q;

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // tile bus
    logic bus_here;
    logic write_base;
    logic write_direction;
    logic write_word;

    assign bus_here = bus_valid && (bus_tile == tile_id);
    assign write_base = bus_here && (bus_kind == 2'd0);
    assign write_direction = bus_here && (bus_kind == 2'd1);
    assign write_word = bus_here && (bus_kind == 2'd2);

    // next pair
    logic         pair_full;
    logic         pair_take;
    logic [179:0] next_base;
    logic [179:0] next_direction;
    logic [25:0]  next_tmin;
    logic [25:0]  next_tmax;

    tile_pair_registers u_pair (
        .clk             (clk),
        .rst_n           (rst_n_q),
        .scan_en         (scan_en),
        .write_base      (write_base),
        .write_direction (write_direction),
        .bus_data        (bus_data),
        .take            (pair_take),
        .full            (pair_full),
        .base_q          (next_base),
        .direction_q     (next_direction),
        .tmin_q          (next_tmin),
        .tmax_q          (next_tmax)
    );

    // displacement buffer
    logic        start;
    logic [2:0]  walk_words;
    logic [1:0]  walk_base;
    logic [2:0]  next_words;
    logic        next_arriving;
    logic [1:0]  next_base_slot;
    logic [7:0]  op_even_control [6];
    logic [1:0]  op_even_slot;
    logic [4:0]  op_even_position;
    logic [7:0]  op_odd_control [6];
    logic [1:0]  op_odd_slot;
    logic [4:0]  op_odd_position;
    logic [10:0] even_scalar;
    logic [10:0] odd_scalar;

    tile_displacement_buffer u_buffer (
        .clk           (clk),
        .rst_n         (rst_n_q),
        .scan_en       (scan_en),
        .write         (write_word),
        .data          (bus_data),
        .start         (start),
        .walk_words    (walk_words),
        .walk_base     (walk_base),
        .next_words    (next_words),
        .next_arriving (next_arriving),
        .next_base     (next_base_slot),
        .even_slot     (op_even_slot),
        .even_position (op_even_position),
        .even_scalar   (even_scalar),
        .odd_slot      (op_odd_slot),
        .odd_position  (op_odd_position),
        .odd_scalar    (odd_scalar)
    );

    // walk sequencer
    logic       result_free;
    logic       op_triangle_valid;
    logic [2:0] op_select_a;
    logic [2:0] op_select_b;
    logic [2:0] op_select_c;
    logic [7:0] op_index;
    logic       op_tag;
    logic       op_last;
    logic       word_free;
    logic       busy;

    tile_walk_sequencer u_sequencer (
        .clk                 (clk),
        .rst_n               (rst_n_q),
        .pair_full           (pair_full),
        .next_words          (next_words),
        .next_arriving       (next_arriving),
        .next_base           (next_base_slot),
        .walk_words          (walk_words),
        .walk_base           (walk_base),
        .result_free         (result_free),
        .start               (start),
        .op_even_control     (op_even_control),
        .op_even_slot_q      (op_even_slot),
        .op_even_position_q  (op_even_position),
        .op_odd_control      (op_odd_control),
        .op_odd_slot_q       (op_odd_slot),
        .op_odd_position_q   (op_odd_position),
        .op_triangle_valid_q (op_triangle_valid),
        .op_select_a_q       (op_select_a),
        .op_select_b_q       (op_select_b),
        .op_select_c_q       (op_select_c),
        .op_index_q          (op_index),
        .op_tag_q            (op_tag),
        .op_last_q           (op_last),
        .word_free_q         (word_free),
        .busy                (busy)
    );

    // The odd lane loads vertex (0,0) and the walk constants are taken in the same
    // cycle, the last one that reads the next-pair register.
    assign pair_take = op_odd_control[0][1];

    // walk constants
    logic [20:0] base_step_i_x;
    logic [20:0] base_step_i_y;
    logic [20:0] base_step_i_z;
    logic [20:0] base_step_j_x;
    logic [20:0] base_step_j_y;
    logic [20:0] base_step_j_z;
    logic [20:0] base_step_jump_x;
    logic [20:0] base_step_jump_y;
    logic [20:0] base_step_jump_z;
    logic [20:0] direction_step_i_x;
    logic [20:0] direction_step_i_y;
    logic [20:0] direction_step_i_z;
    logic [20:0] direction_step_j_x;
    logic [20:0] direction_step_j_y;
    logic [20:0] direction_step_j_z;
    logic [20:0] direction_step_jump_x;
    logic [20:0] direction_step_jump_y;
    logic [20:0] direction_step_jump_z;
    logic [25:0] walk_tmin;
    logic [25:0] walk_tmax;

    tile_walk_constants u_constants (
        .clk                     (clk),
        .rst_n                   (rst_n_q),
        .scan_en                 (scan_en),
        .load                    (pair_take),
        .next_base               (next_base),
        .next_direction          (next_direction),
        .next_tmin               (next_tmin),
        .next_tmax               (next_tmax),
        .base_step_i_x_q         (base_step_i_x),
        .base_step_i_y_q         (base_step_i_y),
        .base_step_i_z_q         (base_step_i_z),
        .base_step_j_x_q         (base_step_j_x),
        .base_step_j_y_q         (base_step_j_y),
        .base_step_j_z_q         (base_step_j_z),
        .base_step_jump_x_q      (base_step_jump_x),
        .base_step_jump_y_q      (base_step_jump_y),
        .base_step_jump_z_q      (base_step_jump_z),
        .direction_step_i_x_q    (direction_step_i_x),
        .direction_step_i_y_q    (direction_step_i_y),
        .direction_step_i_z_q    (direction_step_i_z),
        .direction_step_j_x_q    (direction_step_j_x),
        .direction_step_j_y_q    (direction_step_j_y),
        .direction_step_j_z_q    (direction_step_j_z),
        .direction_step_jump_x_q (direction_step_jump_x),
        .direction_step_jump_y_q (direction_step_jump_y),
        .direction_step_jump_z_q (direction_step_jump_z),
        .tmin_q                  (walk_tmin),
        .tmax_q                  (walk_tmax)
    );

    // datapath clock, on while a walk or its pipeline is busy
    logic datapath_clk;

    clock_gate u_datapath_gate (
        .clk     (clk),
        .enable  (busy),
        .scan_en (scan_en),
        .rst_n   (rst_n_q),
        .gclk    (datapath_clk)
    );

    // vertex lanes, of which only the odd lane's accumulators and third vertex have readers
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] even_base_x;
    logic [23:0] even_base_y;
    logic [23:0] even_base_z;
    logic [23:0] even_direction_x;
    logic [23:0] even_direction_y;
    logic [23:0] even_direction_z;
    logic [20:0] even_oldest_x;
    logic [20:0] even_oldest_y;
    logic [20:0] even_oldest_z;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0] odd_base_x;
    logic [23:0] odd_base_y;
    logic [23:0] odd_base_z;
    logic [23:0] odd_direction_x;
    logic [23:0] odd_direction_y;
    logic [23:0] odd_direction_z;
    logic [20:0] even_x;
    logic [20:0] even_y;
    logic [20:0] even_z;
    logic [20:0] even_previous_x;
    logic [20:0] even_previous_y;
    logic [20:0] even_previous_z;
    logic [20:0] odd_x;
    logic [20:0] odd_y;
    logic [20:0] odd_z;
    logic [20:0] odd_previous_x;
    logic [20:0] odd_previous_y;
    logic [20:0] odd_previous_z;
    logic [20:0] odd_oldest_x;
    logic [20:0] odd_oldest_y;
    logic [20:0] odd_oldest_z;

    tile_vertex_lane #(.ODD(1'b0)) u_lane_even (
        .clk                   (datapath_clk),
        .control               (op_even_control),
        .scalar                (even_scalar),
        .base_step_i_x         (base_step_i_x),
        .base_step_i_y         (base_step_i_y),
        .base_step_i_z         (base_step_i_z),
        .base_step_j_x         (base_step_j_x),
        .base_step_j_y         (base_step_j_y),
        .base_step_j_z         (base_step_j_z),
        .base_step_jump_x      (base_step_jump_x),
        .base_step_jump_y      (base_step_jump_y),
        .base_step_jump_z      (base_step_jump_z),
        .direction_step_i_x    (direction_step_i_x),
        .direction_step_i_y    (direction_step_i_y),
        .direction_step_i_z    (direction_step_i_z),
        .direction_step_j_x    (direction_step_j_x),
        .direction_step_j_y    (direction_step_j_y),
        .direction_step_j_z    (direction_step_j_z),
        .direction_step_jump_x (direction_step_jump_x),
        .direction_step_jump_y (direction_step_jump_y),
        .direction_step_jump_z (direction_step_jump_z),
        .load_base_x           (20'd0),
        .load_base_y           (20'd0),
        .load_base_z           (20'd0),
        .load_direction_x      (20'd0),
        .load_direction_y      (20'd0),
        .load_direction_z      (20'd0),
        .other_base_x          (odd_base_x),
        .other_base_y          (odd_base_y),
        .other_base_z          (odd_base_z),
        .other_direction_x     (odd_direction_x),
        .other_direction_y     (odd_direction_y),
        .other_direction_z     (odd_direction_z),
        .base_x                (even_base_x),
        .base_y                (even_base_y),
        .base_z                (even_base_z),
        .direction_x           (even_direction_x),
        .direction_y           (even_direction_y),
        .direction_z           (even_direction_z),
        .vertex_x_q            (even_x),
        .vertex_y_q            (even_y),
        .vertex_z_q            (even_z),
        .vertex_previous_x_q   (even_previous_x),
        .vertex_previous_y_q   (even_previous_y),
        .vertex_previous_z_q   (even_previous_z),
        .vertex_oldest_x_q     (even_oldest_x),
        .vertex_oldest_y_q     (even_oldest_y),
        .vertex_oldest_z_q     (even_oldest_z)
    );

    tile_vertex_lane #(.ODD(1'b1)) u_lane_odd (
        .clk                   (datapath_clk),
        .control               (op_odd_control),
        .scalar                (odd_scalar),
        .base_step_i_x         (base_step_i_x),
        .base_step_i_y         (base_step_i_y),
        .base_step_i_z         (base_step_i_z),
        .base_step_j_x         (base_step_j_x),
        .base_step_j_y         (base_step_j_y),
        .base_step_j_z         (base_step_j_z),
        .base_step_jump_x      (base_step_jump_x),
        .base_step_jump_y      (base_step_jump_y),
        .base_step_jump_z      (base_step_jump_z),
        .direction_step_i_x    (direction_step_i_x),
        .direction_step_i_y    (direction_step_i_y),
        .direction_step_i_z    (direction_step_i_z),
        .direction_step_j_x    (direction_step_j_x),
        .direction_step_j_y    (direction_step_j_y),
        .direction_step_j_z    (direction_step_j_z),
        .direction_step_jump_x (direction_step_jump_x),
        .direction_step_jump_y (direction_step_jump_y),
        .direction_step_jump_z (direction_step_jump_z),
        .load_base_x           (next_base[19:0]),
        .load_base_y           (next_base[39:20]),
        .load_base_z           (next_base[59:40]),
        .load_direction_x      (next_direction[19:0]),
        .load_direction_y      (next_direction[39:20]),
        .load_direction_z      (next_direction[59:40]),
        .other_base_x          (24'd0),
        .other_base_y          (24'd0),
        .other_base_z          (24'd0),
        .other_direction_x     (24'd0),
        .other_direction_y     (24'd0),
        .other_direction_z     (24'd0),
        .base_x                (odd_base_x),
        .base_y                (odd_base_y),
        .base_z                (odd_base_z),
        .direction_x           (odd_direction_x),
        .direction_y           (odd_direction_y),
        .direction_z           (odd_direction_z),
        .vertex_x_q            (odd_x),
        .vertex_y_q            (odd_y),
        .vertex_z_q            (odd_z),
        .vertex_previous_x_q   (odd_previous_x),
        .vertex_previous_y_q   (odd_previous_y),
        .vertex_previous_z_q   (odd_previous_z),
        .vertex_oldest_x_q     (odd_oldest_x),
        .vertex_oldest_y_q     (odd_oldest_y),
        .vertex_oldest_z_q     (odd_oldest_z)
    );

    // triangle register
    logic        triangle_valid;
    logic [7:0]  triangle_index;
    logic        triangle_tag;
    logic        triangle_last;
    logic [20:0] vertex_a_x;
    logic [20:0] vertex_a_y;
    logic [20:0] vertex_a_z;
    logic [20:0] vertex_b_x;
    logic [20:0] vertex_b_y;
    logic [20:0] vertex_b_z;
    logic [20:0] vertex_c_x;
    logic [20:0] vertex_c_y;
    logic [20:0] vertex_c_z;

    tile_triangle_register u_triangle (
        .clk              (datapath_clk),
        .rst_n            (rst_n_q),
        .op_valid         (op_triangle_valid),
        .op_select_a      (op_select_a),
        .op_select_b      (op_select_b),
        .op_select_c      (op_select_c),
        .op_index         (op_index),
        .op_tag           (op_tag),
        .op_last          (op_last),
        .even_x           (even_x),
        .even_y           (even_y),
        .even_z           (even_z),
        .even_previous_x  (even_previous_x),
        .even_previous_y  (even_previous_y),
        .even_previous_z  (even_previous_z),
        .odd_x            (odd_x),
        .odd_y            (odd_y),
        .odd_z            (odd_z),
        .odd_previous_x   (odd_previous_x),
        .odd_previous_y   (odd_previous_y),
        .odd_previous_z   (odd_previous_z),
        .odd_oldest_x     (odd_oldest_x),
        .odd_oldest_y     (odd_oldest_y),
        .odd_oldest_z     (odd_oldest_z),
        .triangle_valid_q (triangle_valid),
        .triangle_index_q (triangle_index),
        .triangle_tag_q   (triangle_tag),
        .triangle_last_q  (triangle_last),
        .vertex_a_x_q     (vertex_a_x),
        .vertex_a_y_q     (vertex_a_y),
        .vertex_a_z_q     (vertex_a_z),
        .vertex_b_x_q     (vertex_b_x),
        .vertex_b_y_q     (vertex_b_y),
        .vertex_b_z_q     (vertex_b_z),
        .vertex_c_x_q     (vertex_c_x),
        .vertex_c_y_q     (vertex_c_y),
        .vertex_c_z_q     (vertex_c_z)
    );

    // edge units, U on edge B->C, V on C->A and W on A->B
    logic [41:0] edge_u;
    logic [41:0] edge_v;
    logic [41:0] edge_w;
    logic [2:0]  tie_forward;
    logic [2:0]  tie_reverse;

    tile_edge_unit u_edge_u (
        .clk           (datapath_clk),
        .p_x           (vertex_c_x),
        .p_y           (vertex_c_y),
        .q_x           (vertex_b_x),
        .q_y           (vertex_b_y),
        .edge_q        (edge_u),
        .tie_forward_q (tie_forward[0]),
        .tie_reverse_q (tie_reverse[0])
    );

    tile_edge_unit u_edge_v (
        .clk           (datapath_clk),
        .p_x           (vertex_a_x),
        .p_y           (vertex_a_y),
        .q_x           (vertex_c_x),
        .q_y           (vertex_c_y),
        .edge_q        (edge_v),
        .tie_forward_q (tie_forward[1]),
        .tie_reverse_q (tie_reverse[1])
    );

    tile_edge_unit u_edge_w (
        .clk           (datapath_clk),
        .p_x           (vertex_b_x),
        .p_y           (vertex_b_y),
        .q_x           (vertex_a_x),
        .q_y           (vertex_a_y),
        .edge_q        (edge_w),
        .tie_forward_q (tie_forward[2]),
        .tie_reverse_q (tie_reverse[2])
    );

    // depth and range
    logic        merge_load;
    logic [63:0] best_t;
    logic [42:0] best_det;
    logic        candidate_valid;
    logic        candidate_inside;
    logic [7:0]  candidate_index;
    logic        candidate_tag;
    logic        candidate_last;
    logic        candidate_back;
    logic [63:0] candidate_t;
    logic [42:0] candidate_det;
    logic [41:0] candidate_v;
    logic [41:0] candidate_w;
    logic [5:0]  candidate_det_msb;
    logic        candidate_in_range;
    logic [63:0] compare_t;
    logic [21:0][2:0] compare_digits;
    logic        compare_back;

    tile_depth_range u_depth (
        .clk                 (datapath_clk),
        .rst_n               (rst_n_q),
        .triangle_valid      (triangle_valid),
        .triangle_index      (triangle_index),
        .triangle_tag        (triangle_tag),
        .triangle_last       (triangle_last),
        .vertex_a_z          (vertex_a_z),
        .vertex_b_z          (vertex_b_z),
        .vertex_c_z          (vertex_c_z),
        .edge_u              (edge_u),
        .edge_v              (edge_v),
        .edge_w              (edge_w),
        .tie_forward         (tie_forward),
        .tie_reverse         (tie_reverse),
        .walk_tmin           (walk_tmin),
        .walk_tmax           (walk_tmax),
        .merge_load          (merge_load),
        .best_t              (best_t),
        .best_det            (best_det),
        .candidate_valid_q   (candidate_valid),
        .candidate_inside_q  (candidate_inside),
        .candidate_index_q   (candidate_index),
        .candidate_tag_q     (candidate_tag),
        .candidate_last_q    (candidate_last),
        .candidate_back_q    (candidate_back),
        .candidate_t_q       (candidate_t),
        .candidate_det_q     (candidate_det),
        .candidate_v_q       (candidate_v),
        .candidate_w_q       (candidate_w),
        .candidate_det_msb_q (candidate_det_msb),
        .candidate_in_range  (candidate_in_range),
        .compare_t_q         (compare_t),
        .compare_digit_q     (compare_digits),
        .compare_back_q      (compare_back)
    );

    // closest hit
    logic        result_ready;
    logic        result_taken;
    logic        result_full;
    logic        result_hit;
    logic [7:0]  result_index;
    logic        result_back;
    logic        result_t_negative;
    logic        result_t_zero;
    logic [27:0] result_t28;
    logic [7:0]  result_exponent_difference;
    logic [27:0] result_d28;
    logic [17:0] result_v18;
    logic [17:0] result_w18;

    tile_closest_hit u_closest (
        .clk                        (clk),
        .datapath_clk               (datapath_clk),
        .rst_n                      (rst_n_q),
        .scan_en                    (scan_en),
        .candidate_valid            (candidate_valid),
        .candidate_inside           (candidate_inside),
        .candidate_index            (candidate_index),
        .candidate_tag              (candidate_tag),
        .candidate_last             (candidate_last),
        .candidate_back             (candidate_back),
        .candidate_t                (candidate_t),
        .candidate_det              (candidate_det),
        .candidate_v                (candidate_v),
        .candidate_w                (candidate_w),
        .candidate_det_msb          (candidate_det_msb),
        .candidate_in_range         (candidate_in_range),
        .compare_t                  (compare_t),
        .compare_digits             (compare_digits),
        .compare_back               (compare_back),
        .merge_load                 (merge_load),
        .best_t                     (best_t),
        .best_det                   (best_det),
        .result_ready_q             (result_ready),
        .result_taken               (result_taken),
        .result_full_q              (result_full),
        .result_hit                 (result_hit),
        .result_index               (result_index),
        .result_back                (result_back),
        .result_t_negative          (result_t_negative),
        .result_t_zero              (result_t_zero),
        .result_t28                 (result_t28),
        .result_exponent_difference (result_exponent_difference),
        .result_d28                 (result_d28),
        .result_v18                 (result_v18),
        .result_w18                 (result_w18)
    );

    // result link
    logic sender_free;

    tile_result_sender u_sender (
        .clk                        (clk),
        .rst_n                      (rst_n_q),
        .result_ready               (result_ready),
        .result_taken               (result_taken),
        .result_hit                 (result_hit),
        .result_index               (result_index),
        .result_back                (result_back),
        .result_t_negative          (result_t_negative),
        .result_t_zero              (result_t_zero),
        .result_t28                 (result_t28),
        .result_exponent_difference (result_exponent_difference),
        .result_d28                 (result_d28),
        .result_v18                 (result_v18),
        .result_w18                 (result_w18),
        .sender_free                (sender_free),
        .link_valid                 (link_valid),
        .link_data                  (link_data),
        .link_ack                   (link_ack)
    );

    assign result_free = !result_full && (sender_free && !result_ready);

    // credits
    logic pair_credit_q;
    logic disp_credit_q;

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            pair_credit_q <= 1'b0;
            disp_credit_q <= 1'b0;
        end else begin
            pair_credit_q <= pair_take;
            disp_credit_q <= word_free;
        end
    end

    assign pair_credit = pair_credit_q;
    assign disp_credit = disp_credit_q;

endmodule
