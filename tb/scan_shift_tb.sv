// Scan shift through every chain of a tile or top netlist, checked bit by bit at scan_out
`timescale 1ns/1ps

module scan_shift_tb;

  // TOP_LEVEL 0 takes baringo_tile with its four chains, 1 takes baringo with all 64.
  parameter bit TOP_LEVEL = 1'b0;
  localparam int CHAINS = TOP_LEVEL ? 64 : 4;
  localparam int TILE_CHAINS = 4;
  localparam int PATTERN_BITS = 256;
  localparam real PERIOD_NS = 5.0;

  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Clocks shift at 200 MHz, one domain at a time, so that a chain holding a register of the
  // other clock does not shift. The enables change only while the tester clock is low.
  logic tester_clk = 1'b0;
  logic clk_on = 1'b0;
  logic hclk_on = 1'b0;
  wire clk;
  wire hclk;

  always #(PERIOD_NS / 2.0) tester_clk = ~tester_clk;
  assign clk = tester_clk & clk_on;
  assign hclk = tester_clk & hclk_on;

  if (TOP_LEVEL) begin : g_top
    baringo dut (
      .clk(clk),
      .rst_n(1'b1),
      .req_valid(1'b0),
      .req_ready(),
      .req_data(288'd0),
      .fill_valid(1'b0),
      .fill_ready(),
      .fill_slot(6'd0),
      .fill_beat(4'd0),
      .fill_data(256'd0),
      .res_valid(),
      .res_ready(1'b0),
      .res_data(),
      .hclk(hclk),
      .hresetn(1'b1),
      .hsel(1'b0),
      .htrans(2'b00),
      .hwrite(1'b0),
      .hsize(3'd2),
      .haddr(32'd0),
      .hwdata(32'd0),
      .hready(1'b1),
      .hreadyout(),
      .hrdata(),
      .hresp(),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_tile
    baringo_tile dut (
      .clk(clk),
      .rst_n(1'b1),
      .tile_id(4'd0),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .bus_valid(1'b0),
      .bus_tile(4'd0),
      .bus_kind(2'd0),

      .bus_data(253'd0),
      .pair_credit(),
      .disp_credit(),
      .link_valid(),
      .link_data(),
      .link_ack(1'b0)
    );
  end

  // chain lengths and clocks
  // From the layout's chain reports: lines "chain N [clock NAME] length L ...". At the top, chain
  // 4t + c runs through chain c of tile t, on clk.
  int length [CHAINS];
  bit on_hclk [CHAINS];

  task automatic read_chains(string file, bit tile_report);
    int handle;
    int chain;
    int count;
    string line;
    handle = $fopen(file, "r");
    if (handle == 0)
      $fatal(1, "scan: cannot open the chain report %s", file);
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d", chain) != 1)
        continue;
      count = -1;
      for (int i = 0; i + 7 <= line.len(); i++)
        if (line.substr(i, i + 6) == "length ")
          void'($sscanf(line.substr(i + 7, line.len() - 1), "%d", count));
      if (count <= 0)
        $fatal(1, "scan: no length in %s: %s", file, line);
      if (tile_report) begin
        if (chain >= TILE_CHAINS)
          $fatal(1, "scan: tile chain %0d in %s", chain, file);
        for (int t = 0; t < CHAINS / TILE_CHAINS; t++)
          if (!TOP_LEVEL || t < 12)
            length[t * TILE_CHAINS + chain] = count;
      end else begin
        if (chain < 48 || chain >= CHAINS)
          $fatal(1, "scan: top chain %0d in %s", chain, file);
        length[chain] = count;
        for (int i = 0; i + 11 <= line.len(); i++)
          if (line.substr(i, i + 10) == "clock hclk ")
            on_hclk[chain] = 1'b1;
      end
    end
    $fclose(handle);
  endtask

  // patterns
  // Each chain gets its own pseudo-random stream, so a chain joined to another shows.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  function automatic logic [PATTERN_BITS-1:0] make_pattern(int chain);
    logic [31:0] state;
    logic [PATTERN_BITS-1:0] bits;
    state = 32'h9E37_79B9 ^ (32'(chain) * 32'h85EB_CA6B);
    for (int i = 0; i < PATTERN_BITS; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      bits[i] = state[0];
    end
    return bits;
  endfunction

  int longest = 0;
  int shortest = 0;
  int total_cycles = 0;
  int errors = 0;
  int checked = 0;
  int first_bad [CHAINS];

  initial begin
    string file;
    int cycles;
    logic expected;
    logic seen;
    int bit_index;

    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      on_hclk[c] = 1'b0;
      first_bad[c] = -1;
      pattern[c] = make_pattern(c);
    end
    if (!$value$plusargs("tile_chains=%s", file))
      $fatal(1, "scan: no +tile_chains report");
    read_chains(file, 1'b1);
    if (TOP_LEVEL) begin
      if (!$value$plusargs("top_chains=%s", file))
        $fatal(1, "scan: no +top_chains report");
      read_chains(file, 1'b0);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0)
        $fatal(1, "scan: chain %0d is in no report", c);
      if (length[c] > longest)
        longest = length[c];
      if (shortest == 0 || length[c] < shortest)
        shortest = length[c];
    end
    $display("scan: %0d chains, %0d to %0d flops, %0d pattern bits each", CHAINS, shortest, longest, PATTERN_BITS);

    // Bit k goes in before edge k + 1 and leaves the chain's last register after edge k + L,
    // inverted once for every register of the chain.
    for (int domain = 0; domain < 2; domain++) begin
      cycles = 0;
      for (int c = 0; c < CHAINS; c++)
        if (on_hclk[c] == domain[0] && length[c] + PATTERN_BITS > cycles)
          cycles = length[c] + PATTERN_BITS;
      if (cycles == 0)
        continue;
      @(negedge tester_clk);
      clk_on = domain == 0;
      hclk_on = domain == 1;
      for (int n = 0; n < cycles; n++) begin
        for (int c = 0; c < CHAINS; c++)
          scan_in[c] = n < PATTERN_BITS && on_hclk[c] == domain[0] ? pattern[c][n] : 1'b0;
        @(posedge tester_clk);
        #(PERIOD_NS / 2.0);
        for (int c = 0; c < CHAINS; c++) begin
          bit_index = n + 1 - length[c];
          if (on_hclk[c] != domain[0] || bit_index < 0 || bit_index >= PATTERN_BITS)
            continue;
          expected = pattern[c][bit_index] ^ length[c][0];
          seen = scan_out[c];
          checked++;
          if (seen !== expected) begin
            errors++;
            if (first_bad[c] < 0) begin
              first_bad[c] = bit_index;
              $display("scan: chain %0d, bit %0d of %0d flops: scan_out %b, expected %b", c, bit_index, length[c], seen, expected);
            end
          end
        end
      end
      total_cycles += cycles;
    end

    for (int c = 0; c < CHAINS; c++)
      if (first_bad[c] >= 0)
        $error("scan: chain %0d (%0d flops) does not shift, first wrong bit %0d", c, length[c], first_bad[c]);
    $display("scan: %0d bits checked over %0d chains in %0d cycles, %0d wrong", checked, CHAINS, total_cycles, errors);
    if (errors == 0 && checked == CHAINS * PATTERN_BITS)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
