// Self-checking top-level testbench of baringo, driven by the reference model's case files
`timescale 1ns/1ps

module baringo_tb;

  // limits
  localparam int MAX_PAIRS = 4096;
  localparam int FILL_CARRIES = 12;
  localparam int FILL_PACE = 11;
  localparam int CARRY_PACE = 3;
  localparam int MAX_FILLS = 256;
  localparam int LATENCY_LIMIT = 310;
  localparam real THROUGHPUT_LIMIT = 21.34;
  localparam int TILES = 12;
  localparam int WALK_CYCLES = 256;
  localparam int ROUND_GAP = 21;
  localparam int RESULT_TIMEOUT = 4000;
  localparam int PORT_TIMEOUT = 8000;
  localparam int SETTLE_CYCLES = 100;
  localparam int STATUS_READS = 60;

  // A fill whose beats meet only read conflicts takes well under this many cycles, also with
  // results held back.
  localparam int FILL_HELD_LIMIT = 30;

  // A compute reset tears a slot whose fill may not be written yet. A fill counts as written
  // this many cycles after its beat 9, or the longer time when pairs on the slot were still
  // reading the old contents at its beat 0, because its writes wait for them.
  localparam int WRITE_MARGIN = 64;
  localparam int READER_MARGIN = 1000;

  // register map
  localparam logic [31:0] ADDR_ID = 32'h00;
  localparam logic [31:0] ADDR_CTRL = 32'h04;
  localparam logic [31:0] ADDR_STATUS = 32'h08;
  localparam logic [31:0] ADDR_PAIRS = 32'h0C;
  localparam logic [31:0] ADDR_FILLS = 32'h10;
  localparam logic [31:0] ID_VALUE = 32'h4254_0C01;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0FFF_0001;
  localparam logic [31:0] STATUS_BITS = 32'h0001_3F01;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_FILLING = 32'h0001_0000;

  // slot contents as the ordering rule gives them
  localparam int STATE_A = 0;
  localparam int STATE_B = 1;
  localparam int STATE_TORN = 2;
  localparam int STATE_EMPTY = 3;
  localparam int STATE_SPARE = 4;

  // result ready modes
  localparam int RES_HIGH = 0;
  localparam int RES_LOW = 1;
  localparam int RES_RANDOM = 2;

  // Inputs change shortly after the edge, resets first, so that a valid raised in the cycle
  // a reset ends is seen at the first edge after it.
  localparam real RESET_DELAY = 0.02;
  localparam real DRIVE_DELAY = 0.05;
  localparam real HRESET_DELAY = 0.05;
  localparam real AHB_DELAY = 0.1;

  // clocks
  real clk_period_ns = 0.7407;
  real hclk_period_ns = 2.5;
  int clk_high_ps = 370;
  int clk_low_ps = 371;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = int'(clk_period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    forever begin
      #(clk_low_ps * 0.001) clk = 1'b1;
      #(clk_high_ps * 0.001) clk = 1'b0;
    end
  end

  // hclk starts out of phase with clk, the two are asynchronous. While hclk_locked is set, hclk
  // follows clk 0.1 ns late instead, so that the status rounds repeat with a fixed period.
  bit hclk_locked = 1'b0;

  initial begin
    #0.3;
    forever begin
      #(hclk_period_ns / 2.0);
      if (!hclk_locked)
        hclk = ~hclk;
    end
  end

  always @(clk)
    if (hclk_locked)
      hclk <= #0.1 clk;

  // design ports
  logic rst_n = 1'b1;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [287:0] req_data = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [5:0] fill_slot = '0;
  logic [3:0] fill_beat = '0;
  logic [255:0] fill_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [95:0] res_data;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] haddr = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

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

  // random numbers, independent of the simulator's seed
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  // run state
  string test_name = "normal";
  string case_name = "normal";
  longint cycle = 0;
  int errors = 0;
  int error_limit = 5;
  bit started = 1'b0;

  function automatic void fail(string text);
    $display("BENCH FAIL %s, cycle %0d: %s", test_name, cycle, text);
    $finish;
  endfunction

  function automatic void report_error(string text);
    errors++;
    $display("ERROR %s, cycle %0d: %s", test_name, cycle, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s: %0d errors, stopped at the limit", test_name, errors);
      $finish;
    end
  endfunction

  function automatic real fp32_value(logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:23] == 8'h00)
      return 0.0;
    wide = {bits[31], bits[30:23] == 8'hFF ? 11'h7FF : 11'(bits[30:23]) + 11'd896, bits[22:0], 29'h0};
    return $bitstoreal(wide);
  endfunction

  function automatic string describe(logic [95:0] result);
    return $sformatf("ray %05h hit %0d back %0d t %08h (%g) index %0d u %04h v %04h reserved %0d",
                     result[19:0], result[20], result[21], result[53:22], fp32_value(result[53:22]),
                     result[61:54], result[77:62], result[93:78], result[95:94]);
  endfunction

  // case files
  logic [31:0] count_word [0:0];
  logic [2567:0] fill_table [0:MAX_FILLS-1];
  logic [479:0] pair_table [0:MAX_PAIRS-1];
  int fill_count = 0;
  int pair_count = 0;
  int slot_fill_a [64];
  int slot_fill_b [64];
  int slot_pairs [64];

  task automatic load_case(string name);
    string base;
    int slot;
    base = {"tests/cases/", name};
    count_word[0] = '1;
    for (int i = 0; i < MAX_FILLS; i++)
      fill_table[i] = '1;
    for (int i = 0; i < MAX_PAIRS; i++)
      pair_table[i] = '1;
    for (int s = 0; s < 64; s++) begin
      slot_fill_a[s] = -1;
      slot_fill_b[s] = -1;
      slot_pairs[s] = 0;
    end

    $readmemh({base, ".count.hex"}, count_word);
    if (count_word[0] == '1)
      fail($sformatf("%s.count.hex is missing or empty", base));
    fill_count = int'(count_word[0][31:16]);
    pair_count = int'(count_word[0][15:0]);
    if (fill_count > MAX_FILLS || pair_count > MAX_PAIRS || pair_count == 0)
      fail($sformatf("%s.count.hex gives %0d fills and %0d pairs, outside what the bench holds", base, fill_count, pair_count));
    if (fill_count > 0)
      $readmemh({base, ".fill.hex"}, fill_table);
    $readmemh({base, ".pair.hex"}, pair_table);

    // every line present and consistent
    for (int i = 0; i < fill_count; i++) begin
      slot = int'(fill_table[i][2565:2560]);
      case (fill_table[i][2567:2566])
        2'd0: slot_fill_a[slot] = i;
        2'd1: slot_fill_b[slot] = i;
        default: fail($sformatf("%s.fill.hex line %0d is missing or has version %0d", base, i, fill_table[i][2567:2566]));
      endcase
    end
    for (int i = 0; i < pair_count; i++) begin
      slot = int'(pair_table[i][267:262]);
      if (pair_table[i][383:382] != 2'b00 || pair_table[i][479:478] != 2'b00)
        fail($sformatf("%s.pair.hex line %0d is missing or sets reserved result bits", base, i));
      if (pair_table[i][307:288] != pair_table[i][287:268] || pair_table[i][403:384] != pair_table[i][287:268])
        fail($sformatf("%s.pair.hex line %0d: expected ray ID differs from the request's", base, i));
      if (slot_fill_a[slot] < 0)
        fail($sformatf("%s.pair.hex line %0d uses slot %0d, which no version-A fill loads", base, i, slot));
      if (slot_fill_b[slot] < 0 && pair_table[i][479:384] != pair_table[i][383:288])
        fail($sformatf("%s.pair.hex line %0d gives a version-B result for slot %0d, which has no version-B fill", base, i, slot));
      slot_pairs[slot]++;
    end
    $display("case %s: %0d fills, %0d pairs", name, fill_count, pair_count);
  endtask

  // samples of the design's outputs, taken mid-cycle where they are stable
  logic seen_req_ready = 1'b0;
  logic seen_fill_ready = 1'b0;
  logic seen_res_valid = 1'b0;
  logic [95:0] seen_res_data = '0;

  always @(negedge clk) begin
    seen_req_ready = req_ready;
    seen_fill_ready = fill_ready;
    seen_res_valid = res_valid;
    seen_res_data = res_data;
  end

  logic seen_hreadyout = 1'b1;
  logic seen_hresp = 1'b0;
  logic [31:0] seen_hrdata = '0;

  always @(negedge hclk) begin
    seen_hreadyout = hreadyout;
    seen_hresp = hresp;
    seen_hrdata = hrdata;
  end

  // scoreboard
  typedef struct packed {
    logic [95:0] expected;
    logic [31:0] index;
    logic [63:0] accepted;
    logic [5:0] slot;
    logic [2:0] state;
  } pending_t;

  pending_t pending [$];
  int slot_state [64];
  longint slot_beat0_edge [64];
  longint slot_pair_edge [64];
  longint slot_earlier_pair_edge [64];
  longint slot_written_edge [64];
  bit slot_old_readers [64];
  int slot_source [64];
  longint result_edges [$];
  realtime result_times [$];

  bit req_fire = 1'b0;
  bit fill_fire = 1'b0;
  bit res_fire = 1'b0;
  int req_index = -1;
  bit req_cut = 1'b0;
  int fill_tag = STATE_A;
  int fill_source = 0;

  int fall_edges = 1000000;
  longint reset_edge_transfers = 0;
  int rise_edges = 1000000;
  bit reset_drop = 1'b0;
  int compute_resets = 0;
  int fabric_resets = 0;
  bit fabric_started = 1'b0;

  int writer_next = 0;
  int writer_slot = 0;
  longint pairs_accepted = 0;
  longint pairs_dropped = 0;
  longint results_total = 0;
  longint results_since_reset = 0;
  longint fills_total = 0;
  longint fills_since_reset = 0;
  longint beats_dropped = 0;
  longint beats_taken = 0;
  longint first_beat_edge = 0;
  longint fill_start_edge = 0;
  longint longest_fill = 0;
  string beat_edges = "";
  string longest_fill_beats = "";
  longint max_latency = 0;
  longint last_accept_edge = 0;
  longint last_result_edge = 0;
  int race_offsets [5] = '{0, 0, 0, 0, 0};

  bit expect_req_low = 1'b0;
  bit unspecified_allowed = 1'b0;
  longint unspecified_results = 0;
  bit req_may_wait = 1'b0;
  bit res_was_stalled = 1'b0;
  logic [95:0] res_stalled_data = '0;
  int result_wait = 0;
  int req_wait = 0;
  int fill_wait = 0;

  initial begin
    for (int s = 0; s < 64; s++) begin
      slot_state[s] = STATE_EMPTY;
      slot_beat0_edge[s] = -1000000;
      slot_pair_edge[s] = -1000000;
      slot_earlier_pair_edge[s] = -1000000;
      slot_written_edge[s] = -1000000;
      slot_old_readers[s] = 1'b0;
      slot_source[s] = s;
    end
  end

  function automatic void take_pair();
    pending_t entry;
    int slot;
    int state;
    longint offset;
    slot = int'(req_data[267:262]);
    pairs_accepted++;
    last_accept_edge = cycle;

    // a pair taken at the first two edges of a compute reset is dropped without a result
    if (reset_drop) begin
      pairs_dropped++;
      return;
    end

    state = slot_state[slot];
    if (state != STATE_A && state != STATE_B && !unspecified_allowed) begin
      report_error($sformatf("stimulus: pair %0d taken on slot %0d whose contents are unknown (state %0d)", req_index, slot, state));
      return;
    end
    if ((state == STATE_A || state == STATE_B) && int'(pair_table[req_index][267:262]) != slot_source[slot]) begin
      report_error($sformatf("stimulus: pair %0d of case slot %0d taken on slot %0d, which holds the contents of case slot %0d",
                             req_index, pair_table[req_index][267:262], slot, slot_source[slot]));
      return;
    end
    offset = cycle - slot_beat0_edge[slot];
    if (offset >= 1 && offset <= 2)
      race_offsets[2 + int'(offset)]++;
    slot_earlier_pair_edge[slot] = slot_pair_edge[slot];
    slot_pair_edge[slot] = cycle;

    entry.expected = state == STATE_B ? pair_table[req_index][479:384] : pair_table[req_index][383:288];
    if (req_cut)
      entry.expected = '0;
    entry.expected[19:0] = req_data[287:268];
    entry.index = req_index;
    entry.accepted = cycle;
    entry.slot = slot[5:0];
    entry.state = state[2:0];
    pending.push_back(entry);
  endfunction

  function automatic void take_beat();
    int slot;
    int beat;
    longint offset;
    slot = int'(fill_slot);
    beat = int'(fill_beat);
    beats_taken++;
    if (reset_drop) begin
      slot_state[slot] = STATE_TORN;
      writer_next = 0;
      beats_dropped++;
      return;
    end

    // a beat out of sequence is dropped, and the fill it broke leaves a torn slot
    if (beat != writer_next) begin
      if (writer_next != 0)
        slot_state[writer_slot] = STATE_TORN;
      writer_next = 0;
      beats_dropped++;
      return;
    end

    beat_edges = beat == 0 ? $sformatf("%0d", cycle) : $sformatf("%s %0d", beat_edges, cycle);
    if (beat == 0) begin
      fill_start_edge = cycle;
      offset = cycle - slot_pair_edge[slot];
      if (offset >= 0 && offset <= 2)
        race_offsets[2 - int'(offset)]++;
      offset = cycle - slot_earlier_pair_edge[slot];
      if (offset >= 0 && offset <= 2)
        race_offsets[2 - int'(offset)]++;
      slot_state[slot] = fill_tag;
      slot_source[slot] = fill_source;
      slot_beat0_edge[slot] = cycle;
      slot_written_edge[slot] = 64'h7FFF_FFFF_FFFF_FFFF;
      slot_old_readers[slot] = 1'b0;
      foreach (pending[i])
        if (int'(pending[i].slot) == slot)
          slot_old_readers[slot] = 1'b1;
      writer_slot = slot;
    end else if (slot != writer_slot) begin
      report_error($sformatf("stimulus: beat %0d of a fill for slot %0d carries slot %0d", beat, writer_slot, slot));
    end
    writer_next = beat + 1;
    if (beat == 9) begin
      if (cycle - fill_start_edge > longest_fill) begin
        longest_fill = cycle - fill_start_edge;
        longest_fill_beats = $sformatf("slot %0d, beats 0 to 9 at edges %s", slot, beat_edges);
      end
      slot_written_edge[slot] = cycle + (slot_old_readers[slot] ? READER_MARGIN : WRITE_MARGIN);
      writer_next = 0;
      fills_total++;
      fills_since_reset++;
    end
  endfunction

  function automatic void take_result();
    pending_t entry;
    longint latency;
    results_total++;
    results_since_reset++;
    result_edges.push_back(cycle);
    result_times.push_back($realtime);
    last_result_edge = cycle;
    if (pending.size() == 0) begin
      report_error($sformatf("result with no pair outstanding: %s", describe(seen_res_data)));
      return;
    end
    entry = pending.pop_front();
    latency = cycle - longint'(entry.accepted);
    if (latency > max_latency)
      max_latency = latency;
    if (entry.state != STATE_A && entry.state != STATE_B) begin
      // a torn slot gives unspecified contents, but the result still comes in its place
      unspecified_results++;
      if (seen_res_data[19:0] !== entry.expected[19:0] || seen_res_data[95:94] !== 2'b00)
        report_error($sformatf("result for ray %05h, pair %0d on torn slot %0d, out of place: received %024h",
                               entry.expected[19:0], entry.index, entry.slot, seen_res_data));
    end else if (seen_res_data !== entry.expected)
      report_error($sformatf("mismatch on ray %05h, pair %0d of case %s (slot %0d, version %s, accepted at cycle %0d)\n  expected %024h %s\n  received %024h %s",
                             entry.expected[19:0], entry.index, case_name, entry.slot, entry.state == STATE_B ? "B" : "A", entry.accepted,
                             entry.expected, describe(entry.expected), seen_res_data, describe(seen_res_data)));
  endfunction

  // A compute reset drops every pair in flight and leaves slots under a fill torn.
  function automatic void flush_for_reset();
    pairs_dropped += pending.size();
    pending.delete();
    if (writer_next != 0)
      slot_state[writer_slot] = STATE_TORN;
    writer_next = 0;
    for (int s = 0; s < 64; s++)
      if ((slot_state[s] == STATE_A || slot_state[s] == STATE_B) && slot_written_edge[s] > cycle - 3)
        slot_state[s] = STATE_TORN;
    results_since_reset = 0;
    fills_since_reset = 0;
  endfunction

  // transfers, resets and watchdogs at every clk edge
  always @(posedge clk) begin
    bit quiet;
    int first_beat_rise;
    cycle++;
    fall_edges++;
    if (rst_n)
      rise_edges++;
    req_fire = req_valid && seen_req_ready;
    fill_fire = fill_valid && seen_fill_ready;
    res_fire = seen_res_valid && res_ready;

    // Ports may still transfer at the first two edges after rst_n falls, and a pair or beat taken
    // there is dropped. From the third edge no port may transfer until the sixth edge after the
    // rise, or the fourth in test mode, where the synchronizer is bypassed. The reset pipeline
    // holds a reset for at least three cycles, so no transfer comes before the seventh edge after
    // the fall either, however short the pulse.
    quiet = fall_edges >= 3 && (fall_edges <= 6 || !rst_n || rise_edges <= (test_mode ? 3 : 5));
    reset_drop = fall_edges <= 2 || quiet;
    if (quiet && (seen_req_ready || seen_fill_ready || seen_res_valid))
      report_error($sformatf("req_ready %0d fill_ready %0d res_valid %0d at edge %0d after rst_n fell (%0s), while the compute reset is in effect",
                             seen_req_ready, seen_fill_ready, seen_res_valid, fall_edges,
                             rst_n ? $sformatf("edge %0d after it rose", rise_edges) : "still low"));
    if (fall_edges == 3)
      flush_for_reset();

    // The writer is idle after a reset, so fill_ready rises after the first edge out of reset: the
    // fifth after the rise, the third in test mode, and never before the sixth after the fall.
    first_beat_rise = test_mode ? 4 : 6;
    if (rst_n && fall_edges >= 7 && rise_edges >= first_beat_rise && (fall_edges == 7 || rise_edges == first_beat_rise)
        && !seen_fill_ready)
      report_error($sformatf("fill_ready still 0 at edge %0d after rst_n fell and %0d after it rose, the first edge a beat can transfer",
                             fall_edges, rise_edges));

    if (started) begin
      // a result at a quiet edge is reported above, and the pairs it could stand for are gone
      if (res_fire && !quiet)
        take_result();
      else if (res_was_stalled && rst_n && rise_edges > 8 && (!seen_res_valid || seen_res_data !== res_stalled_data))
        report_error($sformatf("res_valid or res_data changed before the transfer: held %024h, now valid %0d data %024h",
                               res_stalled_data, seen_res_valid, seen_res_data));
      if (fall_edges <= 2 && (req_fire || fill_fire))
        reset_edge_transfers++;
      if (req_fire)
        take_pair();
      if (fill_fire)
        take_beat();
      if (expect_req_low && seen_req_ready)
        report_error("req_ready high while no tile is enabled or CTRL.enable is 0");

      // watchdogs
      if (pending.size() == 0 || res_fire)
        result_wait = 0;
      else if (res_ready && rst_n)
        result_wait++;
      if (result_wait > RESULT_TIMEOUT)
        fail($sformatf("no result for %0d cycles with %0d pairs outstanding, oldest ray %05h (pair %0d, accepted at cycle %0d)",
                       RESULT_TIMEOUT, pending.size(), pending[0].expected[19:0], pending[0].index, pending[0].accepted));
      req_wait = req_valid && !req_fire && !req_may_wait && !expect_req_low && rst_n ? req_wait + 1 : 0;
      if (req_wait > PORT_TIMEOUT)
        fail($sformatf("req_ready low for %0d cycles with a pair waiting", PORT_TIMEOUT));
      fill_wait = fill_valid && !fill_fire && rst_n ? fill_wait + 1 : 0;
      if (fill_wait > PORT_TIMEOUT)
        fail($sformatf("fill_ready low for %0d cycles with a beat waiting", PORT_TIMEOUT));
    end
    res_was_stalled = seen_res_valid && !res_ready;
    res_stalled_data = seen_res_data;
  end

  // handshake outputs change only at clk edges, a reset included
  realtime clk_edge_time = 0.0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(req_ready or fill_ready or res_valid or res_data) begin
    if (started && $realtime != clk_edge_time)
      report_error($sformatf("req_ready %0d fill_ready %0d res_valid %0d or res_data changed at %0.3f ns, between clk edges",
                             req_ready, fill_ready, res_valid, $realtime));
  end

  // AHB response is always OKAY with no wait state
  always @(posedge hclk) begin
    if (fabric_started && (seen_hreadyout !== 1'b1 || seen_hresp !== 1'b0))
      report_error($sformatf("hreadyout %0d hresp %0d, expected 1 and 0", seen_hreadyout, seen_hresp));
  end

  // pair driver
  typedef struct packed {
    logic [31:0] index;
    logic [19:0] ray_id;
    logic [63:0] not_before;
    logic cut;
    logic moved;
    logic [5:0] slot;
  } pair_job_t;

  pair_job_t pair_jobs [$];
  int req_gap_percent = 0;
  int req_gap_most = 0;
  logic [19:0] ray_salt = '0;

  function automatic int pick_gap(int percent, int most);
    if (most == 0 || random_below(100) >= percent)
      return 0;
    return 1 + random_below(most);
  endfunction

  initial begin
    pair_job_t job;
    int gap;
    gap = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (req_valid && req_fire) begin
        req_valid = 1'b0;
        req_index = -1;
        req_data = {9{random_word()}};
        gap = pick_gap(req_gap_percent, req_gap_most);
      end
      if (!req_valid) begin
        if (gap > 0)
          gap--;
        else if (pair_jobs.size() > 0 && cycle + 1 >= longint'(pair_jobs[0].not_before)) begin
          job = pair_jobs.pop_front();
          req_data = pair_table[job.index][287:0];
          req_data[287:268] = job.ray_id;
          if (job.moved)
            req_data[267:262] = job.slot;
          if (job.cut)
            req_data[255:192] = '0;
          req_index = int'(job.index);
          req_cut = job.cut;
          req_valid = 1'b1;
        end
      end
    end
  end

  // A cut pair goes out with tmin and tmax both +0, so that it can only miss. A pair may take the
  // ray ID of another pair of the case. A pair sent to another slot than its own must find a copy
  // of its own slot's contents there, and its ray ID takes the slot in its upper bits, so that
  // copies of one pair on several slots stay apart.
  function automatic void queue_pair(int index, longint not_before = 0, bit cut = 1'b0, int ray_of = -1, int slot = -1);
    pair_job_t job;
    job.index = index;
    job.ray_id = pair_table[ray_of < 0 ? index : ray_of][287:268] ^ ray_salt;
    job.not_before = not_before;
    job.cut = cut;
    job.moved = slot >= 0;
    job.slot = 6'(slot);
    if (slot >= 0)
      job.ray_id = job.ray_id ^ {slot[5:0], 14'h0};
    pair_jobs.push_back(job);
  endfunction

  // fill driver
  typedef struct packed {
    logic [31:0] index;
    logic [5:0] slot;
    logic [2:0] tag;
    logic [3:0] first_beat;
    logic [3:0] skip_beat;
    logic [3:0] pause_after;
    logic [63:0] not_before;
  } fill_job_t;

  fill_job_t fill_jobs [$];
  int fill_gap_percent = 0;
  int fill_gap_most = 0;
  bit fill_hold = 1'b0;
  bit fill_paused = 1'b0;
  bit fill_busy = 1'b0;

  initial begin
    fill_job_t job;
    int beat;
    int last_beat;
    int gap;
    bit busy;
    beat = 0;
    last_beat = -1;
    gap = 0;
    busy = 1'b0;
    job = '0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (fill_valid && fill_fire) begin
        fill_valid = 1'b0;
        fill_data = {8{random_word()}};
        fill_beat = 4'(random_word());
        fill_slot = 6'(random_word());
        last_beat = beat;
        beat++;
        if (beat == int'(job.skip_beat))
          beat++;
        if (beat > 9)
          busy = 1'b0;
        gap = pick_gap(fill_gap_percent, fill_gap_most);
      end
      fill_paused = busy && fill_hold && last_beat == int'(job.pause_after);
      if (!fill_valid) begin
        if (gap > 0) begin
          gap--;
        end else if (!busy && fill_jobs.size() > 0 && cycle + 1 >= longint'(fill_jobs[0].not_before)) begin
          job = fill_jobs.pop_front();
          busy = 1'b1;
          beat = int'(job.first_beat);
          last_beat = -1;
        end
        if (busy && gap == 0 && !fill_paused) begin
          fill_data = fill_table[job.index][beat*256 +: 256];
          fill_slot = job.slot;
          fill_beat = 4'(beat);
          fill_tag = int'(job.tag);
          fill_source = int'(fill_table[job.index][2565:2560]);
          fill_valid = 1'b1;
        end
      end
      fill_busy = busy;
    end
  end

  function automatic void queue_fill(int index, int slot, int tag, longint not_before = 0, int first_beat = 0,
                                     int skip_beat = 15, int pause_after = 15);
    fill_job_t job;
    job.index = index;
    job.slot = slot[5:0];
    job.tag = tag[2:0];
    job.first_beat = first_beat[3:0];
    job.skip_beat = skip_beat[3:0];
    job.pause_after = pause_after[3:0];
    job.not_before = not_before;
    fill_jobs.push_back(job);
  endfunction

  // result ready
  int res_mode = RES_HIGH;

  initial begin
    int stretch;
    stretch = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      case (res_mode)
        RES_HIGH: res_ready = started;
        RES_LOW: res_ready = 1'b0;
        default: begin
          if (stretch > 0) begin
            stretch--;
            res_ready = 1'b0;
          end else if (random_below(100) < 10) begin
            stretch = random_below(40);
            res_ready = 1'b0;
          end else begin
            res_ready = 1'b1;
          end
        end
      endcase
    end
  end

  // AHB-Lite master, one transfer a cycle, address and data phases pipelined
  typedef struct packed {
    logic ready;
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [31:0] addr;
    logic [31:0] data;
  } ahb_command_t;

  ahb_command_t ahb_commands [$];
  logic [31:0] ahb_read_data [$];
  int ahb_outstanding = 0;

  initial begin
    ahb_command_t address_phase;
    ahb_command_t data_phase;
    bit address_live;
    bit data_live;
    address_live = 1'b0;
    data_live = 1'b0;
    address_phase = '0;
    data_phase = '0;
    forever begin
      @(posedge hclk);
      if (data_live) begin
        if (data_phase.sel && data_phase.trans[1] && !data_phase.write)
          ahb_read_data.push_back(seen_hrdata);
        ahb_outstanding--;
      end
      data_phase = address_phase;
      data_live = address_live;
      #(AHB_DELAY);
      hwdata = data_live && data_phase.write ? data_phase.data : random_word();
      address_live = ahb_commands.size() > 0;
      if (address_live) begin
        address_phase = ahb_commands.pop_front();
        hready = address_phase.ready;
        hsel = address_phase.sel;
        htrans = address_phase.trans;
        hwrite = address_phase.write;
        hsize = address_phase.size;
        haddr = address_phase.addr;
      end else begin
        hready = 1'b1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = random_word() % 2 == 1;
        hsize = 3'd2;
        haddr = random_word();
      end
    end
  end

  function automatic void ahb_issue(logic sel, logic [1:0] trans, logic write, logic [2:0] size, logic [31:0] addr, logic [31:0] data,
                                    logic ready = 1'b1);
    ahb_command_t command;
    command.ready = ready;
    command.sel = sel;
    command.trans = trans;
    command.write = write;
    command.size = size;
    command.addr = addr;
    command.data = data;
    ahb_commands.push_back(command);
    ahb_outstanding++;
  endfunction

  // The addressed lanes carry the value, the others random data that must not be written.
  function automatic void ahb_issue_write(logic [31:0] addr, logic [31:0] value, logic [2:0] size = 3'd2);
    logic [31:0] word;
    word = random_word();
    case (size)
      3'd0: word[8*addr[1:0] +: 8] = value[7:0];
      3'd1: word[16*addr[1] +: 16] = value[15:0];
      default: word = value;
    endcase
    ahb_issue(1'b1, 2'b10, 1'b1, size, addr, word);
  endfunction

  function automatic void ahb_issue_read(logic [31:0] addr);
    ahb_issue(1'b1, 2'b10, 1'b0, 3'd2, addr, 32'h0);
  endfunction

  task automatic ahb_wait();
    while (ahb_outstanding > 0)
      @(posedge hclk);
  endtask

  task automatic ahb_write(logic [31:0] addr, logic [31:0] value, logic [2:0] size = 3'd2);
    ahb_issue_write(addr, value, size);
    ahb_wait();
  endtask

  task automatic ahb_read(logic [31:0] addr, output logic [31:0] value);
    ahb_issue_read(addr);
    ahb_wait();
    value = ahb_read_data.pop_front();
  endtask

  function automatic void check_read(string what, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    if (ahb_read_data.size() == 0) begin
      report_error($sformatf("%s: no read data", what));
      return;
    end
    value = ahb_read_data.pop_front();
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: read %08h, expected %08h (bits %08h)", what, value, expected, mask));
  endfunction

  task automatic expect_register(string what, logic [31:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    ahb_issue_read(addr);
    ahb_wait();
    check_read(what, expected, mask);
  endtask

  // Status and counters are copies from the compute side, so they are read until the copy arrives.
  task automatic poll_register(string what, logic [31:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    for (int i = 0; i < STATUS_READS; i++) begin
      ahb_read(addr, value);
      if ((value & mask) === (expected & mask))
        return;
      repeat (4) @(posedge hclk);
    end
    report_error($sformatf("%s: read %08h, expected %08h (bits %08h) within %0d reads", what, value, expected, mask, STATUS_READS));
  endtask

  task automatic check_counters(string when);
    poll_register($sformatf("PAIRS %s", when), ADDR_PAIRS, 32'(results_since_reset));
    poll_register($sformatf("FILLS %s", when), ADDR_FILLS, 32'(fills_since_reset));
    poll_register($sformatf("STATUS %s", when), ADDR_STATUS, STATUS_IDLE, STATUS_BITS);
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pairs_sent();
    while (pair_jobs.size() > 0 || req_valid)
      @(posedge clk);
  endtask

  task automatic wait_fills_sent();
    while (fill_jobs.size() > 0 || fill_busy)
      @(posedge clk);
  endtask

  task automatic drain();
    while (pair_jobs.size() > 0 || req_valid || pending.size() > 0 || fill_jobs.size() > 0 || fill_busy)
      @(posedge clk);
  endtask

  task automatic wait_ready();
    while (!seen_req_ready)
      @(posedge clk);
  endtask

  // resets
  task automatic compute_reset(int hold);
    @(posedge clk);
    #(RESET_DELAY);
    $display("compute reset of %0d cycles at cycle %0d, %0d pairs outstanding", hold, cycle, pending.size());
    rst_n = 1'b0;
    fall_edges = 0;
    repeat (hold)
      @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1'b1;
    rise_edges = 0;
    compute_resets++;
    ray_salt = 20'(compute_resets * 20'h3A5C7);
  endtask

  task automatic fabric_reset_start();
    ahb_wait();
    @(posedge hclk);
    #(HRESET_DELAY);
    hresetn = 1'b0;
    fabric_resets++;
  endtask

  // Commands queued right after this go out as the address phase of the first cycle after the release.
  task automatic fabric_reset_end();
    @(posedge hclk);
    #(HRESET_DELAY);
    hresetn = 1'b1;
  endtask

  task automatic set_ctrl(logic [31:0] value);
    ahb_write(ADDR_CTRL, value);
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic load_fills();
    for (int s = 0; s < 64; s++)
      if (slot_fill_a[s] >= 0)
        queue_fill(slot_fill_a[s], s, STATE_A);
  endtask

  task automatic queue_all_pairs();
    for (int i = 0; i < pair_count; i++)
      queue_pair(i);
  endtask

  // Both resets at once, with the version-A fills presented from the first cycle after rst_n rises.
  task automatic start_up();
    #1;
    @(posedge hclk);
    #(HRESET_DELAY);
    hresetn = 1'b0;
    @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1'b0;
    fall_edges = 0;
    repeat (16)
      @(posedge clk);
    fabric_reset_end();
    fabric_started = 1'b1;
    @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1'b1;
    rise_edges = 0;
    started = 1'b1;
    load_fills();
    while (beats_taken == 0)
      @(posedge clk);
    first_beat_edge = cycle;
    wait_fills_sent();

    // With no pair in flight nothing holds a write back, so every fill takes one beat a cycle,
    // with at most one idle cycle between fills. The normal run checks it.
    $display("%0d fills into an idle block took %0d cycles from the first beat, the longest %0d from beat 0 to beat 9",
             fills_total, cycle - first_beat_edge, longest_fill);
    if (test_name == "normal" && longest_fill > 9)
      report_error($sformatf("a fill into an idle block took %0d cycles from beat 0 to beat 9, not 9 (%s)", longest_fill, longest_fill_beats));
    if (test_name == "normal" && cycle - first_beat_edge > longint'(11 * fills_total))
      report_error($sformatf("%0d fills into an idle block took %0d cycles, more than one beat a cycle and one idle cycle between fills",
                             fills_total, cycle - first_beat_edge));
    wait_ready();
  endtask

  task automatic finish_run();
    if (pending.size() > 0)
      report_error($sformatf("%0d pairs still outstanding at the end", pending.size()));
    $display("%s: %0d pairs accepted, %0d results (%0d on torn slots), %0d dropped by %0d compute resets, %0d fabric resets, %0d fills, %0d beats dropped, longest latency %0d cycles",
             test_name, pairs_accepted, results_total, unspecified_results, pairs_dropped, compute_resets, fabric_resets, fills_total,
             beats_dropped, max_latency);
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // normal traffic, ties and neighbours
  task automatic run_plain();
    queue_all_pairs();
    drain();
    check_counters("after the run");
  endtask

  // random gaps on every port, with version-A refills streaming beside the pairs
  task automatic run_backpressure();
    int refills;
    int index;
    req_gap_percent = 30;
    req_gap_most = 4;
    fill_gap_percent = 30;
    fill_gap_most = 4;
    res_mode = RES_RANDOM;
    refills = 0;
    for (int i = 0; i < 2 * pair_count; i++) begin
      queue_pair(i % pair_count);
      if (i % 8 == 7) begin
        index = random_below(fill_count);
        if (fill_table[index][2567:2566] == 2'd0) begin
          queue_fill(index, int'(fill_table[index][2565:2560]), STATE_A);
          refills++;
        end
      end
    end
    drain();
    res_mode = RES_HIGH;
    $display("backpressure: %0d refills beside the pairs", refills);
    check_counters("after the run");
  endtask

  // Four pairs on one slot race a fill that flips it between versions A and B, with beat 0 from
  // two cycles before to two cycles after the third pair. Four pairs fit the request queue, so
  // the offsets are not stretched by a full queue.
  task automatic run_race();
    int slots [$];
    int picks [$];
    int slot;
    int target;
    int round;
    int other;
    longint base;
    for (int s = 0; s < 64; s++)
      if (slot_fill_b[s] >= 0)
        slots.push_back(s);
    if (slots.size() == 0)
      fail("the race case has no version-B fill");

    round = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        foreach (slots[k]) begin
          slot = slots[k];
          picks.delete();
          other = -1;
          for (int i = 0; i < pair_count; i++) begin
            if (int'(pair_table[i][267:262]) == slot)
              picks.push_back(i);
            else if (other < 0 && (i + round) % 3 == 0)
              other = i;
          end

          if (picks.size() == 0)
            continue;

          // both ports idle and ready, and the queue given time to empty
          wait_pairs_sent();
          wait_fills_sent();
          wait_cycles(16);
          while (!(seen_req_ready && seen_fill_ready))
            @(posedge clk);
          #(DRIVE_DELAY / 2);
          base = cycle + 2;
          for (int j = 0; j < 4; j++)
            queue_pair(picks[(round * 4 + j) % picks.size()], base + j);
          if (other >= 0)
            queue_pair(other, base + 4);
          target = slot_state[slot] == STATE_A ? STATE_B : STATE_A;
          queue_fill(target == STATE_B ? slot_fill_b[slot] : slot_fill_a[slot], slot, target, base + 2 + offset);
          round++;
        end
      end
    end
    drain();

    // a random mix with gaps on every port
    req_gap_percent = 40;
    req_gap_most = 3;
    fill_gap_percent = 20;
    fill_gap_most = 2;
    res_mode = RES_RANDOM;
    for (int n = 0; n < 48; n++) begin
      slot = slots[random_below(slots.size())];
      if (random_below(2) == 0) begin
        target = slot_state[slot] == STATE_A ? STATE_B : STATE_A;
        queue_fill(target == STATE_B ? slot_fill_b[slot] : slot_fill_a[slot], slot, target);
      end
      for (int j = 0; j < 2; j++) begin
        picks.delete();
        for (int i = 0; i < pair_count; i++)
          if (int'(pair_table[i][267:262]) == slot)
            picks.push_back(i);
        queue_pair(picks[random_below(picks.size())]);
      end
      wait_cycles(random_below(6));
    end
    drain();
    res_mode = RES_HIGH;

    $display("race: pairs taken at offsets -2..+2 from a beat 0 on their slot: %0d %0d %0d %0d %0d",
             race_offsets[0], race_offsets[1], race_offsets[2], race_offsets[3], race_offsets[4]);
    for (int i = 0; i < 5; i++)
      if (race_offsets[i] == 0)
        report_error($sformatf("no pair was taken at offset %0d from a beat 0 on its slot", i - 2));
    check_counters("after the races");
  endtask

  // Slots that a reset may have torn are loaded again.
  task automatic repair_slots();
    for (int s = 0; s < 64; s++)
      if (slot_fill_a[s] >= 0 && slot_state[s] != STATE_A && slot_state[s] != STATE_B)
        queue_fill(slot_fill_a[s], s, STATE_A);
    wait_fills_sent();
  endtask

  // closest gap between results, from result first on
  function automatic longint closest_results(int first);
    longint closest;
    closest = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int k = first + 1; k < result_edges.size(); k++)
      if (result_edges[k] - result_edges[k - 1] < closest)
        closest = result_edges[k] - result_edges[k - 1];
    return closest;
  endfunction

  // Compute resets alone: in mid-traffic, inside a fill, and a fill broken by a skipped beat.
  task automatic run_compute_reset();
    int first_slot;
    int torn_slot;
    int broken_slot;
    int half;
    int picks [$];
    longint accepted;
    longint results_before_cut;
    longint closest;
    int first;
    first_slot = int'(pair_table[0][267:262]);

    // mid-traffic, the AHB side read while the compute side is held, and a refill offered
    // from the first cycle after rst_n rises
    half = pair_count / 2;
    queue_all_pairs();
    while (pairs_accepted < longint'(half) && pair_jobs.size() > 0)
      @(posedge clk);
    fork
      begin
        compute_reset(40);
        queue_fill(slot_fill_a[first_slot], first_slot, STATE_A, cycle + 1);
      end
      begin
        wait_cycles(6);
        expect_register("ID during a compute reset", ADDR_ID, ID_VALUE);
        expect_register("CTRL during a compute reset", ADDR_CTRL, CTRL_DEFAULT);
      end
    join
    drain();
    check_counters("after a compute reset in mid-traffic");

    // inside a fill: beats 0 to 4 taken, beat 5 offered through the reset, and the rest dropped
    torn_slot = first_slot;
    for (int i = 0; i < pair_count && pair_jobs.size() < 40; i++)
      if (int'(pair_table[i][267:262]) != torn_slot)
        queue_pair(i);
    fill_hold = 1'b1;
    queue_fill(slot_fill_a[torn_slot], torn_slot, STATE_A, 0, 0, 15, 4);
    while (!fill_paused)
      @(posedge clk);
    while (pending.size() < 6 && (pair_jobs.size() > 0 || req_valid))
      @(posedge clk);
    fork
      compute_reset(12);
      begin
        wait_cycles(6);
        fill_hold = 1'b0;
      end
    join
    wait_fills_sent();
    if (slot_state[torn_slot] != STATE_TORN)
      report_error($sformatf("bench: slot %0d not marked torn by the reset inside its fill", torn_slot));
    unspecified_allowed = 1'b1;
    queue_pair(0);
    wait_pairs_sent();
    unspecified_allowed = 1'b0;
    queue_fill(slot_fill_a[torn_slot], torn_slot, STATE_A);
    wait_fills_sent();
    queue_all_pairs();
    drain();
    check_counters("after a compute reset inside a fill");

    // a skipped beat breaks the fill, and the slot is loaded again
    broken_slot = int'(pair_table[pair_count - 1][267:262]);
    queue_fill(slot_fill_a[broken_slot], broken_slot, STATE_A, 0, 0, 3);
    wait_fills_sent();
    if (slot_state[broken_slot] != STATE_TORN)
      report_error($sformatf("bench: slot %0d not marked torn by the skipped beat", broken_slot));
    queue_fill(slot_fill_a[broken_slot], broken_slot, STATE_A);
    wait_fills_sent();
    for (int i = 0; i < pair_count; i++)
      if (int'(pair_table[i][267:262]) == broken_slot || i % 4 == 0)
        queue_pair(i);
    drain();
    check_counters("after a fill with a skipped beat");

    // A reset of one cycle while every tile walks its first pair since the last reset, each pair
    // cut to an empty interval. The next pair on each tile must take its own interval, whatever
    // the reset left in the tile's pipeline.
    compute_reset(12);
    repair_slots();
    wait_ready();
    picks.delete();
    for (int i = 0; i < pair_count && picks.size() < TILES; i++)
      if (pair_table[i][308] && !pair_table[i][341] && slot_state[int'(pair_table[i][267:262])] == STATE_A)
        picks.push_back(i);
    if (picks.size() < TILES)
      fail($sformatf("the reset case has %0d hits at positive t on intact slots, fewer than the %0d tiles", picks.size(), TILES));
    accepted = pairs_accepted;
    results_before_cut = results_total;
    foreach (picks[k])
      queue_pair(picks[k], 0, 1'b1);
    while (pairs_accepted < accepted + TILES)
      @(posedge clk);
    wait_cycles(120);
    if (results_total != results_before_cut)
      report_error("bench: a cut pair returned before the reset of one cycle");
    compute_reset(1);
    wait_ready();
    foreach (picks[k])
      queue_pair(picks[k]);
    drain();
    check_counters("after a reset of one cycle during the walks");

    // A reset of one cycle while cut pairs stream through the request queue and the setup unit.
    // None of them may come out after it, and the pairs after it must see the block as new.
    accepted = pairs_accepted;
    for (int k = 0; k < 8; k++)
      queue_pair(picks[k], 0, 1'b1);
    while (pairs_accepted < accepted + 6)
      @(posedge clk);
    compute_reset(1);
    foreach (picks[k])
      queue_pair(picks[k]);
    drain();
    check_counters("after a reset of one cycle during setup");

    // CTRL after a compute reset alone. The compute side must take CTRL again from the crossing,
    // with no AHB write after the reset, and hold req_ready low until it has.
    set_ctrl(32'h0FDF_0000);
    expect_req_low = 1'b1;
    accepted = pairs_accepted;
    queue_pair(0);
    compute_reset(12);
    repair_slots();
    wait_cycles(300);
    if (pairs_accepted != accepted)
      report_error("a pair was taken after a compute reset while CTRL.enable was 0");
    expect_req_low = 1'b0;
    ahb_write(ADDR_CTRL, 32'h0FDF_0001);
    drain();

    // Tile 5 alone through a compute reset, with pairs offered from the first cycle after it. On
    // one tile their results must come at least a walk apart. A compute copy of CTRL that came back
    // at its default would walk them side by side, and one that waited for a write would take none.
    set_ctrl(32'h0020_0001);
    compute_reset(12);
    picks.delete();
    for (int i = 0; i < pair_count && picks.size() < 6; i++)
      if (slot_state[int'(pair_table[i][267:262])] == STATE_A)
        picks.push_back(i);
    if (picks.size() < 6)
      fail($sformatf("the reset case has %0d pairs on intact slots after the reset, fewer than 6", picks.size()));
    first = result_edges.size();
    foreach (picks[k])
      queue_pair(picks[k]);
    while (!seen_req_ready && rise_edges < 2000)
      @(posedge clk);
    if (!seen_req_ready)
      fail("req_ready still low 2000 cycles after a compute reset alone, so CTRL did not cross again");
    drain();
    closest = closest_results(first);
    $display("reset: %0d pairs on tile 5 alone after a compute reset, results at least %0d cycles apart", picks.size(), closest);
    if (closest < WALK_CYCLES)
      report_error($sformatf("results %0d cycles apart with only tile 5 enabled before a compute reset, under one walk of %0d, so the tile enables did not cross again",
                             closest, WALK_CYCLES));

    // the same pairs on every tile, to show that side-by-side walks are seen
    set_ctrl(CTRL_DEFAULT);
    first = result_edges.size();
    foreach (picks[k])
      queue_pair(picks[k]);
    drain();
    closest = closest_results(first);
    $display("reset: the same pairs on every tile, results at least %0d cycles apart", closest);
    if (closest >= WALK_CYCLES)
      report_error($sformatf("bench: results of %0d pairs on twelve tiles at least %0d cycles apart, so one walk apart does not show one tile",
                             picks.size(), closest));
    check_counters("after compute resets with tile 5 alone");

    // Transfers at the first two edges of a reset are taken and dropped, and none may return.
    $display("reset: %0d pairs and beats taken at the first two edges of a compute reset", reset_edge_transfers);
  endtask

  // Fabric resets alone with pairs in flight, and AHB transfers in the first hclk cycle after each.
  task automatic run_fabric_reset();
    int third;
    third = pair_count / 3;
    set_ctrl(32'h03C3_0001);
    queue_all_pairs();

    while (pairs_accepted < longint'(third) && pair_jobs.size() > 0)
      @(posedge clk);
    fabric_reset_start();
    repeat (4)
      @(posedge hclk);
    fabric_reset_end();
    ahb_issue_write(ADDR_CTRL, 32'h0F0F_0001);
    ahb_issue_read(ADDR_CTRL);
    ahb_issue_read(ADDR_ID);
    ahb_wait();
    check_read("CTRL written in the first cycle after hresetn", 32'h0F0F_0001);
    check_read("ID after hresetn", ID_VALUE);

    while (pairs_accepted < longint'(2 * third) && pair_jobs.size() > 0)
      @(posedge clk);
    fabric_reset_start();
    repeat (3)
      @(posedge hclk);
    fabric_reset_end();
    ahb_issue_read(ADDR_CTRL);
    ahb_issue_write(ADDR_CTRL + 2, 32'h0000_00F0, 3'd1);
    ahb_issue_read(ADDR_CTRL);
    ahb_wait();
    check_read("CTRL read in the first cycle after hresetn", CTRL_DEFAULT);
    check_read("CTRL after a halfword write", 32'h00F0_0001);

    drain();
    check_counters("after two fabric resets");
    set_ctrl(CTRL_DEFAULT);
  endtask

  // Pairs need at least this many cycles when only some tiles may walk them.
  task automatic check_tile_limit(string what, int first_pair, int count, int tiles);
    longint earlier;
    longint start;
    longint least;
    earlier = pairs_accepted;
    for (int i = 0; i < count; i++)
      queue_pair((first_pair + i) % pair_count);
    while (pairs_accepted == earlier)
      @(posedge clk);
    start = last_accept_edge;
    drain();
    least = longint'((count + tiles - 1) / tiles) * WALK_CYCLES;
    if (last_result_edge - start < least)
      report_error($sformatf("%s: %0d pairs took %0d cycles from the first transfer to the last result, under the %0d walks of %0d tiles",
                             what, count, last_result_edge - start, least, tiles));
  endtask

  // Every register, byte lanes, tile enables and the drain with every tile disabled.
  task automatic run_registers();
    longint accepted;
    longint second_edge;
    int busy_slot;
    int first;
    int second;
    int last;

    // identity, aliases and unmapped words
    expect_register("ID", ADDR_ID, ID_VALUE);
    expect_register("CTRL after reset", ADDR_CTRL, CTRL_DEFAULT);
    expect_register("ID through upper address bits", 32'hFFFF_FF00, ID_VALUE);
    expect_register("CTRL through upper address bits", 32'h1234_5604, CTRL_DEFAULT);
    expect_register("unmapped 0x14", 32'h14, 32'h0);
    expect_register("unmapped 0x80", 32'h80, 32'h0);
    expect_register("unmapped 0xFC", 32'hFC, 32'h0);
    poll_register("FILLS after the first fills", ADDR_FILLS, 32'(fills_since_reset));
    poll_register("STATUS idle", ADDR_STATUS, STATUS_IDLE, STATUS_BITS);
    poll_register("PAIRS before traffic", ADDR_PAIRS, 32'h0);

    // read-only words ignore writes
    ahb_issue_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_issue_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_issue_write(ADDR_PAIRS, 32'h1234_5678);
    ahb_issue_write(ADDR_FILLS, 32'h8765_4321);
    ahb_issue_write(32'h20, 32'hFFFF_FFFF);
    ahb_issue_read(ADDR_ID);
    ahb_issue_read(32'h20);
    ahb_issue_read(ADDR_CTRL);
    ahb_wait();
    check_read("ID after a write", ID_VALUE);
    check_read("unmapped 0x20 after a write", 32'h0);
    check_read("CTRL after writes elsewhere", CTRL_DEFAULT);
    poll_register("PAIRS after a write", ADDR_PAIRS, 32'h0);
    poll_register("FILLS after a write", ADDR_FILLS, 32'(fills_since_reset));

    // CTRL words and byte lanes, each read back in the next cycle
    ahb_issue_write(ADDR_CTRL, 32'hFFFF_FFFF);
    ahb_issue_read(ADDR_CTRL);
    ahb_issue_write(ADDR_CTRL, 32'hF000_FFFE);
    ahb_issue_read(ADDR_CTRL);
    ahb_issue_write(ADDR_CTRL, 32'h0000_0001, 3'd0);
    ahb_issue_read(ADDR_CTRL);
    ahb_issue_write(ADDR_CTRL + 2, 32'h0000_00A5, 3'd0);
    ahb_issue_read(ADDR_CTRL);
    ahb_issue_write(ADDR_CTRL + 3, 32'h0000_00FA, 3'd0);
    ahb_issue_read(ADDR_CTRL);
    ahb_issue_write(ADDR_CTRL + 1, 32'h0000_00FF, 3'd0);
    ahb_issue_read(ADDR_CTRL);
    ahb_issue_write(ADDR_CTRL + 2, 32'h0000_F0F0, 3'd1);
    ahb_issue_read(ADDR_CTRL);
    ahb_issue_write(ADDR_CTRL, 32'h0000_FFFE, 3'd1);
    ahb_issue_read(ADDR_CTRL);
    ahb_wait();
    check_read("CTRL after writing ones", 32'h0FFF_0001);
    check_read("CTRL after writing zeros to its fields", 32'h0000_0000);
    check_read("CTRL after byte 0", 32'h0000_0001);
    check_read("CTRL after byte 2", 32'h00A5_0001);
    check_read("CTRL after byte 3", 32'h0AA5_0001);
    check_read("CTRL after byte 1", 32'h0AA5_0001);
    check_read("CTRL after the upper halfword", 32'h00F0_0001);
    check_read("CTRL after the lower halfword", 32'h00F0_0000);

    // transfers that are not selected or not active change nothing, SEQ does
    ahb_issue(1'b0, 2'b10, 1'b1, 3'd2, ADDR_CTRL, 32'h0FFF_0001);
    ahb_issue(1'b1, 2'b00, 1'b1, 3'd2, ADDR_CTRL, 32'h0FFF_0001);
    ahb_issue(1'b1, 2'b01, 1'b1, 3'd2, ADDR_CTRL, 32'h0FFF_0001);
    ahb_issue_read(ADDR_CTRL);
    ahb_issue(1'b1, 2'b11, 1'b1, 3'd2, ADDR_CTRL, 32'h0555_0001);
    ahb_issue_read(ADDR_CTRL);
    ahb_wait();
    check_read("CTRL after unselected, IDLE and BUSY writes", 32'h00F0_0000);
    check_read("CTRL after a SEQ write", 32'h0555_0001);

    // Another slave's write holds its data phase for a cycle while this slave's write waits in
    // its address phase, so the slave must take the write only once hready is high.
    ahb_issue(1'b0, 2'b10, 1'b1, 3'd2, 32'h40, 32'h0000_0000);
    ahb_issue(1'b1, 2'b10, 1'b1, 3'd2, ADDR_CTRL, 32'h0000_0000, 1'b0);
    ahb_issue(1'b1, 2'b10, 1'b1, 3'd2, ADDR_CTRL, 32'h0666_0001);
    ahb_issue_read(ADDR_CTRL);
    ahb_wait();
    check_read("CTRL after a write that waited for hready", 32'h0666_0001);

    // a byte or halfword read returns the whole word
    ahb_issue(1'b1, 2'b10, 1'b0, 3'd0, ADDR_CTRL + 2, 32'h0);
    ahb_issue(1'b1, 2'b10, 1'b0, 3'd1, ADDR_ID + 2, 32'h0);
    ahb_wait();
    check_read("CTRL read as byte 2", 32'h0666_0001);
    check_read("ID read as the upper halfword", ID_VALUE);

    // CTRL.enable 0 holds req_ready low
    set_ctrl(32'h0FFF_0000);
    expect_req_low = 1'b1;
    queue_pair(0);
    wait_cycles(300);
    if (pairs_accepted != 0)
      report_error("a pair was taken while CTRL.enable was 0");
    expect_req_low = 1'b0;

    // some tiles, then one, must still serve every pair
    ahb_write(ADDR_CTRL, 32'h0A5A_0001);
    wait_pairs_sent();
    drain();
    wait_cycles(SETTLE_CYCLES);
    check_tile_limit("six tiles enabled", 1, 24, 6);
    set_ctrl(32'h0001_0001);
    check_tile_limit("tile 0 alone", 25, 5, 1);
    set_ctrl(32'h0800_0001);
    check_tile_limit("tile 11 alone", 30, 3, 1);

    // One ray with two pairs on different tiles, the second finishing first. The first waits in
    // tile 0's next-pair register behind a walk, and the second goes to an idle tile once every
    // tile is enabled again. Its result must still come second.
    first = -1;
    second = -1;
    for (int i = 0; i < pair_count; i++)
      if (pair_table[i][308] && first < 0)
        first = i;
      else if (pair_table[i][308] && second < 0 && pair_table[i][383:308] != pair_table[first][383:308])
        second = i;
    set_ctrl(32'h0001_0001);
    accepted = pairs_accepted;
    queue_pair(0);
    queue_pair(first);
    while (pairs_accepted < accepted + 2)
      @(posedge clk);
    wait_cycles(60);
    ahb_write(ADDR_CTRL, CTRL_DEFAULT);
    wait_cycles(30);
    queue_pair(second, 0, 1'b0, first);
    while (pairs_accepted < accepted + 3)
      @(posedge clk);
    second_edge = last_accept_edge;
    drain();
    last = result_edges.size() - 1;
    $display("registers: ray %05h, second pair taken %0d cycles before the first pair's result, results %0d cycles apart",
             pair_table[first][287:268] ^ ray_salt, result_edges[last - 1] - second_edge, result_edges[last] - result_edges[last - 1]);
    if (result_edges[last - 1] - second_edge <= LATENCY_LIMIT || result_edges[last] - result_edges[last - 1] >= WALK_CYCLES)
      report_error($sformatf("bench: the second pair did not finish first on another tile (taken %0d cycles before the first result, results %0d cycles apart)",
                             result_edges[last - 1] - second_edge, result_edges[last] - result_edges[last - 1]));
    set_ctrl(CTRL_DEFAULT);

    // every tile disabled with pairs queued: they drain, req_ready stays low
    for (int enable = 0; enable < 2; enable++) begin
      for (int i = 0; i < 60; i++)
        queue_pair((i * 7 + enable) % pair_count);
      accepted = pairs_accepted;
      while (pairs_accepted < accepted + 20 || seen_req_ready) begin
        if (pair_jobs.size() == 0 && !req_valid)
          fail("sixty pairs went in without req_ready falling, so no pair could be left queued");
        @(posedge clk);
      end
      req_may_wait = 1'b1;
      ahb_write(ADDR_CTRL, enable == 0 ? 32'h0000_0001 : 32'h0FFF_0000);
      wait_cycles(SETTLE_CYCLES);
      expect_req_low = 1'b1;

      // a fill on the slot of the newest queued pair must wait for it, and still complete
      busy_slot = int'(pending[pending.size() - 1].slot);
      queue_fill(slot_fill_a[busy_slot], busy_slot, STATE_A);
      wait_fills_sent();
      while (pending.size() > 0)
        @(posedge clk);
      poll_register(enable == 0 ? "STATUS with every tile disabled, once the queued pairs have drained" :
                    "STATUS with CTRL.enable 0, once the queued pairs have drained", ADDR_STATUS, STATUS_IDLE, STATUS_BITS);
      wait_cycles(300);
      if (pair_jobs.size() == 0 && !req_valid)
        report_error("every pair was taken while no tile was enabled");
      expect_req_low = 1'b0;
      req_may_wait = 1'b0;
      ahb_write(ADDR_CTRL, CTRL_DEFAULT);
      drain();
    end

    // STATUS with results held back, then drained
    res_mode = RES_LOW;
    for (int i = 0; i < 10; i++)
      queue_pair(i);
    wait_pairs_sent();
    wait_cycles(WALK_CYCLES + 100);
    poll_register("STATUS with ten pairs held", ADDR_STATUS, 32'h0000_0A00, STATUS_BITS);

    // as many more as the block takes, up to and past the count's saturation at 63
    accepted = pairs_accepted;
    req_may_wait = 1'b1;
    for (int i = 0; i < 70; i++)
      queue_pair(i % pair_count);
    wait_cycles(4 * WALK_CYCLES);
    $display("registers: %0d pairs in flight with results held back", pending.size());
    poll_register("STATUS with results held back", ADDR_STATUS, {18'h0, 6'(pending.size() > 63 ? 63 : pending.size()), 8'h00},
                  STATUS_BITS);
    res_mode = RES_HIGH;
    drain();
    req_may_wait = 1'b0;
    poll_register("STATUS drained", ADDR_STATUS, STATUS_IDLE, STATUS_BITS);

    // STATUS during a paused fill
    fill_hold = 1'b1;
    queue_fill(slot_fill_a[int'(pair_table[0][267:262])], int'(pair_table[0][267:262]), STATE_A, 0, 0, 15, 4);
    while (!fill_paused)
      @(posedge clk);
    poll_register("STATUS during a fill", ADDR_STATUS, STATUS_FILLING, STATUS_BITS);
    fill_hold = 1'b0;
    wait_fills_sent();
    check_counters("after the register run");
    check_fill_carries();
  endtask

  // A status copy taken while a byte carry of FILLS is pending would read 256 short. With hclk
  // locked to clk the copies come at a fixed period, and carries a prime number of cycles apart
  // (256 fills of 11 cycles and 3 more) meet every phase of any period up to FILL_CARRIES cycles.
  task automatic check_fill_carries();
    int slots [$];
    int slot;
    longint base;
    logic [31:0] value;
    logic [31:0] last;
    int reads;
    for (int s = 0; s < 64; s++)
      if (slot_fill_a[s] >= 0)
        slots.push_back(s);
    ahb_wait();
    @(negedge hclk);
    hclk_locked = 1'b1;
    wait_cycles(4);
    poll_register("FILLS before the carries", ADDR_FILLS, 32'(fills_since_reset));

    base = cycle + 4;
    for (longint n = fills_since_reset; n < fills_since_reset + 256 * FILL_CARRIES; n++) begin
      slot = slots[n % slots.size()];
      queue_fill(slot_fill_a[slot], slot, STATE_A, base);
      base += FILL_PACE + (n % 256 == 255 ? CARRY_PACE : 0);
    end
    last = 32'(fills_since_reset);
    reads = 0;
    while (fill_jobs.size() > 0 || fill_busy) begin
      ahb_read(ADDR_FILLS, value);
      reads++;
      if (value < last || value > 32'(fills_since_reset))
        report_error($sformatf("FILLS read %0d after %0d, with %0d fills taken: a copy taken across a byte carry",
                               value, last, fills_since_reset));
      last = value;
    end
    $display("registers: %0d reads of FILLS over %0d byte carries", reads, FILL_CARRIES);
    poll_register("FILLS after the carries", ADDR_FILLS, 32'(fills_since_reset));
    ahb_wait();
    @(negedge clk);
    hclk_locked = 1'b0;
  endtask

  // one pair at a time in an idle block
  task automatic run_latency();
    longint latency;
    longint worst;
    longint base;
    int first;
    string spacing;
    int round_shift [4] = '{0, 0, 1, 3};
    worst = 0;
    wait_cycles(200);
    for (int i = 0; i < pair_count; i++) begin
      queue_pair(i);
      drain();
      latency = last_result_edge - last_accept_edge;
      $display("latency: pair %0d took %0d cycles", i, latency);
      if (latency > worst)
        worst = latency;
      wait_cycles(50);
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      report_error($sformatf("latency of %0d cycles is over the limit of %0d", worst, LATENCY_LIMIT));

    // Rounds of one pair a tile, each sent while the tiles walk the round before, at one and then
    // two more cycles into the walk than the round before, so that the next pair reaches every
    // tile at both parities of a cycle. Each tile must walk back to back, its results exactly
    // one walk apart. The pairs of a round go out further apart than the merge takes for a
    // result, so that no result waits for another and a late walk start shows.
    first = result_edges.size();
    base = cycle + 2;
    for (int round = 0; round < 4; round++)
      for (int t = 0; t < TILES; t++)
        queue_pair((round * TILES + t) % pair_count,
                   base + ROUND_GAP * t + (round == 0 ? 0 : 100 + (round - 1) * WALK_CYCLES + round_shift[round]));
    drain();
    spacing = "";
    for (int k = first + TILES; k < first + 4 * TILES; k++)
      spacing = $sformatf("%s %0d", spacing, result_edges[k] - result_edges[k - TILES]);
    $display("latency: results of the back-to-back rounds are%s cycles after those of the round before", spacing);
    for (int k = first + TILES; k < first + 4 * TILES; k++)
      if (result_edges[k] - result_edges[k - TILES] != WALK_CYCLES)
        report_error($sformatf("results %0d and %0d of the back-to-back rounds are %0d cycles apart, not one walk of %0d",
                               k - TILES - first, k - first, result_edges[k] - result_edges[k - TILES], WALK_CYCLES));
    check_counters("after the latency run");
  endtask

  // every port streaming; spare fills go to slots that no pair uses
  task automatic run_workload();
    int spare [$];
    int first;
    int last;
    real cycles_per_pair;
    logic [31:0] value;
    for (int s = 0; s < 64; s++)
      if (slot_pairs[s] == 0)
        spare.push_back(s);
    if (spare.size() == 0)
      $display("workload: every slot holds pairs, so no fills stream beside them");

    queue_all_pairs();
    fork
      begin
        int n;
        n = 0;
        while (pair_jobs.size() > 0 && spare.size() > 0) begin
          if (fill_jobs.size() == 0)
            queue_fill(0, spare[n++ % spare.size()], STATE_SPARE, cycle + 64);
          @(posedge clk);
        end
      end
      begin
        while (pair_jobs.size() > 0) begin
          ahb_read(ADDR_STATUS, value);
          ahb_read(ADDR_PAIRS, value);
          repeat (20)
            @(posedge hclk);
        end
      end
    join
    drain();

    // steady window: whole rounds of the twelve tiles, past the first two and before the last
    first = 2 * TILES;
    last = first + ((result_edges.size() - first - TILES) / TILES) * TILES;
    if (last - first < 4 * TILES)
      fail($sformatf("the workload gave %0d results, too few for a steady window", result_edges.size()));
    cycles_per_pair = real'(result_edges[last] - result_edges[first]) / real'(last - first);
    $display("workload: results %0d to %0d, cycles %0d to %0d", first, last, result_edges[first], result_edges[last]);
    $display("FIGURE workload_from_ns %0.3f", result_times[first]);
    $display("FIGURE workload_to_ns %0.3f", result_times[last]);
    $display("FIGURE cycles_per_pair %0.4f", cycles_per_pair);
    if (cycles_per_pair > THROUGHPUT_LIMIT)
      report_error($sformatf("throughput of %0.4f cycles a pair is over the limit of %0.2f, so walks do not run back to back in 256 cycles on every tile",
                             cycles_per_pair, THROUGHPUT_LIMIT));
    check_counters("after the workload");
  endtask

  // A pulse on rst_n that falls fall_ps after a clk edge, stays low across the given number of
  // edges and rises rise_ps after the last of them. With no edge inside the pulse, rise_ps also
  // counts from the edge before the fall.
  task automatic reset_pulse(int fall_ps, int edges, int rise_ps);
    if (test_mode && edges == 0)
      fail("bench: a pulse on rst_n that covers no clk edge is not seen in test mode");
    if (edges == 0 && rise_ps <= fall_ps)
      fail($sformatf("bench: a pulse that falls %0d ps after the edge cannot rise %0d ps after it", fall_ps, rise_ps));
    @(posedge clk);
    #(fall_ps * 0.001);
    $display("compute reset at cycle %0d, low from %0d ps after the edge across %0d edges to %0d ps after the last, %0d pairs outstanding",
             cycle, fall_ps, edges, rise_ps, pending.size());
    rst_n = 1'b0;
    fall_edges = 0;
    if (edges == 0) begin
      #((rise_ps - fall_ps) * 0.001);
    end else begin
      repeat (edges)
        @(posedge clk);
      #(rise_ps * 0.001);
    end
    rst_n = 1'b1;
    rise_edges = 0;
    compute_resets++;
    ray_salt = 20'(compute_resets * 20'h3A5C7);
  endtask

  // The ports may still be ready at the first two edges of a reset, so req_ready counts only once
  // the reset has run its course.
  task automatic wait_release(string what);
    int waited;
    waited = 0;
    while (!rst_n || fall_edges < 7 || rise_edges < (test_mode ? 4 : 6) || !seen_req_ready) begin
      if (waited++ > 2000)
        fail($sformatf("req_ready still low 2000 cycles after %s", what));
      @(posedge clk);
    end
  endtask

  // the n-th pair on a case slot, wrapping round
  function automatic int source_pair(int source, int n);
    int picks [$];
    for (int i = 0; i < pair_count; i++)
      if (int'(pair_table[i][267:262]) == source)
        picks.push_back(i);
    if (picks.size() == 0)
      fail($sformatf("bench: case %s has no pair on slot %0d", case_name, source));
    return picks[n % picks.size()];
  endfunction

  function automatic bit source_has_hit(int source);
    for (int i = 0; i < pair_count; i++)
      if (int'(pair_table[i][267:262]) == source && pair_table[i][308])
        return 1'b1;
    return 1'b0;
  endfunction

  // Every slot gets contents that the case has pairs for: its own version-A fill, or else a copy
  // of another slot's. Torn slots are loaded again the same way.
  task automatic fill_every_slot();
    int sources [$];
    int source;
    int loaded;
    for (int s = 0; s < 64; s++)
      if (slot_fill_a[s] >= 0 && slot_pairs[s] > 0)
        sources.push_back(s);
    if (sources.size() == 0)
      fail($sformatf("bench: case %s has no slot with both a fill and pairs", case_name));
    loaded = 0;
    for (int s = 0; s < 64; s++) begin
      if ((slot_state[s] == STATE_A || slot_state[s] == STATE_B) && slot_pairs[slot_source[s]] > 0)
        continue;
      source = slot_fill_a[s] >= 0 && slot_pairs[s] > 0 ? s : sources[s % sources.size()];
      queue_fill(slot_fill_a[source], s, STATE_A);
      loaded++;
    end
    wait_fills_sent();
    $display("%s: %0d slots loaded, every slot holds the contents of one of %0d case slots with pairs", test_name, loaded, sources.size());
  endtask

  // two pairs on every slot
  task automatic queue_slot_pairs(int round);
    for (int j = 0; j < 2; j++)
      for (int s = 0; s < 64; s++)
        queue_pair(source_pair(slot_source[s], 2 * round + j + s), 0, 1'b0, -1, s);
  endtask

  // Compute resets shorter than the reset pipeline's minimum of three cycles, in mid-traffic with
  // every tile walking. The pulses cover no clk edge in functional mode, and exactly one or two in
  // test mode. Every result after each release must be exact.
  task automatic run_short_reset();
    int fall_ps [$];
    int edges [$];
    int rise_ps [$];
    longint dropped;
    int waited;
    if (test_mode) begin
      fall_ps = '{100, 300, 500, 600, 20, 400};
      edges = '{1, 2, 1, 2, 1, 2};
      rise_ps = '{300, 100, 600, 20, 500, 600};
    end else begin
      fall_ps = '{100, 300, 500, 100, 300, 500, 200, 400};
      edges = '{0, 0, 0, 0, 0, 0, 0, 0};
      rise_ps = '{200, 450, 700, 300, 400, 650, 320, 580};
    end
    fill_every_slot();
    wait_ready();
    queue_slot_pairs(0);

    foreach (fall_ps[k]) begin
      // 24 pairs in flight fill every tile and its next-pair register
      waited = 0;
      while (pending.size() < 2 * TILES) begin
        if (waited++ > PORT_TIMEOUT)
          fail($sformatf("bench: fewer than %0d pairs in flight %0d cycles into the traffic", 2 * TILES, PORT_TIMEOUT));
        @(posedge clk);
      end
      wait_cycles(random_below(WALK_CYCLES));

      // The rest of the batch is not sent, so that every later pair has the new ray IDs, apart
      // from the one on the port, which stays offered through the reset.
      pair_jobs.delete();
      dropped = pairs_dropped;
      reset_pulse(fall_ps[k], edges[k], rise_ps[k]);
      wait_release($sformatf("short reset %0d", k));
      $display("short_reset: reset %0d dropped %0d pairs", k, pairs_dropped - dropped);
      queue_slot_pairs(k + 1);
    end
    drain();

    // a late result of a dropped pair would still show here
    wait_cycles(2 * LATENCY_LIMIT);
    check_counters("after the short resets");
  endtask

  // Every port busy as rst_n falls between edges 0 and 1: a pair and a fill beat offered to ready
  // ports, and results waiting. res_ready is high from edge 1 in some rounds and only from edge 3
  // in others. Transfers at edges 1 and 2 are allowed, and the quiet rule checks that none comes
  // at edge 3 or later.
  task automatic run_reset_ports();
    int fall_ps [4] = '{100, 300, 500, 200};
    int edges [4] = '{12, 12, 0, 0};
    int rise_ps [4] = '{20, 20, 700, 350};
    bit early_ready [4] = '{1'b1, 1'b0, 1'b0, 1'b1};
    bit fires [3][3];
    bit offered [3];
    int port_slot;
    int waited;
    longint accepted;
    longint base;
    for (int k = 0; k < 4; k++) begin
      if (test_mode && edges[k] == 0)
        edges[k] = 1;
      fill_every_slot();
      wait_ready();
      port_slot = 48 + k;

      // twelve walks, and their results held back
      res_mode = RES_LOW;
      accepted = pairs_accepted;
      for (int t = 0; t < TILES; t++)
        queue_pair(source_pair(slot_source[t], k), 0, 1'b0, -1, t);
      waited = 0;
      while (pairs_accepted < accepted + TILES || !seen_res_valid) begin
        if (waited++ > RESULT_TIMEOUT)
          fail("bench: no result held back after twelve pairs");
        @(posedge clk);
      end

      // a fill paused after beat 3, on a slot that no pair reads
      fill_hold = 1'b1;
      queue_fill(slot_fill_a[slot_source[port_slot]], port_slot, STATE_A, 0, 0, 15, 3);
      while (!fill_paused)
        @(posedge clk);
      wait_cycles(8);
      if (!seen_req_ready || !seen_fill_ready || !seen_res_valid)
        report_error($sformatf("bench: req_ready %0d fill_ready %0d res_valid %0d before the reset, not all 1",
                               seen_req_ready, seen_fill_ready, seen_res_valid));

      // From edge 0 a pair, beat 4 and, in some rounds, res_ready are offered, and rst_n falls
      // after edge 0.
      @(posedge clk);
      #(DRIVE_DELAY * 2);
      base = cycle + 1;
      for (int j = 0; j < 4; j++)
        queue_pair(source_pair(slot_source[TILES + j], k), base + 1, 1'b0, -1, TILES + j);
      fill_hold = 1'b0;
      if (early_ready[k])
        res_mode = RES_HIGH;
      fork
        reset_pulse(fall_ps[k], edges[k], rise_ps[k]);
        begin
          @(posedge clk);
          for (int e = 1; e <= 3; e++) begin
            @(posedge clk);
            #(DRIVE_DELAY / 5);
            fires[e - 1] = '{req_fire, fill_fire, res_fire};
            if (e == 2)
              res_mode = RES_HIGH;
          end
          offered = '{req_valid, fill_valid, res_ready};
        end
      join
      res_mode = RES_HIGH;
      $display("reset_ports: round %0d, transfers of pair, beat and result at edge 1: %0d %0d %0d, edge 2: %0d %0d %0d, edge 3: %0d %0d %0d",
               k, fires[0][0], fires[0][1], fires[0][2], fires[1][0], fires[1][1], fires[1][2], fires[2][0], fires[2][1], fires[2][2]);
      if (!fires[0][0] || !fires[0][1] || fires[0][2] != early_ready[k])
        report_error($sformatf("bench: round %0d did not transfer the pair, the beat and %0s at edge 1 after the fall", k,
                               early_ready[k] ? "a result" : "no result"));
      if (!offered[0] || !offered[1] || !offered[2])
        report_error($sformatf("bench: round %0d offered req_valid %0d fill_valid %0d res_ready %0d at edge 3 after the fall, not all 1",
                               k, offered[0], offered[1], offered[2]));

      // the held pair and the remaining beats go in after the release
      wait_release($sformatf("reset_ports round %0d", k));
      wait_fills_sent();
      drain();
    end

    fill_every_slot();
    queue_slot_pairs(1);
    drain();
    check_counters("after the resets with every port busy");
  endtask

  // Results held back and the request queue full, then a fill of slot 60, which no waiting pair
  // reads. Only a read of its SRAM may hold a beat off, so the fill completes while res_ready is
  // still low.
  task automatic run_fill_held_results();
    int target;
    int old_source;
    int new_source;
    int sent;
    longint accepted;
    longint fills_before;
    longint beats_before;
    longint start;
    target = 60;
    fill_every_slot();
    wait_ready();
    old_source = slot_source[target];
    new_source = -1;
    for (int s = 0; s < 64 && new_source < 0; s++)
      if (slot_fill_a[s] >= 0 && slot_pairs[s] > 0 && s != old_source && source_has_hit(s))
        new_source = s;
    if (new_source < 0)
      fail($sformatf("bench: case %s has no second slot with a hit for slot %0d to take", case_name, target));

    // the old contents
    queue_pair(source_pair(old_source, 0), 0, 1'b0, -1, target);
    queue_pair(source_pair(old_source, 1), 0, 1'b0, -1, target);
    drain();

    res_mode = RES_LOW;
    req_may_wait = 1'b1;
    accepted = pairs_accepted;
    for (int i = 0; i < 60; i++)
      queue_pair(source_pair(slot_source[i % 48], i / 48 + 2), 0, 1'b0, -1, i % 48);
    wait_cycles(2500);
    $display("fill_held_results: %0d of 60 pairs taken after 2500 cycles with results held", pairs_accepted - accepted);
    if (pair_jobs.size() == 0 && !req_valid)
      report_error("bench: all 60 pairs were taken, so the request queue was not full when the fill came");

    fills_before = fills_total;
    beats_before = beats_taken;
    start = cycle;
    queue_fill(slot_fill_a[new_source], target, STATE_A);
    while (fills_total == fills_before && cycle - start < FILL_HELD_LIMIT)
      @(posedge clk);
    if (fills_total == fills_before) begin
      report_error($sformatf("fill of slot %0d with results held: %0d of its ten beats taken within %0d cycles",
                             target, beats_taken - beats_before, FILL_HELD_LIMIT));
    end else begin
      $display("fill_held_results: beats 0 to 9 of slot %0d taken at edges %s, the last %0d cycles after the fill was queued",
               target, beat_edges, cycle - start);
      poll_register("FILLS with results held back", ADDR_FILLS, 32'(fills_since_reset));
    end
    if (res_ready)
      report_error("bench: res_ready rose before the fill was checked");

    res_mode = RES_HIGH;
    drain();
    req_may_wait = 1'b0;

    // the new contents, hits first
    sent = 0;
    for (int i = 0; i < pair_count && sent < 6; i++)
      if (int'(pair_table[i][267:262]) == new_source && pair_table[i][308]) begin
        queue_pair(i, 0, 1'b0, -1, target);
        sent++;
      end
    for (int i = 0; i < pair_count && sent < 6; i++)
      if (int'(pair_table[i][267:262]) == new_source && !pair_table[i][308]) begin
        queue_pair(i, 0, 1'b0, -1, target);
        sent++;
      end
    drain();
    check_counters("after the fill with results held back");
  endtask

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit))
      limit = 200000;
    #1;
    #(real'(limit) * clk_period_ns);
    fail($sformatf("watchdog: the run did not end within %0d cycles", limit));
  end

  task automatic run_test(string name);
    case (name)
      "backpressure": run_backpressure();
      "race": run_race();
      "reset": run_compute_reset();
      "fabric_reset": run_fabric_reset();
      "registers": run_registers();
      "latency": run_latency();
      "workload": run_workload();
      "short_reset": run_short_reset();
      "reset_ports": run_reset_ports();
      "fill_held_results": run_fill_held_results();
      default: run_plain();
    endcase
  endtask

  // main
  initial begin
    int seed;
    string then_text;
    string name;
    string later_tests [$];
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ 32'(seed);
    void'($value$plusargs("errors=%d", error_limit));
    if ($test$plusargs("test_mode"))
      test_mode = 1'b1;
    case (test_name)
      "normal", "backpressure", "registers", "fabric_reset": case_name = "normal";
      "reset", "short_reset", "reset_ports", "fill_held_results": case_name = "reset";
      "race": case_name = "race";
      "ties": case_name = "ties";
      "neighbours": case_name = "neighbours";
      "latency": case_name = "latency";
      "workload": case_name = "workload";
      "sweep": case_name = "sweep";
      "extremes": case_name = "extremes";
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // +then=NAME,NAME runs more tests after the first one, on its case. Only tests that load
    // what they need and leave the block idle may follow another.
    if ($value$plusargs("then=%s", then_text)) begin
      name = "";
      for (int i = 0; i <= then_text.len(); i++) begin
        if (i == then_text.len() || then_text.getc(i) == 8'h2C) begin
          later_tests.push_back(name);
          name = "";
        end else begin
          name = {name, then_text.substr(i, i)};
        end
      end
    end
    foreach (later_tests[k])
      if (later_tests[k] != "short_reset" && later_tests[k] != "reset_ports" && later_tests[k] != "fill_held_results")
        fail($sformatf("test '%s' cannot follow another in one run", later_tests[k]));

    load_case(case_name);
    start_up();
    run_test(test_name);
    foreach (later_tests[k]) begin
      test_name = later_tests[k];
      $display("then %s on case %s", test_name, case_name);
      run_test(test_name);
    end
    finish_run();
  end

endmodule
