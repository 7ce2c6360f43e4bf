// Unit testbench of rc_fifo: tag order across lanes, slow and fast core clocks, resets of each side alone
`timescale 1ps/1ps

module rc_fifo_tb #(
  parameter int LANES = 2
);

  localparam int RC_HALF_PS   = 7576;
  localparam int FAST_HALF_PS = 5714;
  localparam int TAGS         = 1 << 20;

  // With one lane a 40 MHz core can't keep up with 66 MHz, so that lane count stays at 87.5 MHz.
  localparam int SLOW_HALF_PS = LANES == 2 ? 12500 : FAST_HALF_PS;

  logic                   rc_clk = 1'b0;
  logic                   core_clk = 1'b0;
  logic                   rc_rst_n = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   rc_flush = 1'b0;
  logic                   core_flush = 1'b0;
  logic [19:0]            tag = '0;
  logic                   overflow;
  logic [LANES-1:0]       entry_valid;
  logic [LANES-1:0][11:0] entry_bits;
  logic [LANES-1:0][7:0]  entry_wobble;
  logic                   rd_running;

  int unsigned seed = 1;
  int          core_half_ps = FAST_HALF_PS;
  int          errors = 0;

  rc_fifo #(.LANES(LANES)) dut (
    .rc_clk       (rc_clk),
    .rc_rst_n     (rc_rst_n),
    .rc_flush     (rc_flush),
    .rc_data      (tag[19:8]),
    .rc_wobble    (tag[7:0]),
    .overflow     (overflow),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_flush   (core_flush),
    .entry_valid  (entry_valid),
    .entry_bits   (entry_bits),
    .entry_wobble (entry_wobble),
    .rd_running   (rd_running)
  );

  // Clocks
  initial begin
    #(RC_HALF_PS / 3);
    forever #(RC_HALF_PS) rc_clk = ~rc_clk;
  end

  initial begin
    #($urandom(seed) % 15000);
    forever #(core_half_ps) core_clk = ~core_clk;
  end

  // Stimulus bookkeeping
  longint drive_time [TAGS];
  bit     dropped [TAGS];
  bit     optional [TAGS];
  bit     delivered [TAGS];
  bit     flush_before;

  always @(posedge rc_clk) begin
    tag <= tag + 20'd1;
    drive_time[tag + 20'd1] <= $time;
    dropped[tag - 20'd1] <= rc_flush;
    optional[tag - 20'd1] <= flush_before && !rc_flush;
    flush_before <= rc_flush;
  end

  // Delivery checks, lane 0 first
  // Taken between edges, since the outputs and the read state are registers of the same edge.
  longint      core_flush_start = 0;
  bit          after_core_flush = 1'b0;
  bit          gap_allowed = 1'b1;
  bit          overflow_allowed = 1'b0;
  logic [19:0] last_tag = '0;
  bit          any_delivered = 1'b0;
  int          delivered_count = 0;
  int          first_cycle_delivered = 0;
  int          pair_cycles = 0;
  int          single_cycles = 0;
  int          one_then_two = 0;
  bit          single_before = 1'b0;

  always @(negedge core_clk) begin
    if (LANES == 2 && entry_valid[LANES-1] && !entry_valid[0]) begin
      $error("lane 1 valid without lane 0");
      errors++;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (entry_valid[lane]) begin
        automatic logic [19:0] got = {entry_bits[lane], entry_wobble[lane]};

        if (!rd_running) begin
          $error("entry offered while read side not running");
          errors++;
        end
        if (delivered[got]) begin
          $error("tag %0d delivered twice", got);
          errors++;
        end
        if (any_delivered && got <= last_tag) begin
          $error("tag %0d in lane %0d after %0d", got, lane, last_tag);
          errors++;
        end
        if (any_delivered && got != last_tag + 20'd1 && !gap_allowed) begin
          $error("tags %0d to %0d lost without a reset or overflow", last_tag + 20'd1, got - 20'd1);
          errors++;
        end
        if (dropped[got]) begin
          $error("tag %0d was written during a read-channel flush", got);
          errors++;
        end
        if (after_core_flush && drive_time[got] < core_flush_start) begin
          $error("stale tag %0d from before the core flush", got);
          errors++;
        end
        if (optional[got]) begin
          first_cycle_delivered++;
        end

        delivered[got] = 1'b1;
        last_tag = got;
        any_delivered = 1'b1;
        gap_allowed = 1'b0;
        after_core_flush = 1'b0;
        delivered_count++;
      end
    end

    if (&entry_valid && LANES == 2) begin
      pair_cycles++;
      if (single_before) begin
        one_then_two++;
      end
    end else if (entry_valid[0]) begin
      single_cycles++;
    end
    single_before = entry_valid == LANES'(1);

    if (core_flush && !after_core_flush) begin
      core_flush_start = $time;
      after_core_flush = 1'b1;
    end
    if (core_flush || rc_flush || !rd_running || overflow_allowed) begin
      gap_allowed = 1'b1;
    end
  end

  // Overflow may only come from a slow core
  always @(posedge rc_clk) begin
    if (rc_rst_n && overflow && !overflow_allowed) begin
      $error("overflow set without a full FIFO");
      errors++;
    end
  end

  // Resets of one side
  // The flushes change on the falling edge. Driven on the rising edge, Verilator let the FIFO's state
  // and its entry registers see different values of core_flush at that edge.
  task automatic flush_core(input int cycles);
    @(negedge core_clk);
    core_flush <= 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_flush <= 1'b0;
  endtask

  task automatic flush_rc(input int cycles);
    @(negedge rc_clk);
    rc_flush <= 1'b1;
    repeat (cycles) @(negedge rc_clk);
    rc_flush <= 1'b0;
  endtask

  // Waits for a pair on the read side, so that a flush lands with one in flight
  task automatic wait_for_pair();
    if (LANES == 2) begin
      for (int cycle = 0; cycle < 200 && !(&entry_valid); cycle++) begin
        @(posedge core_clk);
      end
    end
  endtask

  task automatic expect_traffic(input string label);
    int start_count;
    start_count = delivered_count;
    repeat (400) @(posedge core_clk);
    if (delivered_count - start_count < 200) begin
      $error("%s: traffic did not resume (%0d entries)", label, delivered_count - start_count);
      errors++;
    end
  endtask

  initial begin
    int pairs_start;
    int cycles_start;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("rc_fifo_tb LANES %0d seed %0d", LANES, seed);

    #(40000 + $urandom % 20000);
    rc_rst_n = 1'b1;
    #($urandom % 20000);
    core_rst_n = 1'b1;
    expect_traffic("start");

    // Slow core: pairs in about two cycles of three
    core_half_ps = SLOW_HALF_PS;
    expect_traffic("slow core");
    pairs_start = pair_cycles;
    cycles_start = pair_cycles + single_cycles;
    repeat (600) @(posedge core_clk);
    $display("slow core: %0d pairs in %0d cycles with entries", pair_cycles - pairs_start,
             pair_cycles + single_cycles - cycles_start);
    if (LANES == 2 && (pair_cycles - pairs_start) * 2 < (pair_cycles + single_cycles - cycles_start)) begin
      $error("slow core took too few pairs");
      errors++;
    end

    // Resets of each side with a pair in flight
    for (int round = 0; round < 12; round++) begin
      repeat ($urandom % 50) @(posedge core_clk);
      wait_for_pair();
      if ($urandom % 2) begin
        flush_core(2 + $urandom % 40);
        expect_traffic("core flush");
      end else begin
        flush_rc(1 + $urandom % 30);
        expect_traffic("read-channel flush");
      end
    end

    // Fast core with bursts of pairs after short dips of the core clock
    core_half_ps = FAST_HALF_PS;
    expect_traffic("fast core");
    for (int burst = 0; burst < 10; burst++) begin
      core_half_ps = LANES == 2 ? 16667 : FAST_HALF_PS;
      repeat (4 + $urandom % 8) @(posedge core_clk);
      core_half_ps = FAST_HALF_PS;
      repeat (20 + $urandom % 40) @(posedge core_clk);
    end
    for (int round = 0; round < 6; round++) begin
      repeat ($urandom % 50) @(posedge core_clk);
      if ($urandom % 2) begin
        flush_core(2 + $urandom % 40);
        expect_traffic("core flush, fast core");
      end else begin
        flush_rc(1 + $urandom % 30);
        expect_traffic("read-channel flush, fast core");
      end
    end

    // Both at once, then each during the other's recovery
    fork
      flush_core(20);
      flush_rc(15);
    join
    expect_traffic("both flushed");
    flush_rc(5);
    repeat (3) @(posedge core_clk);
    flush_core(3);
    expect_traffic("overlapping flushes");

    // Slower core than two lanes can serve fills the FIFO, the read-channel flush clears the flag
    overflow_allowed = 1'b1;
    core_half_ps = 20000;
    repeat (200) @(posedge rc_clk);
    if (!overflow) begin
      $error("overflow not set by a full FIFO");
      errors++;
    end
    core_half_ps = FAST_HALF_PS;
    flush_rc(4);
    @(posedge rc_clk);
    if (overflow) begin
      $error("overflow not cleared by the flush");
      errors++;
    end
    repeat (6) @(posedge rc_clk);
    overflow_allowed = 1'b0;
    expect_traffic("after overflow");

    $display("delivered %0d entries in %0d single and %0d pair cycles, %0d pairs right after a single",
             delivered_count, single_cycles, pair_cycles, one_then_two);
    $display("%0d entries written in the first cycle after a read-channel flush", first_cycle_delivered);
    if (LANES == 2 && one_then_two == 0) begin
      $error("the FIFO never offered one entry and then two");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1_000_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
