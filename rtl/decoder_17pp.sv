// A start mark gives the sync alignment, and the frame's data begins 30 bits later,
// so we cut the stream into 12-bit groups at that offset from the last three entries.
// Each group is decoded into 8 data bits and checked for illegal runs once the next
// group is known, because 17PP looks 9 bits ahead. The 28 DC-control bits are then
// dropped and the rest is packed into the 155 bytes of a row.
module decoder_17pp (
  input  logic        core_clk,
  input  logic        datapath_rst_n,
  input  logic        mark_valid,
  input  logic [11:0] mark_bits,
  input  logic        mark_start,
  input  logic        mark_lost,
  input  logic [3:0]  mark_alignment,
  input  logic        mark_coasted,
  input  logic [4:0]  mark_frame_number,
  input  logic        mark_frame_number_valid,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [7:0]  byte_index,
  output logic        byte_bad,
  output logic [4:0]  frame_number,
  output logic        frame_number_valid,
  output logic        frame_coasted,
  output logic        frame_locked,
  output logic        frame_lost,
  output logic [15:0] illegal_run_count,
  output logic        illegal_run_seen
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

  // Entry window and frame start countdown
  logic [36:0] window;
  logic        window_valid;
  logic [2:0]  countdown;
  logic [3:0]  pending_offset;
  logic        pending_lost;
  logic        pending_coasted;
  logic [4:0]  pending_number;
  logic        pending_number_valid;
  logic [3:0]  offset;
  logic        group_first;
  logic        window_lost;
  logic        row_coasted;
  logic [4:0]  row_number;
  logic        row_number_valid;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      window               <= '0;
      window_valid         <= 1'b0;
      countdown            <= '0;
      pending_offset       <= 4'd12;
      pending_lost         <= 1'b0;
      pending_coasted      <= 1'b0;
      pending_number       <= '0;
      pending_number_valid <= 1'b0;
      offset               <= 4'd12;
      group_first          <= 1'b0;
      window_lost          <= 1'b0;
      row_coasted          <= 1'b0;
      row_number           <= '0;
      row_number_valid     <= 1'b0;
    end else begin
      window_valid <= mark_valid;
      if (mark_valid) begin
        window      <= {window[24:0], mark_bits};
        group_first <= countdown == 3'd1 && !pending_lost;
        window_lost <= countdown == 3'd1 && pending_lost;

        if (countdown == 3'd1) begin
          offset           <= pending_offset;
          row_coasted      <= pending_coasted;
          row_number       <= pending_number;
          row_number_valid <= pending_number_valid;
        end

        // The 30-bit sync moves the data start 6 bits past the sync alignment.
        // A lost mark cuts the row one entry later than the next row would
        // start, because the row before it is complete once its lookahead
        // entry is in.
        if (mark_start || mark_lost) begin
          if (mark_alignment >= 4'd7) begin
            countdown      <= mark_lost ? 3'd5 : 3'd4;
            pending_offset <= mark_alignment - 4'd6;
          end else begin
            countdown      <= mark_lost ? 3'd4 : 3'd3;
            pending_offset <= mark_alignment + 4'd6;
          end
          pending_lost         <= mark_lost;
          pending_coasted      <= mark_coasted;
          pending_number       <= mark_frame_number;
          pending_number_valid <= mark_frame_number_valid;
        end else if (countdown != 3'd0) begin
          countdown <= countdown - 3'd1;
        end
      end
    end
  end

  // Group alignment
  logic [25:0] aligned;
  logic        aligned_valid;
  logic [7:0]  aligned_index;
  logic        aligned_in_frame;
  logic        aligned_first;
  logic        aligned_lost;
  logic        aligned_coasted;
  logic [4:0]  aligned_number;
  logic        aligned_number_valid;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      aligned              <= '0;
      aligned_valid        <= 1'b0;
      aligned_index        <= '0;
      aligned_in_frame     <= 1'b0;
      aligned_first        <= 1'b0;
      aligned_lost         <= 1'b0;
      aligned_coasted      <= 1'b0;
      aligned_number       <= '0;
      aligned_number_valid <= 1'b0;
    end else begin
      aligned_valid <= window_valid;
      if (window_valid) begin
        aligned              <= window[6'd37 - 6'(offset) -: 26];
        aligned_first        <= group_first;
        aligned_lost         <= window_lost;
        aligned_coasted      <= row_coasted;
        aligned_number       <= row_number;
        aligned_number_valid <= row_number_valid;
        if (group_first) begin
          aligned_index    <= '0;
          aligned_in_frame <= 1'b1;
        end else if (window_lost || aligned_index == LAST_GROUP + 8'd1) begin
          aligned_in_frame <= 1'b0;
        end else begin
          aligned_index <= aligned_index + 8'd1;
        end
      end
    end
  end

  // Decode and run-length check, one group behind
  logic [25:0] held;
  logic [7:0]  held_index;
  logic        held_in_frame;
  logic        held_first;
  logic        held_coasted;
  logic [4:0]  held_number;
  logic        held_number_valid;
  logic [7:0]  decoded;
  logic [3:0]  run_errors;
  logic [13:0] history_in_data;
  logic        one_seen;
  logic        ones_before;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      held              <= '0;
      held_index        <= '0;
      held_in_frame     <= 1'b0;
      held_first        <= 1'b0;
      held_coasted      <= 1'b0;
      held_number       <= '0;
      held_number_valid <= 1'b0;
    end else if (aligned_valid) begin
      held              <= aligned;
      held_index        <= aligned_index;
      held_in_frame     <= aligned_in_frame && !aligned_lost;
      held_first        <= aligned_first;
      held_coasted      <= aligned_coasted;
      held_number       <= aligned_number;
      held_number_valid <= aligned_number_valid;
    end
  end

  assign decoded   = decode_group(held[17:12], held[11:0], aligned[11:0], held_index == LAST_GROUP - 8'd1, held_index == LAST_GROUP);
  always_comb begin
    if (held_first) begin
      history_in_data = 14'h0000;
    end else if (held_index == 8'd1) begin
      history_in_data = 14'h0fff;
    end else begin
      history_in_data = 14'h3fff;
    end
  end

  assign ones_before = one_seen && !held_first;
  assign run_errors  = check_runs(held, history_in_data, ones_before, held_index == LAST_GROUP);

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      one_seen <= 1'b0;
    end else if (aligned_valid) begin
      one_seen <= ones_before || |held[11:0];
    end
  end

  logic       group_valid;
  logic [7:0] group_data;
  logic [7:0] group_index;
  logic [7:0] group_flags;
  logic       group_is_first;
  logic       group_lost;
  logic       group_coasted;
  logic [4:0] group_number;
  logic       group_number_valid;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      group_valid        <= 1'b0;
      group_data         <= '0;
      group_index        <= '0;
      group_flags        <= '0;
      group_is_first     <= 1'b0;
      group_lost         <= 1'b0;
      group_coasted      <= 1'b0;
      group_number       <= '0;
      group_number_valid <= 1'b0;
    end else begin
      group_valid <= aligned_valid && held_in_frame && held_index <= LAST_GROUP;
      group_lost  <= aligned_valid && aligned_lost;
      if (aligned_valid) begin
        group_data         <= decoded;
        group_index        <= held_index;
        group_flags        <= {{2{run_errors[3]}}, {2{run_errors[2]}}, {2{run_errors[1]}}, {2{run_errors[0]}}};
        group_is_first     <= held_first;
        group_coasted      <= held_coasted;
        group_number       <= held_number;
        group_number_valid <= held_number_valid;
      end
    end
  end

  // DC-control bit removal
  logic [6:0] dc_distance;
  logic [6:0] current_distance;
  logic       dc_present;
  logic [2:0] dc_position;
  logic [7:0] without_dc;
  logic [7:0] flags_without_dc;
  logic [3:0] payload_count;

  assign current_distance = group_is_first ? FIRST_DC : dc_distance;
  assign dc_position      = current_distance[2:0];

  always_comb begin
    if (group_index == LAST_GROUP) begin
      dc_present = current_distance < 7'd4;
    end else begin
      dc_present = current_distance < 7'd8;
    end
  end

  // Bits are kept earliest first from bit 7 and the DC bit is squeezed out.
  always_comb begin
    without_dc       = group_data;
    flags_without_dc = group_flags;
    if (dc_present) begin
      for (int bit_index = 7; bit_index >= 1; bit_index--) begin
        if (3'(7 - bit_index) >= dc_position) begin
          without_dc[bit_index]       = group_data[bit_index - 1];
          flags_without_dc[bit_index] = group_flags[bit_index - 1];
        end
      end
      without_dc[0]       = 1'b0;
      flags_without_dc[0] = 1'b0;
    end
  end

  always_comb begin
    if (group_index == LAST_GROUP) begin
      payload_count = dc_present ? 4'd3 : 4'd4;
    end else begin
      payload_count = dc_present ? 4'd7 : 4'd8;
    end
  end

  logic [7:0] payload;
  logic [3:0] payload_size;
  logic       payload_valid;
  logic [7:0] payload_flags;
  logic       payload_first;
  logic       payload_lost;
  logic       payload_coasted;
  logic [4:0] payload_number;
  logic       payload_number_valid;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      dc_distance          <= '0;
      payload              <= '0;
      payload_size         <= '0;
      payload_valid        <= 1'b0;
      payload_flags        <= '0;
      payload_first        <= 1'b0;
      payload_lost         <= 1'b0;
      payload_coasted      <= 1'b0;
      payload_number       <= '0;
      payload_number_valid <= 1'b0;
    end else begin
      payload_valid <= group_valid;
      payload_lost  <= group_lost;
      if (group_valid) begin
        if (dc_present) begin
          dc_distance <= current_distance + DC_SPACING - 7'd8;
        end else begin
          dc_distance <= current_distance - 7'd8;
        end
        payload              <= without_dc >> (4'd8 - payload_count);
        payload_size         <= payload_count;
        payload_flags        <= flags_without_dc >> (4'd8 - payload_count);
        payload_first        <= group_is_first;
        payload_coasted      <= group_coasted;
        payload_number       <= group_number;
        payload_number_valid <= group_number_valid;
      end
    end
  end

  // Byte packing
  logic [6:0]  pack_bits;
  logic [6:0]  pack_flags;
  logic [3:0]  pack_count;
  logic [6:0]  kept_bits;
  logic [6:0]  kept_flags;
  logic [3:0]  kept_count;
  logic [14:0] joined_bits;
  logic [14:0] joined_flags;
  logic [3:0]  joined_count;
  logic [3:0]  spare_count;
  logic        byte_ready;
  logic [7:0]  byte_count;
  logic [7:0]  next_index;

  assign kept_bits    = payload_first ? '0 : pack_bits;
  assign kept_flags   = payload_first ? '0 : pack_flags;
  assign kept_count   = payload_first ? '0 : pack_count;
  assign next_index   = payload_first ? '0 : byte_count;
  assign joined_bits  = ({8'd0, kept_bits} << payload_size) | {7'd0, payload};
  assign joined_flags = ({8'd0, kept_flags} << payload_size) | {7'd0, payload_flags};
  assign joined_count = kept_count + payload_size;
  assign byte_ready   = joined_count >= 4'd8;
  assign spare_count  = joined_count - 4'd8;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      pack_bits          <= '0;
      pack_flags         <= '0;
      pack_count         <= '0;
      byte_count         <= '0;
      byte_valid         <= 1'b0;
      byte_data          <= '0;
      byte_index         <= '0;
      byte_bad           <= 1'b0;
      frame_number       <= '0;
      frame_number_valid <= 1'b0;
      frame_coasted      <= 1'b0;
      frame_locked       <= 1'b0;
      frame_lost         <= 1'b0;
    end else begin
      byte_valid <= payload_valid && byte_ready;
      frame_lost <= payload_lost;

      if (payload_lost) begin
        frame_locked <= 1'b0;
        pack_count   <= '0;
      end

      if (payload_valid) begin
        if (payload_first) begin
          frame_number       <= payload_number;
          frame_number_valid <= payload_number_valid;
          frame_coasted      <= payload_coasted;
          frame_locked       <= 1'b1;
        end

        if (byte_ready) begin
          byte_index <= next_index;
          byte_count <= next_index + 8'd1;
          byte_data  <= 8'(joined_bits >> spare_count);
          byte_bad   <= |8'(joined_flags >> spare_count);
          pack_bits  <= 7'(joined_bits);
          pack_flags <= 7'(joined_flags);
          pack_count <= spare_count;
        end else begin
          pack_bits  <= 7'(joined_bits);
          pack_flags <= 7'(joined_flags);
          pack_count <= joined_count;
        end
      end
    end
  end

  // Illegal run status
  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      illegal_run_count <= '0;
      illegal_run_seen  <= 1'b0;
    end else if (byte_valid && byte_bad) begin
      illegal_run_seen <= 1'b1;
      if (illegal_run_count != 16'hffff) begin
        illegal_run_count <= illegal_run_count + 16'd1;
      end
    end
  end

endmodule
