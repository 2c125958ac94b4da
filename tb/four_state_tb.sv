// Four-state run of the top from an unknown start, with no control output unknown after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_NS = 0.7407;
  localparam real HCLK_NS = 2.5;
  localparam real DRIVE_DELAY = 0.05;
  localparam int RESET_CYCLES = 16;
  localparam int QUIET_EDGE = 4;
  localparam int PORT_TIMEOUT = 4000;
  localparam int STATUS_READS = 60;
  localparam int REPORT_LIMIT = 10;
  localparam logic [31:0] ID_VALUE = 32'h4254_0C01;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0FFF_0001;

  // clocks, asynchronous to each other
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CLK_NS / 2.0) clk = ~clk;
  initial begin
    #0.3;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // Every input is known from the start, with both resets asserted.
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  wire req_ready;
  logic [287:0] req_data = '0;
  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [5:0] fill_slot = '0;
  logic [3:0] fill_beat = '0;
  logic [255:0] fill_data = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [95:0] res_data;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] haddr = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [63:0] scan_in = '0;
  wire [63:0] scan_out;

  baringo dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .haddr(haddr),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  int errors = 0;
  longint clk_samples = 0;
  longint hclk_samples = 0;
  int results = 0;
  int reads = 0;
  int fall_edges = 0;
  bit hclk_checked = 1'b0;

  function automatic void report_error(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("four-state: %s at %0.3f ns", text, $realtime);
  endfunction

  // control outputs
  // The compute side's are known from the fourth clk edge after rst_n falls, the fabric side's
  // from the first hclk edge with hresetn low.
  always @(posedge clk)
    fall_edges++;

  always @(negedge clk) begin
    if (fall_edges >= QUIET_EDGE) begin
      clk_samples++;
      if ($isunknown({req_ready, fill_ready, res_valid}))
        report_error($sformatf("req_ready %b fill_ready %b res_valid %b", req_ready, fill_ready, res_valid));
    end
  end

  always @(posedge hclk)
    if (!hresetn)
      hclk_checked <= 1'b1;

  always @(negedge hclk) begin
    if (hclk_checked) begin
      hclk_samples++;
      if ($isunknown({hreadyout, hresp}))
        report_error($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  // case files
  logic [31:0] count_word [0:0];
  logic [2567:0] fill_table [0:0];
  logic [479:0] pair_table [0:15];
  int pair_count;

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    count_word[0] = '1;
    $readmemh({base, ".count.hex"}, count_word);
    if (count_word[0][31:16] != 16'd1 || count_word[0][15:0] == 16'd0 || count_word[0][15:0] > 16'd16)
      $fatal(1, "four-state: %s.count.hex must give one fill and 1 to 16 pairs", base);
    pair_count = int'(count_word[0][15:0]);
    $readmemh({base, ".fill.hex"}, fill_table);
    $readmemh({base, ".pair.hex"}, pair_table);
  endtask

  // AHB-Lite reads, one at a time
  task automatic ahb_read(logic [31:0] addr, output logic [31:0] value);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = addr;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    value = hrdata;
    reads++;
    if ($isunknown(value))
      report_error($sformatf("hrdata %h in the data phase of a read of %02h", value, addr[7:0]));
  endtask

  task automatic expect_read(string what, logic [31:0] addr, logic [31:0] expected);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected)
      report_error($sformatf("%s read %h, expected %h", what, value, expected));
  endtask

  task automatic poll_read(string what, logic [31:0] addr, logic [31:0] expected);
    logic [31:0] value;
    for (int i = 0; i < STATUS_READS; i++) begin
      ahb_read(addr, value);
      if (value === expected)
        return;
    end
    report_error($sformatf("%s read %h, expected %h within %0d reads", what, value, expected, STATUS_READS));
  endtask

  // compute side handshakes
  localparam int REQ_READY = 0;
  localparam int FILL_READY = 1;
  localparam int RES_VALID = 2;

  task automatic wait_high(int which, string what);
    int waited;
    logic level;
    waited = 0;
    forever begin
      case (which)
        REQ_READY: level = req_ready;
        FILL_READY: level = fill_ready;
        default: level = res_valid;
      endcase
      if (level === 1'b1)
        break;
      @(negedge clk);
      if (++waited > PORT_TIMEOUT)
        $fatal(1, "four-state: %s not high within %0d cycles", what, PORT_TIMEOUT);
    end
  endtask

  task automatic send_fill();
    for (int beat = 0; beat < 10; beat++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      fill_valid = 1'b1;
      fill_slot = fill_table[0][2565:2560];
      fill_beat = 4'(beat);
      fill_data = fill_table[0][beat*256 +: 256];
      @(negedge clk);
      wait_high(FILL_READY, "fill_ready");
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    fill_valid = 1'b0;
  endtask

  task automatic send_pairs();
    for (int i = 0; i < pair_count; i++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      req_valid = 1'b1;
      req_data = pair_table[i][287:0];
      @(negedge clk);
      wait_high(REQ_READY, "req_ready");
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    req_valid = 1'b0;
  endtask

  task automatic take_results();
    logic [95:0] expected;
    while (results < pair_count) begin
      @(negedge clk);
      wait_high(RES_VALID, "res_valid");
      expected = pair_table[results][383:288];
      if (res_data !== expected)
        report_error($sformatf("result %0d is %h, expected %h", results, res_data, expected));
      results++;
    end
  endtask

  // main
  // +bad=compute_reset leaves rst_n high throughout, so that the compute side never resets.
  initial begin
    string bad;
    logic [31:0] value;
    bad = "";
    void'($value$plusargs("bad=%s", bad));
    if (bad == "compute_reset") begin
      rst_n = 1'b1;
    end else if (bad != "") begin
      $fatal(1, "four-state: unknown +bad=%s", bad);
    end
    load_case("latency");

    repeat (RESET_CYCLES)
      @(posedge clk);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    expect_read("ID", 32'h00, ID_VALUE);
    expect_read("CTRL", 32'h04, CTRL_DEFAULT);
    res_ready = 1'b1;
    @(negedge clk);
    wait_high(REQ_READY, "req_ready after the resets");
    send_fill();
    fork
      send_pairs();
      take_results();
    join
    poll_read("PAIRS", 32'h0C, 32'(pair_count));
    poll_read("FILLS", 32'h10, 32'h1);
    repeat (20)
      @(posedge clk);

    $display("four-state: %0d clk and %0d hclk samples of the control outputs, %0d results, %0d reads, %0d errors",
             clk_samples, hclk_samples, results, reads, errors);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
