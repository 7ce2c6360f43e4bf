// The flywheel counts entries from the last accepted sync and expects the next one
// 161 entries later at the same alignment, within 2 channel bits either way once
// locked. A missing sync is replaced by its predicted position for up to cfg_coast
// frames, and one more miss loses lock. Every entry is passed on one entry late, so
// that a sync found one entry past its predicted place can still mark the right entry.
// With two lanes, lane 1 continues from the state that lane 0 leaves. The frame number
// comes from the sync ID pairs until two pairs in a row have named the predicted number;
// from then on, while lock holds, every row takes the predicted number and the IDs are
// ignored. When the FIFO's read side leaves RUN, lock is
// lost at once and the row in progress is closed with pad entries before any entry
// from after the gap can reach it.
module flywheel #(
  parameter int LANES = 2
) (
  input  logic                   core_clk,
  input  logic                   datapath_rst_n,
  input  logic [3:0]             cfg_coast,
  input  logic                   stream_break,
  input  logic [LANES-1:0]       stream_valid,
  input  logic [LANES-1:0][11:0] stream_bits,
  input  logic [LANES-1:0]       sync_hit,
  input  logic [LANES-1:0][3:0]  sync_alignment,
  input  logic [LANES-1:0][5:0]  sync_id,
  output logic [LANES-1:0]       mark_valid,
  output logic [LANES-1:0][11:0] mark_bits,
  output logic [LANES-1:0]       mark_start,
  output logic [LANES-1:0]       mark_lost,
  output logic [LANES-1:0]       mark_cut,
  output logic [LANES-1:0][3:0]  mark_alignment,
  output logic [LANES-1:0]       mark_coasted,
  output logic [LANES-1:0][4:0]  mark_frame_number,
  output logic [LANES-1:0]       mark_frame_number_valid
);

  localparam logic [7:0] FRAME_ENTRIES = 8'd161;

  typedef enum logic [1:0] {
    SEARCH,
    CANDIDATE,
    LOCKED
  } state_t;

  state_t      state;
  logic [7:0]  entry_count;
  logic [3:0]  expected_alignment;
  logic [3:0]  missed_syncs;
  logic [2:0]  previous_id;
  logic        previous_id_seen;
  logic [4:0]  frame_number;
  logic        frame_number_valid;
  logic [1:0]  confirmations;

  // Sync ID codes FS0 to FS6, 7 for an invalid ID
  function automatic logic [2:0] id_name(logic [5:0] code);
    case (code)
      6'b000101: id_name = 3'd0;
      6'b001001: id_name = 3'd1;
      6'b001010: id_name = 3'd2;
      6'b010001: id_name = 3'd3;
      6'b010010: id_name = 3'd4;
      6'b010100: id_name = 3'd5;
      6'b100100: id_name = 3'd6;
      default:   id_name = 3'd7;
    endcase
  endfunction

  // Frame number from the ID pair, bit 5 set when the pair names a frame
  function automatic logic [5:0] number_from_ids(logic [2:0] first, logic [2:0] second);
    logic [5:0] number;
    number = '0;
    case ({first, second})
      6'o12:   number = 6'd34;
      6'o21:   number = 6'd35;
      6'o13:   number = 6'd36;
      6'o31:   number = 6'd37;
      6'o14:   number = 6'd38;
      6'o41:   number = 6'd39;
      6'o15:   number = 6'd40;
      6'o51:   number = 6'd41;
      6'o16:   number = 6'd42;
      6'o62:   number = 6'd43;
      6'o23:   number = 6'd44;
      6'o32:   number = 6'd45;
      6'o24:   number = 6'd46;
      6'o42:   number = 6'd47;
      6'o25:   number = 6'd48;
      6'o52:   number = 6'd49;
      6'o26:   number = 6'd50;
      6'o63:   number = 6'd51;
      6'o34:   number = 6'd52;
      6'o43:   number = 6'd53;
      6'o35:   number = 6'd54;
      6'o53:   number = 6'd55;
      6'o36:   number = 6'd56;
      6'o64:   number = 6'd57;
      6'o45:   number = 6'd58;
      6'o54:   number = 6'd59;
      6'o46:   number = 6'd60;
      6'o65:   number = 6'd61;
      6'o56:   number = 6'd62;
      default: number = 6'd0;
    endcase
    number_from_ids = number;
  endfunction

  function automatic logic [4:0] following_number(logic [4:0] number);
    following_number = number == 5'd30 ? 5'd0 : number + 5'd1;
  endfunction

  // Pair table as masks over the 36 pairs of FS1 to FS6: bits 0 to 4 of the number,
  // whether the pair names a frame, then bits 0 to 4 of the number after it
  function automatic logic [10:0][35:0] pair_masks();
    logic [5:0] number;
    pair_masks = '0;
    for (int first = 1; first < 7; first++) begin
      for (int second = 1; second < 7; second++) begin
        number = number_from_ids(3'(first), 3'(second));
        for (int index = 0; index < 6; index++) begin
          pair_masks[index][6 * (first - 1) + second - 1] = number[index];
        end
        for (int index = 0; index < 5; index++) begin
          pair_masks[6 + index][6 * (first - 1) + second - 1] = number[5] && following_number(number[4:0])[index];
        end
      end
    end
  endfunction

  localparam logic [10:0][35:0] PAIR_MASKS = pair_masks();

  // State after each lane
  state_t [LANES-1:0]    state_after;
  logic [LANES-1:0][7:0] count_after;
  logic [LANES-1:0][3:0] alignment_after;
  logic [LANES-1:0][3:0] missed_after;
  logic [LANES-1:0][2:0] previous_id_after;
  logic [LANES-1:0]      previous_seen_after;
  logic [LANES-1:0][4:0] number_after;
  logic [LANES-1:0]      number_valid_after;
  logic [LANES-1:0][1:0] confirmations_after;

  // Break in the entry stream
  // The FIFO drops entries while its read side is out of RUN, so the entry count no longer
  // holds. Entries taken before the gap still arrive during the break, the last three
  // once the sync search's pads (PAD_AGE there) have pushed them on, 13 cycles into the
  // break at the latest. FLUSH_DELAY cycles into the break, lane 0 marks the held entry,
  // the last before the gap, with a cut mark, and two pad entries of zeros follow it. The
  // decoder ends any row in progress at the second pad's group, so a row whose last group
  // came in before the gap is kept, and no entry from after the gap reaches a row from
  // before it. Lock drops there. Should the break end sooner, lock is dropped at the
  // first entry after it, which is always lane 0, and a locked row is cut there.
  localparam logic [3:0] FLUSH_DELAY = 4'd14;

  logic       break_pending;
  logic       break_while_locked;
  logic       broken;
  logic       pair_locked;
  logic [3:0] break_age;
  logic       flush_begin;
  logic [1:0] pads_left;
  logic       padding;

  assign flush_begin = stream_break && break_age == FLUSH_DELAY;
  assign padding     = pads_left != 2'd0;

  // With two lanes the first pad shares the cut mark's cycle, and each pad after it
  // comes alone in lane 0
  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      break_age <= '0;
      pads_left <= '0;
    end else begin
      if (!stream_break) begin
        break_age <= '0;
      end else if (break_age != FLUSH_DELAY + 4'd1) begin
        break_age <= break_age + 4'd1;
      end
      if (flush_begin) begin
        pads_left <= LANES == 1 ? 2'd2 : 2'd1;
      end else if (padding) begin
        pads_left <= pads_left - 2'd1;
      end
    end
  end

  // The flush and its pads come in cycles without entries
  assert property (@(posedge core_clk) disable iff (!datapath_rst_n) !((flush_begin || padding) && stream_valid[0]));

  // A pair during the break also counts the lock that lane 0 leaves, as two single
  // entries would, in case the break ends with this cycle.
  assign pair_locked = LANES > 1 && stream_valid[LANES-1] && state_after[0] == LOCKED;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      break_pending      <= 1'b0;
      break_while_locked <= 1'b0;
    end else if (flush_begin) begin
      break_pending      <= 1'b1;
      break_while_locked <= 1'b0;
    end else if (stream_break) begin
      break_pending      <= 1'b1;
      break_while_locked <= break_while_locked || state == LOCKED || pair_locked;
    end else if (stream_valid[0]) begin
      break_pending      <= 1'b0;
      break_while_locked <= 1'b0;
    end
  end

  assign broken = break_pending && !stream_break;

  // Count windows
  logic at_early;
  logic at_on_time;
  logic at_late;

  assign at_early   = entry_count == FRAME_ENTRIES - 8'd1;
  assign at_on_time = entry_count == FRAME_ENTRIES;
  assign at_late    = entry_count == FRAME_ENTRIES + 8'd1;

  // Per-lane entry terms
  logic [LANES-1:0][2:0]  current_name;
  logic [LANES-1:0]       lookup_valid;
  logic [LANES-1:0][4:0]  lookup_number;
  logic [LANES-1:0][6:0]  name_hot;
  logic [LANES-1:0][35:0] pair_hot;
  logic [LANES-1:0]       after_fs0;
  logic [LANES-1:0]       early_step;
  logic [LANES-1:0]       on_time_step;
  logic [LANES-1:0]       late_step;
  logic [LANES-1:0]       exact_step;

  logic [6:0] previous_hot;

  for (genvar name = 0; name < 7; name++) begin : g_previous
    assign previous_hot[name] = previous_id_seen && previous_id == 3'(name);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
    assign current_name[lane] = id_name(sync_id[lane]);

    // The lookup is an OR over one-hot ID pairs, with the table in constant masks, because
    // a name decode followed by the pair table sat deepest in the frame-number path. Lane 1
    // looks up against the registered ID as well. Its lookup only counts when it accepts,
    // and lane 0 has then left the IDs as they were.
    for (genvar name = 0; name < 7; name++) begin : g_name
      assign name_hot[lane][name] = current_name[lane] == 3'(name);
    end

    for (genvar first = 1; first < 7; first++) begin : g_first
      for (genvar second = 1; second < 7; second++) begin : g_second
        assign pair_hot[lane][6 * (first - 1) + second - 1] = previous_hot[first] && name_hot[lane][second];
      end
    end

    assign after_fs0[lane] = previous_hot[0] && !name_hot[lane][0];

    assign lookup_valid[lane] = name_hot[lane][0] || previous_hot[0] || |(pair_hot[lane] & PAIR_MASKS[5]);

    for (genvar index = 0; index < 5; index++) begin : g_number
      assign lookup_number[lane][index] = |(pair_hot[lane] & PAIR_MASKS[index]) || index == 0 && after_fs0[lane];
    end

    // Distance of a hit from the prediction
    logic [4:0] found;
    logic [4:0] expected;

    assign found              = {1'b0, sync_alignment[lane]};
    assign expected           = {1'b0, expected_alignment};
    assign early_step[lane]   = found >= expected + 5'd10;
    assign on_time_step[lane] = found + 5'd2 >= expected && found <= expected + 5'd2;
    assign late_step[lane]    = found + 5'd10 <= expected;
    assign exact_step[lane]   = sync_alignment[lane] == expected_alignment;
  end

  // Decisions and marks of each lane
  logic [LANES-1:0]      accept;
  logic [LANES-1:0]      coast;
  logic [LANES-1:0]      lose;
  logic [LANES-1:0][4:0] predicted_number;
  logic [LANES-1:0][4:0] next_number;
  logic [LANES-1:0]      next_number_valid;
  logic [LANES-1:0]      next_start;

  // Lane 0
  logic window_passed;

  assign window_passed = at_late;

  always_comb begin
    accept[0] = 1'b0;
    if (sync_hit[0]) begin
      if (state == LOCKED) begin
        accept[0] = at_early && early_step[0] || at_on_time && on_time_step[0] || at_late && late_step[0];
      end else if (state == CANDIDATE) begin
        accept[0] = at_on_time && exact_step[0];
      end
    end
  end

  assign coast[0] = state == LOCKED && window_passed && !accept[0] && missed_syncs < cfg_coast && !broken;
  assign lose[0]  = state == LOCKED && window_passed && !accept[0] && missed_syncs >= cfg_coast && !broken;

  assign predicted_number[0] = following_number(frame_number);

  // Two bit errors turn one valid ID into another, so a number taken from one pair is
  // trusted only once two later pairs in a row have named the predicted number. The
  // first of them shares the second ID of the pair that set the number; the second
  // shares none of its IDs. A pair that names another number replaces the number and
  // starts the count again. Once trusted, the number is never replaced while lock holds.
  // Lane 1 only accepts behind a quiet lane 0, so the registered state holds for it too.
  localparam logic [1:0] TRUSTED = 2'd2;

  logic             trust_prediction;
  logic [LANES-1:0] confirm;

  assign trust_prediction = state == LOCKED && frame_number_valid && confirmations == TRUSTED;

  always_comb begin
    next_number[0]       = predicted_number[0];
    next_number_valid[0] = frame_number_valid;
    if (accept[0] && lookup_valid[0] && !trust_prediction) begin
      next_number[0]       = lookup_number[0];
      next_number_valid[0] = 1'b1;
    end
  end

  assign confirm[0] = frame_number_valid && lookup_number[0] == predicted_number[0];

  // A sync in the first entry after a break starts no row, since lock drops there
  assign next_start[0] = accept[0] && !broken;

  always_comb begin
    state_after[0]         = state;
    count_after[0]         = entry_count == 8'hff ? entry_count : entry_count + 8'd1;
    alignment_after[0]     = expected_alignment;
    missed_after[0]        = missed_syncs;
    previous_id_after[0]   = previous_id;
    previous_seen_after[0] = previous_id_seen;
    number_after[0]        = frame_number;
    number_valid_after[0]  = frame_number_valid;
    confirmations_after[0] = confirmations;

    if (broken) begin
      state_after[0]         = SEARCH;
      missed_after[0]        = '0;
      previous_seen_after[0] = 1'b0;
      number_valid_after[0]  = 1'b0;
      confirmations_after[0] = '0;
    end else if (accept[0]) begin
      state_after[0]         = LOCKED;
      count_after[0]         = 8'd1;
      alignment_after[0]     = sync_alignment[0];
      missed_after[0]        = '0;
      previous_id_after[0]   = current_name[0];
      previous_seen_after[0] = 1'b1;
      number_after[0]        = next_number[0];
      number_valid_after[0]  = next_number_valid[0];
      if (lookup_valid[0] && !trust_prediction) begin
        confirmations_after[0] = confirm[0] ? confirmations + 2'd1 : 2'd0;
      end
    end else if (coast[0]) begin
      count_after[0]         = 8'd2;
      missed_after[0]        = missed_syncs + 4'd1;
      previous_seen_after[0] = 1'b0;
      number_after[0]        = predicted_number[0];
    end else if (sync_hit[0] && state != LOCKED) begin
      state_after[0]         = CANDIDATE;
      count_after[0]         = 8'd1;
      alignment_after[0]     = sync_alignment[0];
      previous_id_after[0]   = current_name[0];
      previous_seen_after[0] = 1'b1;
      number_valid_after[0]  = 1'b0;
      confirmations_after[0] = '0;
    end else if (lose[0]) begin
      state_after[0]         = SEARCH;
      missed_after[0]        = '0;
      previous_seen_after[0] = 1'b0;
      number_valid_after[0]  = 1'b0;
      confirmations_after[0] = '0;
    end else if (state == CANDIDATE && window_passed) begin
      state_after[0] = SEARCH;
    end
  end

  // Lane 1
  // Every lane-0 event that moves the count (accept, coast, new candidate) sets it to 1
  // or 2, and loss, timeout and break leave no window either. So lane 1 can only meet its
  // window when lane 0 was quiet, and we take its window tests straight from the registered
  // state, one entry on. That keeps lane 1's decisions one gate behind lane 0's.
  if (LANES == 2) begin : g_second_lane
    logic quiet;
    logic lane_passed;
    logic restart;
    logic [7:0] count_plus_two;

    assign restart     = accept[0] && !broken || coast[0] || sync_hit[0] && state != LOCKED && !broken;
    assign quiet       = !broken && !restart;
    assign lane_passed = at_on_time;

    always_comb begin
      accept[1] = 1'b0;
      if (sync_hit[1] && quiet) begin
        if (state == LOCKED) begin
          accept[1] = entry_count == FRAME_ENTRIES - 8'd2 && early_step[1] || at_early && on_time_step[1]
                   || at_on_time && late_step[1];
        end else if (state == CANDIDATE) begin
          accept[1] = at_early && exact_step[1];
        end
      end
    end

    assign coast[1] = state == LOCKED && lane_passed && quiet && !accept[1] && missed_syncs < cfg_coast;
    assign lose[1]  = state == LOCKED && lane_passed && quiet && !accept[1] && missed_syncs >= cfg_coast;

    // Prediction after lane 0, built from terms that do not wait for lane 0's decision
    logic [4:0] lookup_successor;

    for (genvar index = 0; index < 5; index++) begin : g_successor
      assign lookup_successor[index] = |(pair_hot[0] & PAIR_MASKS[6 + index]) || index == 0 && name_hot[0][0]
                                    || index == 1 && after_fs0[0];
    end

    always_comb begin
      if (accept[0] && !broken && lookup_valid[0] && !trust_prediction) begin
        predicted_number[1] = lookup_successor;
      end else if (accept[0] && !broken || coast[0]) begin
        predicted_number[1] = following_number(predicted_number[0]);
      end else begin
        predicted_number[1] = predicted_number[0];
      end
    end

    always_comb begin
      next_number[1]       = predicted_number[1];
      next_number_valid[1] = number_valid_after[0];
      if (accept[1] && lookup_valid[1] && !trust_prediction) begin
        next_number[1]       = lookup_number[1];
        next_number_valid[1] = 1'b1;
      end
    end

    // Lane 1 accepts only behind a quiet lane 0, which leaves the number as it was
    assign confirm[1] = frame_number_valid && lookup_number[1] == predicted_number[0];

    assign next_start[1] = accept[1];

    assign count_plus_two = entry_count >= 8'hfe ? 8'hff : entry_count + 8'd2;

    always_comb begin
      state_after[1]         = state_after[0];
      count_after[1]         = restart ? (coast[0] ? 8'd3 : 8'd2) : count_plus_two;
      alignment_after[1]     = alignment_after[0];
      missed_after[1]        = missed_after[0];
      previous_id_after[1]   = previous_id_after[0];
      previous_seen_after[1] = previous_seen_after[0];
      number_after[1]        = number_after[0];
      number_valid_after[1]  = number_valid_after[0];
      confirmations_after[1] = confirmations_after[0];

      if (accept[1]) begin
        state_after[1]         = LOCKED;
        count_after[1]         = 8'd1;
        alignment_after[1]     = sync_alignment[1];
        missed_after[1]        = '0;
        previous_id_after[1]   = current_name[1];
        previous_seen_after[1] = 1'b1;
        number_after[1]        = next_number[1];
        number_valid_after[1]  = next_number_valid[1];
        if (lookup_valid[1] && !trust_prediction) begin
          confirmations_after[1] = confirm[1] ? confirmations + 2'd1 : 2'd0;
        end
      end else if (coast[1]) begin
        count_after[1]         = 8'd2;
        missed_after[1]        = missed_syncs + 4'd1;
        previous_seen_after[1] = 1'b0;
        number_after[1]        = predicted_number[0];
      end else if (sync_hit[1] && state_after[0] != LOCKED) begin
        state_after[1]         = CANDIDATE;
        count_after[1]         = 8'd1;
        alignment_after[1]     = sync_alignment[1];
        previous_id_after[1]   = current_name[1];
        previous_seen_after[1] = 1'b1;
        number_valid_after[1]  = 1'b0;
        confirmations_after[1] = '0;
      end else if (lose[1]) begin
        state_after[1]         = SEARCH;
        missed_after[1]        = '0;
        previous_seen_after[1] = 1'b0;
        number_valid_after[1]  = 1'b0;
        confirmations_after[1] = '0;
      end else if (state == CANDIDATE && lane_passed && quiet) begin
        state_after[1] = SEARCH;
      end
    end
  end

  // State and counters
  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      state              <= SEARCH;
      entry_count        <= '0;
      expected_alignment <= '0;
      missed_syncs       <= '0;
      previous_id        <= '0;
      previous_id_seen   <= 1'b0;
      frame_number       <= '0;
      frame_number_valid <= 1'b0;
      confirmations      <= '0;
    end else if (flush_begin) begin
      state              <= SEARCH;
      missed_syncs       <= '0;
      previous_id_seen   <= 1'b0;
      frame_number_valid <= 1'b0;
      confirmations      <= '0;
    end else if (stream_valid[LANES-1]) begin
      state              <= state_after[LANES-1];
      entry_count        <= count_after[LANES-1];
      expected_alignment <= alignment_after[LANES-1];
      missed_syncs       <= missed_after[LANES-1];
      previous_id        <= previous_id_after[LANES-1];
      previous_id_seen   <= previous_seen_after[LANES-1];
      frame_number       <= number_after[LANES-1];
      frame_number_valid <= number_valid_after[LANES-1];
      confirmations      <= confirmations_after[LANES-1];
    end else if (stream_valid[0]) begin
      state              <= state_after[0];
      entry_count        <= count_after[0];
      expected_alignment <= alignment_after[0];
      missed_syncs       <= missed_after[0];
      previous_id        <= previous_id_after[0];
      previous_id_seen   <= previous_seen_after[0];
      frame_number       <= number_after[0];
      frame_number_valid <= number_valid_after[0];
      confirmations      <= confirmations_after[0];
    end
  end

  // One-entry hold so that a coasted frame can be marked at its predicted entry
  // The hold keeps the last valid lane's entry for lane 0 to mark in the next cycle.
  // Lane 1 marks lane 0's entry of its own cycle.
  logic [11:0] held_bits;
  logic        held_start;
  logic [3:0]  held_alignment;
  logic [4:0]  held_frame_number;
  logic        held_frame_number_valid;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      held_bits               <= '0;
      held_start              <= 1'b0;
      held_alignment          <= '0;
      held_frame_number       <= '0;
      held_frame_number_valid <= 1'b0;
    end else if (flush_begin) begin
      held_bits               <= '0;
      held_start              <= 1'b0;
    end else if (stream_valid[LANES-1]) begin
      held_bits               <= stream_bits[LANES-1];
      held_start              <= next_start[LANES-1];
      held_alignment          <= sync_alignment[LANES-1];
      held_frame_number       <= next_number[LANES-1];
      held_frame_number_valid <= next_number_valid[LANES-1];
    end else if (stream_valid[0]) begin
      held_bits               <= stream_bits[0];
      held_start              <= next_start[0];
      held_alignment          <= sync_alignment[0];
      held_frame_number       <= next_number[0];
      held_frame_number_valid <= next_number_valid[0];
    end
  end

  // Marks
  // A broken entry keeps the previous mark's frame number, which sits in lane 1's outputs
  // when the last cycle with entries had two. A lost mark carries the alignment of the row
  // that it cuts, because the decoder times the cut from it.
  logic last_pair;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      last_pair <= 1'b0;
    end else if (stream_valid[0]) begin
      last_pair <= stream_valid[LANES-1];
    end
  end

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      mark_valid              <= '0;
      mark_bits               <= '0;
      mark_start              <= '0;
      mark_lost               <= '0;
      mark_cut                <= '0;
      mark_alignment          <= '0;
      mark_coasted            <= '0;
      mark_frame_number       <= '0;
      mark_frame_number_valid <= '0;
    end else if (flush_begin) begin
      // The held entry is the last before the gap, with pads behind it in the other lanes
      mark_valid              <= '1;
      mark_bits               <= '0;
      mark_bits[0]            <= held_bits;
      mark_start              <= '0;
      mark_lost               <= '0;
      mark_cut                <= '0;
      mark_cut[0]             <= 1'b1;
      mark_alignment          <= '0;
      mark_coasted            <= '0;
      mark_frame_number       <= '0;
      mark_frame_number_valid <= '0;
    end else if (padding) begin
      mark_valid              <= '0;
      mark_valid[0]           <= 1'b1;
      mark_bits               <= '0;
      mark_start              <= '0;
      mark_lost               <= '0;
      mark_cut                <= '0;
      mark_alignment          <= '0;
      mark_coasted            <= '0;
      mark_frame_number       <= '0;
      mark_frame_number_valid <= '0;
    end else begin
      mark_valid <= stream_valid;
      mark_cut   <= '0;

      if (stream_valid[0]) begin
        mark_bits[0] <= held_bits;
        mark_lost[0] <= lose[0] || (broken && break_while_locked);
        if (broken) begin
          mark_start[0]              <= 1'b0;
          mark_coasted[0]            <= 1'b0;
          mark_alignment[0]          <= expected_alignment;
          mark_frame_number[0]       <= last_pair ? mark_frame_number[LANES-1] : mark_frame_number[0];
          mark_frame_number_valid[0] <= last_pair ? mark_frame_number_valid[LANES-1] : mark_frame_number_valid[0];
        end else if (coast[0]) begin
          mark_start[0]              <= 1'b1;
          mark_alignment[0]          <= expected_alignment;
          mark_coasted[0]            <= 1'b1;
          mark_frame_number[0]       <= predicted_number[0];
          mark_frame_number_valid[0] <= frame_number_valid;
        end else begin
          mark_start[0]              <= held_start;
          mark_alignment[0]          <= lose[0] ? expected_alignment : held_alignment;
          mark_coasted[0]            <= 1'b0;
          mark_frame_number[0]       <= held_frame_number;
          mark_frame_number_valid[0] <= held_frame_number_valid;
        end
      end

      // Lane 1 is never the first entry after a break, and its coast implies a quiet lane 0
      if (LANES == 2 && stream_valid[LANES-1]) begin
        mark_bits[LANES-1] <= stream_bits[0];
        mark_lost[LANES-1] <= lose[LANES-1];
        if (coast[LANES-1]) begin
          mark_start[LANES-1]              <= 1'b1;
          mark_alignment[LANES-1]          <= expected_alignment;
          mark_coasted[LANES-1]            <= 1'b1;
          mark_frame_number[LANES-1]       <= predicted_number[0];
          mark_frame_number_valid[LANES-1] <= frame_number_valid;
        end else begin
          mark_start[LANES-1]              <= next_start[0];
          mark_alignment[LANES-1]          <= lose[LANES-1] ? expected_alignment : sync_alignment[0];
          mark_coasted[LANES-1]            <= 1'b0;
          mark_frame_number[LANES-1]       <= next_number[0];
          mark_frame_number_valid[LANES-1] <= next_number_valid[0];
        end
      end
    end
  end

endmodule
