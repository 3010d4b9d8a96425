diff -ruN a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv	2026-12-23 02:39:53.065917884 +0000
+++ b/rtl/axil_regs.sv	2026-12-23 02:40:07.940041642 +0000
@@ -26,9 +26,9 @@
   output logic  [3:0] cfg_blind_shift,
   output logic [11:0] cfg_diag_load,
 
-  input  logic        core_in_reset,
+  input  logic        core_event_mask,
   input  logic        done_toggle,
-  input  logic        drop_toggle,
+  input  logic  [1:0] drop_mod4,
   input  logic [31:0] result,
   input  logic [31:0] status
 );
@@ -52,9 +52,11 @@
   logic [15:0] done_count;
   logic [15:0] drop_count;
   logic        done_seen;
-  logic        drop_seen;
+  logic  [1:0] drop_sample;
+  logic  [1:0] drop_prev;
+  logic        drop_hold;
   logic        done_event;
-  logic        drop_event;
+  logic  [1:0] drop_steps;
 
   // handshakes, one transaction at a time on each channel
   assign s_axil_awready = write_ready;
@@ -116,16 +118,22 @@
     end
   end
 
-  // Core events arrive as toggles from core flops. The copies follow the
-  // toggles in every cycle, resets included, so a reset of either domain
-  // alone leaves no difference behind that would count as an event.
+  // Core events arrive as a done toggle and a drop count modulo 4, both from
+  // core flops. The samples follow them on every edge, resets included, so a
+  // reset of either domain alone leaves no difference behind that would count
+  // as an event. The core's event mask covers the edges that can see a count
+  // or toggle cleared by a core reset, and the drop difference is taken
+  // between two samples, so that the drop counter stays a path inside this
+  // clock (specification, section Events between the clocks).
   always_ff @(posedge clk) begin
-    done_seen <= done_toggle;
-    drop_seen <= drop_toggle;
+    done_seen   <= done_toggle;
+    drop_sample <= drop_mod4;
+    drop_prev   <= drop_sample;
+    drop_hold   <= core_event_mask | !rst_n;
   end
 
-  assign done_event = rst_n && !core_in_reset && (done_toggle != done_seen);
-  assign drop_event = rst_n && !core_in_reset && (drop_toggle != drop_seen);
+  assign done_event = rst_n && !core_event_mask && (done_toggle != done_seen);
+  assign drop_steps = drop_hold ? 2'd0 : drop_sample - drop_prev;
 
   // bits that no register holds
   logic unused_write_bits;
@@ -158,9 +166,9 @@
       end
 
       // an event wins over a clear in the same cycle
