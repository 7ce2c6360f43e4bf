// We turn each entry from NRZI levels into NRZ transitions and keep this cycle's entries
// beside the three entries before them. For each lane, the four entries that end with the
// lane's new entry form a 48-bit window, and the oldest of them is tested for the sync body
// at all 12 bit positions, so 24 alignments are tested a cycle at two lanes. A hit gives
// the position of the sync's first bit in that entry and the 6-bit sync ID after the body.
// When the stream breaks, three zero pad entries push the three held entries on, so that
// every entry taken before the gap reaches the flywheel before the break is acted on.
module sync_search #(
  parameter int LANES = 2
) (
  input  logic                   core_clk,
  input  logic                   datapath_rst_n,
  input  logic                   stream_break,
  input  logic [LANES-1:0]       entry_valid,
  input  logic [LANES-1:0][11:0] entry_bits,
  output logic [LANES-1:0]       stream_valid,
  output logic [LANES-1:0][11:0] stream_bits,
  output logic [LANES-1:0]       sync_hit,
  output logic [LANES-1:0][3:0]  sync_alignment,
  output logic [LANES-1:0][5:0]  sync_id
);

  // The first body bit flags a termination word in the frame before, so it is
  // left out of the compare.
  localparam logic [22:0] SYNC_BODY = 23'b01_010_000_000_010_000_000_010;

  // NRZI to NRZ
  // Lane 1 starts from lane 0's last level. Lane 1 is only valid beside lane 0.
  logic [LANES-1:0]       first_level;
  logic [LANES-1:0][11:0] entry_nrz;
  logic                   last_level;

  always_comb begin
    first_level[0] = last_level;
    for (int lane = 1; lane < LANES; lane++) begin
      first_level[lane] = entry_bits[lane-1][0];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_nrz
    assign entry_nrz[lane] = entry_bits[lane] ^ {first_level[lane], entry_bits[lane][11:1]};
  end

  // Pads at a break
  // The FIFO's last entries arrive at most one cycle into a break, and a break lasts
  // well over PAD_AGE cycles. The pads are zero transitions and leave the NRZI level as
  // it was. With two lanes they come as a pair and then one entry.
  localparam logic [3:0] PAD_AGE = 4'd8;

  logic [3:0]       break_age;
  logic [LANES-1:0] pad;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      break_age <= '0;
    end else if (!stream_break) begin
      break_age <= '0;
    end else if (break_age != 4'hf) begin
      break_age <= break_age + 4'd1;
    end
  end

  always_comb begin
    pad = '0;
    if (stream_break) begin
      if (LANES == 2) begin
        pad[0] = break_age == PAD_AGE || break_age == PAD_AGE + 4'd1;
        pad[LANES-1] = pad[0] && break_age == PAD_AGE;
      end else begin
        pad[0] = break_age >= PAD_AGE && break_age <= PAD_AGE + 4'd2;
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (!datapath_rst_n) !(|pad && |entry_valid));

  // This cycle's entries and the three before them
  // The entries are registered apart from their history, so every lane's compare
  // window is fixed wiring and the shift by one or two entries stays off the compare.
  logic [LANES-1:0]       entry_registered;
  logic [LANES-1:0][11:0] newest;
  logic [35:0]            history;
  logic [LANES*12+35:0]   window;

  always_comb begin
    window[LANES*12 +: 36] = history;
    for (int lane = 0; lane < LANES; lane++) begin
      window[(LANES - 1 - lane) * 12 +: 12] = newest[lane];
    end
  end

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      last_level       <= 1'b0;
      entry_registered <= '0;
      newest           <= '0;
      history          <= '0;
    end else begin
      entry_registered <= entry_valid | pad;
      if (pad[0]) begin
        newest <= '0;
      end else if (entry_valid[0]) begin
        newest <= entry_nrz;
      end
      if (entry_valid[LANES-1]) begin
        last_level <= entry_bits[LANES-1][0];
      end else if (entry_valid[0]) begin
        last_level <= entry_bits[0][0];
      end
      if (entry_registered[LANES-1]) begin
        history <= window[35:0];
      end else if (entry_registered[0]) begin
        history <= window[(LANES-1)*12 +: 36];
      end
    end
  end

  // Body compare at 12 positions a lane
  logic [LANES-1:0][11:0] body_match;
  logic [LANES-1:0][11:0] compare_bits;
  logic [LANES-1:0][16:0] id_bits;
  logic [LANES-1:0]       compare_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    localparam int TOP = (LANES - lane) * 12 + 35;
    logic [47:0] lane_window;

    assign lane_window = window[TOP -: 48];

    always_ff @(posedge core_clk or negedge datapath_rst_n) begin
      if (!datapath_rst_n) begin
        body_match[lane]    <= '0;
        compare_bits[lane]  <= '0;
        id_bits[lane]       <= '0;
        compare_valid[lane] <= 1'b0;
      end else begin
        compare_valid[lane] <= entry_registered[lane];
        if (entry_registered[lane]) begin
          for (int position = 0; position < 12; position++) begin
            body_match[lane][position] <= lane_window[46 - position -: 23] == SYNC_BODY;
          end
          compare_bits[lane] <= lane_window[47:36];
          id_bits[lane]      <= lane_window[23:7];
        end
      end
    end
  end

  // First matching position and its ID
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [3:0] first_position;
    logic [5:0] selected_id;

    always_comb begin
      first_position = '0;
      for (int position = 11; position >= 0; position--) begin
        if (body_match[lane][position]) begin
          first_position = 4'(position);
        end
      end
    end

    assign selected_id = id_bits[lane][16 - first_position -: 6];

    always_ff @(posedge core_clk or negedge datapath_rst_n) begin
      if (!datapath_rst_n) begin
        stream_valid[lane]   <= 1'b0;
        stream_bits[lane]    <= '0;
        sync_hit[lane]       <= 1'b0;
        sync_alignment[lane] <= '0;
        sync_id[lane]        <= '0;
      end else begin
        stream_valid[lane] <= compare_valid[lane];
        if (compare_valid[lane]) begin
          stream_bits[lane]    <= compare_bits[lane];
          sync_hit[lane]       <= |body_match[lane];
          sync_alignment[lane] <= first_position;
          sync_id[lane]        <= selected_id;
        end
      end
    end
  end

endmodule
