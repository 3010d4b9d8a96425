--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -59,10 +59,13 @@
   logic  [1:0] drop_steps;
 
   // handshakes, one transaction at a time on each channel
-  assign s_axil_awready = write_ready;
-  assign s_axil_wready  = write_ready;
+  // A ready set at the edge at which the reset is asserted would otherwise
+  // stay up for one cycle in reset, and a request taken then is never
+  // answered. The readies are therefore gated with the reset.
+  assign s_axil_awready = write_ready && rst_n;
+  assign s_axil_wready  = write_ready && rst_n;
   assign s_axil_bresp   = 2'b00;
-  assign s_axil_arready = read_ready;
+  assign s_axil_arready = read_ready && rst_n;
   assign s_axil_rresp   = 2'b00;
 
   assign write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;
