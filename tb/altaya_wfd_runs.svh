// Runs of the top-level testbench

task automatic set_watchdog();
  case (test_name)
    "workload":   watchdog_ns = 6.5e6;
    "slow":       watchdog_ns = 7.0e6;
    "ring":       watchdog_ns = 1.0e6;
    "overflow":   watchdog_ns = 1.0e6;
    "faults":     watchdog_ns = 14.0e6;
    default:      watchdog_ns = 5.0e6;
  endcase
endtask

task automatic expect_no_overflow(input string what);
  expect_status(FIFO_OVERFLOW, 1'b0, what);
  expect_status(CLUSTER_OVERRUN, 1'b0, what);
endtask

// Sustained 12x read over three clusters, so half 0 is filled twice
task automatic run_workload();
  logic [31:0] offered;
  logic [31:0] accepted;
  logic [31:0] offered_start;
  logic [31:0] accepted_start;
  int edges_start;
  real figure;

  stream_case("workload", 0);

  // A pause once the FIFO runs. A core cycle at 11.428 ns never holds two
  // rc_clk edges, so pairs can only come from the backlog of the FIFO's first
  // handshake, which it cannot hold more than 16 of. After the pause the
  // core is never behind, and the counters must grow alike.
  wait_line(2000);
  rc_clk_enable = 1'b0;
  core_cycles(64);
  ring_idle(16);
  ring_read_wide(ADDR_OFFERED_HI, offered_start);
  ring_read_wide(ADDR_ACCEPTED_HI, accepted_start);
  edges_start = rc_edge_count;
  $display("after the FIFO's first handshake: offered %0d accepted %0d", offered_start, accepted_start);
  if (accepted_start < offered_start || accepted_start > offered_start + 32'd16)
    fail($sformatf("ACCEPTED %0d against OFFERED %0d after the first handshake", accepted_start, offered_start));
  rc_clk_enable = 1'b1;

  finish_stream("workload");
  check_last_adip();

  // Stop the read channel so that both counters settle before they are read
  rc_clk_enable = 1'b0;
  core_cycles(64);
  ring_idle(16);
  ring_read_wide(ADDR_OFFERED_HI, offered);
  ring_read_wide(ADDR_ACCEPTED_HI, accepted);
  $display("offered %0d accepted %0d of %0d lines driven", offered, accepted, stim_index);
  if (accepted - accepted_start !== 32'(rc_edge_count - edges_start))
    fail($sformatf("ACCEPTED grew by %0d for %0d rc_clk edges", accepted - accepted_start, rc_edge_count - edges_start));
  if (offered - offered_start !== accepted - accepted_start)
    fail($sformatf("OFFERED grew by %0d and ACCEPTED by %0d at the rated clocks", offered - offered_start,
                   accepted - accepted_start));

  // Only the lines before the FIFO's first handshake and the one driven as
  // the clock stopped may be missing
  if (accepted > 32'(stim_index) || accepted + 32'd128 < 32'(stim_index))
    fail($sformatf("ACCEPTED %0d for %0d lines driven", accepted, stim_index));
  if (offered == 0) begin
    fail("OFFERED is zero");
  end else begin
    figure = 1000.0 * 12.0 * real'(accepted) / (real'(offered) * core_period_ns);
    $display("FIGURE channel_mbps %0.2f", figure);
  end

  expect_no_overflow("workload");
  ring_expect(ADDR_ILLEGAL_RUNS, params[PARAM_ILLEGAL_RUNS][15:0], "illegal runs");
  ring_expect(ADDR_CLUSTERS_OUT, params[PARAM_CLUSTERS_OUT][15:0], "clusters read out");
  ring_expect(ADDR_CLUSTERS_DROPPED, params[PARAM_CLUSTERS_DROPPED][15:0], "clusters dropped");
endtask

// BIST from the core soft reset, with a second start and a release of the
// soft reset while it runs
task automatic run_bist();
  core_soft_reset(1'b1);
  ring_write(ADDR_COMMAND, 16'h0001);
  wait_status(BIST_BUSY, 1'b1, 4, "BIST start");
  expect_status(BIST_DONE, 1'b0, "BIST start");

  ring_write(ADDR_COMMAND, 16'h0001);
  expect_status(BIST_REFUSED, 1'b1, "second start while BIST runs");
  expect_status(BIST_BUSY, 1'b1, "second start while BIST runs");
  core_soft_reset(1'b0);
  hold_low = 1'b1;
  ring_idle(8);
  expect_status(CORE_IN_RESET, 1'b1, "datapath held while BIST runs");

  wait_status(BIST_DONE, 1'b1, 200, "BIST end");
  hold_low = 1'b0;
  expect_status(BIST_BUSY, 1'b0, "BIST end");
  expect_status(BIST_FAIL_ANY, 1'b0, "BIST end");
  ring_expect(ADDR_BIST_FAIL, 16'h0000, "BIST fail flags");
  wait_status(CORE_IN_RESET, 1'b0, 4, "datapath released after BIST");
endtask

// FLYWHEEL written while core_clk is stopped, followed by a write to
// another register. The core must take the new coast count once its clock
// runs again. It starts from 7, with which the six missed syncs at rows 300
// to 305 would be coasted over instead of losing lock.
task automatic stopped_core_config(input logic [15:0] coast);
  ring_write(ADDR_FLYWHEEL, 16'h0007);
  ring_idle(4);
  rc_clk_enable = 1'b0;
  core_clk_enable = 1'b0;
  ring_write(ADDR_FLYWHEEL, coast);
  ring_write(ADDR_IRQ_ENABLE, 16'h0000);
  core_clk_enable = 1'b1;
  rc_clk_enable = 1'b1;
  core_cycles(8);
endtask

// The field of unit 10 ends with BIS byte 2 of row 312, in entry 60335 of
// the coast case. Pairs alone from entry 60319 on bring that byte out of the
// decoder in lane 1, and storage may only resume at row 313 if the field is
// taken there.
localparam int FIELD_LAST_DRIVEN = 60318;
localparam int FIELD_PAIRS = 20;

// Missed syncs within the coast count, a loss beyond it, and relock, all
// in cluster 0. Coasted and lost rows are erased in every segment, and the
// first two codewords visit every row. With a core period of its own the run
// takes rc_clk from the train, and then at least one of the coasts at rows
// 100 to 102 and one of those at rows 300 to 302 fall into lane 1, since two
// rows in every five do. The last byte of the first field after the relock
// is sent in lane 1 by pairs alone.
task automatic run_coast();
  load_case("coast");
  stopped_core_config(params[PARAM_COAST][15:0]);
  stream_case("coast", 4000);
  if ($test$plusargs("core_period_ns=")) begin
    start_train();
    pairs_after(FIELD_LAST_DRIVEN, FIELD_PAIRS, "field of unit 10 after the relock", 1'b1);
  end
  finish_stream("coast");
  expect_no_overflow("coast");
  expect_status(FRAME_LOCKED, 1'b1, "relock");
endtask

// Stream from address unit 5, stored from the next true row 0. The first
// two codewords alone visit every row, so part of the cluster is enough.
task automatic run_seek();
  stream_case("seek", 5000);
  finish_stream("seek");
  expect_no_overflow("seek");
endtask

// ADIP words through slips, and two spoiled words whose data units each
// lose the saw-tooth of one bit. After every complete word the registers
// must show the last good word and the count of good words, so a spoiled
// word changes neither. The slips lie in the first three words, so the
// good word after them shows that they were taken.
task automatic run_adip();
  logic [31:0] word;
  logic [23:0] address;
  logic [7:0] count;
  logic [15:0] high;
  logic [15:0] low;
  int spoiled;
  string label;

  stream_case("adip", 0);
  address = '0;
  count = '0;
  spoiled = 0;
  for (int index = 0; index < LISTED_WORDS; index++) begin
    word = params[PARAM_WORD_ADDRESS + 2 * index];
    if (word == 0)
      break;
    if (word[31]) begin
      spoiled++;
    end else begin
      address = word[23:0];
      count++;
    end

    label = word[31] ? $sformatf("spoiled ADIP word %h", word[23:0]) : $sformatf("ADIP word %h", word[23:0]);
    wait_line(int'(params[PARAM_WORD_END + 2 * index]) + 400);
    ring_read(ADDR_ADIP_HI, high);
    ring_read(ADDR_ADIP_LO, low);
    if ({high[7:0], low} !== address || high[15:8] !== count)
      fail($sformatf("after %s: expected %h count %0d, seen %h count %0d", label, address, count, {high[7:0], low}, high[15:8]));
    else
      $display("after %s: address %h count %0d", label, address, count);
  end
  if (count < 2 || spoiled < 2)
    fail("adip case without two good and two spoiled words");
  expect_status(ADIP_WORD_SEEN, 1'b1, "adip");
endtask

// ADIP registers once the last complete word has gone through
task automatic check_last_adip();
  int last_line;
  logic [15:0] high;
  logic [15:0] low;

  last_line = int'(params[PARAM_ADIP_LAST_LINE]) + 400;
  if (params[PARAM_ADIP_WORDS] == 0 || last_line > stim_count)
    return;
  wait_line(last_line);
  ring_read(ADDR_ADIP_HI, high);
  ring_read(ADDR_ADIP_LO, low);
  if ({high[7:0], low} !== params[PARAM_ADIP_LAST][23:0] || high[15:8] !== params[PARAM_ADIP_WORDS][7:0])
    fail($sformatf("last ADIP word: expected %h count %0d, seen %h count %0d",
                   params[PARAM_ADIP_LAST][23:0], params[PARAM_ADIP_WORDS], {high[7:0], low}, high[15:8]));
  else
    $display("last ADIP word: address %h count %0d", {high[7:0], low}, high[15:8]);
endtask

// OFFERED read twice while entries flow must have grown in between
task automatic check_offered_moves(input string what);
  logic [31:0] earlier;
  logic [31:0] later;

  ring_read_wide(ADDR_OFFERED_HI, earlier);
  ring_idle(8);
  ring_read_wide(ADDR_OFFERED_HI, later);
  $display("%s: OFFERED %0d then %0d", what, earlier, later);
  if (later <= earlier)
    fail($sformatf("%s: OFFERED went from %0d to %0d while entries flowed", what, earlier, later));
endtask

// Read channel faster than the core can take. A third of the rated core
// clock is 29 MHz, below the 33 MHz at which two entries a cycle still keep
// up with 66 MHz.
task automatic run_overflow();
  load_case("workload");
  compare_enable = 1'b0;
  stim_running = 1'b1;
  wait_line(2000);
  expect_status(FIFO_OVERFLOW, 1'b1, "slow core");

  rc_soft_reset(1'b1);
  wait_status(RC_IN_RESET, 1'b1, 4, "read-channel reset");
  expect_status(FIFO_OVERFLOW, 1'b0, "overflow cleared by read-channel reset");
  rc_soft_reset(1'b0);
  wait_status(FIFO_OVERFLOW, 1'b1, 8, "overflow after read-channel reset");
  check_offered_moves("slow core");
endtask

// Read-channel breaks near a row end
// In the workload case the sync of row r of cluster 0x400 lies in entry
// 89837 - 161 x (496 - r). A row is complete once its code, which ends 6
// bits into the next row's sync, has reached the decoder. The run breaks on
// row 5's last code entry and one, two and three entries after it: the first
// drops row 5, the second keeps it without its lookahead, the third keeps it
// with the lookahead, and the fourth brings the next row's sync in with the
// first entry after the break. +break_entry=N runs one break.
localparam int CLUSTER_END_ENTRY = 89837;
localparam int BREAK_ENTRY = CLUSTER_END_ENTRY - 161 * (495 - 5) + 1;
localparam int BREAK_CHECK_BYTES = 2 * 248;

bit break_check = 1'b0;
int break_bytes = 0;
int break_row = 0;
int break_entry_taken = 0;

// LDC codewords 0 and 1 visit rows 0, 2, 4 ... and 1, 3, 5 ... in turn
always @(negedge out_clk) begin
  int row;

  if (break_check && rst_n === 1'b1 && out_valid === 1'b1 && break_bytes < BREAK_CHECK_BYTES) begin
    row = 2 * (break_bytes % 248) + break_bytes / 248;
    if (out_kind !== 1'b0 || out_erasure !== (row >= break_row))
      fail($sformatf("break at entry %0d, byte %0d of cluster 0x400, row %0d: out_erasure %b out_kind %b, rows from %0d on are erased",
                     break_entry_taken, break_bytes, row, out_erasure, out_kind, break_row));
    break_bytes++;
  end
end


// The read channel stops on the entry where the break falls, so the two
// entries already in the soft reset's synchronizer are the last that the core
// takes. The drive then seeks, and the first field of the new track names
// another cluster, which closes cluster 0x400 with the rows before the cut.
task automatic break_at(input int break_entry);
  break_entry_taken = break_entry;
  break_row = 495 - (CLUSTER_END_ENTRY - break_entry) / 161;
  $display("break at entry %0d, rows from %0d on are erased", break_entry, break_row);

  load_case("workload");
  compare_enable = 1'b0;
  stim_index = 0;
  stim_running = 1'b1;
  wait (stim_index >= break_entry);
  rc_clk_enable = 1'b0;
  ring_write(ADDR_CONTROL, 16'h0002);
  rc_clk_enable = 1'b1;
  wait_status(RC_IN_RESET, 1'b1, 4, "read-channel reset at the break");

  rc_clk_enable = 1'b0;
  load_case("seek");
  stim_index = 0;
  ring_write(ADDR_CONTROL, 16'h0000);
  rc_clk_enable = 1'b1;
  break_bytes = 0;
  break_check = 1'b1;
  wait (break_bytes >= BREAK_CHECK_BYTES);
  break_check = 1'b0;
  expect_no_overflow("break near a row end");
endtask

// The same break at a core clock of 25.25 ns, with row 5's last code entry
// (entry 10947, since syncs start at bit 5) as lane 1 of a pair and its
// lookahead the next entry written. Four pairs capture up to the lookahead,
// and the break lets through it and at most one entry more, so row 5 is
// kept either way.
task automatic break_paired();
  int last_code;

  last_code = BREAK_ENTRY - 1;
  break_entry_taken = last_code + 2;
  break_row = 6;
  $display("break at 25.25 ns after entry %0d in lane 1, rows from %0d on are erased", last_code, break_row);

  load_case("workload");
  compare_enable = 1'b0;
  stim_index = 0;
  stim_running = 1'b1;
  start_train();
  wait (stim_index > last_code - 6);
  pause_train();
  rc_pairs(4);
  ring_write(ADDR_CONTROL, 16'h0002);
  resume_train();
  wait_status(RC_IN_RESET, 1'b1, 4, "read-channel reset at the break");

  pause_train();
  load_case("seek");
  stim_index = 0;
  ring_write(ADDR_CONTROL, 16'h0000);
  resume_train();
  break_bytes = 0;
  break_check = 1'b1;
  wait (break_bytes >= BREAK_CHECK_BYTES);
  break_check = 1'b0;
  expect_no_overflow("break after a row end in lane 1");
endtask

task automatic run_break();
  int break_entry;

  if ($value$plusargs("break_entry=%d", break_entry)) begin
    break_at(break_entry);
  end else begin
    for (int late = -1; late < 3; late++) begin
      if (late > -1) begin
        stim_running = 1'b0;
        power_on_reset();
      end
      break_at(BREAK_ENTRY + late);
    end
    stim_running = 1'b0;
    core_period_ns = 25.25;
    power_on_reset();
    break_paired();
  end
endtask

// Values expected in CONTROL, IRQ_ENABLE, FLYWHEEL, NCO_INC and LOOP_GAIN
logic [6:0] writable_address [5] = '{ADDR_CONTROL, ADDR_IRQ_ENABLE, ADDR_FLYWHEEL, ADDR_NCO_INC, ADDR_LOOP_GAIN};
logic [15:0] writable [5];

task automatic check_writable(input string what);
  for (int index = 0; index < 5; index++)
    ring_expect(writable_address[index], writable[index], what);
endtask

task automatic write_and_check(input int index, input logic [15:0] value);
  ring_write(writable_address[index], value);
  writable[index] = value;
  check_writable($sformatf("after writing %h to register %h", value, writable_address[index]));
endtask

// Exactly `count` rc_clk edges, then the clock stops again
task automatic rc_edges(input int count);
  rc_clk_enable = 1'b1;
  repeat (count) @(posedge rc_clk);
  rc_clk_enable = 1'b0;
  repeat (2) @(posedge core_clk);
endtask

// Read-channel domain reset released with rc_clk stopped. The domain leaves
// reset on the second rc_clk edge after rst_n rises, so its registers first
// change on the third, and STATUS must show it in reset until then.
task automatic check_rc_release();
  rc_clk_enable = 1'b0;
  #(4.0 * rc_period_ns);
  rst_n = 1'b0;
  #(10.0 * ring_period_ns + 1.7);
  rst_n = 1'b1;
  ring_idle(4);
  expect_status(RC_IN_RESET, 1'b1, "rst_n released with rc_clk stopped");
  expect_status(CORE_IN_RESET, 1'b0, "rst_n released with rc_clk stopped");
  rc_edges(1);
  expect_status(RC_IN_RESET, 1'b1, "one rc_clk edge after rst_n");
  rc_edges(1);
  expect_status(RC_IN_RESET, 1'b1, "two rc_clk edges after rst_n");
  rc_edges(2);
  expect_status(RC_IN_RESET, 1'b0, "four rc_clk edges after rst_n");
  rc_clk_enable = 1'b1;
endtask

// Frame reset counter in test mode. Its reset comes from rst_n directly
// there, so it counts ring_frame from the first clock after rst_n rises, and
// 16 clocks high raise the frame reset request. Test mode then ends with the
// request high, which resets the ring domain. The node had taken the 16th
// clock as the first bit of a write to IRQ_ENABLE, and the reset must drop
// that write. The mode changes just after a rising core_clk edge, so that no
// domain clock sees an extra rising edge.
task automatic check_test_mode_frame_reset();
  logic [31:0] command;

  command = {1'b1, ADDR_IRQ_ENABLE, 8'h00, 16'h2AAA};
  rst_n = 1'b0;
  #(4.0 * ring_period_ns);
  test_mode = 1'b1;
  #(4.0 * ring_period_ns);
  @(negedge core_clk);
  rst_n = 1'b1;
  ring_frame = 1'b1;
  ring_din = command[31];
  repeat (16) @(posedge core_clk);
  #1.0;
  test_mode = 1'b0;
  ring_frame = 1'b0;
  for (int bit_index = 30; bit_index >= 0; bit_index--) begin
    ring_din = command[bit_index];
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
  end
  ring_din = 1'b0;
  ring_idle(4);
  ring_expect(ADDR_IRQ_ENABLE, 16'h0000, "write cut by the frame reset on leaving test mode");
  ring_expect(ADDR_ID, ID_VALUE, "ID after leaving test mode");
endtask

// Interrupt pin at the end of every reset. ring_irq is active low, so it is
// high in and after each reset unless an enabled STATUS bit is still set.
localparam int RELEASE_EDGES = 6;

task automatic expect_irq(input logic level, input string what);
  if (ring_irq !== level)
    fail($sformatf("%s: ring_irq is %b, expected %b", what, ring_irq, level));
endtask

// core_clk or rc_clk, named by the domain's in-reset STATUS bit
task automatic domain_clock(input int status_bit, input bit run);
  if (status_bit == CORE_IN_RESET)
    core_clk_enable = run;
  else
    rc_clk_enable = run;
endtask

task automatic domain_edge(input int status_bit);
  domain_clock(status_bit, 1'b1);
  if (status_bit == CORE_IN_RESET)
    @(posedge core_clk);
  else
    @(posedge rc_clk);
  domain_clock(status_bit, 1'b0);
endtask

// The core or read-channel domain waits with its clock stopped and its reset
// due to end. We give it one clock edge at a time, each just after a ring_clk
// edge, and check the pin half a domain clock after the edge and in the next
// whole ring clock. The domain's in-reset STATUS bit needs the two-flop
// synchronizer and the interrupt flop to reach the pin, so the pin still shows
// it there, also after the edge that ends the reset. A STATUS read after each
// edge tells which edge that was. The other IRQ_ENABLE bits are all set when
// the domain's own is clear, and every other STATUS bit must then be clear.
task automatic step_out_of_reset(input int status_bit, input bit enabled, input string what);
  logic [15:0] own;
  logic [15:0] enable;
  logic [15:0] status;
  logic level;
  real half_period;
  string label;

  own = 16'(1 << status_bit);
  enable = enabled ? own : 16'h3FFF & ~own;
  level = !enabled;
  half_period = (status_bit == CORE_IN_RESET ? core_period_ns : rc_period_ns) / 2.0;
  label = $sformatf("%s, IRQ_ENABLE %h", what, enable);

  ring_write(ADDR_IRQ_ENABLE, enable);
  ring_read(ADDR_STATUS, status);
  if (status[status_bit] !== 1'b1 || (status & enable) !== (enabled ? own : 16'h0000))
    fail($sformatf("%s: STATUS %h with the release due", label, status));
  ring_idle(4);
  expect_irq(level, {label, ", release due"});

  for (int edge_count = 1; edge_count <= RELEASE_EDGES; edge_count++) begin
    @(posedge ring_clk);
    domain_edge(status_bit);
    #(half_period);
    expect_irq(level, $sformatf("%s, domain clock after edge %0d", label, edge_count));
    @(posedge ring_clk);
    @(negedge ring_clk);
    expect_irq(level, $sformatf("%s, ring clock after edge %0d", label, edge_count));

    ring_read(ADDR_STATUS, status);
    if (status[status_bit] === 1'b0) begin
      $display("%s: out of reset on edge %0d", label, edge_count);
      ring_idle(4);
      expect_irq(1'b1, {label, ", after the release"});
      domain_clock(status_bit, 1'b1);
      return;
    end
  end
  fail($sformatf("%s: still in reset after %0d edges", label, RELEASE_EDGES));
  domain_clock(status_bit, 1'b1);
endtask

// Chip reset with core_clk and rc_clk stopped, so that only the ring domain
// leaves reset when rst_n rises. The core is in soft reset beforehand, with
// core_in_reset enabled or masked. The interface releases the ring domain two
// ring clocks after rst_n rises, but the RTL takes four, because the frame
// reset has a synchronizer of its own behind the power-on one. We check the
// pin in every ring clock from the assertion to six clocks after the rise,
// which covers both. Both other domains are then stepped out, the core with
// its STATUS bit as before and the read channel the other way. The enabled
// one goes first, because the masked one needs every other STATUS bit clear.
task automatic irq_chip_reset(input bit enabled);
  logic [15:0] own;

  own = 16'(1 << CORE_IN_RESET);
  core_soft_reset(1'b1);
  ring_write(ADDR_IRQ_ENABLE, enabled ? own : 16'h3FFF & ~own);
  ring_idle(4);
  expect_irq(!enabled, "core soft reset before rst_n");

  core_clk_enable = 1'b0;
  rc_clk_enable = 1'b0;
  @(posedge ring_clk);
  #(ring_period_ns / 4.0);
  rst_n = 1'b0;
  hold_low = 1'b0;
  for (int clock = 0; clock < 10; clock++) begin
    @(negedge ring_clk);
    expect_irq(1'b1, $sformatf("ring clock %0d of rst_n", clock));
  end

  @(posedge ring_clk);
  #(ring_period_ns / 4.0);
  rst_n = 1'b1;
  for (int clock = 0; clock < 6; clock++) begin
    @(negedge ring_clk);
    expect_irq(1'b1, $sformatf("ring clock %0d after rst_n rose", clock));
  end
  ring_expect(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after rst_n");
  expect_irq(1'b1, "core and read channel held in rst_n by their stopped clocks");

  if (enabled) begin
    step_out_of_reset(CORE_IN_RESET, 1'b1, "core domain leaving rst_n");
    step_out_of_reset(RC_IN_RESET, 1'b0, "read-channel domain leaving rst_n");
  end else begin
    step_out_of_reset(RC_IN_RESET, 1'b1, "read-channel domain leaving rst_n");
    step_out_of_reset(CORE_IN_RESET, 1'b0, "core domain leaving rst_n");
  end
endtask

// Ring reset with the core in soft reset and core_in_reset enabled or masked.
// The reset begins once ring_frame has been sampled high on 16 clocks, in
// clock 16 of the first loop below, and ends two clocks after ring_frame is
// sampled low, so clock 3 of the second loop is the first after it.
// IRQ_ENABLE returns to 0 with the reset, so the pin is high from the reset's
// first clock on, whatever it showed before.
task automatic irq_ring_reset(input bit enabled);
  logic [15:0] own;

  own = 16'(1 << CORE_IN_RESET);
  core_soft_reset(1'b1);
  ring_write(ADDR_IRQ_ENABLE, enabled ? own : 16'h3FFF & ~own);
  ring_idle(4);
  expect_irq(!enabled, "core soft reset before the ring reset");

  for (int clock = 0; clock < 20; clock++) begin
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_frame = 1'b1;
    ring_din = 1'b1;
    @(negedge ring_clk);
    expect_irq(clock < 16 ? !enabled : 1'b1, $sformatf("ring clock %0d with ring_frame high", clock));
  end
  for (int clock = 0; clock < 6; clock++) begin
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_frame = 1'b0;
    ring_din = 1'b0;
    @(negedge ring_clk);
    expect_irq(1'b1, clock == 3 ? "first ring clock after the ring reset"
                                : $sformatf("ring clock %0d with ring_frame low", clock));
  end

  hold_low = 1'b0;
  ring_expect(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after the ring reset");
  ring_expect(ADDR_CONTROL, 16'h0000, "CONTROL after the ring reset");
  wait_status(CORE_IN_RESET, 1'b0, 4, "core soft reset released by the ring reset");
  expect_irq(1'b1, "after the ring reset");
endtask

// Soft resets, released while the domain's clock is stopped
task automatic irq_core_soft_reset(input bit enabled);
  core_soft_reset(1'b1);
  core_clk_enable = 1'b0;
  core_soft_reset(1'b0);
  step_out_of_reset(CORE_IN_RESET, enabled, "core soft reset");
endtask

task automatic irq_rc_soft_reset(input bit enabled);
  rc_soft_reset(1'b1);
  wait_status(RC_IN_RESET, 1'b1, 4, "read-channel soft reset");
  rc_clk_enable = 1'b0;
  rc_soft_reset(1'b0);
  step_out_of_reset(RC_IN_RESET, enabled, "read-channel soft reset");
endtask

task automatic check_irq_at_reset_ends();
  for (int enabled = 1; enabled >= 0; enabled--) begin
    irq_chip_reset(enabled[0]);
    irq_ring_reset(enabled[0]);
    irq_core_soft_reset(enabled[0]);
    irq_rc_soft_reset(enabled[0]);
  end
  ring_write(ADDR_IRQ_ENABLE, 16'h0000);
endtask

// Register defaults, unused addresses, core config writes and the interrupt pin
task automatic run_ring();
  logic [15:0] status;

  if (ring_irq !== 1'b1)
    fail("ring_irq after reset");
  ring_expect(ADDR_ID, ID_VALUE, "ID");
  ring_expect(ADDR_CONTROL, 16'h0000, "CONTROL default");
  ring_expect(ADDR_COMMAND, 16'h0000, "COMMAND reads zero");
  ring_expect(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE default");
  ring_expect(ADDR_FLYWHEEL, COAST_DEFAULT, "FLYWHEEL default");
  ring_expect(ADDR_NCO_INC, NCO_INC_DEFAULT, "NCO_INC default");
  ring_expect(ADDR_LOOP_GAIN, LOOP_GAIN_DEFAULT, "LOOP_GAIN default");
  ring_expect(ADDR_ADIP_HI, 16'h0000, "ADIP_HI default");
  ring_expect(ADDR_ADIP_LO, 16'h0000, "ADIP_LO default");
  ring_expect(ADDR_BIST_FAIL, 16'h0000, "BIST_FAIL default");
  ring_expect(ADDR_CLUSTERS_OUT, 16'h0000, "CLUSTERS_OUT default");
  ring_expect(ADDR_CLUSTERS_DROPPED, 16'h0000, "CLUSTERS_DROPPED default");
  ring_read(ADDR_STATUS, status);
  if (status[BIST_DONE:BIST_BUSY] !== 2'b00 || status[BIST_REFUSED] !== 1'b0 || status[CORE_IN_RESET] !== 1'b0
      || status[RC_IN_RESET] !== 1'b0 || status[FIFO_OVERFLOW] !== 1'b0 || status[CLUSTER_OVERRUN] !== 1'b0)
    fail($sformatf("STATUS after reset %h", status));

  // Unused addresses, and writes to read-only ones
  ring_write(7'h12, 16'hA5A5);
  ring_expect(7'h12, 16'h0000, "unused 0x12");
  ring_write(7'h7F, 16'hFFFF);
  ring_expect(7'h7F, 16'h0000, "unused 0x7F");
  ring_expect(7'h40, 16'h0000, "unused 0x40");
  ring_expect(7'h1F, 16'h0000, "unused 0x1F");
  ring_write(ADDR_ID, 16'h0000);
  ring_expect(ADDR_ID, ID_VALUE, "ID after write");
  ring_write(ADDR_BIST_FAIL, 16'h1FFF);
  ring_expect(ADDR_BIST_FAIL, 16'h0000, "BIST_FAIL after write");

  // Writable registers, each read back with all the others after every write
  writable[0] = 16'h0000;
  writable[1] = 16'h0000;
  writable[2] = COAST_DEFAULT;
  writable[3] = NCO_INC_DEFAULT;
  writable[4] = LOOP_GAIN_DEFAULT;
  write_and_check(2, 16'h0005);
  write_and_check(3, 16'd11400);
  write_and_check(4, 16'h0046);
  write_and_check(1, 16'h1234);
  write_and_check(0, 16'h0002);
  write_and_check(0, 16'h0000);
  write_and_check(1, 16'h0000);
  ring_write(ADDR_COMMAND, 16'h0000);
  check_writable("COMMAND written with 0");

  // Core config writes have no effect while the datapath is in reset
  core_soft_reset(1'b1);
  ring_write(ADDR_FLYWHEEL, 16'h0007);
  ring_write(ADDR_NCO_INC, 16'd1234);
  ring_expect(ADDR_FLYWHEEL, 16'h0005, "FLYWHEEL written in core reset");
  ring_expect(ADDR_NCO_INC, 16'd11400, "NCO_INC written in core reset");
  ring_write(ADDR_LOOP_GAIN, 16'h0011);
  ring_expect(ADDR_LOOP_GAIN, 16'h0046, "LOOP_GAIN written in core reset");

  // Interrupt from a STATUS bit
  ring_write(ADDR_IRQ_ENABLE, 16'(1 << CORE_IN_RESET));
  ring_idle(4);
  if (ring_irq !== 1'b0)
    fail("ring_irq with core_in_reset enabled");
  core_soft_reset(1'b0);
  wait_status(CORE_IN_RESET, 1'b0, 4, "core reset released");
  ring_idle(4);
  if (ring_irq !== 1'b1)
    fail("ring_irq after core reset released");
  ring_write(ADDR_IRQ_ENABLE, 16'h0000);

  ring_write(ADDR_FLYWHEEL, 16'h0006);
  ring_expect(ADDR_FLYWHEEL, 16'h0006, "FLYWHEEL after core reset");

  // Read-channel reset shows in STATUS
  rc_soft_reset(1'b1);
  wait_status(RC_IN_RESET, 1'b1, 4, "read-channel reset");
  rc_soft_reset(1'b0);
  wait_status(RC_IN_RESET, 1'b0, 4, "read-channel reset released");
  ring_expect(ADDR_CONTROL, 16'h0000, "CONTROL cleared");

  check_rc_release();
  check_test_mode_frame_reset();
  check_irq_at_reset_ends();
endtask
