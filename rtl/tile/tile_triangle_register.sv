// Triangle register: picks A, B and C among the newest vertices of the two lanes
//
// The selection travels two cycles behind the lane operation, which is when the
// lanes' vertices of that step are formed.
module tile_triangle_register (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        op_valid,
    input  logic [2:0]  op_select_a,
    input  logic [2:0]  op_select_b,
    input  logic [2:0]  op_select_c,
    input  logic [7:0]  op_index,
    input  logic        op_tag,
    input  logic        op_last,

    input  logic [20:0] even_x,
    input  logic [20:0] even_y,
    input  logic [20:0] even_z,
    input  logic [20:0] even_previous_x,
    input  logic [20:0] even_previous_y,
    input  logic [20:0] even_previous_z,
    input  logic [20:0] odd_x,
    input  logic [20:0] odd_y,
    input  logic [20:0] odd_z,
    input  logic [20:0] odd_previous_x,
    input  logic [20:0] odd_previous_y,
    input  logic [20:0] odd_previous_z,
    input  logic [20:0] odd_oldest_x,
    input  logic [20:0] odd_oldest_y,
    input  logic [20:0] odd_oldest_z,

    output logic        triangle_valid_q,
    output logic [7:0]  triangle_index_q,
    output logic        triangle_tag_q,
    output logic        triangle_last_q,
    output logic [20:0] vertex_a_x_q,
    output logic [20:0] vertex_a_y_q,
    output logic [20:0] vertex_a_z_q,
    output logic [20:0] vertex_b_x_q,
    output logic [20:0] vertex_b_y_q,
    output logic [20:0] vertex_b_z_q,
    output logic [20:0] vertex_c_x_q,
    output logic [20:0] vertex_c_y_q,
    output logic [20:0] vertex_c_z_q
);

    // step information, two cycles
    logic [1:0] valid_q;
    logic [2:0] select_a_q [2];
    logic [2:0] select_b_q [2];
    logic [2:0] select_c_q [2];
    logic [7:0] index_q [2];
    logic [1:0] tag_q;
    logic [1:0] last_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 2'b00;
            triangle_valid_q <= 1'b0;
        end else begin
            valid_q <= {valid_q[0], op_valid};
            triangle_valid_q <= valid_q[1];
        end
    end

    always_ff @(posedge clk) begin
        select_a_q[0] <= op_select_a;
        select_b_q[0] <= op_select_b;
        select_c_q[0] <= op_select_c;
        index_q[0] <= op_index;
        select_a_q[1] <= select_a_q[0];
        select_b_q[1] <= select_b_q[0];
        select_c_q[1] <= select_c_q[0];
        index_q[1] <= index_q[0];
        tag_q <= {tag_q[0], op_tag};
        last_q <= {last_q[0], op_last};
        triangle_index_q <= index_q[1];
        triangle_tag_q <= tag_q[1];
        triangle_last_q <= last_q[1];
    end

    // vertex sources, even current and previous, odd current, previous and oldest
    function automatic logic [62:0] pick(
        input logic [2:0] select,
        input logic [62:0] even,
        input logic [62:0] even_previous,
        input logic [62:0] odd,
        input logic [62:0] odd_previous,
        input logic [62:0] odd_oldest
    );
        case (select)
            3'd0: return even;
            3'd1: return even_previous;
            3'd2: return odd;
            3'd3: return odd_previous;
            default: return odd_oldest;
        endcase
    endfunction

    logic [62:0] even;
    logic [62:0] even_previous;
    logic [62:0] odd;
    logic [62:0] odd_previous;
    logic [62:0] odd_oldest;
    logic [62:0] vertex_a;
    logic [62:0] vertex_b;
    logic [62:0] vertex_c;

    assign even = {even_z, even_y, even_x};
    assign even_previous = {even_previous_z, even_previous_y, even_previous_x};
    assign odd = {odd_z, odd_y, odd_x};
    assign odd_previous = {odd_previous_z, odd_previous_y, odd_previous_x};
    assign odd_oldest = {odd_oldest_z, odd_oldest_y, odd_oldest_x};
    assign vertex_a = pick(select_a_q[1], even, even_previous, odd, odd_previous, odd_oldest);
    assign vertex_b = pick(select_b_q[1], even, even_previous, odd, odd_previous, odd_oldest);
    assign vertex_c = pick(select_c_q[1], even, even_previous, odd, odd_previous, odd_oldest);

    always_ff @(posedge clk) begin
        vertex_a_x_q <= vertex_a[20:0];
        vertex_a_y_q <= vertex_a[41:21];
        vertex_a_z_q <= vertex_a[62:42];
        vertex_b_x_q <= vertex_b[20:0];
        vertex_b_y_q <= vertex_b[41:21];
        vertex_b_z_q <= vertex_b[62:42];
        vertex_c_x_q <= vertex_c[20:0];
        vertex_c_y_q <= vertex_c[41:21];
        vertex_c_z_q <= vertex_c[62:42];
    end

endmodule
