// Fault cases: wrong but valid sync IDs, address fields that fail their check bytes or disagree
// with the unit count, long read-channel flushes, and the entry counters across them

localparam int FAULT_CHECK_BYTES = 5000;
localparam int STATUS_READ_LINES = 200;
localparam int FLUSH_SLOTS = 4;
localparam real RATED_PERIOD_NS = 11.428;
localparam real PAIRED_PERIOD_NS = 25.25;
localparam int SINGLE_EDGE_GAP = 8;
localparam int START_EDGES = 48;
localparam int RESUME_EDGES = 32;
localparam int STOP_EDGES = 64;
localparam int FRAME_ENTRIES = 161;

bit stop_after_stream = 1'b0;

// rc_clk stops on the edge that takes the last line, so that no entries of
// zeros follow the stream
always @(posedge rc_clk) begin
  if (stop_after_stream && stim_running && stim_index >= stim_count) begin
    rc_clk_enable = 1'b0;
    train_run = 1'b0;
  end
end

// Each case starts from a chip reset at its own core period, or at the one
// that the run gives. At 25.25 ns rc_clk comes from the train, so most core
// cycles take a pair.
task automatic begin_fault_case(input string name, input real own_period);
  real given;

  stim_running = 1'b0;
  stop_after_stream = 1'b0;
  compare_enable = 1'b0;
  pause_train();
  rc_clk_enable = 1'b1;
  stim_index = 0;
  core_period_ns = $value$plusargs("core_period_ns=%f", given) ? given : own_period;
  $display("case %s at a core period of %0.3f ns", name, core_period_ns);
  power_on_reset();
endtask

task automatic start_fault_stream(input string name);
  stream_case(name, FAULT_CHECK_BYTES);
  stop_after_stream = 1'b1;
  if (core_period_ns > rc_period_ns)
    start_train();
endtask

// The counters are read once the whole stream has gone in
task automatic end_fault_case(input string name);
  logic [15:0] illegal_runs;

  finish_stream(name);
  wait_line(stim_count);
  core_cycles(16);
  expect_no_overflow(name);
  illegal_runs = params[PARAM_ILLEGAL_RUNS][15:0];
  ring_expect(ADDR_ILLEGAL_RUNS, illegal_runs, {name, ": illegal runs"});
  expect_status(ILLEGAL_RUN_SEEN, illegal_runs != 0, name);
  ring_expect(ADDR_CLUSTERS_DROPPED, params[PARAM_CLUSTERS_DROPPED][15:0], {name, ": clusters dropped"});
endtask

// FS0 in place of FS3 at unit 12, frame 23 of the stored cluster. The frame
// number is kept by prediction in lock, so every row of the cluster is
// stored under its own number.
task automatic run_sync_id_case();
  begin_fault_case("sync_id", RATED_PERIOD_NS);
  start_fault_stream("sync_id");
  end_fault_case("sync_id");
endtask

// Bit 1 of field byte 1 of unit 2 inverted with legal runs, so that field
// must be ignored and its row stored with the changed byte. Then six
// channel bits before the sync of unit 9, frame 0: rows 0 to 2 of unit 9 are
// coasted at the old alignment, and their field, read from shifted bits, has
// no run-length flag but fails its check bytes. Lock is lost and taken
// again, and the field of unit 10 resumes storage at its row 3.
task automatic run_fields_case();
  begin_fault_case("fields", PAIRED_PERIOD_NS);
  start_fault_stream("fields");
  end_fault_case("fields");
endtask

