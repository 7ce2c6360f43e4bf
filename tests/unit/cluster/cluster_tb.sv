// Unit testbench of row_splitter, cluster_buffer and output_port
module cluster_tb #(
  parameter int LANES = 1
);

  localparam int ROWS = 496;
  localparam int NO_CLUSTER = -1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic datapath_rst_n = 1'b0;

  always #5 clk = ~clk;

  longint cycle = 0;
  bit     frame_number_valid_off = 1'b0;
  bit     sparse = 1'b0;
  longint last_byte_cycle = 0;

  always @(posedge clk) cycle++;

  // Decoder side. A row sent without a gap leaves its last byte standing,
  // which the single lane takes again every cycle and the paired lanes once.
  int         byte_serial = 0;
  logic       byte_valid = 1'b0;
  logic [7:0] byte_data = '0;
  logic [7:0] byte_index = '0;
  logic       byte_bad = 1'b0;
  logic [4:0] frame_number = '0;
  logic       frame_number_valid = 1'b0;
  logic       frame_coasted = 1'b0;
  logic       frame_locked = 1'b0;
  logic       frame_lost = 1'b0;

  // Memory BIST side
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [10:0] bist_addr = '0;
  logic        bist_background = 1'b0;
  logic        bist_compare = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_fail_clear = 1'b0;
  logic        bist_done = 1'b0;
  logic [12:0] bist_fail;

  // Splitter to buffer
  logic [LANES-1:0]      ldc_valid;
  logic [LANES-1:0][7:0] ldc_data;
  logic [LANES-1:0][7:0] ldc_column;
  logic [LANES-1:0][8:0] row;
  logic [LANES-1:0]      bis_valid;
  logic [23:0] bis_data;
  logic [2:0]  bis_erasure;
  logic [LANES-1:0]      row_valid;
  logic [3:0]  row_erasure;
  logic        cluster_begin;
  logic        cluster_end;
  logic        cluster_aligned;

  // Buffer to output port
  logic        read_valid;
  logic [7:0]  read_data;
  logic        read_first;
  logic        read_last;
  logic        read_erasure;
  logic        read_kind;
  logic        cluster_overrun;
  logic [15:0] clusters_out;
  logic [15:0] clusters_dropped;

  // Output bus
  logic       out_clk;
  logic [7:0] out_data;
  logic       out_valid;
  logic       out_first;
  logic       out_last;
  logic       out_erasure;
  logic       out_kind;

  // Byte lanes into the splitter. At one lane the stream goes straight in.
  // At two the stream passes a queue one cycle late, which holds a lone
  // byte back at random so that pairs and bursts of pairs form.
  localparam int ITEM = 27;

  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][7:0] lane_data;
  logic [LANES-1:0][7:0] lane_index;
  logic [LANES-1:0]      lane_bad;
  logic [LANES-1:0][4:0] lane_frame;
  logic [LANES-1:0]      lane_frame_valid;
  logic [LANES-1:0]      lane_coasted;
  logic [LANES-1:0]      lane_locked;
  logic [LANES-1:0]      lane_lost;
  int                    pairs = 0;

  if (LANES == 1) begin : direct
    assign lane_valid       = byte_valid;
    assign lane_data        = byte_data;
    assign lane_index       = byte_index;
    assign lane_bad         = byte_bad;
    assign lane_frame       = frame_number;
    assign lane_frame_valid = frame_number_valid;
    assign lane_coasted     = frame_coasted;
    assign lane_locked      = frame_locked;
    assign lane_lost        = frame_lost;
  end else begin : paired
    logic [ITEM-1:0] waiting [$];
    logic [ITEM-1:0] item;
    int              burst = 0;
    int              last_serial = 0;

    always @(posedge clk) begin
      int take;
      if (!datapath_rst_n) begin
        waiting.delete();
      end else if ((byte_valid && byte_serial != last_serial) || frame_lost) begin
        last_serial = byte_serial;
        waiting.push_back({byte_valid, frame_lost, byte_data, byte_index, byte_bad, frame_number,
                           frame_number_valid, frame_coasted, frame_locked});
      end
      if (burst > 0) begin
        burst--;
      end else if ($urandom % 200 == 0) begin
        burst = 10 + $urandom % 100;
      end
      take = waiting.size() >= 2 ? 2 : (burst == 0 && $urandom % 2 == 0 ? waiting.size() : 0);
      if (waiting.size() > 3) begin
        take = 2;
      end
      pairs += int'(take == 2);
      for (int lane = 0; lane < LANES; lane++) begin
        item = '0;
        if (lane < take) begin
          item = waiting.pop_front();
        end
        {lane_valid[lane], lane_lost[lane], lane_data[lane], lane_index[lane], lane_bad[lane], lane_frame[lane],
         lane_frame_valid[lane], lane_coasted[lane], lane_locked[lane]} <= item;
      end
    end
  end

  row_splitter #(
    .LANES (LANES)
  ) splitter (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .byte_valid         (lane_valid),
    .byte_data          (lane_data),
    .byte_index         (lane_index),
    .byte_bad           (lane_bad),
    .frame_number       (lane_frame),
    .frame_number_valid (lane_frame_valid),
    .frame_coasted      (lane_coasted),
    .frame_locked       (lane_locked),
    .frame_lost         (lane_lost),
    .ldc_valid          (ldc_valid),
    .ldc_data           (ldc_data),
    .ldc_column         (ldc_column),
    .row                (row),
    .bis_valid          (bis_valid),
    .bis_data           (bis_data),
    .bis_erasure        (bis_erasure),
    .row_valid          (row_valid),
    .row_erasure        (row_erasure),
    .cluster_begin      (cluster_begin),
    .cluster_end        (cluster_end),
    .cluster_aligned    (cluster_aligned)
  );

  cluster_buffer #(
    .LANES (LANES)
  ) buffer (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .core_rst_n       (rst_n),
    .scan_en          (1'b0),
    .ldc_valid        (ldc_valid),
    .ldc_data         (ldc_data),
    .ldc_column       (ldc_column),
    .row              (row),
    .bis_valid        (bis_valid),
    .bis_data         (bis_data),
    .bis_erasure      (bis_erasure),
    .row_valid        (row_valid),
    .row_erasure      (row_erasure),
    .cluster_begin    (cluster_begin),
    .cluster_end      (cluster_end),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_erasure     (read_erasure),
    .read_kind        (read_kind),
    .cluster_overrun  (cluster_overrun),
    .clusters_out     (clusters_out),
    .clusters_dropped (clusters_dropped),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_background  (bist_background),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_fail_clear  (bist_fail_clear),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  output_port port (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .byte_valid   (read_valid),
    .byte_data    (read_data),
    .byte_first   (read_first),
    .byte_last    (read_last),
    .byte_erasure (read_erasure),
    .byte_kind    (read_kind),
    .out_clk      (out_clk),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_erasure  (out_erasure),
    .out_kind     (out_kind)
  );

  // Row contents
  function automatic logic [7:0] pattern(int cluster, int row_number, int index);
    return 8'((cluster * 131 + row_number * 17 + index * 7 + (row_number >> 3)) ^ (index >> 2));
  endfunction

  // GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_multiply(logic [7:0] left, logic [7:0] right);
    logic [7:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product ^= left;
      end
      left = {left[6:0], 1'b0} ^ (left[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  // Address field byte: the unit number, a zero byte and the four RS(9,5)
  // check bytes for the roots alpha^0 to alpha^3, field byte 0 the highest power
  function automatic logic [7:0] field_byte(logic [31:0] unit_number, int position);
    logic [7:0] generator [5];
    logic [7:0] remainder [9];
    logic [7:0] root;
    logic [7:0] factor;
    generator = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
    root = 8'h01;
    for (int power = 0; power < 4; power++) begin
      for (int index = power + 1; index > 0; index--) begin
        generator[index] ^= gf_multiply(generator[index - 1], root);
      end
      root = gf_multiply(root, 8'h02);
    end
    remainder = '{unit_number[31:24], unit_number[23:16], unit_number[15:8], unit_number[7:0], 8'h00,
                  8'h00, 8'h00, 8'h00, 8'h00};
    for (int index = 0; index < 5; index++) begin
      factor = remainder[index];
      for (int offset = 1; offset < 5; offset++) begin
        remainder[index + offset] ^= gf_multiply(generator[offset], factor);
      end
    end
    if (position < 5) begin
      return position < 4 ? unit_number[8 * (3 - position) +: 8] : 8'h00;
    end
    return remainder[position];
  endfunction

  function automatic logic [7:0] bis_byte(int cluster, int row_number, int lane);
    int unit_index;
    int frame;
    unit_index  = row_number / 31;
    frame       = row_number % 31;
    if (frame < 3) begin
      return field_byte(32'(cluster * 16 + unit_index), 3 * frame + lane);
    end
    return pattern(cluster, row_number, 200 + lane);
  endfunction

  function automatic int ldc_index(int column);
    return column + column / 38;
  endfunction

  // Expected store of each accepted cluster
  int          expected_cluster [$];
  bit          row_stored [4 * ROWS];
  bit [3:0]    row_flags [4 * ROWS];

  // A slot is reused only after its cluster has been read out
  function automatic int slot(int cluster, int row_number);
    return (cluster % 4) * ROWS + row_number;
  endfunction

  task automatic expect_cluster(int cluster);
    expected_cluster.push_back(cluster);
    for (int index = 0; index < ROWS; index++) begin
      row_stored[slot(cluster, index)] = 1'b0;
      row_flags[slot(cluster, index)]  = 4'hf;
    end
  endtask

  // Byte stream
  task automatic send_row(int cluster, int row_number, int gap, int bad_index, bit coasted,
                          int lost_at, int record_cluster);
    logic [3:0] flags;
    flags = {4{coasted}};
    for (int index = 0; index < 155; index++) begin
      @(negedge clk);
      if (index == lost_at) begin
        byte_valid   = 1'b0;
        frame_lost   = 1'b1;
        frame_locked = 1'b0;
        @(negedge clk);
        frame_lost   = 1'b0;
        return;
      end
      byte_valid         = 1'b1;
      byte_serial++;
      byte_index         = 8'(index);
      frame_number       = 5'(row_number % 31);
      frame_number_valid = !frame_number_valid_off;
      frame_coasted      = coasted;
      frame_locked       = 1'b1;
      byte_bad           = index == bad_index;
      if (index == 38 || index == 77 || index == 116) begin
        byte_data = bis_byte(cluster, row_number, index / 39);
      end else begin
        byte_data = pattern(cluster, row_number, index);
      end
      if (byte_bad) begin
        flags[index / 39] = 1'b1;
      end
      last_byte_cycle = cycle;
      if (sparse && index % 4 == 3 && index != 154) begin
        @(negedge clk);
        byte_valid = 1'b0;
      end
    end
    if (gap > 0) begin
      @(negedge clk);
      byte_valid = 1'b0;
      byte_bad   = 1'b0;
      repeat (gap - 1) @(negedge clk);
    end
    if (record_cluster != NO_CLUSTER) begin
      row_stored[slot(record_cluster, row_number)] = 1'b1;
      row_flags[slot(record_cluster, row_number)]  = flags;
    end
  endtask

  // Clean cluster of rows first to last
  task automatic send_rows(int cluster, int first, int last, int gap, int record_cluster);
    for (int index = first; index <= last; index++) begin
      send_row(cluster, index, gap, -1, 1'b0, -1, record_cluster);
    end
  endtask

  // Read-out checker
  int  errors = 0;
  int  checked_bytes = 0;
  int  clusters_checked = 0;
  int  erased_bytes = 0;
  int  current = NO_CLUSTER;
  int  codeword = 0;
  int  position = 0;
  bit  bis_phase = 1'b0;
  longint last_row_cycle = 0;
  int  first_latency = -1;

  task automatic check_byte();
    int row_number;
    int column;
    int lane;
    logic [7:0] expect_data;
    bit expect_erasure;
    bit expect_first;
    bit expect_last;
    if (current == NO_CLUSTER) begin
      if (expected_cluster.size() == 0) begin
        $error("output byte with no cluster expected");
        errors++;
        return;
      end
      current = expected_cluster.pop_front();
      codeword = 0;
      position = 0;
      bis_phase = 1'b0;
      if (first_latency < 0) begin
        first_latency = int'(cycle - last_row_cycle);
      end
    end
    if (!bis_phase) begin
      row_number     = 2 * position + codeword % 2;
      column         = (codeword / 2 + position) % 152;
      expect_data    = pattern(current, row_number, ldc_index(column));
      expect_erasure = row_flags[slot(current, row_number)][column / 38];
      expect_first   = position == 0;
      expect_last    = position == 247;
    end else begin
      row_number     = 8 * position + codeword / 3;
      lane           = codeword % 3;
      expect_data    = bis_byte(current, row_number, lane);
      expect_erasure = row_flags[slot(current, row_number)][lane];
      expect_first   = position == 0;
      expect_last    = position == 61;
    end
    if (out_erasure !== expect_erasure || out_kind !== bis_phase || out_first !== expect_first
        || out_last !== expect_last
        || (row_stored[slot(current, row_number)] && out_data !== expect_data)) begin
      if (errors < 10) begin
        $error("cluster %0d %s codeword %0d byte %0d: data %h/%h erasure %b/%b kind %b first %b last %b",
               current, bis_phase ? "BIS" : "LDC", codeword, position, out_data, expect_data,
               out_erasure, expect_erasure, out_kind, out_first, out_last);
      end
      errors++;
    end
    checked_bytes++;
    erased_bytes += int'(expect_erasure);

    // Next position in codeword order
    position++;
    if (!bis_phase && position == 248) begin
      position = 0;
      codeword++;
      if (codeword == 304) begin
        codeword = 0;
        bis_phase = 1'b1;
      end
    end else if (bis_phase && position == 62) begin
      position = 0;
      codeword++;
      if (codeword == 24) begin
        current = NO_CLUSTER;
        clusters_checked++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (datapath_rst_n && out_valid) begin
      check_byte();
    end
  end

  // A datapath reset abandons the read-out and every stored cluster
  always @(negedge datapath_rst_n) begin
    if (rst_n) begin
      current = NO_CLUSTER;
      expected_cluster.delete();
    end
  end

  // BIST port access
  task automatic bist_access(bit write, int address, bit value, bit compare);
    @(negedge clk);
    bist_men        = 1'b1;
    bist_wen        = write;
    bist_ren        = !write;
    bist_addr       = 11'(address);
    bist_background = value;
    bist_compare    = compare;
    bist_expect     = value;
    @(negedge clk);
    bist_men     = 1'b0;
    bist_wen     = 1'b0;
    bist_ren     = 1'b0;
    bist_compare = 1'b0;
  endtask

  // Watchdog
  initial begin
    #20ms;
    $error("timeout");
    $finish;
  end

  // Scenario
  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    datapath_rst_n = 1'b1;
    repeat (600) @(negedge clk);

    // Lead-in unit 15 of cluster 10 gives the alignment, nothing is stored
    send_rows(10, 15 * 31, ROWS - 1, 6, NO_CLUSTER);
    if (!cluster_aligned) begin
      $error("not aligned after the lead-in");
      errors++;
    end

    // Cluster 11 with gaps between bytes, bad bytes, a coasted row, missing
    // rows and a lost lock
    expect_cluster(11);
    sparse = 1'b1;
    send_rows(11, 0, 4, 6, 11);
    send_row(11, 5, 6, 10, 1'b0, -1, 11);
    send_row(11, 6, 6, -1, 1'b0, -1, 11);
    send_row(11, 7, 6, 77, 1'b0, -1, 11);
    send_rows(11, 8, 39, 6, 11);
    send_row(11, 40, 6, -1, 1'b1, -1, 11);
    send_rows(11, 41, 99, 6, 11);
    repeat (3 * 161) @(negedge clk);
    send_rows(11, 103, 199, 6, 11);
    send_row(11, 200, 6, -1, 1'b0, 130, 11);
    repeat (10 * 161) @(negedge clk);
    send_rows(11, 211, 218, 6, NO_CLUSTER);
    send_row(11, 219, 6, 116, 1'b0, -1, NO_CLUSTER);
    send_rows(11, 220, 250, 6, NO_CLUSTER);
    send_rows(11, 251, 299, 6, 11);
    send_row(11, 300, 6, 154, 1'b0, -1, 11);
    send_rows(11, 301, 494, 6, 11);
    sparse = 1'b0;
    send_row(11, 495, 0, -1, 1'b0, -1, 11);
    last_row_cycle = last_byte_cycle;

    // Cluster 12 back to back, so cluster 13 finds both halves busy
    expect_cluster(12);
    send_row(12, 0, 0, 120, 1'b0, -1, 12);
    send_rows(12, 1, ROWS - 1, 0, 12);
    send_rows(13, 0, ROWS - 1, 0, NO_CLUSTER);
    expect_cluster(14);
    for (int index = 0; index < ROWS; index++) begin
      if (index % 12 == 3 || index % 12 == 7) begin
        @(negedge clk);
        byte_valid = 1'b0;
        repeat (154) @(negedge clk);
      end else begin
        send_row(14, index, 0, -1, 1'b0, -1, 14);
      end
    end
    // Cluster 15 stops at a jump back to its own unit 0
    expect_cluster(15);
    send_rows(15, 0, 19, 6, 15);
    frame_number_valid_off = 1'b1;
    send_row(15, 20, 6, -1, 1'b0, -1, NO_CLUSTER);
    frame_number_valid_off = 1'b0;
    send_rows(15, 21, 40, 6, 15);
    send_row(15, 41, 6, -1, 1'b0, 20, NO_CLUSTER);
    repeat (500) @(negedge clk);
    send_rows(15, 0, 10, 6, NO_CLUSTER);

    // Wait for the last read-out
    while (clusters_out != 16'd4) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);

    // Sticky status
    if (!cluster_overrun || clusters_dropped != 16'd1) begin
      $error("overrun %b dropped %0d, expected one drop", cluster_overrun, clusters_dropped);
      errors++;
    end
    if (expected_cluster.size() != 0 || current != NO_CLUSTER) begin
      $error("read-out incomplete");
      errors++;
    end

    // Datapath reset in the middle of a read-out
    expect_cluster(17);
    send_rows(16, 15 * 31, ROWS - 1, 6, NO_CLUSTER);
    send_rows(17, 0, ROWS - 1, 0, 17);
    while (checked_bytes < 4 * 76880 + 5000) begin
      @(negedge clk);
    end
    datapath_rst_n = 1'b0;
    @(negedge clk);
    if (out_valid || cluster_overrun || clusters_out != 16'd0) begin
      $error("output or status not cleared by the datapath reset");
      errors++;
    end

    // BIST port while the datapath is held: a good compare, a failing one,
    // and an address above the small macros
    bist_en = 1'b1;
    repeat (2) @(negedge clk);
    bist_access(1'b1, 5, 1'b1, 1'b0);
    bist_access(1'b0, 5, 1'b1, 1'b1);
    repeat (4) @(negedge clk);
    if (bist_fail !== 13'd0) begin
      $error("BIST false fail %b", bist_fail);
      errors++;
    end
    bist_access(1'b1, 5, 1'b0, 1'b0);
    bist_access(1'b0, 5, 1'b1, 1'b1);
    repeat (4) @(negedge clk);
    if (bist_fail !== 13'h1fff) begin
      $error("BIST fail flags %b, expected all", bist_fail);
      errors++;
    end
    bist_fail_clear = 1'b1;
    @(negedge clk);
    bist_fail_clear = 1'b0;
    bist_access(1'b0, 5, 1'b0, 1'b1);
    repeat (4) @(negedge clk);
    if (bist_fail !== 13'd0) begin
      $error("BIST false fail %b on a zero background", bist_fail);
      errors++;
    end
    bist_access(1'b1, 700, 1'b0, 1'b0);
    bist_access(1'b0, 700, 1'b1, 1'b1);
    repeat (4) @(negedge clk);
    if (bist_fail !== 13'h03ff) begin
      $error("BIST fail flags %b at address 700, expected LDC macros only", bist_fail);
      errors++;
    end
    @(negedge clk);
    bist_en = 1'b0;
    bist_done = 1'b1;
    @(negedge clk);
    bist_done = 1'b0;

    // Bytes from the first cycle after the reset, and rows 20 to 23 missing
    // where the BIST left zeros in the erasure macro
    datapath_rst_n = 1'b1;
    expect_cluster(19);
    send_rows(18, 15 * 31, ROWS - 1, 6, NO_CLUSTER);
    send_rows(19, 0, 19, 0, 19);
    repeat (4 * 155) @(negedge clk);
    send_row(19, 24, 0, 44, 1'b0, -1, 19);
    send_rows(19, 25, 300, 0, 19);

    // Lock comes back in another cluster, which ends cluster 19
    send_row(19, 301, 0, -1, 1'b0, 50, NO_CLUSTER);
    repeat (300) @(negedge clk);
    send_rows(20, 12 * 31, 12 * 31 + 7, 6, NO_CLUSTER);
    while (clusters_out != 16'd1) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    if (cluster_overrun || clusters_dropped != 16'd0) begin
      $error("overrun after the reset");
      errors++;
    end

    $display("%0d lanes: checked %0d clusters, %0d bytes, %0d erased, latency %0d cycles, %0d pairs",
             LANES, clusters_checked, checked_bytes, erased_bytes, first_latency, pairs);
    if (errors == 0 && clusters_checked == 5) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
