// Memory BIST on the whole chip, started and read through the ring

// Read data of two macros, where the faulty run forces stuck bits. NETLIST
// selects the macros' own output pins in a flat netlist.
`ifdef NETLIST
`define LDC_7_READ dut.\core.buffer.ldc_store[7].ram.macro .A_DOUT
`define ERASURE_READ dut.\core.buffer.erasure_store.macro .A_DOUT
`else
`define LDC_7_READ dut.core.buffer.ldc_store[7].ram.macro_dout
`define ERASURE_READ dut.core.buffer.erasure_store.macro_dout
`endif

module chip_bist_tb;

  logic core_clk = 1'b0;
  logic rc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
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

  always #5.714 core_clk = ~core_clk;
  always #7.576 rc_clk = ~rc_clk;
  always #20.0 ring_clk = ~ring_clk;

  altaya_wfd dut (
    .rc_clk, .rc_data (12'h000), .rc_wobble (8'h00),
    .out_clk, .out_data, .out_valid, .out_first, .out_last, .out_erasure, .out_kind,
    .core_clk, .rst_n, .test_mode (1'b0), .scan_en (1'b0),
    .ring_clk, .ring_frame, .ring_din, .ring_dout, .ring_irq
  );

  int errors = 0;
  bit valid_seen = 1'b0;

  always @(posedge core_clk) if (rst_n && out_valid === 1'b1) valid_seen = 1'b1;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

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

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] unused;
    logic [31:0] reply;
    transfer({1'b0, address, 8'h00, 16'h0000}, unused);
    transfer(32'h0000_0000, reply);
    data = reply[15:0];
  endtask

  task automatic run_bist(input string what);
    int wait_count = 0;
    logic [15:0] status;
    write_register(7'h02, 16'h0001);
    read_register(7'h03, status);
    check(status[8] === 1'b1, {what, ": BIST busy"});
    while (ring_irq !== 1'b0 && wait_count < 8000) begin
      @(posedge ring_clk);
      #1 wait_count++;
    end
    check(ring_irq === 1'b0, {what, ": BIST done interrupt"});
    read_register(7'h03, status);
    check(status[9] && !status[8] && status[11], {what, ": STATUS after BIST"});
    $display("%s run: done after %0d ring clocks of waiting, STATUS 0x%04h", what, wait_count, status);
  endtask

  logic [15:0] value;

  initial begin
    #401 rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    #1;
    check(!$isunknown({ring_dout, ring_irq, out_valid, out_first, out_last, out_erasure, out_kind, out_data}),
          "outputs known after reset");

    // Refused while the datapath runs
    write_register(7'h02, 16'h0001);
    read_register(7'h03, value);
    check(value[13] && !value[8] && !value[11], "BIST refused in function");

    // Clean run from soft reset
    write_register(7'h01, 16'h0001);
    write_register(7'h04, 16'h0200);
    run_bist("clean");
    read_register(7'h0A, value);
    $display("clean run: BIST_FAIL 0x%04h", value);
    check(value == 16'h0000, $sformatf("clean BIST_FAIL 0x%04h", value));
    read_register(7'h03, value);
    check(!value[10], "clean bist_fail_any");

    // Stuck bits in LDC half 1 M2 and in the erasure macro
    force `LDC_7_READ[40] = 1'b1;
    force `ERASURE_READ[3] = 1'b0;
    run_bist("faulty");
    release `LDC_7_READ[40];
    release `ERASURE_READ[3];
    read_register(7'h0A, value);
    $display("faulty run: BIST_FAIL 0x%04h", value);
    check(value == 16'h1080, $sformatf("faulty BIST_FAIL 0x%04h", value));
    read_register(7'h03, value);
    check(value[10], "faulty bist_fail_any");

    // Release the datapath
    write_register(7'h01, 16'h0000);
    read_register(7'h03, value);
    check(!value[11] && !value[8], "datapath released after BIST");
    check(!valid_seen, "out_valid stayed low");

    if (errors == 0) $display("BENCH PASS");
    else $error("%0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
