// Lane bench: decoder, row splitter and cluster write at one and two lanes
`timescale 1ns / 1ps

module decoder_lanes_tb;

  localparam int MAX_MARKS = 100000;
  localparam int KINDS     = 6;
  localparam int LATENCY   = 5;

  // Kinds of recorded item
  localparam int DECODED = 0;
  localparam int LDC     = 1;
  localparam int CLUSTER = 2;
  localparam int WORD    = 3;
  localparam int BIS     = 4;
  localparam int FLAGS   = 5;

  logic clk = 1'b0;
  always #5.714 clk = ~clk;

  logic             single_rst_n = 1'b0;
  logic             pair_rst_n = 1'b0;
  logic [0:0]       single_valid = '0;
  logic [0:0][24:0] single_mark = '0;
  logic [1:0]       pair_valid = '0;
  logic [1:0][24:0] pair_mark = '0;

  lane_chain #(.LANES(1)) single (
    .clk                     (clk),
    .rst_n                   (single_rst_n),
    .mark_valid              (single_valid),
    .mark_bits               ({single_mark[0][11:0]}),
    .mark_start              ({single_mark[0][16]}),
    .mark_lost               ({single_mark[0][17]}),
    .mark_cut                (1'b0),
    .mark_alignment          ({single_mark[0][15:12]}),
    .mark_coasted            ({single_mark[0][18]}),
    .mark_frame_number       ({single_mark[0][23:19]}),
    .mark_frame_number_valid ({single_mark[0][24]})
  );

  lane_chain #(.LANES(2)) paired (
    .clk                     (clk),
    .rst_n                   (pair_rst_n),
    .mark_valid              (pair_valid),
    .mark_bits               ({pair_mark[1][11:0], pair_mark[0][11:0]}),
    .mark_start              ({pair_mark[1][16], pair_mark[0][16]}),
    .mark_lost               ({pair_mark[1][17], pair_mark[0][17]}),
    .mark_cut                (2'b00),
    .mark_alignment          ({pair_mark[1][15:12], pair_mark[0][15:12]}),
    .mark_coasted            ({pair_mark[1][18], pair_mark[0][18]}),
    .mark_frame_number       ({pair_mark[1][23:19], pair_mark[0][23:19]}),
    .mark_frame_number_valid ({pair_mark[1][24], pair_mark[0][24]})
  );

  // Flattened output streams, one set per chain
  logic [127:0] items [2 * KINDS][$];

  // Lane 1 events of the two-lane chain
  int cover_row_end;
  int cover_bis;
  int cover_bad;
  int cover_cluster_end;
  int cover_word_end;
  int cover_word_straddle;
  int cover_first_pair;

  // Items of one decoder lane and one splitter lane
  function automatic logic [127:0] decoded_item(logic valid, logic lost, logic [7:0] data, logic [7:0] index,
                                                logic bad, logic [4:0] number, logic number_valid,
                                                logic coasted, logic locked);
    return 128'({valid, lost, data, index, bad, number, number_valid, coasted, locked});
  endfunction

  function automatic logic [127:0] ldc_item(logic [7:0] data, logic [7:0] column, logic [8:0] row_number,
                                            logic row_end, logic [23:0] bis, logic [2:0] bis_flags,
                                            logic [3:0] row_flags);
    if (!row_end) begin
      return 128'({data, column, row_number, 1'b0});
    end
    return 128'({bis, bis_flags, row_flags, data, column, row_number, 1'b1});
  endfunction

  // Recording at the falling edge, where every output is settled
  always @(negedge clk) begin
    if (single_rst_n) begin
      if (single.byte_valid[0] || single.frame_lost[0]) begin
        items[DECODED].push_back(decoded_item(single.byte_valid[0], single.frame_lost[0], single.byte_data[0],
                                              single.byte_index[0], single.byte_bad[0], single.frame_number[0],
                                              single.frame_number_valid[0], single.frame_coasted[0],
                                              single.frame_locked[0]));
      end
      if (single.ldc_valid[0]) begin
        items[LDC].push_back(ldc_item(single.ldc_data[0], single.ldc_column[0], single.row[0], single.row_valid[0],
                                      single.bis_data, single.bis_erasure, single.row_erasure));
      end
      if (single.cluster_end) begin
        items[CLUSTER].push_back(128'd0);
      end
      if (single.cluster_begin) begin
        items[CLUSTER].push_back(128'd1);
      end
      if (single.ldc_write) begin
        items[WORD].push_back(128'({single.ldc_word, single.ldc_write_data, single.ldc_write_lanes}));
      end
      if (single.bis_write) begin
        items[BIS].push_back(128'({single.bis_row, single.bis_write_data}));
      end
      if (single.flag_write) begin
        items[FLAGS].push_back(128'({single.flag_row, single.flag_bits}));
      end
    end
  end

  always @(negedge clk) begin
    if (pair_rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (paired.byte_valid[lane] || paired.frame_lost[lane]) begin
          items[KINDS + DECODED].push_back(decoded_item(paired.byte_valid[lane], paired.frame_lost[lane],
                                                        paired.byte_data[lane], paired.byte_index[lane],
                                                        paired.byte_bad[lane], paired.frame_number[lane],
                                                        paired.frame_number_valid[lane],
                                                        paired.frame_coasted[lane], paired.frame_locked[lane]));
        end
        if (paired.ldc_valid[lane]) begin
          items[KINDS + LDC].push_back(ldc_item(paired.ldc_data[lane], paired.ldc_column[lane], paired.row[lane],
                                                paired.row_valid[lane], paired.bis_data, paired.bis_erasure,
                                                paired.row_erasure));
        end
      end
      if (paired.cluster_end) begin
        items[KINDS + CLUSTER].push_back(128'd0);
      end
      if (paired.cluster_begin) begin
        items[KINDS + CLUSTER].push_back(128'd1);
      end
      if (paired.ldc_write) begin
        items[KINDS + WORD].push_back(128'({paired.ldc_word, paired.ldc_write_data, paired.ldc_write_lanes}));
      end
      if (paired.bis_write) begin
        items[KINDS + BIS].push_back(128'({paired.bis_row, paired.bis_write_data}));
      end
      if (paired.flag_write) begin
        items[KINDS + FLAGS].push_back(128'({paired.flag_row, paired.flag_bits}));
      end

      // What landed in lane 1
      if (paired.byte_valid[1] && paired.byte_index[1] == 8'd154) begin
        cover_row_end++;
      end
      if (paired.byte_valid[1] && (paired.byte_index[1] == 8'd38 || paired.byte_index[1] == 8'd77
                                   || paired.byte_index[1] == 8'd116)) begin
        cover_bis++;
      end
      if (paired.byte_valid[1] && paired.byte_bad[1]) begin
        cover_bad++;
      end
      if (paired.row_valid[1] && paired.row[1] == 9'd495) begin
        cover_cluster_end++;
      end
      if (paired.ldc_valid[1] && paired.ldc_column[1][2:0] == 3'd7) begin
        cover_word_end++;
      end
      if (paired.ldc_valid[1] && paired.ldc_column[0][2:0] == 3'd7 && paired.ldc_column[1][2:0] == 3'd0) begin
        cover_word_straddle++;
      end
    end
  end

  // Marks and the entries that give the reference's notable bytes
  logic [24:0] marks [MAX_MARKS];
  bit          notable [MAX_MARKS];
  int          mark_total;
  int          errors = 0;

  always @(negedge clk) begin
    logic [7:0] index;
    logic [7:0] column;
    int         entry;
    index  = single.byte_index[0];
    column = index - index / 8'd39;
    entry  = reference_cycle - LATENCY;
    if (single_rst_n && single.byte_valid[0] && entry >= 0 && entry < mark_total) begin
      if (index == 8'd154 || index == 8'd38 || index == 8'd77 || index == 8'd116 || single.byte_bad[0]
          || column % 8'd8 == 8'd0) begin
        notable[entry] = 1'b1;
      end
    end
  end

  int reference_cycle = -1000;

  task automatic run_reference();
    single_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    single_rst_n = 1'b1;
    for (int entry = 0; entry < mark_total; entry++) begin
      reference_cycle = entry;
      single_valid[0] = 1'b1;
      single_mark[0]  = marks[entry];
      @(negedge clk);
    end
    reference_cycle = mark_total;
    single_valid = '0;
    repeat (LATENCY) begin
      @(negedge clk);
      reference_cycle++;
    end
    repeat (20) @(negedge clk);
  endtask

  // One pass of the two-lane chain: directed pairs the entries that give
  // notable bytes with the entry before them, random draws gaps, singles,
  // pairs and bursts of pairs.
  task automatic run_pairs(bit directed, int seed);
    int entry;
    int burst;
    int take;
    bit first;
    for (int kind = 0; kind < KINDS; kind++) begin
      items[KINDS + kind].delete();
    end
    void'($urandom(seed));
    pair_rst_n = 1'b0;
    pair_valid = '0;
    repeat (3) @(negedge clk);
    pair_rst_n = 1'b1;
    entry = 0;
    burst = 0;
    first = 1'b1;
    while (entry < mark_total) begin
      if (directed) begin
        take = first || (entry + 1 < mark_total && notable[entry + 1]) ? 2 : 1;
      end else if (burst > 0) begin
        take = 2;
        burst--;
      end else begin
        case ($urandom % 10)
          0, 1:    take = 0;
          2, 3, 4: take = 1;
          9:       begin
                     take  = 2;
                     burst = 20 + $urandom % 300;
                   end
          default: take = 2;
        endcase
      end
      if (take > mark_total - entry) begin
        take = mark_total - entry;
      end
      if (first && take == 2) begin
        cover_first_pair++;
      end
      first = 1'b0;
      pair_valid = '0;
      for (int lane = 0; lane < take; lane++) begin
        pair_valid[lane] = 1'b1;
        pair_mark[lane]  = marks[entry];
        entry++;
      end
      @(negedge clk);
    end
    pair_valid = '0;
    repeat (30) @(negedge clk);
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      DECODED: return "decoder byte";
      LDC:     return "splitter LDC byte";
      CLUSTER: return "cluster event";
      WORD:    return "LDC word write";
      BIS:     return "BIS write";
      default: return "flag write";
    endcase
  endfunction

  task automatic compare(string name);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (items[kind].size() != items[KINDS + kind].size()) begin
        $display("BENCH FAIL %s: %0d %s items at one lane, %0d at two", name, items[kind].size(),
                 kind_name(kind), items[KINDS + kind].size());
        errors++;
      end
      for (int index = 0; index < items[kind].size() && index < items[KINDS + kind].size(); index++) begin
        if (items[kind][index] !== items[KINDS + kind][index]) begin
          $display("BENCH FAIL %s: %s %0d differs, %h at one lane, %h at two", name, kind_name(kind), index,
                   items[kind][index], items[KINDS + kind][index]);
          errors++;
          break;
        end
      end
    end
    if (single.illegal_run_count !== paired.illegal_run_count
        || single.cluster_aligned !== paired.cluster_aligned) begin
      $display("BENCH FAIL %s: illegal runs %0d and %0d, aligned %b and %b", name, single.illegal_run_count,
               paired.illegal_run_count, single.cluster_aligned, paired.cluster_aligned);
      errors++;
    end
  endtask

  initial begin
    string directory;
    int    seeds;
    bit    clusters;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/decoder/vectors/lanes";
    end
    if (!$value$plusargs("marks=%d", mark_total)) begin
      mark_total = 0;
    end
    if (!$value$plusargs("seeds=%d", seeds)) begin
      seeds = 3;
    end
    clusters = $test$plusargs("clusters");
    $readmemh({directory, "/marks.hex"}, marks, 0, mark_total - 1);

    run_reference();
    $display("one lane: %0d decoder events, %0d LDC bytes, %0d cluster events, %0d words, %0d BIS and %0d flag writes",
             items[DECODED].size(), items[LDC].size(), items[CLUSTER].size(), items[WORD].size(),
             items[BIS].size(), items[FLAGS].size());
    if (items[DECODED].size() == 0 || (clusters && (items[WORD].size() == 0 || items[CLUSTER].size() < 2))) begin
      $display("BENCH FAIL the stream gave too little to compare");
      errors++;
    end

    cover_row_end       = 0;
    cover_bis           = 0;
    cover_bad           = 0;
    cover_cluster_end   = 0;
    cover_word_end      = 0;
    cover_word_straddle = 0;
    cover_first_pair    = 0;
    run_pairs(1'b1, 0);
    compare("directed");
    $display("directed, lane 1: %0d row ends, %0d BIS bytes, %0d bad bytes, %0d cluster ends, %0d word ends, %0d word straddles, %0d first pairs",
             cover_row_end, cover_bis, cover_bad, cover_cluster_end, cover_word_end, cover_word_straddle,
             cover_first_pair);
    if (cover_row_end == 0 || cover_bis == 0 || cover_first_pair == 0
        || (clusters && (cover_bad == 0 || cover_cluster_end == 0 || cover_word_end == 0
                         || cover_word_straddle == 0))) begin
      $display("BENCH FAIL a directed lane 1 case did not occur");
      errors++;
    end

    for (int seed = 1; seed <= seeds; seed++) begin
      run_pairs(1'b0, seed);
      compare($sformatf("seed %0d", seed));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
