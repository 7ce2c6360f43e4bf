// The splitter takes the decoded rows, up to two bytes a cycle, and hands their
// LDC bytes, BIS bytes and four segment erasure flags to the cluster buffer with
// the row number in the cluster. The row number is 31 x unit + frame, where the
// unit comes from the address field in the BIS bytes of the first three frames of
// every address unit and counts on by itself between two fields. A field counts only
// when its nine bytes are clean and a codeword of its RS(9,5) code. A cluster opens
// at the next true row 0 and closes after row 495, when the row number steps back,
// or at a field that names another cluster or a unit whose next row lies behind the
// last row stored. Row and cluster state pass from lane 0 to
// lane 1 within the cycle, and the LDC bytes leave compacted, lane 0 first.
module row_splitter #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      byte_valid,
  input  logic [LANES-1:0][7:0] byte_data,
  input  logic [LANES-1:0][7:0] byte_index,
  input  logic [LANES-1:0]      byte_bad,
  input  logic [LANES-1:0][4:0] frame_number,
  input  logic [LANES-1:0]      frame_number_valid,
  input  logic [LANES-1:0]      frame_coasted,
  input  logic [LANES-1:0]      frame_locked,
  input  logic [LANES-1:0]      frame_lost,
  output logic [LANES-1:0]      ldc_valid,
  output logic [LANES-1:0][7:0] ldc_data,
  output logic [LANES-1:0][7:0] ldc_column,
  output logic [LANES-1:0][8:0] row,
  output logic [LANES-1:0]      bis_valid,
  output logic [23:0]           bis_data,
  output logic [2:0]            bis_erasure,
  output logic [LANES-1:0]      row_valid,
  output logic [3:0]            row_erasure,
  output logic                  cluster_begin,
  output logic                  cluster_end,
  output logic                  cluster_aligned
);

  localparam logic [7:0] BIS_INDEX_0 = 8'd38;
  localparam logic [7:0] BIS_INDEX_1 = 8'd77;
  localparam logic [7:0] BIS_INDEX_2 = 8'd116;
  localparam logic [7:0] LAST_INDEX  = 8'd154;
  localparam logic [8:0] LAST_ROW    = 9'd495;
  localparam int         LAST        = LANES - 1;

  // Input registers
  logic [LANES-1:0]      in_valid;
  logic [LANES-1:0][7:0] in_data;
  logic [LANES-1:0][7:0] in_index;
  logic [LANES-1:0]      in_bad;
  logic [LANES-1:0][4:0] in_frame;
  logic [LANES-1:0]      in_frame_valid;
  logic [LANES-1:0]      in_coasted;
  logic [LANES-1:0]      in_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= '0;
      in_data        <= '0;
      in_index       <= '0;
      in_bad         <= '0;
      in_frame       <= '0;
      in_frame_valid <= '0;
      in_coasted     <= '0;
      in_lost        <= '0;
    end else begin
      in_valid       <= byte_valid;
      in_data        <= byte_data;
      in_index       <= byte_index;
      in_bad         <= byte_bad;
      in_frame       <= frame_number;
      in_frame_valid <= frame_number_valid & frame_locked;
      in_coasted     <= frame_coasted;
      in_lost        <= frame_lost;
    end
  end

  // Position in the row, per lane
  logic [LANES-1:0]      row_start;
  logic [LANES-1:0]      row_last;
  logic [LANES-1:0]      is_bis;
  logic [LANES-1:0][1:0] segment;
  logic [LANES-1:0][7:0] column;
  logic [LANES-1:0][3:0] field_position;
  logic [LANES-1:0]      field_byte;
  logic [LANES-1:0]      field_last;

  // A BIS byte closes its segment, so segment s spans indices 39s to 39s+38.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_start[lane] = in_valid[lane] && in_index[lane] == 8'd0;
      row_last[lane]  = in_valid[lane] && in_index[lane] == LAST_INDEX;
      is_bis[lane]    = in_index[lane] == BIS_INDEX_0 || in_index[lane] == BIS_INDEX_1
                        || in_index[lane] == BIS_INDEX_2;
      if (in_index[lane] <= BIS_INDEX_0) begin
        segment[lane] = 2'd0;
      end else if (in_index[lane] <= BIS_INDEX_1) begin
        segment[lane] = 2'd1;
      end else if (in_index[lane] <= BIS_INDEX_2) begin
        segment[lane] = 2'd2;
      end else begin
        segment[lane] = 2'd3;
      end
      column[lane]         = in_index[lane] - {6'd0, segment[lane]};
      field_position[lane] = {in_frame[lane][1:0], 2'b00} - {2'b00, in_frame[lane][1:0]}
                             + {2'b00, segment[lane]};
      field_byte[lane]     = in_valid[lane] && is_bis[lane] && in_frame_valid[lane]
                             && in_frame[lane] <= 5'd2;
      field_last[lane]     = field_byte[lane] && in_frame[lane] == 5'd2 && in_index[lane] == BIS_INDEX_2
                             && !in_bad[lane];
    end
  end

  // Check bytes of the address field: RS(9,5) over GF(256) with the field polynomial
  // x^8 + x^4 + x^3 + x^2 + 1 and roots alpha^0 to alpha^3, field byte 0 the highest power.
  // Each syndrome is built by Horner's rule as the bytes arrive.
  function automatic logic [7:0] times_alpha(logic [7:0] value);
    times_alpha = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [3:0][7:0] syndrome_step(logic [3:0][7:0] syndrome, logic [7:0] data);
    syndrome_step[0] = syndrome[0] ^ data;
    syndrome_step[1] = times_alpha(syndrome[1]) ^ data;
    syndrome_step[2] = times_alpha(times_alpha(syndrome[2])) ^ data;
    syndrome_step[3] = times_alpha(times_alpha(times_alpha(syndrome[3]))) ^ data;
  endfunction

  // Row and cluster state
  logic        unit_known;
  logic [31:0] unit_number;
  logic [4:0]  last_frame;
  logic        storing;
  logic [27:0] open_cluster;
  logic        row_usable;
  logic [8:0]  last_row;
  logic [3:0]  flags;
  logic [31:0] field_number;
  logic [3:0]  field_count;
  logic        field_clean;
  logic [3:0][7:0] field_syndrome;

  logic        unit_known_next;
  logic [31:0] unit_number_next;
  logic [4:0]  last_frame_next;
  logic        storing_next;
  logic [27:0] open_cluster_next;
  logic        row_usable_next;
  logic [8:0]  last_row_next;
  logic [3:0]  flags_next;
  logic [31:0] field_number_next;
  logic [3:0]  field_count_next;
  logic        field_clean_next;
  logic [3:0][7:0] field_syndrome_next;
  logic [23:0] bis_data_next;

  logic [LANES-1:0]      lane_ldc;
  logic [LANES-1:0]      lane_row_end;
  logic [LANES-1:0]      lane_begin;
  logic [LANES-1:0]      lane_end;
  logic [LANES-1:0][7:0] lane_data;
  logic [LANES-1:0][7:0] lane_column;
  logic [LANES-1:0][8:0] lane_row;
  logic [LANES-1:0][3:0] lane_flags;

  // The next unit number, with the carry looked ahead a nibble at a time.
  // Written out because synthesis otherwise builds a 32-bit ripple here that
  // alone fills the period.
  logic [31:0] unit_plus_one;
  logic [7:0]  nibble_full;
  logic [7:0]  nibble_carry;

  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      nibble_full[nibble] = &unit_number[4*nibble +: 4];
    end
    for (int nibble = 0; nibble < 8; nibble++) begin
      nibble_carry[nibble] = &((8'hff << nibble) | nibble_full);
    end
    for (int nibble = 0; nibble < 8; nibble++) begin
      for (int position = 0; position < 4; position++) begin
        unit_plus_one[4*nibble + position] = unit_number[4*nibble + position]
            ^ (nibble_carry[nibble] && &((4'hf << position) | unit_number[4*nibble +: 4]));
      end
    end
  end

  // A row start, a row end and an address field's check decide from the
  // state as the cycle began, corrected only for a row end or lost frame in
  // an earlier lane. That keeps two of them out of one path, and it is exact
  // because a 155-byte row never puts two of them into one pair (asserted).
  logic [LANES-1:0]      start_known;
  logic [LANES-1:0]      start_storing;
  logic [LANES-1:0]      start_usable;
  logic [LANES-1:0][8:0] start_last_row;
  logic [LANES-1:0]      start_after_event;

  always_comb begin
    logic       known;
    logic       still_storing;
    logic       usable;
    logic [8:0] previous_row;
    logic       event_seen;
    known         = unit_known;
    still_storing = storing;
    usable        = row_usable;
    previous_row  = last_row;
    event_seen    = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      start_known[lane]       = known;
      start_storing[lane]     = still_storing;
      start_usable[lane]      = usable;
      start_last_row[lane]    = previous_row;
      start_after_event[lane] = event_seen;
      if (in_lost[lane]) begin
        known  = 1'b0;
        usable = 1'b0;
      end else if (row_last[lane] && usable) begin
        previous_row = row[LAST];
        if (row[LAST] == LAST_ROW) begin
          still_storing = 1'b0;
          usable        = 1'b0;
        end
      end
      if (!in_lost[lane] && (row_start[lane] || field_last[lane])) begin
        event_seen = 1'b1;
      end
    end
  end

  // A field against the count and against the last row stored. Its last byte never
  // shares a pair with a row start, a row end or a byte that moves the field number,
  // so the registered values are those that its lane finds.
  logic [8:0] field_next_row;
  logic       field_disagrees;
  logic       field_behind;

  assign field_next_row  = {field_number[3:0], 5'd0} - {5'd0, field_number[3:0]} + 9'd3;
  assign field_disagrees = field_number != unit_number;
  assign field_behind    = field_next_row < last_row;

  // Row number of a row start for either unit number, worked out per lane
  // ahead of the chain
  logic [LANES-1:0][8:0] row_stay;
  logic [LANES-1:0][8:0] row_step;
  logic [LANES-1:0]      stay_zero;
  logic [LANES-1:0]      step_zero;
  logic [LANES-1:0]      stay_back;
  logic [LANES-1:0]      step_back;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_stay[lane]  = {unit_number[3:0], 5'd0} - {5'd0, unit_number[3:0]} + {4'd0, in_frame[lane]};
      row_step[lane]  = {unit_plus_one[3:0], 5'd0} - {5'd0, unit_plus_one[3:0]} + {4'd0, in_frame[lane]};
      stay_zero[lane] = row_stay[lane] == 9'd0;
      step_zero[lane] = row_step[lane] == 9'd0;
      stay_back[lane] = row_stay[lane] < start_last_row[lane];
      step_back[lane] = row_step[lane] < start_last_row[lane];
    end
  end

  always_comb begin
    logic        unit_advance;
    logic [31:0] unit_next;
    logic [8:0]  row_next;
    logic        field_done;
    logic [3:0][7:0] syndrome_after;
    logic        start_placed;
    logic        start_begin;
    logic        start_wrap;
    logic        storing_after;
    logic        usable_now;
    logic [3:0]  row_flags;
    logic [7:0]  data;
    logic [7:0]  data_column;
    logic [8:0]  row_number;

    unit_known_next     = unit_known;
    unit_number_next    = unit_number;
    last_frame_next     = last_frame;
    storing_next        = storing;
    open_cluster_next   = open_cluster;
    row_usable_next     = row_usable;
    last_row_next       = last_row;
    flags_next          = flags;
    field_number_next   = field_number;
    field_count_next    = field_count;
    field_clean_next    = field_clean;
    field_syndrome_next = field_syndrome;
    bis_data_next       = bis_data;
    data                = ldc_data[LAST];
    data_column         = ldc_column[LAST];
    row_number          = row[LAST];

    for (int lane = 0; lane < LANES; lane++) begin
      // Row start and address field, from the state that the lane finds
      unit_advance  = start_known[lane] && in_frame[lane] < last_frame;
      unit_next     = unit_advance ? unit_plus_one : unit_number;
      row_next      = unit_advance ? row_step[lane] : row_stay[lane];
      syndrome_after = syndrome_step(field_syndrome_next, in_data[lane]);
      field_done    = field_last[lane] && field_count_next == 4'd8 && field_clean_next
                      && syndrome_after == '0;
      start_placed  = start_known[lane] && in_frame_valid[lane];
      start_begin   = start_placed && (unit_advance ? step_zero[lane] : stay_zero[lane]);
      start_wrap    = start_placed && start_storing[lane] && !start_begin
                      && (unit_advance ? step_back[lane] : stay_back[lane]);
      storing_after = start_begin || (start_storing[lane] && !start_wrap);
      usable_now    = row_start[lane] ? start_placed && storing_after : row_usable_next;
      row_flags     = row_start[lane] ? {4{in_coasted[lane]}} : flags_next;
      row_flags[segment[lane]] = row_flags[segment[lane]] | in_bad[lane];

      lane_ldc[lane]     = 1'b0;
      lane_row_end[lane] = 1'b0;
      lane_begin[lane]   = 1'b0;
      lane_end[lane]     = 1'b0;
      lane_flags[lane]   = row_flags;

      // A lost frame abandons its row, its address field and the unit count
      if (in_lost[lane]) begin
        unit_known_next  = 1'b0;
        row_usable_next  = 1'b0;
        field_count_next = '0;
        field_clean_next = 1'b0;

      end else if (in_valid[lane]) begin
        flags_next = row_flags;

        // The unit number is taken only from a whole field of nine clean bytes
        // that is a codeword. A field that disagrees with the count leaves the row in
        // progress, its unit's row 2, unstored. It ends the open cluster when it names
        // another cluster or when its next row lies behind the last row stored.
        if (field_done) begin
          unit_known_next  = 1'b1;
          unit_number_next = field_number_next;
          if (field_disagrees) begin
            row_usable_next = 1'b0;
          end
          if (start_storing[lane] && (field_number_next[31:4] != open_cluster || field_behind)) begin
            lane_end[lane]  = 1'b1;
            storing_next    = 1'b0;
            row_usable_next = 1'b0;
          end
        end
        if (field_byte[lane]) begin
          if (field_position[lane] == 4'd0 || field_position[lane] == field_count_next) begin
            field_clean_next    = (field_position[lane] == 4'd0 || field_clean_next) && !in_bad[lane];
            field_count_next    = field_position[lane] + 4'd1;
            field_syndrome_next = field_position[lane] == 4'd0 ? {4{in_data[lane]}} : syndrome_after;
          end else begin
            field_count_next = '0;
            field_clean_next = 1'b0;
          end
          if (field_position[lane] < 4'd4) begin
            field_number_next = {field_number_next[23:0], in_data[lane]};
          end
        end

        // Row start, skipped when the frame number is unknown
        if (row_start[lane]) begin
          row_usable_next = start_placed && storing_after;
        end
        if (row_start[lane] && in_frame_valid[lane]) begin
          last_frame_next  = in_frame[lane];
          unit_number_next = unit_next;
          row_number       = row_next;
          if (start_begin) begin
            lane_begin[lane]  = 1'b1;
            lane_end[lane]    = storing_next;
            open_cluster_next = unit_next[31:4];
            last_row_next     = '0;
          end
          if (start_wrap) begin
            lane_end[lane] = 1'b1;
          end
          storing_next = storing_after;
        end

        // Byte hand-over
        lane_ldc[lane] = usable_now && !is_bis[lane];
        data           = in_data[lane];
        data_column    = column[lane];
        if (is_bis[lane]) begin
          bis_data_next = {in_data[lane], bis_data_next[23:8]};
        end

        // Row end, so that an abandoned row leaves its BIS bytes erased too
        if (start_usable[lane] && row_last[lane]) begin
          lane_row_end[lane] = 1'b1;
          last_row_next      = row[LAST];
          if (row[LAST] == LAST_ROW) begin
            lane_end[lane]  = 1'b1;
            storing_next    = 1'b0;
            row_usable_next = 1'b0;
          end
        end
      end

      lane_data[lane]   = data;
      lane_column[lane] = data_column;
      lane_row[lane]    = row_number;
    end
  end

  // LDC bytes leave compacted. An output lane with no byte shows the state
  // after the whole cycle, so the last lane always holds the current row. The
  // row end travels with the row's last LDC byte (index 154, column 151).
  logic [LANES-1:0]      out_ldc;
  logic [LANES-1:0]      out_row_end;
  logic [LANES-1:0][7:0] out_data;
  logic [LANES-1:0][7:0] out_column;
  logic [LANES-1:0][8:0] out_row;

  // Written with constant indices only, because the equivalence and mutation
  // front end mishandles a write to a variable index.
  always_comb begin
    int taken;
    for (int slot = 0; slot < LANES; slot++) begin
      out_ldc[slot]     = 1'b0;
      out_row_end[slot] = 1'b0;
      out_data[slot]    = lane_data[LAST];
      out_column[slot]  = lane_column[LAST];
      out_row[slot]     = lane_row[LAST];
      taken             = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_ldc[lane] && taken == slot) begin
          out_ldc[slot]     = 1'b1;
          out_row_end[slot] = lane_row_end[lane];
          out_data[slot]    = lane_data[lane];
          out_column[slot]  = lane_column[lane];
          out_row[slot]     = lane_row[lane];
        end
        if (lane_ldc[lane]) begin
          taken = taken + 1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_known     <= 1'b0;
      unit_number    <= '0;
      last_frame     <= '0;
      storing        <= 1'b0;
      open_cluster   <= '0;
      row_usable     <= 1'b0;
      last_row       <= '0;
      flags          <= '0;
      field_number   <= '0;
      field_count    <= '0;
      field_clean    <= 1'b0;
      field_syndrome <= '0;
      row            <= '0;
      ldc_valid      <= '0;
      ldc_data       <= '0;
      ldc_column     <= '0;
      bis_valid      <= '0;
      bis_data       <= '0;
      bis_erasure    <= '0;
      row_valid      <= '0;
      row_erasure    <= '0;
      cluster_begin  <= 1'b0;
      cluster_end    <= 1'b0;
    end else begin
      unit_known     <= unit_known_next;
      unit_number    <= unit_number_next;
      last_frame     <= last_frame_next;
      storing        <= storing_next;
      open_cluster   <= open_cluster_next;
      row_usable     <= row_usable_next;
      last_row       <= last_row_next;
      flags          <= flags_next;
      field_number   <= field_number_next;
      field_count    <= field_count_next;
      field_clean    <= field_clean_next;
      field_syndrome <= field_syndrome_next;
      bis_data       <= bis_data_next;
      row            <= out_row;
      ldc_valid      <= out_ldc;
      ldc_data       <= out_data;
      ldc_column     <= out_column;
      bis_valid      <= out_row_end;
      row_valid      <= out_row_end;
      cluster_begin  <= |lane_begin;
      cluster_end    <= |lane_end;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_row_end[lane]) begin
          bis_erasure <= lane_flags[lane][2:0];
          row_erasure <= lane_flags[lane];
        end
      end
    end
  end

  assign cluster_aligned = unit_known;

  // A row ends in at most one lane of a cycle
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(lane_row_end));

  // Only a row end or a lost frame may come ahead of a row start, a row end
  // or an address field's last byte in one cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : start_alone
    assert property (@(posedge clk) disable iff (!rst_n)
      !((row_start[lane] || row_last[lane] || field_last[lane]) && !in_lost[lane] && start_after_event[lane]));
  end

endmodule
