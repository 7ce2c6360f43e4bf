// Read side against its mutant 90 copy, whose bis_lane has no reset: every output equal
module bis_lane_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             start,
  input logic             start_half,
  input logic [9:0][63:0] ldc_data,
  input logic [1:0][31:0] bis_data,
  input logic [15:0]      erasure_data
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
    logic        busy;
    logic        finished;
    logic        ldc_read;
    logic        bis_read;
    logic        erasure_read;
    logic        read_half;
    logic [13:0] ldc_word;
    logic [8:0]  bis_row;
    logic [6:0]  erasure_word;
    logic        byte_valid;
    logic [7:0]  byte_data;
    logic        byte_first;
    logic        byte_last;
    logic        byte_erasure;
    logic        byte_kind;
  } outputs_t;

  outputs_t orig_out;
  outputs_t mutant_out;

  cluster_read orig (
    .clk, .rst_n, .start, .start_half, .ldc_data, .bis_data, .erasure_data,
    .busy (orig_out.busy), .finished (orig_out.finished), .ldc_read (orig_out.ldc_read),
    .bis_read (orig_out.bis_read), .erasure_read (orig_out.erasure_read),
    .read_half (orig_out.read_half), .ldc_word (orig_out.ldc_word), .bis_row (orig_out.bis_row),
    .erasure_word (orig_out.erasure_word), .byte_valid (orig_out.byte_valid),
    .byte_data (orig_out.byte_data), .byte_first (orig_out.byte_first),
    .byte_last (orig_out.byte_last), .byte_erasure (orig_out.byte_erasure),
    .byte_kind (orig_out.byte_kind)
  );

  cluster_read_mutant mutant (
    .clk, .rst_n, .start, .start_half, .ldc_data, .bis_data, .erasure_data,
    .busy (mutant_out.busy), .finished (mutant_out.finished), .ldc_read (mutant_out.ldc_read),
    .bis_read (mutant_out.bis_read), .erasure_read (mutant_out.erasure_read),
    .read_half (mutant_out.read_half), .ldc_word (mutant_out.ldc_word), .bis_row (mutant_out.bis_row),
    .erasure_word (mutant_out.erasure_word), .byte_valid (mutant_out.byte_valid),
    .byte_data (mutant_out.byte_data), .byte_first (mutant_out.byte_first),
    .byte_last (mutant_out.byte_last), .byte_erasure (mutant_out.byte_erasure),
    .byte_kind (mutant_out.byte_kind)
  );

  always_comb begin
    assert (orig_out == mutant_out);
  end

  `include "bis_lane_state.svh"

  // bis_lane is read only in the BIS phase, and a read-out start clears it
  // before that phase
  always_comb begin
    if (orig.running || orig.phase) assert (orig.bis_lane == mutant.bis_lane);
  end

endmodule
