// Offered cycles, accepted entries and the ADIP word-seen flag
module entry_counters #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] entry_valid,
  input  logic [LANES-1:0] entry_accepted,
  input  logic             adip_word_valid,
  output logic [31:0]      offered_count,
  output logic [31:0]      accepted_count,
  output logic             adip_word_seen
);

  if (LANES != 1 && LANES != 2) begin : g_lanes_illegal
    $error("entry_counters: LANES must be 1 or 2");
  end

  // The accepted entries are counted one cycle late, from a register of their own, so
  // that the count's carry chain starts next to it and not on the FIFO's valid nets,
  // which reach most of the core.
  logic [LANES-1:0] accepted_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered_count  <= '0;
      accepted_count <= '0;
      accepted_taken <= '0;
      adip_word_seen <= 1'b0;
    end else begin
      if (|entry_valid) begin
        offered_count <= offered_count + 32'd1;
      end
      accepted_taken <= entry_accepted;
      accepted_count <= accepted_count + 32'($countones(accepted_taken));
      if (adip_word_valid) begin
        adip_word_seen <= 1'b1;
      end
    end
  end

endmodule
