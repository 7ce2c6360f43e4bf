// Fault cases: a wrong but valid sync ID, and address fields that fail their check bytes

localparam int FAULT_CHECK_BYTES = 5000;
localparam real RATED_PERIOD_NS = 11.428;
localparam real PAIRED_PERIOD_NS = 25.25;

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

// Every case, or the one that +fault=NAME names
task automatic run_faults();
  string only;

  if (!$value$plusargs("fault=%s", only))
    only = "";
  if (only == "" || only == "sync_id")
    run_sync_id_case();
  if (only == "" || only == "fields")
    run_fields_case();
  if (only != "" && only != "sync_id" && only != "fields")
    fail({"unknown fault case ", only});
endtask
