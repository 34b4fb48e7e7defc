`timescale 1ns/1ps

// Bench procedures: bus access, traffic control, resets and the tests
package ilv_bench_pkg;
  import ilv_ref_pkg::*;

  class ilv_bench;
    virtual ilv_tb_if vif;
    int              done_known;
    bit              poll_on;
    longint unsigned w_acc0;
    longint unsigned w_cpwr0;
    longint unsigned w_cyc0;

    function new(virtual ilv_tb_if v);
      vif = v;
      done_known = 0;
      poll_on = 0;
    endfunction

    task ahb_raw(input bit to_dut, input bit write, input logic [11:0] addr, input logic [2:0] size,
                 input logic [1:0] trans, input logic [31:0] wdata, output ahb_res_t r);
      ahb_xfer_t x;
      x.to_dut = to_dut;
      x.write = write;
      x.addr = addr;
      x.size = size;
      x.trans = trans;
      x.wdata = wdata;
      x.tag = model.ahb_next_tag;
      model.ahb_next_tag++;
      model.ahb_q.push_back(x);
      while (!model.ahb_res.exists(x.tag))
        @(posedge vif.clk_fab);
      r = model.ahb_res[x.tag];
      model.ahb_res.delete(x.tag);
    endtask

    // Post a transfer and return its tag without waiting
    function int ahb_post(bit to_dut, bit write, logic [11:0] addr, logic [2:0] size,
                          logic [1:0] trans, logic [31:0] wdata);
      ahb_xfer_t x;
      x.to_dut = to_dut;
      x.write = write;
      x.addr = addr;
      x.size = size;
      x.trans = trans;
      x.wdata = wdata;
      x.tag = model.ahb_next_tag;
      model.ahb_next_tag++;
      model.ahb_q.push_back(x);
      return x.tag;
    endfunction

    task ahb_wait(input int tag, output ahb_res_t r);
      while (!model.ahb_res.exists(tag))
        @(posedge vif.clk_fab);
      r = model.ahb_res[tag];
      model.ahb_res.delete(tag);
    endtask

    task reg_write(input logic [11:0] addr, input logic [31:0] data);
      ahb_res_t r;
      ahb_raw(1, 1, addr, 3'd2, 2'b10, data, r);
      if (r.err)
        fail($sformatf("AHB write of %h to %h got ERROR", data, addr));
    endtask

    task reg_read(input logic [11:0] addr, output logic [31:0] data);
      ahb_res_t r;
      ahb_raw(1, 0, addr, 3'd2, 2'b10, 0, r);
      if (r.err)
        fail($sformatf("AHB read of %h got ERROR", addr));
      data = r.rdata;
    endtask

    task reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
      logic [31:0] d;
      reg_read(addr, d);
      if ((d & mask) !== (value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, d, value, mask));
    endtask


    // ---------------------------------------------------------------------
    // Helpers
    // ---------------------------------------------------------------------
    task cycles(input int n);
      repeat (n) @(posedge vif.clk_fab);
    endtask

    task wait_ready(input int limit, input string what);
      int n;
      n = 0;
      while (!(vif.rst_fab_n && vif.rst_mc_n && vif.fab_up && vif.ok_flag && (vif.req0_ready || vif.req1_ready))) begin
        @(posedge vif.clk_fab);
        n++;
        if (n > limit)
          fail($sformatf("%s: ingress not ready after %0d cycles", what, limit));
      end
    endtask

    function void set_pool(int per_pc);
      model.pool.delete();
      for (int n = 0; n < per_pc; n++)
        for (int p = 0; p < 32; p++)
          model.pool.push_back({4'hA, 3'(n), 7'(p * 5 + n), 5'(p)});
    endfunction

    task traffic(input int mode, input int rate, input int write_pct);
      for (int l = 0; l < 2; l++) begin
        model.gen_mode[l] = mode;
        model.gen_rate[l] = rate;
        model.gen_write_pct[l] = write_pct;
      end
    endtask

    task lanes_idle();
      traffic(0, 0, 0);
      while (vif.req0_valid || vif.req1_valid)
        @(posedge vif.clk_fab);
    endtask

    function int current_pending();
      int n;
      n = 0;
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < 2048; s++)
          if (model.pend_v[l][s] && model.pend[l][s].mc_gen == model.mc_gen)
            n++;
      return n;
    endfunction

    // Wait until every descriptor accepted since the last vif.rst_mc_n has left, then count the lost ones
    task drain_lanes(input int limit, output int lost);
      int n;
      lanes_idle();
      n = 0;
      while (current_pending() > 0) begin
        @(posedge vif.clk_fab);
        n++;
        if (n > limit)
          fail($sformatf("%0d requests still pending after %0d cycles", current_pending(), limit));
      end
      cycles(20);
      lost = model.count_vanished();
    endtask

    task drain_all(input int limit);
      int n;
      int lost;
      drain_lanes(limit, lost);
      n = 0;
      while (model.ctrl_busy > 0) begin
        @(posedge vif.clk_fab);
        n++;
        if (n > limit)
          fail($sformatf("controller model still busy (%0d) after %0d cycles", model.ctrl_busy, limit));
      end
      cycles(40);
    endtask

    // OCC_SEL and OCC back to back: the read takes the new selection and one wait state
    task read_occ(input int pc, output logic [31:0] v);
      int t0;
      int t1;
      ahb_res_t r0;
      ahb_res_t r1;
      t0 = ahb_post(1, 1, REG_OCC_SEL, 3'd2, 2'b10, 32'(pc));
      t1 = ahb_post(1, 0, REG_OCC, 3'd2, 2'b10, 0);
      ahb_wait(t0, r0);
      ahb_wait(t1, r1);
      if (r0.err || r1.err)
        fail($sformatf("OCC_SEL write or OCC read of pc %0d got ERROR", pc));
      if (r1.waits != 1)
        flag("ahb", $sformatf("OCC read right behind an OCC_SEL write took %0d wait states, one expected", r1.waits));
      v = r1.rdata;
    endtask

    task check_occ_zero(input string what);
      logic [31:0] v;
      for (int p = 0; p < 32; p++) begin
        read_occ(p, v);
        if (v[15:0] != 0)
          fail($sformatf("%s: OCC of pc %0d is %h after drain, outstanding counts not 0", what, p, v));
      end
    endtask

    task check_lost(input int lo, input int hi, input string what);
      logic [31:0] v;
      reg_read(REG_LOST, v);
      if (v[31:16] != 0 || int'(v[15:0]) < lo || int'(v[15:0]) > hi)
        fail($sformatf("%s: LOST reads %0d, expected %0d to %0d", what, v[15:0], lo, hi));
      reg_write(REG_LOST, 32'hFFFF_FFFF);
      reg_expect(REG_LOST, 32'hFFFF_FFFF, 0, "LOST after clearing");
    endtask

    // Table access through the AHB port
    task table_read(input int set, input int way, output logic [31:0] v);
      reg_write(REG_TABLE_SEL, 32'({2'(way), 8'(set)}));
      reg_read(REG_TABLE_DATA, v);
    endtask

    task table_write(input int set, input int way, input logic [31:0] v, input bit expect_err);
      ahb_res_t r;
      reg_write(REG_TABLE_SEL, 32'({2'(way), 8'(set)}));
      ahb_raw(1, 1, REG_TABLE_DATA, 3'd2, 2'b10, v, r);
      if (r.err != expect_err)
        fail($sformatf("TABLE_DATA write to set %0d way %0d: ERROR %0d, expected %0d", set, way, r.err, expect_err));
      if (!r.err) begin
        model.tbl[set][way] = v;
        model.forget_set(8'(set));
      end
    endtask

    // Map a region to a frame without copying: the frame holds the region's data
    task map_region(input logic [18:0] region, input int way, input logic [4:0] pc, input logic [14:0] frame);
      place_t p;
      table_write(int'(region[7:0]), way, {1'b1, region[18:8], pc, frame}, 0);
      p.pc = pc;
      p.remap = 1;
      p.frame = frame;
      model.alias_place[int'(region)] = p;
    endtask

    // A push is refused once the list and the places kept for re-migrations number 64
    task try_push_frame(input logic [4:0] pc, input logic [14:0] frame, output bit refused);
      place_t p;
      logic [31:0] st;
      bit expect_refused;
      expect_refused = model.push_refused();
      reg_write(REG_FRAME_PUSH, {11'b0, pc, 1'b0, frame});
      reg_read(REG_STATUS, st);
      refused = st[3];
      if (refused != expect_refused)
        fail($sformatf("FRAME_PUSH of pc %0d frame %h: refused %0d, expected %0d with %0d frames listed and %0d re-migrations in progress",
                       pc, frame, refused, expect_refused, model.free_frames(), model.remigs_in_progress()));
      if (!refused) begin
        p.pc = pc;
        p.remap = 1;
        p.frame = frame;
        model.free_list.push_back(p);
      end
      if (int'(st[23:16]) != model.free_frames())
        fail($sformatf("STATUS free frames %0d, expected %0d", st[23:16], model.free_frames()));
    endtask

    task push_frame(input logic [4:0] pc, input logic [14:0] frame);
      bit refused;
      try_push_frame(pc, frame, refused);
    endtask

    // Commanded migration; returns the bench's record or null when refused
    // Lowest entry that no migration the bench knows of holds
    function int lowest_free_entry(ilv_mig self);
      for (int e = 0; e < 64; e++) begin
        bit used;
        used = 0;
        foreach (model.migs[i])
          if (model.migs[i] != self && model.migs[i].state == 1 && model.migs[i].entry == e)
            used = 1;
        if (!used)
          return e;
      end
      return 64;
    endfunction

    function bit entry_retired(int e, ilv_mig self);
      foreach (model.migs[i])
        if (model.migs[i] != self && model.migs[i].state == 1 && model.migs[i].entry == e && model.migs[i].chunks_done == 512)
          return 1;
      return 0;
    endfunction

    // STATUS[4] against the copy requests from before the last rst_fab_n, at the address phase's
    // cycle. After the last completion the wait ends within the clk_mc cycle that presents it,
    // 3 more clk_mc cycles and 4 clk_fab cycles. One clk_fab cycle more is for STATUS, which is
    // copied at the address phase, and one for the order of the bench's processes at an edge.
    // When rst_mc_n clears the count instead, the bench allows 16 cycles.
    function int wait_end_cycles();
      if (model.pre_zero_cpl)
        return int'($ceil(4.0 * vif.mc_period / vif.fab_period)) + 4 + 2;
      return 16;
    endfunction

    function void check_wait_bit(logic [31:0] st, longint unsigned cycle, string what);
      if (model.pre_outstanding() > 0 && !st[4])
        flag("status_wait", $sformatf("%s: STATUS %h shows no wait with %0d copy requests from before rst_fab_n held and %0d offered",
                                      what, st, model.pre_copy, model.pre_offered));
      if (model.pre_outstanding() == 0 && cycle >= model.pre_zero_fab + longint'(wait_end_cycles()) && st[4])
        flag("status_wait", $sformatf("%s: STATUS %h still shows the wait %0d cycles after the last copy request from before rst_fab_n completed",
                                      what, st, cycle - model.pre_zero_fab));
    endfunction

    task read_status(input string what, output logic [31:0] st);
      reg_read(REG_STATUS, st);
      check_wait_bit(st, model.fab_cycle - 1, what);
    endtask

    // Software waits for STATUS[4] before it commands a migration after rst_fab_n
    task wait_copy_idle(input int limit, input string what);
      logic [31:0] st;
      int          n;
      n = 0;
      read_status(what, st);
      while (st[4]) begin
        cycles(20);
        n += 20;
        if (n > limit)
          fail($sformatf("%s: STATUS[4] still 1 after %0d cycles, with %0d copy requests from before rst_fab_n held",
                         what, limit, model.pre_outstanding()));
        read_status(what, st);
      end
    endtask

    task migrate(input logic [18:0] region, input logic [4:0] target, input bit use_target,
                 input bit expect_ok, output ilv_mig m);
      logic [31:0] st;
      int entries;
      int lowest;
      int unread;
      wait_copy_idle(20000, "before a migration");
      entries = model.active_migrations();
      m = model.add_migration(region, target, use_target);
      reg_write(REG_MIG_REGION, {13'b0, region});
      model.fab_quiet = 0;
      reg_write(REG_MIG_CMD, {use_target, 26'b0, target});
      // The controller scans the free-frame list one frame a cycle. A command with 64 frames
      // listed was seen to take 81 cycles, so a list of more than four frames adds its length.
      cycles(model.free_list.size() > 4 ? 28 + model.free_list.size() : 24);
      reg_read(REG_STATUS, st);
      if (st[3] == expect_ok)
        fail($sformatf("migration of region %h to pc %0d: refused %0d, expected %0d", region, target, st[3], !expect_ok));
      // The bench learns a retirement only when it polls DONE, so a migration that it counts
      // as active may have retired before the STATUS read. When STATUS shows fewer entries
      // than expected, DONE is read after it: the retirements that it shows and the bench has
      // not read yet may account for the difference, and poll_retire checks each in full.
      unread = 0;
      if (int'(st[13:8]) < entries + (expect_ok ? 1 : 0)) begin
        logic [31:0] d;
        reg_read(REG_DONE, d);
        unread = int'(d[15:0]) - done_known;
        if (unread > entries + (expect_ok ? 1 : 0) - int'(st[13:8]))
          unread = entries + (expect_ok ? 1 : 0) - int'(st[13:8]);
        if (unread > 0)
          note($sformatf("migration of region %h: %0d retirement(s) not yet read by the bench at the STATUS read", region, unread));
      end
      if (!expect_ok) begin
        model.drop_migration(m);
        m = null;
        if (int'(st[13:8]) != entries - unread)
          fail($sformatf("STATUS entries in use %0d after a refusal, expected %0d", st[13:8], entries - unread));
        return;
      end
      m.state = 1;
      lowest = lowest_free_entry(m);
      find_entry(m);
      if (m.entry > lowest)
        flag("entry_order", $sformatf("region %h took tracker entry %0d, entry %0d is free", region, m.entry, lowest));
      else if (m.entry < lowest && !entry_retired(m.entry, m))
        flag("entry_order", $sformatf("region %h took tracker entry %0d, which holds a migration still copying", region, m.entry));
      model.take_frame(m);
      if (int'(st[13:8]) != entries + 1 - unread)
        fail($sformatf("STATUS entries in use %0d, expected %0d", st[13:8], entries + 1 - unread));
    endtask

    // Find the tracker entry of a migration and check what it shows
    task find_entry(input ilv_mig m);
      logic [31:0] info;
      logic [31:0] ptr;
      for (int e = 0; e < 64; e++) begin
        reg_write(REG_TRACK_SEL, 32'(e));
        reg_read(REG_TRACK_INFO, info);
        if (info[30:28] == 3'd1 && info[18:0] == m.region) begin
          if (m.new_pc_known && info[23:19] != m.new_pc)
            fail($sformatf("TRACK_INFO of region %h shows new pc %0d, expected %0d", m.region, info[23:19], m.new_pc));
          if (!m.new_pc_known) begin
            m.new_pc = info[23:19];
            m.new_pc_known = 1;
          end
          if (info[31] != m.remig)
            fail($sformatf("TRACK_INFO of region %h: re-migration bit %0d, expected %0d", m.region, info[31], m.remig));
          if (info[27:24] != 0)
            fail($sformatf("TRACK_INFO %h: unlisted bits set", info));
          if (m.entry >= 0 && (m.entry & 31) != (e & 31))
            fail($sformatf("region %h copy writes name entry %0d, TRACK_INFO shows it in entry %0d", m.region, m.entry, e));
          m.entry = e;
          reg_read(REG_TRACK_PTR, ptr);
          check_ptr(m, ptr);
          return;
        end
      end
      fail($sformatf("no tracker entry shows region %h", m.region));
    endtask

    task check_ptr(input ilv_mig m, input logic [31:0] ptr);
      int d;
      int s;
      d = int'(ptr[9:0]);
      s = int'(ptr[25:16]);
      if (ptr[15:10] != 0 || ptr[31:26] != 0)
        fail($sformatf("TRACK_PTR %h: unlisted bits set", ptr));
      if (s < d || s > 512)
        fail($sformatf("TRACK_PTR of region %h: started %0d, completed %0d", m.region, s, d));
      if (s - d > 7)
        flag("inflight", $sformatf("TRACK_PTR of region %h: started %0d, completed %0d, more than seven chunks in flight", m.region, s, d));
      for (int c = 511; c >= 0; c--)
        if (m.rd_seen[c] && !m.done[c]) begin
          if (s <= c)
            fail($sformatf("TRACK_PTR of region %h: started pointer %0d, but a copy read of chunk %0d has left", m.region, s, c));
          break;
        end
      if (d > m.lowest_open())
        fail($sformatf("TRACK_PTR of region %h: completed pointer %0d ahead of the completions returned (%0d)",
                       m.region, d, m.lowest_open()));
    endtask

    task read_ptr(input ilv_mig m, output int s, output int d);
      logic [31:0] ptr;
      reg_write(REG_TRACK_SEL, 32'(m.entry));
      reg_read(REG_TRACK_PTR, ptr);
      check_ptr(m, ptr);
      s = int'(ptr[25:16]);
      d = int'(ptr[9:0]);
    endtask

    // Retirements: DONE counts them, the table shows the new way

    task poll_retire();
      logic [31:0] d;
      foreach (model.migs[i])
        if (model.migs[i].state == 1 && model.migs[i].entry >= 0) begin
          logic [31:0] ptr;
          reg_write(REG_TRACK_SEL, 32'(model.migs[i].entry));
          reg_read(REG_TRACK_PTR, ptr);
          check_ptr(model.migs[i], ptr);
        end
      reg_read(REG_DONE, d);
      while (int'(d[15:0]) != done_known) begin
        ilv_mig m;
        m = null;
        foreach (model.migs[i])
          if (model.migs[i].state == 1 && model.migs[i].chunks_done == 512) begin
            m = model.migs[i];
            break;
          end
        if (m == null)
          fail($sformatf("DONE shows %0d retirements, only %0d migrations have completed all chunks", d[15:0], done_known));
        learn_way(m);
        done_known++;
      end
    endtask

    task learn_way(input ilv_mig m);
      logic [31:0] v;
      int found;
      logic [31:0] want;
      found = -1;
      want = {1'b1, m.region[18:8], m.new_pc, m.new_frame};
      for (int w = 0; w < 4; w++) begin
        table_read(int'(m.region[7:0]), w, v);
        if (v == want && found < 0)
          found = w;
        else if (v != model.tbl[m.region[7:0]][w])
          fail($sformatf("set %0d way %0d reads %h after retirement of region %h, expected %h",
                         m.region[7:0], w, v, m.region, model.tbl[m.region[7:0]][w]));
      end
      if (found < 0)
        fail($sformatf("retired region %h not found in its set (want %h)", m.region, want));
      if (m.remig && model.table_way(m.region) != found)
        fail($sformatf("re-migrated region %h moved from way %0d to way %0d", m.region, model.table_way(m.region), found));
      model.retire(m, found);
      note($sformatf("region %h retired into pc %0d frame %h way %0d", m.region, m.new_pc, m.new_frame, found));
    endtask

    task wait_all_retired(input int limit);
      int n;
      n = 0;
      while (model.active_migrations() > 0) begin
        cycles(2000);
        n += 2000;
        poll_retire();
        if (n > limit)
          fail($sformatf("migrations not retired after %0d cycles", limit));
      end
    endtask

    function void note(string s);
      $display("[%0t] %s", $time, s);
    endfunction

    // Reset pulse: phase in eighths of a vif.clk_fab cycle after an edge, lengths in own cycles
    task pulse_reset(input bit do_fab, input bit do_mc, input int phase8,
                     input real fab_len, input real mc_len, input real mc_delay);
      @(posedge vif.clk_fab);
      #(((phase8 % 8) + 0.5) * vif.fab_period / 8.0);
      fork
        begin
          if (do_fab) begin
            vif.rst_fab_n = 0;
            #(fab_len * vif.fab_period);
            vif.rst_fab_n = 1;
          end
        end
        begin
          if (do_mc) begin
            real since;
            #(mc_delay);
            since = $realtime - vif.last_mc_rise;
            if (since < 0.04 || vif.mc_period - since < 0.04)
              #0.08;
            vif.rst_mc_n = 0;
            #(mc_len * vif.mc_period);
            vif.rst_mc_n = 1;
          end
        end
      join
    endtask

    // Keep reading ID so that a transfer lands in every cycle around a reset

    task poller();
      ahb_res_t r;
      bit       status;
      bit       in_reset;
      status = 0;
      while (poll_on) begin
        in_reset = !vif.rst_mc_n && vif.rst_fab_n && vif.mc_low_fab >= 8;
        ahb_raw(1, 0, status ? REG_STATUS : REG_ID, 3'd2, 2'b10, 0, r);
        if (!r.err && !status && r.rdata != 32'h4D49_4C56)
          fail($sformatf("ID reads %h around a reset", r.rdata));
        if (!r.err && status) begin
          if ((r.rdata & ~32'h00FF_3F1E) != 0)
            flag("status", $sformatf("STATUS %h has unlisted bits set", r.rdata));
          check_wait_bit(r.rdata, r.cycle - 1, "poller");
          if (in_reset && !vif.rst_mc_n && r.rdata[2:1] != 2'b11)
            flag("status", $sformatf("STATUS %h during rst_mc_n: handshake and memory-reset bits not both set", r.rdata));
          if (vif.rst_mc_n && vif.mc_rel_fab > 60 && r.rdata[2:1] != 2'b00)
            flag("status", $sformatf("STATUS %h: reset bits set %0d cycles after rst_mc_n was released", r.rdata, vif.mc_rel_fab));
        end
        status = !status;
      end
    endtask

    // Directed descriptor for lane l
    function void send(int l, logic [39:0] a, logic [3:0] cmd, logic [2:0] beats, bit nosample, bit chk);
      logic [63:0] d;
      d = {nosample, beats, 4'($urandom), cmd, 12'b0, a};
      model.dir_q[l].push_back(d);
      model.dir_check[l].push_back(chk);
      model.gen_mode[l] = 3;
      model.gen_rate[l] = 100;
    endfunction

    task wait_sent(input int limit);
      int n;
      n = 0;
      while (model.dir_q[0].size() > 0 || model.dir_q[1].size() > 0 || vif.req0_valid || vif.req1_valid) begin
        @(posedge vif.clk_fab);
        n++;
        if (n > limit)
          fail("directed descriptors not accepted in time");
      end
    endtask

    // First address of a 64 B unit of lane l in a region
    function logic [39:0] unit_addr(logic [18:0] region, int chunk, int blk, int unit, int l);
      logic [39:0] a;
      a = {region, 9'(chunk), 4'(blk), 1'(unit), 1'(l), 6'b0};
      return a;
    endfunction

    // Read back a region through the lanes; data is checked by the controller model
    task read_back(input logic [18:0] region, input int count);
      for (int i = 0; i < count; i++) begin
        int l;
        l = i % 2;
        send(l, unit_addr(region, $urandom_range(511), $urandom_range(15), $urandom_range(1), l), 4'd0, 3'd1, 1'b1, 1'b1);
      end
      wait_sent(count * 8 + 2000);
    endtask

    // Measured rates

    task window_open();
      w_acc0 = model.accepted[0] + model.accepted[1];
      w_cpwr0 = model.cpwr_beats;
      w_cyc0 = model.fab_cycle;
    endtask

    function real window_req_rate();
      return real'(model.accepted[0] + model.accepted[1] - w_acc0) / real'(model.fab_cycle - w_cyc0);
    endfunction

    function real window_copy_rate();
      return real'(model.cpwr_beats - w_cpwr0) / real'(model.fab_cycle - w_cyc0);
    endfunction

    // Bring the block out of reset
    task start_up();
      if ($test$plusargs("power_on_min")) begin
        // Both resets low from time 0 for exactly their minimum length, from whatever state
        // the flops start in
        fork
          begin
            #(4.0 * vif.fab_period - $realtime);
            vif.rst_fab_n = 1;
          end
          begin
            #(4.0 * vif.mc_period - $realtime);
            vif.rst_mc_n = 1;
          end
          begin
            cycles(3);
            vif.checks_on = 1;
          end
        join
      end else begin
        cycles(3);
        vif.checks_on = 1;
        cycles(7);
        pulse_reset(1, 1, $urandom_range(7), 4.0 + $urandom_range(4), 4.0 + $urandom_range(3), 0.0);
      end
      wait_ready(400, "start-up");
      done_known = 0;
    endtask

    // ---------------------------------------------------------------------
    // Tests
    // ---------------------------------------------------------------------
  `include "ilv_tests.svh"

  endclass

endpackage
