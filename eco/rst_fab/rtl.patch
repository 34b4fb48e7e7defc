diff --git a/rtl/ilv_copy.sv b/rtl/ilv_copy.sv
index df3bd99..208ce10 100644
--- a/rtl/ilv_copy.sv
+++ b/rtl/ilv_copy.sv
@@ -85,19 +85,16 @@ module ilv_copy (
   end
 
   // epoch
+  // No reset, because a controller can hold copy reads of this epoch across
+  // rst_fab_n. Only the start of a memory-side handshake changes it, and
+  // mc_busy stays 0 while the fabric side's reset synchronizer is asserted.
   logic busy_seen;
   logic epoch;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      busy_seen <= 1'b0;
-      epoch <= 1'b0;
-    end
-    else begin
-      busy_seen <= mc_busy;
-      if (mc_busy && !busy_seen) begin
-        epoch <= !epoch;
-      end
+    busy_seen <= mc_busy;
+    if (mc_busy && !busy_seen) begin
+      epoch <= !epoch;
     end
   end
 
@@ -693,7 +690,7 @@ module ilv_copy (
   logic epoch_next;
   logic arrive_current;
 
-  assign epoch_next = rst ? 1'b0 : (mc_busy && !busy_seen) ? !epoch : epoch;
+  assign epoch_next = (mc_busy && !busy_seen) ? !epoch : epoch;
 
   always_ff @(posedge clk) begin
     arrive_current <= cprd_tag == {2'b10, epoch_next};
diff --git a/rtl/ilv_cpl_sync.sv b/rtl/ilv_cpl_sync.sv
index 04f0035..aa392e8 100644
--- a/rtl/ilv_cpl_sync.sv
+++ b/rtl/ilv_cpl_sync.sv
@@ -2,10 +2,13 @@
 //
 // The memory side keeps a 4-bit Gray count of ordinary and of copy completions
 // for each pseudo-channel, and the fabric side turns the change of each
-// synchronized count into new completions per cycle. The reset handshake has a
-// request and an acknowledge flop on each side. A side in reset freezes its
-// pointers and counts until it sees the other side's acknowledge, then clears
-// them, and its internal reset ends only once that acknowledge has fallen.
+// synchronized count into new completions per cycle. It also counts the copy
+// requests that the controllers have taken and not completed, and after a
+// fabric reset copy_wait holds until that count reads 0. The reset handshake
+// has a request and an acknowledge flop on each side. A side in reset freezes
+// its pointers and counts until it sees the other side's acknowledge, then
+// clears them, and its internal reset ends only once that acknowledge has
+// fallen.
 
 module ilv_cpl_sync (
   input  logic                 clk_fab,
@@ -20,13 +23,17 @@ module ilv_cpl_sync (
   output logic                 mc_in_reset,
   output logic [31:0][1:0]     cpl_normal,
   output logic [31:0][1:0]     cpl_copy,
+  output logic                 copy_wait,
 
   input  logic                 clk_mc,
   input  logic                 mc_rst_raw,
   output logic                 mc_rst,
   output logic                 mc_stop,
   output logic                 mc_clear,
-  input  logic [3:0][4:0]      egr_cpl
+  input  logic [3:0][4:0]      egr_cpl,
+  input  logic [3:0]           egr_valid,
+  input  logic [3:0]           egr_ready,
+  input  logic [3:0]           egr_copy
 );
 
   // Handshake flops
@@ -137,6 +144,55 @@ module ilv_cpl_sync (
     end
   end
 
+  // Copy requests held by the controllers
+  // The controllers keep what they took through rst_fab_n, so only the memory
+  // side's reset clears this count, and it takes every copy completion, also
+  // those that the handshake drops for the Gray counts. Takes are registered
+  // because egrK_ready arrives late in the cycle. The count wraps below 0.
+  logic [3:0]  copy_take;
+  logic [3:0]  copy_done;
+  logic [3:0]  copy_change;
+  logic [12:0] copy_held;
+  logic        copy_busy;
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      copy_done[k] = cpl_q[k][4] & cpl_q[k][3];
+    end
+  end
+
+  assign copy_change = count_ones(copy_take) - count_ones(copy_done);
+
+  always_ff @(posedge clk_mc) begin
+    if (mc_rst) begin
+      copy_take <= '0;
+      copy_held <= '0;
+      copy_busy <= 1'b0;
+    end else begin
+      copy_take <= egr_valid & egr_ready & egr_copy;
+      copy_held <= copy_held + {{9{copy_change[3]}}, copy_change};
+      copy_busy <= (copy_held != 13'd0) | (|copy_take) | (|(egr_valid & egr_copy));
+    end
+  end
+
+  // Wait after a fabric reset
+  logic copy_busy_sync;
+
+  ilv_sync #(.WIDTH(1)) u_sync_busy (
+    .clk   (clk_fab),
+    .clear (fab_rst_raw),
+    .in    (copy_busy),
+    .out   (copy_busy_sync)
+  );
+
+  always_ff @(posedge clk_fab) begin
+    if (fab_rst) begin
+      copy_wait <= 1'b1;
+    end else if (!copy_busy_sync) begin
+      copy_wait <= 1'b0;
+    end
+  end
+
   // Gray counts per pseudo-channel
   logic [31:0][3:0] normal_gray;
   logic [31:0][3:0] copy_gray;
@@ -221,6 +277,15 @@ module ilv_cpl_sync (
     return bin;
   endfunction
 
+  function automatic logic [3:0] count_ones(input logic [3:0] bits);
+    logic [3:0] total;
+    total = '0;
+    for (int i = 0; i < 4; i++) begin
+      total = total + 4'(bits[i]);
+    end
+    return total;
+  endfunction
+
   function automatic logic [3:0] gray_inc(input logic [3:0] gray);
     logic [3:0] bin;
     bin = gray_to_bin(gray) + 4'd1;
diff --git a/rtl/ilv_migctl.sv b/rtl/ilv_migctl.sv
index 3a0aad7..c135d52 100644
--- a/rtl/ilv_migctl.sv
+++ b/rtl/ilv_migctl.sv
@@ -16,6 +16,9 @@ module ilv_migctl (
   input  logic [3:0]          sample_shift,
   input  logic [19:0]         admit,
 
+  // wait after a fabric reset
+  input  logic                copy_wait,
+
   // sampler candidate
   input  logic                cand_valid,
   input  logic [18:0]         cand_region,
@@ -95,8 +98,8 @@ module ilv_migctl (
   logic        cand_start;
   logic        cmd_overrun;
 
-  assign cmd_start = state == IDLE && cmd_pending;
-  assign cand_start = state == IDLE && !cmd_pending && auto_mig && cand_valid;
+  assign cmd_start = state == IDLE && cmd_pending && !copy_wait;
+  assign cand_start = state == IDLE && !cmd_pending && auto_mig && cand_valid && !copy_wait;
   assign cand_take = cand_start;
   assign cmd_overrun = cmd_valid && cmd_pending && !cmd_start;
 
diff --git a/rtl/ilv_regs.sv b/rtl/ilv_regs.sv
index cf858c7..62adbca 100644
--- a/rtl/ilv_regs.sv
+++ b/rtl/ilv_regs.sv
@@ -52,6 +52,7 @@ module ilv_regs #(
 
   input  logic                fab_busy,
   input  logic                mc_in_reset,
+  input  logic                copy_wait,
   input  logic [5:0]          used_count,
   input  logic [7:0]          frame_count,
   input  logic                cmd_refused,
@@ -511,7 +512,7 @@ module ilv_regs #(
 
   // A STATUS read clears the refusal flag at the end of its data phase, and
   // a STATUS read right behind it must already see the flag cleared.
-  assign status = {8'h00, frame_count, 2'b00, used_count, 4'h0, (refused_flag & ~read_sel[0][READ_STATUS]) | cmd_refused | frame_refused, mc_in_reset, fab_busy, 1'b0};
+  assign status = {8'h00, frame_count, 2'b00, used_count, 3'b000, copy_wait, (refused_flag & ~read_sel[0][READ_STATUS]) | cmd_refused | frame_refused, mc_in_reset, fab_busy, 1'b0};
 
   always_ff @(posedge clk) begin
     status_view <= status;
diff --git a/rtl/mastic_ilv.sv b/rtl/mastic_ilv.sv
index d344a56..2d5e4b4 100644
--- a/rtl/mastic_ilv.sv
+++ b/rtl/mastic_ilv.sv
@@ -111,9 +111,13 @@ module mastic_ilv #(
   logic               mc_in_reset;
   logic [31:0][1:0]   cpl_normal;
   logic [31:0][1:0]   cpl_copy;
+  logic               copy_wait;
   logic               mc_rst;
   logic               mc_stop;
   logic               mc_clear;
+  logic [3:0]         egr_valid;
+  logic [3:0]         egr_ready;
+  logic [3:0][63:0]   egr_req;
 
   ilv_cpl_sync u_cpl_sync (
     .clk_fab     (fab_clk),
@@ -128,12 +132,16 @@ module mastic_ilv #(
     .mc_in_reset (mc_in_reset),
     .cpl_normal  (cpl_normal),
     .cpl_copy    (cpl_copy),
+    .copy_wait   (copy_wait),
     .clk_mc      (mc_clk),
     .mc_rst_raw  (mc_rst_raw),
     .mc_rst      (mc_rst),
     .mc_stop     (mc_stop),
     .mc_clear    (mc_clear),
-    .egr_cpl     ({egr3_cpl, egr2_cpl, egr1_cpl, egr0_cpl})
+    .egr_cpl     ({egr3_cpl, egr2_cpl, egr1_cpl, egr0_cpl}),
+    .egr_valid   (egr_valid),
+    .egr_ready   (egr_ready),
+    .egr_copy    ({egr_req[3][59], egr_req[2][59], egr_req[1][59], egr_req[0][59]})
   );
 
   // Registers
@@ -218,6 +226,7 @@ module mastic_ilv #(
     .occ_pick         (occ_pick),
     .fab_busy         (fab_stop),
     .mc_in_reset      (mc_in_reset),
+    .copy_wait        (copy_wait),
     .used_count       (used_count),
     .frame_count      (frame_count),
     .cmd_refused      (cmd_refused),
@@ -560,6 +569,7 @@ module mastic_ilv #(
     .pc_mask          (hash_mask[4:0]),
     .sample_shift     (sample_shift),
     .admit            (admit),
+    .copy_wait        (copy_wait),
     .cand_valid       (cand_valid),
     .cand_region      (cand_region),
     .cand_count       (cand_count),
@@ -613,9 +623,6 @@ module mastic_ilv #(
   logic [3:0]          fifo_push;
   logic [3:0][2:0]     fifo_push_pc;
   logic [3:0]          fifo_push_copy;
-  logic [3:0]          egr_valid;
-  logic [3:0]          egr_ready;
-  logic [3:0][63:0]    egr_req;
 
   ilv_egress_xbar u_xbar (
     .clk        (fab_clk),
