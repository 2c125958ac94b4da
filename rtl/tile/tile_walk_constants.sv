// Lattice steps and depth range of the pair being walked
module tile_walk_constants (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         load,
    input  logic [179:0] next_base,
    input  logic [179:0] next_direction,
    input  logic [25:0]  next_tmin,
    input  logic [25:0]  next_tmax,

    output logic [20:0]  base_step_i_x_q,
    output logic [20:0]  base_step_i_y_q,
    output logic [20:0]  base_step_i_z_q,
    output logic [20:0]  base_step_j_x_q,
    output logic [20:0]  base_step_j_y_q,
    output logic [20:0]  base_step_j_z_q,
    output logic [20:0]  base_step_jump_x_q,
    output logic [20:0]  base_step_jump_y_q,
    output logic [20:0]  base_step_jump_z_q,
    output logic [20:0]  direction_step_i_x_q,
    output logic [20:0]  direction_step_i_y_q,
    output logic [20:0]  direction_step_i_z_q,
    output logic [20:0]  direction_step_j_x_q,
    output logic [20:0]  direction_step_j_y_q,
    output logic [20:0]  direction_step_j_z_q,
    output logic [20:0]  direction_step_jump_x_q,
    output logic [20:0]  direction_step_jump_y_q,
    output logic [20:0]  direction_step_jump_z_q,
    output logic [25:0]  tmin_q,
    output logic [25:0]  tmax_q
);

    logic gclk;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .gclk    (gclk)
    );

    // corner differences, one bit wider than the corners
    function automatic logic [20:0] difference(input logic [19:0] a, input logic [19:0] b);
        return {a[19], a} - {b[19], b};
    endfunction

    always_ff @(posedge gclk) begin
        base_step_i_x_q <= difference(next_base[79:60], next_base[19:0]);
        base_step_i_y_q <= difference(next_base[99:80], next_base[39:20]);
        base_step_i_z_q <= difference(next_base[119:100], next_base[59:40]);
        base_step_j_x_q <= difference(next_base[139:120], next_base[19:0]);
        base_step_j_y_q <= difference(next_base[159:140], next_base[39:20]);
        base_step_j_z_q <= difference(next_base[179:160], next_base[59:40]);
        base_step_jump_x_q <= difference(next_base[139:120], next_base[79:60]);
        base_step_jump_y_q <= difference(next_base[159:140], next_base[99:80]);
        base_step_jump_z_q <= difference(next_base[179:160], next_base[119:100]);
        direction_step_i_x_q <= difference(next_direction[79:60], next_direction[19:0]);
        direction_step_i_y_q <= difference(next_direction[99:80], next_direction[39:20]);
        direction_step_i_z_q <= difference(next_direction[119:100], next_direction[59:40]);
        direction_step_j_x_q <= difference(next_direction[139:120], next_direction[19:0]);
        direction_step_j_y_q <= difference(next_direction[159:140], next_direction[39:20]);
        direction_step_j_z_q <= difference(next_direction[179:160], next_direction[59:40]);
        direction_step_jump_x_q <= difference(next_direction[139:120], next_direction[79:60]);
        direction_step_jump_y_q <= difference(next_direction[159:140], next_direction[99:80]);
        direction_step_jump_z_q <= difference(next_direction[179:160], next_direction[119:100]);
        tmin_q <= next_tmin;
        tmax_q <= next_tmax;
    end

endmodule
