// Lane testbench of sync_search and flywheel, one lane against two
`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_ENTRIES = 200000;
  localparam int MAX_FRAMES  = 64;
  localparam int MAX_BREAKS  = 8;
  localparam int DRAIN       = 5;

  logic       core_clk = 1'b0;
  logic       datapath_rst_n = 1'b0;
  logic [3:0] cfg_coast;

  always #5.714 core_clk = ~core_clk;

  // One entry a cycle
  logic        single_entry_valid = 1'b0;
  logic [11:0] single_entry_bits = '0;
  logic        single_break = 1'b1;
  logic        single_stream_valid;
  logic [11:0] single_stream_bits;
  logic        single_sync_hit;
  logic [3:0]  single_sync_alignment;
  logic [5:0]  single_sync_id;
  logic        single_mark_valid;
  logic [11:0] single_mark_bits;
  logic        single_mark_start;
  logic        single_mark_lost;
  logic        single_mark_cut;
  logic [3:0]  single_mark_alignment;
  logic        single_mark_coasted;
  logic [4:0]  single_mark_frame_number;
  logic        single_mark_frame_number_valid;

  sync_search #(
    .LANES (1)
  ) single_search (
    .core_clk       (core_clk),
    .datapath_rst_n (datapath_rst_n),
    .stream_break   (single_break),
    .entry_valid    (single_entry_valid),
    .entry_bits     (single_entry_bits),
    .stream_valid   (single_stream_valid),
    .stream_bits    (single_stream_bits),
    .sync_hit       (single_sync_hit),
    .sync_alignment (single_sync_alignment),
    .sync_id        (single_sync_id)
  );

  flywheel #(
    .LANES (1)
  ) single_wheel (
    .core_clk                (core_clk),
    .datapath_rst_n          (datapath_rst_n),
    .cfg_coast               (cfg_coast),
    .stream_break            (single_break),
    .stream_valid            (single_stream_valid),
    .stream_bits             (single_stream_bits),
    .sync_hit                (single_sync_hit),
    .sync_alignment          (single_sync_alignment),
    .sync_id                 (single_sync_id),
    .mark_valid              (single_mark_valid),
    .mark_bits               (single_mark_bits),
    .mark_start              (single_mark_start),
    .mark_lost               (single_mark_lost),
    .mark_cut                (single_mark_cut),
    .mark_alignment          (single_mark_alignment),
    .mark_coasted            (single_mark_coasted),
    .mark_frame_number       (single_mark_frame_number),
    .mark_frame_number_valid (single_mark_frame_number_valid)
  );

  // Up to two entries a cycle
  logic [1:0]       dual_entry_valid = '0;
  logic [1:0][11:0] dual_entry_bits = '0;
  logic             dual_break = 1'b1;
  logic [1:0]       dual_stream_valid;
  logic [1:0][11:0] dual_stream_bits;
  logic [1:0]       dual_sync_hit;
  logic [1:0][3:0]  dual_sync_alignment;
  logic [1:0][5:0]  dual_sync_id;
  logic [1:0]       dual_mark_valid;
  logic [1:0][11:0] dual_mark_bits;
  logic [1:0]       dual_mark_start;
  logic [1:0]       dual_mark_lost;
  logic [1:0]       dual_mark_cut;
  logic [1:0][3:0]  dual_mark_alignment;
  logic [1:0]       dual_mark_coasted;
  logic [1:0][4:0]  dual_mark_frame_number;
  logic [1:0]       dual_mark_frame_number_valid;

  sync_search #(
    .LANES (2)
  ) dual_search (
    .core_clk       (core_clk),
    .datapath_rst_n (datapath_rst_n),
    .stream_break   (dual_break),
    .entry_valid    (dual_entry_valid),
    .entry_bits     (dual_entry_bits),
    .stream_valid   (dual_stream_valid),
    .stream_bits    (dual_stream_bits),
    .sync_hit       (dual_sync_hit),
    .sync_alignment (dual_sync_alignment),
    .sync_id        (dual_sync_id)
  );

  flywheel #(
    .LANES (2)
  ) dual_wheel (
    .core_clk                (core_clk),
    .datapath_rst_n          (datapath_rst_n),
    .cfg_coast               (cfg_coast),
    .stream_break            (dual_break),
    .stream_valid            (dual_stream_valid),
    .stream_bits             (dual_stream_bits),
    .sync_hit                (dual_sync_hit),
    .sync_alignment          (dual_sync_alignment),
    .sync_id                 (dual_sync_id),
    .mark_valid              (dual_mark_valid),
    .mark_bits               (dual_mark_bits),
    .mark_start              (dual_mark_start),
    .mark_lost               (dual_mark_lost),
    .mark_cut                (dual_mark_cut),
    .mark_alignment          (dual_mark_alignment),
    .mark_coasted            (dual_mark_coasted),
    .mark_frame_number       (dual_mark_frame_number),
    .mark_frame_number_valid (dual_mark_frame_number_valid)
  );

  // Entry stream without the file's gaps
  logic [15:0] lines [MAX_ENTRIES];
  logic [11:0] entries [MAX_ENTRIES];
  int          gaps_before [MAX_ENTRIES];
  logic [19:0] sync_entries [MAX_FRAMES];
  int          line_total;
  int          entry_total;
  int          frame_total;
  int          seed;
  int          break_total;
  string       pairing;
  string       directory;

  // Breaks: before entry break_at, the stream pauses until both units are idle, the break
  // is held for break_length cycles and break_drop entries are lost, as in the FIFO.
  int break_at [MAX_BREAKS];
  int break_length [MAX_BREAKS];
  int break_drop [MAX_BREAKS];
  int break_count;

  // Lane of each entry as fed to the two-lane units: 0 single, 1 first of a pair, 2 second
  logic [1:0] fed_role [MAX_ENTRIES];
  int         fed_total = 0;

  // Flattened output streams
  logic [22:0] single_syncs [$];
  logic [22:0] dual_syncs [$];
  logic [25:0] single_marks [$];
  logic [25:0] dual_marks [$];

  function automatic logic [25:0] mark_word(logic [11:0] bits, logic start, logic lost, logic cut,
                                            logic [3:0] alignment, logic coasted, logic [4:0] number,
                                            logic number_valid);
    mark_word = {bits, start, lost, cut, alignment, coasted, number, number_valid};
  endfunction

  always @(posedge core_clk) begin
    if (datapath_rst_n) begin
      if (single_stream_valid) begin
        single_syncs.push_back({single_stream_bits, single_sync_hit, single_sync_alignment, single_sync_id});
      end
      if (single_mark_valid) begin
        single_marks.push_back(mark_word(single_mark_bits, single_mark_start, single_mark_lost, single_mark_cut,
                                         single_mark_alignment, single_mark_coasted, single_mark_frame_number,
                                         single_mark_frame_number_valid));
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (dual_stream_valid[lane]) begin
          dual_syncs.push_back({dual_stream_bits[lane], dual_sync_hit[lane], dual_sync_alignment[lane],
                                dual_sync_id[lane]});
        end
        if (dual_mark_valid[lane]) begin
          dual_marks.push_back(mark_word(dual_mark_bits[lane], dual_mark_start[lane], dual_mark_lost[lane], dual_mark_cut[lane],
                                         dual_mark_alignment[lane], dual_mark_coasted[lane],
                                         dual_mark_frame_number[lane], dual_mark_frame_number_valid[lane]));
        end
      end
    end
  end

  // Lane cases seen in the two-lane units
  int seen_sync_lane1 = 0;
  int seen_sync_straddle = 0;
  int seen_accept_lane1 = 0;
  int seen_candidate_accept_lane1 = 0;
  int seen_candidate_lane1 = 0;
  int seen_coast_lane1 = 0;
  int seen_lose_lane1 = 0;
  int seen_break_pair = 0;
  int seen_break_sync = 0;
  int seen_break_locked = 0;
  int dual_reported = 0;

  always @(posedge core_clk) begin
    if (datapath_rst_n) begin
      // A hit reported now belongs to the entry fed three entries earlier
      for (int lane = 0; lane < 2; lane++) begin
        if (dual_stream_valid[lane]) begin
          if (dual_sync_hit[lane] && dual_reported >= 3) begin
            seen_sync_lane1    += int'(fed_role[dual_reported - 3] == 2'd2);
            seen_sync_straddle += int'(fed_role[dual_reported - 3] == 2'd1);
          end
          dual_reported++;
        end
      end

      if (dual_stream_valid[1]) begin
        seen_accept_lane1           += int'(dual_wheel.accept[1] && dual_wheel.state == 2'd2);
        seen_candidate_accept_lane1 += int'(dual_wheel.accept[1] && dual_wheel.state == 2'd1);
        seen_candidate_lane1        += int'(dual_wheel.state_after[1] == 2'd1
                                            && dual_wheel.count_after[1] == 8'd1);
        seen_coast_lane1            += int'(dual_wheel.coast[1]);
        seen_lose_lane1             += int'(dual_wheel.lose[1]);
        seen_break_pair             += int'(dual_wheel.broken);
      end
      if (dual_stream_valid[0] && dual_wheel.broken) begin
        seen_break_sync   += int'(dual_sync_hit[0]);
        seen_break_locked += int'(dual_wheel.break_while_locked);
      end
    end
  end

  // Feeders
  // Inputs change at the falling edge, away from the units' sampling edge.
  task automatic pause_for_break(input int index, input bit dual);
    repeat (DRAIN) @(negedge core_clk);
    if (dual) begin
      dual_break = 1'b1;
    end else begin
      single_break = 1'b1;
    end
    repeat (break_length[index]) @(negedge core_clk);
    if (dual) begin
      dual_break = 1'b0;
    end else begin
      single_break = 1'b0;
    end
  endtask

  task automatic feed_single();
    int next_break;
    int entry;

    next_break = 0;
    entry = 0;
    while (entry < entry_total) begin
      if (next_break < break_count && entry == break_at[next_break]) begin
        single_entry_valid = 1'b0;
        pause_for_break(next_break, 1'b0);
        entry += break_drop[next_break];
        next_break++;
        continue;
      end
      repeat (gaps_before[entry]) begin
        single_entry_valid = 1'b0;
        @(negedge core_clk);
      end
      single_entry_valid = 1'b1;
      single_entry_bits  = entries[entry];
      entry++;
      @(negedge core_clk);
    end
    single_entry_valid = 1'b0;
  endtask

  task automatic feed_dual();
    int  next_break;
    int  entry;
    int  burst;
    int  choice;
    int  take;
    bit  after_break;

    next_break  = 0;
    entry       = 0;
    burst       = 0;
    after_break = 1'b1;
    while (entry < entry_total) begin
      if (next_break < break_count && entry == break_at[next_break]) begin
        dual_entry_valid = '0;
        pause_for_break(next_break, 1'b1);
        entry += break_drop[next_break];
        next_break++;
        after_break = 1'b1;
        continue;
      end

      // Lanes this cycle: none, one or two, never past the next break
      if (pairing == "pairs_odd" && entry == 0) begin
        take = 1;
      end else if (after_break || pairing != "random") begin
        take = 2;
      end else if (burst > 0) begin
        take = 2;
        burst--;
      end else begin
        choice = $urandom_range(99);
        if (choice < 15) begin
          take = 0;
        end else if (choice < 55) begin
          take = 1;
        end else if (choice < 85) begin
          take = 2;
        end else begin
          take  = 2;
          burst = $urandom_range(40, 4);
        end
      end
      after_break = 1'b0;
      if (take > entry_total - entry) begin
        take = entry_total - entry;
      end
      if (next_break < break_count && take > break_at[next_break] - entry) begin
        take = break_at[next_break] - entry;
      end

      dual_entry_valid = '0;
      for (int lane = 0; lane < take; lane++) begin
        dual_entry_valid[lane] = 1'b1;
        dual_entry_bits[lane]  = entries[entry];
        fed_role[fed_total] = take == 2 ? 2'(lane + 1) : 2'd0;
        fed_total++;
        entry++;
      end
      @(negedge core_clk);
    end
    dual_entry_valid = '0;
  endtask

  // Break plan. The search reports an entry three entries late, so a break before a sync's
  // entry plus 3 makes the sync's entry the first after the break, and one before plus 5
  // follows the mark of a row start. Further breaks fall at random entries.
  task automatic plan_breaks();
    int frame;
    int position;

    break_count = 0;
    for (int index = 0; index < break_total && index < MAX_BREAKS; index++) begin
      if (index < 2 && frame_total > 4) begin
        frame    = $urandom_range(frame_total - 2, 2);
        position = int'(sync_entries[frame]) + (index == 0 ? 3 : 5);
      end else begin
        position = $urandom_range(entry_total - 200, 200);
      end
      break_at[break_count]     = position;
      break_length[break_count] = $urandom_range(8, 1);
      break_drop[break_count]   = $urandom_range(3) == 0 ? 0 : $urandom_range(20, 1);
      break_count++;
    end

    // In entry order, and apart
    for (int first = 0; first < break_count; first++) begin
      for (int second = first + 1; second < break_count; second++) begin
        if (break_at[second] < break_at[first]) begin
          {break_at[first], break_at[second]}         = {break_at[second], break_at[first]};
          {break_length[first], break_length[second]} = {break_length[second], break_length[first]};
          {break_drop[first], break_drop[second]}     = {break_drop[second], break_drop[first]};
        end
      end
    end
    for (int index = 1; index < break_count; index++) begin
      if (break_at[index] < break_at[index - 1] + break_drop[index - 1] + 8) begin
        break_at[index] = break_at[index - 1] + break_drop[index - 1] + 8;
      end
    end
    while (break_count > 0 && break_at[break_count - 1] + break_drop[break_count - 1] >= entry_total) begin
      break_count--;
    end
  endtask

  // Stream comparison
  int errors = 0;

  task automatic compare(string name, ref logic [25:0] expected [$], ref logic [25:0] actual [$]);
    if (expected.size() != actual.size()) begin
      $display("BENCH FAIL %s: %0d words from one lane, %0d from two", name, expected.size(), actual.size());
      errors++;
    end
    for (int index = 0; index < expected.size() && index < actual.size(); index++) begin
      if (expected[index] != actual[index]) begin
        $display("BENCH FAIL %s word %0d: %07x from one lane, %07x from two", name, index, expected[index],
                 actual[index]);
        errors++;
        break;
      end
    end
  endtask

  logic [25:0] single_sync_words [$];
  logic [25:0] dual_sync_words [$];

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/decoder/vectors/clean";
    end
    if (!$value$plusargs("coast=%d", cfg_coast)) begin
      cfg_coast = 4'd3;
    end
    if (!$value$plusargs("entries=%d", line_total)) begin
      line_total = 0;
    end
    if (!$value$plusargs("frames=%d", frame_total)) begin
      frame_total = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("breaks=%d", break_total)) begin
      break_total = 0;
    end
    if (!$value$plusargs("pairing=%s", pairing)) begin
      pairing = "random";
    end
    $readmemh({directory, "/entries.hex"}, lines, 0, line_total - 1);
    if (frame_total > 0) begin
      $readmemh({directory, "/syncs.hex"}, sync_entries, 0, frame_total - 1);
    end

    entry_total = 0;
    gaps_before[0] = 0;
    for (int line = 0; line < line_total; line++) begin
      if (lines[line][12]) begin
        entries[entry_total] = lines[line][11:0];
        entry_total++;
        gaps_before[entry_total] = 0;
      end else begin
        gaps_before[entry_total]++;
      end
    end

    void'($urandom(seed));
    plan_breaks();

    repeat (4) @(negedge core_clk);
    datapath_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    single_break = 1'b0;
    dual_break   = 1'b0;

    fork
      feed_single();
      feed_dual();
    join
    repeat (DRAIN + 4) @(negedge core_clk);

    foreach (single_syncs[index]) single_sync_words.push_back({3'b000, single_syncs[index]});
    foreach (dual_syncs[index]) dual_sync_words.push_back({3'b000, dual_syncs[index]});
    compare("sync stream", single_sync_words, dual_sync_words);
    compare("mark stream", single_marks, dual_marks);

    $display("%s seed %0d, %s pairing, %0d breaks: %0d entries, %0d marks", directory, seed, pairing, break_count,
             entry_total, single_marks.size());
    $display("LANE CASES sync_lane1 %0d sync_straddle %0d accept_lane1 %0d candidate_accept_lane1 %0d candidate_lane1 %0d coast_lane1 %0d lose_lane1 %0d break_pair %0d break_sync %0d break_locked %0d",
             seen_sync_lane1, seen_sync_straddle, seen_accept_lane1, seen_candidate_accept_lane1,
             seen_candidate_lane1, seen_coast_lane1, seen_lose_lane1, seen_break_pair, seen_break_sync,
             seen_break_locked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
