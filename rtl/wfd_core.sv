// Core logic of the chip: clocks and resets, datapath, memory BIST and ring
module wfd_core #(
  parameter int CHANNEL_BITS = 24
) (
  input  logic        rc_clk,
  input  logic [11:0] rc_data,
  input  logic [7:0]  rc_wobble,
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_erasure,
  output logic        out_kind,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ring_clk,
  input  logic        ring_frame,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        ring_irq
);

  // One lane per 12-bit entry
  localparam int LANES = CHANNEL_BITS / 12;

  if (CHANNEL_BITS != 12 && CHANNEL_BITS != 24) begin : g_channel_bits_illegal
    $error("wfd_core: CHANNEL_BITS must be 12 or 24");
  end

  localparam logic [3:0]  COAST_DEFAULT     = 4'd3;
  localparam logic [15:0] NCO_INC_DEFAULT   = 16'd11397;
  localparam logic [7:0]  LOOP_GAIN_DEFAULT = 8'h55;

  // Clocks and resets
  logic rc_clk_int;
  logic ring_clk_int;
  logic core_rst_n;
  logic datapath_rst_n;
  logic core_flush;
  logic core_soft_reset_sync;
  logic rc_rst_n;
  logic rc_flush;
  logic rc_in_reset;
  logic ring_rst_n;
  logic core_soft_reset;
  logic rc_soft_reset;
  logic bist_busy;

  clock_reset clocks (
    .core_clk             (core_clk),
    .rc_clk               (rc_clk),
    .ring_clk             (ring_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .ring_frame           (ring_frame),
    .core_soft_reset      (core_soft_reset),
    .rc_soft_reset        (rc_soft_reset),
    .bist_busy            (bist_busy),
    .rc_clk_int           (rc_clk_int),
    .ring_clk_int         (ring_clk_int),
    .core_rst_n           (core_rst_n),
    .datapath_rst_n       (datapath_rst_n),
    .core_flush           (core_flush),
    .core_soft_reset_sync (core_soft_reset_sync),
    .rc_rst_n             (rc_rst_n),
    .rc_flush             (rc_flush),
    .rc_in_reset          (rc_in_reset),
    .ring_rst_n           (ring_rst_n)
  );

  // Read-channel FIFO
  logic fifo_overflow;
  logic [LANES-1:0] entry_valid;
  logic [LANES-1:0][11:0] entry_bits;
  logic [LANES-1:0][7:0] entry_wobble;
  logic fifo_running;

  rc_fifo #(.LANES(LANES)) input_fifo (
    .rc_clk       (rc_clk_int),
    .rc_rst_n     (rc_rst_n),
    .rc_flush     (rc_flush),
    .rc_data      (rc_data),
    .rc_wobble    (rc_wobble),
    .overflow     (fifo_overflow),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_flush   (core_flush),
    .entry_valid  (entry_valid),
    .entry_bits   (entry_bits),
    .entry_wobble (entry_wobble),
    .rd_running   (fifo_running)
  );

  // Wobble loop and ADIP
  logic [3:0] cfg_coast;
  logic [15:0] cfg_nco_inc;
  logic [7:0] cfg_loop_gain;
  logic [LANES-1:0] wob_valid;
  logic [LANES-1:0] wob_wrap;
  logic [LANES-1:0][15:0] wob_inphase;
  logic [LANES-1:0][15:0] wob_harmonic;
  logic wobble_locked;

  wobble_loop #(.LANES(LANES)) wobble (
    .clk            (core_clk),
    .rst_n          (datapath_rst_n),
    .sample_valid   (entry_valid),
    .sample         (entry_wobble),
    .cfg_nco_inc    (cfg_nco_inc),
    .cfg_kp_shift   (cfg_loop_gain[3:0]),
    .cfg_ki_shift   (cfg_loop_gain[7:4]),
    .wob_valid      (wob_valid),
    .wob_wrap       (wob_wrap),
    .wob_inphase    (wob_inphase),
    .wob_harmonic   (wob_harmonic),
    .wobble_locked  (wobble_locked)
  );

  logic wobble_valid;
  logic wobble_msk;
  logic [15:0] wobble_harmonic;
  logic adip_unit_sync;
  logic adip_word_valid;
  logic [23:0] adip_word_address;
  logic [7:0] adip_word_count;

  adip_demod #(.LANES(LANES)) demod (
    .clk             (core_clk),
    .rst_n           (datapath_rst_n),
    .wob_valid       (wob_valid),
    .wob_wrap        (wob_wrap),
    .wob_inphase     (wob_inphase),
    .wob_harmonic    (wob_harmonic),
    .wobble_valid    (wobble_valid),
    .wobble_msk      (wobble_msk),
    .wobble_harmonic (wobble_harmonic)
  );

  adip_assembler assembler (
    .clk               (core_clk),
    .rst_n             (datapath_rst_n),
    .wobble_valid      (wobble_valid),
    .wobble_msk        (wobble_msk),
    .wobble_harmonic   (wobble_harmonic),
    .adip_unit_sync    (adip_unit_sync),
    .adip_word_valid   (adip_word_valid),
    .adip_word_address (adip_word_address),
    .adip_word_count   (adip_word_count)
  );

  // Frame sync and 17PP
  logic [LANES-1:0] stream_valid;
  logic [LANES-1:0][11:0] stream_bits;
  logic [LANES-1:0] sync_hit;
  logic [LANES-1:0][3:0] sync_alignment;
  logic [LANES-1:0][5:0] sync_id;

  sync_search #(.LANES(LANES)) search (
    .core_clk       (core_clk),
    .datapath_rst_n (datapath_rst_n),
    .stream_break   (!fifo_running),
    .entry_valid    (entry_valid),
    .entry_bits     (entry_bits),
    .stream_valid   (stream_valid),
    .stream_bits    (stream_bits),
    .sync_hit       (sync_hit),
    .sync_alignment (sync_alignment),
    .sync_id        (sync_id)
  );

  logic [LANES-1:0] mark_valid;
  logic [LANES-1:0][11:0] mark_bits;
  logic [LANES-1:0] mark_start;
  logic [LANES-1:0] mark_lost;
  logic [LANES-1:0] mark_cut;
  logic [LANES-1:0][3:0] mark_alignment;
  logic [LANES-1:0] mark_coasted;
  logic [LANES-1:0][4:0] mark_frame_number;
  logic [LANES-1:0] mark_frame_number_valid;

  flywheel #(.LANES(LANES)) frame_timing (
    .core_clk                (core_clk),
    .datapath_rst_n          (datapath_rst_n),
    .cfg_coast               (cfg_coast),
    .stream_break            (!fifo_running),
    .stream_valid            (stream_valid),
    .stream_bits             (stream_bits),
    .sync_hit                (sync_hit),
    .sync_alignment          (sync_alignment),
    .sync_id                 (sync_id),
    .mark_valid              (mark_valid),
    .mark_bits               (mark_bits),
    .mark_start              (mark_start),
    .mark_lost               (mark_lost),
    .mark_cut                (mark_cut),
    .mark_alignment          (mark_alignment),
    .mark_coasted            (mark_coasted),
    .mark_frame_number       (mark_frame_number),
    .mark_frame_number_valid (mark_frame_number_valid)
  );

  logic [LANES-1:0] byte_valid;
  logic [LANES-1:0][7:0] byte_data;
  logic [LANES-1:0][7:0] byte_index;
  logic [LANES-1:0] byte_bad;
  logic [LANES-1:0][4:0] frame_number;
  logic [LANES-1:0] frame_number_valid;
  logic [LANES-1:0] frame_coasted;
  logic [LANES-1:0] lane_locked;
  logic frame_locked;
  logic [LANES-1:0] frame_lost;
  logic [15:0] illegal_run_count;
  logic illegal_run_seen;

  decoder_17pp #(.LANES(LANES)) decoder (
    .core_clk                (core_clk),
    .datapath_rst_n          (datapath_rst_n),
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
    .frame_locked            (lane_locked),
    .frame_lost              (frame_lost),
    .illegal_run_count       (illegal_run_count),
    .illegal_run_seen        (illegal_run_seen)
  );

  // The last lane always shows the lock after the whole cycle
  assign frame_locked = lane_locked[LANES-1];

  // Rows into the cluster buffer
  logic [LANES-1:0] ldc_valid;
  logic [LANES-1:0][7:0] ldc_data;
  logic [LANES-1:0][7:0] ldc_column;
  logic [LANES-1:0][8:0] row;
  logic [LANES-1:0] bis_valid;
  logic [23:0] bis_data;
  logic [2:0] bis_erasure;
  logic [LANES-1:0] row_valid;
  logic [3:0] row_erasure;
  logic cluster_begin;
  logic cluster_end;
  logic cluster_aligned;

  row_splitter #(.LANES(LANES)) splitter (
    .clk                (core_clk),
    .rst_n              (datapath_rst_n),
    .byte_valid         (byte_valid),
    .byte_data          (byte_data),
    .byte_index         (byte_index),
    .byte_bad           (byte_bad),
    .frame_number       (frame_number),
    .frame_number_valid (frame_number_valid),
    .frame_coasted      (frame_coasted),
    .frame_locked       (lane_locked),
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

  logic read_valid;
  logic [7:0] read_data;
  logic read_first;
  logic read_last;
  logic read_erasure;
  logic read_kind;
  logic cluster_overrun;
  logic [15:0] clusters_out;
  logic [15:0] clusters_dropped;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [10:0] bist_addr;
  logic bist_background;
  logic bist_compare;
  logic bist_expect;
  logic bist_fail_clear;
  logic bist_finished;
  logic [12:0] bist_fail;

  cluster_buffer #(.LANES(LANES)) buffer (
    .clk              (core_clk),
    .rst_n            (datapath_rst_n),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .ldc_valid        (ldc_valid),
    .ldc_data         (ldc_data),
    .ldc_column       (ldc_column),
    .row              (row),
    .bis_valid        (bis_valid),
    .bis_data         (bis_data),
    .bis_erasure      (bis_erasure),
    .row_valid        (row_valid),
    .row_erasure      (row_erasure),
    .cluster_begin    (cluster_begin),
    .cluster_end      (cluster_end),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_erasure     (read_erasure),
    .read_kind        (read_kind),
    .cluster_overrun  (cluster_overrun),
    .clusters_out     (clusters_out),
    .clusters_dropped (clusters_dropped),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_background  (bist_background),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_fail_clear  (bist_fail_clear),
    .bist_done        (bist_finished),
    .bist_fail        (bist_fail)
  );

  output_port output_bus (
    .clk          (core_clk),
    .rst_n        (datapath_rst_n),
    .byte_valid   (read_valid),
    .byte_data    (read_data),
    .byte_first   (read_first),
    .byte_last    (read_last),
    .byte_erasure (read_erasure),
    .byte_kind    (read_kind),
    .out_clk      (out_clk),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_erasure  (out_erasure),
    .out_kind     (out_kind)
  );

  // Memory BIST
  logic bist_start;
  logic bist_done;
  logic bist_refused;
  logic bist_fail_any;

  mbist bist (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .start             (bist_start),
    .soft_reset_active (core_soft_reset_sync),
    .busy              (bist_busy),
    .done              (bist_done),
    .finished          (bist_finished),
    .refused           (bist_refused),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_background   (bist_background),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_fail_clear   (bist_fail_clear),
    .bist_fail         (bist_fail),
    .fail_any          (bist_fail_any)
  );

  // Core status
  // The decoder takes every entry that the FIFO offers, so ACCEPTED counts the FIFO's
  // entries; the pad entries that the sync search adds at a break are not counted.
  logic [31:0] offered_count;
  logic [31:0] accepted_count;
  logic adip_word_seen;

  entry_counters #(.LANES(LANES)) counters (
    .clk             (core_clk),
    .rst_n           (datapath_rst_n),
    .entry_valid     (entry_valid),
    .entry_accepted  (entry_valid),
    .adip_word_valid (adip_word_valid),
    .offered_count   (offered_count),
    .accepted_count  (accepted_count),
    .adip_word_seen  (adip_word_seen)
  );

  // Register ring
  logic [6:0] read_address;
  logic read_strobe;
  logic [15:0] register_read_data;
  logic write_strobe;
  logic [6:0] write_address;
  logic [15:0] write_data;
  logic [3:0] config_coast;
  logic [15:0] config_nco_inc;
  logic [7:0] config_loop_gain;
  logic config_update;
  logic bist_request;
  logic bist_acknowledge;
  logic snapshot_request;
  logic snapshot_acknowledge;
  logic [23:0] hold_adip_address;
  logic [7:0] hold_adip_word_count;
  logic [12:0] hold_bist_fail;
  logic [15:0] hold_clusters_out;
  logic [15:0] hold_clusters_dropped;
  logic [15:0] hold_illegal_runs;
  logic [31:0] hold_offered_count;
  logic [31:0] hold_accepted_count;

  ring_node node (
    .clk           (ring_clk_int),
    .rst_n         (ring_rst_n),
    .ring_frame    (ring_frame),
    .ring_din      (ring_din),
    .ring_dout     (ring_dout),
    .read_address  (read_address),
    .read_strobe   (read_strobe),
    .read_data     (register_read_data),
    .write_strobe  (write_strobe),
    .write_address (write_address),
    .write_data    (write_data)
  );

  ring_registers #(
    .COAST_DEFAULT     (COAST_DEFAULT),
    .NCO_INC_DEFAULT   (NCO_INC_DEFAULT),
    .LOOP_GAIN_DEFAULT (LOOP_GAIN_DEFAULT)
  ) registers (
    .clk                   (ring_clk_int),
    .rst_n                 (ring_rst_n),
    .read_address          (read_address),
    .read_strobe           (read_strobe),
    .read_data             (register_read_data),
    .write_strobe          (write_strobe),
    .write_address         (write_address),
    .write_data            (write_data),
    .ring_irq              (ring_irq),
    .core_soft_reset       (core_soft_reset),
    .rc_soft_reset         (rc_soft_reset),
    .config_coast          (config_coast),
    .config_nco_inc        (config_nco_inc),
    .config_loop_gain      (config_loop_gain),
    .config_update         (config_update),
    .bist_request          (bist_request),
    .bist_acknowledge      (bist_acknowledge),
    .wobble_locked         (wobble_locked),
    .adip_unit_sync        (adip_unit_sync),
    .frame_locked          (frame_locked),
    .cluster_aligned       (cluster_aligned),
    .adip_word_seen        (adip_word_seen),
    .fifo_overflow         (fifo_overflow),
    .cluster_overrun       (cluster_overrun),
    .illegal_run_seen      (illegal_run_seen),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail_any         (bist_fail_any),
    .core_in_reset         (!datapath_rst_n),
    .rc_in_reset           (rc_in_reset),
    .bist_refused          (bist_refused),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .hold_adip_address     (hold_adip_address),
    .hold_adip_word_count  (hold_adip_word_count),
    .hold_bist_fail        (hold_bist_fail),
    .hold_clusters_out     (hold_clusters_out),
    .hold_clusters_dropped (hold_clusters_dropped),
    .hold_illegal_runs     (hold_illegal_runs),
    .hold_offered_count    (hold_offered_count),
    .hold_accepted_count   (hold_accepted_count)
  );

  ring_crossing #(
    .COAST_DEFAULT     (COAST_DEFAULT),
    .NCO_INC_DEFAULT   (NCO_INC_DEFAULT),
    .LOOP_GAIN_DEFAULT (LOOP_GAIN_DEFAULT)
  ) crossing (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .config_update         (config_update),
    .config_coast          (config_coast),
    .config_nco_inc        (config_nco_inc),
    .config_loop_gain      (config_loop_gain),
    .coast                 (cfg_coast),
    .nco_inc               (cfg_nco_inc),
    .loop_gain             (cfg_loop_gain),
    .bist_request          (bist_request),
    .bist_acknowledge      (bist_acknowledge),
    .bist_start            (bist_start),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .adip_address          (adip_word_address),
    .adip_word_count       (adip_word_count),
    .bist_fail             (bist_fail),
    .clusters_out          (clusters_out),
    .clusters_dropped      (clusters_dropped),
    .illegal_runs          (illegal_run_count),
    .offered_count         (offered_count),
    .accepted_count        (accepted_count),
    .hold_adip_address     (hold_adip_address),
    .hold_adip_word_count  (hold_adip_word_count),
    .hold_bist_fail        (hold_bist_fail),
    .hold_clusters_out     (hold_clusters_out),
    .hold_clusters_dropped (hold_clusters_dropped),
    .hold_illegal_runs     (hold_illegal_runs),
    .hold_offered_count    (hold_offered_count),
    .hold_accepted_count   (hold_accepted_count)
  );

endmodule
