// Two cluster buffers whose row inputs differ only in a lane that carries nothing
module buffer_row_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             core_rst_n,
  input logic             scan_en,
  input logic [1:0]       ldc_valid,
  input logic [1:0][7:0]  ldc_data,
  input logic [1:0][7:0]  ldc_column,
  input logic [1:0][8:0]  row,
  input logic [1:0][8:0]  other_row,
  input logic [1:0]       bis_valid,
  input logic [23:0]      bis_data,
  input logic [2:0]       bis_erasure,
  input logic [1:0]       row_valid,
  input logic [3:0]       row_erasure,
  input logic             cluster_begin,
  input logic             cluster_end,
  input logic             bist_en,
  input logic             bist_men,
  input logic             bist_wen,
  input logic             bist_ren,
  input logic [10:0]      bist_addr,
  input logic             bist_background,
  input logic             bist_compare,
  input logic             bist_expect,
  input logic             bist_fail_clear,
  input logic             bist_done
);

  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (!rst_n);
      assume (!core_rst_n);
    end
  end

  // Row numbers as the splitter copy may deliver them
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
`ifdef ROW_VALID_ONLY
      if (ldc_valid[lane] || bis_valid[lane]) begin
`else
      if (ldc_valid[lane] || row_valid[lane] || bis_valid[lane]) begin
`endif
        assume (row[lane] == other_row[lane]);
      end
    end
  end

  // The sequencer raises its done pulse while it still holds the datapath
  // in reset, so out of reset the buffer never sees it. A restart during a
  // read-out would leave the clear engine writing a half that has moved on.
  always_comb begin
    if (rst_n) assume (!bist_done);
  end

  typedef struct packed {
    logic        read_valid;
    logic [7:0]  read_data;
    logic        read_first;
    logic        read_last;
    logic        read_erasure;
    logic        read_kind;
    logic        cluster_overrun;
    logic [15:0] clusters_out;
    logic [15:0] clusters_dropped;
    logic [12:0] bist_fail;
  } outputs_t;

  outputs_t orig_out;
  outputs_t mutant_out;

  cluster_buffer orig (
    .clk, .rst_n, .core_rst_n, .scan_en, .ldc_valid, .ldc_data, .ldc_column, .row,
    .bis_valid, .bis_data, .bis_erasure, .row_valid, .row_erasure, .cluster_begin, .cluster_end,
    .read_valid (orig_out.read_valid), .read_data (orig_out.read_data),
    .read_first (orig_out.read_first), .read_last (orig_out.read_last),
    .read_erasure (orig_out.read_erasure), .read_kind (orig_out.read_kind),
    .cluster_overrun (orig_out.cluster_overrun), .clusters_out (orig_out.clusters_out),
    .clusters_dropped (orig_out.clusters_dropped),
    .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_background, .bist_compare,
    .bist_expect, .bist_fail_clear, .bist_done, .bist_fail (orig_out.bist_fail)
  );

  cluster_buffer mutant (
    .clk, .rst_n, .core_rst_n, .scan_en, .ldc_valid, .ldc_data, .ldc_column, .row (other_row),
    .bis_valid, .bis_data, .bis_erasure, .row_valid, .row_erasure, .cluster_begin, .cluster_end,
    .read_valid (mutant_out.read_valid), .read_data (mutant_out.read_data),
    .read_first (mutant_out.read_first), .read_last (mutant_out.read_last),
    .read_erasure (mutant_out.read_erasure), .read_kind (mutant_out.read_kind),
    .cluster_overrun (mutant_out.cluster_overrun), .clusters_out (mutant_out.clusters_out),
    .clusters_dropped (mutant_out.clusters_dropped),
    .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_background, .bist_compare,
    .bist_expect, .bist_fail_clear, .bist_done, .bist_fail (mutant_out.bist_fail)
  );

  always_comb begin
    assert (orig_out == mutant_out);
  end

  // Macro ports. A_DOUT is one free value shared by both copies, which is
  // sound because it is read only through the wrapper's register, one cycle
  // after the inputs that the assertions below compare.
`define MACRO_INPUTS(path) {path.A_CLK, path.A_MEN, path.A_WEN, path.A_REN, path.A_DIN, path.A_DLY, \
    path.A_BM, path.A_BIST_CLK, path.A_BIST_EN, path.A_BIST_MEN, path.A_BIST_WEN, path.A_BIST_REN, \
    path.A_BIST_ADDR, path.A_BIST_DIN, path.A_BIST_BM}

`define MACRO_CHECK(path, address_used) \
  always_comb begin \
    assume (orig.path.A_DOUT == mutant.path.A_DOUT); \
    assert (`MACRO_INPUTS(orig.path) == `MACRO_INPUTS(mutant.path)); \
    if (address_used) assert (orig.path.A_ADDR == mutant.path.A_ADDR); \
  end

  for (genvar index = 0; index < 10; index++) begin : ldc_macros
    `MACRO_CHECK(ldc_store[index].ram.macro, 1'b1)
  end

  `MACRO_CHECK(erasure_store.macro, 1'b1)

  // Only the BIS addresses may differ, and only while the macro is idle
  for (genvar index = 0; index < 2; index++) begin : bis_macros
`ifdef ANY_ADDRESS
    `MACRO_CHECK(bis_store[index].ram.macro, 1'b1)
`else
    `MACRO_CHECK(bis_store[index].ram.macro, orig.bis_store[index].ram.macro.A_MEN)
`endif
  end

`ifndef PORTS_ONLY
  // Register state
  `include "buffer_row_state.svh"
  `include "buffer_row_write_state.svh"
  `include "buffer_row_read_state.svh"
  `include "buffer_row_ldc_state.svh"
  `include "buffer_row_bis_state.svh"
  `include "buffer_row_erasure_state.svh"

  // The generated list skips the unpacked state array
  always_comb begin
    assert (orig.state[0] == mutant.state[0]);
    assert (orig.state[1] == mutant.state[1]);
  end

  // The last row number is registered in every cycle, but used only with
  // its write strobe
  always_comb begin
    if (orig.write_side.bis_write) assert (orig.write_side.bis_row == mutant.write_side.bis_row);
    if (orig.write_side.flag_write) assert (orig.write_side.flag_row == mutant.write_side.flag_row);
  end

  // A BIS address may differ only while its macro is idle. That holds when
  // the clear engine, the fill and the read-out each sit on a half in the
  // matching state.
  localparam logic [2:0] CLEARING = 3'd0;
  localparam logic [2:0] FILLING = 3'd2;
  localparam logic [2:0] READING = 3'd4;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (orig.bis_read_enable[half] || orig.bis_write_enable[half]) begin
        assert (orig.bis_address[half] == mutant.bis_address[half]);
      end
    end
    if (orig.clear_active) assert (orig.state[orig.clear_half] == CLEARING);
    if (orig.fill_active) assert (orig.state[orig.fill_half] == FILLING);
    if (orig.read_side.busy || orig.read_side.finished) assert (orig.state[orig.read_side.read_half] == READING);
    if (orig.read_side.running) assert (orig.read_side.drain == 2'd0);
    if (orig.read_side.finished) assert (!orig.read_side.busy);
  end
`endif

endmodule
