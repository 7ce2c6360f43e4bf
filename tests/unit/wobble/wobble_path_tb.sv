// Unit testbench of the wobble path: loop, demodulator and word assembler on generated ADIP words
`timescale 1ns/1ps

module wobble_path_tb #(
  parameter int LANES = 2
);

  localparam real PI = 3.14159265358979;
  localparam int  WORD_UNITS = 83;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [LANES-1:0]       sample_valid = '0;
  logic [LANES-1:0][7:0]  sample = '0;

  logic [LANES-1:0]       wob_valid;
  logic [LANES-1:0]       wob_wrap;
  logic [LANES-1:0][15:0] wob_inphase;
  logic [LANES-1:0][15:0] wob_harmonic;
  logic                   wobble_locked;
  logic               wobble_valid;
  logic               wobble_msk;
  logic signed [15:0] wobble_harmonic;
  logic               adip_unit_sync;
  logic               adip_word_valid;
  logic [23:0]        adip_word_address;
  logic [7:0]         adip_word_count;

  wobble_loop #(.LANES(LANES)) u_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .cfg_nco_inc   (16'd11397),
    .cfg_kp_shift  (4'd5),
    .cfg_ki_shift  (4'd5),
    .wob_valid     (wob_valid),
    .wob_wrap      (wob_wrap),
    .wob_inphase   (wob_inphase),
    .wob_harmonic  (wob_harmonic),
    .wobble_locked (wobble_locked)
  );

  adip_demod #(.LANES(LANES)) u_demod (
    .clk             (clk),
    .rst_n           (rst_n),
    .wob_valid       (wob_valid),
    .wob_wrap        (wob_wrap),
    .wob_inphase     (wob_inphase),
    .wob_harmonic    (wob_harmonic),
    .wobble_valid    (wobble_valid),
    .wobble_msk      (wobble_msk),
    .wobble_harmonic (wobble_harmonic)
  );

  adip_assembler u_assembler (
    .clk               (clk),
    .rst_n             (rst_n),
    .wobble_valid      (wobble_valid),
    .wobble_msk        (wobble_msk),
    .wobble_harmonic   (wobble_harmonic),
    .adip_unit_sync    (adip_unit_sync),
    .adip_word_valid   (adip_word_valid),
    .adip_word_address (adip_word_address),
    .adip_word_count   (adip_word_count)
  );

  always #5.714 clk = ~clk;

  // Two more loops for the latency check, fed alike but for one sample
  logic                   probe_rst_n = 1'b0;
  logic [LANES-1:0]       probe_valid = '0;
  logic [LANES-1:0][7:0]  probe_sample = '0;
  logic [LANES-1:0][7:0]  probe_changed = '0;

  wobble_loop #(.LANES(LANES)) u_probe (
    .clk           (clk),
    .rst_n         (probe_rst_n),
    .sample_valid  (probe_valid),
    .sample        (probe_sample),
    .cfg_nco_inc   (16'd11397),
    .cfg_kp_shift  (4'd5),
    .cfg_ki_shift  (4'd5),
    .wob_valid     (),
    .wob_wrap      (),
    .wob_inphase   (),
    .wob_harmonic  (),
    .wobble_locked ()
  );

  wobble_loop #(.LANES(LANES)) u_probe_changed (
    .clk           (clk),
    .rst_n         (probe_rst_n),
    .sample_valid  (probe_valid),
    .sample        (probe_changed),
    .cfg_nco_inc   (16'd11397),
    .cfg_kp_shift  (4'd5),
    .cfg_ki_shift  (4'd5),
    .wob_valid     (),
    .wob_wrap      (),
    .wob_inphase   (),
    .wob_harmonic  (),
    .wobble_locked ()
  );

  // Options
  int unsigned seed = 1;
  real         noise = 0.0;
  real         amplitude = 64.0;
  real         drift = 0.0;
  int          slip_every = 0;
  int          words = 5;
  int          min_words = 5;
  int          errors = 0;

  // Word content, one class per unit
  typedef enum int {MONOTONE, REFERENCE, SYNC, DATA} unit_kind_t;

  function automatic bit word_bit(input logic [23:0] address, input int index);
    if (index < 24) begin
      return address[23 - index];
    end
    return (index * 7 + address[3:0]) % 3 == 0;
  endfunction

  // Marks (wobble where the mark starts) and saw-tooth sign of unit u of a word
  function automatic void unit_layout(input logic [23:0] address, input int unit,
                                      output int mark_a, output int mark_b, output int mark_c,
                                      output int saw_tooth);
    mark_a = 0;
    mark_b = -1;
    mark_c = -1;
    saw_tooth = 0;
    if (unit < 8) begin
      if (unit % 2 == 1) begin
        mark_b = 16 + unit - 1;
      end
    end else if ((unit - 8) % 5 == 0) begin
      saw_tooth = -1;
    end else begin
      automatic int index = ((unit - 8) / 5) * 4 + (unit - 8) % 5 - 1;
      if (word_bit(address, index)) begin
        mark_b = 12;
        saw_tooth = 1;
      end else begin
        mark_b = 14;
        saw_tooth = -1;
      end
    end
  endfunction

  function automatic real wobble_value(input real theta, input int wobble, input int mark_a,
                                       input int mark_b, input int mark_c, input int saw_tooth);
    int marks [3];
    marks = '{mark_a, mark_b, mark_c};
    foreach (marks[m]) begin
      if (marks[m] >= 0) begin
        if (wobble == marks[m]) begin
          return $cos(1.5 * theta);
        end
        if (wobble == marks[m] + 1) begin
          return -$cos(theta);
        end
        if (wobble == marks[m] + 2) begin
          return -$cos(1.5 * theta);
        end
      end
    end
    if (saw_tooth != 0 && wobble >= 18 && wobble <= 54) begin
      return $cos(theta) + 0.25 * saw_tooth * $sin(2.0 * theta);
    end
    return $cos(theta);
  endfunction

  function automatic real gaussian();
    real total = 0.0;
    for (int i = 0; i < 12; i++) begin
      total += real'($urandom % 10000) / 10000.0;
    end
    return total - 6.0;
  endfunction

  // Generator: one sample per 12 channel bits, 69 channel bits per wobble
  logic [23:0] sent [$];
  logic [23:0] start_address;
  logic [7:0]  pending [$];

  task automatic send_sample(input real value);
    automatic int code = $rtoi(value + (value < 0.0 ? -0.5 : 0.5));
    if (code > 127) code = 127;
    if (code < -128) code = -128;
    pending.push_back(8'(code));
  endtask

  // Lanes: a quarter of the cycles empty, the rest singles, pairs and bursts of pairs
  int burst_left = 0;
  int pair_cycles = 0;

  task automatic drive_samples();
    while (pending.size() > 0) begin
      int take;
      @(negedge clk);
      if (burst_left > 0) begin
        take = LANES;
        burst_left--;
      end else begin
        case ($urandom % 8)
          0, 1:    take = 0;
          2, 3, 4: take = 1;
          5, 6:    take = LANES;
          default: begin
            take = LANES;
            burst_left = 4 + $urandom % 20;
          end
        endcase
      end
      if (take > pending.size()) begin
        take = pending.size();
      end
      if (take == 2) begin
        pair_cycles++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        sample_valid[lane] <= lane < take;
        if (lane < take) begin
          sample[lane] <= pending.pop_front();
        end
      end
    end
    @(negedge clk);
    sample_valid <= '0;
  endtask

  task automatic generate_words();
    real position = 7.0;
    int  units_sent = 0;
    for (int w = 0; w < words; w++) begin
      automatic logic [23:0] address = start_address + 24'(w);
      sent.push_back(address);
      for (int u = 0; u < WORD_UNITS; u++) begin
        int mark_a, mark_b, mark_c, saw_tooth, length;
        unit_layout(address, u, mark_a, mark_b, mark_c, saw_tooth);
        length = 56;
        units_sent++;
        if (slip_every > 0 && units_sent % slip_every == 0) begin
          length = (units_sent / slip_every) % 2 ? 57 : 55;
        end
        for (int wobble = 0; wobble < length; wobble++) begin
          while (position < 69.0) begin
            automatic real theta = 2.0 * PI * position / 69.0;
            send_sample(amplitude * wobble_value(theta, wobble, mark_a, mark_b, mark_c, saw_tooth)
                        + noise * gaussian());
            position += 12.0 * (1.0 + drift);
          end
          position -= 69.0;
        end
      end
    end
  endtask

  // Latency of one lane: the phases of the two probe loops must part at the fourth clock edge after the
  // changed sample left the FIFO, which is the edge that stores stage 4. A trial whose cosine is zero
  // changes no product and is repeated. Inputs change on the falling edge, as a register's output would
  // settle, because Verilator may let the loop see a value driven on the rising edge at that same edge.
  task automatic check_latency(input int lane);
    bit checked = 1'b0;
    for (int trial = 0; trial < 10 && !checked; trial++) begin
      logic [LANES-1:0][7:0] same;
      bit products_differ;
      @(negedge clk);
      probe_valid <= '0;
      probe_rst_n <= 1'b0;
      repeat (3) @(negedge clk);
      probe_rst_n <= 1'b1;
      for (int cycle = 0; cycle < 30 + $urandom % 10; cycle++) begin
        @(negedge clk);
        same = {LANES{8'($urandom)}};
        probe_valid <= '1;
        probe_sample <= same;
        probe_changed <= same;
      end

      @(negedge clk);
      same = {LANES{8'($urandom)}};
      probe_sample <= same;
      same[lane] = same[lane] ^ 8'h80;
      probe_changed <= same;

      for (int edge_count = 0; edge_count < 6; edge_count++) begin
        @(negedge clk);
        same = {LANES{8'($urandom)}};
        probe_sample <= same;
        probe_changed <= same;
        if (edge_count == 1) begin
          products_differ = u_probe.s2_product[lane] != u_probe_changed.s2_product[lane];
        end
        if (edge_count < 3 && u_probe.phase != u_probe_changed.phase) begin
          $error("lane %0d: phase changed %0d edges after the sample", lane, edge_count + 1);
          errors++;
        end
        if (edge_count == 3 && products_differ) begin
          checked = 1'b1;
          if (u_probe.phase == u_probe_changed.phase) begin
            $error("lane %0d: the correction missed the fourth edge", lane);
            errors++;
          end
        end
      end
    end
    if (!checked) begin
      $error("lane %0d: no latency trial changed a product", lane);
      errors++;
    end
    probe_valid <= '0;
  endtask

  // Checks
  int decoded = 0;
  int skipped = 0;

  always @(posedge clk) begin
    if (adip_word_valid) begin
      automatic bit found = 1'b0;
      while (sent.size() > 0 && !found) begin
        if (sent[0] == adip_word_address) begin
          found = 1'b1;
        end else begin
          skipped++;
        end
        void'(sent.pop_front());
      end
      if (!found) begin
        $error("word address %06h was never sent", adip_word_address);
        errors++;
      end
      decoded++;
    end
  end

  int lock_sample = -1;
  int samples = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (sample_valid[lane]) begin
        samples++;
      end
    end
    if (wobble_locked && lock_sample < 0) begin
      lock_sample = samples;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("noise=%f", noise));
    void'($value$plusargs("drift=%f", drift));
    void'($value$plusargs("amplitude=%f", amplitude));
    void'($value$plusargs("slip_every=%d", slip_every));
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("min_words=%d", min_words));
    void'($urandom(seed));
    start_address = 24'h01f000 + 24'($urandom % 4096);

    for (int lane = 0; lane < LANES; lane++) begin
      check_latency(lane);
    end

    generate_words();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    drive_samples();
    repeat (20) @(posedge clk);

    $display("LANES %0d, %0d pair cycles, noise %0.1f drift %0.3f slip every %0d units: %0d words decoded, %0d skipped, lock after %0d samples",
             LANES, pair_cycles, noise, drift, slip_every, decoded, skipped + sent.size(), lock_sample);
    if (decoded < min_words || adip_word_count != 8'(decoded) || !wobble_locked) begin
      $error("too few words decoded or no lock");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
