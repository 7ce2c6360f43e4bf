// The flywheel counts entries from the last accepted sync and expects the next one
// 161 entries later at the same alignment, within 2 channel bits either way once
// locked. A missing sync is replaced by its predicted position for up to cfg_coast
// frames, and one more miss loses lock. Every entry is passed on one entry late, so
// that a sync found one entry past its predicted place can still mark the right entry.
module flywheel (
  input  logic        core_clk,
  input  logic        datapath_rst_n,
  input  logic [3:0]  cfg_coast,
  input  logic        stream_break,
  input  logic        stream_valid,
  input  logic [11:0] stream_bits,
  input  logic        sync_hit,
  input  logic [3:0]  sync_alignment,
  input  logic [5:0]  sync_id,
  output logic        mark_valid,
  output logic [11:0] mark_bits,
  output logic        mark_start,
  output logic        mark_lost,
  output logic [3:0]  mark_alignment,
  output logic        mark_coasted,
  output logic [4:0]  mark_frame_number,
  output logic        mark_frame_number_valid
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

  // Distance of a hit from the prediction
  logic signed [4:0] alignment_step;
  logic              early_hit;
  logic              on_time_hit;
  logic              late_hit;
  logic              exact_hit;
  logic              accept;
  logic              window_passed;
  logic              coast;
  logic              lose;

  assign alignment_step = $signed({1'b0, sync_alignment}) - $signed({1'b0, expected_alignment});
  assign early_hit      = entry_count == FRAME_ENTRIES - 8'd1 && alignment_step >= 5'sd10;
  assign on_time_hit    = entry_count == FRAME_ENTRIES && alignment_step >= -5'sd2 && alignment_step <= 5'sd2;
  assign late_hit       = entry_count == FRAME_ENTRIES + 8'd1 && alignment_step <= -5'sd10;
  assign exact_hit      = entry_count == FRAME_ENTRIES && alignment_step == 5'sd0;
  assign window_passed  = entry_count == FRAME_ENTRIES + 8'd1;

  always_comb begin
    accept = 1'b0;
    if (sync_hit) begin
      if (state == LOCKED) begin
        accept = early_hit || on_time_hit || late_hit;
      end else if (state == CANDIDATE) begin
        accept = exact_hit;
      end
    end
  end

  // Break in the entry stream
  // The FIFO drops entries while its read side is out of RUN, so the entry count no longer
  // holds. Lock is dropped at the first entry after the break, and a locked row is cut there.
  logic break_pending;
  logic break_while_locked;
  logic broken;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      break_pending      <= 1'b0;
      break_while_locked <= 1'b0;
    end else if (stream_break) begin
      break_pending      <= 1'b1;
      break_while_locked <= break_while_locked || state == LOCKED;
    end else if (stream_valid) begin
      break_pending      <= 1'b0;
      break_while_locked <= 1'b0;
    end
  end

  assign broken = break_pending && !stream_break;

  assign coast = state == LOCKED && window_passed && !accept && missed_syncs < cfg_coast && !broken;
  assign lose  = state == LOCKED && window_passed && !accept && missed_syncs >= cfg_coast && !broken;

  // Frame number of an accepted or coasted frame
  logic       lookup_valid;
  logic [4:0] lookup_number;
  logic [4:0] predicted_number;
  logic [4:0] next_number;
  logic       next_number_valid;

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

  logic [2:0] current_name;

  assign current_name = id_name(sync_id);

  always_comb begin
    if (current_name == 3'd0) begin
      lookup_valid  = 1'b1;
      lookup_number = 5'd0;
    end else if (previous_id_seen && previous_id == 3'd0) begin
      lookup_valid  = 1'b1;
      lookup_number = 5'd1;
    end else if (previous_id_seen) begin
      {lookup_valid, lookup_number} = number_from_ids(previous_id, current_name);
    end else begin
      lookup_valid  = 1'b0;
      lookup_number = 5'd0;
    end
  end

  assign predicted_number = frame_number == 5'd30 ? 5'd0 : frame_number + 5'd1;

  always_comb begin
    next_number       = predicted_number;
    next_number_valid = frame_number_valid;
    if (accept && lookup_valid) begin
      next_number       = lookup_number;
      next_number_valid = 1'b1;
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
    end else if (stream_valid) begin
      if (entry_count != 8'hff) begin
        entry_count <= entry_count + 8'd1;
      end

      if (broken) begin
        state              <= SEARCH;
        missed_syncs       <= '0;
        previous_id_seen   <= 1'b0;
        frame_number_valid <= 1'b0;
      end else if (accept) begin
        state              <= LOCKED;
        entry_count        <= 8'd1;
        expected_alignment <= sync_alignment;
        missed_syncs       <= '0;
        previous_id        <= current_name;
        previous_id_seen   <= 1'b1;
        frame_number       <= next_number;
        frame_number_valid <= next_number_valid;
      end else if (coast) begin
        entry_count        <= 8'd2;
        missed_syncs       <= missed_syncs + 4'd1;
        previous_id_seen   <= 1'b0;
        frame_number       <= predicted_number;
      end else if (sync_hit && state != LOCKED) begin
        state              <= CANDIDATE;
        entry_count        <= 8'd1;
        expected_alignment <= sync_alignment;
        previous_id        <= current_name;
        previous_id_seen   <= 1'b1;
        frame_number_valid <= 1'b0;
      end else if (lose) begin
        state              <= SEARCH;
        missed_syncs       <= '0;
        previous_id_seen   <= 1'b0;
        frame_number_valid <= 1'b0;
      end else if (state == CANDIDATE && window_passed) begin
        state <= SEARCH;
      end
    end
  end

  // One-entry delay so that a coasted frame can be marked at its predicted entry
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
    end else if (stream_valid) begin
      held_bits               <= stream_bits;
      // A sync in the first entry after a break starts no row, since lock drops there
      held_start              <= accept && !broken;
      held_alignment          <= sync_alignment;
      held_frame_number       <= next_number;
      held_frame_number_valid <= next_number_valid;
    end
  end

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      mark_valid              <= 1'b0;
      mark_bits               <= '0;
      mark_start              <= 1'b0;
      mark_lost               <= 1'b0;
      mark_alignment          <= '0;
      mark_coasted            <= 1'b0;
      mark_frame_number       <= '0;
      mark_frame_number_valid <= 1'b0;
    end else begin
      mark_valid <= stream_valid;
      if (stream_valid) begin
        mark_bits <= held_bits;
        mark_lost <= lose || (broken && break_while_locked);
        if (broken) begin
          mark_start   <= 1'b0;
          mark_coasted <= 1'b0;
        end else if (coast) begin
          mark_start              <= 1'b1;
          mark_alignment          <= expected_alignment;
          mark_coasted            <= 1'b1;
          mark_frame_number       <= predicted_number;
          mark_frame_number_valid <= frame_number_valid;
        end else begin
          mark_start              <= held_start;
          mark_alignment          <= held_alignment;
          mark_coasted            <= 1'b0;
          mark_frame_number       <= held_frame_number;
          mark_frame_number_valid <= held_frame_number_valid;
        end
      end
    end
  end

endmodule
