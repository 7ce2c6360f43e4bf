// Runs at a slow core clock, where the FIFO's read side takes entries in pairs

localparam int PAIR_BURSTS = 8;

logic [31:0] offered_mark = '0;
logic [31:0] accepted_mark = '0;
int edges_mark = 0;
int windows_mark = 0;
bit counters_marked = 1'b0;
int entries_checked = 0;
int cycles_checked = 0;

// Train clock control
// The train restarts 12.5 ns after a core edge. At 25.25 ns against 15.15 ns
// the core cycles then see one entry, two, two, one, two, two and so on, and
// no rc_clk edge comes within 2.4 ns of a core edge.
task automatic resume_train();
  @(posedge core_clk);
  #12.5;
  train_run = 1'b1;
endtask

task automatic start_train();
  rc_clk_enable = 1'b0;
  #(2.0 * rc_period_ns);
  resume_train();
endtask

task automatic pause_train();
  train_run = 1'b0;
  wait (rc_train == 1'b0);
  #(train_period_ns);
endtask

// Pairs only, each in one core cycle and followed by a cycle without an
// entry, so that consecutive entries are taken as (lane 0, lane 1)
task automatic rc_pairs(input int pairs);
  for (int pair = 0; pair < pairs; pair++) begin
    @(posedge core_clk);
    #2.4;
    rc_train = 1'b1;
    #(train_period_ns / 2.0);
    rc_train = 1'b0;
    #(train_period_ns / 2.0);
    rc_train = 1'b1;
    #(train_period_ns / 2.0);
    rc_train = 1'b0;
    @(posedge core_clk);
  end
endtask

// Entry counters against the bench's own count, read with the train paused.
// Once the FIFO runs, every rc_clk edge writes exactly one entry, and a core
// cycle offers the entries written between its two edges, so ACCEPTED must
// grow by the edges and OFFERED by the core cycles that saw at least one.
task automatic checkpoint(input string what);
  logic [31:0] offered;
  logic [31:0] accepted;
  int edges;
  int windows;

  core_cycles(64);
  ring_idle(16);
  ring_read_wide(ADDR_OFFERED_HI, offered);
  ring_read_wide(ADDR_ACCEPTED_HI, accepted);
  edges = rc_edge_count - edges_mark;
  windows = busy_windows - windows_mark;

  if (counters_marked) begin
    $display("%s: %0d entries in %0d core cycles, ACCEPTED +%0d, OFFERED +%0d",
             what, edges, windows, accepted - accepted_mark, offered - offered_mark);
    if (accepted - accepted_mark !== 32'(edges))
      fail($sformatf("%s: ACCEPTED grew by %0d for %0d entries written", what, accepted - accepted_mark, edges));
    if (offered - offered_mark !== 32'(windows))
      fail($sformatf("%s: OFFERED grew by %0d for %0d core cycles with an entry", what, offered - offered_mark, windows));
    entries_checked += edges;
    cycles_checked += windows;
  end else begin
    $display("%s: OFFERED %0d ACCEPTED %0d after %0d rc_clk edges", what, offered, accepted, rc_edge_count);
  end
  if (crowded_windows != 0)
    fail("bench clocks put three rc_clk edges into one core cycle");

  offered_mark = offered;
  accepted_mark = accepted;
  edges_mark = rc_edge_count;
  windows_mark = busy_windows;
  counters_marked = 1'b1;
endtask

task automatic pause_and_check(input string what);
  pause_train();
  checkpoint(what);
  resume_train();
endtask

// Pairs alone from a given entry on. The train stops once the entry given
// has been driven, and pairs follow. The slow run uses them over each
// cluster's last row end. The two clusters stop one entry apart, so in one of
// them the row's last code entry and its lookahead share a cycle, and in the
// other the last code entry is the second of its pair.
task automatic pairs_after(input int last_driven, input int pairs, input string what, input bit resume);
  wait (stim_index > last_driven);
  pause_train();
  if (stim_index != last_driven + 1)
    fail($sformatf("%s: train stopped after line %0d, not %0d", what, stim_index - 1, last_driven));
  checkpoint({what, ", before the pairs"});
  rc_pairs(pairs);
  checkpoint({what, ", pairs"});
  if (resume)
    resume_train();
endtask

// A case whose cluster timing does not depend on the core clock gives no period
task automatic check_core_period(input string what);
  real assumed;

  assumed = real'(params[PARAM_CORE_PERIOD_PS]) / 1000.0;
  if (assumed > 0.0 && (core_period_ns < 0.99 * assumed || core_period_ns > 1.01 * assumed))
    fail($sformatf("%s: core_clk period %0.3f ns, the case assumes %0.3f ns", what, core_period_ns, assumed));
endtask

// The decoder's pipeline moves only with new entries, so the stream ends in a
// read-channel break, which keeps a row whose lookahead has arrived. The last
// pairs captured the lookahead, so that it is the last entry before the
// break, as in the break run, here with the erasure stream's syncs at bit 9.
// The read-channel reset lets at most one entry of zeros through, and a few
// hundred entries of zeros without lock then clear the pipeline. Four or more
// zeros in lock would let the flywheel coast into a row 0 and begin a third
// cluster. +zeros_before_break lets one entry of zeros through ahead of the
// break instead.
task automatic end_stream();
  if ($test$plusargs("zeros_before_break")) begin
    resume_train();
    @(posedge rc_clk);
    pause_train();
  end
  ring_write(ADDR_CONTROL, 16'h0002);
  resume_train();
  wait_status(RC_IN_RESET, 1'b1, 4, "read-channel reset at the end of the stream");
  ring_write(ADDR_CONTROL, 16'h0000);
  wait_status(RC_IN_RESET, 1'b0, 4, "read-channel reset released at the end of the stream");
  repeat (300)
    @(posedge rc_clk);
  pause_train();
endtask

// Two clusters of the erasure case at a slow core, with 38 of its 41 illegal
// runs written into cluster 1 while cluster 0 is read out. Most cycles take a
// pair, so row ends, segment ends, syncs, wobble wraps and illegal runs fall
// into lane 1 in two of every five rows, and idle stretches restart the
// stream with one entry and then two. Each pause is also a counter check.
// The stream stops on the lookahead of cluster 1's last row, and the run
// goes on until that cluster has been read out. The FIFO's overflow flag is
// read before the break that ends the stream, which clears it.
task automatic run_slow();
  int cluster_end [2];

  stream_case("slow", 0, "erasure", "erasure");
  check_core_period("slow");
  cluster_end[0] = int'(params[PARAM_LAST_CODE_ENTRY]);
  cluster_end[1] = int'(params[PARAM_LAST_CODE_ENTRY + 1]);
  start_train();

  wait_line(20000);
  pause_and_check("first 20000 lines");
  wait_line(60000);
  pause_and_check("cluster 0 fill");
  pairs_after(cluster_end[0] - 5, PAIR_BURSTS, "cluster 0 end", 1'b1);
  wait_line(130000);
  pause_and_check("cluster 1 fill");
  wait_line(131000);
  expect_status(WOBBLE_LOCKED, 1'b1, "slow core");
  expect_status(FRAME_LOCKED, 1'b1, "slow core");
  expect_status(CLUSTER_ALIGNED, 1'b1, "slow core");
  pairs_after(cluster_end[1] - 6, 4, "cluster 1 end", 1'b0);
  expect_no_overflow("slow core");
  end_stream();

  finish_stream("slow");
  $display("%0d entries in %0d core cycles, %0d of them pairs", entries_checked, cycles_checked,
           entries_checked - cycles_checked);
  if (entries_checked - cycles_checked < cycles_checked / 2)
    fail("fewer pairs than a slow core should take");
  expect_status(CLUSTER_OVERRUN, 1'b0, "slow core");
  expect_status(ILLEGAL_RUN_SEEN, 1'b1, "slow core");
  ring_expect(ADDR_ILLEGAL_RUNS, params[PARAM_ILLEGAL_RUNS][15:0], "illegal runs");
  ring_expect(ADDR_CLUSTERS_OUT, params[PARAM_CLUSTERS_OUT][15:0], "clusters read out");
  ring_expect(ADDR_CLUSTERS_DROPPED, params[PARAM_CLUSTERS_DROPPED][15:0], "clusters dropped");
  check_last_adip();
endtask

// Each domain reset alone in traffic at a slow core, with pairs in two of
// every three cycles. A pair is in flight whenever a reset lands, because
// the pairing repeats every three cycles.
//
// A read-channel reset in the fill of cluster 0. The case gives the lines at
// which the reset and its release start and by which they must have taken
// effect, and its expected bytes hold wherever in those windows they fall.
// The row being decoded at the cut must read out erased, and every byte
// without an erasure flag must equal the model's. Every rc_clk edge carries
// an entry, so the FIFO is written in the first read-channel cycle after
// the release.
//
// In the read-out of cluster 0 a BIST request is refused without touching
// the output. A core reset follows, with a BIST run inside it that must
// leave both halves ready, and the first frame after the release writes a
// core register. Clusters 0 and 1 are lost, and the next true row 0 starts
// cluster 2, which is checked against the workload case.
//
// In the fill of cluster 2 the ring domain is reset. A write that starts
// while the domain is still in reset is ignored, and a frame in the first
// clock after the reset is taken.
task automatic run_reset();
  logic [31:0] response;
  logic [31:0] count;
  logic [15:0] id;
  int bytes_at_request;

  // Read-channel reset
  stream_case("reset_rc", 0, "workload");
  check_core_period("reset");
  start_train();

  wait_line(int'(params[PARAM_BREAK_FIRST]));
  ring_write(ADDR_CONTROL, 16'h0002);
  $display("read-channel reset at line %0d", command_line);
  if (command_line > int'(params[PARAM_BREAK_LAST]))
    fail($sformatf("read-channel reset at line %0d, after line %0d that the case assumes", command_line, params[PARAM_BREAK_LAST]));
  wait_status(RC_IN_RESET, 1'b1, 4, "read-channel reset");
  expect_status(FIFO_OVERFLOW, 1'b0, "read-channel reset");

  if (stim_index >= int'(params[PARAM_RESUME_FIRST]))
    fail("read-channel reset too long for the case");
  wait_line(int'(params[PARAM_RESUME_FIRST]));
  ring_write(ADDR_CONTROL, 16'h0000);
  $display("read-channel reset released at line %0d", command_line);
  if (command_line > int'(params[PARAM_RESUME_LAST]))
    fail($sformatf("read-channel reset released at line %0d, after line %0d that the case assumes", command_line, params[PARAM_RESUME_LAST]));
  wait_status(RC_IN_RESET, 1'b0, 4, "read-channel reset released");

  // BIST refused in traffic
  wait_bytes(10000);
  bytes_at_request = expect_index;
  ring_write(ADDR_COMMAND, 16'h0001);
  expect_status(BIST_REFUSED, 1'b1, "BIST request in traffic");
  expect_status(BIST_BUSY, 1'b0, "BIST request in traffic");
  wait_bytes(bytes_at_request + 2000);

  // Core reset with BIST inside
  core_soft_reset(1'b1);
  expect_status(FIFO_OVERFLOW, 1'b0, "core reset");
  ring_read_wide(ADDR_ACCEPTED_HI, count);
  if (count !== 32'd0)
    fail($sformatf("ACCEPTED %0d in core reset", count));
  ring_read_wide(ADDR_OFFERED_HI, count);
  if (count !== 32'd0)
    fail($sformatf("OFFERED %0d in core reset", count));

  // March C- takes about 520 us at 25.25 ns, some 200 STATUS reads
  ring_write(ADDR_COMMAND, 16'h0001);
  wait_status(BIST_DONE, 1'b1, 400, "BIST in core reset");
  expect_status(BIST_FAIL_ANY, 1'b0, "BIST in core reset");
  load_expected("workload");
  expect_index = 2 * CLUSTER_BYTES;
  stop_count = 2 * CLUSTER_BYTES + 4000;
  core_soft_reset(1'b0);
  ring_write(ADDR_FLYWHEEL, 16'h0004);
  ring_expect(ADDR_FLYWHEEL, 16'h0004, "FLYWHEEL written in the first frame after the core reset");
  wait_status(CORE_IN_RESET, 1'b0, 4, "core reset released");

  wait_line(command_line + 2000);
  pause_and_check("after the core reset");

  // Ring reset in the fill of cluster 2
  wait_line(int'(params[PARAM_FILL_END + 2]) + 2000);
  expect_status(FRAME_LOCKED, 1'b1, "before ring reset");
  ring_write(ADDR_IRQ_ENABLE, 16'h0001);

  ring_reset(20, 1);
  ring_shift({1'b1, ADDR_IRQ_ENABLE, 8'h00, 16'h0002}, response);
  ring_idle(2);
  ring_expect(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE written during ring reset");
  ring_expect(ADDR_FLYWHEEL, COAST_DEFAULT, "FLYWHEEL after ring reset");
  ring_expect(ADDR_CONTROL, 16'h0000, "CONTROL after ring reset");
  if (ring_irq !== 1'b1)
    fail("ring_irq after ring reset");

  ring_reset(20, 3);
  ring_read(ADDR_ID, id);
  if (id !== ID_VALUE)
    fail($sformatf("ID %h in the first frame after a ring reset", id));

  expect_status(CORE_IN_RESET, 1'b0, "ring reset");
  expect_status(WOBBLE_LOCKED, 1'b1, "ring reset");
  expect_status(FRAME_LOCKED, 1'b1, "ring reset");
  expect_status(CLUSTER_ALIGNED, 1'b1, "ring reset");
  expect_no_overflow("ring reset");

  // With both gains at 2^-15 the proportional term is 0 or -1 and the
  // integrator moves by at most 1 a sample, so the loop cannot take up a
  // step error. An error of 2000 a sample turns the phase by 63 degrees a
  // wobble and clears the lock. At 110 it turns by 3.5 degrees, and no 20
  // wobbles in a row stay within the 26.6 degrees that a good wobble allows,
  // so the lock must not come back.
  ring_write(ADDR_LOOP_GAIN, 16'h00FF);
  ring_write(ADDR_NCO_INC, NCO_INC_DEFAULT + 16'd2000);
  wait_line(command_line + 600);
  expect_status(WOBBLE_LOCKED, 1'b0, "loop gains 0xFF with NCO_INC off by 2000");
  ring_write(ADDR_NCO_INC, NCO_INC_DEFAULT + 16'd110);
  wait_line(command_line + 600);
  for (int attempt = 0; attempt < 4; attempt++)
    expect_status(WOBBLE_LOCKED, 1'b0, "loop gains 0xFF with NCO_INC off by 110");

  // A ring reset alone gives the core its default config again
  ring_reset(20, 3);
  ring_expect(ADDR_LOOP_GAIN, LOOP_GAIN_DEFAULT, "LOOP_GAIN after ring reset");
  ring_expect(ADDR_NCO_INC, NCO_INC_DEFAULT, "NCO_INC after ring reset");
  wait_status(WOBBLE_LOCKED, 1'b1, 16, "wobble relock on the default config");
  expect_status(FRAME_LOCKED, 1'b1, "wobble relock on the default config");

  finish_stream("reset");
  pause_train();
  checkpoint("cluster 2");
  expect_no_overflow("after the resets");
  ring_expect(ADDR_CLUSTERS_DROPPED, 16'h0000, "clusters dropped after the resets");
endtask