// Read-channel flushes of 52 to 56 us in the fill of a clean cluster, with
// STATUS read all through. Each read must show frame lock and cluster
// alignment already lost, since the FIFO stopped more than a microsecond
// earlier. The cut row and every row up to the next field read out erased,
// and no bit after a gap may reach a run check of a row before it, so
// ILLEGAL_RUNS stays at zero.
task automatic flush_read_channel(input int index);
  int slot;
  int reads;
  logic [15:0] status;

  slot = PARAM_BREAK_FIRST + FLUSH_SLOTS * index;
  wait_line(int'(params[slot]) - 2 * STATUS_READ_LINES);
  expect_status(FRAME_LOCKED, 1'b1, $sformatf("flush %0d: before the flush", index));
  expect_status(CLUSTER_ALIGNED, 1'b1, $sformatf("flush %0d: before the flush", index));

  wait_line(int'(params[slot]));
  ring_write(ADDR_CONTROL, 16'h0002);
  $display("flush %0d from line %0d", index, command_line);
  if (command_line > int'(params[slot + 1]))
    fail($sformatf("flush %0d at line %0d, after line %0d that the case assumes", index, command_line,
                   params[slot + 1]));

  reads = 0;
  while (stim_index + STATUS_READ_LINES < int'(params[slot + 2])) begin
    ring_read(ADDR_STATUS, status);
    reads++;
    if (status[RC_IN_RESET] !== 1'b1 || status[FRAME_LOCKED] !== 1'b0 || status[CLUSTER_ALIGNED] !== 1'b0)
      fail($sformatf("flush %0d: STATUS %h at line %0d, read %0d of the flush", index, status, stim_index, reads));
  end

  wait_line(int'(params[slot + 2]));
  ring_write(ADDR_CONTROL, 16'h0000);
  $display("flush %0d released at line %0d after %0d STATUS reads", index, command_line, reads);
  if (command_line > int'(params[slot + 3]))
    fail($sformatf("flush %0d released at line %0d, after line %0d that the case assumes", index, command_line,
                   params[slot + 3]));
  wait_status(RC_IN_RESET, 1'b0, 4, $sformatf("flush %0d released", index));
  wait_status(FRAME_LOCKED, 1'b1, 8, $sformatf("relock after flush %0d", index));
endtask

task automatic run_flush_case();
  begin_fault_case("flush", PAIRED_PERIOD_NS);
  start_fault_stream("flush");
  for (int slot = PARAM_BREAK_FIRST; slot < PARAM_DEPTH && params[slot] != 0; slot += FLUSH_SLOTS)
    flush_read_channel((slot - PARAM_BREAK_FIRST) / FLUSH_SLOTS);
  end_fault_case("flush");
endtask

// Filler without syncs, then FS0 in place of FS3 at the sync that gives
// lock, and later a relock that reads FS1 in place of FS3. Each wrong ID sets
// a wrong frame number that the next pair agrees with by chance, the pair
// after that corrects it, and two more confirm it before the field of unit
// 15, so the next cluster is stored whole.
task automatic run_lock_id_case();
  begin_fault_case("lock_id", RATED_PERIOD_NS);
  start_fault_stream("lock_id");
  end_fault_case("lock_id");
endtask

// In lock and on time, the track jumps from the end of unit 2 to unit 5 and
// later from the end of unit 8 back to unit 7. The count stores rows 0 and
// 1 of each as those of the unit it expects. Row 2 holds a field that
// disagrees with the count, so it must read out erased. The field of unit 5
// resumes storage at row 158, and that of unit 7, whose next row lies
// behind the last one stored, ends the cluster.
task automatic run_unit_jump_case();
  begin_fault_case("unit_jump", PAIRED_PERIOD_NS);
  start_fault_stream("unit_jump");
  end_fault_case("unit_jump");
endtask

// Single rc_clk edges, far enough apart that the core takes each entry
// before the next one is written
task automatic rc_single_edges(input int count);
  for (int edge_index = 0; edge_index < count; edge_index++) begin
    @(posedge core_clk);
    #2.4;
    rc_train = 1'b1;
    #(train_period_ns / 2.0);
    rc_train = 1'b0;
    core_cycles(SINGLE_EDGE_GAP);
  end
endtask

// ACCEPTED against OFFERED over the workload stream at the rated clocks,
// with the read-channel reset of reset_rc in cluster 0x400 and a second one
// that ends the stream after that cluster's fill. At 11.428 ns a core cycle
// never sees two rc_clk edges, so the core can only take a pair from a
// backlog behind a FIFO handshake. rc_clk therefore runs as single edges
// through both handshakes, every cycle that offers entries offers exactly
// one, and the counters must agree at either width. The case keeps the rated
// period whatever +core_period_ns says.
task automatic run_counts_case();
  logic [31:0] offered;
  logic [31:0] accepted;
  int edges_start;

  stim_running = 1'b0;
  stop_after_stream = 1'b0;
  compare_enable = 1'b0;
  pause_train();
  rc_clk_enable = 1'b0;
  stim_index = 0;
  core_period_ns = RATED_PERIOD_NS;
  $display("case counts at a core period of %0.3f ns", core_period_ns);
  power_on_reset();
  edges_start = rc_edge_count;

  // First handshake
  stream_case("reset_rc", FAULT_CHECK_BYTES, "workload");
  rc_single_edges(START_EDGES);
  rc_clk_enable = 1'b1;

  // Read-channel reset in the fill
  wait_line(int'(params[PARAM_BREAK_FIRST]));
  ring_write(ADDR_CONTROL, 16'h0002);
  $display("counts: read-channel reset at line %0d", command_line);
  if (command_line > int'(params[PARAM_BREAK_LAST]))
    fail($sformatf("counts: read-channel reset at line %0d, after line %0d that the case assumes", command_line,
                   params[PARAM_BREAK_LAST]));
  wait_status(RC_IN_RESET, 1'b1, 4, "counts: read-channel reset");

  wait_line(int'(params[PARAM_RESUME_FIRST]));
  rc_clk_enable = 1'b0;
  ring_write(ADDR_CONTROL, 16'h0000);
  $display("counts: read-channel reset released at line %0d", command_line);
  if (command_line > int'(params[PARAM_RESUME_LAST]))
    fail($sformatf("counts: read-channel reset released at line %0d, after line %0d that the case assumes",
                   command_line, params[PARAM_RESUME_LAST]));
  rc_single_edges(RESUME_EDGES);
  rc_clk_enable = 1'b1;
  wait_status(RC_IN_RESET, 1'b0, 4, "counts: read-channel reset released");
  wait_status(FRAME_LOCKED, 1'b1, 8, "counts: relock");

  // A second read-channel reset stops both counters after the fill of
  // cluster 0x400, and the stream ends there
  wait_line(int'(params[PARAM_FILL_END]) + FRAME_ENTRIES);
  ring_write(ADDR_CONTROL, 16'h0002);
  wait_line(command_line + STOP_EDGES);
  rc_clk_enable = 1'b0;
  stim_count = stim_index;
  expect_status(FRAME_LOCKED, 1'b0, "counts: read channel stopped");
  core_cycles(64);
  ring_idle(16);

  ring_read_wide(ADDR_OFFERED_HI, offered);
  ring_read_wide(ADDR_ACCEPTED_HI, accepted);
  $display("counts: OFFERED %0d ACCEPTED %0d, %0d rc_clk edges since the chip reset", offered, accepted,
           rc_edge_count - edges_start);
  if (accepted !== offered)
    fail($sformatf("counts: ACCEPTED %0d against OFFERED %0d with one entry in every offered cycle", accepted,
                   offered));
  if (accepted > 32'(rc_edge_count - edges_start) || offered < 32'(int'(params[PARAM_FILL_END]) / 2))
    fail($sformatf("counts: ACCEPTED %0d and OFFERED %0d for %0d rc_clk edges", accepted, offered,
                   rc_edge_count - edges_start));

  end_fault_case("counts");
endtask

// Every case, or the one that +fault=NAME names
task automatic run_faults();
  string only;
  string names [6] = '{"sync_id", "fields", "flush", "lock_id", "unit_jump", "counts"};
  bit known;

  if (!$value$plusargs("fault=%s", only))
    only = "";
  known = (only == "");
  foreach (names[index])
    known |= (only == names[index]);
  if (!known)
    fail({"unknown fault case ", only});

  if (only == "" || only == "sync_id")
    run_sync_id_case();
  if (only == "" || only == "fields")
    run_fields_case();
  if (only == "" || only == "flush")
    run_flush_case();
  if (only == "" || only == "lock_id")
    run_lock_id_case();
  if (only == "" || only == "unit_jump")
    run_unit_jump_case();
  if (only == "" || only == "counts")
    run_counts_case();
endtask
