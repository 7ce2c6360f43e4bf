// Decoder, row splitter and cluster write side by side, at LANES lanes
module lane_chain #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       mark_valid,
  input  logic [LANES-1:0][11:0] mark_bits,
  input  logic [LANES-1:0]       mark_start,
  input  logic [LANES-1:0]       mark_lost,
  input  logic [LANES-1:0]       mark_cut,
  input  logic [LANES-1:0][3:0]  mark_alignment,
  input  logic [LANES-1:0]       mark_coasted,
  input  logic [LANES-1:0][4:0]  mark_frame_number,
  input  logic [LANES-1:0]       mark_frame_number_valid
);

  logic [LANES-1:0]      byte_valid;
  logic [LANES-1:0][7:0] byte_data;
  logic [LANES-1:0][7:0] byte_index;
  logic [LANES-1:0]      byte_bad;
  logic [LANES-1:0][4:0] frame_number;
  logic [LANES-1:0]      frame_number_valid;
  logic [LANES-1:0]      frame_coasted;
  logic [LANES-1:0]      frame_locked;
  logic [LANES-1:0]      frame_lost;
  logic [15:0]           illegal_run_count;
  logic                  illegal_run_seen;

  decoder_17pp #(.LANES(LANES)) decoder (
    .core_clk                (clk),
    .datapath_rst_n          (rst_n),
    .mark_valid              (mark_valid),
    .mark_bits               (mark_bits),
    .mark_start              (mark_start),
    .mark_lost               (mark_lost),
    .mark_cut                (mark_cut),
    .mark_alignment          (mark_alignment),
    .mark_coasted            (mark_coasted),
    .mark_frame_number       (mark_frame_number),
    .mark_frame_number_valid (mark_frame_number_valid),
    .byte_valid              (byte_valid),
    .byte_data               (byte_data),
    .byte_index              (byte_index),
    .byte_bad                (byte_bad),
    .frame_number            (frame_number),
    .frame_number_valid      (frame_number_valid),
    .frame_coasted           (frame_coasted),
    .frame_locked            (frame_locked),
    .frame_lost              (frame_lost),
    .illegal_run_count       (illegal_run_count),
    .illegal_run_seen        (illegal_run_seen)
  );

  logic [LANES-1:0]      ldc_valid;
  logic [LANES-1:0][7:0] ldc_data;
  logic [LANES-1:0][7:0] ldc_column;
  logic [LANES-1:0][8:0] row;
  logic [LANES-1:0]      bis_valid;
  logic [23:0]           bis_data;
  logic [2:0]            bis_erasure;
  logic [LANES-1:0]      row_valid;
  logic [3:0]            row_erasure;
  logic                  cluster_begin;
  logic                  cluster_end;
  logic                  cluster_aligned;

  row_splitter #(.LANES(LANES)) splitter (
    .clk                (clk),
    .rst_n              (rst_n),
    .byte_valid         (byte_valid),
    .byte_data          (byte_data),
    .byte_index         (byte_index),
    .byte_bad           (byte_bad),
    .frame_number       (frame_number),
    .frame_number_valid (frame_number_valid),
    .frame_coasted      (frame_coasted),
    .frame_locked       (frame_locked),
    .frame_lost         (frame_lost),
    .ldc_valid          (ldc_valid),
    .ldc_data           (ldc_data),
    .ldc_column         (ldc_column),
    .row                (row),
    .bis_valid          (bis_valid),
    .bis_data           (bis_data),
    .bis_erasure        (bis_erasure),
    .row_valid          (row_valid),
    .row_erasure        (row_erasure),
    .cluster_begin      (cluster_begin),
    .cluster_end        (cluster_end),
    .cluster_aligned    (cluster_aligned)
  );

  logic        ldc_write;
  logic [13:0] ldc_word;
  logic [63:0] ldc_write_data;
  logic [7:0]  ldc_write_lanes;
  logic        bis_write;
  logic [8:0]  bis_row;
  logic [31:0] bis_write_data;
  logic        flag_write;
  logic [8:0]  flag_row;
  logic [3:0]  flag_bits;
  logic        begin_event;
  logic        end_event;

  cluster_write #(.LANES(LANES)) write_side (
    .clk             (clk),
    .rst_n           (rst_n),
    .ldc_valid       (ldc_valid),
    .ldc_data        (ldc_data),
    .ldc_column      (ldc_column),
    .row             (row),
    .bis_valid       (bis_valid),
    .bis_data        (bis_data),
    .bis_erasure     (bis_erasure),
    .row_valid       (row_valid),
    .row_erasure     (row_erasure),
    .cluster_begin   (cluster_begin),
    .cluster_end     (cluster_end),
    .ldc_write       (ldc_write),
    .ldc_word        (ldc_word),
    .ldc_write_data  (ldc_write_data),
    .ldc_write_lanes (ldc_write_lanes),
    .bis_write       (bis_write),
    .bis_row         (bis_row),
    .bis_write_data  (bis_write_data),
    .flag_write      (flag_write),
    .flag_row        (flag_row),
    .flag_bits       (flag_bits),
    .begin_event     (begin_event),
    .end_event       (end_event)
  );

endmodule
