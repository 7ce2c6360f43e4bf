// Two BIS macro models on the same port, whose addresses agree only while A_MEN is high
module macro_address_miter (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [8:0]  address,
  input logic [8:0]  other_address,
  input logic [31:0] data,
  input logic [31:0] mask,
  input logic        delay,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [8:0]  bist_address,
  input logic [31:0] bist_data,
  input logic [31:0] bist_mask
);

  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

`ifdef READ_ADDRESS
  always_comb begin
    if (men && wen) assume (address == other_address);
  end
`else
  always_comb begin
    if (men) assume (address == other_address);
  end
`endif

  // The 512x32 cell's functional view is this model with its ports passed
  // through, so we instantiate the model directly. The front end keeps the
  // cell itself as a black box because of its celldefine.
  logic [31:0] first_out;
  logic [31:0] second_out;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) first (
    .A_CLK (clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address),
    .A_DIN (data), .A_BM (mask), .A_DLY (delay), .A_DOUT (first_out),
    .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men), .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_address), .A_BIST_DIN (bist_data),
    .A_BIST_BM (bist_mask)
  );

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) second (
    .A_CLK (clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (other_address),
    .A_DIN (data), .A_BM (mask), .A_DLY (delay), .A_DOUT (second_out),
    .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men), .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_address), .A_BIST_DIN (bist_data),
    .A_BIST_BM (bist_mask)
  );

  // One word, picked freely, is followed through the run. Its contents and
  // the read data after a read of it must agree, and since the word can be
  // any, that covers every read.
  logic [8:0] probe;
  logic       read_seen = 1'b0;
  logic [8:0] read_address;

  always_ff @(posedge clk) begin
    probe <= probe;
    if (first.MEN_MUX && first.REN_MUX) begin
      read_seen    <= 1'b1;
      read_address <= first.ADDR_MUX;
    end
  end

  always_comb begin
    if (init) begin
      assume (first.memory[probe] == second.memory[probe]);
      assume (first.dr_r == second.dr_r);
    end
    assert (first.memory[probe] == second.memory[probe]);
    if (!read_seen || read_address == probe) assert (first_out == second_out);
  end

endmodule
