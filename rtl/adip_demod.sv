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
  // At most one lane wraps in a cycle, because a wobble is 5.75 samples long. Both lanes' products are
  // added first, so that the running sum takes one add after them whichever lane wraps.
  logic signed [SUM_BITS-1:0] inphase_lanes;
  logic signed [SUM_BITS-1:0] harmonic_lanes;
  logic signed [SUM_BITS-1:0] inphase_last;
  logic signed [SUM_BITS-1:0] harmonic_last;
  logic                       wrap_first;

  always_comb begin
    inphase_lanes  = '0;
    harmonic_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (wob_valid[lane]) begin
        inphase_lanes  = inphase_lanes + SUM_BITS'($signed(wob_inphase[lane]));
        harmonic_lanes = harmonic_lanes + SUM_BITS'($signed(wob_harmonic[lane]));
      end
    end
    inphase_last  = SUM_BITS'($signed(wob_inphase[LANES-1]));
    harmonic_last = SUM_BITS'($signed(wob_harmonic[LANES-1]));
    wrap_first    = wob_valid[0] && wob_wrap[0];
    wobble_end    = |(wob_valid & wob_wrap);
  end

  always_comb begin
    if (wrap_first) begin
      inphase_closing  = inphase_sum;
      harmonic_closing = harmonic_sum;
      inphase_running  = inphase_lanes;
      harmonic_running = harmonic_lanes;
    end else if (wobble_end) begin
      inphase_closing  = inphase_sum + SUM_BITS'($signed(wob_inphase[0]));
      harmonic_closing = harmonic_sum + SUM_BITS'($signed(wob_harmonic[0]));
      inphase_running  = inphase_last;
      harmonic_running = harmonic_last;
    end else begin
      inphase_closing  = inphase_sum;
      harmonic_closing = harmonic_sum;
      inphase_running  = inphase_sum + inphase_lanes;
      harmonic_running = harmonic_sum + harmonic_lanes;
    end
  end

  // Per-wobble sums
  // A closed wobble is registered here and judged in the next cycle.
  logic                       closed;
  logic signed [SUM_BITS-1:0] inphase_closed;
  logic signed [SUM_BITS-1:0] harmonic_closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inphase_sum     <= '0;
      harmonic_sum    <= '0;
      wobble_open     <= 1'b0;
      closed          <= 1'b0;
      inphase_closed  <= '0;
      harmonic_closed <= '0;
    end else begin
      closed <= wobble_end && wobble_open;
      if (wob_valid[0]) begin
        inphase_sum  <= inphase_running;
        harmonic_sum <= harmonic_running;
      end
      if (wobble_end) begin
        wobble_open     <= 1'b1;
        inphase_closed  <= inphase_closing;
        harmonic_closed <= harmonic_closing;
      end
    end
  end

  assign msk_threshold = -(plain_mean >>> 1);
  assign is_msk        = inphase_closed < msk_threshold;

  // Decision one cycle after each wobble's end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wobble_valid    <= 1'b0;
      wobble_msk      <= 1'b0;
      wobble_harmonic <= '0;
      plain_mean      <= '0;
    end else begin
      wobble_valid <= 1'b0;
      if (closed) begin
        wobble_valid    <= 1'b1;
        wobble_msk      <= is_msk;
        wobble_harmonic <= 16'(harmonic_closed >>> 3);
        if (inphase_closed > 0) begin
          plain_mean <= plain_mean + ((inphase_closed - plain_mean) >>> 4);
        end
      end
    end
  end

endmodule
