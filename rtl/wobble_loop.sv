// Wobble phase-locked loop.
// A 16-bit phase accumulator advances by cfg_nco_inc for every wobble sample, and with two lanes lane 1
// looks up its tables at lane 0's phase plus one increment. Each sample is mixed with the cosine of its
// phase, and the sum of both lanes' products drives a PI filter whose correction the phase register adds
// four register stages after the samples left the FIFO. The products with the sine of the phase (lock
// detector, MSK) and of twice the phase (saw-tooth bit) go on to the ADIP demodulator, lane by lane.
module wobble_loop #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       sample_valid,
  input  logic [LANES-1:0][7:0]  sample,
  input  logic [15:0]            cfg_nco_inc,
  input  logic [3:0]             cfg_kp_shift,
  input  logic [3:0]             cfg_ki_shift,

  output logic [LANES-1:0]       wob_valid,
  output logic [LANES-1:0]       wob_wrap,
  output logic [LANES-1:0][15:0] wob_inphase,
  output logic [LANES-1:0][15:0] wob_harmonic,
  output logic                   wobble_locked
);

  localparam int INTEG_BITS     = 24;
  localparam int INTEG_FRACTION = 8;
  localparam int SUM_BITS       = 19;
  localparam int ERROR_BITS     = 16 + LANES - 1;

  // Lock rule over a window of 32 wobbles
  localparam logic signed [SUM_BITS-1:0] LOCK_MIN_SUM = 19'sd4096;
  localparam int LOCK_SET   = 20;
  localparam int LOCK_CLEAR = 12;

  if (LANES != 1 && LANES != 2) begin : g_lanes_illegal
    $error("wobble_loop: LANES must be 1 or 2");
  end

  function automatic logic signed [7:0] sine_table(input logic [5:0] index);
    logic signed [7:0] quarter [17];
    logic [4:0]        folded;
    logic signed [7:0] magnitude;

    quarter = '{8'sd0, 8'sd12, 8'sd25, 8'sd37, 8'sd49, 8'sd60, 8'sd71, 8'sd81, 8'sd90,
                8'sd98, 8'sd106, 8'sd112, 8'sd117, 8'sd122, 8'sd125, 8'sd126, 8'sd127};
    folded = index[4] ? (5'd16 - {1'b0, index[3:0]}) : {1'b0, index[3:0]};
    magnitude = quarter[folded];
    return index[5] ? -magnitude : magnitude;
  endfunction

  // Phase of each lane
  logic [15:0]             phase;
  logic [LANES-1:0][15:0]  lane_phase;
  logic [LANES-1:0][5:0]   table_index;
  logic [LANES-1:0][5:0]   harmonic_index;
  logic [LANES-1:0]        lane_wrap;
  logic                    last_phase_msb;

  assign lane_phase[0] = phase;
  if (LANES == 2) begin : g_lane1_phase
    assign lane_phase[1] = phase + cfg_nco_inc;
  end

  // Adding half a turn to twice the phase gives the harmonic against the wobble start. A wrap in lane 1
  // falls between lane 0's sample and its own.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_index
    assign table_index[lane]    = lane_phase[lane][15:10] + {5'd0, lane_phase[lane][9]};
    assign harmonic_index[lane] = lane_phase[lane][14:9] + {5'd0, lane_phase[lane][8]} + 6'd32;
    if (lane == 0) begin : g_first
      assign lane_wrap[lane] = last_phase_msb && !lane_phase[lane][15];
    end else begin : g_later
      assign lane_wrap[lane] = lane_phase[lane-1][15] && !lane_phase[lane][15];
    end
  end

  // Stage 1: sample and lookup
  logic [LANES-1:0]      s1_valid;
  logic [LANES-1:0][7:0] s1_sample;
  logic [LANES-1:0][7:0] s1_cosine;
  logic [LANES-1:0][7:0] s1_sine;
  logic [LANES-1:0][7:0] s1_harmonic;
  logic [LANES-1:0]      s1_wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid       <= '0;
      s1_sample      <= '0;
      s1_cosine      <= '0;
      s1_sine        <= '0;
      s1_harmonic    <= '0;
      s1_wrap        <= '0;
      last_phase_msb <= 1'b0;
    end else begin
      s1_valid <= sample_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sample_valid[lane]) begin
          s1_sample[lane]   <= sample[lane];
          s1_cosine[lane]   <= sine_table(table_index[lane] + 6'd16);
          s1_sine[lane]     <= sine_table(table_index[lane]);
          s1_harmonic[lane] <= sine_table(harmonic_index[lane]);
          s1_wrap[lane]     <= lane_wrap[lane];
          last_phase_msb    <= lane_phase[lane][15];
        end
      end
    end
  end

  // Stage 2: mixers
  // The lanes' products are summed here, beside the multiply, so that stage 3 holds only the loop
  // filter's shifts and the integrator's add.
  logic [LANES-1:0][15:0]       s1_product;
  logic signed [ERROR_BITS-1:0] s1_error;
  logic [LANES-1:0]             s2_valid;
  logic [LANES-1:0][15:0]       s2_product;
  logic signed [ERROR_BITS-1:0] s2_error;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      s1_product[lane] = 16'($signed(s1_sample[lane]) * $signed(s1_cosine[lane]));
    end
    s1_error = ERROR_BITS'($signed(s1_product[0]));
    for (int lane = 1; lane < LANES; lane++) begin
      if (s1_valid[lane]) begin
        s1_error = s1_error + ERROR_BITS'($signed(s1_product[lane]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid        <= '0;
      s2_product      <= '0;
      s2_error        <= '0;
      wob_inphase     <= '0;
      wob_harmonic    <= '0;
      wob_wrap        <= '0;
    end else begin
      s2_valid <= s1_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        if (s1_valid[lane]) begin
          s2_product[lane]   <= s1_product[lane];
          wob_inphase[lane]  <= $signed(s1_sample[lane]) * $signed(s1_sine[lane]);
          wob_harmonic[lane] <= $signed(s1_sample[lane]) * $signed(s1_harmonic[lane]);
          wob_wrap[lane]     <= s1_wrap[lane];
        end
      end
      if (s1_valid[0]) begin
        s2_error <= s1_error;
      end
    end
  end

  assign wob_valid = s2_valid;

  // Stage 3: loop filter terms
  logic [LANES-1:0]             s3_valid;
  logic signed [ERROR_BITS-1:0] s3_proportional;
  logic signed [INTEG_BITS-1:0] integrator;
  logic signed [INTEG_BITS-1:0] integrator_sum;
  logic signed [INTEG_BITS-1:0] integrator_next;

  assign integrator_sum = integrator + (INTEG_BITS'(s2_error) >>> cfg_ki_shift);

  // Saturate rather than wrap, so that a long unlocked stretch cannot flip the frequency estimate.
  always_comb begin
    integrator_next = integrator_sum;
    if (integrator[INTEG_BITS-1] == s2_error[ERROR_BITS-1]
        && integrator_sum[INTEG_BITS-1] != integrator[INTEG_BITS-1]) begin
      integrator_next = integrator[INTEG_BITS-1] ? {1'b1, {(INTEG_BITS-1){1'b0}}} : {1'b0, {(INTEG_BITS-1){1'b1}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid        <= '0;
      s3_proportional <= '0;
      integrator      <= '0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid[0]) begin
        s3_proportional <= s2_error >>> cfg_kp_shift;
        integrator      <= integrator_next;
      end
    end
  end

  // Stage 4: phase update, one increment per sample
  logic [15:0] correction;
  logic [15:0] phase_step;

  assign correction = s3_valid[0] ? 16'(s3_proportional + ERROR_BITS'(integrator >>> INTEG_FRACTION)) : 16'd0;

  always_comb begin
    phase_step = sample_valid[0] ? cfg_nco_inc : 16'd0;
    if (LANES == 2 && sample_valid[LANES-1]) begin
      phase_step = {cfg_nco_inc[14:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + phase_step + correction;
    end
  end

  // Lock detector, both lanes into one window
  // At most one lane wraps in a cycle, since a wrap needs the phase's top bit set just before it.
  logic signed [SUM_BITS-1:0] inphase_sum;
  logic signed [SUM_BITS-1:0] quadrature_sum;
  logic signed [SUM_BITS-1:0] inphase_running;
  logic signed [SUM_BITS-1:0] quadrature_running;
  logic signed [SUM_BITS-1:0] inphase_closing;
  logic signed [SUM_BITS-1:0] quadrature_closing;
  logic                       window_wrap;
  logic [SUM_BITS-1:0]        quadrature_magnitude;
  logic                       wobble_good;
  logic [4:0]                 window_count;
  logic [5:0]                 good_count;

  always_comb begin
    inphase_running    = inphase_sum;
    quadrature_running = quadrature_sum;
    inphase_closing    = inphase_sum;
    quadrature_closing = quadrature_sum;
    window_wrap        = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (s2_valid[lane]) begin
        if (wob_wrap[lane]) begin
          inphase_closing    = inphase_running;
          quadrature_closing = quadrature_running;
          window_wrap        = 1'b1;
          inphase_running    = SUM_BITS'($signed(wob_inphase[lane]));
          quadrature_running = SUM_BITS'($signed(s2_product[lane]));
        end else begin
          inphase_running    = inphase_running + SUM_BITS'($signed(wob_inphase[lane]));
          quadrature_running = quadrature_running + SUM_BITS'($signed(s2_product[lane]));
        end
      end
    end
  end

  // A closed wobble is judged one cycle later. Wraps are at least three cycles apart.
  logic                       closed;
  logic signed [SUM_BITS-1:0] inphase_closed;
  logic signed [SUM_BITS-1:0] quadrature_closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inphase_sum       <= '0;
      quadrature_sum    <= '0;
      closed            <= 1'b0;
      inphase_closed    <= '0;
      quadrature_closed <= '0;
    end else begin
      closed <= s2_valid[0] && window_wrap;
      if (s2_valid[0]) begin
        inphase_sum    <= inphase_running;
        quadrature_sum <= quadrature_running;
      end
      if (s2_valid[0] && window_wrap) begin
        inphase_closed    <= inphase_closing;
        quadrature_closed <= quadrature_closing;
      end
    end
  end

  assign quadrature_magnitude = quadrature_closed[SUM_BITS-1] ? -quadrature_closed : quadrature_closed;
  assign wobble_good = inphase_closed > LOCK_MIN_SUM
                    && {1'b0, $unsigned(inphase_closed)} > {quadrature_magnitude, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count   <= '0;
      good_count     <= '0;
      wobble_locked  <= 1'b0;
    end else begin
      if (closed) begin
        window_count <= window_count + 5'd1;

        if (window_count == 5'd31) begin
          good_count <= {5'd0, wobble_good};
          if (good_count >= 6'(LOCK_SET)) begin
            wobble_locked <= 1'b1;
          end else if (good_count < 6'(LOCK_CLEAR)) begin
            wobble_locked <= 1'b0;
          end
        end else begin
          good_count <= good_count + {5'd0, wobble_good};
        end
      end
    end
  end

  // Loop latency of every lane
  // Both properties use registers only, so they hold whichever way a simulator samples the inputs.
  assert property (@(posedge clk) disable iff (!rst_n)
    s3_valid == $past(s1_valid, 2));

  assert property (@(posedge clk) disable iff (!rst_n)
    phase == 16'($past(phase) + (s1_valid[0] ? 16'($past(cfg_nco_inc) * ($countones(s1_valid))) : 16'd0)
                 + $past(correction)));

endmodule
