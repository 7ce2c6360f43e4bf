// Every bit of every snapshot value read through the ring, and counters read
// while they move, with the crossing sampled as a real flop would
`timescale 1ns / 1ps

module snapshot_tb;

  localparam real CORE_HALF = 5.714;
  localparam real RING_HALF = 20.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_frame = 1'b0;
  logic ring_din = 1'b0;
  logic ring_dout;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // Ring side
  logic [6:0] read_address;
  logic read_strobe;
  logic [15:0] read_data;
  logic write_strobe;
  logic [6:0] write_address;
  logic [15:0] write_data;

  ring_node node (
    .clk (ring_clk), .rst_n, .ring_frame, .ring_din, .ring_dout,
    .read_address, .read_strobe, .read_data, .write_strobe, .write_address, .write_data
  );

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
  logic [23:0] seen_adip_address;
  logic [7:0] seen_adip_word_count;
  logic [12:0] seen_bist_fail;
  logic [15:0] seen_clusters_out;
  logic [15:0] seen_clusters_dropped;
  logic [15:0] seen_illegal_runs;
  logic [31:0] seen_offered_count;
  logic [31:0] seen_accepted_count;

  ring_registers registers (
    .clk (ring_clk), .rst_n,
    .read_address, .read_strobe, .read_data, .write_strobe, .write_address, .write_data,
    .ring_irq (),
    .core_soft_reset (), .rc_soft_reset (), .config_coast, .config_nco_inc, .config_loop_gain,
    .config_update, .bist_request, .bist_acknowledge,
    .wobble_locked (1'b0), .adip_unit_sync (1'b0), .frame_locked (1'b0), .cluster_aligned (1'b0),
    .adip_word_seen (1'b0), .fifo_overflow (1'b0), .cluster_overrun (1'b0), .illegal_run_seen (1'b0),
    .bist_busy (1'b0), .bist_done (1'b0), .bist_fail_any (1'b0), .core_in_reset (1'b0),
    .rc_in_reset (1'b0), .bist_refused (1'b0),
    .snapshot_request, .snapshot_acknowledge,
    .hold_adip_address (seen_adip_address), .hold_adip_word_count (seen_adip_word_count),
    .hold_bist_fail (seen_bist_fail), .hold_clusters_out (seen_clusters_out),
    .hold_clusters_dropped (seen_clusters_dropped), .hold_illegal_runs (seen_illegal_runs),
    .hold_offered_count (seen_offered_count), .hold_accepted_count (seen_accepted_count)
  );

  // Core side, with the values that the core's counters would hold
  logic [23:0] adip_address = '0;
  logic [7:0] adip_word_count = '0;
  logic [12:0] bist_fail = '0;
  logic [15:0] clusters_out = '0;
  logic [15:0] clusters_dropped = '0;
  logic [15:0] illegal_runs = '0;
  logic [31:0] offered_count = '0;
  logic [31:0] accepted_count = '0;

  ring_crossing crossing (
    .clk (core_clk), .rst_n,
    .config_update, .config_coast, .config_nco_inc, .config_loop_gain,
    .coast (), .nco_inc (), .loop_gain (),
    .bist_request, .bist_acknowledge, .bist_start (),
    .snapshot_request, .snapshot_acknowledge,
    .adip_address, .adip_word_count, .bist_fail, .clusters_out, .clusters_dropped,
    .illegal_runs, .offered_count, .accepted_count,
    .hold_adip_address, .hold_adip_word_count, .hold_bist_fail, .hold_clusters_out,
    .hold_clusters_dropped, .hold_illegal_runs, .hold_offered_count, .hold_accepted_count
  );

  // Hold register as the ring's flops see it
  // A bus that changes shortly before a ring edge can be caught with some bits
  // old and some new. Here the first ring edge after every change of the hold
  // register sees a random mix, so only a copy that waits for the
  // synchronized acknowledge reads whole values.
  localparam int HOLD_BITS = 24 + 8 + 13 + 3 * 16 + 2 * 32;

  logic [HOLD_BITS-1:0] hold_bus;
  logic [HOLD_BITS-1:0] hold_settled = '0;
  logic [HOLD_BITS-1:0] hold_seen = '0;
  logic [HOLD_BITS-1:0] mix;

  assign hold_bus = {hold_adip_address, hold_adip_word_count, hold_bist_fail, hold_clusters_out,
                     hold_clusters_dropped, hold_illegal_runs, hold_offered_count, hold_accepted_count};
  assign {seen_adip_address, seen_adip_word_count, seen_bist_fail, seen_clusters_out,
          seen_clusters_dropped, seen_illegal_runs, seen_offered_count, seen_accepted_count} = hold_seen;

  always @(hold_bus) begin
    if (hold_bus != hold_settled) begin
      for (int word = 0; word < HOLD_BITS; word += 32) begin
        mix[word +: 32] = $urandom;
      end
      hold_seen = hold_settled ^ (mix & (hold_settled ^ hold_bus));
      hold_settled = hold_bus;
    end
  end

  always @(posedge ring_clk) begin
    #0.1 hold_seen = hold_settled;
  end

  // Host
  int errors = 0;
  int reads = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic idle(input int clocks);
    repeat (clocks) begin
      @(posedge ring_clk);
      #1;
      ring_frame = 1'b0;
      ring_din = 1'b0;
    end
  endtask

  // One frame out, and the previous frame's response in
  task automatic transfer(input logic [31:0] command, output logic [31:0] previous);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      ring_frame = bit_index == 31;
      ring_din = command[bit_index];
      @(posedge ring_clk);
      previous[bit_index] = ring_dout;
      #1;
    end
    ring_frame = 1'b0;
    ring_din = 1'b0;
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [31:0] unused;
    logic [31:0] reply;
    transfer({1'b0, address, 8'h00, 16'h0000}, unused);
    transfer(32'h0000_0000, reply);
    reads++;
    check(reply == {1'b0, address, 8'h00, expected},
          $sformatf("%s read 0x%04h, expected 0x%04h", name, reply[15:0], expected));
  endtask

  // Core values change on the core clock, as the counters would
  task automatic set_values(input logic [31:0] pattern);
    @(posedge core_clk);
    #1;
    adip_address     = pattern[23:0];
    adip_word_count  = pattern[31:24];
    bist_fail        = pattern[12:0];
    clusters_out     = pattern[15:0];
    clusters_dropped = pattern[31:16];
    illegal_runs     = pattern[15:0];
    offered_count    = pattern;
    accepted_count   = ~pattern;
  endtask

  // HI before LO, because LO returns the half taken at the HI read
  task automatic read_all;
    idle(8);
    expect_register(7'h0B, clusters_out, "CLUSTERS_OUT");
    expect_register(7'h0C, clusters_dropped, "CLUSTERS_DROPPED");
    expect_register(7'h0D, illegal_runs, "ILLEGAL_RUNS");
    expect_register(7'h0A, {3'd0, bist_fail}, "BIST_FAIL");
    expect_register(7'h08, {adip_word_count, adip_address[23:16]}, "ADIP_HI");
    expect_register(7'h09, adip_address[15:0], "ADIP_LO");
    expect_register(7'h0E, offered_count[31:16], "OFFERED_HI");
    expect_register(7'h0F, offered_count[15:0], "OFFERED_LO");
    expect_register(7'h10, accepted_count[31:16], "ACCEPTED_HI");
    expect_register(7'h11, accepted_count[15:0], "ACCEPTED_LO");
  endtask

  // Moving counters, far apart in value so that a torn read is no held value
  logic moving = 1'b0;
  bit held_out [logic [15:0]];
  bit held_runs [logic [15:0]];

  initial begin
    int step = 0;
    wait (moving);
    while (moving) begin
      @(posedge core_clk);
      #1;
      step++;
      clusters_out = 16'(step * 16'h9E37);
      illegal_runs = ~clusters_out;
      held_out[clusters_out] = 1'b1;
      held_runs[illegal_runs] = 1'b1;
      repeat ($urandom_range(0, 40)) @(posedge core_clk);
    end
  end

  task automatic read_moving;
    logic [31:0] unused;
    logic [31:0] reply;
    logic [6:0] address;
    address = $urandom_range(0, 1) ? 7'h0B : 7'h0D;
    transfer({1'b0, address, 8'h00, 16'h0000}, unused);
    transfer(32'h0000_0000, reply);
    reads++;
    if (address == 7'h0B) begin
      check(held_out.exists(reply[15:0]), $sformatf("moving CLUSTERS_OUT read 0x%04h, never held", reply[15:0]));
    end else begin
      check(held_runs.exists(reply[15:0]), $sformatf("moving ILLEGAL_RUNS read 0x%04h, never held", reply[15:0]));
    end
  endtask

  initial begin
    repeat (3) @(posedge ring_clk);
    #1 rst_n = 1'b1;
    idle(4);
    read_all();

    // Walking one and walking zero
    for (int position = 0; position < 32; position++) begin
      set_values(32'd1 << position);
      read_all();
      set_values(~(32'd1 << position));
      read_all();
    end

    // CLUSTERS_OUT counting through 16,384, as after 16,384 clusters read out
    for (int count = 16382; count <= 16386; count++) begin
      set_values(32'(count));
      read_all();
    end
    set_values(32'h0000_FFFF);
    read_all();
    set_values(32'h0001_0000);
    read_all();

    // Counters read while they move, each read a value they held
    moving = 1'b1;
    for (int read = 0; read < 400; read++) begin
      read_moving();
    end
    moving = 1'b0;

    $display("%0d reads", reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
