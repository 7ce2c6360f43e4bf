// The BIST done pulse reaches the cluster buffer only while its reset is held
module done_in_reset_check (
  input logic        rc_clk,
  input logic [11:0] rc_data,
  input logic [7:0]  rc_wobble,
  input logic        core_clk,
  input logic        rst_n,
  input logic        ring_clk,
  input logic        ring_frame,
  input logic        ring_din
);

`ifdef TEST_MODE
  localparam logic TEST_MODE_VALUE = 1'b1;
`else
  localparam logic TEST_MODE_VALUE = 1'b0;
`endif

  logic init = 1'b1;

  always_ff @(posedge core_clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (!rst_n);
    end
  end

  wfd_core core (
    .rc_clk, .rc_data, .rc_wobble, .core_clk, .rst_n, .ring_clk, .ring_frame, .ring_din,
    .test_mode (TEST_MODE_VALUE), .scan_en (1'b0),
    .out_clk (), .out_data (), .out_valid (), .out_first (), .out_last (), .out_erasure (),
    .out_kind (), .ring_dout (), .ring_irq ()
  );

  // The second assertion is the sequencer invariant that lets induction close
  always_comb begin
    assert (!(core.buffer.bist_done && core.buffer.rst_n));
    assert (core.bist.state == 3'd0 || core.bist.busy);
  end

endmodule
