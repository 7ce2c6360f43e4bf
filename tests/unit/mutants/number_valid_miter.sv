// Decoder against its mutant 104 copy: every output equal from reset on
module number_valid_miter (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       mark_valid,
  input logic [1:0][11:0] mark_bits,
  input logic [1:0]       mark_start,
  input logic [1:0]       mark_lost,
  input logic [1:0]       mark_cut,
  input logic [1:0][3:0]  mark_alignment,
  input logic [1:0]       mark_coasted,
  input logic [1:0][4:0]  mark_frame_number,
  input logic [1:0]       mark_frame_number_valid
);

  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (!rst_n);
    end
  end

  typedef struct packed {
    logic [1:0]       byte_valid;
    logic [1:0][7:0]  byte_data;
    logic [1:0][7:0]  byte_index;
    logic [1:0]       byte_bad;
    logic [1:0][4:0]  frame_number;
    logic [1:0]       frame_number_valid;
    logic [1:0]       frame_coasted;
    logic [1:0]       frame_locked;
    logic [1:0]       frame_lost;
    logic [15:0]      illegal_run_count;
    logic             illegal_run_seen;
  } outputs_t;

  outputs_t orig_out;
  outputs_t mutant_out;

  decoder_17pp orig (
    .core_clk (clk), .datapath_rst_n (rst_n),
    .mark_valid, .mark_bits, .mark_start, .mark_lost, .mark_cut, .mark_alignment, .mark_coasted,
    .mark_frame_number, .mark_frame_number_valid,
    .byte_valid (orig_out.byte_valid), .byte_data (orig_out.byte_data),
    .byte_index (orig_out.byte_index), .byte_bad (orig_out.byte_bad),
    .frame_number (orig_out.frame_number), .frame_number_valid (orig_out.frame_number_valid),
    .frame_coasted (orig_out.frame_coasted), .frame_locked (orig_out.frame_locked),
    .frame_lost (orig_out.frame_lost), .illegal_run_count (orig_out.illegal_run_count),
    .illegal_run_seen (orig_out.illegal_run_seen)
  );

  decoder_17pp_mutant mutant (
    .core_clk (clk), .datapath_rst_n (rst_n),
    .mark_valid, .mark_bits, .mark_start, .mark_lost, .mark_cut, .mark_alignment, .mark_coasted,
    .mark_frame_number, .mark_frame_number_valid,
    .byte_valid (mutant_out.byte_valid), .byte_data (mutant_out.byte_data),
    .byte_index (mutant_out.byte_index), .byte_bad (mutant_out.byte_bad),
    .frame_number (mutant_out.frame_number), .frame_number_valid (mutant_out.frame_number_valid),
    .frame_coasted (mutant_out.frame_coasted), .frame_locked (mutant_out.frame_locked),
    .frame_lost (mutant_out.frame_lost), .illegal_run_count (mutant_out.illegal_run_count),
    .illegal_run_seen (mutant_out.illegal_run_seen)
  );

  always_comb begin
    assert (orig_out == mutant_out);
  end

`ifndef OUTPUTS_ONLY
  // Strengthening: the flag may differ only away from a row's first group
  `include "number_valid_state.svh"

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (orig.group_first[lane]) assert (orig.row_number_valid[lane] == mutant.row_number_valid[lane]);
      if (orig.aligned_first[lane]) assert (orig.aligned_number_valid[lane] == mutant.aligned_number_valid[lane]);
      if (orig.group_is_first[lane]) assert (orig.group_number_valid[lane] == mutant.group_number_valid[lane]);
      if (orig.payload_first[lane]) assert (orig.payload_number_valid[lane] == mutant.payload_number_valid[lane]);
    end
    if (orig.held_first) assert (orig.held_number_valid == mutant.held_number_valid);
  end

  `include "decoder_offsets.svh"
`endif

endmodule
