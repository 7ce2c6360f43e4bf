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