-      irq_status <= (irq_status & ~irq_clear) | {drop_event, done_event};
+      irq_status <= (irq_status & ~irq_clear) | {drop_steps != 2'd0, done_event};
       done_count <= done_count + {15'd0, done_event};
-      drop_count <= drop_count + {15'd0, drop_event};
+      drop_count <= drop_count + {14'd0, drop_steps};
       irq        <= |(irq_status & irq_enable);
     end
   end
diff -ruN a/rtl/eq_control.sv b/rtl/eq_control.sv
--- a/rtl/eq_control.sv	2026-12-23 02:39:53.066185766 +0000
+++ b/rtl/eq_control.sv	2026-12-23 02:47:54.591795827 +0000
@@ -6,6 +6,7 @@
 module eq_control (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        reset_late,
   input  logic        scan_en,
 
   input  logic  [1:0] bank_full,
@@ -95,7 +96,6 @@
       filter_finished   <= 1'b0;
       detector_finished <= 1'b0;
       zero_diag_seen    <= 1'b0;
-      done_toggle       <= 1'b0;
       result            <= '0;
     end else begin
       case (phase)
@@ -206,7 +206,6 @@
           end
           if (pass_over) begin
             result                    <= {blind_residual, 3'b000, zero_diag_seen, tsc, slot, lag};
-            done_toggle               <= ~done_toggle;
             bank_release[bank_select] <= 1'b1;
             bank_select               <= ~bank_select;
             phase                     <= IDLE;
@@ -222,6 +221,19 @@
 
   assign busy = (phase != IDLE);
 
+  // Done toggle, one flip per burst that ends. Like the drop count, it holds
+  // in the first cycle of a core reset and clears from the second on
+  // (specification, section Events between the clocks).
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      if (reset_late) begin
+        done_toggle <= 1'b0;
+      end
+    end else if (phase == SOFT_PASS && pass_over) begin
+      done_toggle <= ~done_toggle;
+    end
+  end
+
   // Burst figures
   // Each is loaded before the phase that reads it, so none has a reset.
   logic take_bank;
diff -ruN a/rtl/saic_eq.sv b/rtl/saic_eq.sv
--- a/rtl/saic_eq.sv	2026-12-23 02:39:53.066645889 +0000
+++ b/rtl/saic_eq.sv	2026-12-23 02:47:54.592228057 +0000
@@ -63,16 +63,24 @@
     .rst_out_n (axi_rst_sync_n)
   );
 
-  // core reset as seen by the register side
-  logic core_in_reset;
-  assign core_in_reset = ~core_rst_sync_n;
+  // Core reset delayed by one and by two cycles. The first lets the drop
+  // count and the done toggle hold in the first cycle of a core reset; the
+  // second is the event mask that the register side reads (specification,
+  // section Events between the clocks).
+  logic core_reset_late;
+  logic core_event_mask;
+
+  always_ff @(posedge core_clk) begin
+    core_reset_late <= ~core_rst_sync_n;
+    core_event_mask <= core_reset_late;
+  end
 
   // registers
   logic  [3:0] cfg_train_shift;
   logic  [3:0] cfg_blind_shift;
   logic [11:0] cfg_diag_load;
   logic        done_toggle;
-  logic        drop_toggle;
+  logic  [1:0] drop_mod4;
   logic [31:0] result;
   logic [31:0] status;
 
@@ -100,9 +108,9 @@
     .cfg_train_shift (cfg_train_shift),
     .cfg_blind_shift (cfg_blind_shift),
     .cfg_diag_load   (cfg_diag_load),
-    .core_in_reset   (core_in_reset),
+    .core_event_mask (core_event_mask),
     .done_toggle     (done_toggle),
-    .drop_toggle     (drop_toggle),
+    .drop_mod4       (drop_mod4),
     .result          (result),
     .status          (status)
   );
@@ -120,11 +128,11 @@
   logic  [7:0] desc_blind_shift;
   logic [23:0] desc_diag_load;
   logic        receiving;
-  logic        sample_drop_toggle;
 
   sample_in u_sample_in (
     .clk              (core_clk),
     .rst_n            (core_rst_sync_n),
+    .reset_late       (core_reset_late),
     .scan_en          (scan_en),
     .s_axis_tdata     (s_axis_tdata),
     .s_axis_tuser     (s_axis_tuser),
@@ -145,43 +153,10 @@
     .desc_train_shift (desc_train_shift),
     .desc_blind_shift (desc_blind_shift),
     .desc_diag_load   (desc_diag_load),
-    .drop_toggle      (sample_drop_toggle),
+    .drop_mod4        (drop_mod4),
     .receiving        (receiving)
   );
 
-  // Drop events to the register side
-  // sample_in flips its toggle once per dropped burst, also in consecutive
-  // cycles, but axil_regs samples on every other core edge and would see
-  // two flips as none. The toggle it reads flips at most once in two
-  // cycles, and closer drops wait in a backlog.
-  logic       sample_drop_seen;
-  logic       drop_now;
-  logic [7:0] drop_backlog;
-  logic [8:0] drop_due;
-  logic       drop_flipped;
-
-  assign drop_now = sample_drop_toggle ^ sample_drop_seen;
-  assign drop_due = {1'b0, drop_backlog} + {8'd0, drop_now};
-
-  always_ff @(posedge core_clk) begin
-    if (!core_rst_sync_n) begin
-      sample_drop_seen <= 1'b0;
-      drop_toggle      <= 1'b0;
-      drop_flipped     <= 1'b0;
-      drop_backlog     <= 8'd0;
-    end else begin
-      sample_drop_seen <= sample_drop_toggle;
-      if (drop_due != 9'd0 && !drop_flipped) begin
-        drop_toggle  <= ~drop_toggle;
-        drop_flipped <= 1'b1;
-        drop_backlog <= 8'(drop_due - 9'd1);
-      end else begin
-        drop_flipped <= 1'b0;
-        drop_backlog <= (drop_due[8]) ? 8'hff : drop_due[7:0];
-      end
-    end
-  end
-
   // sample buffers, read by the bank under processing
   logic        bank_select;
   logic        corr_rd_en;
@@ -280,6 +255,7 @@
   eq_control u_eq_control (
     .clk              (core_clk),
     .rst_n            (core_rst_sync_n),
+    .reset_late       (core_reset_late),
     .scan_en          (scan_en),
     .bank_full        (bank_full),
     .bank_release     (bank_release),
diff -ruN a/rtl/sample_in.sv b/rtl/sample_in.sv
--- a/rtl/sample_in.sv	2026-12-23 02:39:53.066745616 +0000
+++ b/rtl/sample_in.sv	2026-12-23 02:47:54.591329963 +0000
@@ -1,11 +1,13 @@
 // Takes bursts from the sample stream, derotates every sample by (-j)^m and
 // writes it into the bank at the fill pointer, phase 0 and phase 1 in turn.
 // A burst of legal length marks its bank full with a descriptor, and any
-// other burst is dropped at its tlast. After a reset we discard the stream
-// up to and including the next tlast, because the front end keeps sending.
+// other burst is dropped at its tlast and steps the drop count. After a reset
+// we discard the stream up to and including the next tlast, because the front
+// end keeps sending.
 module sample_in (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             reset_late,
   input  logic             scan_en,
 
   input  logic [31:0]      s_axis_tdata,
@@ -30,7 +32,7 @@
   output logic [1:0][3:0]  desc_train_shift,
   output logic [1:0][3:0]  desc_blind_shift,
   output logic [1:0][11:0] desc_diag_load,
-  output logic             drop_toggle,
+  output logic [1:0]       drop_mod4,
   output logic             receiving
 );
 
@@ -138,7 +140,6 @@
       fill_bank <= 1'b0;
       count <= 10'd0;
       receiving <= 1'b0;
-      drop_toggle <= 1'b0;
       finish_pending <= 2'd0;
       finish_bank <= 2'd0;
     end else begin
@@ -155,8 +156,6 @@
           receiving <= 1'b0;
           if (length_ok) begin
             fill_bank <= ~fill_bank;
-          end else begin
-            drop_toggle <= ~drop_toggle;
           end
         end else begin
           receiving <= 1'b1;
@@ -168,6 +167,21 @@
     end
   end
 
+  // Drop count modulo 4, one step per dropped burst. It holds in the first
+  // cycle of a core reset and clears from the second on, so that its last
+  // value before the clear stands for two cycles and the register side, which
+  // samples it on every other edge, sees that value at either phase
+  // (specification, section Events between the clocks).
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      if (reset_late) begin
+        drop_mod4 <= 2'd0;
+      end
+    end else if (taking && s_axis_tlast && !length_ok) begin
+      drop_mod4 <= drop_mod4 + 2'd1;
+    end
+  end
+
   // The bank is marked full two cycles after its tlast, when the last
   // sample has reached the buffer, so a read can never overtake it.
   assign finish_set = {finish_pending[1] & finish_bank[1], finish_pending[1] & ~finish_bank[1]};
