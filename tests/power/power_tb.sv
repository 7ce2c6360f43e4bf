// Switching activity of the netlist for the power and IR checks
`timescale 1ns/1ps

module power_tb;

  localparam int STIM_DEPTH = 1 << 19;
  localparam int PARAM_DEPTH = 64;
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_COMMAND = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam int BIST_BUSY = 8;

  real core_period_ns = 11.428;
  real rc_period_ns = 15.151;
  real ring_period_ns = 40.0;

  logic core_clk = 1'b0;
  logic rc_clk = 1'b0;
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
  wire ring_irq;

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

  `include "ring_access.svh"

  // Clocks at the testbench's phases
  initial begin
    #3.1;
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #7.3;
    forever begin
      rc_clk = 1'b1;
      #(rc_period_ns / 2.0);
      rc_clk = 1'b0;
      #(rc_period_ns / 2.0);
    end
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

  // Read-channel stream of the workload case
  logic [19:0] stimulus [0:STIM_DEPTH-1];
  logic [31:0] params [0:PARAM_DEPTH-1];
  int stim_count = 0;
  int stim_index = 0;
  bit stim_running = 1'b0;

  initial begin
    forever begin
      @(posedge rc_clk);
      #1;
      if (stim_running && stim_index < stim_count) begin
        {rc_data, rc_wobble} = stimulus[stim_index];
        stim_index++;
      end else begin
        rc_data = '0;
        rc_wobble = '0;
      end
    end
  end

  // Output bus and FIFO traffic inside the window
  bit in_window = 1'b0;
  int window_cycles = 0;
  int valid_cycles = 0;
  int window_entries = 0;

  always @(negedge core_clk) begin
    if (in_window) begin
      window_cycles++;
      if (out_valid === 1'b1)
        valid_cycles++;
    end
  end

  always @(posedge rc_clk) begin
    if (in_window && stim_running && stim_index < stim_count)
      window_entries++;
  end

  task automatic ring_status(output logic [15:0] status);
    ring_read(ADDR_STATUS, status);
  endtask

  // One window of the dump, from start_ns to start_ns + length_ns
  task automatic dump_window(input string file, input real start_ns, input real length_ns);
    if ($realtime < start_ns)
      #(start_ns - $realtime);
    $display("window %0.1f ns to %0.1f ns", $realtime, $realtime + length_ns);
    $dumpfile(file);
    $dumpvars(1, dut);
    in_window = 1'b1;
    #(length_ns);
    $dumpoff;
    in_window = 1'b0;
    $display("window: %0d core cycles, out_valid high in %0d, %0d read-channel entries", window_cycles,
             valid_cycles, window_entries);
  endtask

  string workload = "workload";
  string vcd_file = "power.vcd";
  real start_ns = 1.5e6;
  real length_ns = 4.0e4;

  initial begin
    logic [15:0] status;

    void'($value$plusargs("workload=%s", workload));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("start_ns=%f", start_ns));
    void'($value$plusargs("length_ns=%f", length_ns));

    // Power-on reset, released away from every clock edge
    rst_n = 1'b0;
    #(10.0 * ring_period_ns + 1.7);
    rst_n = 1'b1;
    ring_idle(4);

    if (workload == "read") begin
      $readmemh("tests/cases/workload_stimulus.hex", stimulus);
      $readmemh("tests/cases/workload_parameters.hex", params);
      stim_count = int'(params[0]);
      stim_running = 1'b1;
      dump_window(vcd_file, start_ns, length_ns);
      if (valid_cycles < window_cycles * 9 / 10 || window_entries < window_cycles / 2) begin
        $display("POWER FAIL the window does not hold a read-out beside a fill");
        $finish;
      end

    // BIST from the core soft reset, dumped from start_ns after the status read
    end else if (workload == "bist") begin
      ring_write(ADDR_CONTROL, 16'h0001);
      ring_write(ADDR_COMMAND, 16'h0001);
      ring_status(status);
      if (status[BIST_BUSY] !== 1'b1) begin
        $display("POWER FAIL BIST did not start, STATUS %h", status);
        $finish;
      end
      // The run ends with the window, because the dump would otherwise go on
      // to the end of the run and dilute the activity. The IR check counts
      // the macros that access in every cycle of the window instead.
      dump_window(vcd_file, $realtime + start_ns, length_ns);

    end else begin
      $display("POWER FAIL unknown workload %s", workload);
      $finish;
    end

    $display("POWER PASS");
    $finish;
  end

endmodule
