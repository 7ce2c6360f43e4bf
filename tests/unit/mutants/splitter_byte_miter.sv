// Two splitters on the same stream, whose bytes agree only where byte_valid is set
module splitter_byte_miter (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       byte_valid,
  input logic [1:0][7:0]  byte_data,
  input logic [1:0][7:0]  other_byte_data,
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

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
`ifndef ANY_BYTE
      if (byte_valid[lane]) begin
        assume (byte_data[lane] == other_byte_data[lane]);
      end
`endif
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

  outputs_t first_out;
  outputs_t second_out;

  row_splitter first (
    .clk, .rst_n, .byte_valid, .byte_data, .byte_index, .byte_bad, .frame_number,
    .frame_number_valid, .frame_coasted, .frame_locked, .frame_lost,
    .ldc_valid (first_out.ldc_valid), .ldc_data (first_out.ldc_data),
    .ldc_column (first_out.ldc_column), .row (first_out.row), .bis_valid (first_out.bis_valid),
    .bis_data (first_out.bis_data), .bis_erasure (first_out.bis_erasure),
    .row_valid (first_out.row_valid), .row_erasure (first_out.row_erasure),
    .cluster_begin (first_out.cluster_begin), .cluster_end (first_out.cluster_end),
    .cluster_aligned (first_out.cluster_aligned)
  );

  row_splitter second (
    .clk, .rst_n, .byte_valid, .byte_data (other_byte_data), .byte_index, .byte_bad,
    .frame_number, .frame_number_valid, .frame_coasted, .frame_locked, .frame_lost,
    .ldc_valid (second_out.ldc_valid), .ldc_data (second_out.ldc_data),
    .ldc_column (second_out.ldc_column), .row (second_out.row), .bis_valid (second_out.bis_valid),
    .bis_data (second_out.bis_data), .bis_erasure (second_out.bis_erasure),
    .row_valid (second_out.row_valid), .row_erasure (second_out.row_erasure),
    .cluster_begin (second_out.cluster_begin), .cluster_end (second_out.cluster_end),
    .cluster_aligned (second_out.cluster_aligned)
  );

  always_comb begin
    assert (first_out == second_out);
  end

`ifndef ANY_BYTE
  `include "splitter_byte_state.svh"

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (first.in_valid[lane]) assert (first.in_data[lane] == second.in_data[lane]);
    end
  end
`endif

endmodule
