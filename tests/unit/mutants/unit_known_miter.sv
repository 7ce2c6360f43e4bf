// Splitter against its mutant 91 copy on bytes in row order: every output equal
module unit_known_miter (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       byte_valid,
  input logic [1:0][7:0]  byte_data,
  input logic [1:0][7:0]  byte_index,
  input logic [1:0]       byte_bad,
  input logic [1:0][4:0]  frame_number,
  input logic [1:0]       frame_number_valid,
  input logic [1:0]       frame_coasted,
  input logic [1:0]       frame_locked,
  input logic [1:0]       frame_lost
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
    logic [1:0]       ldc_valid;
    logic [1:0][7:0]  ldc_data;
    logic [1:0][7:0]  ldc_column;
    logic [1:0][8:0]  row;
    logic [1:0]       bis_valid;
    logic [23:0]      bis_data;
    logic [2:0]       bis_erasure;
    logic [1:0]       row_valid;
    logic [3:0]       row_erasure;
    logic             cluster_begin;
    logic             cluster_end;
    logic             cluster_aligned;
  } outputs_t;

  outputs_t orig_out;
  outputs_t mutant_out;

  row_splitter orig (
    .clk, .rst_n, .byte_valid, .byte_data, .byte_index, .byte_bad, .frame_number,
    .frame_number_valid, .frame_coasted, .frame_locked, .frame_lost,
    .ldc_valid (orig_out.ldc_valid), .ldc_data (orig_out.ldc_data),
    .ldc_column (orig_out.ldc_column), .row (orig_out.row), .bis_valid (orig_out.bis_valid),
    .bis_data (orig_out.bis_data), .bis_erasure (orig_out.bis_erasure),
    .row_valid (orig_out.row_valid), .row_erasure (orig_out.row_erasure),
    .cluster_begin (orig_out.cluster_begin), .cluster_end (orig_out.cluster_end),
    .cluster_aligned (orig_out.cluster_aligned)
  );

  row_splitter_mutant mutant (
    .clk, .rst_n, .byte_valid, .byte_data, .byte_index, .byte_bad,
    .frame_number, .frame_number_valid, .frame_coasted, .frame_locked, .frame_lost,
    .ldc_valid (mutant_out.ldc_valid), .ldc_data (mutant_out.ldc_data),
    .ldc_column (mutant_out.ldc_column), .row (mutant_out.row), .bis_valid (mutant_out.bis_valid),
    .bis_data (mutant_out.bis_data), .bis_erasure (mutant_out.bis_erasure),
    .row_valid (mutant_out.row_valid), .row_erasure (mutant_out.row_erasure),
    .cluster_begin (mutant_out.cluster_begin), .cluster_end (mutant_out.cluster_end),
    .cluster_aligned (mutant_out.cluster_aligned)
  );

  always_comb begin
    assert (orig_out == mutant_out);
  end

  // Bytes in row order, as the splitter's input registers hold them
  logic       in_order;
  logic       lost_since;
  logic [7:0] last_index;
  logic [4:0] last_frame;
  logic       last_frame_valid;

  byte_order order (
    .clk, .rst_n, .valid (orig.in_valid), .lost (orig.in_lost), .index (orig.in_index),
    .frame (orig.in_frame), .frame_valid (orig.in_frame_valid), .in_order, .lost_since,
    .last_index, .last_frame, .last_frame_valid, .lost_next (), .index_next (), .frame_next (),
    .frame_valid_next ()
  );

  always_comb begin
`ifndef ANY_ORDER
    assume (in_order);
`endif
  end

`ifndef OUTPUTS_ONLY
  `include "unit_known_state.svh"

  // A loss clears the field, and inside a frame-2 row a field still clean
  // after BIS byte 0 has reached position 7, and after BIS byte 1 position 8
  always_comb begin
    if (lost_since) assert (!orig.field_clean);
    if (!lost_since && last_frame == 5'd2 && last_frame_valid && orig.field_clean) begin
      if (last_index >= 8'd38 && last_index < 8'd77) assert (orig.field_count == 4'd7);
      if (last_index >= 8'd77 && last_index < 8'd116) assert (orig.field_count == 4'd8);
    end
  end
`endif

endmodule
