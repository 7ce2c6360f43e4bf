// March C- on the BIS wrapper with a stuck cell in the macro's array
`timescale 1ns / 1ps

module bis_fault_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #5.714 clk = ~clk;

  logic busy;
  logic done;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [10:0] bist_addr;
  logic bist_background;
  logic bist_compare;
  logic bist_expect;
  logic bist_fail_clear;
  logic bist_fail;
  logic fail_any;

  mbist sequencer (
    .clk, .rst_n, .start, .soft_reset_active (1'b1), .busy, .done, .finished (), .refused (),
    .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_background,
    .bist_compare, .bist_expect, .bist_fail_clear, .bist_fail ({2'b00, bist_fail, 10'h000}),
    .fail_any
  );

  logic [31:0] read_data;

  sram_512x32 bis (
    .clk, .rst_n, .scan_en (1'b0), .read_enable (1'b0), .write_enable (1'b0),
    .address ('0), .write_data ('0), .write_mask ('0), .read_data,
    .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_background,
    .bist_compare, .bist_expect, .bist_fail_clear, .bist_fail
  );

  // Stuck cell
  // The model has no faults of its own, so the cell is set back after every
  // clock edge, before the next access can read it.
  logic stuck = 1'b0;
  logic [8:0] stuck_address;
  int stuck_bit;
  logic stuck_value;

  always @(negedge clk) begin
    if (stuck) begin
      bis.macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_address][stuck_bit] = stuck_value;
    end
  end

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic run_bist(input bit expected_fail, input string what);
    int cycles = 0;
    @(negedge clk) start = 1'b1;
    @(negedge clk) start = 1'b0;
    while (!done && cycles < 30000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (2) @(posedge clk);
    check(done && !busy, {what, ": BIST finished"});
    check(bist_fail == expected_fail, $sformatf("%s: BIS fail flag %b", what, bist_fail));
    check(fail_any == expected_fail, $sformatf("%s: fail_any %b", what, fail_any));
    $display("%s: fail flag %b after %0d cycles", what, bist_fail, cycles);
  endtask

  task automatic inject(input logic [8:0] address, input int bit_index, input logic value);
    stuck_address = address;
    stuck_bit     = bit_index;
    stuck_value   = value;
    stuck         = 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    run_bist(1'b0, "clean macro");

    inject(9'd300, 17, 1'b0);
    run_bist(1'b1, "cell 300 bit 17 stuck at 0");

    inject(9'd0, 0, 1'b1);
    run_bist(1'b1, "cell 0 bit 0 stuck at 1");

    inject(9'd511, 31, 1'b1);
    run_bist(1'b1, "cell 511 bit 31 stuck at 1");

    stuck = 1'b0;
    run_bist(1'b0, "clean macro again");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
