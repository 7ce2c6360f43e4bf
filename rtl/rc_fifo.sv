// Read-channel FIFO from rc_clk to core_clk.
// Each rc_clk brings one {channel bits, wobble sample} entry, which is registered and written into an even
// and an odd bank of eight in turn. The read side takes the next entry and, with two lanes, the one after
// it from the other bank, whatever the synchronized pointers show, so every Gray pointer moves by at most
// one step a clock. Each side runs its own STOPPED, ARMED, RUN handshake on a ready flag that the other
// side synchronizes, so that pointers are only cleared while the other side ignores them.
module rc_fifo #(
  parameter int LANES = 2
) (
  input  logic                   rc_clk,
  input  logic                   rc_rst_n,
  input  logic                   rc_flush,
  input  logic [11:0]            rc_data,
  input  logic [7:0]             rc_wobble,
  output logic                   overflow,

  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   core_flush,
  output logic [LANES-1:0]       entry_valid,
  output logic [LANES-1:0][11:0] entry_bits,
  output logic [LANES-1:0][7:0]  entry_wobble,
  output logic                   rd_running
);

  // Bit 0 of the state is the ready flag, so the synchronizers see a flop output and no decode.
  typedef enum logic [1:0] {
    STOPPED = 2'b00,
    ARMED   = 2'b01,
    RUN     = 2'b11
  } side_state_t;

  // Read side must hold ready low long enough for the slowest rc_clk to see it.
  localparam int DWELL_BITS = 6;

  if (LANES != 1 && LANES != 2) begin : g_lanes_illegal
    $error("rc_fifo: LANES must be 1 or 2");
  end

  logic        rd_ready;

  // Write side, rc_clk
  logic [11:0] input_bits;
  logic [7:0]  input_wobble;
  side_state_t wr_state;
  logic        wr_cleared;
  logic        rd_ready_at_wr;
  logic        wr_ready;
  logic        wr_clear;
  logic        wr_write;
  logic        wr_odd_next;
  logic        wr_full;
  logic        rd_zero_at_wr;
  logic        even_wr_parity;
  logic        odd_wr_parity;
  logic        even_full;
  logic        odd_full;
  logic        even_rd_zero;
  logic        odd_rd_zero;

  always_ff @(posedge rc_clk or negedge rc_rst_n) begin
    if (!rc_rst_n) begin
      input_bits   <= '0;
      input_wobble <= '0;
    end else begin
      input_bits   <= rc_data;
      input_wobble <= rc_wobble;
    end
  end

  sync_2ff u_sync_ready_to_wr (
    .clk   (rc_clk),
    .rst_n (rc_rst_n),
    .d     (rd_ready),
    .q     (rd_ready_at_wr)
  );

  // The bank pointers differ by at most one entry, so their parities tell which bank is next.
  assign wr_odd_next   = even_wr_parity ^ odd_wr_parity;
  assign wr_full       = wr_odd_next ? odd_full : even_full;
  assign rd_zero_at_wr = even_rd_zero && odd_rd_zero;
  assign wr_ready      = wr_state[0];
  assign wr_clear      = wr_state == STOPPED && !wr_cleared && !rd_ready_at_wr;
  assign wr_write      = wr_state == RUN && !rc_flush && rd_ready_at_wr && !wr_full;

  always_ff @(posedge rc_clk or negedge rc_rst_n) begin
    if (!rc_rst_n) begin
      wr_state   <= STOPPED;
      wr_cleared <= 1'b1;
      overflow   <= 1'b0;
    end else begin
      case (wr_state)
        RUN: begin
          if (rc_flush || !rd_ready_at_wr) begin
            wr_state   <= STOPPED;
            wr_cleared <= 1'b0;
          end else if (wr_full) begin
            overflow <= 1'b1;
          end
        end

        ARMED: begin
          if (rc_flush) begin
            wr_state <= STOPPED;
          end else if (rd_ready_at_wr) begin
            wr_state <= RUN;
          end
        end

        default: begin
          if (!wr_cleared) begin
            if (!rd_ready_at_wr) begin
              wr_cleared <= 1'b1;
            end
          end else if (!rc_flush && rd_zero_at_wr) begin
            wr_state <= ARMED;
          end
        end
      endcase

      if (rc_flush) begin
        overflow <= 1'b0;
      end
    end
  end

  // Read side, core_clk
  side_state_t           rd_state;
  logic                  rd_cleared;
  logic [DWELL_BITS-1:0] rd_dwell;
  logic                  wr_ready_at_rd;
  logic                  rd_clear;
  logic                  rd_taking;
  logic                  rd_odd_next;
  logic                  take_first;
  logic                  take_second;
  logic                  wr_zero_at_rd;
  logic                  even_rd_parity;
  logic                  odd_rd_parity;
  logic                  even_empty;
  logic                  odd_empty;
  logic                  even_wr_zero;
  logic                  odd_wr_zero;
  logic [19:0]           even_data;
  logic [19:0]           odd_data;
  logic [19:0]           first_data;
  logic [19:0]           second_data;

  sync_2ff u_sync_ready_to_rd (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (wr_ready),
    .q     (wr_ready_at_rd)
  );

  assign rd_ready      = rd_state[0];
  assign rd_running    = (rd_state == RUN);
  assign rd_clear      = rd_state == STOPPED && !rd_cleared && !wr_ready_at_rd;
  assign rd_taking     = rd_state == RUN && !core_flush && wr_ready_at_rd;
  assign wr_zero_at_rd = even_wr_zero && odd_wr_zero;

  // Next entry and the one after it
  // The second is only taken behind the first, so an entry whose pointer arrived early waits.
  assign rd_odd_next = even_rd_parity ^ odd_rd_parity;
  assign take_first  = rd_taking && (rd_odd_next ? !odd_empty : !even_empty);
  assign take_second = LANES == 2 && take_first && (rd_odd_next ? !even_empty : !odd_empty);
  assign first_data  = rd_odd_next ? odd_data : even_data;
  assign second_data = rd_odd_next ? even_data : odd_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_state   <= STOPPED;
      rd_cleared <= 1'b1;
      rd_dwell   <= '0;
    end else begin
      case (rd_state)
        RUN: begin
          if (core_flush || !wr_ready_at_rd) begin
            rd_state   <= STOPPED;
            rd_cleared <= 1'b0;
            rd_dwell   <= '0;
          end
        end

        ARMED: begin
          if (core_flush) begin
            rd_state <= STOPPED;
            rd_dwell <= '0;
          end else if (wr_ready_at_rd) begin
            rd_state <= RUN;
          end
        end

        default: begin
          if (!(&rd_dwell)) begin
            rd_dwell <= rd_dwell + 1'b1;
          end

          if (!rd_cleared) begin
            if (!wr_ready_at_rd) begin
              rd_cleared <= 1'b1;
            end
          end else if (!core_flush && wr_zero_at_rd && (&rd_dwell)) begin
            rd_state <= ARMED;
          end
        end
      endcase
    end
  end

  // Banks
  rc_fifo_bank even_bank (
    .rc_clk        (rc_clk),
    .rc_rst_n      (rc_rst_n),
    .wr_clear      (wr_clear),
    .wr_enable     (wr_write && !wr_odd_next),
    .wr_data       ({input_bits, input_wobble}),
    .wr_parity     (even_wr_parity),
    .wr_full       (even_full),
    .rd_zero_at_wr (even_rd_zero),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rd_clear      (rd_clear),
    .rd_enable     (rd_odd_next ? take_second : take_first),
    .rd_parity     (even_rd_parity),
    .rd_empty      (even_empty),
    .rd_data       (even_data),
    .wr_zero_at_rd (even_wr_zero)
  );

  rc_fifo_bank odd_bank (
    .rc_clk        (rc_clk),
    .rc_rst_n      (rc_rst_n),
    .wr_clear      (wr_clear),
    .wr_enable     (wr_write && wr_odd_next),
    .wr_data       ({input_bits, input_wobble}),
    .wr_parity     (odd_wr_parity),
    .wr_full       (odd_full),
    .rd_zero_at_wr (odd_rd_zero),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rd_clear      (rd_clear),
    .rd_enable     (rd_odd_next ? take_first : take_second),
    .rd_parity     (odd_rd_parity),
    .rd_empty      (odd_empty),
    .rd_data       (odd_data),
    .wr_zero_at_rd (odd_wr_zero)
  );

  // Entry registers, lane 0 the older
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_valid  <= '0;
      entry_bits   <= '0;
      entry_wobble <= '0;
    end else begin
      entry_valid[0] <= take_first;
      if (take_first) begin
        {entry_bits[0], entry_wobble[0]} <= first_data;
      end
      if (LANES == 2) begin
        entry_valid[LANES-1] <= take_second;
        if (take_second) begin
          {entry_bits[LANES-1], entry_wobble[LANES-1]} <= second_data;
        end
      end
    end
  end

endmodule
