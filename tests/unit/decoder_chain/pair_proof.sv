// One cycle of the two-lane flywheel against two cycles of the one-lane flywheel
//
// Both start from the same free state. At step 0 the two-lane unit takes nothing, one entry
// or a pair, and the one-lane unit takes lane 0's entry; at step 1 the one-lane unit takes
// lane 1's entry under the same break. At step 2 the state and the marks must agree.
// The break's flush runs in cycles without entries, so both start at most three cycles
// into a break, as entries can still arrive then, and with no pads to send; the bench
// lane_tb compares the flush's marks between one and two lanes.
module pair_proof (
  input logic             core_clk,
  input logic             stream_break,
  input logic [1:0]       stream_valid,
  input logic [1:0][11:0] stream_bits,
  input logic [1:0]       sync_hit,
  input logic [1:0][3:0]  sync_alignment,
  input logic [1:0][5:0]  sync_id
);

  logic [1:0] step = 2'd0;

  always_ff @(posedge core_clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  // A free but constant coast limit
  logic [3:0] cfg_coast;

  always_ff @(posedge core_clk) begin
    cfg_coast <= cfg_coast;
  end

  always_comb begin
    if (step == 2'd0) begin
      assume (stream_valid != 2'b10);
    end
  end

  // Step-0 inputs, kept for the second single entry
  logic [1:0]       kept_valid;
  logic [11:0]      kept_bits;
  logic             kept_hit;
  logic [3:0]       kept_alignment;
  logic [5:0]       kept_id;
  logic             kept_break;

  always_ff @(posedge core_clk) begin
    if (step == 2'd0) begin
      kept_valid     <= stream_valid;
      kept_bits      <= stream_bits[1];
      kept_hit       <= sync_hit[1];
      kept_alignment <= sync_alignment[1];
      kept_id        <= sync_id[1];
      kept_break     <= stream_break;
    end
  end

  // Two lanes
  logic [1:0]       pair_mark_valid;
  logic [1:0][11:0] pair_mark_bits;
  logic [1:0]       pair_mark_start;
  logic [1:0]       pair_mark_lost;
  logic [1:0]       pair_mark_cut;
  logic [1:0][3:0]  pair_mark_alignment;
  logic [1:0]       pair_mark_coasted;
  logic [1:0][4:0]  pair_mark_frame_number;
  logic [1:0]       pair_mark_frame_number_valid;

  flywheel #(
    .LANES (2)
  ) pair_wheel (
    .core_clk                (core_clk),
    .datapath_rst_n          (1'b1),
    .cfg_coast               (cfg_coast),
    .stream_break            (step == 2'd0 && stream_break),
    .stream_valid            (step == 2'd0 ? stream_valid : 2'b00),
    .stream_bits             (stream_bits),
    .sync_hit                (sync_hit),
    .sync_alignment          (sync_alignment),
    .sync_id                 (sync_id),
    .mark_valid              (pair_mark_valid),
    .mark_bits               (pair_mark_bits),
    .mark_start              (pair_mark_start),
    .mark_lost               (pair_mark_lost),
    .mark_cut                (pair_mark_cut),
    .mark_alignment          (pair_mark_alignment),
    .mark_coasted            (pair_mark_coasted),
    .mark_frame_number       (pair_mark_frame_number),
    .mark_frame_number_valid (pair_mark_frame_number_valid)
  );

  // One lane
  logic        single_valid;
  logic [11:0] single_bits;
  logic        single_hit;
  logic [3:0]  single_alignment;
  logic [5:0]  single_id;
  logic        single_break;

  always_comb begin
    single_valid     = 1'b0;
    single_bits      = stream_bits[0];
    single_hit       = sync_hit[0];
    single_alignment = sync_alignment[0];
    single_id        = sync_id[0];
    single_break     = 1'b0;
    if (step == 2'd0) begin
      single_valid = stream_valid[0];
      single_break = stream_break;
    end else if (step == 2'd1 && kept_valid[1]) begin
      single_valid     = 1'b1;
      single_bits      = kept_bits;
      single_hit       = kept_hit;
      single_alignment = kept_alignment;
      single_id        = kept_id;
      single_break     = kept_break;
    end
  end

  logic        single_mark_valid;
  logic [11:0] single_mark_bits;
  logic        single_mark_start;
  logic        single_mark_lost;
  logic        single_mark_cut;
  logic [3:0]  single_mark_alignment;
  logic        single_mark_coasted;
  logic [4:0]  single_mark_frame_number;
  logic        single_mark_frame_number_valid;

  flywheel #(
    .LANES (1)
  ) single_wheel (
    .core_clk                (core_clk),
    .datapath_rst_n          (1'b1),
    .cfg_coast               (cfg_coast),
    .stream_break            (single_break),
    .stream_valid            (single_valid),
    .stream_bits             (single_bits),
    .sync_hit                (single_hit),
    .sync_alignment          (single_alignment),
    .sync_id                 (single_id),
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

  // Same start
  // The one-lane unit's last mark is the two-lane unit's lane 1 mark when the last cycle had a pair.
  always_comb begin
    if (step == 2'd0) begin
      assume (pair_wheel.state == single_wheel.state);
      assume (pair_wheel.entry_count == single_wheel.entry_count);
      assume (pair_wheel.expected_alignment == single_wheel.expected_alignment);
      assume (pair_wheel.missed_syncs == single_wheel.missed_syncs);
      assume (pair_wheel.previous_id == single_wheel.previous_id);
      assume (pair_wheel.previous_id_seen == single_wheel.previous_id_seen);
      assume (pair_wheel.frame_number == single_wheel.frame_number);
      assume (pair_wheel.frame_number_valid == single_wheel.frame_number_valid);
      assume (pair_wheel.confirmations == single_wheel.confirmations);
      assume (pair_wheel.break_pending == single_wheel.break_pending);
      assume (pair_wheel.break_while_locked == single_wheel.break_while_locked);
      assume (pair_wheel.break_age == single_wheel.break_age && pair_wheel.break_age <= 4'd3);
      assume (pair_wheel.pads_left == 2'd0 && single_wheel.pads_left == 2'd0);
      assume (pair_wheel.held_bits == single_wheel.held_bits);
      assume (pair_wheel.held_start == single_wheel.held_start);
      assume (pair_wheel.held_alignment == single_wheel.held_alignment);
      assume (pair_wheel.held_frame_number == single_wheel.held_frame_number);
      assume (pair_wheel.held_frame_number_valid == single_wheel.held_frame_number_valid);
      assume (pair_wheel.mark_alignment[pair_wheel.last_pair] == single_wheel.mark_alignment);
      assume (pair_wheel.mark_frame_number[pair_wheel.last_pair] == single_wheel.mark_frame_number);
      assume (pair_wheel.mark_frame_number_valid[pair_wheel.last_pair] == single_wheel.mark_frame_number_valid);
    end
  end

  // Marks and state after step 0 and step 1
  function automatic logic [26:0] mark_word(logic valid, logic [11:0] bits, logic start, logic lost, logic cut,
                                            logic [3:0] alignment, logic coasted, logic [4:0] number,
                                            logic number_valid);
    mark_word = {valid, bits, start, lost, cut, alignment, coasted, number, number_valid};
  endfunction

  logic [1:0][26:0] pair_marks;
  logic [26:0]      single_first_mark;
  logic [26:0]      single_mark;
  logic [40:0]      pair_state;
  logic [40:0]      single_state;
  logic             pair_last;

  assign single_mark = mark_word(single_mark_valid, single_mark_bits, single_mark_start, single_mark_lost, single_mark_cut,
                                 single_mark_alignment, single_mark_coasted, single_mark_frame_number,
                                 single_mark_frame_number_valid);

  assign single_state = {single_wheel.state, single_wheel.entry_count, single_wheel.expected_alignment,
                         single_wheel.missed_syncs, single_wheel.previous_id, single_wheel.previous_id_seen,
                         single_wheel.frame_number, single_wheel.frame_number_valid, single_wheel.confirmations,
                         single_wheel.break_pending,
                         single_wheel.break_while_locked, single_wheel.held_start, single_wheel.held_alignment,
                         single_wheel.held_frame_number, single_wheel.held_frame_number_valid};

  always_ff @(posedge core_clk) begin
    if (step == 2'd1) begin
      for (int lane = 0; lane < 2; lane++) begin
        pair_marks[lane] <= mark_word(pair_mark_valid[lane], pair_mark_bits[lane], pair_mark_start[lane],
                                      pair_mark_lost[lane], pair_mark_cut[lane], pair_mark_alignment[lane],
                                      pair_mark_coasted[lane],
                                      pair_mark_frame_number[lane], pair_mark_frame_number_valid[lane]);
      end
      single_first_mark <= single_mark;
      pair_state <= {pair_wheel.state, pair_wheel.entry_count, pair_wheel.expected_alignment,
                     pair_wheel.missed_syncs, pair_wheel.previous_id, pair_wheel.previous_id_seen,
                     pair_wheel.frame_number, pair_wheel.frame_number_valid, pair_wheel.confirmations,
                         pair_wheel.break_pending,
                     pair_wheel.break_while_locked, pair_wheel.held_start, pair_wheel.held_alignment,
                     pair_wheel.held_frame_number, pair_wheel.held_frame_number_valid};
      pair_last <= pair_wheel.last_pair;
    end
  end

  // The held entry's bits are compared apart, since they only matter once marked
  logic [11:0] pair_held_bits;

  always_ff @(posedge core_clk) begin
    if (step == 2'd1) begin
      pair_held_bits <= pair_wheel.held_bits;
    end
  end

  always_comb begin
    if (step == 2'd2) begin
      assert (pair_marks[0][26] == single_first_mark[26]);
      if (single_first_mark[26]) begin
        assert (pair_marks[0] == single_first_mark);
      end
      assert (pair_marks[1][26] == (kept_valid[1] && single_mark_valid));
      if (kept_valid[1]) begin
        assert (pair_marks[1] == single_mark);
      end
      assert (pair_state == single_state);
      assert (pair_held_bits == single_wheel.held_bits);
      if (kept_valid[0]) begin
        assert (pair_marks[pair_last][10:0] == (kept_valid[1] ? single_mark[10:0] : single_first_mark[10:0]));
      end
    end
  end

endmodule
