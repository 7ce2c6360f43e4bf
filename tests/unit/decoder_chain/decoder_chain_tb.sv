// Unit testbench of sync_search, flywheel and decoder_17pp
`timescale 1ns / 1ps

module decoder_chain_tb;

  localparam int MAX_ENTRIES = 200000;
  localparam int MAX_EVENTS  = 40000;

  logic        core_clk = 1'b0;
  logic        datapath_rst_n = 1'b0;
  logic [3:0]  cfg_coast;
  logic        entry_valid = 1'b0;
  logic [11:0] entry_bits = '0;

  logic        stream_valid;
  logic [11:0] stream_bits;
  logic        sync_hit;
  logic [3:0]  sync_alignment;
  logic [5:0]  sync_id;
  logic        mark_valid;
  logic [11:0] mark_bits;
  logic        mark_start;
  logic        mark_lost;
  logic        mark_cut;
  logic [3:0]  mark_alignment;
  logic        mark_coasted;
  logic [4:0]  mark_frame_number;
  logic        mark_frame_number_valid;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [7:0]  byte_index;
  logic        byte_bad;
  logic [4:0]  frame_number;
  logic        frame_number_valid;
  logic        frame_coasted;
  logic        frame_locked;
  logic        frame_lost;
  logic [15:0] illegal_run_count;
  logic        illegal_run_seen;

  sync_search #(
    .LANES (1)
  ) search (
    .core_clk       (core_clk),
    .datapath_rst_n (datapath_rst_n),
    .stream_break   (1'b0),
    .entry_valid    (entry_valid),
    .entry_bits     (entry_bits),
    .stream_valid   (stream_valid),
    .stream_bits    (stream_bits),
    .sync_hit       (sync_hit),
    .sync_alignment (sync_alignment),
    .sync_id        (sync_id)
  );

  flywheel #(
    .LANES (1)
  ) wheel (
    .core_clk                (core_clk),
    .datapath_rst_n          (datapath_rst_n),
    .cfg_coast               (cfg_coast),
    .stream_break            (1'b0),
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

  decoder_17pp #(
    .LANES (1)
  ) decoder (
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
    .frame_locked            (frame_locked),
    .frame_lost              (frame_lost),
    .illegal_run_count       (illegal_run_count),
    .illegal_run_seen        (illegal_run_seen)
  );

  // Vectors
  logic [15:0] entries [MAX_ENTRIES];
  logic [63:0] events [MAX_EVENTS];
  int          entry_total;
  int          event_total;
  int          expected_bad;
  string       directory;

  always #5.714 core_clk = ~core_clk;

  // Event checking
  int   event_count = 0;
  int   errors = 0;
  int   worst_latency = 0;
  int   cycle = 0;
  int   entry_cycle [MAX_ENTRIES];
  logic [63:0] expected;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin
    if (datapath_rst_n && (byte_valid || frame_lost)) begin
      expected = events[event_count];
      if (event_count >= event_total) begin
        $display("BENCH FAIL extra event at cycle %0d", cycle);
        errors++;
      end else if (frame_lost) begin
        if (expected[63:60] != 4'd1) begin
          $display("BENCH FAIL event %0d: frame_lost, expected a byte", event_count);
          errors++;
        end
      end else begin
        if (expected[63:60] != 4'd0
            || byte_index != expected[55:48]
            || byte_data != expected[47:40]
            || byte_bad != expected[36]
            || frame_number != expected[33:29]
            || frame_number_valid != expected[28]
            || frame_coasted != expected[24]
            || !frame_locked) begin
          $display("BENCH FAIL event %0d: got index %0d data %02x bad %0d frame %0d/%0d coasted %0d, expected %016x",
                   event_count, byte_index, byte_data, byte_bad, frame_number, frame_number_valid, frame_coasted, expected);
          errors++;
        end
        if (cycle - entry_cycle[expected[19:0]] > worst_latency) begin
          worst_latency = cycle - entry_cycle[expected[19:0]];
        end
      end
      event_count++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/decoder/vectors";
    end
    if (!$value$plusargs("coast=%d", cfg_coast)) begin
      cfg_coast = 4'd3;
    end
    if (!$value$plusargs("entries=%d", entry_total)) begin
      entry_total = 0;
    end
    if (!$value$plusargs("events=%d", event_total)) begin
      event_total = 0;
    end
    if (!$value$plusargs("bad=%d", expected_bad)) begin
      expected_bad = 0;
    end
    $readmemh({directory, "/entries.hex"}, entries, 0, entry_total - 1);
    $readmemh({directory, "/events.hex"}, events, 0, event_total - 1);

    repeat (4) @(posedge core_clk);
    datapath_rst_n <= 1'b1;
    repeat (2) @(posedge core_clk);

    for (int index = 0; index < entry_total; index++) begin
      @(posedge core_clk);
      entry_valid <= entries[index][12];
      entry_bits  <= entries[index][11:0];
      entry_cycle[index] = cycle + 1;
    end
    @(posedge core_clk);
    entry_valid <= 1'b0;
    repeat (40) @(posedge core_clk);

    if (event_count != event_total) begin
      $display("BENCH FAIL %0d of %0d events seen", event_count, event_total);
      errors++;
    end
    if (illegal_run_count != 16'(expected_bad)) begin
      $display("BENCH FAIL illegal_run_count %0d, expected %0d", illegal_run_count, expected_bad);
      errors++;
    end
    $display("events %0d, worst latency %0d cycles from the entry holding a byte's last channel bit", event_count, worst_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
