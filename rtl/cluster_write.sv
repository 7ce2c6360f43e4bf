// Write side of the cluster buffer: packs up to two LDC bytes a cycle into words
module cluster_write #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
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
  output logic                  ldc_write,
  output logic [13:0]           ldc_word,
  output logic [63:0]           ldc_write_data,
  output logic [7:0]            ldc_write_lanes,
  output logic                  bis_write,
  output logic [8:0]            bis_row,
  output logic [31:0]           bis_write_data,
  output logic                  flag_write,
  output logic [8:0]            flag_row,
  output logic [3:0]            flag_bits,
  output logic                  begin_event,
  output logic                  end_event
);

  // Byte packing. A word completes at byte lane 7, which at most one lane of a
  // pair can reach, so at most one word is written a cycle.
  logic [55:0] packed_bytes;
  logic [6:0]  packed_lanes;
  logic [55:0] packed_bytes_next;
  logic [6:0]  packed_lanes_next;
  logic        word_done;
  logic [7:0]  word_byte;
  logic [55:0] word_bytes;
  logic [6:0]  word_lanes;
  logic [8:0]  word_row;
  logic [4:0]  word_column;
  logic [13:0] row_base;

  always_comb begin
    logic [2:0] lane;
    packed_bytes_next = packed_bytes;
    packed_lanes_next = packed_lanes;
    word_done         = 1'b0;
    word_byte         = ldc_data[0];
    word_bytes        = packed_bytes;
    word_lanes        = packed_lanes;
    word_row          = row[0];
    word_column       = ldc_column[0][7:3];
    for (int input_lane = 0; input_lane < LANES; input_lane++) begin
      lane = ldc_column[input_lane][2:0];
      if (ldc_valid[input_lane]) begin
        if (lane == 3'd7) begin
          word_done         = 1'b1;
          word_byte         = ldc_data[input_lane];
          word_bytes        = packed_bytes_next;
          word_lanes        = packed_lanes_next;
          word_row          = row[input_lane];
          word_column       = ldc_column[input_lane][7:3];
          packed_lanes_next = '0;
        end else begin
          // Written as a loop over lanes, because the equivalence and mutation
          // front end kept only lane 0 of a variable part-select write here.
          for (int index = 0; index < 7; index++) begin
            if (lane == 3'(index)) begin
              packed_bytes_next[8*index +: 8] = ldc_data[input_lane];
            end
          end
          packed_lanes_next = (lane == 3'd0 ? 7'd0 : packed_lanes_next) | (7'd1 << lane);
        end
      end
    end
  end

  // A word ends at byte lane 7 in at most one lane of a cycle
  logic [LANES-1:0] word_end;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      word_end[lane] = ldc_valid[lane] && ldc_column[lane][2:0] == 3'd7;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(word_end));

  // 19 x row, the first word of the row
  assign row_base = {word_row, 4'd0} + {4'd0, word_row, 1'b0} + {5'd0, word_row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_bytes    <= '0;
      packed_lanes    <= '0;
      ldc_write       <= 1'b0;
      ldc_word        <= '0;
      ldc_write_data  <= '0;
      ldc_write_lanes <= '0;
    end else begin
      packed_bytes <= packed_bytes_next;
      packed_lanes <= packed_lanes_next;
      ldc_write    <= word_done;
      if (word_done) begin
        ldc_word        <= row_base + {9'd0, word_column};
        ldc_write_data  <= {word_byte, word_bytes};
        ldc_write_lanes <= {1'b1, word_lanes};
      end
    end
  end

  // BIS words, row flags and cluster events. A row ends in at most one lane.
  logic [8:0] end_row;

  always_comb begin
    end_row = row[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (row_valid[lane] || bis_valid[lane]) begin
        end_row = row[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bis_write      <= 1'b0;
      bis_row        <= '0;
      bis_write_data <= '0;
      flag_write     <= 1'b0;
      flag_row       <= '0;
      flag_bits      <= '0;
      begin_event    <= 1'b0;
      end_event      <= 1'b0;
    end else begin
      bis_write      <= |bis_valid;
      bis_row        <= end_row;
      bis_write_data <= {5'd0, bis_erasure, bis_data};
      flag_write     <= |row_valid;
      flag_row       <= end_row;
      flag_bits      <= row_erasure;
      begin_event    <= cluster_begin;
      end_event      <= cluster_end;
    end
  end

endmodule
