// The decoder hands on its bytes in row order, from any marks
module byte_order_miter (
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

  logic [1:0]      byte_valid;
  logic [1:0][7:0] byte_index;
  logic [1:0][4:0] frame_number;
  logic [1:0]      frame_number_valid;
  logic [1:0]      frame_locked;
  logic [1:0]      frame_lost;

  decoder_17pp orig (
    .core_clk (clk), .datapath_rst_n (rst_n),
    .mark_valid, .mark_bits, .mark_start, .mark_lost, .mark_cut, .mark_alignment, .mark_coasted,
    .mark_frame_number, .mark_frame_number_valid,
    .byte_valid, .byte_data (), .byte_index, .byte_bad (), .frame_number, .frame_number_valid,
    .frame_coasted (), .frame_locked, .frame_lost, .illegal_run_count (), .illegal_run_seen ()
  );

  // The splitter registers the frame number's valid flag together with the lock
  logic       in_order;
  logic       lost_since;
  logic [7:0] last_index;
  logic [4:0] last_frame;
  logic       last_frame_valid;
  logic       lost_next;
  logic [7:0] index_next;
  logic [4:0] frame_next;
  logic       frame_valid_next;

  byte_order order (
    .clk, .rst_n, .valid (byte_valid), .lost (frame_lost), .index (byte_index),
    .frame (frame_number), .frame_valid (frame_number_valid & frame_locked), .in_order,
    .lost_since, .last_index, .last_frame, .last_frame_valid, .lost_next, .index_next,
    .frame_next, .frame_valid_next
  );

  always_comb begin
    assert (in_order);
  end

`ifndef ORDER_ONLY
  // The packer's count and frame state follow the last byte handed on, and
  // a row's first group always makes a byte of its own
  always_comb begin
    if (!lost_next) begin
      assert (orig.byte_count == index_next + 8'd1);
      assert (orig.frame_number[1] == frame_next);
      assert ((orig.frame_number_valid[1] && orig.frame_locked[1]) == frame_valid_next);
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (orig.aligned_first[lane]) assert (orig.aligned_index[lane] == 8'd0);
      if (orig.group_is_first[lane]) assert (orig.group_index[lane] == 8'd0);
      if (orig.payload_first[lane]) assert (orig.payload_size[lane] == 4'd8);
    end
    if (orig.held_first) assert (orig.held_index == 8'd0);
  end

  `include "decoder_offsets.svh"
`endif

endmodule
