// ADIP demodulator.
// We sum the loop's in-phase and second-harmonic products over each wobble, from one phase wrap to the
// next, taking up to two samples a cycle, and report both sums when the wobble ends. A wrap in lane 1
// closes the wobble after lane 0's sample is added. A wobble is an MSK wobble when its in-phase sum is
// negative by more than half the running mean of the plain wobbles, which makes the decision follow the
// signal amplitude.
module adip_demod #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       wob_valid,
  input  logic [LANES-1:0]       wob_wrap,
  input  logic [LANES-1:0][15:0] wob_inphase,
  input  logic [LANES-1:0][15:0] wob_harmonic,

  output logic                   wobble_valid,
  output logic                   wobble_msk,
  output logic signed [15:0]     wobble_harmonic
);

  localparam int SUM_BITS = 19;

  if (LANES != 1 && LANES != 2) begin : g_lanes_illegal
    $error("adip_demod: LANES must be 1 or 2");
  end

  logic signed [SUM_BITS-1:0] inphase_sum;
  logic signed [SUM_BITS-1:0] harmonic_sum;
  logic signed [SUM_BITS-1:0] inphase_running;
  logic signed [SUM_BITS-1:0] harmonic_running;
  logic signed [SUM_BITS-1:0] inphase_closing;
  logic signed [SUM_BITS-1:0] harmonic_closing;
  logic                       wobble_end;
  logic                       wobble_open;
  logic signed [SUM_BITS-1:0] plain_mean;
  logic signed [SUM_BITS-1:0] msk_threshold;
  logic                       is_msk;

  // Lanes in stream order
  // At most one lane wraps in a cycle, because a wobble is 5.75 samples long.
  always_comb begin
    inphase_running  = inphase_sum;
    harmonic_running = harmonic_sum;
    inphase_closing  = inphase_sum;
    harmonic_closing = harmonic_sum;
    wobble_end       = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (wob_valid[lane]) begin
        if (wob_wrap[lane]) begin
          inphase_closing  = inphase_running;
          harmonic_closing = harmonic_running;
          wobble_end       = 1'b1;
          inphase_running  = SUM_BITS'($signed(wob_inphase[lane]));
          harmonic_running = SUM_BITS'($signed(wob_harmonic[lane]));
        end else begin
          inphase_running  = inphase_running + SUM_BITS'($signed(wob_inphase[lane]));
          harmonic_running = harmonic_running + SUM_BITS'($signed(wob_harmonic[lane]));
        end
      end
    end
  end

  assign msk_threshold = -(plain_mean >>> 1);
  assign is_msk        = inphase_closing < msk_threshold;

  // Per-wobble sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inphase_sum  <= '0;
      harmonic_sum <= '0;
      wobble_open  <= 1'b0;
    end else if (wob_valid[0]) begin
      inphase_sum  <= inphase_running;
      harmonic_sum <= harmonic_running;
      if (wobble_end) begin
        wobble_open <= 1'b1;
      end
    end
  end

  // Decision at the end of each wobble
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wobble_valid    <= 1'b0;
      wobble_msk      <= 1'b0;
      wobble_harmonic <= '0;
      plain_mean      <= '0;
    end else begin
      wobble_valid <= 1'b0;
      if (wobble_end && wobble_open) begin
        wobble_valid    <= 1'b1;
        wobble_msk      <= is_msk;
        wobble_harmonic <= 16'(harmonic_closing >>> 3);
        if (inphase_closing > 0) begin
          plain_mean <= plain_mean + ((inphase_closing - plain_mean) >>> 4);
        end
      end
    end
  end

endmodule
