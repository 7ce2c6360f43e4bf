// Control outputs and ring registers known after reset, and ring_irq high, for the RTL or a netlist
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 11.428;
  localparam real RC_PERIOD = 15.151;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 1000.0;
  localparam int CORE_CYCLES_AFTER = 3000;
  localparam int LAST_REGISTER = 'h11;
  localparam logic [15:0] ID_VALUE = 16'h57FD;

  logic core_clk = 1'b0;
  logic rc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RC_PERIOD / 2) rc_clk = ~rc_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Random channel data, changed away from the sampling edge
  always @(negedge rc_clk) begin
    rc_data <= 12'($urandom);
    rc_wobble <= 8'($urandom);
  end

  // Unknown outputs, counted once the reset has been asserted. out_data is
  // left out, because a row never written reads as undefined data.
  logic checking = 1'b0;
  int samples = 0;
  int unknown [string];

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        $display("%0.1f ns: %s is unknown", $realtime, name);
      end
      unknown[name]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      expect_known("out_valid", out_valid);
      expect_known("out_first", out_first);
      expect_known("out_last", out_last);
      expect_known("out_kind", out_kind);
      expect_known("out_erasure", out_erasure);
      expect_known("out_clk", out_clk);
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      expect_known("out_clk", out_clk);
    end
  end

  // ring_irq is active low, and IRQ_ENABLE keeps its reset value of 0
  int not_high [string];

  task automatic expect_high(input string name, input logic value);
    if (value !== 1'b1) begin
      if (!not_high.exists(name)) begin
        not_high[name] = 0;
        $display("%0.1f ns: %s reads %b, 1 expected", $realtime, name, value);
      end
      not_high[name]++;
    end
  endtask

  always @(negedge ring_clk) begin
    if (checking) begin
      expect_known("ring_dout", ring_dout);
      expect_known("ring_irq", ring_irq);
      expect_high("ring_irq", ring_irq);
    end
  end

  // One ring frame out, the previous frame's response back. Inputs change a
  // quarter period after the rising edge and ring_dout is read at the falling
  // edge, away from the edge that the ring uses.
  task automatic ring_frame_shift(input logic [31:0] command, output logic [31:0] response);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4);
      ring_frame = (bit_index == 31);
      ring_din = command[bit_index];
      @(negedge ring_clk);
      response[bit_index] = ring_dout;
    end
  endtask

  int errors = 0;

  initial begin
    logic [31:0] response;
    logic [31:0] command;

    // Reset from an unknown start, before the first clock edge, so that no
    // assertion in the RTL sees the unknown state with its reset inactive
    #1;
    rst_n = 1'b0;
    #(2 * RING_PERIOD);
    checking = 1'b1;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    rst_n = 1'b1;

    // Every register through the ring. The response to each read arrives in
    // the next frame, and one more read of ID collects the last.
    repeat (8) @(posedge ring_clk);
    for (int address = 0; address <= LAST_REGISTER + 1; address++) begin
      command = {1'b0, 7'(address > LAST_REGISTER ? 0 : address), 8'h00, 16'h0000};
      ring_frame_shift(command, response);
      if (address > 0) begin
        if ($isunknown(response)) begin
          $display("register %02h reads %b", address - 1, response[15:0]);
          errors++;
        end else if (response[30:24] != 7'(address - 1)) begin
          $display("register %02h answered with the header %h", address - 1, response[31:16]);
          errors++;
        end else if (address == 1 && response[15:0] != ID_VALUE) begin
          $display("ID reads %h", response[15:0]);
          errors++;
        end
      end
    end
    ring_frame = 1'b0;
    ring_din = 1'b0;

    // Long enough for the cluster store to finish clearing
    repeat (CORE_CYCLES_AFTER) @(posedge core_clk);

    foreach (unknown[name]) begin
      $display("%s unknown in %0d samples", name, unknown[name]);
      errors++;
    end
    foreach (not_high[name]) begin
      $display("%s low or unknown in %0d samples", name, not_high[name]);
      errors++;
    end
    $display("%0d core cycles checked, %0d registers read", samples, LAST_REGISTER + 1);
    if (errors != 0) begin
      $error("RESET FAIL: %0d findings", errors);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
