// The buffer holds two clusters, one per half, each in five LDC macros, one
// BIS macro and 124 words of the shared erasure macro. The write side fills
// one half in row order while the read side empties the other in codeword
// order, so an LDC or BIS macro never sees a read and a write together. A
// half is set to erased before it may fill again, and a cluster that finds
// no empty half is dropped whole. Reads win on the shared erasure macro, and
// row flags and clearing use its free cycles.
module cluster_buffer #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      ldc_valid,
  input  logic [LANES-1:0][7:0] ldc_data,
  input  logic [LANES-1:0][7:0] ldc_column,
  input  logic [LANES-1:0][8:0] row,
  input  logic [LANES-1:0]      bis_valid,
  input  logic [23:0]           bis_data,
  input  logic [2:0]            bis_erasure,
  input  logic [LANES-1:0]      row_valid,
  input  logic [3:0]            row_erasure,
  input  logic                  cluster_begin,
  input  logic                  cluster_end,
  output logic                  read_valid,
  output logic [7:0]            read_data,
  output logic                  read_first,
  output logic                  read_last,
  output logic                  read_erasure,
  output logic                  read_kind,
  output logic                  cluster_overrun,
  output logic [15:0]           clusters_out,
  output logic [15:0]           clusters_dropped,
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [10:0]           bist_addr,
  input  logic                  bist_background,
  input  logic                  bist_compare,
  input  logic                  bist_expect,
  input  logic                  bist_fail_clear,
  input  logic                  bist_done,
  output logic [12:0]           bist_fail
);

  localparam logic [8:0] LAST_BIS_WORD = 9'd495;
  localparam logic [6:0] LAST_ERASURE_WORD = 7'd123;

  typedef enum logic [2:0] {
    CLEARING,
    EMPTY,
    FILLING,
    FULL,
    READING
  } half_state_t;

  // Write side
  logic        ldc_write;
  logic [13:0] ldc_word;
  logic [63:0] ldc_write_data;
  logic [7:0]  ldc_write_lanes;
  logic        bis_write;
  logic [8:0]  bis_row;
  logic [31:0] bis_write_data;
  logic        flag_write;
  logic [8:0]  flag_row;
  logic [3:0]  flag_bits;
  logic        begin_event;
  logic        end_event;

  cluster_write #(
    .LANES (LANES)
  ) write_side (
    .clk             (clk),
    .rst_n           (rst_n),
    .ldc_valid       (ldc_valid),
    .ldc_data        (ldc_data),
    .ldc_column      (ldc_column),
    .row             (row),
    .bis_valid       (bis_valid),
    .bis_data        (bis_data),
    .bis_erasure     (bis_erasure),
    .row_valid       (row_valid),
    .row_erasure     (row_erasure),
    .cluster_begin   (cluster_begin),
    .cluster_end     (cluster_end),
    .ldc_write       (ldc_write),
    .ldc_word        (ldc_word),
    .ldc_write_data  (ldc_write_data),
    .ldc_write_lanes (ldc_write_lanes),
    .bis_write       (bis_write),
    .bis_row         (bis_row),
    .bis_write_data  (bis_write_data),
    .flag_write      (flag_write),
    .flag_row        (flag_row),
    .flag_bits       (flag_bits),
    .begin_event     (begin_event),
    .end_event       (end_event)
  );

  // Read side
  logic              read_start;
  logic              read_start_half;
  logic              read_busy;
  logic              read_finished;
  logic              ldc_read;
  logic              bis_read;
  logic              erasure_read;
  logic              read_half;
  logic [13:0]       read_ldc_word;
  logic [8:0]        read_bis_row;
  logic [6:0]        read_erasure_word;
  logic [9:0][63:0]  ldc_read_data;
  logic [1:0][31:0]  bis_read_data;
  logic [15:0]       erasure_read_data;

  cluster_read read_side (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (read_start),
    .start_half   (read_start_half),
    .busy         (read_busy),
    .finished     (read_finished),
    .ldc_read     (ldc_read),
    .bis_read     (bis_read),
    .erasure_read (erasure_read),
    .read_half    (read_half),
    .ldc_word     (read_ldc_word),
    .bis_row      (read_bis_row),
    .erasure_word (read_erasure_word),
    .ldc_data     (ldc_read_data),
    .bis_data     (bis_read_data),
    .erasure_data (erasure_read_data),
    .byte_valid   (read_valid),
    .byte_data    (read_data),
    .byte_first   (read_first),
    .byte_last    (read_last),
    .byte_erasure (read_erasure),
    .byte_kind    (read_kind)
  );

  // Half states
  half_state_t state [2];
  logic        fill_active;
  logic        fill_half;
  logic        bist_done_seen;
  logic        restart;
  logic        clear_active;
  logic        clear_half;
  logic [8:0]  clear_bis_count;
  logic        clear_bis_done;
  logic [6:0]  clear_erasure_count;
  logic        clear_erasure_done;
  logic        clear_erasure_grant;
  logic        empty_half;

  assign restart         = bist_done && !bist_done_seen;
  assign empty_half      = state[0] != EMPTY;
  assign read_start      = !restart && !read_busy && (state[0] == FULL || state[1] == FULL);
  assign read_start_half = state[0] != FULL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0]            <= CLEARING;
      state[1]            <= CLEARING;
      fill_active         <= 1'b0;
      fill_half           <= 1'b0;
      bist_done_seen      <= 1'b0;
      clear_active        <= 1'b0;
      clear_half          <= 1'b0;
      clear_bis_count     <= '0;
      clear_bis_done      <= 1'b0;
      clear_erasure_count <= '0;
      clear_erasure_done  <= 1'b0;
      cluster_overrun     <= 1'b0;
      clusters_out        <= '0;
      clusters_dropped    <= '0;
    end else begin
      bist_done_seen <= bist_done;

      // Memory BIST has overwritten both halves
      if (restart) begin
        state[0]     <= CLEARING;
        state[1]     <= CLEARING;
        fill_active  <= 1'b0;
        clear_active <= 1'b0;

      end else begin
        if (end_event && fill_active) begin
          state[fill_half] <= FULL;
          fill_active      <= 1'b0;
        end

        if (begin_event) begin
          if (state[0] == EMPTY || state[1] == EMPTY) begin
            state[empty_half] <= FILLING;
            fill_half         <= empty_half;
            fill_active       <= 1'b1;
          end else begin
            cluster_overrun  <= 1'b1;
            clusters_dropped <= clusters_dropped + 16'd1;
          end
        end

        if (read_start) begin
          state[read_start_half] <= READING;
        end

        if (read_finished) begin
          state[read_half] <= CLEARING;
          clusters_out     <= clusters_out + 16'd1;
        end

        // Clear engine, one half at a time
        if (!clear_active) begin
          if (state[0] == CLEARING || state[1] == CLEARING) begin
            clear_active        <= 1'b1;
            clear_half          <= state[0] != CLEARING;
            clear_bis_count     <= '0;
            clear_bis_done      <= 1'b0;
            clear_erasure_count <= '0;
            clear_erasure_done  <= 1'b0;
          end
        end else if (clear_bis_done && clear_erasure_done) begin
          clear_active      <= 1'b0;
          state[clear_half] <= EMPTY;
        end else begin
          if (!clear_bis_done) begin
            clear_bis_count <= clear_bis_count + 9'd1;
            clear_bis_done  <= clear_bis_count == LAST_BIS_WORD;
          end
          if (clear_erasure_grant) begin
            clear_erasure_count <= clear_erasure_count + 7'd1;
            clear_erasure_done  <= clear_erasure_count == LAST_ERASURE_WORD;
          end
        end
      end
    end
  end

  // Pending row flags
  logic       flag_pending;
  logic       flag_half;
  logic [8:0] flag_pending_row;
  logic [3:0] flag_pending_bits;

  assign clear_erasure_grant = clear_active && !clear_erasure_done && !erasure_read && !flag_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_pending      <= 1'b0;
      flag_half         <= 1'b0;
      flag_pending_row  <= '0;
      flag_pending_bits <= '0;
    end else begin
      if (flag_write && fill_active) begin
        flag_pending      <= 1'b1;
        flag_half         <= fill_half;
        flag_pending_row  <= flag_row;
        flag_pending_bits <= flag_bits;
      end else if (!erasure_read) begin
        flag_pending <= 1'b0;
      end
    end
  end

  // Macro port registers
  logic [1:0][10:0] ldc_address;
  logic [9:0]       ldc_read_enable;
  logic [9:0]       ldc_write_enable;
  logic [63:0]      ldc_data_out;
  logic [7:0]       ldc_lanes_out;
  logic [63:0]      ldc_mask_out;
  logic [1:0][8:0]  bis_address;
  logic [1:0]       bis_read_enable;
  logic [1:0]       bis_write_enable;
  logic [1:0][31:0] bis_data_out;
  logic [7:0]       erasure_address;
  logic             erasure_read_enable;
  logic             erasure_write_enable;
  logic [15:0]      erasure_data_out;
  logic [15:0]      erasure_mask_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ldc_address          <= '0;
      ldc_read_enable      <= '0;
      ldc_write_enable     <= '0;
      ldc_data_out         <= '0;
      ldc_lanes_out        <= '0;
      bis_address          <= '0;
      bis_read_enable      <= '0;
      bis_write_enable     <= '0;
      bis_data_out         <= '0;
      erasure_address      <= '0;
      erasure_read_enable  <= 1'b0;
      erasure_write_enable <= 1'b0;
      erasure_data_out     <= '0;
      erasure_mask_out     <= '0;
    end else begin

      // LDC and BIS, per half
      for (int half = 0; half < 2; half++) begin
        ldc_address[half] <= state[half] == READING ? read_ldc_word[10:0] : ldc_word[10:0];
        if (state[half] == READING) begin
          bis_address[half] <= read_bis_row;
        end else if (state[half] == CLEARING) begin
          bis_address[half] <= clear_bis_count;
        end else begin
          bis_address[half] <= bis_row;
        end
        for (int macro = 0; macro < 5; macro++) begin
          ldc_read_enable[5*half + macro]  <= ldc_read && read_half == half[0] && state[half] == READING
                                              && read_ldc_word[13:11] == 3'(macro);
          ldc_write_enable[5*half + macro] <= ldc_write && fill_active && fill_half == half[0]
                                              && ldc_word[13:11] == 3'(macro);
        end
        bis_read_enable[half] <= bis_read && read_half == half[0] && state[half] == READING;
        if (clear_active && !clear_bis_done && clear_half == half[0]) begin
          bis_write_enable[half] <= 1'b1;
          bis_data_out[half]     <= '1;
        end else begin
          bis_write_enable[half] <= bis_write && fill_active && fill_half == half[0];
          bis_data_out[half]     <= bis_write_data;
        end
      end
      ldc_data_out  <= ldc_write_data;
      ldc_lanes_out <= ldc_write_lanes;

      // Erasure macro: reads first, then row flags, then clearing
      erasure_read_enable  <= erasure_read;
      erasure_write_enable <= !erasure_read && (flag_pending || clear_erasure_grant);
      if (erasure_read) begin
        erasure_address <= {read_half, read_erasure_word};
      end else if (flag_pending) begin
        erasure_address  <= {flag_half, flag_pending_row[8:2]};
        erasure_mask_out <= 16'h000f << {flag_pending_row[1:0], 2'b00};
        erasure_data_out <= {4{flag_pending_bits}};
      end else begin
        erasure_address  <= {clear_half, clear_erasure_count};
        erasure_data_out <= '1;
        erasure_mask_out <= '1;
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : lane_mask
    assign ldc_mask_out[8*lane +: 8] = {8{ldc_lanes_out[lane]}};
  end

  // Macros
  for (genvar index = 0; index < 10; index++) begin : ldc_store
    sram_2048x64 ram (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .read_enable     (ldc_read_enable[index]),
      .write_enable    (ldc_write_enable[index]),
      .address         (ldc_address[index / 5]),
      .write_data      (ldc_data_out),
      .write_mask      (ldc_mask_out),
      .read_data       (ldc_read_data[index]),
      .bist_en         (bist_en),
      .bist_men        (bist_men),
      .bist_wen        (bist_wen),
      .bist_ren        (bist_ren),
      .bist_addr       (bist_addr),
      .bist_background (bist_background),
      .bist_compare    (bist_compare),
      .bist_expect     (bist_expect),
      .bist_fail_clear (bist_fail_clear),
      .bist_fail       (bist_fail[index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : bis_store
    sram_512x32 ram (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .read_enable     (bis_read_enable[index]),
      .write_enable    (bis_write_enable[index]),
      .address         (bis_address[index]),
      .write_data      (bis_data_out[index]),
      .write_mask      ({32{1'b1}}),
      .read_data       (bis_read_data[index]),
      .bist_en         (bist_en),
      .bist_men        (bist_men),
      .bist_wen        (bist_wen),
      .bist_ren        (bist_ren),
      .bist_addr       (bist_addr),
      .bist_background (bist_background),
      .bist_compare    (bist_compare),
      .bist_expect     (bist_expect),
      .bist_fail_clear (bist_fail_clear),
      .bist_fail       (bist_fail[10 + index])
    );
  end

  sram_256x16 erasure_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .read_enable     (erasure_read_enable),
    .write_enable    (erasure_write_enable),
    .address         (erasure_address),
    .write_data      (erasure_data_out),
    .write_mask      (erasure_mask_out),
    .read_data       (erasure_read_data),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (bist_fail[12])
  );

endmodule
