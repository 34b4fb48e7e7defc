diff --git a/tb/ilv_bench.sv b/tb/ilv_bench.sv
index bfdb540..a03245e 100644
--- a/tb/ilv_bench.sv
+++ b/tb/ilv_bench.sv
@@ -260,11 +260,53 @@ package ilv_bench_pkg;
       return 0;
     endfunction
 
+    // STATUS[4] against the copy requests from before the last rst_fab_n, at the address phase's
+    // cycle. After the last completion the wait ends within the clk_mc cycle that presents it,
+    // 3 more clk_mc cycles and 4 clk_fab cycles. One clk_fab cycle more is for STATUS, which is
+    // copied at the address phase, and one for the order of the bench's processes at an edge.
+    // When rst_mc_n clears the count instead, the bench allows 16 cycles.
+    function int wait_end_cycles();
+      if (model.pre_zero_cpl)
+        return int'($ceil(4.0 * vif.mc_period / vif.fab_period)) + 4 + 2;
+      return 16;
+    endfunction
+
+    function void check_wait_bit(logic [31:0] st, longint unsigned cycle, string what);
+      if (model.pre_outstanding() > 0 && !st[4])
+        flag("status_wait", $sformatf("%s: STATUS %h shows no wait with %0d copy requests from before rst_fab_n held and %0d offered",
+                                      what, st, model.pre_copy, model.pre_offered));
+      if (model.pre_outstanding() == 0 && cycle >= model.pre_zero_fab + longint'(wait_end_cycles()) && st[4])
+        flag("status_wait", $sformatf("%s: STATUS %h still shows the wait %0d cycles after the last copy request from before rst_fab_n completed",
+                                      what, st, cycle - model.pre_zero_fab));
+    endfunction
+
+    task read_status(input string what, output logic [31:0] st);
+      reg_read(REG_STATUS, st);
+      check_wait_bit(st, model.fab_cycle - 1, what);
+    endtask
+
+    // Software waits for STATUS[4] before it commands a migration after rst_fab_n
+    task wait_copy_idle(input int limit, input string what);
+      logic [31:0] st;
+      int          n;
+      n = 0;
+      read_status(what, st);
+      while (st[4]) begin
+        cycles(20);
+        n += 20;
+        if (n > limit)
+          fail($sformatf("%s: STATUS[4] still 1 after %0d cycles, with %0d copy requests from before rst_fab_n held",
+                         what, limit, model.pre_outstanding()));
+        read_status(what, st);
+      end
+    endtask
+
     task migrate(input logic [18:0] region, input logic [4:0] target, input bit use_target,
                  input bit expect_ok, output ilv_mig m);
       logic [31:0] st;
       int entries;
       int lowest;
+      wait_copy_idle(20000, "before a migration");
       entries = model.active_migrations();
       m = model.add_migration(region, target, use_target);
       reg_write(REG_MIG_REGION, {13'b0, region});
@@ -459,8 +501,9 @@ package ilv_bench_pkg;
         if (!r.err && !status && r.rdata != 32'h4D49_4C56)
           fail($sformatf("ID reads %h around a reset", r.rdata));
         if (!r.err && status) begin
-          if ((r.rdata & ~32'h00FF_3F0E) != 0)
+          if ((r.rdata & ~32'h00FF_3F1E) != 0)
             flag("status", $sformatf("STATUS %h has unlisted bits set", r.rdata));
+          check_wait_bit(r.rdata, r.cycle - 1, "poller");
           if (in_reset && !vif.rst_mc_n && r.rdata[2:1] != 2'b11)
             flag("status", $sformatf("STATUS %h during rst_mc_n: handshake and memory-reset bits not both set", r.rdata));
           if (vif.rst_mc_n && vif.mc_rel_fab > 60 && r.rdata[2:1] != 2'b00)
@@ -526,10 +569,29 @@ package ilv_bench_pkg;
 
     // Bring the block out of reset
     task start_up();
-      cycles(3);
-      vif.checks_on = 1;
-      cycles(7);
-      pulse_reset(1, 1, $urandom_range(7), 4.0 + $urandom_range(4), 4.0 + $urandom_range(3), 0.0);
+      if ($test$plusargs("power_on_min")) begin
+        // Both resets low from time 0 for exactly their minimum length, from whatever state
+        // the flops start in
+        fork
+          begin
+            #(4.0 * vif.fab_period - $realtime);
+            vif.rst_fab_n = 1;
+          end
+          begin
+            #(4.0 * vif.mc_period - $realtime);
+            vif.rst_mc_n = 1;
+          end
+          begin
+            cycles(3);
+            vif.checks_on = 1;
+          end
+        join
+      end else begin
+        cycles(3);
+        vif.checks_on = 1;
+        cycles(7);
+        pulse_reset(1, 1, $urandom_range(7), 4.0 + $urandom_range(4), 4.0 + $urandom_range(3), 0.0);
+      end
       wait_ready(400, "start-up");
       done_known = 0;
     endtask
diff --git a/tb/ilv_ctrl_model.sv b/tb/ilv_ctrl_model.sv
index c7faa93..8b02665 100644
--- a/tb/ilv_ctrl_model.sv
+++ b/tb/ilv_ctrl_model.sv
@@ -33,6 +33,8 @@ module ilv_ctrl_model (
     bit               has_data;
     bit               stale;
     bit               counted;
+    bit               pre;
+    bit               cut;
   } job_t;
 
   typedef struct {
@@ -42,6 +44,7 @@ module ilv_ctrl_model (
     logic [31:0]     token;
     int              handle;
     bit              stale;
+    bit              aged;
   } beat_t;
 
   job_t            svc [32][$];
@@ -66,6 +69,7 @@ module ilv_ctrl_model (
   logic [3:0]      ready_q;
   logic [19:0]     cpl_q;
   logic [3:0]      held_valid;
+  bit              pre_offer [4];
   logic [255:0]    held_req;
   int              mc_low_edges;
   longint unsigned last_take_mc [4];
@@ -120,6 +124,7 @@ module ilv_ctrl_model (
       jobs[k] = 0;
       rr[k] = 0;
       last_take_mc[k] = 0;
+      pre_offer[k] = 0;
     end
     for (int l = 0; l < 16; l++) begin
       line_got[l] = 0;
@@ -160,8 +165,14 @@ module ilv_ctrl_model (
       svc[p].delete();
       cplq[p].delete();
     end
-    for (int k = 0; k < 4; k++)
+    for (int k = 0; k < 4; k++) begin
       jobs[k] = 0;
+      model.leftover_v[k] = 0;
+    end
+    model.pre_copy = 0;
+    model.pre_offered = 0;
+    model.pre_zero_fab = model.fab_cycle;
+    model.pre_zero_cpl = 0;
     return n;
   endfunction
 
@@ -187,12 +198,16 @@ module ilv_ctrl_model (
     // so beats already stale at this reset are dropped here.
     if (model.stale_cprd) begin
       for (int i = rd_beats.size() - 1; i >= 0; i--)
-        if (rd_beats[i].stale)
+        if (rd_beats[i].aged)
           rd_beats.delete(i);
-      foreach (rd_beats[i])
+      foreach (rd_beats[i]) begin
         rd_beats[i].stale = 1;
-      if (cur_on)
+        rd_beats[i].aged = 1;
+      end
+      if (cur_on) begin
         cur_beat.stale = 1;
+        cur_beat.aged = 1;
+      end
     end else begin
       rd_beats.delete();
       if (cur_on)
@@ -205,11 +220,17 @@ module ilv_ctrl_model (
       fab_reset();
   end
 
-  // The controllers are not reset by rst_fab_n: what they hold still completes, with no data effect
+  // The controllers are not reset by rst_fab_n and complete what they hold. A copy read served
+  // after the reset returns its beats, which the block must drop, and completes after them. A
+  // copy write whose data the reset cut completes without it, and its 256 B are overwritten.
   function automatic void fab_reset();
+    model.fab_reset_seen(!rst_mc_n);
     for (int p = 0; p < 32; p++) begin
-      foreach (svc[p][i])
+      foreach (svc[p][i]) begin
+        if (!svc[p][i].has_data)
+          svc[p][i].cut = 1;
         make_stale(svc[p][i]);
+      end
       foreach (cplq[p][i])
         make_stale(cplq[p][i]);
     end
@@ -231,6 +252,10 @@ module ilv_ctrl_model (
   endfunction
 
   function automatic void make_stale(inout job_t j);
+    if (!j.pre && (j.t.kind == TAKE_COPY_READ || j.t.kind == TAKE_COPY_WRITE)) begin
+      j.pre = 1;
+      model.pre_copy++;
+    end
     j.stale = 1;
     j.counted = 0;
     j.t.check = 0;
@@ -280,8 +305,11 @@ module ilv_ctrl_model (
           j.has_data = (t.kind != TAKE_COPY_WRITE);
           j.stale = 0;
           j.counted = (t.kind == TAKE_COPY_READ || t.kind == TAKE_COPY_WRITE);
+          j.pre = 0;
+          j.cut = 0;
           if (t.stale || !rst_fab_n) begin
-            j.t.kind = r[59] ? TAKE_COPY_READ : TAKE_OTHER;
+            j.t.kind = (r[59:56] == 4'd9) ? TAKE_COPY_WRITE : r[59] ? TAKE_COPY_READ : TAKE_OTHER;
+            j.cut = (j.t.kind == TAKE_COPY_WRITE);
             make_stale(j);
           end
           if (j.counted)
@@ -294,7 +322,7 @@ module ilv_ctrl_model (
 
       // serve 32 B per cycle and pseudo-channel
       for (int p = 8 * k; p < 8 * k + 8; p++) begin
-        if (svc[p].size() == 0 || !rst_mc_n)
+        if (svc[p].size() == 0 || !rst_mc_n || model.svc_hold_k[k])
           continue;
         if (!svc[p][0].has_data) begin
           logic [11:0] id;
@@ -328,6 +356,8 @@ module ilv_ctrl_model (
           model.completions++;
           if (cplq[p][0].counted)
             model.copy_out[p]--;
+          if (cplq[p][0].pre)
+            model.pre_copy_done();
           void'(cplq[p].pop_front());
           jobs[k]--;
           rr[k] = (p % 8) + 1;
@@ -335,17 +365,40 @@ module ilv_ctrl_model (
         end
       end
 
+      model.egr_copy_offer[k] = rst_mc_n && egr_valid[k] && r[59];
+      pre_offer[k] = rst_mc_n && egr_valid[k] && r[59] && !(egr_ready[k] && egr_valid[k]) &&
+                     ((model.fab_quiet && model.mc_cycle <= model.fab_fall_mc + 7) || (model.leftover_v[k] && r == model.leftover[k]));
+
       ready_q[k] <= rst_mc_n && !model.egr_hold[k] && jobs[k] < model.ctrl_cap &&
                     ($urandom_range(99) < model.egr_ready_pct);
     end
   end
 
+  always @(posedge clk_mc) begin
+    int n;
+    n = 0;
+    for (int k = 0; k < 4; k++)
+      n += int'(pre_offer[k]);
+    if (model != null && model.pre_offered != n) begin
+      model.pre_offered = n;
+      if (model.pre_outstanding() == 0) begin
+        model.pre_zero_fab = model.fab_cycle;
+        model.pre_zero_cpl = 0;
+      end
+    end
+  end
+
   // A request has been served: apply its effect on the memory image
   function automatic void finish(int p);
     job_t j;
     logic [255:0] src;
     j = svc[p].pop_front();
     if (j.stale) begin
+      if (j.pre && j.t.kind == TAKE_COPY_READ)
+        held_read_beats(j);
+      if (j.cut)
+        for (int b = 0; b < 8; b++)
+          mem_put(j.t.gpc, j.t.loc + 35'(b), ~fill_token(j.t.loc + 35'(b)));
       j.due_mc = model.mc_cycle + 1;
       cplq[p].push_back(j);
       return;
@@ -390,6 +443,7 @@ module ilv_ctrl_model (
           x.token = src[32*order[b] +: 32];
           x.handle = j.handle;
           x.stale = 0;
+          x.aged = 0;
           rd_beats.push_back(x);
         end
       end
@@ -408,6 +462,26 @@ module ilv_ctrl_model (
     cplq[p].push_back(j);
   endfunction
 
+  // A copy read taken before rst_fab_n and served after it returns its data as any other, and
+  // completes only once the block has taken every beat, which it must drop.
+  function automatic void held_read_beats(inout job_t j);
+    j.handle = next_handle;
+    next_handle++;
+    rd_left[j.handle] = 8;
+    for (int b = 0; b < 8; b++) begin
+      beat_t x;
+      x.due = model.fab_cycle + longint'(model.held_cprd_delay) + longint'(b);
+      x.id = j.t.id;
+      x.beat = 3'(b);
+      x.token = mem_get(j.t.gpc, j.t.loc + 35'(b));
+      x.handle = j.handle;
+      x.stale = 1;
+      x.aged = 0;
+      rd_beats.push_back(x);
+    end
+    model.held_beats += 8;
+  endfunction
+
   // Copy read data back to the block
   always @(posedge clk_fab) begin
     if (!rst_fab_n) begin
@@ -417,6 +491,11 @@ module ilv_ctrl_model (
       if (cur_on && cprd_ready) begin
         cur_on = 0;
         model.cprd_beats++;
+        if (cur_beat.stale && cur_beat.handle > 0 && rd_left.exists(cur_beat.handle)) begin
+          rd_left[cur_beat.handle]--;
+          if (rd_left[cur_beat.handle] == 0)
+            rd_left.delete(cur_beat.handle);
+        end
         if (!cur_beat.stale && cur_beat.handle > 0) begin
           int l;
           l = int'(cur_beat.id[3:0]);
@@ -479,6 +558,7 @@ module ilv_ctrl_model (
     x.token = ~b.token;
     x.handle = 0;
     x.stale = 1;
+    x.aged = 1;
     x.due = 0;
     rd_beats.push_front(x);
   endfunction
@@ -495,6 +575,7 @@ module ilv_ctrl_model (
       x.token = y.token;
       x.handle = 0;
       x.stale = 1;
+      x.aged = 1;
       rd_beats.push_front(x);
     end
     if (model != null) begin
@@ -503,6 +584,8 @@ module ilv_ctrl_model (
       model.ctrl_busy = busy();
       model.burst_on = burst_on;
       model.burst_line = int'(burst_id[3:0]);
+      model.cpwr_offer = cpwr_valid && rst_fab_n;
+      model.cpwr_offer_beat = int'(cpwr_beat);
       if (model.mem_clear) begin
         mem.delete();
         model.mem_clear = 0;
@@ -539,6 +622,7 @@ module ilv_ctrl_model (
         x.token = ~line_tok[l][7];
         x.handle = 0;
         x.stale = 1;
+        x.aged = 1;
         rd_beats.push_front(x);
         injected[l] = 1;
         model.injected_full++;
@@ -601,7 +685,9 @@ module ilv_ctrl_model (
     cpwr_prev_pc = cpwr_pc;
     cpwr_prev_beat = cpwr_beat;
     cpwr_prev_data = cpwr_data;
-    cpwr_ready <= ($urandom_range(99) < model.cpwr_ready_pct);
+    if (rst_fab_n && cpwr_valid && cpwr_ready && model.cpwr_budget > 0)
+      model.cpwr_budget--;
+    cpwr_ready <= ($urandom_range(99) < model.cpwr_ready_pct) && model.cpwr_budget != 0;
   end
 
   // Work left in the model
diff --git a/tb/ilv_ref_model.sv b/tb/ilv_ref_model.sv
index 504449a..5cc200f 100644
--- a/tb/ilv_ref_model.sv
+++ b/tb/ilv_ref_model.sv
@@ -163,6 +163,7 @@ package ilv_ref_pkg;
     int              chunks_done;
     int              writes_taken;
     longint unsigned accepted_cycle;
+    longint unsigned first_read_cycle;
 
     function new(int ident, logic [18:0] reg_id);
       id = ident;
@@ -178,6 +179,7 @@ package ilv_ref_pkg;
       wr_mask = 0;
       chunks_done = 0;
       writes_taken = 0;
+      first_read_cycle = 0;
       new_known = 0;
       new_pc_known = 0;
       for (int c = 0; c < 512; c++) begin
@@ -311,6 +313,24 @@ package ilv_ref_pkg;
     bit              inject_full;
     int              injected_full;
 
+    // Copy requests that the controllers took before the last rst_fab_n, or that an egress
+    // register still offers from then. No migration may start until they have completed.
+    int              pre_copy;
+    int              pre_offered;
+    longint unsigned pre_zero_fab;
+    bit              pre_zero_cpl;
+    longint unsigned pre_last_cpl_fab;
+    longint unsigned fab_fall_fab;
+
+    // controller model settings and port views for the rst_fab_n tests
+    bit              svc_hold_k [4];
+    int              cpwr_budget;
+    int              held_cprd_delay;
+    longint unsigned held_beats;
+    bit              cpwr_offer;
+    int              cpwr_offer_beat;
+    bit              egr_copy_offer [4];
+
     // Where and when each lane request was taken, for the directed tests
     longint unsigned took_acc [2][2048];
     longint unsigned took_cycle [2][2048];
@@ -335,6 +355,16 @@ package ilv_ref_pkg;
       mem_clear = 0;
       inject_full = 0;
       injected_full = 0;
+      pre_copy = 0;
+      pre_offered = 0;
+      pre_zero_fab = 0;
+      pre_zero_cpl = 0;
+      pre_last_cpl_fab = 0;
+      fab_fall_fab = 0;
+      cpwr_budget = -1;
+      held_cprd_delay = 8;
+      held_beats = 0;
+      epoch_known = 0;
       ahb_next_tag = 1;
       dummy_wait_max = 3;
       egr_ready_pct = 100;
@@ -365,7 +395,9 @@ package ilv_ref_pkg;
       for (int k = 0; k < 4; k++) begin
         egr_hold[k] = 0;
         cpl_hold_k[k] = 0;
+        svc_hold_k[k] = 0;
         leftover_v[k] = 0;
+        egr_copy_offer[k] = 0;
       end
       for (int l = 0; l < 2; l++) begin
         gen_mode[l] = 0;
@@ -434,7 +466,6 @@ package ilv_ref_pkg;
       free_list.delete();
       alias_place.delete();
       logical.delete();
-      epoch_known = 0;
       mc_settled = 0;
     endfunction
 
@@ -734,6 +765,32 @@ package ilv_ref_pkg;
           end
     endfunction
 
+    // The epoch bit keeps its value through rst_fab_n and changes once at every rst_mc_n. A
+    // rst_fab_n that cuts a memory-side handshake can make the fabric side see it twice, so the
+    // bit is unknown after one that falls before the handshake is known to have ended.
+    function void fab_reset_seen(bit mc_low);
+      if (mc_low || !mc_settled)
+        epoch_known = 0;
+      fab_fall_fab = fab_cycle;
+      if (pre_outstanding() == 0) begin
+        pre_zero_fab = fab_cycle;
+        pre_zero_cpl = 0;
+      end
+    endfunction
+
+    function int pre_outstanding();
+      return pre_copy + pre_offered;
+    endfunction
+
+    function void pre_copy_done();
+      pre_copy--;
+      pre_last_cpl_fab = fab_cycle;
+      if (pre_outstanding() == 0) begin
+        pre_zero_fab = fab_cycle;
+        pre_zero_cpl = 1;
+      end
+    endfunction
+
     function void on_fab_reset();
       fab_gen++;
       fab_fall_mc = mc_cycle;
@@ -1126,8 +1183,14 @@ package ilv_ref_pkg;
         if (!epoch_known) begin
           epoch_known = 1;
           epoch = id[9];
-        end else if (id[9] != epoch)
-          fail($sformatf("copy read %h carries epoch %0d, expected %0d", r, id[9], epoch));
+        end else if (id[9] != epoch) begin
+          flag("epoch", $sformatf("copy read %h carries epoch %0d, expected %0d (%0d clk_fab cycles after the last rst_fab_n)",
+                                  r, id[9], epoch, fab_cycle - fab_fall_fab));
+          epoch = id[9];
+        end
+        if (pre_outstanding() > 0)
+          flag("fab_wait", $sformatf("copy read %h taken while the controllers hold %0d copy requests and egress offers %0d from before the last rst_fab_n",
+                                     r, pre_copy, pre_offered));
         m = mig_of_source(gpc, r[40], loc);
         if (m == null)
           fail($sformatf("copy read %h at controller %0d belongs to no migration in progress", r, k));
@@ -1165,6 +1228,8 @@ package ilv_ref_pkg;
           m.rd_next = chunk + 1;
           m.rd_next_valid = 1;
           m.rd_seen[chunk] = 1;
+          if (m.first_read_cycle == 0)
+            m.first_read_cycle = fab_cycle;
           if (m.old_last[chunk] != 0 && fab_cycle - m.old_last[chunk] <= 40) begin
             front_hits++;
             if (fab_cycle - m.old_last[chunk] < front_gap)
diff --git a/tb/ilv_tests.svh b/tb/ilv_tests.svh
index 6aeafec..7b9b004 100644
--- a/tb/ilv_tests.svh
+++ b/tb/ilv_tests.svh
@@ -2799,49 +2799,683 @@
     endtask
 
     // ---------------------------------------------------------------------
-    // fab_stale: copy reads held by a controller across rst_fab_n alone
+    // Migrations after rst_fab_n alone (design review T1 and T2)
     // ---------------------------------------------------------------------
-    // Not in the regression: it fails on the current RTL (design review T1).
-    // The held completions of the old source are counted as the next
-    // migration's copy writes, so its completed pointer runs ahead.
-    task test_fab_stale();
-      ilv_mig      m;
-      ilv_mig      m2;
-      int          s;
-      int          d;
+    // Command a migration that may be held. The bench learns its entry once STATUS shows it taken.
+    task command_migration(input logic [18:0] region, input logic [4:0] target, output ilv_mig m);
+      m = model.add_migration(region, target, 1);
+      reg_write(REG_MIG_REGION, {13'b0, region});
+      model.fab_quiet = 0;
+      reg_write(REG_MIG_CMD, {1'b1, 26'b0, target});
+    endtask
+
+    task wait_migration_taken(input ilv_mig m, input int entries, input int limit, input string what);
+      logic [31:0] st;
       int          n;
-      logic [31:0] v;
+      n = 0;
+      read_status(what, st);
+      while (int'(st[13:8]) <= entries) begin
+        cycles(10);
+        n += 10;
+        if (n > limit)
+          fail($sformatf("%s: migration of region %h not taken %0d cycles after the wait", what, m.region, limit));
+        read_status(what, st);
+      end
+      m.state = 1;
+      find_entry(m);
+      model.take_frame(m);
+    endtask
+
+    // Cycle in which a controller took the migration's first copy read
+    task wait_chunk0(input ilv_mig m, input int limit, input string what, output longint unsigned at);
+      int n;
+      n = 0;
+      while (!m.rd_seen[0]) begin
+        cycles(1);
+        n++;
+        if (n > limit)
+          fail($sformatf("%s: chunk 0 of region %h never started", what, m.region));
+      end
+      at = m.first_read_cycle;
+    endtask
+
+    // Copy until d reaches the given chunk, checking d against the completions at every read
+    task copy_chunks(input ilv_mig m, input int chunks, input int limit, input string what);
+      int s;
+      int d;
+      int n;
+      n = 0;
+      d = 0;
+      while (d < chunks) begin
+        cycles(8);
+        n += 8;
+        if (n > limit)
+          fail($sformatf("%s: region %h completed %0d chunks in %0d cycles, %0d expected", what, m.region, d, limit, chunks));
+        read_ptr(m, s, d);
+      end
+    endtask
+
+    // Read every block of the completed chunks at the new place
+    task read_back_chunks(input ilv_mig m, input int chunks);
+      for (int c = 0; c < chunks; c++)
+        for (int b = 0; b < 16; b++)
+          send(b % 2, {m.region, 9'(c), 4'(b), 8'b0}, 4'd0, 3'd7, 1'b1, 1'b1);
+      wait_sent(chunks * 16 * 16 + 2000);
+    endtask
+
+    // Stop the copy and let every copy request and burst finish
+    task copy_pause();
+      reg_write(REG_CTRL, 32'h0);
+      quiet_copy();
+    endtask
+
+    task fab_reset_min(input string what);
+      pulse_reset(1, 0, $urandom_range(7), 4.0, 0.0, 0.0);
+      wait_ready(600, what);
+    endtask
+
+    // ---------------------------------------------------------------------
+    // fab_stale: completions of copy requests held across rst_fab_n alone
+    // ---------------------------------------------------------------------
+    // Two migrations, pc 4 into pc 20 and pc 9 into pc 28, give copy requests to all four
+    // controllers, and every completion is held through rst_fab_n. A migration into pc 4
+    // commanded after it waits until they have returned, four in a clk_mc cycle, and its
+    // completed pointer never counts them as its own copy writes.
+    task test_fab_stale();
+      ilv_mig          m;
+      ilv_mig          m1;
+      ilv_mig          m2;
+      ilv_mig          m3;
+      logic [31:0]     v;
+      logic [31:0]     st;
+      longint unsigned release_cycle;
+      longint unsigned start_cycle;
+      int              held_pcs [3];
+      held_pcs = '{9, 20, 28};
+
+      lanes_idle();
       reg_write(REG_CTRL, 32'h4);
       reg_write(REG_PACE, 32'h0030_00FF);
       model.cprd_delay = 40;
-      model.cpl_hold_k[0] = 1;
+      model.cpl_hold = 1;
       push_frame(5'd20, 15'h0901);
+      push_frame(5'd28, 15'h0904);
       migrate(pool_region(4, 0), 5'd20, 1, 1, m);
+      migrate(pool_region(9, 0), 5'd28, 1, 1, m1);
       cycles(800);
       read_occ(4, v);
-      $display("fab_stale: before rst_fab_n: OCC of pc 4 = %h (copy outstanding %0d)", v, v[15:8]);
-      pulse_reset(1, 0, 3, 4.0, 0.0, 0.0);
-      wait_ready(600, "fab_stale rst_fab_n");
-      cycles(50);
-      read_occ(4, v);
-      $display("fab_stale: after rst_fab_n: OCC of pc 4 = %h (copy outstanding %0d), controller 0 jobs held", v, v[15:8]);
+      note($sformatf("fab_stale: before rst_fab_n, OCC of pc 4 %h (%0d copy requests outstanding)", v, v[15:8]));
+      if (v[15:8] == 0)
+        fail("fab_stale: controller 0 holds no copy request of pc 4");
+      foreach (held_pcs[i]) begin
+        read_occ(held_pcs[i], v);
+        if (v[15:8] == 0)
+          fail($sformatf("fab_stale: no copy request of pc %0d held", held_pcs[i]));
+      end
+
+      fab_reset_min("fab_stale rst_fab_n");
+      note($sformatf("fab_stale: %0d copy requests from before rst_fab_n held", model.pre_outstanding()));
+      if (model.pre_outstanding() == 0)
+        fail("fab_stale: no copy request held across rst_fab_n");
+      read_status("fab_stale after the sweep", st);
+
+      // A command during the wait is held and a second one is refused
       reg_write(REG_CTRL, 32'h4);
       reg_write(REG_PACE, 32'h0030_00FF);
       push_frame(5'd4, 15'h0902);
-      migrate(pool_region(12, 0), 5'd4, 1, 1, m2);
-      $display("fab_stale: migration into pc 4 accepted at cycle %0d", model.fab_cycle);
-      n = 0;
-      while (!m2.rd_seen[0]) begin
-        cycles(1);
-        n++;
-        if (n > 5000)
-          fail("fab_stale: chunk 0 never started");
+      push_frame(5'd28, 15'h0903);
+      command_migration(pool_region(12, 0), 5'd4, m2);
+      cycles(24);
+      read_status("fab_stale command held", st);
+      if (st[3])
+        flag("fab_stale", $sformatf("STATUS %h: the command during the wait was refused, not held", st));
+      if (st[13:8] != 0)
+        flag("fab_stale", $sformatf("STATUS %h: the command was taken during the wait", st));
+      command_migration(pool_region(1, 0), 5'd28, m3);
+      cycles(4);
+      read_status("fab_stale second command", st);
+      if (!st[3])
+        flag("fab_stale", $sformatf("STATUS %h: a second command during the wait was not refused", st));
+      else
+        model.drop_migration(m3);
+
+      // The held completions return, and only then does chunk 0 start
+      for (int i = 0; i < 10; i++) begin
+        cycles(30);
+        read_status("fab_stale during the wait", st);
+        if (m2.rd_seen[0])
+          flag("fab_stale", "chunk 0 of the migration into pc 4 started while the controllers held the completions");
+      end
+      release_cycle = model.fab_cycle;
+      model.cpl_hold = 0;
+      wait_migration_taken(m2, 0, 2000, "fab_stale");
+      wait_chunk0(m2, 2000, "fab_stale", start_cycle);
+      note($sformatf("fab_stale: completions released at cycle %0d, the last returned at %0d, the first copy read taken at %0d",
+                     release_cycle, model.pre_last_cpl_fab, start_cycle));
+      if (start_cycle <= model.pre_last_cpl_fab)
+        flag("fab_stale", $sformatf("the first copy read of the migration into pc 4 was taken at cycle %0d, before the last held completion at %0d",
+                                    start_cycle, model.pre_last_cpl_fab));
+
+      // d follows the copy-write completions of the migration alone
+      copy_chunks(m2, 3, 6000, "fab_stale");
+      copy_pause();
+      read_back_chunks(m2, 3);
+      drain_all(8000);
+      model.cprd_delay = 40;
+    endtask
+
+    // ---------------------------------------------------------------------
+    // fab_cand: a sampler candidate during the wait after rst_fab_n alone
+    // ---------------------------------------------------------------------
+    // Controller 0 holds the copy-read completions of a migration out of pc 4 through rst_fab_n.
+    // During the wait a region becomes a candidate on its twelfth sample, in a window far longer
+    // than the test, so the candidate stays held. No migration starts while STATUS[4] is 1, and
+    // the candidate starts once the held completions have returned.
+    task test_fab_cand();
+      ilv_mig          m;
+      ilv_mig          c;
+      logic [31:0]     st;
+      logic [18:0]     r;
+      logic [4:0]      target;
+      longint unsigned start_cycle;
+
+      if (model.active_migrations() > 0) begin
+        fab_reset_min("fab_cand start");
+        wait_copy_idle(4000, "fab_cand start");
+      end
+      lanes_idle();
+      reg_write(REG_CTRL, 32'h4);
+      reg_write(REG_PACE, 32'h0030_00FF);
+      model.cprd_delay = 40;
+      model.cpl_hold_k[0] = 1;
+      push_frame(5'd20, 15'h0D01);
+      migrate(pool_region(4, 0), 5'd20, 1, 1, m);
+      cycles(800);
+      fab_reset_min("fab_cand rst_fab_n");
+      note($sformatf("fab_cand: %0d copy requests from before rst_fab_n held", model.pre_outstanding()));
+      if (model.pre_outstanding() == 0)
+        fail("fab_cand: no copy request held across rst_fab_n");
+
+      // Every request is sampled, and the only free frame is behind another controller than the
+      // region's hashed pc
+      r = {11'h5A5, 8'hFC};
+      target = (model.hashed_place({r, 21'b0}).pc[4:3] == 2'd3) ? 5'd12 : 5'd28;
+      reg_write(REG_SAMPLE, 32'hFFFF_0000);
+      reg_write(REG_HOT, 32'd12);
+      reg_write(REG_ADMIT, 32'h1800);
+      reg_write(REG_PACE, 32'h0030_00FF);
+      push_frame(target, 15'h0D02);
+      reg_write(REG_CTRL, 32'h7);
+      c = model.add_migration(r, target, 1);
+      for (int i = 0; i < 12; i++) begin
+        send(0, {r, 9'(i), 4'(i), 8'b0}, 4'd1, 3'd0, 1'b0, 1'b1);
+        wait_sent(200);
+        cycles(8);
       end
-      $display("fab_stale: chunk 0 of the migration into pc 4 started at cycle %0d; completions of controller 0 released", model.fab_cycle);
+      for (int i = 0; i < 10; i++) begin
+        cycles(50);
+        read_status("fab_cand during the wait", st);
+        if (!st[4])
+          fail($sformatf("fab_cand: STATUS %h, the wait ended with the completions held", st));
+        if (st[13:8] != 0)
+          flag("fab_cand", $sformatf("STATUS %h: a candidate was taken during the wait", st));
+      end
+
       model.cpl_hold_k[0] = 0;
-      for (int i = 0; i < 40; i++) begin
-        cycles(10);
-        read_ptr(m2, s, d);
-        $display("fab_stale: cycle %0d: s %0d d %0d, chunks with all 16 copy-write completions %0d", model.fab_cycle, s, d, m2.lowest_open());
+      wait_migration_taken(c, 0, 3000, "fab_cand");
+      reg_write(REG_CTRL, 32'h4);
+      wait_chunk0(c, 2000, "fab_cand", start_cycle);
+      note($sformatf("fab_cand: region %h became a migration to pc %0d, the last held completion returned at cycle %0d, the first copy read taken at %0d",
+                     r, c.new_pc, model.pre_last_cpl_fab, start_cycle));
+      if (start_cycle <= model.pre_last_cpl_fab)
+        flag("fab_cand", $sformatf("the first copy read of the candidate was taken at cycle %0d, before the last held completion at %0d",
+                                   start_cycle, model.pre_last_cpl_fab));
+      copy_chunks(c, 2, 6000, "fab_cand");
+      copy_pause();
+      read_back_chunks(c, 2);
+      drain_all(8000);
+      reg_write(REG_HOT, 32'h40);
+    endtask
+
+    // ---------------------------------------------------------------------
+    // fab_cut: rst_fab_n alone cuts a cpwr burst
+    // ---------------------------------------------------------------------
+    // rst_fab_n falls while the first copy write of a migration into pc 20 waits on cpwr, after
+    // none to all eight of its beats, and with its request in the staging queue (the FIFO of
+    // controller 2 full of lane writes), in the FIFO (one lane write offered ahead of it), offered
+    // on egr2, or taken by controller 2. The controller completes a cut write that it has or
+    // takes without its data and leaves its own 256 B at its location. The next migration into
+    // the same frame is commanded during the wait, starts only once that completion has
+    // returned, and its chunks 0 and 1 read back the data it copied.
+    task fab_cut_fill(input int count);
+      for (int n = 0; n < count; n++)
+        send(n % 2, unit_addr(pool_region(16 + n % 8, 2), $urandom_range(511), $urandom_range(15), 0, n % 2),
+             4'd1, 3'd1, 1'b1, 1'b1);
+      wait_sent(2000);
+    endtask
+
+    task test_fab_cut();
+      ilv_mig          m;
+      ilv_mig          m2;
+      logic [31:0]     st;
+      logic [31:0]     v;
+      longint unsigned beats0;
+      longint unsigned writes0;
+      longint unsigned ended;
+      int              wait_max;
+      int              lag;
+      int              lost;
+      int              fill;
+      int              cut;
+      int              hold;
+      string           holds [4];
+      holds[0] = "in the staging queue";
+      holds[1] = "in the egress FIFO";
+      holds[2] = "offered on egr2";
+      holds[3] = "taken by controller 2";
+
+      set_pool(1);
+      model.cprd_delay = 30;
+      model.shuffle_cprd = 1;
+      wait_max = 0;
+      for (int i = 0; i < 36; i++) begin
+        cut = i / 4;
+        hold = i % 4;
+
+        // Controller 2 takes nothing but in the last case, and lane writes fill its FIFO as
+        // the case needs
+        lanes_idle();
+        model.cpwr_budget = 0;
+        model.egr_hold[2] = (hold != 3);
+        reg_write(REG_CTRL, 32'h4);
+        reg_write(REG_PACE, 32'h00FF_00FF);
+        if (hold < 2) begin
+          fab_cut_fill(hold == 0 ? 65 : 1);
+          cycles(40);
+          fill = 0;
+          for (int p = 16; p < 24; p++) begin
+            read_occ(p, v);
+            fill += int'(v[7:0]);
+          end
+          if (fill != (hold == 0 ? 65 : 1))
+            fail($sformatf("fab_cut: %0d lane writes in the egress FIFO of controller 2, %0d sent (case %0d)",
+                           fill, hold == 0 ? 65 : 1, i));
+        end
+        push_frame(5'd20, 15'h0B01);
+        writes0 = model.egress_copy_wr[2];
+        migrate(pool_region(4, 0), 5'd20, 1, 1, m);
+
+        // The first copy write waits with beat 0 offered, then the burst is cut
+        ended = model.fab_cycle + 3000;
+        while (!(model.cpwr_offer && model.cpwr_offer_beat == 0 &&
+                 (hold < 2 || (hold == 2 ? model.egr_copy_offer[2] : model.egress_copy_wr[2] > writes0)))) begin
+          cycles(1);
+          if (model.fab_cycle > ended)
+            fail($sformatf("fab_cut: no copy write waits for its burst (case %0d)", i));
+        end
+        beats0 = model.cpwr_beats;
+        model.cpwr_budget = cut;
+        ended = model.fab_cycle + 400;
+        while (model.cpwr_budget != 0 || (cut < 8 && !model.cpwr_offer)) begin
+          cycles(1);
+          if (model.fab_cycle > ended)
+            fail($sformatf("fab_cut: %0d beats of the burst not taken (case %0d)", cut, i));
+        end
+        cycles(2);
+        if (model.cpwr_beats - beats0 != longint'(cut))
+          fail($sformatf("fab_cut: %0d beats taken, %0d allowed", model.cpwr_beats - beats0, cut));
+        note($sformatf("fab_cut: case %0d, rst_fab_n after %0d beats, write request %s", i, cut, holds[hold]));
+        model.cpl_hold_k[2] = (hold == 3);
+        fab_reset_min("fab_cut rst_fab_n");
+        model.cpwr_budget = -1;
+        if (hold >= 2 && model.pre_outstanding() == 0)
+          fail($sformatf("fab_cut: no copy write held across rst_fab_n (case %0d)", i));
+
+        // The next migration into the frame waits for the cut write's completion
+        reg_write(REG_CTRL, 32'h4);
+        reg_write(REG_PACE, 32'h0030_00FF);
+        push_frame(5'd20, 15'h0B01);
+        command_migration(pool_region(12, 0), 5'd20, m2);
+        for (int j = 0; j < 3; j++) begin
+          cycles(30);
+          read_status("fab_cut during the wait", st);
+        end
+        model.egr_hold[2] = 0;
+        model.cpl_hold_k[2] = 0;
+        ended = model.fab_cycle + 600;
+        do begin
+          read_status("fab_cut release", st);
+          if (model.fab_cycle > ended)
+            fail($sformatf("fab_cut: STATUS[4] still 1 600 cycles after the cut write was released (case %0d)", i));
+        end while (st[4]);
+        lag = int'(model.fab_cycle) - 1 - int'(model.pre_zero_fab);
+        if (hold >= 2 && model.pre_outstanding() == 0 && lag > wait_max)
+          wait_max = lag;
+        wait_migration_taken(m2, 0, 2000, "fab_cut");
+
+        // Chase the copy with lane requests, then read back the chunks that hold the cut write
+        model.chase_mig = m2.id;
+        model.gen_mode[0] = 4;
+        model.gen_rate[0] = 60;
+        model.gen_write_pct[0] = 50;
+        copy_chunks(m2, 2, 8000, "fab_cut");
+        drain_lanes(4000, lost);
+        reg_write(REG_CTRL, 32'h0);
+        read_back_chunks(m2, 2);
+        drain_all(8000);
+
+        // End the migration, with nothing held
+        fab_reset_min("fab_cut end");
       end
+      $display("FIGURE fab_wait_end_cycles_max %0d", wait_max);
+      model.chase_mig = -1;
+      model.cprd_delay = 40;
+    endtask
+
+    // ---------------------------------------------------------------------
+    // fab_beats, fab_epoch: cprd beats of copy reads held across rst_fab_n alone
+    // ---------------------------------------------------------------------
+    // Controller 0 serves none of pc 4's copy reads until after rst_fab_n. In fab_beats their
+    // beats come with the epoch of the new migration's reads while those are outstanding. In
+    // fab_epoch the NoC holds them through a rst_mc_n, which cuts the reads, and delivers them
+    // once the new migration reads again. The rst_mc_n falls 0 to 14 cycles after rst_fab_n
+    // rises, in the fabric side's handshake, or in the wait after the sweep. The reads carry
+    // epoch 0 in fab_beats and 1 in fab_epoch, which is the epoch that the released RTL gives
+    // the new migration in each case.
+    task fab_beats_case(input bit mc_cut, input int mc_delay);
+      ilv_mig          m;
+      ilv_mig          m2;
+      logic [31:0]     v;
+      logic [31:0]     st;
+      longint unsigned ended;
+      longint unsigned beats0;
+      string           what;
+      if (!mc_cut)
+        what = "fab_beats";
+      else if (mc_delay < 0)
+        what = "fab_epoch, rst_mc_n in the wait";
+      else
+        what = $sformatf("fab_epoch, rst_mc_n %0d cycles after rst_fab_n", mc_delay);
+
+      lanes_idle();
+      reg_write(REG_CTRL, 32'h4);
+      reg_write(REG_PACE, 32'h0030_00FF);
+      model.shuffle_cprd = 0;
+      model.stale_cprd = 1;
+      model.cprd_delay = 30;
+      model.svc_hold_k[0] = 1;
+      push_frame(5'd20, 15'h0C01);
+      migrate(pool_region(4, 0), 5'd20, 1, 1, m);
+      ended = model.fab_cycle + 2000;
+      while (!m.rd_seen[0] || !model.epoch_known) begin
+        cycles(1);
+        if (model.fab_cycle > ended)
+          fail($sformatf("%s: no copy read of pc 4", what));
+      end
+      if (model.epoch != mc_cut) begin
+        pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0, 0.0);
+        wait_ready(400, what);
+        ended = model.fab_cycle + 2000;
+        while (!m.rd_seen[0]) begin
+          cycles(1);
+          if (model.fab_cycle > ended)
+            fail($sformatf("%s: no copy read of pc 4 after rst_mc_n", what));
+        end
+      end
+      cycles(300);
+      read_occ(4, v);
+      note($sformatf("%s: copy reads of epoch %0d, %0d held by controller 0", what, model.epoch, v[15:8]));
+      if (v[15:8] == 0)
+        fail($sformatf("%s: controller 0 holds no copy read", what));
+
+      // rst_fab_n alone. In fab_epoch controller 0 serves the held reads from its fall, and the
+      // NoC keeps their beats.
+      beats0 = model.held_beats;
+      model.cprd_hold = mc_cut;
+      fork
+        pulse_reset(1, 0, $urandom_range(7), 4.0, 0.0, 0.0);
+        begin
+          @(negedge vif.rst_fab_n);
+          if (mc_cut)
+            model.svc_hold_k[0] = 0;
+        end
+      join
+      if (mc_cut && mc_delay >= 0) begin
+        repeat (mc_delay)
+          @(posedge vif.clk_fab);
+        pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0, 0.0);
+      end
+      wait_ready(600, what);
+      reg_write(REG_CTRL, 32'h4);
+      reg_write(REG_PACE, 32'h0030_00FF);
+      push_frame(5'd28, 15'h0C02);
+      if (!mc_cut) begin
+        // The new migration's read data comes late, the held reads' data at once
+        model.cprd_delay = 400;
+        command_migration(pool_region(12, 0), 5'd28, m2);
+        cycles(300);
+        read_status(what, st);
+        model.svc_hold_k[0] = 0;
+        ended = model.fab_cycle + 3000;
+        while (model.pre_outstanding() > 0) begin
+          cycles(1);
+          if (model.fab_cycle > ended)
+            fail($sformatf("%s: the held reads did not complete", what));
+        end
+        model.cprd_delay = 30;
+      end else begin
+        command_migration(pool_region(12, 0), 5'd28, m2);
+        if (mc_delay < 0) begin
+          ended = model.fab_cycle + 2000;
+          while (model.held_beats - beats0 < 8 * longint'(v[15:8])) begin
+            cycles(1);
+            if (model.fab_cycle > ended)
+              fail($sformatf("%s: controller 0 did not serve the held reads", what));
+          end
+          read_status(what, st);
+          pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0, 0.0);
+          wait_ready(400, what);
+        end
+      end
+      note($sformatf("%s: %0d beats of held reads returned", what, model.held_beats - beats0));
+      wait_migration_taken(m2, 0, 3000, what);
+
+      // The beats that the NoC held go ahead of the new migration's own
+      if (mc_cut) begin
+        ended = model.fab_cycle + 2000;
+        while (!m2.rd_seen[0]) begin
+          cycles(1);
+          if (model.fab_cycle > ended)
+            fail($sformatf("%s: chunk 0 of the new migration never started", what));
+        end
+        cycles(40);
+        model.cprd_hold = 0;
+      end
+      copy_chunks(m2, 2, 8000, what);
+      copy_pause();
+      read_back_chunks(m2, 2);
+      drain_all(8000);
+      model.cprd_delay = 40;
+      model.shuffle_cprd = 1;
+      model.stale_cprd = 0;
+
+      // End the migration, with nothing held
+      fab_reset_min(what);
+      wait_copy_idle(2000, what);
+    endtask
+
+    task test_fab_beats();
+      fab_beats_case(0, 0);
+    endtask
+
+    task test_fab_epoch();
+      for (int j = 0; j < 9; j++)
+        fab_beats_case(1, (j < 8) ? 2 * j : -1);
+    endtask
+
+    // ---------------------------------------------------------------------
+    // reset_cross: minimum-length resets in each cycle of a request's crossing, mid-copy
+    // ---------------------------------------------------------------------
+    // Lane 0 sends one write, and a reset follows its acceptance by 0 to 23 cycles, which takes
+    // it through the egress FIFO and the controller to its completion on the fabric side. Every kind of reset is at
+    // its minimum length: rst_fab_n alone, rst_mc_n alone, both together, and overlapping. An
+    // AHB write and a lane 0 request are in the first clk_fab cycle after the last reset input rises.
+    task cross_pulse(input int kind, input int order, input int phase8, input int hot, output int tag,
+                     output longint unsigned first_edge);
+      realtime start;
+      real     offset;
+      real     fab_at;
+      real     mc_at;
+      real     fab_len;
+      real     mc_len;
+      real     last_rise;
+      real     since;
+      int      edges;
+      fab_len = 4.0 * vif.fab_period;
+      mc_len = 4.0 * vif.mc_period;
+      fab_at = 0.0;
+      mc_at = 0.0;
+      if (kind == 3 && order == 0)
+        mc_at = 2.5 * vif.fab_period;
+      if (kind == 3 && order == 1)
+        fab_at = 3.0 * vif.fab_period;
+      @(posedge vif.clk_fab);
+      start = $realtime;
+      offset = (phase8 + 0.5) * vif.fab_period / 8.0;
+      #(offset);
+
+      // rst_mc_n falls clear of a clk_mc edge, where the bench's port check would race it
+      since = $realtime + mc_at - vif.last_mc_rise;
+      while (since >= vif.mc_period / 2.0)
+        since -= vif.mc_period / 2.0;
+      if (since < 0.04 || vif.mc_period / 2.0 - since < 0.04)
+        mc_at += 0.08;
+      last_rise = 0.0;
+      if (kind != 1)
+        last_rise = fab_at + fab_len;
+      if (kind != 0 && mc_at + mc_len > last_rise)
+        last_rise = mc_at + mc_len;
+      edges = int'($floor((offset + last_rise) / vif.fab_period));
+      tag = 0;
+      fork
+        begin
+          if (kind != 1) begin
+            #(fab_at);
+            vif.rst_fab_n = 0;
+            #(fab_len);
+            vif.rst_fab_n = 1;
+          end
+        end
+        begin
+          if (kind != 0) begin
+            #(mc_at);
+            vif.rst_mc_n = 0;
+            #(mc_len);
+            vif.rst_mc_n = 1;
+          end
+        end
+        begin
+          // Queued half a cycle before the last clk_fab edge ahead of the rise, so that the bus
+          // master and the lane driver put both on the ports at that edge
+          #((edges - 0.5) * vif.fab_period - offset);
+          tag = ahb_post(1, 1, REG_HOT, 3'd2, 2'b10, 32'(hot));
+          send(0, unit_addr(pool_region(30, 3), $urandom_range(511), $urandom_range(15), 0, 0), 4'd1, 3'd1, 1'b1, 1'b1);
+        end
+      join
+      if (start + offset + last_rise > $realtime)
+        #(start + offset + last_rise - $realtime);
+      first_edge = model.fab_cycle + 1;
+      if (!vif.req0_valid)
+        flag("reset_cross", "lane 0 request not offered at the first clk_fab edge after the reset");
+    endtask
+
+    task test_reset_cross();
+      ilv_mig          m;
+      ahb_res_t        r;
+      logic [31:0]     v;
+      longint unsigned held0;
+      longint unsigned acc0;
+      longint unsigned ended;
+      longint unsigned first_edge;
+      int              lost;
+      int              tag;
+      int              hot;
+      string           what;
+      string           kinds [4];
+      int              kind_order [4];
+      kind_order = '{1, 0, 2, 3};
+      kinds[0] = "rst_fab_n alone";
+      kinds[1] = "rst_mc_n alone";
+      kinds[2] = "both together";
+      kinds[3] = "overlapping";
+      set_pool(2);
+      // rst_mc_n alone comes ahead of rst_fab_n alone, so that the epoch that rst_fab_n keeps is
+      // not always the one it had after power-on
+      for (int offset = 0; offset < 24; offset++)
+        foreach (kind_order[i]) begin
+          int kind;
+          kind = kind_order[i];
+          what = $sformatf("reset_cross %s %0d", kinds[kind], offset);
+
+          // A migration copying, with traffic on lane 1
+          reg_write(REG_CTRL, 32'h4);
+          reg_write(REG_PACE, {8'h0, 8'h30, 8'h0, 8'($urandom_range(16, 255))});
+          model.egr_ready_pct = 60 + $urandom_range(40);
+          model.cpwr_ready_pct = 70 + $urandom_range(30);
+          model.cprd_delay = 20 + $urandom_range(100);
+          if (model.active_migrations() == 0)
+            start_random_migration(m);
+          model.gen_mode[1] = 1;
+          model.gen_rate[1] = 20 + $urandom_range(50);
+          model.gen_write_pct[1] = 50;
+          cycles(100 + $urandom_range(500));
+
+          // One write on lane 0, and the reset the given number of cycles after it is taken
+          acc0 = model.accepted[0];
+          send(0, unit_addr(pool_region(30, 3), $urandom_range(511), $urandom_range(15), 0, 0), 4'd1, 3'd1, 1'b1, 1'b1);
+          ended = model.fab_cycle + 200;
+          while (model.accepted[0] == acc0) begin
+            cycles(1);
+            if (model.fab_cycle > ended)
+              fail($sformatf("%s: lane 0 write not taken", what));
+          end
+          repeat (offset)
+            @(posedge vif.clk_fab);
+          held0 = model.lost_held;
+          hot = 32'h100 + 32 * kind + offset;
+          note($sformatf("%s: %0d cycles after the write was taken", what, offset));
+          cross_pulse(kind, offset % 2, $urandom_range(7), hot, tag, first_edge);
+
+          // The AHB write got ERROR while the fabric side was in reset, and OKAY after rst_mc_n alone
+          ahb_wait(tag, r);
+          if (r.err != (kind != 1))
+            flag("reset_cross", $sformatf("%s: AHB write in the first cycle after the reset got %s",
+                                          what, r.err ? "ERROR" : "OKAY"));
+          if (r.cycle - (r.err ? 2 : 1) != first_edge)
+            flag("reset_cross", $sformatf("%s: AHB address phase at cycle %0d, the first edge after the reset is %0d",
+                                          what, r.cycle - (r.err ? 2 : 1), first_edge));
+          wait_ready(600, what);
+          model.gen_mode[1] = 0;
+          drain_lanes(6000, lost);
+          if (kind == 1)
+            check_lost(lost + int'(model.lost_held - held0), lost + int'(model.lost_held - held0) + 4 * 80, what);
+          else
+            check_lost(0, 0, what);
+          reg_expect(REG_HOT, 32'hFFFF_FFFF, (kind == 1) ? hot : 32'h40, {what, ", HOT after the write"});
+          reg_write(REG_HOT, 32'h40);
+          if (kind != 1)
+            wait_copy_idle(4000, what);
+          if (offset % 6 == 5) begin
+            for (int p = 0; p < 32; p++) begin
+              if (model.pc_busy(5'(p)))
+                continue;
+              read_occ(p, v);
+              if (v[15:0] != 0)
+                fail($sformatf("%s: OCC of pc %0d reads %h after drain", what, p, v));
+            end
+          end
+        end
+      model.egr_ready_pct = 100;
+      model.cpwr_ready_pct = 100;
+      model.cprd_delay = 40;
     endtask
diff --git a/tb/mastic_ilv_tb.sv b/tb/mastic_ilv_tb.sv
index 7215e79..a9db051 100644
--- a/tb/mastic_ilv_tb.sv
+++ b/tb/mastic_ilv_tb.sv
@@ -556,6 +556,12 @@ module mastic_ilv_tb;
       "flip_read":    return 40000;
       "copy_shuffle": return 120000;
       "side_full":    return 60000;
+      "fab_stale":    return 20000;
+      "fab_cand":     return 20000;
+      "fab_cut":      return 150000;
+      "fab_beats":    return 30000;
+      "fab_epoch":    return 60000;
+      "reset_cross":  return 100000;
       default:        return 100000;
     endcase
   endfunction
@@ -595,6 +601,11 @@ module mastic_ilv_tb;
         "copy_shuffle": bench.test_copy_shuffle();
         "side_full":    bench.test_side_full();
         "fab_stale":    bench.test_fab_stale();
+        "fab_cand":     bench.test_fab_cand();
+        "fab_cut":      bench.test_fab_cut();
+        "fab_beats":    bench.test_fab_beats();
+        "fab_epoch":    bench.test_fab_epoch();
+        "reset_cross":  bench.test_reset_cross();
         default:        fail($sformatf("unknown test %s", run_tests[i]));
       endcase
     end
