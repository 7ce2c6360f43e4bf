// A start mark gives the sync alignment, and the frame's data begins 30 bits later,
// so we cut the stream into 12-bit groups at that offset from the last three entries.
// Each group is decoded into 8 data bits and checked for illegal runs once the next
// group is known, because 17PP looks 9 bits ahead. The 28 DC-control bits are then
// dropped and the rest is packed into the 155 bytes of a row. With two lanes we chain
// only the real state (window, countdown, group index, one_seen, DC distance and the
// byte packer) from lane 0 to lane 1, and decode and check each lane's group apart.
module decoder_17pp #(
  parameter int LANES = 2
) (
  input  logic                   core_clk,
  input  logic                   datapath_rst_n,
  input  logic [LANES-1:0]       mark_valid,
  input  logic [LANES-1:0][11:0] mark_bits,
  input  logic [LANES-1:0]       mark_start,
  input  logic [LANES-1:0]       mark_lost,
  input  logic [LANES-1:0]       mark_cut,
  input  logic [LANES-1:0][3:0]  mark_alignment,
  input  logic [LANES-1:0]       mark_coasted,
  input  logic [LANES-1:0][4:0]  mark_frame_number,
  input  logic [LANES-1:0]       mark_frame_number_valid,
  output logic [LANES-1:0]       byte_valid,
  output logic [LANES-1:0][7:0]  byte_data,
  output logic [LANES-1:0][7:0]  byte_index,
  output logic [LANES-1:0]       byte_bad,
  output logic [LANES-1:0][4:0]  frame_number,
  output logic [LANES-1:0]       frame_number_valid,
  output logic [LANES-1:0]       frame_coasted,
  output logic [LANES-1:0]       frame_locked,
  output logic [LANES-1:0]       frame_lost,
  output logic [15:0]            illegal_run_count,
  output logic                   illegal_run_seen
);

  localparam logic [7:0] LAST_GROUP = 8'd158;
  localparam logic [6:0] FIRST_DC   = 7'd25;
  localparam logic [6:0] DC_SPACING = 7'd46;

  // Data bits of one channel triple from its neighbours
  function automatic logic word_ends_here(logic [2:0] after1, logic [2:0] after2);
    word_ends_here = !(after1 == 3'b100) && !(after1 == 3'b000 && after2 != 3'b100);
  endfunction

  function automatic logic [1:0] decode_triple(
    logic [2:0] before2,
    logic [2:0] before1,
    logic [2:0] current,
    logic [2:0] after1,
    logic [2:0] after2,
    logic [2:0] after3
  );
    logic [1:0] data;
    data = 2'b00;
    case (current)
      3'b101: begin
        data = 2'b11;
      end
      3'b001: begin
        data = after1 == 3'b000 && after2 == 3'b000 && after3 != 3'b100 ? 2'b11 : 2'b10;
      end
      3'b010: begin
        if (after1 == 3'b100 || (after1 == 3'b000 && after2 != 3'b100)) begin
          data = 2'b00;
        end else begin
          data = 2'b01;
        end
      end
      3'b100: begin
        if (before1 == 3'b010) begin
          data = word_ends_here(after1, after2) ? 2'b11 : 2'b00;
        end else if (before1 == 3'b000) begin
          data = word_ends_here(after1, after2) ? 2'b01 : 2'b00;
        end else if (before1 == 3'b100 && before2 == 3'b000) begin
          data = after1 == 3'b100 ? 2'b10 : 2'b11;
        end else if (before1 == 3'b100 && before2 == 3'b010) begin
          data = after1 == 3'b100 ? 2'b00 : 2'b01;
        end
      end
      3'b000: begin
        if (after1 == 3'b100) begin
          data = 2'b00;
        end else if (before1 == 3'b001) begin
          data = after1 == 3'b000 && after2 != 3'b100 ? 2'b01 : 2'b11;
        end else if (before1 == 3'b101) begin
          data = 2'b11;
        end else if (before1 == 3'b010) begin
          data = 2'b10;
        end else if (before1 == 3'b100) begin
          data = before2 == 3'b000 ? 2'b10 : 2'b00;
        end else if (before1 == 3'b000 && before2 == 3'b001) begin
          data = 2'b11;
        end
      end
      default: begin
        data = 2'b00;
      end
    endcase
    decode_triple = data;
  endfunction

  // Four triples of a group with two triples behind and four ahead. Near the
  // frame end the triples past the last data word are read as 101, and a
  // terminator (flagged by the first bit of the next sync) decodes as zeros.
  function automatic logic [7:0] decode_group(
    logic [5:0]  earlier,
    logic [11:0] current,
    logic [11:0] later,
    logic        next_to_last,
    logic        last
  );
    logic [2:0] triples [10];
    logic [2:0] ahead [10];
    logic       terminated;
    logic [2:0] final_triple;
    logic [3:0] first_virtual;
    logic [7:0] data;

    triples[0] = earlier[5:3];
    triples[1] = earlier[2:0];
    for (int k = 0; k < 4; k++) begin
      triples[k + 2] = current[11 - 3 * k -: 3];
      triples[k + 6] = later[11 - 3 * k -: 3];
    end

    terminated   = last ? current[5] : later[5];
    final_triple = last ? current[8:6] : later[8:6];
    first_virtual = 4'd10;
    if (next_to_last) begin
      first_virtual = 4'd8;
    end else if (last) begin
      first_virtual = 4'd4;
    end
    if ((next_to_last || last) && terminated) begin
      first_virtual = final_triple == 3'b000 ? first_virtual - 4'd1 : first_virtual - 4'd2;
    end

    for (int k = 0; k < 10; k++) begin
      ahead[k] = 4'(k) >= first_virtual ? 3'b101 : triples[k];
    end

    for (int j = 0; j < 4; j++) begin
      if (4'(j + 2) >= first_virtual) begin
        data[7 - 2 * j -: 2] = 2'b00;
      end else begin
        data[7 - 2 * j -: 2] = decode_triple(triples[j], triples[j + 1], triples[j + 2],
                                             ahead[j + 3], ahead[j + 4], ahead[j + 5]);
      end
    end
    decode_group = data;
  endfunction

  // Illegal runs closed by a one in each triple of a group. Only runs between
  // two ones of the frame's data count, so history bits from the sync are
  // masked and a long run needs a data one somewhere before it.
  function automatic logic [3:0] check_runs(logic [25:0] bits, logic [13:0] in_data, logic one_seen, logic half);
    logic [25:0] data_bits;
    logic [3:0]  found;
    logic        one_before;
    data_bits = bits & {in_data, 12'hfff};
    found = '0;
    for (int position = 11; position >= 0; position--) begin
      one_before = one_seen || |(bits[11:0] >> (position + 1));
      if (data_bits[position] && (!half || position >= 6)) begin
        if (data_bits[position + 1]) begin
          found[position / 3] = 1'b1;
        end
        if (data_bits[position + 1 +: 8] == 8'd0 && one_before) begin
          found[position / 3] = 1'b1;
        end
        if (data_bits[position +: 15] == 15'b101010101010101) begin
          found[position / 3] = 1'b1;
        end
      end
    end
    check_runs = found;
  endfunction

  // Every per-lane register below holds the value as its lane left it, so the
  // last lane's copy is the state that lane 0 starts from in the next cycle.
  localparam int LAST    = LANES - 1;
  localparam int HISTORY = 25 + 12 * LANES;

  // Entry window and frame start countdown
  logic [HISTORY-1:0]    window;
  logic [LANES-1:0]      window_valid;
  logic [2:0]            countdown;
  logic [3:0]            pending_offset;
  logic                  pending_lost;
  logic                  pending_coasted;
  logic [4:0]            pending_number;
  logic                  pending_number_valid;
  logic [LANES-1:0][3:0] offset;
  logic [LANES-1:0]      group_first;
  logic [LANES-1:0]      window_lost;
  logic [LANES-1:0]      row_coasted;
  logic [LANES-1:0][4:0] row_number;
  logic [LANES-1:0]      row_number_valid;

  logic [HISTORY-1:0]    window_next;
  logic [2:0]            countdown_next;
  logic [3:0]            pending_offset_next;
  logic                  pending_lost_next;
  logic                  pending_coasted_next;
  logic [4:0]            pending_number_next;
  logic                  pending_number_valid_next;
  logic [LANES-1:0][3:0] offset_next;
  logic [LANES-1:0]      group_first_next;
  logic [LANES-1:0]      window_lost_next;
  logic [LANES-1:0]      row_coasted_next;
  logic [LANES-1:0][4:0] row_number_next;
  logic [LANES-1:0]      row_number_valid_next;

  always_comb begin
    logic       first;
    logic       lost;
    logic [3:0] current_offset;
    logic       coasted;
    logic [4:0] number;
    logic       number_valid;

    window_next               = window;
    countdown_next            = countdown;
    pending_offset_next       = pending_offset;
    pending_lost_next         = pending_lost;
    pending_coasted_next      = pending_coasted;
    pending_number_next       = pending_number;
    pending_number_valid_next = pending_number_valid;
    first                     = group_first[LAST];
    lost                      = window_lost[LAST];
    current_offset            = offset[LAST];
    coasted                   = row_coasted[LAST];
    number                    = row_number[LAST];
    number_valid              = row_number_valid[LAST];

    for (int lane = 0; lane < LANES; lane++) begin
      if (mark_valid[lane]) begin
        window_next = {window_next[HISTORY-13:0], mark_bits[lane]};
        first       = countdown_next == 3'd1 && !pending_lost_next;
        lost        = countdown_next == 3'd1 && pending_lost_next;

        if (countdown_next == 3'd1) begin
          current_offset = pending_offset_next;
          coasted        = pending_coasted_next;
          number         = pending_number_next;
          number_valid   = pending_number_valid_next;
        end

        // The 30-bit sync moves the data start 6 bits past the sync alignment.
        // A lost mark cuts the row one entry later than the next row would
        // start, because the row before it is complete once its lookahead
        // entry is in. A cut mark comes on the last entry before a gap in the
        // stream, and pad entries follow it. The first pad's group always
        // holds pad bits, since the offset is at least 1, and it decodes the
        // group before it, so that a row whose last group came in before the
        // gap still completes. The row ends at the second pad's group, and a
        // row start still pending is dropped.
        if (mark_cut[lane]) begin
          countdown_next    = 3'd2;
          pending_lost_next = 1'b1;
        end else if (mark_start[lane] || mark_lost[lane]) begin
          if (mark_alignment[lane] >= 4'd7) begin
            countdown_next      = mark_lost[lane] ? 3'd5 : 3'd4;
            pending_offset_next = mark_alignment[lane] - 4'd6;
          end else begin
            countdown_next      = mark_lost[lane] ? 3'd4 : 3'd3;
            pending_offset_next = mark_alignment[lane] + 4'd6;
          end
          pending_lost_next         = mark_lost[lane];
          pending_coasted_next      = mark_coasted[lane];
          pending_number_next       = mark_frame_number[lane];
          pending_number_valid_next = mark_frame_number_valid[lane];
        end else if (countdown_next != 3'd0) begin
          countdown_next = countdown_next - 3'd1;
        end
      end
      group_first_next[lane]      = first;
      window_lost_next[lane]      = lost;
      offset_next[lane]           = current_offset;
      row_coasted_next[lane]      = coasted;
      row_number_next[lane]       = number;
      row_number_valid_next[lane] = number_valid;
    end
  end

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      window               <= '0;
      window_valid         <= '0;
      countdown            <= '0;
      pending_offset       <= 4'd12;
      pending_lost         <= 1'b0;
      pending_coasted      <= 1'b0;
      pending_number       <= '0;
      pending_number_valid <= 1'b0;
      offset               <= {LANES{4'd12}};
      group_first          <= '0;
      window_lost          <= '0;
      row_coasted          <= '0;
      row_number           <= '0;
      row_number_valid     <= '0;
    end else begin
      window_valid         <= mark_valid;
      window               <= window_next;
      countdown            <= countdown_next;
      pending_offset       <= pending_offset_next;
      pending_lost         <= pending_lost_next;
      pending_coasted      <= pending_coasted_next;
      pending_number       <= pending_number_next;
      pending_number_valid <= pending_number_valid_next;
      offset               <= offset_next;
      group_first          <= group_first_next;
      window_lost          <= window_lost_next;
      row_coasted          <= row_coasted_next;
      row_number           <= row_number_next;
      row_number_valid     <= row_number_valid_next;
    end
  end

  // Group alignment
  logic [LANES-1:0][36:0] lane_window;
  logic [LANES-1:0][25:0] aligned;
  logic [LANES-1:0]       aligned_valid;
  logic [LANES-1:0][7:0]  aligned_index;
  logic [LANES-1:0]       aligned_in_frame;
  logic [LANES-1:0]       aligned_first;
  logic [LANES-1:0]       aligned_lost;
  logic [LANES-1:0]       aligned_coasted;
  logic [LANES-1:0][4:0]  aligned_number;
  logic [LANES-1:0]       aligned_number_valid;

  logic [LANES-1:0][25:0] aligned_next;
  logic [LANES-1:0][7:0]  aligned_index_next;
  logic [LANES-1:0]       aligned_in_frame_next;
  logic [LANES-1:0]       aligned_first_next;
  logic [LANES-1:0]       aligned_lost_next;
  logic [LANES-1:0]       aligned_coasted_next;
  logic [LANES-1:0][4:0]  aligned_number_next;
  logic [LANES-1:0]       aligned_number_valid_next;

  // Lane k's entry is followed in the window by one entry for every valid lane above k
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_window[lane] = window[36:0];
      for (int later = lane + 1; later < LANES; later++) begin
        if (window_valid[later]) begin
          lane_window[lane] = 37'(window >> (12 * (later - lane)));
        end
      end
    end
  end

  always_comb begin
    logic [25:0] group;
    logic [7:0]  index;
    logic        in_frame;
    logic        first;
    logic        lost;
    logic        coasted;
    logic [4:0]  number;
    logic        number_valid;

    group        = aligned[LAST];
    index        = aligned_index[LAST];
    in_frame     = aligned_in_frame[LAST];
    first        = aligned_first[LAST];
    lost         = aligned_lost[LAST];
    coasted      = aligned_coasted[LAST];
    number       = aligned_number[LAST];
    number_valid = aligned_number_valid[LAST];

    for (int lane = 0; lane < LANES; lane++) begin
      if (window_valid[lane]) begin
        group        = lane_window[lane][6'd37 - 6'(offset[lane]) -: 26];
        first        = group_first[lane];
        lost         = window_lost[lane];
        coasted      = row_coasted[lane];
        number       = row_number[lane];
        number_valid = row_number_valid[lane];
        if (group_first[lane]) begin
          index    = '0;
          in_frame = 1'b1;
        end else if (window_lost[lane] || index == LAST_GROUP + 8'd1) begin
          in_frame = 1'b0;
        end else begin
          index = index + 8'd1;
        end
      end
      aligned_next[lane]              = group;
      aligned_index_next[lane]        = index;
      aligned_in_frame_next[lane]     = in_frame;
      aligned_first_next[lane]        = first;
      aligned_lost_next[lane]         = lost;
      aligned_coasted_next[lane]      = coasted;
      aligned_number_next[lane]       = number;
      aligned_number_valid_next[lane] = number_valid;
    end
  end

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      aligned              <= '0;
      aligned_valid        <= '0;
      aligned_index        <= '0;
      aligned_in_frame     <= '0;
      aligned_first        <= '0;
      aligned_lost         <= '0;
      aligned_coasted      <= '0;
      aligned_number       <= '0;
      aligned_number_valid <= '0;
    end else begin
      aligned_valid        <= window_valid;
      aligned              <= aligned_next;
      aligned_index        <= aligned_index_next;
      aligned_in_frame     <= aligned_in_frame_next;
      aligned_first        <= aligned_first_next;
      aligned_lost         <= aligned_lost_next;
      aligned_coasted      <= aligned_coasted_next;
      aligned_number       <= aligned_number_next;
      aligned_number_valid <= aligned_number_valid_next;
    end
  end

  // Decode and run-length check, one group behind. Lane 0 decodes the group
  // held from the cycle before, lane k above it the group of lane k - 1.
  logic [25:0] held;
  logic [7:0]  held_index;
  logic        held_in_frame;
  logic        held_first;
  logic        held_coasted;
  logic [4:0]  held_number;
  logic        held_number_valid;
  logic        one_seen;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      held              <= '0;
      held_index        <= '0;
      held_in_frame     <= 1'b0;
      held_first        <= 1'b0;
      held_coasted      <= 1'b0;
      held_number       <= '0;
      held_number_valid <= 1'b0;
    end else if (aligned_valid[0]) begin
      held              <= aligned[LAST];
      held_index        <= aligned_index[LAST];
      held_in_frame     <= aligned_in_frame[LAST] && !aligned_lost[LAST];
      held_first        <= aligned_first[LAST];
      held_coasted      <= aligned_coasted[LAST];
      held_number       <= aligned_number[LAST];
      held_number_valid <= aligned_number_valid[LAST];
    end
  end

  logic [LANES-1:0][25:0] earlier;
  logic [LANES-1:0][7:0]  earlier_index;
  logic [LANES-1:0]       earlier_in_frame;
  logic [LANES-1:0]       earlier_first;
  logic [LANES-1:0]       earlier_coasted;
  logic [LANES-1:0][4:0]  earlier_number;
  logic [LANES-1:0]       earlier_number_valid;
  logic [LANES-1:0][7:0]  decoded;
  logic [LANES-1:0][3:0]  run_errors;
  logic [LANES-1:0][13:0] history_in_data;
  logic [LANES-1:0]       ones_before;
  logic                   one_seen_next;

  always_comb begin
    earlier[0]              = held;
    earlier_index[0]        = held_index;
    earlier_in_frame[0]     = held_in_frame;
    earlier_first[0]        = held_first;
    earlier_coasted[0]      = held_coasted;
    earlier_number[0]       = held_number;
    earlier_number_valid[0] = held_number_valid;
    for (int lane = 1; lane < LANES; lane++) begin
      earlier[lane]              = aligned[lane - 1];
      earlier_index[lane]        = aligned_index[lane - 1];
      earlier_in_frame[lane]     = aligned_in_frame[lane - 1] && !aligned_lost[lane - 1];
      earlier_first[lane]        = aligned_first[lane - 1];
      earlier_coasted[lane]      = aligned_coasted[lane - 1];
      earlier_number[lane]       = aligned_number[lane - 1];
      earlier_number_valid[lane] = aligned_number_valid[lane - 1];
    end
  end

  // Decoder and checker per lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      decoded[lane] = decode_group(earlier[lane][17:12], earlier[lane][11:0], aligned[lane][11:0],
                                   earlier_index[lane] == LAST_GROUP - 8'd1,
                                   earlier_index[lane] == LAST_GROUP);
      if (earlier_first[lane]) begin
        history_in_data[lane] = 14'h0000;
      end else if (earlier_index[lane] == 8'd1) begin
        history_in_data[lane] = 14'h0fff;
      end else begin
        history_in_data[lane] = 14'h3fff;
      end
    end
  end

  // One seen so far in the frame
  always_comb begin
    logic seen;
    seen = one_seen;
    for (int lane = 0; lane < LANES; lane++) begin
      ones_before[lane] = seen && !earlier_first[lane];
      if (aligned_valid[lane]) begin
        seen = ones_before[lane] || |earlier[lane][11:0];
      end
    end
    one_seen_next = seen;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      run_errors[lane] = check_runs(earlier[lane], history_in_data[lane], ones_before[lane],
                                    earlier_index[lane] == LAST_GROUP);
    end
  end

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      one_seen <= 1'b0;
    end else begin
      one_seen <= one_seen_next;
    end
  end

  logic [LANES-1:0]      group_valid;
  logic [LANES-1:0][7:0] group_data;
  logic [LANES-1:0][7:0] group_index;
  logic [LANES-1:0][7:0] group_flags;
  logic [LANES-1:0]      group_is_first;
  logic [LANES-1:0]      group_lost;
  logic [LANES-1:0]      group_coasted;
  logic [LANES-1:0][4:0] group_number;
  logic [LANES-1:0]      group_number_valid;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      group_valid        <= '0;
      group_data         <= '0;
      group_index        <= '0;
      group_flags        <= '0;
      group_is_first     <= '0;
      group_lost         <= '0;
      group_coasted      <= '0;
      group_number       <= '0;
      group_number_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_valid[lane] <= aligned_valid[lane] && earlier_in_frame[lane] && earlier_index[lane] <= LAST_GROUP;
        group_lost[lane]  <= aligned_valid[lane] && aligned_lost[lane];
        if (aligned_valid[lane]) begin
          group_data[lane]         <= decoded[lane];
          group_index[lane]        <= earlier_index[lane];
          group_flags[lane]        <= {{2{run_errors[lane][3]}}, {2{run_errors[lane][2]}},
                                       {2{run_errors[lane][1]}}, {2{run_errors[lane][0]}}};
          group_is_first[lane]     <= earlier_first[lane];
          group_coasted[lane]      <= earlier_coasted[lane];
          group_number[lane]       <= earlier_number[lane];
          group_number_valid[lane] <= earlier_number_valid[lane];
        end
      end
    end
  end

  // DC-control bit removal. Only the distance to the next DC bit passes
  // between lanes, the squeeze itself is done per lane.
  logic [6:0]            dc_distance;
  logic [6:0]            dc_distance_next;
  logic [LANES-1:0][6:0] current_distance;
  logic [LANES-1:0]      dc_present;
  logic [LANES-1:0][7:0] without_dc;
  logic [LANES-1:0][7:0] flags_without_dc;
  logic [LANES-1:0][3:0] payload_count;

  always_comb begin
    logic [6:0] distance;
    distance = dc_distance;
    for (int lane = 0; lane < LANES; lane++) begin
      current_distance[lane] = group_is_first[lane] ? FIRST_DC : distance;
      if (group_index[lane] == LAST_GROUP) begin
        dc_present[lane] = current_distance[lane] < 7'd4;
      end else begin
        dc_present[lane] = current_distance[lane] < 7'd8;
      end
      if (group_valid[lane]) begin
        if (dc_present[lane]) begin
          distance = current_distance[lane] + DC_SPACING - 7'd8;
        end else begin
          distance = current_distance[lane] - 7'd8;
        end
      end
    end
    dc_distance_next = distance;
  end

  // Bits are kept earliest first from bit 7 and the DC bit is squeezed out.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      without_dc[lane]       = group_data[lane];
      flags_without_dc[lane] = group_flags[lane];
      if (dc_present[lane]) begin
        for (int bit_index = 7; bit_index >= 1; bit_index--) begin
          if (3'(7 - bit_index) >= current_distance[lane][2:0]) begin
            without_dc[lane][bit_index]       = group_data[lane][bit_index - 1];
            flags_without_dc[lane][bit_index] = group_flags[lane][bit_index - 1];
          end
        end
        without_dc[lane][0]       = 1'b0;
        flags_without_dc[lane][0] = 1'b0;
      end
      if (group_index[lane] == LAST_GROUP) begin
        payload_count[lane] = dc_present[lane] ? 4'd3 : 4'd4;
      end else begin
        payload_count[lane] = dc_present[lane] ? 4'd7 : 4'd8;
      end
    end
  end

  logic [LANES-1:0][7:0] payload;
  logic [LANES-1:0][3:0] payload_size;
  logic [LANES-1:0]      payload_valid;
  logic [LANES-1:0][7:0] payload_flags;
  logic [LANES-1:0]      payload_first;
  logic [LANES-1:0]      payload_lost;
  logic [LANES-1:0]      payload_coasted;
  logic [LANES-1:0][4:0] payload_number;
  logic [LANES-1:0]      payload_number_valid;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      dc_distance          <= '0;
      payload              <= '0;
      payload_size         <= '0;
      payload_valid        <= '0;
      payload_flags        <= '0;
      payload_first        <= '0;
      payload_lost         <= '0;
      payload_coasted      <= '0;
      payload_number       <= '0;
      payload_number_valid <= '0;
    end else begin
      dc_distance   <= dc_distance_next;
      payload_valid <= group_valid;
      payload_lost  <= group_lost;
      for (int lane = 0; lane < LANES; lane++) begin
        if (group_valid[lane]) begin
          payload[lane]              <= without_dc[lane] >> (4'd8 - payload_count[lane]);
          payload_size[lane]         <= payload_count[lane];
          payload_flags[lane]        <= flags_without_dc[lane] >> (4'd8 - payload_count[lane]);
          payload_first[lane]        <= group_is_first[lane];
          payload_coasted[lane]      <= group_coasted[lane];
          payload_number[lane]       <= group_number[lane];
          payload_number_valid[lane] <= group_number_valid[lane];
        end
      end
    end
  end

  // Byte packing
  logic [6:0]            pack_bits;
  logic [6:0]            pack_flags;
  logic [3:0]            pack_count;
  logic [7:0]            byte_count;
  logic [6:0]            pack_bits_next;
  logic [6:0]            pack_flags_next;
  logic [3:0]            pack_count_next;
  logic [7:0]            byte_count_next;
  logic [LANES-1:0]      lane_byte;
  logic [LANES-1:0]      lane_event;
  logic [LANES-1:0][7:0] lane_data;
  logic [LANES-1:0][7:0] lane_index;
  logic [LANES-1:0]      lane_bad;
  logic [LANES-1:0][4:0] lane_number;
  logic [LANES-1:0]      lane_number_valid;
  logic [LANES-1:0]      lane_coasted;
  logic [LANES-1:0]      lane_locked;

  always_comb begin
    logic [6:0]  kept_bits;
    logic [6:0]  kept_flags;
    logic [3:0]  kept_count;
    logic [7:0]  next_index;
    logic [14:0] joined_bits;
    logic [14:0] joined_flags;
    logic [3:0]  joined_count;
    logic [3:0]  spare_count;
    logic [7:0]  data;
    logic [7:0]  index;
    logic        bad;
    logic [4:0]  number;
    logic        number_valid;
    logic        coasted;
    logic        locked;

    pack_bits_next  = pack_bits;
    pack_flags_next = pack_flags;
    pack_count_next = pack_count;
    byte_count_next = byte_count;
    data            = byte_data[LAST];
    index           = byte_index[LAST];
    bad             = byte_bad[LAST];
    number          = frame_number[LAST];
    number_valid    = frame_number_valid[LAST];
    coasted         = frame_coasted[LAST];
    locked          = frame_locked[LAST];

    for (int lane = 0; lane < LANES; lane++) begin
      kept_bits    = payload_first[lane] ? '0 : pack_bits_next;
      kept_flags   = payload_first[lane] ? '0 : pack_flags_next;
      kept_count   = payload_first[lane] ? '0 : pack_count_next;
      next_index   = payload_first[lane] ? '0 : byte_count_next;
      joined_bits  = ({8'd0, kept_bits} << payload_size[lane]) | {7'd0, payload[lane]};
      joined_flags = ({8'd0, kept_flags} << payload_size[lane]) | {7'd0, payload_flags[lane]};
      joined_count = kept_count + payload_size[lane];
      spare_count  = joined_count - 4'd8;

      lane_byte[lane]  = payload_valid[lane] && joined_count >= 4'd8;
      lane_event[lane] = lane_byte[lane] || payload_lost[lane];

      if (payload_lost[lane]) begin
        locked          = 1'b0;
        pack_count_next = '0;
      end

      if (payload_valid[lane]) begin
        if (payload_first[lane]) begin
          number       = payload_number[lane];
          number_valid = payload_number_valid[lane];
          coasted      = payload_coasted[lane];
          locked       = 1'b1;
        end
        pack_bits_next  = 7'(joined_bits);
        pack_flags_next = 7'(joined_flags);
        if (lane_byte[lane]) begin
          index           = next_index;
          byte_count_next = next_index + 8'd1;
          data            = 8'(joined_bits >> spare_count);
          bad             = |8'(joined_flags >> spare_count);
          pack_count_next = spare_count;
        end else begin
          pack_count_next = joined_count;
        end
      end

      lane_data[lane]         = data;
      lane_index[lane]        = index;
      lane_bad[lane]          = bad;
      lane_number[lane]       = number;
      lane_number_valid[lane] = number_valid;
      lane_coasted[lane]      = coasted;
      lane_locked[lane]       = locked;
    end
  end

  // Bytes and lost rows leave compacted, lane 0 first. An output lane with
  // nothing to carry shows the state after the whole cycle.
  logic [LANES-1:0]      out_byte;
  logic [LANES-1:0]      out_lost;
  logic [LANES-1:0][7:0] out_data;
  logic [LANES-1:0][7:0] out_index;
  logic [LANES-1:0]      out_bad;
  logic [LANES-1:0][4:0] out_number;
  logic [LANES-1:0]      out_number_valid;
  logic [LANES-1:0]      out_coasted;
  logic [LANES-1:0]      out_locked;

  // Written with constant indices only, because the equivalence and mutation
  // front end mishandles a write to a variable index.
  always_comb begin
    int taken;
    for (int slot = 0; slot < LANES; slot++) begin
      out_byte[slot]         = 1'b0;
      out_lost[slot]         = 1'b0;
      out_data[slot]         = lane_data[LAST];
      out_index[slot]        = lane_index[LAST];
      out_bad[slot]          = lane_bad[LAST];
      out_number[slot]       = lane_number[LAST];
      out_number_valid[slot] = lane_number_valid[LAST];
      out_coasted[slot]      = lane_coasted[LAST];
      out_locked[slot]       = lane_locked[LAST];
      taken                  = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_event[lane] && taken == slot) begin
          out_byte[slot]         = lane_byte[lane];
          out_lost[slot]         = payload_lost[lane];
          out_data[slot]         = lane_data[lane];
          out_index[slot]        = lane_index[lane];
          out_bad[slot]          = lane_bad[lane];
          out_number[slot]       = lane_number[lane];
          out_number_valid[slot] = lane_number_valid[lane];
          out_coasted[slot]      = lane_coasted[lane];
          out_locked[slot]       = lane_locked[lane];
        end
        if (lane_event[lane]) begin
          taken = taken + 1;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      pack_bits          <= '0;
      pack_flags         <= '0;
      pack_count         <= '0;
      byte_count         <= '0;
      byte_valid         <= '0;
      byte_data          <= '0;
      byte_index         <= '0;
      byte_bad           <= '0;
      frame_number       <= '0;
      frame_number_valid <= '0;
      frame_coasted      <= '0;
      frame_locked       <= '0;
      frame_lost         <= '0;
    end else begin
      pack_bits          <= pack_bits_next;
      pack_flags         <= pack_flags_next;
      pack_count         <= pack_count_next;
      byte_count         <= byte_count_next;
      byte_valid         <= out_byte;
      frame_lost         <= out_lost;
      byte_data          <= out_data;
      byte_index         <= out_index;
      byte_bad           <= out_bad;
      frame_number       <= out_number;
      frame_number_valid <= out_number_valid;
      frame_coasted      <= out_coasted;
      frame_locked       <= out_locked;
    end
  end

  // Illegal run status
  logic [1:0]  bad_bytes;
  logic [16:0] run_total;

  always_comb begin
    bad_bytes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bad_bytes = bad_bytes + {1'b0, byte_valid[lane] && byte_bad[lane]};
    end
  end

  assign run_total = {1'b0, illegal_run_count} + {15'd0, bad_bytes};

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      illegal_run_count <= '0;
      illegal_run_seen  <= 1'b0;
    end else if (bad_bytes != 2'd0) begin
      illegal_run_seen  <= 1'b1;
      illegal_run_count <= run_total[16] ? 16'hffff : run_total[15:0];
    end
  end

endmodule
