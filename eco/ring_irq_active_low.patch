ECO 1: the ring_irq pin active low, and the benches that read its level

diff --git a/rtl/altaya_wfd.sv b/rtl/altaya_wfd.sv
index ec1111e..e6a377e 100644
--- a/rtl/altaya_wfd.sv
+++ b/rtl/altaya_wfd.sv
@@ -66,6 +66,7 @@ module altaya_wfd (
   logic ring_din_core;
   logic ring_dout_core;
   logic ring_irq_core;
+  logic ring_irq_n_core;
 
   // South signal pads
   sg13g2_IOPadIn pad_rc_clk (.pad (rc_clk_pad), .p2c (rc_clk_core));
@@ -115,7 +116,10 @@ module altaya_wfd (
   sg13g2_IOPadIn pad_ring_frame (.pad (ring_frame_pad), .p2c (ring_frame_core));
   sg13g2_IOPadIn pad_ring_din (.pad (ring_din_pad), .p2c (ring_din_core));
   sg13g2_IOPadOut16mA pad_ring_dout (.pad (ring_dout), .c2p (ring_dout_core));
-  sg13g2_IOPadOut16mA pad_ring_irq (.pad (ring_irq), .c2p (ring_irq_core));
+
+  // Interrupt pin, active low
+  assign ring_irq_n_core = ~ring_irq_core;
+  sg13g2_IOPadOut16mA pad_ring_irq (.pad (ring_irq), .c2p (ring_irq_n_core));
 
   // Core supply pads
   (* keep *) sg13g2_IOPadVdd pad_vdd_north_0 ();
diff --git a/tb/altaya_wfd_runs.svh b/tb/altaya_wfd_runs.svh
index d3a66e0..7a2b181 100644
--- a/tb/altaya_wfd_runs.svh
+++ b/tb/altaya_wfd_runs.svh
@@ -4,7 +4,7 @@ task automatic set_watchdog();
   case (test_name)
     "workload":   watchdog_ns = 6.5e6;
     "slow":       watchdog_ns = 7.0e6;
-    "ring":       watchdog_ns = 5.0e5;
+    "ring":       watchdog_ns = 1.0e6;
     "overflow":   watchdog_ns = 1.0e6;
     default:      watchdog_ns = 5.0e6;
   endcase
@@ -439,11 +439,202 @@ task automatic check_test_mode_frame_reset();
   ring_expect(ADDR_ID, ID_VALUE, "ID after leaving test mode");
 endtask
 
-// Register defaults, unused addresses and core config writes
+// Interrupt pin at the end of every reset. ring_irq is active low, so it is
+// high in and after each reset unless an enabled STATUS bit is still set.
+localparam int RELEASE_EDGES = 6;
+
+task automatic expect_irq(input logic level, input string what);
+  if (ring_irq !== level)
+    fail($sformatf("%s: ring_irq is %b, expected %b", what, ring_irq, level));
+endtask
+
+// core_clk or rc_clk, named by the domain's in-reset STATUS bit
+task automatic domain_clock(input int status_bit, input bit run);
+  if (status_bit == CORE_IN_RESET)
+    core_clk_enable = run;
+  else
+    rc_clk_enable = run;
+endtask
+
+task automatic domain_edge(input int status_bit);
+  domain_clock(status_bit, 1'b1);
+  if (status_bit == CORE_IN_RESET)
+    @(posedge core_clk);
+  else
+    @(posedge rc_clk);
+  domain_clock(status_bit, 1'b0);
+endtask
+
+// The core or read-channel domain waits with its clock stopped and its reset
+// due to end. We give it one clock edge at a time, each just after a ring_clk
+// edge, and check the pin half a domain clock after the edge and in the next
+// whole ring clock. The domain's in-reset STATUS bit needs the two-flop
+// synchronizer and the interrupt flop to reach the pin, so the pin still shows
+// it there, also after the edge that ends the reset. A STATUS read after each
+// edge tells which edge that was. The other IRQ_ENABLE bits are all set when
+// the domain's own is clear, and every other STATUS bit must then be clear.
+task automatic step_out_of_reset(input int status_bit, input bit enabled, input string what);
+  logic [15:0] own;
+  logic [15:0] enable;
+  logic [15:0] status;
+  logic level;
+  real half_period;
+  string label;
+
+  own = 16'(1 << status_bit);
+  enable = enabled ? own : 16'h3FFF & ~own;
+  level = !enabled;
+  half_period = (status_bit == CORE_IN_RESET ? core_period_ns : rc_period_ns) / 2.0;
+  label = $sformatf("%s, IRQ_ENABLE %h", what, enable);
+
+  ring_write(ADDR_IRQ_ENABLE, enable);
+  ring_read(ADDR_STATUS, status);
+  if (status[status_bit] !== 1'b1 || (status & enable) !== (enabled ? own : 16'h0000))
+    fail($sformatf("%s: STATUS %h with the release due", label, status));
+  ring_idle(4);
+  expect_irq(level, {label, ", release due"});
+
+  for (int edge_count = 1; edge_count <= RELEASE_EDGES; edge_count++) begin
+    @(posedge ring_clk);
+    domain_edge(status_bit);
+    #(half_period);
+    expect_irq(level, $sformatf("%s, domain clock after edge %0d", label, edge_count));
+    @(posedge ring_clk);
+    @(negedge ring_clk);
+    expect_irq(level, $sformatf("%s, ring clock after edge %0d", label, edge_count));
+
+    ring_read(ADDR_STATUS, status);
+    if (status[status_bit] === 1'b0) begin
+      $display("%s: out of reset on edge %0d", label, edge_count);
+      ring_idle(4);
+      expect_irq(1'b1, {label, ", after the release"});
+      domain_clock(status_bit, 1'b1);
+      return;
+    end
+  end
+  fail($sformatf("%s: still in reset after %0d edges", label, RELEASE_EDGES));
+  domain_clock(status_bit, 1'b1);
+endtask
+
+// Chip reset with core_clk and rc_clk stopped, so that only the ring domain
+// leaves reset when rst_n rises. The core is in soft reset beforehand, with
+// core_in_reset enabled or masked. The interface releases the ring domain two
+// ring clocks after rst_n rises, but the RTL takes four, because the frame
+// reset has a synchronizer of its own behind the power-on one. We check the
+// pin in every ring clock from the assertion to six clocks after the rise,
+// which covers both. Both other domains are then stepped out, the core with
+// its STATUS bit as before and the read channel the other way. The enabled
+// one goes first, because the masked one needs every other STATUS bit clear.
+task automatic irq_chip_reset(input bit enabled);
+  logic [15:0] own;
+
+  own = 16'(1 << CORE_IN_RESET);
+  core_soft_reset(1'b1);
+  ring_write(ADDR_IRQ_ENABLE, enabled ? own : 16'h3FFF & ~own);
+  ring_idle(4);
+  expect_irq(!enabled, "core soft reset before rst_n");
+
+  core_clk_enable = 1'b0;
+  rc_clk_enable = 1'b0;
+  @(posedge ring_clk);
+  #(ring_period_ns / 4.0);
+  rst_n = 1'b0;
+  hold_low = 1'b0;
+  for (int clock = 0; clock < 10; clock++) begin
+    @(negedge ring_clk);
+    expect_irq(1'b1, $sformatf("ring clock %0d of rst_n", clock));
+  end
+
+  @(posedge ring_clk);
+  #(ring_period_ns / 4.0);
+  rst_n = 1'b1;
+  for (int clock = 0; clock < 6; clock++) begin
+    @(negedge ring_clk);
+    expect_irq(1'b1, $sformatf("ring clock %0d after rst_n rose", clock));
+  end
+  ring_expect(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after rst_n");
+  expect_irq(1'b1, "core and read channel held in rst_n by their stopped clocks");
+
+  if (enabled) begin
+    step_out_of_reset(CORE_IN_RESET, 1'b1, "core domain leaving rst_n");
+    step_out_of_reset(RC_IN_RESET, 1'b0, "read-channel domain leaving rst_n");
+  end else begin
+    step_out_of_reset(RC_IN_RESET, 1'b1, "read-channel domain leaving rst_n");
+    step_out_of_reset(CORE_IN_RESET, 1'b0, "core domain leaving rst_n");
+  end
+endtask
+
+// Ring reset with the core in soft reset and core_in_reset enabled or masked.
+// The reset begins once ring_frame has been sampled high on 16 clocks, in
+// clock 16 of the first loop below, and ends two clocks after ring_frame is
+// sampled low, so clock 3 of the second loop is the first after it.
+// IRQ_ENABLE returns to 0 with the reset, so the pin is high from the reset's
+// first clock on, whatever it showed before.
+task automatic irq_ring_reset(input bit enabled);
+  logic [15:0] own;
+
+  own = 16'(1 << CORE_IN_RESET);
+  core_soft_reset(1'b1);
+  ring_write(ADDR_IRQ_ENABLE, enabled ? own : 16'h3FFF & ~own);
+  ring_idle(4);
+  expect_irq(!enabled, "core soft reset before the ring reset");
+
+  for (int clock = 0; clock < 20; clock++) begin
+    @(posedge ring_clk);
+    #(ring_period_ns / 4.0);
+    ring_frame = 1'b1;
+    ring_din = 1'b1;
+    @(negedge ring_clk);
+    expect_irq(clock < 16 ? !enabled : 1'b1, $sformatf("ring clock %0d with ring_frame high", clock));
+  end
+  for (int clock = 0; clock < 6; clock++) begin
+    @(posedge ring_clk);
+    #(ring_period_ns / 4.0);
+    ring_frame = 1'b0;
+    ring_din = 1'b0;
+    @(negedge ring_clk);
+    expect_irq(1'b1, clock == 3 ? "first ring clock after the ring reset"
+                                : $sformatf("ring clock %0d with ring_frame low", clock));
+  end
+
+  hold_low = 1'b0;
+  ring_expect(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after the ring reset");
+  ring_expect(ADDR_CONTROL, 16'h0000, "CONTROL after the ring reset");
+  wait_status(CORE_IN_RESET, 1'b0, 4, "core soft reset released by the ring reset");
+  expect_irq(1'b1, "after the ring reset");
+endtask
+
+// Soft resets, released while the domain's clock is stopped
+task automatic irq_core_soft_reset(input bit enabled);
+  core_soft_reset(1'b1);
+  core_clk_enable = 1'b0;
+  core_soft_reset(1'b0);
+  step_out_of_reset(CORE_IN_RESET, enabled, "core soft reset");
+endtask
+
+task automatic irq_rc_soft_reset(input bit enabled);
+  rc_soft_reset(1'b1);
+  wait_status(RC_IN_RESET, 1'b1, 4, "read-channel soft reset");
+  rc_clk_enable = 1'b0;
+  rc_soft_reset(1'b0);
+  step_out_of_reset(RC_IN_RESET, enabled, "read-channel soft reset");
+endtask
+
+task automatic check_irq_at_reset_ends();
+  for (int enabled = 1; enabled >= 0; enabled--) begin
+    irq_chip_reset(enabled[0]);
+    irq_ring_reset(enabled[0]);
+    irq_core_soft_reset(enabled[0]);
+    irq_rc_soft_reset(enabled[0]);
+  end
+  ring_write(ADDR_IRQ_ENABLE, 16'h0000);
+endtask
+
+// Register defaults, unused addresses, core config writes and the interrupt pin
 task automatic run_ring();
   logic [15:0] status;
 
-  if (ring_irq !== 1'b0)
+  if (ring_irq !== 1'b1)
     fail("ring_irq after reset");
   ring_expect(ADDR_ID, ID_VALUE, "ID");
   ring_expect(ADDR_CONTROL, 16'h0000, "CONTROL default");
@@ -502,12 +693,12 @@ task automatic run_ring();
   // Interrupt from a STATUS bit
   ring_write(ADDR_IRQ_ENABLE, 16'(1 << CORE_IN_RESET));
   ring_idle(4);
-  if (ring_irq !== 1'b1)
+  if (ring_irq !== 1'b0)
     fail("ring_irq with core_in_reset enabled");
   core_soft_reset(1'b0);
   wait_status(CORE_IN_RESET, 1'b0, 4, "core reset released");
   ring_idle(4);
-  if (ring_irq !== 1'b0)
+  if (ring_irq !== 1'b1)
     fail("ring_irq after core reset released");
   ring_write(ADDR_IRQ_ENABLE, 16'h0000);
 
@@ -523,4 +714,5 @@ task automatic run_ring();
 
   check_rc_release();
   check_test_mode_frame_reset();
+  check_irq_at_reset_ends();
 endtask
diff --git a/tb/altaya_wfd_tb.sv b/tb/altaya_wfd_tb.sv
index b4e3848..a23de9f 100644
--- a/tb/altaya_wfd_tb.sv
+++ b/tb/altaya_wfd_tb.sv
@@ -97,7 +97,7 @@ module altaya_wfd_tb;
   wire out_erasure;
   wire out_kind;
   wire ring_dout;
-  wire ring_irq;
+  wire ring_irq;  // active low
 
   altaya_wfd dut (
     .rc_clk      (rc_clk),
diff --git a/tb/paired_runs.svh b/tb/paired_runs.svh
index 4a97aa5..8967c65 100644
--- a/tb/paired_runs.svh
+++ b/tb/paired_runs.svh
@@ -283,7 +283,7 @@ task automatic run_reset();
   ring_expect(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE written during ring reset");
   ring_expect(ADDR_FLYWHEEL, COAST_DEFAULT, "FLYWHEEL after ring reset");
   ring_expect(ADDR_CONTROL, 16'h0000, "CONTROL after ring reset");
-  if (ring_irq !== 1'b0)
+  if (ring_irq !== 1'b1)
     fail("ring_irq after ring reset");
 
   ring_reset(20, 3);
diff --git a/tests/reset/reset_tb.sv b/tests/reset/reset_tb.sv
index fdd5025..2d6418f 100644
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -1,4 +1,4 @@
-// Control outputs and ring registers known after reset, for the RTL or a netlist
+// Control outputs and ring registers known after reset, and ring_irq high, for the RTL or a netlist
 `timescale 1ns/1ps
 
 module reset_tb;
@@ -98,10 +98,24 @@ module reset_tb;
     end
   end
 
+  // ring_irq is active low, and IRQ_ENABLE keeps its reset value of 0
+  int not_high [string];
+
+  task automatic expect_high(input string name, input logic value);
+    if (value !== 1'b1) begin
+      if (!not_high.exists(name)) begin
+        not_high[name] = 0;
+        $display("%0.1f ns: %s reads %b, 1 expected", $realtime, name, value);
+      end
+      not_high[name]++;
+    end
+  endtask
+
   always @(negedge ring_clk) begin
     if (checking) begin
       expect_known("ring_dout", ring_dout);
       expect_known("ring_irq", ring_irq);
+      expect_high("ring_irq", ring_irq);
     end
   end
 
@@ -164,6 +178,10 @@ module reset_tb;
       $display("%s unknown in %0d samples", name, unknown[name]);
       errors++;
     end
+    foreach (not_high[name]) begin
+      $display("%s low or unknown in %0d samples", name, not_high[name]);
+      errors++;
+    end
     $display("%0d core cycles checked, %0d registers read", samples, LAST_REGISTER + 1);
     if (errors != 0) begin
       $error("RESET FAIL: %0d findings", errors);
diff --git a/tests/unit/ring/chip_bist_tb.sv b/tests/unit/ring/chip_bist_tb.sv
index 222f04e..9d82fa5 100644
--- a/tests/unit/ring/chip_bist_tb.sv
+++ b/tests/unit/ring/chip_bist_tb.sv
@@ -82,11 +82,11 @@ module chip_bist_tb;
     write_register(7'h02, 16'h0001);
     read_register(7'h03, status);
     check(status[8] === 1'b1, {what, ": BIST busy"});
-    while (ring_irq !== 1'b1 && wait_count < 8000) begin
+    while (ring_irq !== 1'b0 && wait_count < 8000) begin
       @(posedge ring_clk);
       #1 wait_count++;
     end
-    check(ring_irq === 1'b1, {what, ": BIST done interrupt"});
+    check(ring_irq === 1'b0, {what, ": BIST done interrupt"});
     read_register(7'h03, status);
     check(status[9] && !status[8] && status[11], {what, ": STATUS after BIST"});
     $display("%s run: done after %0d ring clocks of waiting, STATUS 0x%04h", what, wait_count, status);
