// One eight-entry bank of the read-channel FIFO, with its own Gray pointer pair
module rc_fifo_bank (
  input  logic        rc_clk,
  input  logic        rc_rst_n,
  input  logic        wr_clear,
  input  logic        wr_enable,
  input  logic [19:0] wr_data,
  output logic        wr_parity,
  output logic        wr_full,
  output logic        rd_zero_at_wr,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rd_clear,
  input  logic        rd_enable,
  output logic        rd_parity,
  output logic        rd_empty,
  output logic [19:0] rd_data,
  output logic        wr_zero_at_rd
);

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [19:0] storage [8];
  logic [3:0]  wr_binary;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_binary;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_at_rd;
  logic [3:0]  rd_gray_at_wr;

  // Write pointer and storage, rc_clk
  sync_2ff #(.WIDTH(4)) u_sync_to_wr (
    .clk   (rc_clk),
    .rst_n (rc_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign wr_full       = (wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]});
  assign rd_zero_at_wr = (rd_gray_at_wr == 4'd0);
  assign wr_parity     = wr_binary[0];

  always_ff @(posedge rc_clk or negedge rc_rst_n) begin
    if (!rc_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_enable) begin
      wr_binary <= wr_binary + 4'd1;
      wr_gray   <= binary_to_gray(wr_binary + 4'd1);
    end
  end

  always_ff @(posedge rc_clk) begin
    if (wr_enable && !wr_clear) begin
      storage[wr_binary[2:0]] <= wr_data;
    end
  end

  // Read pointer, core_clk
  sync_2ff #(.WIDTH(4)) u_sync_to_rd (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign rd_empty      = (rd_gray == wr_gray_at_rd);
  assign wr_zero_at_rd = (wr_gray_at_rd == 4'd0);
  assign rd_data       = storage[rd_binary[2:0]];
  assign rd_parity     = rd_binary[0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_enable) begin
      rd_binary <= rd_binary + 4'd1;
      rd_gray   <= binary_to_gray(rd_binary + 4'd1);
    end
  end

  // Gray pointers move one bit at a time
  // A pointer may jump to zero only when its side clears it, which it does only while stopped.
  assert property (@(posedge rc_clk) disable iff (!rc_rst_n)
    $countones(wr_gray ^ $past(wr_gray)) <= 1 || ($past(wr_clear) && wr_gray == 4'd0));

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $countones(rd_gray ^ $past(rd_gray)) <= 1 || ($past(rd_clear) && rd_gray == 4'd0));

endmodule
