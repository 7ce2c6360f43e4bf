// Splitter against its mutant 107 copy: every output equal
module field_syndrome_miter (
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

`ifndef OUTPUTS_ONLY
  `include "field_syndrome_state.svh"

  // The syndrome counts only inside a field in progress
  always_comb begin
    if (orig.field_count != '0) assert (orig.field_syndrome == mutant.field_syndrome);
  end
`endif

endmodule
