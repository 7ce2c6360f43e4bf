// Address fields that jump within the open cluster, at the splitter's ports
`timescale 1ns / 1ps

module cluster_jump_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [1:0]      byte_valid = '0;
  logic [1:0][7:0] byte_data = '0;
  logic [1:0][7:0] byte_index = '0;
  logic [1:0]      byte_bad = '0;
  logic [1:0][4:0] frame_number = '0;
  logic [1:0]      frame_number_valid = '0;
  logic [1:0]      frame_coasted = '0;
  logic [1:0]      frame_locked = '0;
  logic [1:0]      frame_lost = '0;

  logic [1:0]      ldc_valid;
  logic [1:0][7:0] ldc_data;
  logic [1:0][7:0] ldc_column;
  logic [1:0][8:0] row;
  logic [1:0]      bis_valid;
  logic [23:0]     bis_data;
  logic [2:0]      bis_erasure;
  logic [1:0]      row_valid;
  logic [3:0]      row_erasure;
  logic            cluster_begin;
  logic            cluster_end;
  logic            cluster_aligned;

  row_splitter splitter (
    .clk, .rst_n, .byte_valid, .byte_data, .byte_index, .byte_bad, .frame_number,
    .frame_number_valid, .frame_coasted, .frame_locked, .frame_lost,
    .ldc_valid, .ldc_data, .ldc_column, .row, .bis_valid, .bis_data, .bis_erasure,
    .row_valid, .row_erasure, .cluster_begin, .cluster_end, .cluster_aligned
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] times_alpha(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [7:0] multiply(logic [7:0] left, logic [7:0] right);
    logic [7:0] product = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) product ^= left;
      left = times_alpha(left);
    end
    return product;
  endfunction

  // Address field of an AUN: four AUN bytes MSB first, a zero flags byte, and
  // four check bytes, so that the field divided by (x - 1)(x - a)(x - a^2)(x - a^3)
  // leaves no remainder. Byte 0 is the highest power.
  function automatic void make_field(input logic [31:0] aun, output logic [7:0] field [9]);
    logic [7:0] generator [5];
    logic [7:0] root = 8'h01;
    logic [7:0] quotient;
    generator = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int degree = 1; degree <= 4; degree++) begin
      for (int power = degree; power > 0; power--) begin
        generator[power] ^= multiply(generator[power - 1], root);
      end
      root = times_alpha(root);
    end

    field = '{aun[31:24], aun[23:16], aun[15:8], aun[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int position = 0; position < 5; position++) begin
      quotient = field[position];
      for (int term = 1; term <= 4; term++) begin
        field[position + term] ^= multiply(generator[term], quotient);
      end
    end
    for (int position = 0; position < 5; position++) begin
      field[position] = position < 4 ? aun[8 * (3 - position) +: 8] : 8'h00;
    end
  endfunction

  // Syndromes of a field, by Horner's rule
  function automatic bit field_is_codeword(logic [7:0] field [9]);
    logic [7:0] syndrome [4] = '{default: '0};
    logic [7:0] root = 8'h01;
    for (int power = 0; power < 4; power++) begin
      for (int position = 0; position < 9; position++) begin
        syndrome[power] = multiply(syndrome[power], root) ^ field[position];
      end
      root = times_alpha(root);
    end
    for (int power = 0; power < 4; power++) begin
      if (syndrome[power] != '0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Row bytes. LDC bytes carry a pattern of the row's tag, BIS bytes of
  // frames 0 to 2 the address field.
  function automatic logic [7:0] row_byte(logic [31:0] aun, int frame, int index);
    logic [7:0] field [9];
    if (frame < 3 && (index == 38 || index == 77 || index == 116)) begin
      make_field(aun, field);
      return field[3 * frame + index / 39];
    end
    return 8'(aun * 29 + frame * 11 + index * 7);
  endfunction

  // Byte stream. Bytes first to last of a row go in pairs from first +
  // parity, so parity moves a given byte between the lanes.
  task automatic send_bytes(input logic [31:0] aun, input int frame, input int first, input int last,
                            input int parity);
    int index = first;
    int count;
    while (index <= last) begin
      count = (index == first && parity == 1) || index == last ? 1 : 2;
      @(negedge clk);
      byte_valid = '0;
      for (int lane = 0; lane < count; lane++) begin
        byte_valid[lane]         = 1'b1;
        byte_data[lane]          = row_byte(aun, frame, index);
        byte_index[lane]         = 8'(index);
        byte_bad[lane]           = 1'b0;
        frame_number[lane]       = 5'(frame);
        frame_number_valid[lane] = 1'b1;
        frame_coasted[lane]      = 1'b0;
        frame_locked[lane]       = 1'b1;
        frame_lost[lane]         = 1'b0;
        index++;
      end
    end
    @(negedge clk);
    byte_valid = '0;
  endtask

  task automatic send_rows(input logic [31:0] aun, input int first_frame, input int last_frame);
    for (int frame = first_frame; frame <= last_frame; frame++) begin
      send_bytes(aun, frame, 0, 154, 0);
    end
  endtask

  task automatic idle(input int cycles);
    @(negedge clk);
    byte_valid = '0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  // Lost row in lane 0, as the decoder reports it
  task automatic lose_row();
    @(negedge clk);
    byte_valid      = '0;
    frame_lost      = 2'b01;
    frame_locked    = '0;
    @(negedge clk);
    frame_lost      = '0;
  endtask

  // Outputs
  int ends = 0;
  int begins = 0;
  int ldc_bytes = 0;
  int row_ends = 0;
  int row_bytes [int];

  always @(posedge clk) begin
    int row_number;
    if (rst_n) begin
      ends += int'(cluster_end);
      begins += int'(cluster_begin);
      row_ends += $countones(row_valid);
      for (int lane = 0; lane < 2; lane++) begin
        if (ldc_valid[lane]) begin
          row_number = int'(row[lane]);
          ldc_bytes++;
          row_bytes[row_number] = row_bytes.exists(row_number) ? row_bytes[row_number] + 1 : 1;
        end
      end
    end
  end

  // Reset, then unit 15 of the cluster before, so that the count knows the
  // unit, then the first units of the cluster from row 0
  task automatic open_cluster(input logic [27:0] cluster, input int units);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    ends      = 0;
    begins    = 0;
    ldc_bytes = 0;
    row_ends  = 0;
    row_bytes.delete();
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    send_rows({cluster - 28'd1, 4'd15}, 0, 30);
    check(cluster_aligned, $sformatf("cluster %h: unit not known after the lead-in", cluster));
    check(begins == 0 && ends == 0, $sformatf("cluster %h: cluster event in the lead-in", cluster));
    for (int unit = 0; unit < units; unit++) begin
      send_rows({cluster, 4'(unit)}, 0, 30);
    end
    idle(4);
    check(begins == 1, $sformatf("cluster %h: %0d cluster begins, expected 1", cluster, begins));
    check(ends == 0, $sformatf("cluster %h: ended before the jump", cluster));
    check(row_bytes.size() == 31 * units && row_bytes[31 * units - 1] == 152,
          $sformatf("cluster %h: %0d rows stored before the jump", cluster, row_bytes.size()));
  endtask

  // Field rows 0 to 2 of unit, with a pause after the field's last byte
  // (BIS byte 2 of row 2) in the given lane, then rows 3 and 4. A field that
  // lies behind the last row stored must end the cluster within the pause.
  // The field disagrees with the count, so row 2 must not end as a stored row.
  task automatic jump(input logic [27:0] cluster, input int unit, input int lane, input bit behind,
                      input string what);
    int ends_before;
    int bytes_before;
    int row_ends_before;
    send_rows({cluster, 4'(unit)}, 0, 1);
    idle(4);
    ends_before     = ends;
    row_ends_before = row_ends;
    send_bytes({cluster, 4'(unit)}, 2, 0, 116, lane);
    idle(8);
    check(ends - ends_before == int'(behind),
          $sformatf("%s: %0d cluster ends by the field, expected %0d", what, ends - ends_before, behind));

    ends_before  = ends;
    bytes_before = ldc_bytes;
    send_bytes({cluster, 4'(unit)}, 2, 117, 154, 0);
    idle(4);
    check(row_ends == row_ends_before, $sformatf("%s: row 2 stored after a field against the count", what));
    send_rows({cluster, 4'(unit)}, 3, 4);
    idle(4);
    check(ends == ends_before, $sformatf("%s: cluster end after the field", what));
    if (behind) begin
      check(ldc_bytes == bytes_before && row_ends == row_ends_before,
            $sformatf("%s: rows stored after the cluster ended", what));
    end else begin
      check(ldc_bytes - bytes_before == 2 * 152 && row_ends - row_ends_before == 2
            && row_bytes[31 * unit + 3] == 152 && row_bytes[31 * unit + 4] == 152,
            $sformatf("%s: rows %0d and %0d not stored after the field", what, 31 * unit + 3, 31 * unit + 4));
    end
    $display("%s: %0d cluster ends, %0d LDC bytes", what, ends, ldc_bytes);
  endtask

  initial begin
    #5ms;
    $display("BENCH FAIL timeout");
    $finish;
  end

  initial begin
    logic [7:0] field [9];
    make_field(32'h0001_2345, field);
    check(field_is_codeword(field), "address field encoder");

    // Back to the unit in progress, in lock
    open_cluster(28'h0121, 3);
    jump(28'h0121, 2, 0, 1'b1, "back to unit 2, field in lane 0");

    // Back to unit 0, in lock
    open_cluster(28'h0455, 2);
    jump(28'h0455, 0, 1, 1'b1, "back to unit 0, field in lane 1");

    // Back to unit 1 after a lost row, so the field decides as at a relock
    open_cluster(28'h0a0b, 4);
    send_bytes({28'h0a0b, 4'd4}, 0, 0, 60, 0);
    lose_row();
    jump(28'h0a0b, 1, 1, 1'b1, "relock at unit 1, field in lane 1");

    // Ahead within the cluster, which stays open and stores from row 31 x unit + 3
    open_cluster(28'h0c3f, 1);
    jump(28'h0c3f, 5, 0, 1'b0, "ahead to unit 5, field in lane 0");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
