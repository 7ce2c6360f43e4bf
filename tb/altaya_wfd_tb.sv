// Top-level testbench of altaya_wfd, one run per +test=NAME
`timescale 1ns / 1ps

module altaya_wfd_tb;

  localparam int STIM_DEPTH = 1 << 19;
  localparam int EXPECT_DEPTH = 1 << 19;
  localparam int PARAM_DEPTH = 64;
  localparam int ERROR_LIMIT = 20;

  // Register map
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_COMMAND = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_FLYWHEEL = 7'h05;
  localparam logic [6:0] ADDR_NCO_INC = 7'h06;
  localparam logic [6:0] ADDR_LOOP_GAIN = 7'h07;
  localparam logic [6:0] ADDR_ADIP_HI = 7'h08;
  localparam logic [6:0] ADDR_ADIP_LO = 7'h09;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h0A;
  localparam logic [6:0] ADDR_CLUSTERS_OUT = 7'h0B;
  localparam logic [6:0] ADDR_CLUSTERS_DROPPED = 7'h0C;
  localparam logic [6:0] ADDR_ILLEGAL_RUNS = 7'h0D;
  localparam logic [6:0] ADDR_OFFERED_HI = 7'h0E;
  localparam logic [6:0] ADDR_ACCEPTED_HI = 7'h10;

  // STATUS bits
  localparam int WOBBLE_LOCKED = 0;
  localparam int FRAME_LOCKED = 2;
  localparam int CLUSTER_ALIGNED = 3;
  localparam int ADIP_WORD_SEEN = 4;
  localparam int FIFO_OVERFLOW = 5;
  localparam int CLUSTER_OVERRUN = 6;
  localparam int ILLEGAL_RUN_SEEN = 7;
  localparam int BIST_BUSY = 8;
  localparam int BIST_DONE = 9;
  localparam int BIST_FAIL_ANY = 10;
  localparam int CORE_IN_RESET = 11;
  localparam int RC_IN_RESET = 12;
  localparam int BIST_REFUSED = 13;

  // Parameter file slots
  localparam int PARAM_STIM_COUNT = 0;
  localparam int PARAM_EXPECT_COUNT = 1;
  localparam int PARAM_CLUSTERS_OUT = 2;
  localparam int PARAM_CLUSTERS_DROPPED = 3;
  localparam int PARAM_COAST = 4;
  localparam int PARAM_ILLEGAL_RUNS = 5;
  localparam int PARAM_FILL_END = 17;
  localparam int PARAM_ADIP_WORDS = 9;
  localparam int PARAM_ADIP_LAST = 11;
  localparam int PARAM_ADIP_LAST_LINE = 12;
  localparam int PARAM_WORD_ADDRESS = 24;
  localparam int PARAM_WORD_END = 25;
  localparam int PARAM_BREAK_FIRST = 40;
  localparam int PARAM_BREAK_LAST = 41;
  localparam int PARAM_RESUME_FIRST = 42;
  localparam int PARAM_RESUME_LAST = 43;
  localparam int PARAM_CORE_PERIOD_PS = 44;
  localparam int PARAM_LAST_CODE_ENTRY = 45;
  localparam int LISTED_WORDS = 8;
  localparam int CLUSTER_BYTES = 76880;

  // Register defaults
  localparam logic [15:0] ID_VALUE = 16'h57FD;
  localparam logic [15:0] COAST_DEFAULT = 16'd3;
  localparam logic [15:0] NCO_INC_DEFAULT = 16'd11397;
  localparam logic [15:0] LOOP_GAIN_DEFAULT = 16'h0055;

  // Clocks and ports
  real core_period_ns = 11.428;
  real rc_period_ns = 15.151;
  real ring_period_ns = 40.0;
  bit rc_clk_enable = 1'b1;
  bit core_clk_enable = 1'b1;

  logic core_clk = 1'b0;
  logic rc_gated = 1'b0;
  logic rc_train = 1'b0;
  wire rc_clk = rc_gated | rc_train;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] rc_data = '0;
  logic [7:0] rc_wobble = '0;
  logic ring_frame = 1'b0;
  logic ring_din = 1'b0;

  wire out_clk;
  wire [7:0] out_data;
  wire out_valid;
  wire out_first;
  wire out_last;
  wire out_erasure;
  wire out_kind;
  wire ring_dout;
  wire ring_irq;  // active low

  altaya_wfd dut (
    .rc_clk      (rc_clk),
    .rc_data     (rc_data),
    .rc_wobble   (rc_wobble),
    .out_clk     (out_clk),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_erasure (out_erasure),
    .out_kind    (out_kind),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ring_clk    (ring_clk),
    .ring_frame  (ring_frame),
    .ring_din    (ring_din),
    .ring_dout   (ring_dout),
    .ring_irq    (ring_irq)
  );

  int error_count = 0;
  string test_name = "ring";

  // Clock generators, started at different phases
  initial begin
    #3.1;
    forever begin
      core_clk = core_clk_enable;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #7.3;
    forever begin
      rc_gated = rc_clk_enable;
      #(rc_period_ns / 2.0);
      rc_gated = 1'b0;
      #(rc_period_ns / 2.0);
    end
  end

  // Second read-channel clock, started at a chosen time by the paired runs.
  // Its period is 15.150 ns rather than 15.151 so that 25.25 ns is exactly
  // five thirds of it, and the core's pairing then repeats without drift.
  real train_period_ns = 15.15;
  bit train_run = 1'b0;

  initial begin
    forever begin
      wait (train_run);
      rc_train = 1'b1;
      #(train_period_ns / 2.0);
      rc_train = 1'b0;
      #(train_period_ns / 2.0);
    end
  end

  // Entries written and core cycles that saw at least one
  int rc_edge_count = 0;
  int window_edges = 0;
  int busy_windows = 0;
  int crowded_windows = 0;

  always @(posedge rc_clk) begin
    rc_edge_count++;
    window_edges++;
  end

  always @(posedge core_clk) begin
    if (window_edges > 0)
      busy_windows++;
    if (window_edges > 2)
      crowded_windows++;
    window_edges = 0;
  end

  initial begin
    #11.9;
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // Case files from the reference model
  logic [19:0] stimulus [0:STIM_DEPTH-1];
  logic [15:0] expected [0:EXPECT_DEPTH-1];
  logic [31:0] params [0:PARAM_DEPTH-1];
  int stim_count = 0;
  int expect_count = 0;
  int stop_count = 0;

  // A case may share its stimulus and expected bytes with another one
  task automatic load_expected(input string name, input string expected_name = "");
    if (expected_name == "")
      expected_name = name;
    $readmemh({"tests/cases/", expected_name, "_expected.hex"}, expected);
    // A case file may stop short of the last slot, whose value is then zero
    foreach (params[slot])
      params[slot] = '0;
    $readmemh({"tests/cases/", name, "_parameters.hex"}, params);
    stim_count = int'(params[PARAM_STIM_COUNT]);
    expect_count = int'(params[PARAM_EXPECT_COUNT]);
    stop_count = expect_count;
  endtask

  task automatic load_case(input string name, input string stimulus_name = "", input string expected_name = "");
    if (stimulus_name == "")
      stimulus_name = name;
    $readmemh({"tests/cases/", stimulus_name, "_stimulus.hex"}, stimulus);
    load_expected(name, expected_name);
    $display("case %s: %0d stimulus lines, %0d expected bytes", name, stim_count, expect_count);
  endtask

  // Read-channel stimulus, launched on the falling edge of rc_clk. A launch
  // of its own just after the rising edge costs a time step per entry, about
  // a tenth of a run's time.
  bit stim_running = 1'b0;
  int stim_index = 0;

  initial begin
    forever begin
      @(posedge rc_clk);
      @(negedge rc_clk);
      if (stim_running && stim_index < stim_count) begin
        {rc_data, rc_wobble} = stimulus[stim_index];
        stim_index++;
      end else begin
        rc_data = '0;
        rc_wobble = '0;
      end
    end
  end

  task automatic wait_line(input int line);
    wait (stim_index >= line);
  endtask

  `include "ring_access.svh"

  // Output bus check
  // The bus is sampled at the falling edge of out_clk, which gives the
  // values that the next rising edge captures without racing the launch.
  bit compare_enable = 1'b0;
  bit hold_low = 1'b0;
  int expect_index = 0;
  int cycle_count = 0;

  function automatic string describe(input logic [15:0] entry);
    return $sformatf("data %h erasure %b last %b first %b kind %b", entry[7:0], entry[8], entry[9], entry[10], entry[11]);
  endfunction

  int idle_cycles = 0;

  always @(negedge out_clk) begin
    if (rst_n === 1'b1) begin
      cycle_count++;
      idle_cycles = (out_valid === 1'b1) ? 0 : idle_cycles + 1;
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        $display("MISMATCH out_valid is %b at cycle %0d", out_valid, cycle_count);
        error_count++;
      end
      if (out_valid === 1'b1) begin
        if (hold_low) begin
          $display("MISMATCH out_valid high during core reset at cycle %0d", cycle_count);
          error_count++;
        end else if (compare_enable) begin
          check_byte();
        end
      end
    end
  end

  // The data of an erased byte is not compared, because a row that never
  // arrived leaves the half's old contents in place.
  task automatic check_byte();
    logic [15:0] seen;
    logic [15:0] want;
    logic [15:0] mask;

    seen = {4'b0000, out_kind, out_first, out_last, out_erasure, out_data};
    if (expect_index >= expect_count) begin
      $display("MISMATCH byte %0d beyond the %0d expected: seen %s", expect_index, expect_count, describe(seen));
      error_count++;
    end else begin
      want = expected[expect_index];
      mask = want[8] ? 16'h0F00 : 16'h0FFF;
      if (((seen ^ want) & mask) !== 16'h0000) begin
        $display("MISMATCH byte %0d: expected %s, seen %s", expect_index, describe(want), describe(seen));
        error_count++;
      end
    end
    expect_index++;
  endtask

  // Stop early once the log is long enough to diagnose
  always @(error_count) begin
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $error("too many mismatches");
      $finish;
    end
  end

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  task automatic fail(input string what);
    $display("MISMATCH %s", what);
    error_count++;
  endtask

  // Watchdog, set per run
  real watchdog_ns = 1.0e6;

  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
    $error("watchdog");
    $finish;
  end

  // Waits
  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_bytes(input int count);
    wait (expect_index >= count);
  endtask

  task automatic wait_status(input int status_bit, input logic level, input int attempts, input string what);
    logic [15:0] status;

    for (int attempt = 0; attempt < attempts; attempt++) begin
      ring_read(ADDR_STATUS, status);
      if (status[status_bit] === level)
        return;
    end
    fail($sformatf("%s: STATUS bit %0d never became %b", what, status_bit, level));
  endtask

  task automatic expect_status(input int status_bit, input logic level, input string what);
    logic [15:0] status;

    ring_read(ADDR_STATUS, status);
    if (status[status_bit] !== level)
      fail($sformatf("%s: STATUS %h, bit %0d should be %b", what, status, status_bit, level));
  endtask

  // Core soft reset through CONTROL, holding the bus check meanwhile
  task automatic core_soft_reset(input bit active);
    logic [15:0] control;

    ring_read(ADDR_CONTROL, control);
    control[0] = active;
    if (active) begin
      ring_write(ADDR_CONTROL, control);
      wait_status(CORE_IN_RESET, 1'b1, 4, "core soft reset");
      hold_low = 1'b1;
    end else begin
      hold_low = 1'b0;
      ring_write(ADDR_CONTROL, control);
    end
  endtask

  task automatic rc_soft_reset(input bit active);
    logic [15:0] control;

    ring_read(ADDR_CONTROL, control);
    control[1] = active;
    ring_write(ADDR_CONTROL, control);
  endtask

  // Power-on reset, released away from every clock edge
  task automatic power_on_reset();
    rst_n = 1'b0;
    #(10.0 * ring_period_ns + 1.7);
    rst_n = 1'b1;
    ring_idle(4);
    core_cycles(8);
  endtask

  // Stream a case, comparing its first `limit` expected bytes (0 for all)
  task automatic stream_case(input string name, input int limit, input string stimulus_name = "",
                             input string expected_name = "");
    load_case(name, stimulus_name, expected_name);
    if (limit > 0 && limit < expect_count)
      stop_count = limit;
    expect_index = 0;
    compare_enable = 1'b1;
    stim_running = 1'b1;
  endtask

  // A half still being read out goes on after the last stimulus line, so
  // the bench waits until the bus has been idle for a while.
  task automatic finish_stream(input string what);
    fork
      wait_bytes(stop_count);
      begin
        wait_line(stim_count);
        core_cycles(10);
        wait (idle_cycles > 5000);
      end
    join_any
    disable fork;
    if (expect_index < stop_count)
      fail($sformatf("%s: %0d of %0d expected bytes seen when the output stopped", what, expect_index, stop_count));
  endtask

  `include "altaya_wfd_runs.svh"
  `include "paired_runs.svh"
  `include "fault_runs.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (test_name == "overflow")
      core_period_ns = 3.0 * core_period_ns;
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    set_watchdog();
    $display("test %s, core_clk period %0.3f ns", test_name, core_period_ns);

    power_on_reset();

    case (test_name)
      "workload":   run_workload();
      "bist":       run_bist();
      "reset":      run_reset();
      "slow":       run_slow();
      "coast":      run_coast();
      "adip":       run_adip();
      "seek":       run_seek();
      "overflow":   run_overflow();
      "ring":       run_ring();
      "break":      run_break();
      "faults":     run_faults();
      default:      fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule
