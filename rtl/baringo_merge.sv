// Merge unit: collects the two-beat results of the tiles and returns them in dispatch order. Each
// link has an input register and an entry that keeps beat 0; beat 1 stays in the input register,
// because a tile sends nothing more until its entry is acknowledged. When the entry of the tile at
// the head of the dispatch-order queue is complete, it is loaded into three dividers (radix 16 for
// t, radix 4 for u and v). They form their divisor multiples in the next cycle and iterate for
// seven cycles; in the ninth cycle after the load t is rounded and the result register is written.
module baringo_merge (
  input  logic         clk,
  input  logic         rst_n,
  // one edge ahead of rst_n, for the result valid register
  input  logic         rst_port_n,
  input  logic         order_push,
  input  logic [3:0]   order_tile,
  input  logic [19:0]  order_ray_id,
  input  logic [7:0]   order_exponent,
  output logic         order_full,
  input  logic [11:0]  link_valid,
  input  logic [767:0] link_data,
  output logic [11:0]  link_ack,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,
  output logic         res_done
);

  localparam int Tiles = 12;
  localparam int QueueDepth = 32;

  // Link input registers. A data register loads in every cycle except while it holds the beat 1
  // of a complete entry, which covers every beat that arrives, because a tile sends only into a
  // free entry. So link_valid enables no data bits.
  logic [Tiles-1:0] beat_valid;
  logic [63:0]      beat_data [Tiles];
  logic [Tiles-1:0] entry_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= link_valid;
    end
  end

  for (genvar t = 0; t < Tiles; t++) begin : g_input
    always_ff @(posedge clk) begin
      if (!entry_keep[t]) begin
        beat_data[t] <= link_data[64*t +: 64];
      end
    end
  end

  // Dispatch-order queue of (tile, ray ID, exponent)
  logic [31:0] order_entry [QueueDepth];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  read_next;
  logic [5:0]  order_count;
  logic        push;
  logic        pop;
  logic [5:0]  count_next;
  logic [31:0] push_data;

  assign push = order_push & ~order_full;
  assign count_next = order_count + {5'd0, push} - {5'd0, pop};
  assign push_data = {order_exponent, order_ray_id, order_tile};
  assign read_next = read_pointer + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      order_count <= '0;
      order_full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_next;
      end
      order_count <= count_next;
      order_full <= (count_next == 6'(QueueDepth));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order_entry[write_pointer] <= push_data;
    end
  end

  // Head register, so that the head's tile is known at the start of the cycle. The entry behind
  // the head is read ahead, and a push into the place that becomes the head is forwarded.
  logic [31:0]      head;
  logic [31:0]      head_next;
  logic [Tiles-1:0] head_select;
  logic [Tiles-1:0] select_first;
  logic [Tiles-1:0] select_second;
  logic [19:0]      head_ray_id;
  logic [7:0]       head_exponent;
  logic             load;
  logic             load_head;
  logic             load_select;
  logic             load_job;
  logic [8:0]       load_t;
  logic [3:0]       load_u;
  logic [3:0]       load_v;

  logic [31:0]      head_after_pop;
  logic [31:0]      head_after_stay;
  logic [Tiles-1:0] tile_after_pop;
  logic [Tiles-1:0] tile_after_stay;

  assign head_after_pop = (push & (write_pointer == read_next)) ? push_data : order_entry[read_next];
  assign head_after_stay = (order_count == 6'd0) ? push_data : head;
  assign head_next = load_head ? head_after_pop : head_after_stay;

  for (genvar t = 0; t < Tiles; t++) begin : g_tile_next
    assign tile_after_pop[t] = (head_after_pop[3:0] == 4'(t));
    assign tile_after_stay[t] = (head_after_stay[3:0] == 4'(t));
  end

  // The head's tile is decoded into one register for the load decision and one for each of the two
  // entry multiplexers.
  always_ff @(posedge clk) begin
    head <= head_next;
    head_select <= load_head ? tile_after_pop : tile_after_stay;
    select_first <= load_select ? tile_after_pop : tile_after_stay;
    select_second <= load_select ? tile_after_pop : tile_after_stay;
  end

  assign head_ray_id = head[23:4];
  assign head_exponent = head[31:24];

  // Entries: beat 0 is kept, beat 1 completes the entry and is read from the input register
  logic [Tiles-1:0] expect_second;
  logic [Tiles-1:0] entry_full;
  logic [Tiles-1:0] entry_ready;
  logic [47:0]      entry_first [Tiles];
  logic [Tiles-1:0] take;

  for (genvar t = 0; t < Tiles; t++) begin : g_entry
    assign entry_ready[t] = entry_full[t] | (beat_valid[t] & expect_second[t]);
    assign take[t] = load & head_select[t];
    assign entry_keep[t] = entry_ready[t] & ~take[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expect_second[t] <= 1'b0;
        entry_full[t] <= 1'b0;
      end else begin
        if (beat_valid[t]) begin
          expect_second[t] <= ~expect_second[t];
        end
        entry_full[t] <= entry_keep[t];
      end
    end

    always_ff @(posedge clk) begin
      if (beat_valid[t] & ~expect_second[t]) begin
        entry_first[t] <= beat_data[t][47:0];
      end
    end
  end

  // Head entry
  logic [47:0] first;
  logic [63:0] second;

  always_comb begin
    first = '0;
    second = '0;
    for (int t = 0; t < Tiles; t++) begin
      first = first | (entry_first[t] & {48{select_first[t]}});
      second = second | (beat_data[t] & {64{select_second[t]}});
    end
  end

  // Divider control: load, one cycle for the multiples, seven advances, then the last cycle
  logic       busy;
  logic [3:0] step;
  logic       finish;
  logic       advance;

  // A result is written only into an empty result register, so res_ready, which arrives late in the
  // cycle, steers only res_valid and the transfer pulse. A result that finishes in the cycle of a
  // transfer waits one cycle, which the divider's ten cycles per result easily absorb.
  assign finish = busy & (step == 4'd8) & ~res_valid;
  // The head is loaded when the dividers are free and its entry is complete. No load follows a
  // load, so the decision for the next cycle is formed from this cycle's state as if nothing is
  // loaded now, and kept in register copies: for the queue and entries, the head, the entry
  // multiplexers, the job fields, nine for the t divider and four each for the u and v dividers.
  logic             load_next;
  logic [Tiles-1:0] ready_after;

  for (genvar t = 0; t < Tiles; t++) begin : g_ready_after
    assign ready_after[t] = entry_ready[t] | (link_valid[t] & (expect_second[t] ^ beat_valid[t]));
  end

  // Without a load the head stays, unless the queue is empty; then no result is on its way, as
  // every result belongs to a pair in the queue, so only a non-empty queue can load next.
  assign load_next = ~load & ~(busy & ~finish) & (order_count != 6'd0) & |(ready_after & head_select);
  assign pop = load;
  assign advance = busy & (step != 4'd0) & (step != 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
      load_head <= 1'b0;
      load_select <= 1'b0;
      load_job <= 1'b0;
      load_t <= '0;
      load_u <= '0;
      load_v <= '0;
    end else begin
      load <= load_next;
      load_head <= load_next;
      load_select <= load_next;
      load_job <= load_next;
      load_t <= {9{load_next}};
      load_u <= {4{load_next}};
      load_v <= {4{load_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      link_ack <= '0;
    end else begin
      if (load) begin
        busy <= 1'b1;
        step <= '0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy & (step != 4'd8)) begin
        step <= step + 4'd1;
      end
      link_ack <= take;
    end
  end

  // Fields kept for the rounding
  logic        job_hit;
  logic        job_back;
  logic [7:0]  job_index;
  logic        job_negative;
  logic        job_zero;
  logic [7:0]  job_shift;
  logic [7:0]  job_pair_exponent;
  logic [9:0]  job_exponent;
  logic [19:0] job_ray_id;

  always_ff @(posedge clk) begin
    if (load_job) begin
      job_hit <= first[0];
      job_back <= first[1];
      job_index <= first[9:2];
      job_negative <= first[10];
      job_zero <= first[11];
      job_shift <= first[47:40];
      job_pair_exponent <= head_exponent;
      job_ray_id <= head_ray_id;
    end
  end

  // Biased exponent of t when T28 >= D28: (n - m) + (E - 145) + 127
  always_ff @(posedge clk) begin
    job_exponent <= {{2{job_shift[7]}}, job_shift} + {2'b00, job_pair_exponent} - 10'd18;
  end

  // Dividers: t = T28 / D28 to 28 quotient bits (divisor doubled so that T28 is below it),
  // u and v = V18 and W18 over D18 to 16 bits
  logic [27:0] t_quotient;
  logic        t_remainder_nonzero;
  logic [15:0] u_quotient;
  logic [15:0] v_quotient;

  divider_radix16 #(
    .Width         (29),
    .QuotientWidth (28)
  ) u_divider_t (
    .clk               (clk),
    .load              (load_t),
    .advance           (advance),
    .dividend          ({1'b0, first[39:12]}),
    .divisor           ({second[27:0], 1'b0}),
    .quotient          (t_quotient),
    .remainder_nonzero (t_remainder_nonzero)
  );

  divider_radix4 #(
    .Width         (18),
    .QuotientWidth (16)
  ) u_divider_u (
    .clk           (clk),
    .load          (load_u),
    .advance       (advance),
    .dividend      (second[45:28]),
    .divisor       (second[27:10]),
    .quotient_next (u_quotient)
  );

  divider_radix4 #(
    .Width         (18),
    .QuotientWidth (16)
  ) u_divider_v (
    .clk           (clk),
    .load          (load_v),
    .advance       (advance),
    .dividend      (second[63:46]),
    .divisor       (second[27:10]),
    .quotient_next (v_quotient)
  );

  // Rounding of t: quotient bit 27 is the unit bit when T28 >= D28
  logic [22:0] t_fraction;
  logic        t_guard;
  logic        t_sticky;
  logic [9:0]  t_exp;
  logic        t_increment;
  logic        t_carry;
  logic [22:0] t_rounded;
  logic [9:0]  t_exp_rounded;
  logic [31:0] t_value;

  always_comb begin
    if (t_quotient[27]) begin
      t_fraction = t_quotient[26:4];
      t_guard = t_quotient[3];
      t_sticky = (|t_quotient[2:0]) | t_remainder_nonzero;
      t_exp = job_exponent;
    end else begin
      t_fraction = t_quotient[25:3];
      t_guard = t_quotient[2];
      t_sticky = (|t_quotient[1:0]) | t_remainder_nonzero;
      t_exp = job_exponent - 10'd1;
    end
  end

  assign t_increment = t_guard & (t_sticky | t_fraction[0]);
  assign {t_carry, t_rounded} = {1'b0, t_fraction} + {23'd0, t_increment};
  assign t_exp_rounded = t_exp + {9'd0, t_carry};

  always_comb begin
    if (job_zero) begin
      t_value = 32'd0;
    end else if (t_exp_rounded[9] | (t_exp_rounded == 10'd0)) begin
      t_value = {job_negative, 31'd0};
    end else if (t_exp_rounded >= 10'd255) begin
      t_value = {job_negative, 8'hff, 23'd0};
    end else begin
      t_value = {job_negative, t_exp_rounded[7:0], t_rounded};
    end
  end

  // Result register. The valid register is cleared one edge before the unit takes its reset and
  // stays clear until the unit leaves it, so no result transfers at an edge at which the unit is reset.
  always_ff @(posedge clk) begin
    if (!rst_port_n || !rst_n) begin
      res_valid <= 1'b0;
    end else if (finish) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      if (job_hit) begin
        res_data <= {2'b00, v_quotient, u_quotient, job_index, t_value, job_back, 1'b1, job_ray_id};
      end else begin
        res_data <= {76'd0, job_ray_id};
      end
    end
  end

  assign res_done = res_valid & res_ready;

endmodule
