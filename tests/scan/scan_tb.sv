// Scan shift through all eight chains of the stitched netlist, then capture
// patterns whose response comes from the RTL with the same register state
`timescale 1ns/1ps

module scan_tb;

  import scan_chains_pkg::*;

  localparam real CLOCK_PERIOD = 40.0;
  localparam int PAUSE_CYCLES = 8;

  logic core_clk = 1'b0;
  logic rc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic ring_frame = 1'b0;
  logic ring_din = 1'b0;
  logic [11:0] rc_data = '0;
  logic [7:0] rc_wobble = '0;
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
    .core_clk    (core_clk),
    .rc_clk      (rc_clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rc_data     (rc_data),
    .rc_wobble   (rc_wobble),
    .ring_frame  (ring_frame),
    .ring_din    (ring_din),
    .ring_dout   (ring_dout),
    .ring_irq    (ring_irq),
    .out_clk     (out_clk),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_erasure (out_erasure),
    .out_kind    (out_kind)
  );

  // The test clock muxes must hide these
  always #7.5 rc_clk = ~rc_clk;
  always #20.3 ring_clk = ~ring_clk;

  // Stream history, one entry a shift cycle
  logic [7:0] shifted_in [$];
  logic [7:0] shifted_out [$];

  // One shift: sample the chain outputs, drive the inputs, pulse the clock.
  // Unused inputs get random values, which scan_en must keep off the chains.
  task automatic shift(input logic [7:0] bits);
    shifted_out.push_back(out_data);
    shifted_in.push_back(bits);
    rc_data[7:0] = bits;
    rc_data[11:8] = 4'($urandom);
    rc_wobble = 8'($urandom);
    ring_frame = 1'($urandom);
    ring_din = 1'($urandom);
    #(CLOCK_PERIOD / 2);
    core_clk = 1'b1;
    #(CLOCK_PERIOD / 2);
    core_clk = 1'b0;
  endtask

  // Stop the clock on a full load, so that an asynchronous reset has time to act
  task automatic pause();
    #(PAUSE_CYCLES * CLOCK_PERIOD);
  endtask

  // A load of LONGEST bits. After the last shift the flop at position p of
  // chain k holds bit LONGEST - 1 - p of that chain's segment.
  task automatic load(input int kind);
    logic [7:0] segment [];
    segment = new[LONGEST];
    for (int index = 0; index < LONGEST; index++) begin
      segment[index] = 8'($urandom);
    end
    if (kind >= 0) begin
      for (int flop = 0; flop < CONTROL_FLOPS; flop++) begin
        segment[LONGEST - 1 - CONTROL_POSITION[flop]][CONTROL_CHAIN[flop]] = kind[0];
      end
    end
    for (int index = 0; index < LONGEST; index++) begin
      shift(segment[index]);
    end
  endtask

  // Pattern count and the tasks that force the SRAMs' read data, written
  // with the patterns by scripts/scan_capture.py
  `include "capture.svh"

  logic [7:0] capture_in [CAPTURE_PATTERNS * LONGEST];
  logic [CAPTURE_INPUT_BITS-1:0] capture_inputs [CAPTURE_PATTERNS];
  logic [63:0] capture_macro [CAPTURE_PATTERNS];
  logic [7:0] capture_expected [CAPTURE_PATTERNS * LONGEST];

  // One clock with scan_en low, the pattern's inputs held and the SRAMs'
  // read data forced, as in the RTL run that gave the expected response
  task automatic capture(input int pattern);
    {rc_data, rc_wobble, ring_frame, ring_din} = capture_inputs[pattern];
    scan_en = 1'b0;
    macro_force_word = capture_macro[pattern];
    force_macros();
    #(CLOCK_PERIOD / 2);
    core_clk = 1'b1;
    #(CLOCK_PERIOD / 2);
    core_clk = 1'b0;
    release_macros();
    scan_en = 1'b1;
  endtask

  int errors = 0;

  initial begin
    int lag [CHAINS];
    int first_known [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];

    // Flush, random load, both loads of the reset flops, random unload.
    // The reset flops (synchronizers and the ring's soft-reset bits) get 1 and
    // then 0 while the clock stops, because a reset that a scan flop can reach
    // in shift clears its neighbours and shows only as a mismatch at unload.
    for (int index = 0; index < LONGEST + 4; index++) begin
      shift(index % 4 < 2 ? 8'h00 : 8'hff);
    end
    load(-1);
    load(1);
    pause();
    load(0);
    pause();
    load(-1);
    shift(8'h00);

    // Lengths and streams
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      for (int cycle = 0; cycle < shifted_out.size(); cycle++) begin
        if (first_known[chain] < 0 && !$isunknown(shifted_out[cycle][chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (shifted_out[cycle][chain] !== shifted_in[cycle - CHAIN_LENGTH[chain]][chain]) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: cycle %0d out %b, expected %b from cycle %0d", chain, cycle,
                       shifted_out[cycle][chain], shifted_in[cycle - CHAIN_LENGTH[chain]][chain],
                       cycle - CHAIN_LENGTH[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
      $display("chain %0d: length %0d, first known output after %0d shifts, %0d bits compared, %0d mismatches",
               chain, CHAIN_LENGTH[chain], first_known[chain], compared[chain], mismatches[chain]);
      if (first_known[chain] != CHAIN_LENGTH[chain] || mismatches[chain] != 0) begin
        errors++;
      end
    end

    $display("%0d shifts, %0d reset control flops loaded with 1 and with 0", shifted_in.size(), CONTROL_FLOPS);

    // Capture patterns. Each unload shifts the next pattern in.
    begin
      string folder;
      if (!$value$plusargs("capture=%s", folder)) begin
        $fatal(1, "no +capture=FOLDER with the capture patterns");
      end
      $readmemb({folder, "/capture_in.mem"}, capture_in);
      $readmemb({folder, "/capture_inputs.mem"}, capture_inputs);
      $readmemb({folder, "/capture_macro.mem"}, capture_macro);
      $readmemb({folder, "/capture_expected.mem"}, capture_expected);
    end
    for (int index = 0; index < LONGEST; index++) begin
      shift(capture_in[index]);
    end
    for (int pattern = 0; pattern < CAPTURE_PATTERNS; pattern++) begin
      int checked;
      int unknown;
      int wrong;
      checked = 0;
      unknown = 0;
      wrong = 0;
      capture(pattern);
      for (int index = 0; index < LONGEST; index++) begin
        logic [7:0] expected;
        expected = capture_expected[pattern * LONGEST + index];
        for (int chain = 0; chain < CHAINS; chain++) begin
          if ($isunknown(expected[chain])) begin
            unknown++;
          end else begin
            checked++;
            if (out_data[chain] !== expected[chain]) begin
              if (wrong < 4) begin
                $display("capture %0d: chain %0d, position %0d out %b, expected %b", pattern, chain,
                         CHAIN_LENGTH[chain] - 1 - index, out_data[chain], expected[chain]);
              end
              wrong++;
            end
          end
        end
        shift(pattern + 1 < CAPTURE_PATTERNS ? capture_in[(pattern + 1) * LONGEST + index] : 8'($urandom));
      end
      $display("capture %0d: %0d bits compared, %0d unknown in the RTL, %0d mismatches", pattern, checked,
               unknown, wrong);
      if (wrong != 0 || checked == 0) begin
        errors++;
      end
    end

    if (errors != 0) begin
      $error("SCAN FAIL: %0d of %0d chains and capture patterns", errors, CHAINS + CAPTURE_PATTERNS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
