// Ring protocol, crossings, soft resets and BIST start
module ring_tb;

  localparam real CORE_HALF = 5.714;
  localparam real RC_HALF = 7.576;
  localparam real RING_HALF = 20.0;

  logic core_clk = 1'b0;
  logic rc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic ring_frame = 1'b0;
  logic ring_din = 1'b0;
  logic ring_dout;
  logic ring_irq;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RC_HALF) rc_clk = ~rc_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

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
    .core_clk, .rc_clk, .ring_clk, .rst_n, .test_mode, .ring_frame,
    .core_soft_reset, .rc_soft_reset, .bist_busy,
    .rc_clk_int, .ring_clk_int, .core_rst_n, .datapath_rst_n, .core_flush,
    .core_soft_reset_sync, .rc_rst_n, .rc_flush, .rc_in_reset, .ring_rst_n
  );

  // Ring
  logic [6:0] read_address;
  logic read_strobe;
  logic [15:0] read_data;
  logic write_strobe;
  logic [6:0] write_address;
  logic [15:0] write_data;

  ring_node node (
    .clk (ring_clk_int), .rst_n (ring_rst_n), .ring_frame, .ring_din, .ring_dout,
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
  logic bist_done;
  logic bist_finished;
  logic bist_refused;
  logic fifo_overflow = 1'b0;
  logic adip_word_seen;

  ring_registers #(.LOOP_GAIN_DEFAULT(8'h53)) registers (
    .clk (ring_clk_int), .rst_n (ring_rst_n),
    .read_address, .read_strobe, .read_data, .write_strobe, .write_address, .write_data, .ring_irq,
    .core_soft_reset, .rc_soft_reset, .config_coast, .config_nco_inc, .config_loop_gain,
    .config_update, .bist_request, .bist_acknowledge,
    .wobble_locked (1'b1), .adip_unit_sync (1'b0), .frame_locked (1'b1), .cluster_aligned (1'b0),
    .adip_word_seen, .fifo_overflow, .cluster_overrun (1'b0), .illegal_run_seen (1'b0),
    .bist_busy, .bist_done, .bist_fail_any (1'b0), .core_in_reset (~datapath_rst_n),
    .rc_in_reset, .bist_refused,
    .snapshot_request, .snapshot_acknowledge,
    .hold_adip_address, .hold_adip_word_count, .hold_bist_fail, .hold_clusters_out,
    .hold_clusters_dropped, .hold_illegal_runs, .hold_offered_count, .hold_accepted_count
  );

  // Core side
  logic [3:0] coast;
  logic [15:0] nco_inc;
  logic [7:0] loop_gain;
  logic bist_start;
  logic entry_valid = 1'b0;
  logic [31:0] offered_count;
  logic [31:0] accepted_count;

  ring_crossing #(.LOOP_GAIN_DEFAULT(8'h53)) crossing (
    .clk (core_clk), .rst_n (core_rst_n),
    .config_update, .config_coast, .config_nco_inc, .config_loop_gain,
    .coast, .nco_inc, .loop_gain,
    .bist_request, .bist_acknowledge, .bist_start,
    .snapshot_request, .snapshot_acknowledge,
    .adip_address (24'h123456), .adip_word_count (8'h9A), .bist_fail (13'h0),
    .clusters_out (16'd7), .clusters_dropped (16'd1), .illegal_runs (16'd300),
    .offered_count, .accepted_count,
    .hold_adip_address, .hold_adip_word_count, .hold_bist_fail, .hold_clusters_out,
    .hold_clusters_dropped, .hold_illegal_runs, .hold_offered_count, .hold_accepted_count
  );

  entry_counters #(.LANES(1)) counters (
    .clk (core_clk), .rst_n (datapath_rst_n), .entry_valid, .entry_accepted (entry_valid),
    .adip_word_valid (1'b0), .offered_count, .accepted_count, .adip_word_seen
  );

  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [10:0] bist_addr;
  logic bist_background;
  logic bist_compare;
  logic bist_expect;
  logic bist_fail_clear;

  mbist bist (
    .clk (core_clk), .rst_n (core_rst_n), .start (bist_start),
    .soft_reset_active (core_soft_reset_sync),
    .busy (bist_busy), .done (bist_done), .finished (bist_finished), .refused (bist_refused),
    .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_background,
    .bist_compare, .bist_expect, .bist_fail_clear, .bist_fail (13'h0), .fail_any ()
  );

  always @(posedge core_clk) entry_valid <= datapath_rst_n && ($urandom_range(0, 3) != 0);

  // Host
  int errors = 0;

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

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] unused;
    transfer({1'b1, address, 8'h00, data}, unused);
  endtask

  // Read with a flush frame (ID read) to collect the response
  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] unused;
    logic [31:0] reply;
    transfer({1'b0, address, 8'h00, 16'h0000}, unused);
    transfer(32'h0000_0000, reply);
    check(reply[31:16] == {1'b0, address, 8'h00}, $sformatf("read echo of 0x%02h is 0x%04h", address, reply[31:16]));
    data = reply[15:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    read_register(address, data);
    check(data == expected, $sformatf("%s: 0x%02h read 0x%04h, expected 0x%04h", what, address, data, expected));
  endtask

  logic [15:0] value;
  logic [15:0] high_half;
  logic [31:0] reply;
  logic [31:0] unused;
  int wait_count;

  initial begin
    @(posedge ring_clk);
    #1 rst_n = 1'b1;
    idle(4);

    // Reads after reset
    expect_register(7'h00, 16'h57FD, "ID");
    expect_register(7'h01, 16'h0000, "CONTROL reset");
    expect_register(7'h05, 16'h0003, "FLYWHEEL default");
    expect_register(7'h06, 16'd11397, "NCO_INC default");
    expect_register(7'h07, 16'h0053, "LOOP_GAIN default");
    expect_register(7'h08, 16'h9A12, "ADIP_HI");
    expect_register(7'h09, 16'h3456, "ADIP_LO");
    expect_register(7'h0D, 16'd300, "ILLEGAL_RUNS");
    expect_register(7'h40, 16'h0000, "unused address");
    check(coast == 4'd3 && nco_inc == 16'd11397 && loop_gain == 8'h53, "core shadows default");

    // Back-to-back writes and reads, response echoes the written value
    transfer({1'b1, 7'h06, 8'h00, 16'h2C85}, unused);
    transfer({1'b1, 7'h05, 8'h00, 16'h0007}, reply);
    check(reply == {1'b1, 7'h06, 8'h00, 16'h2C85}, "write echo");
    transfer({1'b0, 7'h06, 8'h00, 16'h0000}, reply);
    check(reply == {1'b1, 7'h05, 8'h00, 16'h0007}, "second write echo");
    transfer({1'b0, 7'h05, 8'h00, 16'h0000}, reply);
    check(reply == {1'b0, 7'h06, 8'h00, 16'h2C85}, "back-to-back read of NCO_INC");
    transfer({1'b0, 7'h00, 8'h00, 16'h0000}, reply);
    check(reply == {1'b0, 7'h05, 8'h00, 16'h0007}, "back-to-back read of FLYWHEEL");
    idle(3);
    check(nco_inc == 16'h2C85 && coast == 4'd7, "core shadows updated");

    // Spaced frames, the response waits for the next frame
    transfer({1'b0, 7'h00, 8'h00, 16'h0000}, unused);
    idle(37);
    transfer({1'b0, 7'h03, 8'h00, 16'h0000}, reply);
    check(reply == {1'b0, 7'h00, 8'h00, 16'h57FD}, "spaced read of ID");

    // A frame cut short by a new ring_frame is dropped
    ring_frame = 1'b1;
    ring_din = 1'b1;
    idle(1);
    repeat (10) @(posedge ring_clk);
    #1;
    transfer({1'b0, 7'h06, 8'h00, 16'h0000}, unused);
    transfer(32'h0000_0000, reply);
    check(reply == {1'b0, 7'h06, 8'h00, 16'h2C85}, "read after a short frame");

    // Status and the offered counter, HI before LO
    read_register(7'h03, value);
    check(value == 16'h0005, $sformatf("STATUS running 0x%04h", value));
    read_register(7'h0E, high_half);
    read_register(7'h0F, value);
    check({high_half, value} > 32'd100 && {high_half, value} < offered_count, "OFFERED plausible");

    // Config writes ignored while the core datapath is in reset
    write_register(7'h01, 16'h0001);
    idle(2);
    check(!datapath_rst_n && core_flush, "core soft reset asserted");
    write_register(7'h06, 16'h1111);
    write_register(7'h07, 16'h00FF);
    expect_register(7'h06, 16'h2C85, "NCO_INC kept in core reset");
    expect_register(7'h07, 16'h0053, "LOOP_GAIN kept in core reset");
    check(nco_inc == 16'h2C85 && loop_gain == 8'h53, "core shadows kept in core reset");
    read_register(7'h03, value);
    check(value[11] && !value[13], "STATUS shows core in reset");
    read_register(7'h0F, value);
    check(offered_count == 0 && accepted_count == 0, "counters cleared by soft reset");

    // BIST start from soft reset, with its interrupt
    write_register(7'h04, 16'h0200);
    write_register(7'h02, 16'h0001);
    idle(8);
    check(bist_busy, "BIST running");
    read_register(7'h03, value);
    check(value[8] && !value[9], "STATUS shows BIST busy");
    wait_count = 0;
    while (!ring_irq && wait_count < 10000) begin
      idle(1);
      wait_count++;
    end
    check(ring_irq && bist_done && !bist_refused, "BIST finished with interrupt");

    // Release, then a first-frame write to config
    write_register(7'h01, 16'h0000);
    write_register(7'h06, 16'h2222);
    expect_register(7'h06, 16'h2222, "NCO_INC written after release");
    check(nco_inc == 16'h2222, "core shadow after release");

    // BIST start refused during traffic
    write_register(7'h02, 16'h0001);
    idle(8);
    check(!bist_busy && bist_refused, "BIST refused while running");
    read_register(7'h03, value);
    check(value[13], "STATUS shows bist_refused");

    // Read-channel soft reset
    write_register(7'h01, 16'h0002);
    idle(3);
    check(rc_flush && rc_in_reset && datapath_rst_n, "rc soft reset alone");
    read_register(7'h03, value);
    check(value[12] && !value[11], "STATUS shows rc in reset");
    write_register(7'h01, 16'h0000);
    idle(3);
    check(!rc_flush, "rc soft reset released");

    // 15 clocks of ring_frame do not reset the ring
    write_register(7'h04, 16'h0001);
    ring_frame = 1'b1;
    repeat (15) @(posedge ring_clk);
    #1 ring_frame = 1'b0;
    idle(4);
    check(ring_rst_n, "15-clock frame is no reset");
    expect_register(7'h04, 16'h0001, "IRQ_ENABLE kept");

    // 16 clocks of ring_frame reset the ring alone
    write_register(7'h01, 16'h0001);
    idle(4);
    ring_frame = 1'b1;
    repeat (16) @(posedge ring_clk);
    #1 check(!ring_rst_n, "ring reset by 16-clock frame");
    check(!ring_dout, "ring_dout low in ring reset");
    ring_frame = 1'b0;
    wait_count = 0;
    while (!ring_rst_n && wait_count < 10) begin
      @(posedge ring_clk);
      #1 wait_count++;
    end
    check(wait_count == 3, $sformatf("ring reset released after %0d clocks", wait_count));
    check(core_rst_n, "core untouched by ring reset");

    // First frame in the first clock after the ring reset ends
    transfer({1'b0, 7'h04, 8'h00, 16'h0000}, reply);
    check(reply == 32'h0, "first response after ring reset is zero");
    transfer(32'h0000_0000, reply);
    check(reply == {1'b0, 7'h04, 8'h00, 16'h0000}, "IRQ_ENABLE after ring reset");
    expect_register(7'h01, 16'h0000, "CONTROL after ring reset");
    expect_register(7'h06, 16'd11397, "NCO_INC after ring reset");
    check(nco_inc == 16'd11397 && datapath_rst_n, "core back to defaults after ring reset");
    check(!bist_busy, "no BIST from ring reset");

    // Test mode takes every reset from rst_n
    test_mode = 1'b1;
    #1 check(core_rst_n && datapath_rst_n && rc_rst_n && ring_rst_n && !rc_flush && !core_flush, "test mode resets follow rst_n high");
    rst_n = 1'b0;
    #1 check(!core_rst_n && !datapath_rst_n && !rc_rst_n && !ring_rst_n, "test mode resets follow rst_n low");

    if (errors == 0) $display("BENCH PASS");
    else $error("%0d errors", errors);
    $finish;
  end

endmodule
