// Baringo-MTI top level: ten SRAMs, the request queue, the fill writer, setup, the dispatcher and
// tile bus, twelve tiles in four columns of three, the merge unit and the AHB-Lite configuration slave.
// Every compute register is reset synchronously by the reset pipeline behind the reset synchronizer.
module baringo (
    input  logic         clk,
    input  logic         rst_n,

    // pair request
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [287:0] req_data,

    // subtriangle fill
    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [5:0]   fill_slot,
    input  logic [3:0]   fill_beat,
    input  logic [255:0] fill_data,

    // hit result
    output logic         res_valid,
    input  logic         res_ready,
    output logic [95:0]  res_data,

    // AHB-Lite configuration
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  haddr,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic [31:0]  hrdata,
    output logic         hresp,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [63:0]  scan_out
);

    // Reset synchronizer and reset pipeline. The first stage of the pipeline stays low for at least
    // three cycles once it has taken a low from the synchronizer, however short the pulse on rst_n.
    // The tiles take their reset two edges after the top's units (the column foot's tile reset
    // register and the tile's own input register), so a top reset of three cycles is still in force
    // at the edge after which the tiles' credit and result outputs show their reset values, and no
    // column, dispatcher or merge register takes a tile output from before the tile's reset.
    // The second stage of the pipeline is kept in one copy for each unit, and one for the columns
    // and tiles, so that no single flop drives the synchronous reset of the whole top. Three more
    // copies of the first stage clear the port handshake registers (req_ready, fill_ready and
    // res_valid) one edge before the logic behind them takes its reset.
    logic rst_sync_n;
    logic reset_pipe;
    logic reset_pipe_next;
    logic reset_low_1;
    logic reset_low_2;
    logic rst_req_port_n;
    logic rst_fill_port_n;
    logic rst_res_port_n;
    logic core_rst_n;
    logic rst_status_n;
    logic rst_crossing_n;
    logic rst_queue_n;
    logic rst_fill_n;
    logic rst_setup_n;
    logic rst_dispatch_n;
    logic rst_relay_n;
    logic rst_rotation_n;
    logic rst_stream_n;
    logic rst_merge_n;

    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    // reset_low_2 says that the first stage has been low for the last two cycles, so it may rise
    // only after its third low cycle.
    assign reset_pipe_next = rst_sync_n & (reset_pipe | reset_low_2);

    always_ff @(posedge clk) begin
        reset_pipe <= reset_pipe_next;
        reset_low_1 <= ~reset_pipe;
        reset_low_2 <= ~reset_pipe & reset_low_1;
        rst_req_port_n <= reset_pipe_next;
        rst_fill_port_n <= reset_pipe_next;
        rst_res_port_n <= reset_pipe_next;
        core_rst_n <= reset_pipe;
        rst_status_n <= reset_pipe;
        rst_crossing_n <= reset_pipe;
        rst_queue_n <= reset_pipe;
        rst_fill_n <= reset_pipe;
        rst_setup_n <= reset_pipe;
        rst_dispatch_n <= reset_pipe;
        rst_relay_n <= reset_pipe;
        rst_rotation_n <= reset_pipe;
        rst_stream_n <= reset_pipe;
        rst_merge_n <= reset_pipe;
    end

    // configuration and status
    logic        accept_enable;
    logic [11:0] tile_mask;
    logic        ctrl_toggle;
    logic [12:0] ctrl_word;
    logic        ctrl_ack;
    logic        status_toggle;
    logic [71:0] status_word;
    logic        status_ack;
    logic        pair_accepted;
    logic        result_done;
    logic        fill_done;
    logic        fill_active;

    baringo_ahb u_ahb (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .haddr         (haddr),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hrdata        (hrdata),
        .hresp         (hresp),
        .ctrl_toggle   (ctrl_toggle),
        .ctrl_word     (ctrl_word),
        .ctrl_ack      (ctrl_ack),
        .status_toggle (status_toggle),
        .status_word   (status_word),
        .status_ack    (status_ack)
    );

    baringo_status u_status (
        .clk            (clk),
        .rst_n          (rst_status_n),
        .rst_crossing_n (rst_crossing_n),
        .ctrl_toggle    (ctrl_toggle),
        .ctrl_word      (ctrl_word),
        .ctrl_ack       (ctrl_ack),
        .accept_enable  (accept_enable),
        .tile_mask      (tile_mask),
        .pair_accepted  (pair_accepted),
        .result_done    (result_done),
        .fill_done      (fill_done),
        .fill_active    (fill_active),
        .status_toggle  (status_toggle),
        .status_word    (status_word),
        .status_ack     (status_ack)
    );

    // request queue
    logic [5:0]   active_fill_slot;
    logic         fill_release;
    logic         queue_reader;
    logic         dispatch_reader;
    logic         queue_pairs;
    logic         dispatch_pairs;
    logic         pair_read_valid;
    logic [5:0]   pair_read_slot;
    logic         setup_room;
    logic         setup_valid;
    logic [287:0] setup_request;
    logic         setup_ready;
    logic         setup_start;
    logic [5:0]   setup_start_slot;

    baringo_request_queue u_queue (
        .clk                 (clk),
        .rst_n               (rst_queue_n),
        .rst_port_n          (rst_req_port_n),
        .scan_en             (scan_en),
        .req_valid           (req_valid),
        .req_ready           (req_ready),
        .req_data            (req_data),
        .accept_enable       (accept_enable),
        .fill_active         (fill_active),
        .fill_slot           (active_fill_slot),
        .fill_release        (fill_release),
        .pairs_present       (queue_pairs),
        .reader_on_fill_slot (queue_reader),
        .read_valid          (pair_read_valid),
        .read_slot           (pair_read_slot),
        .setup_room          (setup_room),
        .setup_valid         (setup_valid),
        .setup_request       (setup_request),
        .setup_ready         (setup_ready),
        .pair_accepted       (pair_accepted),
        .setup_start         (setup_start),
        .setup_start_slot    (setup_start_slot)
    );

    // fill writer and SRAM ports
    logic [6:0]   sram_word_read;
    logic [5:0]   sram_word_slot [7];
    logic [9:0]   sram_ce;
    logic [9:0]   sram_we;
    logic [5:0]   sram_addr [10];
    logic [255:0] sram_wdata;
    logic [255:0] sram_rdata [10];

    baringo_fill_writer u_fill (
        .clk                 (clk),
        .rst_n               (rst_fill_n),
        .rst_port_n          (rst_fill_port_n),
        .scan_en             (scan_en),
        .fill_valid          (fill_valid),
        .fill_ready          (fill_ready),
        .fill_slot_in        (fill_slot),
        .fill_beat           (fill_beat),
        .fill_data           (fill_data),
        .pair_read_valid     (pair_read_valid),
        .pair_read_slot      (pair_read_slot),
        .sram_word_read      (sram_word_read),
        .sram_word_slot      (sram_word_slot),
        .sram_ce             (sram_ce),
        .sram_we             (sram_we),
        .sram_addr           (sram_addr),
        .sram_wdata          (sram_wdata),
        .pair_accepted       (pair_accepted),
        .pairs_present       (queue_pairs | dispatch_pairs),
        .reader_on_fill_slot (queue_reader | dispatch_reader),
        .fill_active         (fill_active),
        .fill_slot           (active_fill_slot),
        .fill_release        (fill_release),
        .fill_done           (fill_done)
    );

    // SRAMs 0 to 2 hold corners 0 to 2, SRAMs 3 to 9 displacement words 0 to 6
    sram_64x256 u_sram_0 (
        .clk   (clk),
        .ce    (sram_ce[0]),
        .we    (sram_we[0]),
        .addr  (sram_addr[0]),
        .wdata (sram_wdata),
        .rdata (sram_rdata[0])
    );

    sram_64x256 u_sram_1 (
        .clk   (clk),
        .ce    (sram_ce[1]),
        .we    (sram_we[1]),
        .addr  (sram_addr[1]),
        .wdata (sram_wdata),
        .rdata (sram_rdata[1])
    );

    sram_64x256 u_sram_2 (
        .clk   (clk),
        .ce    (sram_ce[2]),
        .we    (sram_we[2]),
        .addr  (sram_addr[2]),
        .wdata (sram_wdata),
        .rdata (sram_rdata[2])
    );

    sram_64x256 #(
        .CLEAR_IDLE (1'b1)
    ) u_sram_3 (
        .clk   (clk),
        .ce    (sram_ce[3]),
        .we    (sram_we[3]),
        .addr  (sram_addr[3]),
        .wdata (sram_wdata),
        .rdata (sram_rdata[3])
    );

    sram_64x256 #(
        .CLEAR_IDLE (1'b1)
    ) u_sram_4 (
        .clk   (clk),
        .ce    (sram_ce[4]),
        .we    (sram_we[4]),
        .addr  (sram_addr[4]),
        .wdata (sram_wdata),
        .rdata (sram_rdata[4])
    );

    sram_64x256 #(
        .CLEAR_IDLE (1'b1)
    ) u_sram_5 (
        .clk   (clk),
        .ce    (sram_ce[5]),
        .we    (sram_we[5]),
        .addr  (sram_addr[5]),
        .wdata (sram_wdata),
        .rdata (sram_rdata[5])
    );

    sram_64x256 #(
        .CLEAR_IDLE (1'b1)
    ) u_sram_6 (
        .clk   (clk),
        .ce    (sram_ce[6]),
        .we    (sram_we[6]),
        .addr  (sram_addr[6]),
        .wdata (sram_wdata),
        .rdata (sram_rdata[6])
    );

    sram_64x256 #(
        .CLEAR_IDLE (1'b1)
    ) u_sram_7 (
        .clk   (clk),
        .ce    (sram_ce[7]),
        .we    (sram_we[7]),
        .addr  (sram_addr[7]),
        .wdata (sram_wdata),
        .rdata (sram_rdata[7])
    );

    sram_64x256 #(
        .CLEAR_IDLE (1'b1)
    ) u_sram_8 (
        .clk   (clk),
        .ce    (sram_ce[8]),
        .we    (sram_we[8]),
        .addr  (sram_addr[8]),
        .wdata (sram_wdata),
        .rdata (sram_rdata[8])
    );

    sram_64x256 #(
        .CLEAR_IDLE (1'b1)
    ) u_sram_9 (
        .clk   (clk),
        .ce    (sram_ce[9]),
        .we    (sram_we[9]),
        .addr  (sram_addr[9]),
        .wdata (sram_wdata),
        .rdata (sram_rdata[9])
    );

    // setup
    logic         setup_out_valid;
    logic         setup_out_valid_copy;
    logic [255:0] setup_beat0;
    logic [255:0] setup_beat1;
    logic [19:0]  setup_ray_id;
    logic [7:0]   setup_exponent;

    baringo_setup u_setup (
        .clk          (clk),
        .rst_n        (rst_setup_n),
        .in_valid     (setup_valid),
        .in_req       (setup_request),
        .in_corner0   (sram_rdata[0][191:0]),
        .in_corner1   (sram_rdata[1][191:0]),
        .in_corner2   (sram_rdata[2][191:0]),
        .in_ready     (setup_ready),
        .out_valid    (setup_out_valid),
        .out_valid_copy (setup_out_valid_copy),
        .out_beat0    (setup_beat0),
        .out_beat1    (setup_beat1),
        .out_ray_id   (setup_ray_id),
        .out_exponent (setup_exponent),
        /* verilator lint_off PINCONNECTEMPTY */
        .out_slot     ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // dispatcher
    logic [252:0] word_data;
    logic         bus_valid;
    logic [3:0]   bus_tile;
    logic [1:0]   bus_kind;
    logic [252:0] bus_data;
    logic [11:0]  pair_credit;
    logic [11:0]  disp_credit;
    logic         order_push;
    logic [3:0]   order_tile;
    logic [19:0]  order_ray_id;
    logic [7:0]   order_exponent;
    logic         order_full;

    // The word SRAMs are read one at a time and their read registers hold zero when not read, so the
    // word of the cycle is the OR of the seven. It is formed down the SRAM column, from SRAM 9 at its
    // north end to SRAM 3, so that one word's wires leave the column in place of seven, and registered
    // at the column's foot: from SRAM 8's read register through the OR to the dispatcher's bus
    // register the routed top missed setup by 85 ps at the slow corner.
    logic [252:0] word_chain [8];

    assign word_chain[7] = '0;

    for (genvar w = 6; w >= 0; w--) begin : g_word
        assign word_chain[w] = word_chain[w + 1] | sram_rdata[w + 3][252:0];
    end

    always_ff @(posedge clk) begin
        word_data <= word_chain[0];
    end

    baringo_dispatch u_dispatch (
        .clk                 (clk),
        .rst_n               (rst_dispatch_n),
        .rst_rotation_n      (rst_rotation_n),
        .rst_stream_n        (rst_stream_n),
        .scan_en             (scan_en),
        .setup_start         (setup_start),
        .setup_start_slot    (setup_start_slot),
        .setup_room          (setup_room),
        .setup_out_valid     (setup_out_valid),
        .setup_out_valid_copy (setup_out_valid_copy),
        .setup_beat0         (setup_beat0),
        .setup_beat1         (setup_beat1),
        .setup_ray_id        (setup_ray_id),
        .setup_exponent      (setup_exponent),
        .tile_mask           (tile_mask),
        .sram_word_read      (sram_word_read),
        .sram_word_slot      (sram_word_slot),
        .word_data           (word_data),
        .bus_valid           (bus_valid),
        .bus_tile            (bus_tile),
        .bus_kind            (bus_kind),
        .bus_data            (bus_data),
        .pair_credit         (pair_credit),
        .disp_credit         (disp_credit),
        .order_push          (order_push),
        .order_tile          (order_tile),
        .order_ray_id        (order_ray_id),
        .order_exponent      (order_exponent),
        .order_full          (order_full),
        .fill_slot           (active_fill_slot),
        .pairs_present       (dispatch_pairs),
        .reader_on_fill_slot (dispatch_reader)
    );

    // tile bus relay in the band, between the bus register and the column registers
    logic         relay_valid;
    logic [3:0]   relay_tile;
    logic [1:0]   relay_kind;
    logic [252:0] relay_data;

    baringo_bus_relay u_relay (
        .clk         (clk),
        .rst_n       (rst_relay_n),
        .scan_en     (scan_en),
        .bus_valid   (bus_valid),
        .bus_tile    (bus_tile),
        .bus_kind    (bus_kind),
        .bus_data    (bus_data),
        .relay_valid (relay_valid),
        .relay_tile  (relay_tile),
        .relay_kind  (relay_kind),
        .relay_data  (relay_data)
    );

    // column registers, tile t in column t % 4 and row t / 4
    logic         column_bus_valid [4];
    logic [3:0]   column_bus_tile [4];
    logic [1:0]   column_bus_kind [4];
    logic [252:0] column_bus_data [4];
    logic         column_tile_rst_n [4];
    logic [11:0]  tile_pair_credit;
    logic [11:0]  tile_disp_credit;
    logic [11:0]  tile_link_valid;
    logic [767:0] tile_link_data;
    logic [11:0]  tile_link_ack;
    logic [11:0]  link_valid;
    logic [767:0] link_data;
    logic [11:0]  link_ack;

    baringo_column #(
        .COLUMN (2'd0)
    ) u_column_0 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .bus_valid        (relay_valid),
        .bus_tile         (relay_tile),
        .bus_kind         (relay_kind),
        .bus_data         (relay_data),
        .column_bus_valid (column_bus_valid[0]),
        .column_bus_tile  (column_bus_tile[0]),
        .column_bus_kind  (column_bus_kind[0]),
        .column_bus_data  (column_bus_data[0]),
        .tile_pair_credit ({tile_pair_credit[8], tile_pair_credit[4], tile_pair_credit[0]}),
        .tile_disp_credit ({tile_disp_credit[8], tile_disp_credit[4], tile_disp_credit[0]}),
        .tile_link_valid  ({tile_link_valid[8], tile_link_valid[4], tile_link_valid[0]}),
        .tile_link_data   ({tile_link_data[575:512], tile_link_data[319:256], tile_link_data[63:0]}),
        .tile_link_ack    ({tile_link_ack[8], tile_link_ack[4], tile_link_ack[0]}),
        .pair_credit      ({pair_credit[8], pair_credit[4], pair_credit[0]}),
        .disp_credit      ({disp_credit[8], disp_credit[4], disp_credit[0]}),
        .link_valid       ({link_valid[8], link_valid[4], link_valid[0]}),
        .link_data        ({link_data[575:512], link_data[319:256], link_data[63:0]}),
        .link_ack         ({link_ack[8], link_ack[4], link_ack[0]}),
        .tile_rst_n       (column_tile_rst_n[0])
    );

    baringo_column #(
        .COLUMN (2'd1)
    ) u_column_1 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .bus_valid        (relay_valid),
        .bus_tile         (relay_tile),
        .bus_kind         (relay_kind),
        .bus_data         (relay_data),
        .column_bus_valid (column_bus_valid[1]),
        .column_bus_tile  (column_bus_tile[1]),
        .column_bus_kind  (column_bus_kind[1]),
        .column_bus_data  (column_bus_data[1]),
        .tile_pair_credit ({tile_pair_credit[9], tile_pair_credit[5], tile_pair_credit[1]}),
        .tile_disp_credit ({tile_disp_credit[9], tile_disp_credit[5], tile_disp_credit[1]}),
        .tile_link_valid  ({tile_link_valid[9], tile_link_valid[5], tile_link_valid[1]}),
        .tile_link_data   ({tile_link_data[639:576], tile_link_data[383:320], tile_link_data[127:64]}),
        .tile_link_ack    ({tile_link_ack[9], tile_link_ack[5], tile_link_ack[1]}),
        .pair_credit      ({pair_credit[9], pair_credit[5], pair_credit[1]}),
        .disp_credit      ({disp_credit[9], disp_credit[5], disp_credit[1]}),
        .link_valid       ({link_valid[9], link_valid[5], link_valid[1]}),
        .link_data        ({link_data[639:576], link_data[383:320], link_data[127:64]}),
        .link_ack         ({link_ack[9], link_ack[5], link_ack[1]}),
        .tile_rst_n       (column_tile_rst_n[1])
    );

    baringo_column #(
        .COLUMN (2'd2)
    ) u_column_2 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .bus_valid        (relay_valid),
        .bus_tile         (relay_tile),
        .bus_kind         (relay_kind),
        .bus_data         (relay_data),
        .column_bus_valid (column_bus_valid[2]),
        .column_bus_tile  (column_bus_tile[2]),
        .column_bus_kind  (column_bus_kind[2]),
        .column_bus_data  (column_bus_data[2]),
        .tile_pair_credit ({tile_pair_credit[10], tile_pair_credit[6], tile_pair_credit[2]}),
        .tile_disp_credit ({tile_disp_credit[10], tile_disp_credit[6], tile_disp_credit[2]}),
        .tile_link_valid  ({tile_link_valid[10], tile_link_valid[6], tile_link_valid[2]}),
        .tile_link_data   ({tile_link_data[703:640], tile_link_data[447:384], tile_link_data[191:128]}),
        .tile_link_ack    ({tile_link_ack[10], tile_link_ack[6], tile_link_ack[2]}),
        .pair_credit      ({pair_credit[10], pair_credit[6], pair_credit[2]}),
        .disp_credit      ({disp_credit[10], disp_credit[6], disp_credit[2]}),
        .link_valid       ({link_valid[10], link_valid[6], link_valid[2]}),
        .link_data        ({link_data[703:640], link_data[447:384], link_data[191:128]}),
        .link_ack         ({link_ack[10], link_ack[6], link_ack[2]}),
        .tile_rst_n       (column_tile_rst_n[2])
    );

    baringo_column #(
        .COLUMN (2'd3)
    ) u_column_3 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .bus_valid        (relay_valid),
        .bus_tile         (relay_tile),
        .bus_kind         (relay_kind),
        .bus_data         (relay_data),
        .column_bus_valid (column_bus_valid[3]),
        .column_bus_tile  (column_bus_tile[3]),
        .column_bus_kind  (column_bus_kind[3]),
        .column_bus_data  (column_bus_data[3]),
        .tile_pair_credit ({tile_pair_credit[11], tile_pair_credit[7], tile_pair_credit[3]}),
        .tile_disp_credit ({tile_disp_credit[11], tile_disp_credit[7], tile_disp_credit[3]}),
        .tile_link_valid  ({tile_link_valid[11], tile_link_valid[7], tile_link_valid[3]}),
        .tile_link_data   ({tile_link_data[767:704], tile_link_data[511:448], tile_link_data[255:192]}),
        .tile_link_ack    ({tile_link_ack[11], tile_link_ack[7], tile_link_ack[3]}),
        .pair_credit      ({pair_credit[11], pair_credit[7], pair_credit[3]}),
        .disp_credit      ({disp_credit[11], disp_credit[7], disp_credit[3]}),
        .link_valid       ({link_valid[11], link_valid[7], link_valid[3]}),
        .link_data        ({link_data[767:704], link_data[511:448], link_data[255:192]}),
        .link_ack         ({link_ack[11], link_ack[7], link_ack[3]}),
        .tile_rst_n       (column_tile_rst_n[3])
    );

    // tiles
    baringo_tile u_tile_0 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[0]),
        .tile_id     (4'd0),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0]),
        .bus_valid   (column_bus_valid[0]),
        .bus_tile    (column_bus_tile[0]),
        .bus_kind    (column_bus_kind[0]),
        .bus_data    (column_bus_data[0]),
        .pair_credit (tile_pair_credit[0]),
        .disp_credit (tile_disp_credit[0]),
        .link_valid  (tile_link_valid[0]),
        .link_data   (tile_link_data[63:0]),
        .link_ack    (tile_link_ack[0])
    );

    baringo_tile u_tile_1 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[1]),
        .tile_id     (4'd1),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4]),
        .bus_valid   (column_bus_valid[1]),
        .bus_tile    (column_bus_tile[1]),
        .bus_kind    (column_bus_kind[1]),
        .bus_data    (column_bus_data[1]),
        .pair_credit (tile_pair_credit[1]),
        .disp_credit (tile_disp_credit[1]),
        .link_valid  (tile_link_valid[1]),
        .link_data   (tile_link_data[127:64]),
        .link_ack    (tile_link_ack[1])
    );

    baringo_tile u_tile_2 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[2]),
        .tile_id     (4'd2),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8]),
        .bus_valid   (column_bus_valid[2]),
        .bus_tile    (column_bus_tile[2]),
        .bus_kind    (column_bus_kind[2]),
        .bus_data    (column_bus_data[2]),
        .pair_credit (tile_pair_credit[2]),
        .disp_credit (tile_disp_credit[2]),
        .link_valid  (tile_link_valid[2]),
        .link_data   (tile_link_data[191:128]),
        .link_ack    (tile_link_ack[2])
    );

    baringo_tile u_tile_3 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[3]),
        .tile_id     (4'd3),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12]),
        .bus_valid   (column_bus_valid[3]),
        .bus_tile    (column_bus_tile[3]),
        .bus_kind    (column_bus_kind[3]),
        .bus_data    (column_bus_data[3]),
        .pair_credit (tile_pair_credit[3]),
        .disp_credit (tile_disp_credit[3]),
        .link_valid  (tile_link_valid[3]),
        .link_data   (tile_link_data[255:192]),
        .link_ack    (tile_link_ack[3])
    );

    baringo_tile u_tile_4 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[0]),
        .tile_id     (4'd4),
        .scan_en     (scan_en),
        .scan_in     (scan_in[19:16]),
        .scan_out    (scan_out[19:16]),
        .bus_valid   (column_bus_valid[0]),
        .bus_tile    (column_bus_tile[0]),
        .bus_kind    (column_bus_kind[0]),
        .bus_data    (column_bus_data[0]),
        .pair_credit (tile_pair_credit[4]),
        .disp_credit (tile_disp_credit[4]),
        .link_valid  (tile_link_valid[4]),
        .link_data   (tile_link_data[319:256]),
        .link_ack    (tile_link_ack[4])
    );

    baringo_tile u_tile_5 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[1]),
        .tile_id     (4'd5),
        .scan_en     (scan_en),
        .scan_in     (scan_in[23:20]),
        .scan_out    (scan_out[23:20]),
        .bus_valid   (column_bus_valid[1]),
        .bus_tile    (column_bus_tile[1]),
        .bus_kind    (column_bus_kind[1]),
        .bus_data    (column_bus_data[1]),
        .pair_credit (tile_pair_credit[5]),
        .disp_credit (tile_disp_credit[5]),
        .link_valid  (tile_link_valid[5]),
        .link_data   (tile_link_data[383:320]),
        .link_ack    (tile_link_ack[5])
    );

    baringo_tile u_tile_6 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[2]),
        .tile_id     (4'd6),
        .scan_en     (scan_en),
        .scan_in     (scan_in[27:24]),
        .scan_out    (scan_out[27:24]),
        .bus_valid   (column_bus_valid[2]),
        .bus_tile    (column_bus_tile[2]),
        .bus_kind    (column_bus_kind[2]),
        .bus_data    (column_bus_data[2]),
        .pair_credit (tile_pair_credit[6]),
        .disp_credit (tile_disp_credit[6]),
        .link_valid  (tile_link_valid[6]),
        .link_data   (tile_link_data[447:384]),
        .link_ack    (tile_link_ack[6])
    );

    baringo_tile u_tile_7 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[3]),
        .tile_id     (4'd7),
        .scan_en     (scan_en),
        .scan_in     (scan_in[31:28]),
        .scan_out    (scan_out[31:28]),
        .bus_valid   (column_bus_valid[3]),
        .bus_tile    (column_bus_tile[3]),
        .bus_kind    (column_bus_kind[3]),
        .bus_data    (column_bus_data[3]),
        .pair_credit (tile_pair_credit[7]),
        .disp_credit (tile_disp_credit[7]),
        .link_valid  (tile_link_valid[7]),
        .link_data   (tile_link_data[511:448]),
        .link_ack    (tile_link_ack[7])
    );

    baringo_tile u_tile_8 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[0]),
        .tile_id     (4'd8),
        .scan_en     (scan_en),
        .scan_in     (scan_in[35:32]),
        .scan_out    (scan_out[35:32]),
        .bus_valid   (column_bus_valid[0]),
        .bus_tile    (column_bus_tile[0]),
        .bus_kind    (column_bus_kind[0]),
        .bus_data    (column_bus_data[0]),
        .pair_credit (tile_pair_credit[8]),
        .disp_credit (tile_disp_credit[8]),
        .link_valid  (tile_link_valid[8]),
        .link_data   (tile_link_data[575:512]),
        .link_ack    (tile_link_ack[8])
    );

    baringo_tile u_tile_9 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[1]),
        .tile_id     (4'd9),
        .scan_en     (scan_en),
        .scan_in     (scan_in[39:36]),
        .scan_out    (scan_out[39:36]),
        .bus_valid   (column_bus_valid[1]),
        .bus_tile    (column_bus_tile[1]),
        .bus_kind    (column_bus_kind[1]),
        .bus_data    (column_bus_data[1]),
        .pair_credit (tile_pair_credit[9]),
        .disp_credit (tile_disp_credit[9]),
        .link_valid  (tile_link_valid[9]),
        .link_data   (tile_link_data[639:576]),
        .link_ack    (tile_link_ack[9])
    );

    baringo_tile u_tile_10 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[2]),
        .tile_id     (4'd10),
        .scan_en     (scan_en),
        .scan_in     (scan_in[43:40]),
        .scan_out    (scan_out[43:40]),
        .bus_valid   (column_bus_valid[2]),
        .bus_tile    (column_bus_tile[2]),
        .bus_kind    (column_bus_kind[2]),
        .bus_data    (column_bus_data[2]),
        .pair_credit (tile_pair_credit[10]),
        .disp_credit (tile_disp_credit[10]),
        .link_valid  (tile_link_valid[10]),
        .link_data   (tile_link_data[703:640]),
        .link_ack    (tile_link_ack[10])
    );

    baringo_tile u_tile_11 (
        .clk         (clk),
        .rst_n       (column_tile_rst_n[3]),
        .tile_id     (4'd11),
        .scan_en     (scan_en),
        .scan_in     (scan_in[47:44]),
        .scan_out    (scan_out[47:44]),
        .bus_valid   (column_bus_valid[3]),
        .bus_tile    (column_bus_tile[3]),
        .bus_kind    (column_bus_kind[3]),
        .bus_data    (column_bus_data[3]),
        .pair_credit (tile_pair_credit[11]),
        .disp_credit (tile_disp_credit[11]),
        .link_valid  (tile_link_valid[11]),
        .link_data   (tile_link_data[767:704]),
        .link_ack    (tile_link_ack[11])
    );

    // merge unit and result port
    baringo_merge u_merge (
        .clk            (clk),
        .rst_n          (rst_merge_n),
        .rst_port_n     (rst_res_port_n),
        .order_push     (order_push),
        .order_tile     (order_tile),
        .order_ray_id   (order_ray_id),
        .order_exponent (order_exponent),
        .link_valid     (link_valid),
        .link_data      (link_data),
        .res_ready      (res_ready),
        .order_full     (order_full),
        .link_ack       (link_ack),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_done       (result_done)
    );

    // Top chains 48 to 63 are stitched in the layout.
    assign scan_out[63:48] = 16'd0;

endmodule
