// Order of the bytes that the decoder hands on: a byte that no loss precedes
// since the last byte is either a row's byte 0 or the next byte of the same
// row, with the frame number and its valid flag unchanged
module byte_order (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      valid,
  input  logic [1:0]      lost,
  input  logic [1:0][7:0] index,
  input  logic [1:0][4:0] frame,
  input  logic [1:0]      frame_valid,
  output logic            in_order,
  output logic            lost_since,
  output logic [7:0]      last_index,
  output logic [4:0]      last_frame,
  output logic            last_frame_valid,
  output logic            lost_next,
  output logic [7:0]      index_next,
  output logic [4:0]      frame_next,
  output logic            frame_valid_next
);

  always_comb begin
    in_order         = 1'b1;
    lost_next        = lost_since;
    index_next       = last_index;
    frame_next       = last_frame;
    frame_valid_next = last_frame_valid;
    for (int lane = 0; lane < 2; lane++) begin
      if (lost[lane]) begin
        lost_next = 1'b1;
      end else if (valid[lane]) begin
        if (!lost_next && index[lane] != 8'd0
            && (index[lane] != index_next + 8'd1 || frame[lane] != frame_next
                || frame_valid[lane] != frame_valid_next)) begin
          in_order = 1'b0;
        end
        lost_next        = 1'b0;
        index_next       = index[lane];
        frame_next       = frame[lane];
        frame_valid_next = frame_valid[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_since       <= 1'b1;
      last_index       <= '0;
      last_frame       <= '0;
      last_frame_valid <= 1'b0;
    end else begin
      lost_since       <= lost_next;
      last_index       <= index_next;
      last_frame       <= frame_next;
      last_frame_valid <= frame_valid_next;
    end
  end

endmodule
