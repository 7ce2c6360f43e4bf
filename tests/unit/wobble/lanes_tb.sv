// Lane testbench of the demodulator, the entry counters and the wobble loop's phase: one lane against two
`timescale 1ns/1ps

module lanes_tb;

  localparam int ROUNDS = 8;
  localparam int ITEMS  = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.714 clk = ~clk;

  int unsigned seed = 1;
  int          errors = 0;

  // One entry of the stream: a wobble product pair with its wrap flag, or for the counters an entry
  // with its accepted flag
  typedef struct packed {
    logic        wrap;
    logic        accepted;
    logic [15:0] inphase;
    logic [15:0] harmonic;
  } item_t;

  item_t items [$];

  // Single lane
  logic             single_valid = 1'b0;
  item_t            single_item;
  logic             single_wobble_valid;
  logic             single_wobble_msk;
  logic [15:0]      single_wobble_harmonic;
  logic [31:0]      single_offered;
  logic [31:0]      single_accepted;
  logic             single_word_seen;
  logic             single_loop_valid;
  logic             single_loop_wrap;
  logic [15:0]      single_loop_inphase;
  logic [15:0]      single_loop_harmonic;

  // Two lanes
  logic [1:0]       pair_valid = '0;
  item_t [1:0]      pair_item;
  logic             pair_wobble_valid;
  logic             pair_wobble_msk;
  logic [15:0]      pair_wobble_harmonic;
  logic [31:0]      pair_offered;
  logic [31:0]      pair_accepted;
  logic             pair_word_seen;
  logic [1:0]       pair_loop_valid;
  logic [1:0]       pair_loop_wrap;
  logic [1:0][15:0] pair_loop_inphase;
  logic [1:0][15:0] pair_loop_harmonic;

  logic             word_valid = 1'b0;
  logic [15:0]      nco_inc = 16'd11397;

  adip_demod #(.LANES(1)) single_demod (
    .clk             (clk),
    .rst_n           (rst_n),
    .wob_valid       (single_valid),
    .wob_wrap        (single_item.wrap),
    .wob_inphase     (single_item.inphase),
    .wob_harmonic    (single_item.harmonic),
    .wobble_valid    (single_wobble_valid),
    .wobble_msk      (single_wobble_msk),
    .wobble_harmonic (single_wobble_harmonic)
  );

  adip_demod #(.LANES(2)) pair_demod (
    .clk             (clk),
    .rst_n           (rst_n),
    .wob_valid       (pair_valid),
    .wob_wrap        ({pair_item[1].wrap, pair_item[0].wrap}),
    .wob_inphase     ({pair_item[1].inphase, pair_item[0].inphase}),
    .wob_harmonic    ({pair_item[1].harmonic, pair_item[0].harmonic}),
    .wobble_valid    (pair_wobble_valid),
    .wobble_msk      (pair_wobble_msk),
    .wobble_harmonic (pair_wobble_harmonic)
  );

  entry_counters #(.LANES(1)) single_counters (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_valid     (single_valid),
    .entry_accepted  (single_valid && single_item.accepted),
    .adip_word_valid (word_valid),
    .offered_count   (single_offered),
    .accepted_count  (single_accepted),
    .adip_word_seen  (single_word_seen)
  );

  entry_counters #(.LANES(2)) pair_counters (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_valid     (pair_valid),
    .entry_accepted  (pair_valid & {pair_item[1].accepted, pair_item[0].accepted}),
    .adip_word_valid (word_valid),
    .offered_count   (pair_offered),
    .accepted_count  (pair_accepted),
    .adip_word_seen  (pair_word_seen)
  );

  // With zero samples the loop gets no correction, so its phase, table lookups and wraps depend on the
  // sample count alone and both lane counts must give the same stream. The lookups are taken from the
  // loop's first stage, since the zero products hide them.
  wobble_loop #(.LANES(1)) single_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (single_valid),
    .sample        (8'd0),
    .cfg_nco_inc   (nco_inc),
    .cfg_kp_shift  (4'd5),
    .cfg_ki_shift  (4'd5),
    .wob_valid     (single_loop_valid),
    .wob_wrap      (single_loop_wrap),
    .wob_inphase   (single_loop_inphase),
    .wob_harmonic  (single_loop_harmonic),
    .wobble_locked ()
  );

  wobble_loop #(.LANES(2)) pair_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (pair_valid),
    .sample        (16'd0),
    .cfg_nco_inc   (nco_inc),
    .cfg_kp_shift  (4'd5),
    .cfg_ki_shift  (4'd5),
    .wob_valid     (pair_loop_valid),
    .wob_wrap      (pair_loop_wrap),
    .wob_inphase   (pair_loop_inphase),
    .wob_harmonic  (pair_loop_harmonic),
    .wobble_locked ()
  );

  // Output streams, flattened
  logic [16:0] single_wobbles [$];
  logic [16:0] pair_wobbles [$];
  logic [32:0] single_phases [$];
  logic [32:0] pair_phases [$];
  logic [32:0] single_lookups [$];
  logic [32:0] pair_lookups [$];

  always @(posedge clk) begin
    if (single_wobble_valid) begin
      single_wobbles.push_back({single_wobble_msk, single_wobble_harmonic});
    end
    if (pair_wobble_valid) begin
      pair_wobbles.push_back({pair_wobble_msk, pair_wobble_harmonic});
    end
    if (single_loop_valid) begin
      single_phases.push_back({single_loop_wrap, single_loop_inphase, single_loop_harmonic});
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (pair_loop_valid[lane]) begin
        pair_phases.push_back({pair_loop_wrap[lane], pair_loop_inphase[lane], pair_loop_harmonic[lane]});
      end
    end
    if (single_loop.s1_valid[0]) begin
      single_lookups.push_back({single_loop.s1_wrap[0], single_loop.s1_cosine[0], single_loop.s1_sine[0],
                                single_loop.s1_harmonic[0]});
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (pair_loop.s1_valid[lane]) begin
        pair_lookups.push_back({pair_loop.s1_wrap[lane], pair_loop.s1_cosine[lane], pair_loop.s1_sine[lane],
                                pair_loop.s1_harmonic[lane]});
      end
    end
  end

  // Lane cases seen
  int wrap_single = 0;
  int wrap_lane0_of_pair = 0;
  int wrap_lane1_of_pair = 0;
  int single_then_pair = 0;
  int pair_then_single = 0;
  bit pair_before = 1'b0;
  bit single_before = 1'b0;

  always @(posedge clk) begin
    if (pair_valid == 2'b11) begin
      wrap_lane0_of_pair += pair_item[0].wrap;
      wrap_lane1_of_pair += pair_item[1].wrap;
      single_then_pair += single_before;
    end else if (pair_valid == 2'b01) begin
      wrap_single += pair_item[0].wrap;
      pair_then_single += pair_before;
    end
    pair_before = pair_valid == 2'b11;
    single_before = pair_valid == 2'b01;
  end

  // Stream: wobbles of 2 to 8 entries, most of 5 or 6. The first wobble starts with the second entry,
  // and the first pair carries it, so the demodulator's first wrap comes in lane 1.
  task automatic make_items();
    int to_wrap = 1;
    items.delete();
    for (int index = 0; index < ITEMS; index++) begin
      item_t item;
      item.inphase  = 16'($urandom % 3 == 0 ? -($urandom % 9000) : $urandom % 9000);
      item.harmonic = 16'($urandom % 4000) - 16'd2000;
      item.accepted = $urandom % 4 != 0;
      item.wrap     = to_wrap == 0;
      if (to_wrap == 0) begin
        to_wrap = $urandom % 4 == 0 ? 2 + $urandom % 7 : 5 + $urandom % 2;
      end
      to_wrap--;
      items.push_back(item);
    end
  endtask

  // Single lane: a quarter of the cycles empty
  task automatic drive_single();
    int next = 0;
    while (next < items.size()) begin
      @(negedge clk);
      if ($urandom % 4 != 0) begin
        single_valid <= 1'b1;
        single_item <= items[next];
        next++;
      end else begin
        single_valid <= 1'b0;
      end
    end
    @(negedge clk);
    single_valid <= 1'b0;
  endtask

  // Two lanes: gaps, singles, pairs and bursts of pairs, lane 0 the older
  task automatic drive_pairs();
    int next = 0;
    int burst_left = 0;
    bit first = 1'b1;
    while (next < items.size()) begin
      int take;
      @(negedge clk);
      if (first) begin
        take = 2;
        first = 1'b0;
      end else if (burst_left > 0) begin
        take = 2;
        burst_left--;
      end else begin
        case ($urandom % 8)
          0, 1:    take = 0;
          2, 3, 4: take = 1;
          5, 6:    take = 2;
          default: begin
            take = 2;
            burst_left = 3 + $urandom % 30;
          end
        endcase
      end
      if (take > items.size() - next) begin
        take = items.size() - next;
      end
      pair_valid <= take == 2 ? 2'b11 : take == 1 ? 2'b01 : 2'b00;
      if (take > 0) begin
        pair_cycles++;
      end
      for (int lane = 0; lane < 2; lane++) begin
        pair_item[lane] <= lane < take ? items[next + lane] : item_t'($urandom);
      end
      next += take;
    end
    @(negedge clk);
    pair_valid <= '0;
  endtask

  int pair_cycles;

  task automatic compare_streams(input string label, input int round,
                                 ref logic [32:0] single_stream [$], ref logic [32:0] pair_stream [$]);
    if (single_stream.size() != pair_stream.size()) begin
      $error("round %0d %s: %0d outputs with one lane, %0d with two", round, label,
             single_stream.size(), pair_stream.size());
      errors++;
    end
    for (int index = 0; index < single_stream.size() && index < pair_stream.size(); index++) begin
      if (single_stream[index] != pair_stream[index]) begin
        $error("round %0d %s: output %0d is %h with one lane, %h with two", round, label, index,
               single_stream[index], pair_stream[index]);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("lanes_tb seed %0d", seed);

    for (int round = 0; round < ROUNDS; round++) begin
      logic [32:0] single_stream [$];
      logic [32:0] pair_stream [$];

      single_stream.delete();
      pair_stream.delete();
      @(negedge clk);
      rst_n <= 1'b0;
      nco_inc <= round == 0 ? 16'd11397 : 16'(4000 + $urandom % 50000);
      single_wobbles.delete();
      pair_wobbles.delete();
      single_phases.delete();
      pair_phases.delete();
      single_lookups.delete();
      pair_lookups.delete();
      make_items();
      pair_cycles = 0;
      repeat (3) @(negedge clk);
      rst_n <= 1'b1;

      fork
        drive_single();
        drive_pairs();
        begin
          repeat (ITEMS / 50) begin
            repeat (50 + $urandom % 200) @(negedge clk);
            word_valid <= $urandom % 4 == 0;
            @(negedge clk);
            word_valid <= 1'b0;
          end
        end
      join
      repeat (8) @(negedge clk);

      foreach (single_wobbles[index]) single_stream.push_back(33'(single_wobbles[index]));
      foreach (pair_wobbles[index]) pair_stream.push_back(33'(pair_wobbles[index]));
      compare_streams("demodulator", round, single_stream, pair_stream);
      compare_streams("loop outputs", round, single_phases, pair_phases);
      compare_streams("loop lookups", round, single_lookups, pair_lookups);

      // OFFERED counts cycles with at least one entry
      if (single_offered != ITEMS || pair_offered != pair_cycles) begin
        $error("round %0d: offered %0d with one lane (%0d sent), %0d with two (%0d cycles)", round,
               single_offered, ITEMS, pair_offered, pair_cycles);
        errors++;
      end
      if (single_accepted != pair_accepted || single_word_seen != pair_word_seen) begin
        $error("round %0d: accepted %0d with one lane, %0d with two", round, single_accepted, pair_accepted);
        errors++;
      end
      if (single_wobbles.size() < ITEMS / 8) begin
        $error("round %0d: only %0d wobbles", round, single_wobbles.size());
        errors++;
      end
    end

    $display("wraps: %0d single, %0d in lane 0 and %0d in lane 1 of a pair; %0d single then pair, %0d pair then single",
             wrap_single, wrap_lane0_of_pair, wrap_lane1_of_pair, single_then_pair, pair_then_single);
    if (wrap_single == 0 || wrap_lane0_of_pair == 0 || wrap_lane1_of_pair == 0 || single_then_pair == 0
        || pair_then_single == 0) begin
      $error("a lane case was never driven");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
