// AHB-Lite configuration slave on hclk, zero wait states, with the fabric-side ends of the CTRL
// and status crossings. hresetn is the synchronous reset of this domain. Reads return the register
// in the data phase, and a CTRL write takes effect at the end of its data phase. STATUS, PAIRS and
// FILLS read shadow registers that take each status copy from the compute side.
module baringo_ahb (
    input  logic         hclk,
    input  logic         hresetn,

    // AHB-Lite slave
    // only haddr[7:0] is decoded, and htrans[0] does not matter to a zero-wait slave
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         hsel,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  haddr,
    input  logic [31:0]  hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         hready,
    output logic         hreadyout,
    output logic [31:0]  hrdata,
    output logic         hresp,

    // CTRL to the compute clock domain
    output logic         ctrl_toggle,
    output logic [12:0]  ctrl_word,
    input  logic         ctrl_ack,

    // status copy from the compute clock domain
    input  logic         status_toggle,
    input  logic [71:0]  status_word,
    output logic         status_ack
);

    localparam logic [31:0] ID_VALUE = 32'h4254_0c01;

    localparam logic [5:0] ADDR_ID = 6'h00;
    localparam logic [5:0] ADDR_CTRL = 6'h01;
    localparam logic [5:0] ADDR_STATUS = 6'h02;
    localparam logic [5:0] ADDR_PAIRS = 6'h03;
    localparam logic [5:0] ADDR_FILLS = 6'h04;

    assign hreadyout = 1'b1;
    assign hresp = 1'b0;

    // address phase
    logic       data_valid;
    logic       data_write;
    logic [5:0] data_addr;
    logic [1:0] data_size;
    logic [1:0] data_lane;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            data_valid <= 1'b0;
        end else if (hready) begin
            data_valid <= hsel & htrans[1];
        end
    end

    always_ff @(posedge hclk) begin
        if (hready && hsel && htrans[1]) begin
            data_write <= hwrite;
            data_addr <= haddr[7:2];
            data_size <= (hsize[2] | (hsize[1] & hsize[0])) ? 2'd2 : hsize[1:0];
            data_lane <= haddr[1:0];
        end
    end

    // byte lanes of the write that hold CTRL bits
    logic write_byte0;
    logic write_byte2;
    logic write_byte3;

    always_comb begin
        case (data_size)
            2'd0: begin
                write_byte0 = (data_lane == 2'd0);
                write_byte2 = (data_lane == 2'd2);
                write_byte3 = (data_lane == 2'd3);
            end
            2'd1: begin
                write_byte0 = ~data_lane[1];
                write_byte2 = data_lane[1];
                write_byte3 = data_lane[1];
            end
            default: begin
                write_byte0 = 1'b1;
                write_byte2 = 1'b1;
                write_byte3 = 1'b1;
            end
        endcase
    end

    // CTRL
    logic        ctrl_enable;
    logic [11:0] ctrl_tiles;
    logic        ctrl_write;

    assign ctrl_write = data_valid & data_write & (data_addr == ADDR_CTRL);

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            ctrl_enable <= 1'b1;
            ctrl_tiles <= 12'hfff;
        end else if (ctrl_write) begin
            if (write_byte0) begin
                ctrl_enable <= hwdata[0];
            end
            if (write_byte2) begin
                ctrl_tiles[7:0] <= hwdata[23:16];
            end
            if (write_byte3) begin
                ctrl_tiles[11:8] <= hwdata[27:24];
            end
        end
    end

    // status shadow registers
    logic        status_toggle_sync;
    logic        status_seen;
    logic [71:0] status_shadow;

    sync_2ff u_status_sync (
        .clk (hclk),
        .d   (status_toggle),
        .q   (status_toggle_sync)
    );

    // no reset here, so that hresetn never makes a toggle step of its own
    always_ff @(posedge hclk) begin
        status_seen <= status_toggle_sync;
    end

    assign status_ack = status_seen;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            status_shadow <= 72'd0;
        end else if (status_toggle_sync ^ status_seen) begin
            status_shadow <= status_word;
        end
    end

    // read data
    always_comb begin
        hrdata = 32'd0;
        if (data_valid && !data_write) begin
            case (data_addr)
                ADDR_ID: hrdata = ID_VALUE;
                ADDR_CTRL: hrdata = {4'd0, ctrl_tiles, 15'd0, ctrl_enable};
                ADDR_STATUS: hrdata = {15'd0, status_shadow[7], 2'd0, status_shadow[6:1], 7'd0, status_shadow[0]};
                ADDR_PAIRS: hrdata = status_shadow[39:8];
                ADDR_FILLS: hrdata = status_shadow[71:40];
                default: hrdata = 32'd0;
            endcase
        end
    end

    // CTRL send
    logic       ctrl_ack_sync;
    logic [1:0] settle;
    logic       ctrl_free;

    sync_2ff u_ctrl_ack_sync (
        .clk (hclk),
        .d   (ctrl_ack),
        .q   (ctrl_ack_sync)
    );

    // After hresetn the toggle may have stepped back under the compute side's synchronizer. The word
    // is held for four cycles, longer than that side takes to see the step and answer, before it is
    // loaded again.
    assign ctrl_free = (ctrl_ack_sync == ctrl_toggle) & (settle == 2'd3);

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            ctrl_toggle <= 1'b0;
            settle <= 2'd0;
        end else begin
            if (settle != 2'd3) begin
                settle <= settle + 2'd1;
            end
            if (ctrl_free) begin
                ctrl_toggle <= ~ctrl_toggle;
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (hresetn && ctrl_free) begin
            ctrl_word <= {ctrl_tiles, ctrl_enable};
        end
    end

endmodule
