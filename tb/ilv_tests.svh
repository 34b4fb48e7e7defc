    // Test sequences of mastic_ilv_tb, one task per run

    // Region of the traffic pool whose hashed pc is pc (reset masks)
    function logic [18:0] pool_region(int pc, int n);
      return {4'hA, 3'(n), 7'(pc * 5 + n), 5'(pc)};
    endfunction

    function real ratio(longint unsigned a, longint unsigned b);
      return real'(a) / real'(b);
    endfunction

    // ---------------------------------------------------------------------
    // workload: full traffic, two migrations, a re-migration and a second migration of one region
    // ---------------------------------------------------------------------
    task test_workload();
      ilv_mig      ma;
      ilv_mig      mb;
      ilv_mig      ma2;
      logic [18:0] ra;
      logic [18:0] rb;
      logic [31:0] v;
      real         rq;
      real         cp;

      set_pool(2);
      ra = pool_region(3, 0);
      rb = {4'hB, 7'd9, 8'd77};
      reg_write(REG_CTRL, 32'h4);
      map_region(rb, 0, 5'd20, 15'h0120);
      model.pool.push_back(rb);
      push_frame(5'd12, 15'h0301);
      push_frame(5'd29, 15'h0302);
      model.cprd_delay = 60;

      // steady traffic with two migrations, one of them a re-migration
      traffic(1, 100, 50);
      cycles(500);
      migrate(ra, 5'd12, 1, 1, ma);
      migrate(rb, 5'd29, 1, 1, mb);
      cycles(3000);
      window_open();
      cycles(20000);
      rq = window_req_rate();
      cp = window_copy_rate();
      $display("FIGURE requests_per_cycle %.2f", rq);
      $display("FIGURE copy_beats_per_cycle %.2f", cp);
      note($sformatf("steady window of %0d cycles: %.3f requests and %.3f copy beats a cycle",
                     model.fab_cycle - w_cyc0, rq, cp));
      if (cp < 0.05 || rq < 0.5)
        fail("workload window shows no progress of traffic or copy");

      // chase the copy front of region A on lane 1
      model.chase_mig = ma.id;
      model.gen_mode[1] = 4;
      model.gen_rate[0] = 50;
      model.gen_rate[1] = 50;
      while (ma.state != 3) begin
        cycles(2000);
        poll_retire();
        if (model.fab_cycle > 330000)
          fail("region A did not retire");
      end

      // migrate region A a second time
      push_frame(5'd17, 15'h0303);
      migrate(ra, 5'd17, 1, 1, ma2);
      if (!ma2.remig)
        fail("second migration of region A not seen as a re-migration");
      model.chase_mig = ma2.id;
      reg_write(REG_PACE, 32'h0030_00FF);
      wait_all_retired(300000);
      drain_all(20000);

      // region A maps to its last channel
      if (model.lookup({ra, 21'b0}).pc != 5'd17)
        fail("bench table does not hold region A in pc 17");
      table_read(int'(ra[7:0]), model.table_way(ra), v);
      if (v != {1'b1, ra[18:8], 5'd17, ma2.new_frame})
        fail($sformatf("region A way reads %h after two migrations", v));
      reg_read(REG_DONE, v);
      if (v[15:0] != 16'd3 || v[31:16] != 0)
        fail($sformatf("DONE reads %h, expected 3 migrations and no refusal", v));
      reg_read(REG_STATUS, v);
      if (v[13:8] != 0 || int'(v[23:16]) != model.free_frames())
        fail($sformatf("STATUS %h: entries or free frames wrong (free frames expected %0d)", v, model.free_frames()));

      // data after migration
      read_back(ra, 1500);
      read_back(rb, 1500);
      drain_all(20000);
      check_occ_zero("workload");

      // the old frames of the two re-migrations went back to the list, each with its own pc
      begin
        ilv_mig mc;
        ilv_mig md;
        int n;
        migrate(pool_region(3, 1), 5'd12, 1, 1, mc);
        migrate(pool_region(26, 1), 5'd20, 1, 1, md);
        n = 0;
        while (!mc.new_known || !md.new_known) begin
          cycles(100);
          n++;
          if (n > 100)
            fail("no copy write into the returned frames");
        end
        if (mc.new_frame != 15'h0301 || md.new_frame != 15'h0120)
          fail($sformatf("returned frames: pc 12 frame %h and pc 20 frame %h, expected 0301 and 0120", mc.new_frame, md.new_frame));
        reg_write(REG_CTRL, 32'h0);
      end
    endtask

    // ---------------------------------------------------------------------
    // resets: each reset alone with counts in every pc, mid-traffic and mid-migration
    // ---------------------------------------------------------------------
    task fill_all_pcs(input int base, output int total, output int n [32]);
      total = 0;
      for (int p = 0; p < 32; p++) begin
        n[p] = 1 + (p + base) % 4;
        for (int i = 0; i < n[p]; i++) begin
          int l;
          l = (total + i) % 2;
          send(l, unit_addr(pool_region(p, 0), $urandom_range(511), $urandom_range(15), $urandom_range(1), l),
               4'($urandom_range(1)), 3'd1, 1'b1, 1'b1);
        end
        total += n[p];
      end
    endtask

    task wait_taken(input int count, input int limit);
      int k;
      k = 0;
      while (model.ctrl_busy < count) begin
        @(posedge vif.clk_fab);
        k++;
        if (k > limit)
          fail($sformatf("only %0d of %0d requests reached the controllers", model.ctrl_busy, count));
      end
    endtask

    task r6_case(input bit fab);
      int n [32];
      int total;
      longint unsigned held0;
      logic [31:0] v;
      string what;
      what = fab ? "R6 rst_fab_n" : "R6 rst_mc_n";
      model.cpl_hold = 1;
      fill_all_pcs(int'(fab) * 2, total, n);
      wait_sent(4000);
      wait_taken(total, 4000);
      cycles(20);
      for (int p = 0; p < 32; p++) begin
        read_occ(p, v);
        if (int'(v[7:0]) != n[p] || v[15:8] != 0) begin
          for (int q = 0; q < 32; q++) begin
            logic [31:0] w;
            read_occ(q, w);
            note($sformatf("%s: pc %0d OCC %h, %0d requests held", what, q, w, n[q]));
          end
          flag("occ_count", $sformatf("%s: OCC of pc %0d reads %h with %0d requests held", what, p, v, n[p]));
          break;
        end
      end
      held0 = model.lost_held;
      poll_on = 1;
      fork
        poller();
      join_none
      if (fab)
        pulse_reset(1, 0, $urandom_range(7), 4.0, 0.0, 0.0);
      else
        pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0, 0.0);
      if (!fab)
        model.cpl_hold = 0;
      wait_ready(400, what);
      poll_on = 0;
      cycles(10);
      if (fab) begin
        // Completions of the requests taken before rst_fab_n arrive after the counts restarted
        model.cpl_hold = 0;
        cycles(80);
        check_occ_zero({what, " after reset"});
        check_lost(0, 0, what);
      end else begin
        int lost;
        drain_lanes(2000, lost);
        if (model.lost_held - held0 != total)
          fail($sformatf("%s: controller model held %0d, expected %0d", what, model.lost_held - held0, total));
        check_lost(total + lost, total + lost, what);
      end
      fill_all_pcs(1, total, n);
      wait_sent(4000);
      drain_all(8000);
      check_occ_zero({what, " after drain"});
    endtask

    task test_resets();
      ilv_mig      m;
      ilv_mig      m2;
      logic [18:0] rx;
      logic [31:0] v;
      longint unsigned held0;
      longint unsigned copy0;
      int          lost;
      int          c0;

      set_pool(2);
      reg_write(REG_CTRL, 32'h4);
      r6_case(0);
      r6_case(1);

      // vif.rst_mc_n alone in mid-traffic and mid-migration
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      push_frame(5'd26, 15'h0211);
      migrate(pool_region(2, 1), 5'd26, 1, 1, m);
      model.chase_mig = m.id;
      traffic(1, 80, 50);
      model.gen_mode[1] = 4;
      while (m.chunks_done < 24)
        cycles(500);
      model.cpl_hold = 1;
      cycles(8);
      held0 = model.lost_held;
      copy0 = model.lost_held_copy;
      c0 = m.chunks_done;
      poll_on = 1;
      fork
        poller();
      join_none
      pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0 + $urandom_range(4), 0.0);
      model.cpl_hold = 0;
      wait_ready(400, "rst_mc_n mid-migration");
      poll_on = 0;
      drain_lanes(4000, lost);
      check_lost(lost + int'(model.lost_held - held0), lost + int'(model.lost_held - held0) + 4 * 80,
                 "rst_mc_n mid-migration");
      note($sformatf("rst_mc_n mid-migration: %0d vanished, %0d held (%0d copy)", lost, model.lost_held - held0,
                     model.lost_held_copy - copy0));
      traffic(1, 80, 50);
      model.gen_mode[1] = 4;
      while (m.chunks_done < c0 + 24)
        cycles(500);
      find_entry(m);
      lanes_idle();
      read_back(m.region, 600);

      // vif.rst_fab_n alone in mid-traffic and mid-migration, with a mapped region in the traffic
      rx = {4'hC, 7'd3, 8'd41};
      map_region(rx, 2, 5'd9, 15'h0400);
      model.pool.push_back(rx);
      traffic(1, 80, 50);
      cycles(2000);
      poll_on = 1;
      fork
        poller();
      join_none
      pulse_reset(1, 0, $urandom_range(7), 4.0, 0.0, 0.0);
      wait_ready(400, "rst_fab_n mid-migration");
      poll_on = 0;

      // after vif.rst_fab_n every request is hashed: the model's table is empty
      cycles(3000);
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after rst_fab_n");
      for (int i = 0; i < 5; i++)
        reg_expect(REG_HASH0 + 12'(4 * i), 32'hFFFF_FFFF, 32'h1 << (13 + i), "HASH after rst_fab_n");
      reg_expect(REG_HASH0 + 12'd20, 32'hFFFF_FFFF, 32'h1, "HASH5 after rst_fab_n");
      reg_expect(REG_HASH0 + 12'd24, 32'hFFFF_FFFF, 32'h2, "HASH6 after rst_fab_n");
      reg_expect(REG_PACE, 32'hFFFF_FFFF, 32'h0030_0014, "PACE after rst_fab_n");
      reg_expect(REG_DONE, 32'hFFFF_FFFF, 32'h0, "DONE after rst_fab_n");
      reg_expect(REG_LOST, 32'hFFFF_FFFF, 32'h0, "LOST after rst_fab_n");
      reg_expect(REG_STATUS, 32'h00FF_3F0F, 32'h0, "STATUS after rst_fab_n");
      reg_expect(REG_TABLE_SEL, 32'hFFFF_FFFF, 32'h0, "TABLE_SEL after rst_fab_n");
      for (int e = 0; e < 32; e++) begin
        reg_write(REG_TRACK_SEL, 32'(e));
        reg_expect(REG_TRACK_INFO, 32'h7000_0000, 32'h0, "tracker entry state after rst_fab_n");
      end
      lanes_idle();
      drain_all(8000);
      check_occ_zero("after rst_fab_n");

      // the swept table reads back 0
      for (int s = 0; s < 256; s++)
        for (int w = 0; w < 4; w++) begin
          table_read(s, w, v);
          if (v != 0)
            fail($sformatf("set %0d way %0d reads %h after the sweep", s, w, v));
        end

      // both resets together in mid-traffic and mid-migration
      reg_write(REG_CTRL, 32'h4);
      push_frame(5'd14, 15'h0212);
      migrate(pool_region(7, 1), 5'd14, 1, 1, m2);
      traffic(1, 90, 50);
      cycles(4000);
      poll_on = 1;
      fork
        poller();
      join_none
      pulse_reset(1, 1, $urandom_range(7), 4.0, 4.0, 0.3);
      wait_ready(500, "both resets");
      poll_on = 0;
      cycles(2000);
      lanes_idle();
      drain_all(8000);
      check_lost(0, 0, "both resets");
      check_occ_zero("after both resets");
    endtask

    // ---------------------------------------------------------------------
    // reset_min: resets of minimum length, alone and together, at random moments and phases
    // ---------------------------------------------------------------------
    task start_random_migration(output ilv_mig m);
      logic [4:0] src;
      logic [4:0] dst;
      logic [18:0] r;
      m = null;
      for (int tries = 0; tries < 20; tries++) begin
        src = 5'($urandom);
        dst = 5'($urandom);
        r = pool_region(int'(src), $urandom_range(1));
        if (src[4:3] == dst[4:3] || model.pc_busy(src) || model.pc_busy(dst) || model.pc_is_dest(src) ||
            model.mig_of_region(r) != null)
          continue;
        push_frame(dst, 15'($urandom_range(32767)));
        migrate(r, dst, 1, 1, m);
        return;
      end
    endtask

    task test_reset_min();
      ilv_mig m;
      longint unsigned held0;
      int lost;
      set_pool(2);
      for (int it = 0; it < 24; it++) begin
        int kind;
        bit do_fab;
        bit do_mc;
        real delay;
        kind = it % 4;
        do_fab = (kind != 1);
        do_mc = (kind != 0);
        delay = (kind == 3) ? real'($urandom_range(3000)) / 1000.0 : 0.0;
        reg_write(REG_CTRL, 32'h4);
        reg_write(REG_PACE, {8'h0, 8'h30, 8'h0, 8'($urandom_range(16, 255))});
        model.egr_ready_pct = 60 + $urandom_range(40);
        model.cpwr_ready_pct = 70 + $urandom_range(30);
        model.cprd_delay = 20 + $urandom_range(100);
        model.stale_cprd = $urandom_range(1);
        if (model.active_migrations() == 0)
          start_random_migration(m);
        traffic(1, 30 + $urandom_range(70), 50);
        cycles(300 + $urandom_range(2700));
        model.cpl_hold = 1;
        cycles(8);
        held0 = model.lost_held;
        poll_on = 1;
        fork
          poller();
        join_none
        note($sformatf("minimum reset %0d: fab %0d mc %0d phase %0d delay %.3f", it, do_fab, do_mc, it % 8, delay));
        pulse_reset(do_fab, do_mc, it % 8, 4.0, 4.0, delay);
        model.cpl_hold = 0;
        wait_ready(500, "minimum-length reset");
        poll_on = 0;
        drain_lanes(6000, lost);
        if (do_fab)
          check_lost(0, 0, "minimum-length reset with rst_fab_n");
        else
          check_lost(lost + int'(model.lost_held - held0), lost + int'(model.lost_held - held0) + 4 * 80,
                     "minimum-length rst_mc_n");
        if (it % 6 == 5) begin
          for (int p = 0; p < 32; p++) begin
            logic [31:0] v;
            if (model.pc_busy(5'(p)))
              continue;
            read_occ(p, v);
            if (v[15:0] != 0)
              fail($sformatf("OCC of pc %0d reads %h after drain", p, v));
          end
        end
      end
      model.egr_ready_pct = 100;
      model.cpwr_ready_pct = 100;
    endtask

    // ---------------------------------------------------------------------
    // reset_phase: each reset at every vif.clk_fab phase with 0, 1 and 64 FIFO entries
    // ---------------------------------------------------------------------
    task test_reset_phase();
      int fills [3];
      longint unsigned held0;
      int lost;
      logic [31:0] v;
      fills[0] = 0;
      fills[1] = 1;
      fills[2] = 64;
      set_pool(1);
      for (int f = 0; f < 3; f++)
        for (int kind = 0; kind < 3; kind++)
          for (int k = 0; k < 8; k++) begin
            bit do_fab;
            bit do_mc;
            do_fab = (kind != 1);
            do_mc = (kind != 0);
            model.egr_hold[0] = 1;
            cycles(4);
            if (fills[f] == 64) begin
              for (int i = 0; i < 65; i++)
                send(i % 2, unit_addr(pool_region(i % 8, 0), $urandom_range(511), $urandom_range(15), $urandom_range(1), i % 2),
                     4'($urandom_range(1)), 3'd1, 1'b1, 1'b1);
              wait_sent(2000);
              cycles(40);
              if (kind == 1 && k == 0) begin
                int sum;
                sum = 0;
                for (int p = 0; p < 32; p++) begin
                  read_occ(p, v);
                  sum += int'(v[7:0]);
                end
                note($sformatf("R9: %0d requests written into the egress FIFOs of 65 sent, by OCC", sum));
              end
            end else if (fills[f] == 1) begin
              send(k % 2, unit_addr(pool_region(k, 0), $urandom_range(511), $urandom_range(15), 0, k % 2), 4'd1, 3'd1, 1'b1, 1'b1);
              wait_sent(200);
              cycles(2 + k);
            end
            held0 = model.lost_held;
            pulse_reset(do_fab, do_mc, k, 4.0, 4.0, 0.0);
            wait_ready(400, "R9 reset");
            model.egr_hold[0] = 0;
            drain_lanes(3000, lost);
            if (do_fab)
              check_lost(0, 0, "R9 reset with rst_fab_n");
            else begin
              if (fills[f] == 64 && lost < 64)
                flag("R9_fifo", $sformatf("R9: only %0d of 65 requests in the FIFO lost to rst_mc_n", lost));
              check_lost(lost + int'(model.lost_held - held0), lost + int'(model.lost_held - held0), "R9 rst_mc_n");
            end
            for (int p = 0; p < 8; p++) begin
              read_occ(p, v);
              if (v[15:0] != 0)
                fail($sformatf("R9: OCC of pc %0d reads %h after drain", p, v));
            end
          end
      $display("FIGURE mc_handshake_ready_cycles_max %0d", model.handshake_max);
    endtask

    // ---------------------------------------------------------------------
    // copy_rate: pacing per destination (R1), rate against round trip (R2), fill threshold
    // ---------------------------------------------------------------------
    task measure_copy(input int delay, input int span, output real rate);
      model.cprd_delay = delay;
      cycles(1500);
      window_open();
      model.rt_sum = 0;
      model.rt_n = 0;
      model.rd_out_sum = 0;
      model.rd_out_n = 0;
      cycles(span);
      rate = window_copy_rate();
    endtask

    task test_copy_rate();
      ilv_mig m1;
      ilv_mig m2;
      longint unsigned w1;
      longint unsigned w2;
      longint unsigned c1;
      longint unsigned c2;
      real r;
      real expect_rate;
      logic [31:0] v;
      int s1;
      int s2;
      int d1;
      int d2;
      int e1;
      int e2;

      set_pool(1);
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_0008);
      model.cprd_delay = 40;
      push_frame(5'd9, 15'h0501);
      push_frame(5'd26, 15'h0502);
      migrate(pool_region(1, 0), 5'd9, 1, 1, m1);
      migrate(pool_region(18, 0), 5'd26, 1, 1, m2);

      // R1: eight writes per 256 cycles into each destination
      cycles(2000);
      w1 = model.copy_wr_by_pc[9];
      w2 = model.copy_wr_by_pc[26];
      cycles(8192);
      c1 = model.copy_wr_by_pc[9] - w1;
      c2 = model.copy_wr_by_pc[26] - w2;
      $display("FIGURE r1_pace8_writes_per_256 %.2f", ratio(c1 + c2, 64));
      note($sformatf("R1: %0d and %0d copy writes in 8192 cycles at PACE 8", c1, c2));
      if (c1 < 230 || c1 > 272 || c2 < 230 || c2 > 272)
        fail($sformatf("R1: copy writes per destination %0d and %0d in 8192 cycles, PACE allows 256", c1, c2));

      // R1: a higher pace for one destination only shows in the rate
      reg_write(REG_PACE, 32'h0030_0004);
      cycles(1500);
      w1 = model.copy_wr_by_pc[9];
      cycles(8192);
      c1 = model.copy_wr_by_pc[9] - w1;
      if (c1 < 115 || c1 > 136)
        fail($sformatf("R1: %0d copy writes in 8192 cycles at PACE 4, expected 128", c1));

      // R2: copy rate against the round trip
      reg_write(REG_PACE, 32'h0030_0014);
      measure_copy(93, 8192, r);
      $display("FIGURE r2_copy_beats_per_cycle_l100 %.2f", r);
      note($sformatf("R2: controller round trip %.1f cycles, %.1f reads outstanding at the controllers",
                     ratio(model.rt_sum, model.rt_n), ratio(model.rd_out_sum, model.rd_out_n)));
      if (r < 0.85)
        fail($sformatf("R2: %.3f copy beats a cycle at a round trip of about 100 cycles", r));
      measure_copy(133, 8192, r);
      expect_rate = 128.0 / (140.0 + 28.0);
      $display("FIGURE r2_copy_beats_per_cycle_l140 %.2f", r);
      if (r < 0.85 * expect_rate || r > 1.12 * expect_rate)
        fail($sformatf("R2: %.3f copy beats a cycle at a round trip of about 140, expected about %.3f", r, expect_rate));
      measure_copy(193, 8192, r);
      expect_rate = 128.0 / (200.0 + 28.0);
      $display("FIGURE r2_copy_beats_per_cycle_l200 %.2f", r);
      if (r < 0.85 * expect_rate || r > 1.12 * expect_rate)
        fail($sformatf("R2: %.3f copy beats a cycle at a round trip of about 200, expected about %.3f", r, expect_rate));

      // fill threshold: with the source controller stopped, copy reads stop at PACE[23:16]
      model.cprd_delay = 40;
      reg_write(REG_PACE, 32'h0002_0014);
      cycles(1000);
      model.egr_hold[0] = 1;
      cycles(600);
      read_occ(1, v);
      note($sformatf("threshold 2: pc 1 holds %0d copy requests", v[15:8]));
      if (v[15:8] < 1 || v[15:8] > 5)
        flag("threshold", $sformatf("fill threshold 2: %0d copy requests outstanding at the stopped source", v[15:8]));
      model.egr_hold[0] = 0;
      cycles(400);
      reg_write(REG_PACE, 32'h0030_0014);
      model.egr_hold[0] = 1;
      cycles(600);
      read_occ(1, v);
      note($sformatf("threshold 48: pc 1 holds %0d copy requests", v[15:8]));
      if (v[15:8] < 6)
        flag("threshold", $sformatf("fill threshold 48: only %0d copy requests outstanding at the stopped source", v[15:8]));
      model.egr_hold[0] = 0;
      cycles(2000);

      // T4: chunk-order reads with slow writes and a long read round trip
      reg_write(REG_PACE, 32'h0030_0001);
      model.cprd_delay = 200;
      model.slot_peak = 0;
      cycles(6000);
      $display("FIGURE t4_chunks_holding_slots_max %0d", model.slot_peak);
      note($sformatf("T4: at most %0d chunks seen holding a slot at PACE 1", model.slot_peak));
      reg_write(REG_PACE, 32'h0030_00FF);
      model.cprd_delay = 40;
      read_ptr(m1, s1, d1);
      read_ptr(m2, s2, d2);
      cycles(6000);
      read_ptr(m1, s1, e1);
      read_ptr(m2, s2, e2);
      if (e1 < d1 + 8 || e2 < d2 + 8)
        fail($sformatf("T4: completed pointers moved from %0d and %0d to %0d and %0d after the slow phase", d1, d2, e1, e2));

      // s - d up to seven: completions of the destination held, no fill threshold
      reg_write(REG_PACE, 32'h00FF_00FF);
      model.cpl_hold_k[1] = 1;
      model.cpl_hold_k[3] = 1;
      model.inflight_peak = 0;
      cycles(4000);
      read_ptr(m2, s2, d2);
      if (s2 - d2 != 7)
        flag("inflight", $sformatf("s - d = %0d for region %h with completions held and writes free, 7 expected", s2 - d2, m2.region));
      model.cpl_hold_k[3] = 0;
      read_ptr(m1, s1, d1);
      $display("FIGURE inflight_held_completions %0d", s1 - d1);
      note($sformatf("s - d = %0d with the destination's completions held (model peak %0d)", s1 - d1, model.inflight_peak));
      if (s1 - d1 != 7)
        flag("inflight", $sformatf("s - d = %0d with completions held and writes free, 7 expected", s1 - d1));

      // completions in bursts, so that starts and completions meet in one cycle, then held again
      for (int i = 0; i < 16; i++) begin
        model.cpl_hold_k[1] = 0;
        cycles(40 + $urandom_range(40));
        model.cpl_hold_k[1] = 1;
        cycles(150 + $urandom_range(100));
        read_ptr(m1, s1, d1);
      end
      cycles(3000);
      read_ptr(m1, s1, d1);
      if (s1 - d1 != 7)
        flag("inflight", $sformatf("s - d = %0d after completions in bursts and held again, 7 expected", s1 - d1));
      model.cpl_hold_k[1] = 0;
      reg_write(REG_PACE, 32'h0030_0014);
      cycles(3000);
      read_ptr(m1, s1, e1);
      if (e1 <= d1)
        fail("copy of region 1 stopped after the completions were released");
    endtask

    // ---------------------------------------------------------------------
    // stream_admit: a sequential stream over a migrating region (R3), admission (R4)
    // ---------------------------------------------------------------------
    task stream_rate(input logic [18:0] region, input int span, output real rate);
      model.stream_addr[0] = {region, 21'b0};
      model.stream_addr[1] = {region, 21'b0} + 40'h40;
      model.stream_step = 40'h80;
      traffic(2, 100, 50);
      cycles(300);
      window_open();
      cycles(span);
      rate = window_req_rate();
    endtask

    task test_stream_admit();
      ilv_mig      m;
      ilv_mig      m2;
      logic [18:0] r;
      logic [31:0] v1;
      logic [31:0] v2;
      logic [31:0] st;
      logic [31:0] d0;
      logic [31:0] d1;
      real         base;
      real         rate;
      int          lost;
      bit          done;

      set_pool(1);
      reg_write(REG_CTRL, 32'h6);

      // R4: a target loaded far beyond ADMIT in every window refuses, and takes it once ADMIT allows
      model.pool.delete();
      model.pool.push_back(pool_region(22, 0));
      model.pool.push_back(pool_region(22, 1));
      reg_write(REG_ADMIT, 32'd200);
      traffic(1, 25, 50);
      push_frame(5'd22, 15'h0602);
      cycles(9000);
      reg_read(REG_DONE, d0);
      migrate(pool_region(7, 0), 5'd22, 1, 0, m2);
      reg_read(REG_DONE, d1);
      if (d1[31:16] != d0[31:16] + 16'd1 || d1[15:0] != d0[15:0])
        flag("R4", $sformatf("R4: DONE %h after an admission refusal, was %h", d1, d0));
      reg_write(REG_ADMIT, 32'h000F_FFFF);
      migrate(pool_region(7, 0), 5'd22, 1, 1, m2);
      lanes_idle();
      drain_lanes(4000, lost);
      set_pool(1);
      push_frame(5'd21, 15'h0604);

      // R4 at the boundary: ADMIT one below and equal to the target's window count in OCC
      done = 0;
      r = pool_region(6, 0);
      for (int attempt = 0; attempt < 4 && !done; attempt++) begin
        int n;
        for (int i = 0; i < 37; i++)
          send(i % 2, unit_addr(pool_region(21, 0), $urandom_range(511), $urandom_range(15), $urandom_range(1), i % 2),
               4'd1, 3'd1, 1'b1, 1'b1);
        wait_sent(2000);
        n = 0;
        v1 = 0;
        while (v1[31:16] == 0 && n < 800) begin
          cycles(16);
          read_occ(21, v1);
          n++;
        end
        if (v1[31:16] == 0) begin
          flag("R4", "R4: OCC never shows the window's requests of the target, admission case not run");
          break;
        end
        reg_read(REG_DONE, d0);
        reg_write(REG_ADMIT, {12'b0, 4'b0, v1[31:16]} - 32'd1);
        m2 = model.add_migration(r, 5'd21, 1);
        reg_write(REG_MIG_REGION, {13'b0, r});
        reg_write(REG_MIG_CMD, 32'h8000_0015);
        cycles(24);
        reg_read(REG_STATUS, st);
        read_occ(21, v2);
        if (v2[31:16] != v1[31:16]) begin
          model.drop_migration(m2);
          if (!st[3]) begin
            m2.state = 1;
            model.migs.push_back(m2);
            find_entry(m2);
            model.take_frame(m2);
            done = 1;
            note("R4: window ended during the refusal case, migration accepted; no verdict on the refusal");
          end
          continue;
        end
        if (!st[3])
          fail($sformatf("R4: command accepted with ADMIT %0d below the target's %0d window requests", v1[31:16] - 1, v1[31:16]));
        model.drop_migration(m2);
        reg_read(REG_DONE, d1);
        if (d1[31:16] != d0[31:16] + 16'd1 || d1[15:0] != d0[15:0])
          flag("R4", $sformatf("R4: DONE %h after an admission refusal, was %h", d1, d0));
        if (int'(st[23:16]) != model.free_frames())
          fail("R4: a refused command took a frame");
        reg_write(REG_ADMIT, {12'b0, 4'b0, v1[31:16]});
        migrate(r, 5'd21, 1, 1, m2);
        read_occ(21, v2);
        if (v2[31:16] != v1[31:16])
          note("R4: window ended during the admission case");
        done = 1;
      end
      reg_write(REG_ADMIT, 32'h0000_1800);
      reg_write(REG_CTRL, 32'h4);

      // R3: a stream over a region keeps its rate when the region starts to migrate under it
      reg_write(REG_PACE, 32'h0030_0002);
      stream_rate(pool_region(13, 0), 6000, base);
      drain_lanes(4000, lost);
      push_frame(5'd14, 15'h0601);
      model.stream_addr[0] = {pool_region(5, 0), 21'b0};
      model.stream_addr[1] = {pool_region(5, 0), 21'b0} + 40'h40;
      traffic(2, 100, 50);
      migrate(pool_region(5, 0), 5'd14, 1, 1, m);
      cycles(300);
      window_open();
      cycles(6000);
      rate = window_req_rate();
      $display("FIGURE r3_stream_requests_per_cycle %.2f", rate);
      $display("FIGURE r3_stream_requests_per_cycle_no_migration %.2f", base);
      note($sformatf("R3: stream of 64 B requests, %.3f a cycle over a migrating region, %.3f over a fixed one", rate, base));
      if (rate < 0.85 * base)
        flag("R3", $sformatf("R3: a stream over a migrating region runs at %.3f requests a cycle, %.3f without the migration",
                             rate, base));
      drain_lanes(4000, lost);
      read_back(pool_region(5, 0), 600);
      drain_lanes(4000, lost);
    endtask

    // ---------------------------------------------------------------------
    // copy_reset: vif.rst_mc_n at copy reads and writes of a chunk and of chunk 511 (R5)
    // ---------------------------------------------------------------------
    task wait_copy_event(input ilv_mig m, input int kind, input int chunk);
      int n;
      n = 0;
      while (1) begin
        @(posedge vif.clk_fab);
        n++;
        if (n > 200000)
          fail($sformatf("R5: copy event %0d of chunk %0d never seen", kind, chunk));
        if (kind == 0 && m.rd_seen[chunk])
          return;
        if (kind == 1 && m.wr_chunk_valid && m.wr_chunk == chunk)
          return;
        if (kind == 2 && model.burst_on && model.line_chunk[model.burst_line] == chunk)
          return;
        if (m.done[chunk])
          fail($sformatf("R5: chunk %0d completed before copy event %0d was seen", chunk, kind));
      end
    endtask

    task wait_copy_sent(input int beats, input longint unsigned base, input string what);
      int n;
      n = 0;
      while (model.cpwr_beats - base < beats) begin
        cycles(1);
        n++;
        if (n > 30000)
          fail($sformatf("%s: %0d cpwr beats after %0d cycles, %0d expected", what, model.cpwr_beats - base, n, beats));
      end
    endtask

    task wait_done_ptr(input ilv_mig m, input int chunks, input string what);
      int s;
      int d;
      int n;
      n = 0;
      d = 0;
      while (d < chunks) begin
        cycles(64);
        read_ptr(m, s, d);
        n++;
        if (n > 1000)
          fail($sformatf("%s: completed pointer %0d, %0d expected", what, d, chunks));
      end
    endtask

    task test_copy_reset();
      ilv_mig      m;
      ilv_mig      mb;
      ilv_mig      mc;
      int          kinds [8];
      int          chunks [8];
      longint unsigned held0;
      longint unsigned vanished0;
      longint unsigned base;
      int          lost;
      int          s;
      int          d;
      int          n;
      logic [31:0] v;
      logic [31:0] st;

      set_pool(1);
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      model.stale_cprd = 1;
      model.cprd_delay = 50;
      held0 = model.lost_held;
      vanished0 = model.vanished;

      // T1: rst_mc_n while chunk 0's copy writes wait behind a stopped destination controller
      model.egr_hold[3] = 1;
      push_frame(5'd27, 15'h0701);
      base = model.cpwr_beats;
      migrate(pool_region(6, 0), 5'd27, 1, 1, m);

      // T2: pc 27 is a destination, so it cannot be a source
      push_frame(5'd1, 15'h0702);
      migrate(pool_region(27, 1), 5'd1, 1, 0, mb);

      wait_copy_sent(128, base, "T1");
      if (m.writes_taken != 0)
        fail("T1: a stopped controller took a copy write");
      reg_write(REG_CTRL, 32'h0);
      cycles(50);
      read_ptr(m, s, d);
      if (d != 0)
        fail($sformatf("T1: completed pointer %0d with no copy write completed", d));
      note("T1: rst_mc_n with the 16 copy writes of chunk 0 queued");
      pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0, 0.0);
      model.egr_hold[3] = 0;
      wait_ready(400, "T1 rst_mc_n");
      read_ptr(m, s, d);
      if (s != 0 || d != 0)
        fail($sformatf("T1: TRACK_PTR shows started %0d, completed %0d after rst_mc_n, 0 and 0 expected", s, d));
      send(0, unit_addr(m.region, 0, 5, 0, 0), 4'd0, 3'd1, 1'b1, 1'b1);
      drain_lanes(2000, lost);

      // T1b: user data written in the new frame survives rst_mc_n
      reg_write(REG_PACE, 32'h0030_0004);
      reg_write(REG_CTRL, 32'h4);
      wait_done_ptr(m, 1, "T1b");
      send(0, unit_addr(m.region, 0, 0, 0, 0), 4'd1, 3'd1, 1'b1, 1'b1);
      drain_lanes(2000, lost);
      cycles(100);
      n = 0;
      while (!(m.wr_chunk_valid && m.wr_chunk == 1)) begin
        cycles(1);
        n++;
        if (n > 20000)
          fail("T1b: no copy write of chunk 1");
      end
      if (m.done[1])
        fail("T1b: chunk 1 completed before the reset could be placed");
      reg_write(REG_CTRL, 32'h0);
      note("T1b: rst_mc_n with chunk 1's copy writes queued and user data in chunk 0");
      pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0, 0.0);
      wait_ready(400, "T1b rst_mc_n");
      read_ptr(m, s, d);
      if (s != 1 || d != 1)
        fail($sformatf("T1b: TRACK_PTR shows started %0d, completed %0d after rst_mc_n, 1 and 1 expected", s, d));
      send(0, unit_addr(m.region, 0, 0, 0, 0), 4'd0, 3'd1, 1'b1, 1'b1);
      send(1, unit_addr(m.region, 1, 3, 0, 1), 4'd0, 3'd1, 1'b1, 1'b1);
      drain_lanes(2000, lost);
      reg_write(REG_PACE, 32'h0030_00FF);

      // T5: beats of a read held across one rst_mc_n, the source written in between
      reg_write(REG_CTRL, 32'h4);
      n = 0;
      while (!m.rd_seen[2]) begin
        cycles(1);
        n++;
        if (n > 20000)
          fail("T5: chunk 2 never started");
      end
      model.cprd_hold = 1;
      cycles(80);
      reg_write(REG_CTRL, 32'h0);
      cycles(20);
      note("T5: rst_mc_n with the read data of chunk 2 held in the NoC");
      pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0, 0.0);
      wait_ready(400, "T5 rst_mc_n");
      read_ptr(m, s, d);
      if (d > 2)
        fail($sformatf("T5: completed pointer %0d passed chunk 2 with its read data held", d));
      send(0, unit_addr(m.region, 2, 0, 0, 0), 4'd1, 3'd1, 1'b1, 1'b1);
      drain_lanes(2000, lost);
      cycles(100);
      base = model.egress_copy_rd[0];
      reg_write(REG_CTRL, 32'h4);
      n = 0;
      while (model.egress_copy_rd[0] == base) begin
        cycles(1);
        n++;
        if (n > 5000)
          fail("T5: no copy read after the reset");
      end
      model.cprd_hold = 0;

      // R5: rst_mc_n at copy reads, writes and bursts
      model.chase_mig = m.id;
      traffic(1, 25, 50);
      model.gen_mode[1] = 4;
      kinds[0] = 0;
      chunks[0] = 3;
      kinds[1] = 1;
      chunks[1] = 7;
      kinds[2] = 2;
      chunks[2] = 9;
      kinds[3] = 0;
      chunks[3] = 200;
      kinds[4] = 0;
      chunks[4] = 511;
      kinds[5] = 1;
      chunks[5] = 511;
      kinds[6] = 2;
      chunks[6] = 511;
      for (int e = 0; e < 7; e++) begin
        wait_copy_event(m, kinds[e], chunks[e]);
        note($sformatf("R5: rst_mc_n at copy event %0d of chunk %0d, %0d requests accepted", kinds[e], chunks[e],
                       model.accepted[0] + model.accepted[1]));
        pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0 + $urandom_range(2), 0.0);
        wait_ready(400, "R5 rst_mc_n");
        read_ptr(m, s, d);
        fork
          begin
            cycles(400);
            model.purge_lost();
          end
        join_none
      end
      traffic(1, 25, 50);
      model.gen_mode[1] = 4;

      // T3: the source's copy-read completions held past the retirement
      n = 0;
      while (m.rd_mask[511] != 16'hFFFF) begin
        cycles(1);
        n++;
        if (n > 100000)
          fail("T3: reads of chunk 511 never all issued");
      end
      model.cpl_hold_k[0] = 1;

      // T7: retirement while a lane holds requests that read the table before it
      n = 0;
      while (!(m.wr_chunk_valid && m.wr_chunk == 511 && m.wr_mask == 16'hFFFF)) begin
        cycles(1);
        n++;
        if (n > 100000)
          fail("T7: writes of chunk 511 never all taken");
      end
      // Hold the last chunk's completions until both lanes are seen stalled
      model.egr_hold[3] = 1;
      model.cpl_hold_k[3] = 1;
      traffic(0, 0, 0);
      for (int i = 0; i < 160; i++)
        send(i % 2, unit_addr(m.region, $urandom_range(510), $urandom_range(15), $urandom_range(1), i % 2), 4'd0, 3'd1, 1'b1, 1'b1);
      begin
        longint unsigned acc;
        int still;
        n = 0;
        still = 0;
        acc = 0;
        while (still < 60) begin
          cycles(1);
          if (model.accepted[0] + model.accepted[1] == acc && vif.req0_valid && vif.req1_valid)
            still++;
          else
            still = 0;
          acc = model.accepted[0] + model.accepted[1];
          n++;
          if (n > 5000)
            fail("T7: the lanes never stalled behind the stopped controller");
        end
      end
      if (m.chunks_done == 512)
        fail("T7: chunk 511 completed while its completions were held");
      table_write(8'h99, 0, {1'b1, 11'h0AB, 5'd3, 15'h0777}, 0);
      model.cpl_hold_k[3] = 0;
      n = 0;
      while (m.chunks_done < 512) begin
        cycles(1);
        n++;
        if (n > 20000)
          fail("T7: chunk 511 never completed");
      end
      cycles(400);
      reg_read(REG_STATUS, st);
      reg_write(REG_TRACK_SEL, 32'(m.entry));
      reg_read(REG_TRACK_INFO, v);
      note($sformatf("T7: %0d requests accepted, STATUS %h, TRACK_INFO %h with the lanes stalled", 
                     model.accepted[0] + model.accepted[1], st, v));
      if (st[13:8] != 1 || v[30:28] == 0)
        fail($sformatf("T7: tracker entry freed (STATUS %h, TRACK_INFO %h) while a lane holds requests that read the table before the retirement", st, v));
      model.egr_hold[3] = 0;
      wait_sent(8000);
      drain_lanes(4000, lost);
      wait_all_retired(20000);
      table_write(8'h99, 0, 32'h0, 0);
      reg_read(REG_STATUS, st);
      if (st[13:8] != 0)
        fail($sformatf("T7: STATUS %h shows an entry in use after the retirement", st));

      // T3: pc 6 cannot become a destination while its copy completions are outstanding
      push_frame(5'd6, 15'h0703);
      read_occ(6, v);
      note($sformatf("T3: OCC of pc 6 %h after the retirement of its migration", v));
      if (v[15:8] == 0)
        flag("T3", "T3: no copy completion of pc 6 outstanding at the retirement, case not run");
      migrate(pool_region(20, 1), 5'd6, 1, 0, mc);
      model.cpl_hold_k[0] = 0;
      n = 0;
      v = 32'hFFFF_FFFF;
      while (v[15:8] != 0) begin
        cycles(16);
        read_occ(6, v);
        n++;
        if (n > 200)
          fail($sformatf("T3: OCC of pc 6 %h, copy completions never returned", v));
      end
      migrate(pool_region(20, 1), 5'd6, 1, 1, mc);

      // T2: once its migration has retired, pc 27 can be a source
      migrate(pool_region(27, 1), 5'd1, 1, 1, mb);
      n = 0;
      while (mc.chunks_done < 3 || mb.chunks_done < 3) begin
        cycles(500);
        n++;
        if (n > 100)
          fail("T2, T3: the new migrations make no progress");
      end
      find_entry(mb);
      find_entry(mc);
      reg_write(REG_CTRL, 32'h0);

      drain_lanes(4000, lost);
      reg_read(REG_LOST, v);
      if (longint'(v[15:0]) < model.vanished - vanished0 + model.lost_held - held0)
        fail($sformatf("R5: LOST %0d below the %0d requests lost", v[15:0], model.vanished - vanished0 + model.lost_held - held0));
      send(0, unit_addr(m.region, 0, 0, 0, 0), 4'd0, 3'd1, 1'b1, 1'b1);
      send(0, unit_addr(m.region, 2, 0, 0, 0), 4'd0, 3'd1, 1'b1, 1'b1);
      read_back(m.region, 3000);
      drain_all(20000);
      check_occ_zero("R5");
    endtask

    // ---------------------------------------------------------------------
    // ahb: every register, access kinds, ERROR cases and a bus with another slave
    // ---------------------------------------------------------------------
    task rw_check(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] reset_value, input string name);
      logic [31:0] x;
      reg_expect(addr, 32'hFFFF_FFFF, reset_value, {name, " reset value"});
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, 32'hFFFF_FFFF, mask, {name, " all ones"});
      reg_write(addr, 32'h0);
      reg_expect(addr, 32'hFFFF_FFFF, 32'h0, {name, " all zeros"});
      x = $urandom;
      reg_write(addr, x);
      reg_expect(addr, 32'hFFFF_FFFF, x & mask, {name, " random"});
      reg_write(addr, reset_value);
    endtask

    task ro_check(input logic [11:0] addr, input string name);
      logic [31:0] a;
      logic [31:0] b;
      reg_read(addr, a);
      reg_write(addr, ~a);
      reg_read(addr, b);
      if (a != b)
        fail($sformatf("%s changed by a write: %h then %h", name, a, b));
    endtask

    task test_ahb();
      ahb_res_t    r;
      logic [31:0] v;
      logic [31:0] st;
      int          tags [$];
      int          n;
      int          held;

      // reset values and field masks
      reg_expect(REG_OCC, 32'hFFFF_FFFF, 32'h0, "OCC right after reset");
      reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4D49_4C56, "ID");
      ro_check(REG_ID, "ID");
      reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4D49_4C56, "ID after write");
      rw_check(REG_CTRL, 32'h7, 32'h0, "CTRL");
      reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS");
      for (int i = 0; i < 7; i++)
        rw_check(REG_HASH0 + 12'(4 * i), 32'hFFFF_FFFF, (i < 5) ? (32'h1 << (13 + i)) : (32'h1 << (i - 5)), $sformatf("HASH%0d", i));
      rw_check(REG_SAMPLE, 32'hFFFF_000F, 32'h0010_0004, "SAMPLE");
      rw_check(REG_HOT, 32'h000F_FFFF, 32'h0000_0040, "HOT");
      rw_check(REG_ADMIT, 32'h000F_FFFF, 32'h0000_1800, "ADMIT");
      rw_check(REG_PACE, 32'h00FF_00FF, 32'h0030_0014, "PACE");
      rw_check(REG_MIG_REGION, 32'h0007_FFFF, 32'h0, "MIG_REGION");
      rw_check(REG_TABLE_SEL, 32'h0000_03FF, 32'h0, "TABLE_SEL");
      rw_check(REG_TRACK_SEL, 32'h0000_003F, 32'h0, "TRACK_SEL");
      rw_check(REG_OCC_SEL, 32'h0000_001F, 32'h0, "OCC_SEL");
      reg_expect(REG_MIG_CMD, 32'hFFFF_FFFF, 32'h0, "MIG_CMD reads 0");
      reg_expect(REG_FRAME_PUSH, 32'hFFFF_FFFF, 32'h0, "FRAME_PUSH reads 0");
      reg_expect(REG_LOST, 32'hFFFF_FFFF, 32'h0, "LOST");
      reg_expect(REG_DONE, 32'hFFFF_FFFF, 32'h0, "DONE");
      for (int e = 0; e < 64; e++) begin
        reg_write(REG_TRACK_SEL, 32'(e));
        reg_expect(REG_TRACK_INFO, 32'hFFFF_FFFF, 32'h0, "TRACK_INFO of a free entry");
        reg_expect(REG_TRACK_PTR, 32'hFFFF_FFFF, 32'h0, "TRACK_PTR of a free entry");
      end
      for (int p = 0; p < 32; p++) begin
        read_occ(p, v);
        if (v[15:0] != 0)
          fail($sformatf("OCC of pc %0d reads %h after reset", p, v));
      end
      ro_check(REG_STATUS, "STATUS");
      ro_check(REG_DONE, "DONE");
      ro_check(REG_OCC, "OCC");
      ro_check(REG_TRACK_INFO, "TRACK_INFO");
      ro_check(REG_TRACK_PTR, "TRACK_PTR");

      // unlisted addresses
      for (int i = 0; i < 10; i++) begin
        logic [11:0] a;
        case (i)
          0: a = 12'h00C;
          1: a = 12'h02C;
          2: a = 12'h04C;
          3: a = 12'h06C;
          4: a = 12'h078;
          5: a = 12'h07C;
          6: a = 12'h080;
          7: a = 12'h100;
          8: a = 12'h800;
          default: a = 12'hFFC;
        endcase
        reg_write(a, 32'hFFFF_FFFF);
        reg_expect(a, 32'hFFFF_FFFF, 32'h0, "unlisted address");
      end

      // bad sizes and unaligned addresses: ERROR and no effect
      for (int sz = 0; sz < 8; sz++) begin
        if (sz == 2)
          continue;
        ahb_raw(1, 1, REG_HOT, 3'(sz), 2'b10, 32'h0000_0123, r);
        if (!r.err)
          fail($sformatf("write with hsize %0d got OKAY", sz));
        ahb_raw(1, 0, REG_ID, 3'(sz), 2'b10, 0, r);
        if (!r.err)
          fail($sformatf("read with hsize %0d got OKAY", sz));
      end
      for (int b = 1; b < 4; b++) begin
        ahb_raw(1, 1, REG_HOT + 12'(b), 3'd2, 2'b10, 32'h0000_0456, r);
        if (!r.err)
          fail($sformatf("unaligned write at %h got OKAY", REG_HOT + 12'(b)));
      end
      reg_expect(REG_HOT, 32'hFFFF_FFFF, 32'h40, "HOT after refused writes");

      // IDLE and BUSY transfers do nothing
      ahb_raw(1, 1, REG_HOT, 3'd2, 2'b00, 32'h0000_0777, r);
      ahb_raw(1, 1, REG_HOT, 3'd2, 2'b01, 32'h0000_0778, r);
      reg_expect(REG_HOT, 32'hFFFF_FFFF, 32'h40, "HOT after IDLE and BUSY");

      // back-to-back transfers interleaved with another slave that inserts wait states
      model.dummy_wait_max = 4;
      for (int i = 0; i < 40; i++) begin
        tags.push_back(ahb_post(0, 1, 12'($urandom), 3'd2, 2'b10, $urandom));
        tags.push_back(ahb_post(1, 1, REG_ADMIT, 3'd2, (i % 3 == 0) ? 2'b11 : 2'b10, 32'(i)));
        tags.push_back(ahb_post(0, 0, 12'($urandom), 3'd2, 2'b10, 0));
        tags.push_back(ahb_post(1, 0, REG_ADMIT, 3'd2, 2'b10, 0));
      end
      n = 0;
      foreach (tags[i]) begin
        ahb_wait(tags[i], r);
        if (i % 4 == 1 && r.err)
          fail("write between transfers of another slave got ERROR");
        if (i % 4 == 3 && (r.err || r.rdata != 32'(i / 4)))
          fail($sformatf("read between transfers of another slave returned %h, expected %h", r.rdata, i / 4));
      end
      tags.delete();
      reg_write(REG_ADMIT, 32'h1800);

      // a read right behind a write of the same register returns the value written
      for (int i = 0; i < 20; i++) begin
        logic [11:0] a;
        logic [31:0] mask;
        logic [31:0] x;
        int t0;
        int t1;
        int t2;
        ahb_res_t r1;
        ahb_res_t r2;
        case (i % 10)
          0: begin a = REG_HOT; mask = 32'h000F_FFFF; end
          1: begin a = REG_ADMIT; mask = 32'h000F_FFFF; end
          2: begin a = REG_PACE; mask = 32'h00FF_00FF; end
          3: begin a = REG_SAMPLE; mask = 32'hFFFF_000F; end
          4: begin a = REG_MIG_REGION; mask = 32'h0007_FFFF; end
          5: begin a = REG_OCC_SEL; mask = 32'h0000_001F; end
          6: begin a = REG_TRACK_SEL; mask = 32'h0000_003F; end
          7: begin a = REG_TABLE_SEL; mask = 32'h0000_03FF; end
          8: begin a = REG_HASH0 + 12'd12; mask = 32'hFFFF_FFFF; end
          default: begin a = REG_CTRL; mask = 32'h0000_0007; end
        endcase
        x = $urandom;
        t0 = ahb_post(1, 1, a, 3'd2, 2'b10, x);
        t1 = ahb_post(1, 0, a, 3'd2, 2'b10, 0);
        t2 = ahb_post(1, 0, REG_HOT, 3'd2, (i < 10) ? 2'b10 : 2'b11, 0);
        ahb_wait(t0, r);
        ahb_wait(t1, r1);
        ahb_wait(t2, r2);
        if (r.err || r1.err || r1.rdata != (x & mask))
          fail($sformatf("read of %h right behind its write of %h returns %h (ERROR %0d)", a, x, r1.rdata, r1.err));
        if (a != REG_HOT && r2.rdata != 32'h40)
          fail($sformatf("HOT reads %h right behind a write of %h to %h", r2.rdata, x, a));
        if (a == REG_HOT && r2.rdata != (x & mask))
          fail($sformatf("HOT reads %h two transfers behind its write of %h", r2.rdata, x));
        reg_write(a, (a == REG_HOT) ? 32'h40 : (a == REG_ADMIT) ? 32'h1800 : (a == REG_PACE) ? 32'h0030_0014 :
                     (a == REG_SAMPLE) ? 32'h0010_0004 : (a == REG_HASH0 + 12'd12) ? 32'h1 << 16 : 32'h0);
      end

      // table access inserts wait states
      for (int w = 0; w < 4; w++) begin
        reg_write(REG_TABLE_SEL, 32'({2'(w), 8'd200}));
        ahb_raw(1, 1, REG_TABLE_DATA, 3'd2, 2'b10, {1'b1, 11'(w + 1), 5'(w), 15'(w * 3)}, r);
        if (r.err || r.waits != 4)
          fail($sformatf("TABLE_DATA write to a free table: ERROR %0d, %0d wait states, 4 expected", r.err, r.waits));
        model.tbl[200][w] = {1'b1, 11'(w + 1), 5'(w), 15'(w * 3)};
      end
      for (int w = 0; w < 4; w++) begin
        reg_write(REG_TABLE_SEL, 32'({2'(w), 8'd200}));
        ahb_raw(1, 0, REG_TABLE_DATA, 3'd2, 2'b10, 0, r);
        if (r.err || r.waits != 5 || r.rdata != model.tbl[200][w])
          fail($sformatf("TABLE_DATA read of way %0d from a free table: %h (ERROR %0d, %0d waits), expected %h with 5 waits",
                         w, r.rdata, r.err, r.waits, model.tbl[200][w]));
      end
      reg_expect(REG_TABLE_SEL, 32'hFFFF_FFFF, 32'({2'd3, 8'd200}), "TABLE_SEL");

      // FRAME_PUSH until the list is full; STATUS[3] clears on read
      n = 0;
      while (1) begin
        reg_write(REG_FRAME_PUSH, {11'b0, 5'(n % 32), 1'b0, 15'(n)});
        reg_read(REG_STATUS, st);
        if (st[3])
          break;
        n++;
        if (int'(st[23:16]) != n)
          fail($sformatf("STATUS free frames %0d after %0d pushes", st[23:16], n));
        if (n > 255)
          fail("free-frame list never full");
      end
      note($sformatf("free-frame list holds %0d frames", n));
      if (n != 64 - model.remigs_in_progress())
        fail($sformatf("free-frame list refused a push with %0d frames and %0d re-migrations in progress, 64 places expected",
                       n, model.remigs_in_progress()));
      reg_read(REG_STATUS, st);
      if (st[3] || int'(st[23:16]) != n)
        fail($sformatf("STATUS %h after the refused push, %0d frames", st, n));

      // vif.rst_mc_n alone changes only LOST and STATUS
      reg_write(REG_CTRL, 32'h2);
      reg_write(REG_HOT, 32'h0001_2345);
      reg_write(REG_HASH0 + 12'd24, 32'h0000_0040);
      model.hash[6] = 32'h40;
      reg_write(REG_MIG_REGION, 32'h0004_4444);
      reg_write(REG_OCC_SEL, 32'd7);
      model.cpl_hold = 1;
      for (int i = 0; i < 5; i++)
        send(i % 2, unit_addr({4'hA, 15'(i)}, i, i, 0, i % 2), 4'd0, 3'd1, 1'b1, 1'b0);
      wait_sent(400);
      wait_taken(5, 400);
      pulse_reset(0, 1, 3, 0.0, 5.0, 0.0);
      model.cpl_hold = 0;
      wait_ready(400, "rst_mc_n in the AHB test");
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL after rst_mc_n");
      reg_expect(REG_HOT, 32'hFFFF_FFFF, 32'h0001_2345, "HOT after rst_mc_n");
      reg_expect(REG_HASH0 + 12'd24, 32'hFFFF_FFFF, 32'h40, "HASH6 after rst_mc_n");
      reg_expect(REG_MIG_REGION, 32'hFFFF_FFFF, 32'h0004_4444, "MIG_REGION after rst_mc_n");
      reg_expect(REG_OCC_SEL, 32'hFFFF_FFFF, 32'd7, "OCC_SEL after rst_mc_n");
      reg_expect(REG_TABLE_SEL, 32'hFFFF_FFFF, 32'({2'd3, 8'd200}), "TABLE_SEL after rst_mc_n");
      reg_read(REG_STATUS, st);
      if (int'(st[23:16]) != n)
        fail("free-frame count changed by rst_mc_n");

      // LOST is write-one-to-clear, bit by bit
      reg_expect(REG_LOST, 32'hFFFF_FFFF, 32'd5, "LOST after five held requests");
      reg_write(REG_LOST, 32'h0000_0002);
      reg_expect(REG_LOST, 32'hFFFF_FFFF, 32'd5, "LOST after clearing a zero bit");
      tags.push_back(ahb_post(1, 1, REG_LOST, 3'd2, 2'b10, 32'h0000_0001));
      tags.push_back(ahb_post(1, 0, REG_LOST, 3'd2, 2'b10, 0));
      ahb_wait(tags[0], r);
      ahb_wait(tags[1], r);
      tags.delete();
      if (r.err || r.rdata != 32'd4)
        fail($sformatf("LOST read right behind a write of 1 returns %h, 4 expected", r.rdata));
      reg_expect(REG_LOST, 32'hFFFF_FFFF, 32'd4, "LOST after clearing bit 0");
      reg_write(REG_LOST, 32'hFFFF_FFFF);
      reg_expect(REG_LOST, 32'hFFFF_FFFF, 32'd0, "LOST after clearing");

      // a TABLE_DATA write whose wait states are cut by rst_fab_n gets ERROR
      held = ahb_post(1, 1, REG_TABLE_DATA, 3'd2, 2'b10, 32'h8123_4567);
      wait_table_phase();
      vif.rst_fab_n = 0;
      ahb_wait(held, r);
      if (!r.err)
        fail("TABLE_DATA write cut by rst_fab_n got OKAY");

      // transfers taken while vif.rst_fab_n is asserted: ERROR, behind another slave's wait states
      cycles(3);
      for (int i = 0; i < 6; i++) begin
        tags.push_back(ahb_post(0, 1, 12'h010, 3'd2, 2'b10, 0));
        tags.push_back(ahb_post(1, 1, REG_HOT, 3'd2, 2'b10, 32'h0000_0099));
        tags.push_back(ahb_post(1, i % 2, REG_CTRL, 3'd2, 2'b10, 32'h7));
      end
      foreach (tags[i]) begin
        ahb_wait(tags[i], r);
        if (i % 3 != 0 && !r.err)
          fail("transfer taken during rst_fab_n got OKAY");
      end
      tags.delete();
      #(vif.fab_period / 3.0);
      vif.rst_fab_n = 1;

      // and during the table sweep
      cycles(20);
      for (int i = 0; i < 10; i++) begin
        ahb_raw(1, 1, REG_HOT, 3'd2, 2'b10, 32'h0000_0055, r);
        if (!r.err && vif.rel_active && vif.rel_edges < 256)
          fail("write during the table sweep got OKAY");
      end
      wait_ready(400, "rst_fab_n in the AHB test");
      reg_expect(REG_HOT, 32'hFFFF_FFFF, 32'h40, "HOT after rst_fab_n");
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after rst_fab_n");
      reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_fab_n");
      model.hash[6] = 32'h2;

      // and a TABLE_DATA read
      held = ahb_post(1, 0, REG_TABLE_DATA, 3'd2, 2'b10, 0);
      wait_table_phase();
      vif.rst_fab_n = 0;
      ahb_wait(held, r);
      if (!r.err)
        fail("TABLE_DATA read cut by rst_fab_n got OKAY");
      cycles(4);
      #(vif.fab_period / 3.0);
      vif.rst_fab_n = 1;
      wait_ready(400, "rst_fab_n cutting a TABLE_DATA read");
      reg_expect(REG_OCC, 32'hFFFF_FFFF, 32'h0, "OCC after rst_fab_n");
      reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h4D49_4C56, "ID after rst_fab_n");
    endtask

    // Returns a quarter cycle into the first data cycle of a TABLE_DATA transfer
    task wait_table_phase();
      int n;
      n = 0;
      while (1) begin
        @(negedge vif.clk_fab);
        if (vif.ahb_hsel && vif.ahb_hready && vif.ahb_htrans[1] && vif.ahb_haddr == REG_TABLE_DATA)
          break;
        n++;
        if (n > 100)
          fail("TABLE_DATA transfer never reached its address phase");
      end
      @(posedge vif.clk_fab);
      #(vif.fab_period / 4.0);
    endtask

    // ---------------------------------------------------------------------
    // order: where requests meet
    // ---------------------------------------------------------------------
    task test_order();
      ilv_mig      ma;
      ilv_mig      mt;
      ilv_mig      mq;
      ilv_mig      mx;
      logic [18:0] t1;
      logic [18:0] t2;
      logic [18:0] t3;
      logic [18:0] ra;
      logic [18:0] rb;
      logic [18:0] u;
      logic [31:0] v;
      logic [31:0] d0;
      logic [31:0] d1;
      ahb_res_t    r;

      set_pool(2);
      reg_write(REG_CTRL, 32'h4);

      // both lanes on one address in the same cycle
      for (int i = 0; i < 300; i++) begin
        logic [39:0] a;
        a = {pool_region($urandom_range(31), 0), 9'($urandom), 4'($urandom), 3'($urandom), 5'b0};
        send(0, a, 4'($urandom_range(1)), 3'($urandom_range(1)), 1'b1, 1'b0);
        send(1, a, 4'($urandom_range(1)), 3'($urandom_range(1)), 1'b1, 1'b0);
      end
      wait_sent(4000);
      drain_all(4000);

      // a set with one invalid way: three mapped regions
      t1 = {11'h011, 8'h55};
      t2 = {11'h012, 8'h55};
      t3 = {11'h013, 8'h55};
      map_region(t1, 0, 5'd4, 15'h0010);
      map_region(t2, 1, 5'd4, 15'h0011);
      map_region(t3, 3, 5'd4, 15'h0012);
      model.pool.push_back(t1);
      model.pool.push_back(t2);
      ra = {11'h021, 8'h55};
      rb = {11'h022, 8'h55};
      model.pool.push_back(ra);
      push_frame(5'd2, 15'h0801);
      push_frame(5'd10, 15'h0802);
      push_frame(5'd13, 15'h0803);
      reg_read(REG_DONE, d0);

      traffic(1, 60, 50);
      migrate(ra, 5'd2, 1, 1, ma);
      model.chase_mig = ma.id;
      model.gen_mode[1] = 4;
      migrate(rb, 5'd10, 1, 0, mx);
      migrate(t1, 5'd13, 1, 1, mt);

      // TABLE_DATA writes against migrations of the set
      lanes_idle();
      cycles(30);
      table_write(8'h55, 2, 32'h8000_0000, 1);
      reg_write(REG_TABLE_SEL, 32'({2'd2, 8'h55}));
      ahb_raw(1, 0, REG_TABLE_DATA, 3'd2, 2'b10, 0, r);
      if (r.err || r.rdata != 0)
        fail($sformatf("set 0x55 way 2 reads %h (ERROR %0d) after a refused write", r.rdata, r.err));
      table_write(8'h56, 2, {1'b1, 11'h033, 5'd4, 15'h0013}, 0);
      table_write(8'h56, 2, 32'h0, 0);

      // commands against the tracker and the roles of pseudo-channels
      migrate(ra, 5'd10, 1, 0, mx);
      migrate(pool_region(2, 1), 5'd13, 1, 0, mx);
      push_frame(5'd21, 15'h0804);
      migrate(pool_region(8, 1), 5'd21, 1, 0, mx);
      migrate(pool_region(8, 1), 5'd12, 1, 0, mx);
      migrate(pool_region(8, 1), 5'd30, 1, 0, mx);
      migrate(pool_region(8, 1), 5'd2, 1, 0, mx);
      reg_read(REG_DONE, d1);
      if (d1 != d0)
        fail($sformatf("DONE %h changed by refusals that are not admission refusals (was %h)", d1, d0));

      // the controller's own choice: pc 21 is on the list but is a source; pc 10 is the only candidate
      migrate(pool_region(24, 1), 5'd0, 0, 1, mq);
      if (mq.new_pc != 5'd10)
        fail($sformatf("migration controller chose pc %0d, only pc 10 passes", mq.new_pc));

      // a command while the controller starts another waits for it
      push_frame(5'd31, 15'h0805);
      push_frame(5'd25, 15'h0806);
      begin
        ilv_mig m1;
        ilv_mig m2;
        logic [31:0] st;
        m1 = model.add_migration(pool_region(11, 0), 5'd31, 1);
        m2 = model.add_migration(pool_region(16, 0), 5'd25, 1);
        reg_write(REG_MIG_REGION, {13'b0, m1.region});
        reg_write(REG_MIG_CMD, 32'h8000_001F);
        reg_write(REG_MIG_REGION, {13'b0, m2.region});
        reg_write(REG_MIG_CMD, 32'h8000_0019);
        cycles(40);
        reg_read(REG_STATUS, st);
        if (st[3])
          fail("a command right behind another was refused");
        m1.state = 1;
        m2.state = 1;
        find_entry(m1);
        find_entry(m2);
      end

      // a table write against lookups of the same region
      u = {11'h044, 8'h66};
      traffic(1, 60, 50);
      for (int i = 0; i < 200; i++)
        send(i % 2, {u, 9'($urandom), 4'($urandom), 2'b0, 1'(i % 2), 5'b0}, 4'($urandom_range(1)), 3'd1, 1'b1, 1'b0);
      cycles(60);
      table_write(8'h66, 1, {1'b1, 11'h044, 5'd6, 15'h0020}, 0);
      for (int i = 0; i < 200; i++)
        send(i % 2, {u, 9'($urandom), 4'($urandom), 2'b0, 1'(i % 2), 5'b0}, 4'($urandom_range(1)), 3'd1, 1'b1, 1'b0);
      wait_sent(4000);
      cycles(2000);

      // beats the block must drop: lines with no read outstanding and the other epoch
      lanes_idle();
      reg_write(REG_CTRL, 32'h0);
      cycles(600);
      for (int i = 0; i < 64; i++)
        model.inject_q.push_back(inject_t'{{2'b10, 1'($urandom), 5'b0, 4'($urandom)}, 3'($urandom), $urandom});
      cycles(400);
      reg_write(REG_CTRL, 32'h4);
      traffic(1, 60, 50);
      model.gen_mode[1] = 4;
      model.cprd_mangle = 1;
      begin
        int s0;
        int d0;
        int s1;
        int d1;
        read_ptr(ma, s0, d0);
        cycles(8000);
        read_ptr(ma, s1, d1);
        note($sformatf("foreign cprd beats: completed pointer of region %h moved from %0d to %0d", ra, d0, d1));
        if (d1 < d0 + 4)
          fail($sformatf("copy of region %h stalled with foreign beats on cprd: completed pointer %0d, then %0d", ra, d0, d1));
      end
      full_line_beats();

      // T6: both lanes keep the next chunk to start busy, so the copy-start wait runs out
      t6_front(ma, 6);

      // Both lanes chase the copy front of each migration in turn
      foreach (model.migs[i])
        if (model.migs[i].state == 1) begin
          model.chase_mig = model.migs[i].id;
          traffic(4, 60, 50);
          cycles(1600);
        end
      model.chase_mig = ma.id;
      model.cprd_mangle = 0;
      lanes_idle();
      begin
        int lost;
        drain_lanes(4000, lost);
      end
      read_back(ra, 800);
      read_back(t1, 400);
      lanes_idle();
      fill_tracker();
      retire_under_stream();
    endtask

    // With cpwr stopped, lines that hold all their read data wait for their writes. A beat of the
    // current epoch sent to such a line must be dropped, or its data would leave in the write.
    task full_line_beats();
      int n;
      model.cpwr_ready_pct = 0;
      cycles(400);
      model.injected_full = 0;
      model.inject_full = 1;
      n = 0;
      while (model.injected_full < 6 && n < 400) begin
        cycles(1);
        n++;
      end
      model.inject_full = 0;
      cycles(100);
      model.cpwr_ready_pct = 100;
      note($sformatf("current-epoch beats sent to %0d full lines with cpwr stopped", model.injected_full));
      if (model.injected_full == 0)
        fail("no copy line held all its data with cpwr stopped, so no current-epoch beat was sent to a full line");
    endtask

    // A retirement that waits for stale lookups of lane 0 ends while lane 1 streams requests of the
    // retired region, so lane 1 moves a request of that region into I3 in the cycle the entry is freed.
    // Five migrations held at seven chunks in flight keep entries 0 to 4, and the retiring one sits
    // in entry 5.
    task retire_under_stream();
      ilv_mig          held [5];
      ilv_mig          extra [2];
      ilv_mig          m;
      logic [31:0]     v;
      int              s;
      int              d;
      int              n;
      int              still;
      int              lost;
      longint unsigned acc;

      // Copy requests taken before the reset still complete, so they are drained ahead of the
      // new migrations, whose destinations they could otherwise count against.
      pulse_reset(1, 0, $urandom_range(7), 5.0, 0.0, 0.0);
      wait_ready(400, "rst_fab_n ahead of the retirement under a stream");
      drain_all(8000);
      done_known = 0;
      model.ctrl_cap = 1000;
      reg_write(REG_PACE, 32'h0030_00FF);
      reg_write(REG_CTRL, 32'h4);

      // five migrations into controller 3, whose completions are held, then the one that retires
      model.cpl_hold_k[3] = 1;
      for (int i = 0; i < 5; i++) begin
        push_frame(5'(24 + i), 15'(16'h0E00 + i));
        migrate(pool_region(8 + i, 0), 5'(24 + i), 1, 1, held[i]);
      end
      push_frame(5'd16, 15'h0E10);
      migrate(pool_region(1, 0), 5'd16, 1, 1, m);
      if (m.entry != 5)
        fail($sformatf("retirement under a stream: region %h took tracker entry %0d, entry 5 expected", m.region, m.entry));

      // hold the completions of the last chunk
      n = 0;
      while (!m.rd_seen[511]) begin
        if (m.rd_seen[500]) begin
          cycles(1);
          n++;
        end else begin
          cycles(500);
          n += 500;
        end
        if (n > 120000)
          fail($sformatf("retirement under a stream: chunk 511 of region %h not started after %0d cycles", m.region, n));
      end
      model.cpl_hold_k[2] = 1;
      n = 0;
      while (!(m.wr_chunk_valid && m.wr_chunk == 511 && m.wr_mask == 16'hFFFF)) begin
        cycles(1);
        n++;
        if (n > 20000)
          fail("retirement under a stream: writes of chunk 511 never all taken");
      end
      cycles(100);
      if (m.chunks_done == 512)
        fail("retirement under a stream: chunk 511 completed while its completions were held");
      for (int i = 0; i < 5; i++) begin
        read_ptr(held[i], s, d);
        if (s != 7 || d != 0)
          fail($sformatf("retirement under a stream: held migration of region %h shows started %0d, completed %0d, 7 and 0 expected",
                         held[i].region, s, d));
      end

      // lane 0 stalls behind controller 1 with lookups in I2 and I3
      model.egr_hold[1] = 1;
      for (int i = 0; i < 128; i++)
        send(0, unit_addr(pool_region(13, 0), $urandom_range(511), $urandom_range(15), 0, 0), 4'd0, 3'd0, 1'b1, 1'b1);
      n = 0;
      still = 0;
      acc = 0;
      while (still < 40) begin
        cycles(1);
        if (model.accepted[0] == acc && vif.req0_valid)
          still++;
        else
          still = 0;
        acc = model.accepted[0];
        n++;
        if (n > 4000)
          fail("retirement under a stream: lane 0 never stalled behind the stopped controller");
      end

      // the last chunk completes and the table is written while lane 0 still holds its lookups
      model.cpl_hold_k[2] = 0;
      n = 0;
      d = 0;
      while (d < 512) begin
        cycles(8);
        read_ptr(m, s, d);
        n++;
        if (n > 200)
          fail($sformatf("retirement under a stream: completed pointer of region %h stays at %0d", m.region, d));
      end
      cycles(40);

      // lane 1 streams 32 B requests to chunk 0 of the region, then lane 0 is let go
      model.chase_mig = m.id;
      model.front_chunk = 0;
      model.gen_beats[1] = 0;
      model.gen_write_pct[1] = 50;
      model.gen_rate[1] = 100;
      model.gen_mode[1] = 5;
      cycles(40);
      reg_write(REG_TRACK_SEL, 32'(m.entry));
      reg_read(REG_TRACK_INFO, v);
      if (v[30:28] != 3'd2)
        fail($sformatf("retirement under a stream: TRACK_INFO %h, the entry is not retiring while lane 0 holds lookups older than its table write", v));
      model.egr_hold[1] = 0;
      cycles(150);
      model.gen_mode[1] = 0;
      model.gen_beats[1] = 1;
      wait_sent(4000);
      drain_lanes(4000, lost);
      poll_retire();
      if (done_known != 1)
        fail($sformatf("retirement under a stream: %0d retirements seen, one expected", done_known));
      reg_read(REG_STATUS, v);
      if (v[13:8] != 5)
        fail($sformatf("retirement under a stream: STATUS %h, five entries in use expected", v));

      // Two more migrations take entries 5 and 6. Requests of both lanes to a completed chunk of
      // the second one reach I3 by moving up from I2, and go to its new place from there.
      push_frame(5'd17, 15'h0E11);
      migrate(pool_region(2, 0), 5'd17, 1, 1, extra[0]);
      push_frame(5'd18, 15'h0E12);
      migrate(pool_region(3, 0), 5'd18, 1, 1, extra[1]);
      if (extra[1].entry != 6)
        fail($sformatf("retirement under a stream: region %h took tracker entry %0d, entry 6 expected", extra[1].region, extra[1].entry));
      wait_done_ptr(extra[1], 2, "migration in entry 6");
      for (int i = 0; i < 64; i++)
        send(i % 2, unit_addr(extra[1].region, i % 2, $urandom_range(15), $urandom_range(1), i % 2), 4'($urandom_range(1)), 3'd1, 1'b1, 1'b1);
      wait_sent(2000);
      drain_lanes(4000, lost);

      // let the held migrations finish their chunks with the copy stopped
      reg_write(REG_CTRL, 32'h0);
      model.cpl_hold_k[3] = 0;
      drain_all(8000);
      model.ctrl_cap = 48;
    endtask

    // With the copy paused, stream lane 0 at chunk s, then let the engine start it. The stream is
    // of 32 B requests at 30 %, so that the old pc keeps time for copy reads and the lane-first
    // staging queue never fills.
    task t6_front(input ilv_mig m, input int rounds);
      int s;
      int d;
      int c;
      int n;
      model.front_hits = 0;
      model.front_gap = 1000;
      for (int i = 0; i < rounds; i++) begin
        reg_write(REG_CTRL, 32'h0);
        cycles(20);
        read_ptr(m, s, d);
        c = s;
        model.chase_mig = m.id;
        model.front_chunk = c;
        model.gen_beats[0] = 0;
        traffic(5, 30, 50);
        model.gen_mode[1] = 0;
        cycles(40);
        model.front_after = 0;
        model.front_resume = model.fab_cycle;
        reg_write(REG_CTRL, 32'h4);
        n = 0;
        while (!m.rd_seen[c]) begin
          cycles(1);
          n++;
          if (n > 5000)
            fail($sformatf("T6: chunk %0d never started", c));
        end
        traffic(0, 0, 0);
        note($sformatf("T6: chunk %0d started %0d cycles after the copy resumed, %0d requests for it taken at the old place after the resume",
                       c, n, model.front_after));
        while (d <= c) begin
          cycles(32);
          read_ptr(m, s, d);
          n++;
          if (n > 20000)
            fail("T6: the started chunk never completed");
        end
        wait_sent(4000);
      end
      model.gen_beats[0] = 1;
      // How often the race happened depends on the start decision's timing, so it is reported and not judged
      $display("FIGURE t6_close_starts %0d", model.front_hits);
      note($sformatf("T6: %0d of %0d chunk starts had a request taken at the old place within 40 cycles before their first copy read, %0d cycles at the closest",
                     model.front_hits, rounds, model.front_gap));
    endtask

    // Sixteen tracker entries: with every other rule met, the seventeenth command is refused
    task fill_tracker();
      logic [31:0] st;
      ilv_mig      m;
      int          entries;
      int          k;
      int          p;
      logic [18:0] r;
      reg_write(REG_CTRL, 32'h0);
      cycles(200);
      reg_read(REG_STATUS, st);
      entries = int'(st[13:8]);
      k = 0;
      p = 0;
      while (entries <= 16) begin
        while (p < 32 && (p[4:3] == 2'b01 || model.pc_busy(5'(p)) || model.frame_for(5'(p))))
          p++;
        if (p >= 32)
          fail($sformatf("tracker fill: no free target left with %0d entries in use", entries));
        r = {4'hD, 3'(k), 7'(k), 5'd11};
        push_frame(5'(p), 15'(16'h0B00 + k));
        if (!model.command_ok(r, 5'(p)))
          fail($sformatf("tracker fill: command of region %h to pc %0d breaks a rule other than the entry count", r, p));
        migrate(r, 5'(p), 1, entries < 16, m);
        if (entries == 16)
          note($sformatf("tracker fill: region %h to pc %0d refused with 16 entries in use", r, p));
        entries++;
        k++;
        p++;
      end
      reg_read(REG_STATUS, st);
      if (st[13:8] != 16)
        fail($sformatf("tracker fill: STATUS %h, 16 entries in use expected", st));
      for (int e = 0; e < 64; e++) begin
        logic [31:0] v;
        reg_write(REG_TRACK_SEL, 32'(e));
        reg_read(REG_TRACK_INFO, v);
        if ((e < 16) != (v[30:28] == 3'd1))
          fail($sformatf("tracker fill: TRACK_INFO of entry %0d reads %h", e, v));
        reg_read(REG_TRACK_PTR, v);
        if (e >= 16 && v != 0)
          fail($sformatf("tracker fill: TRACK_PTR of entry %0d reads %h, beyond the tracker", e, v));
      end
      sixteen_copies();
    endtask

    // Sixteen destinations at PACE 4: one period paces at most four of them
    task sixteen_copies();
      longint unsigned w0 [32];
      longint unsigned total;
      int s;
      int d;
      int n;
      reg_write(REG_PACE, 32'h0030_0004);
      for (int q = 0; q < 32; q++)
        w0[q] = model.copy_wr_by_pc[q];
      reg_write(REG_CTRL, 32'h4);
      cycles(4096);
      total = 0;
      for (int q = 0; q < 32; q++) begin
        longint unsigned dq;
        dq = model.copy_wr_by_pc[q] - w0[q];
        total += dq;
        if (dq > 4 * 18)
          flag("pace", $sformatf("%0d copy writes into pc %0d in 16 periods at PACE 4", dq, q));
      end
      $display("FIGURE copy_writes_16_destinations_pace4 %0d", total);
      note($sformatf("sixteen migrations at PACE 4: %0d copy writes in 4096 cycles", total));
      if (total > 16 * 18)
        flag("pace", $sformatf("%0d copy writes in 16 periods at PACE 4 with 16 destinations, at most four destinations a period", total));
      if (total < 32)
        flag("pace", $sformatf("only %0d copy writes in 16 periods with 16 migrations", total));

      // Reads of every migration below its started pointer, on both lanes
      n = 0;
      foreach (model.migs[i])
        if (model.migs[i].state == 1) begin
          read_ptr(model.migs[i], s, d);
          for (int c = 0; c < s && c < 12; c++) begin
            send(n % 2, unit_addr(model.migs[i].region, c, $urandom_range(15), $urandom_range(1), n % 2), 4'd0, 3'd1, 1'b1, 1'b1);
            n++;
          end
        end
      wait_sent(20000);

      // Both lanes chase the copy front of each migration in turn
      reg_write(REG_PACE, 32'h0030_0040);
      for (int r = 0; r < 2; r++)
        foreach (model.migs[i])
          if (model.migs[i].state == 1) begin
            model.chase_mig = model.migs[i].id;
            traffic(4, 60, 50);
            cycles(150);
          end
      lanes_idle();
      wait_sent(20000);
      foreach (model.migs[i])
        if (model.migs[i].state == 1)
          read_ptr(model.migs[i], s, d);
      reg_write(REG_CTRL, 32'h0);
      note($sformatf("sixteen migrations: %0d reads below the started pointers", n));
    endtask

    // ---------------------------------------------------------------------
    // stress: back-pressure on every port, two migrations chased by traffic
    // ---------------------------------------------------------------------
    task test_stress();
      ilv_mig m1;
      ilv_mig m2;
      int     lost;
      set_pool(2);
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_0040);
      model.egr_ready_pct = 70;
      model.cpwr_ready_pct = 60;
      model.cprd_delay = 35;
      start_random_migration(m1);
      start_random_migration(m2);
      if (m1 == null || m2 == null)
        fail("stress: no migration could start");
      model.chase_mig = m1.id;
      traffic(1, 90, 50);
      model.gen_mode[1] = 4;
      for (int i = 0; i < 12; i++) begin
        cycles(2500);
        poll_retire();
        model.chase_mig = (i % 2) ? m1.id : m2.id;
        model.egr_ready_pct = 50 + $urandom_range(50);
        model.cpwr_ready_pct = 40 + $urandom_range(60);
      end
      lanes_idle();
      model.egr_ready_pct = 100;
      model.cpwr_ready_pct = 100;
      drain_lanes(6000, lost);
      read_back(m1.region, 600);
      read_back(m2.region, 600);
      drain_lanes(6000, lost);
    endtask

    // One request alone on each lane to each of the 32 pcs, each offer timed
    task alone_pass();
      model.alone_clear();
      model.alone_probe = 1;
      for (int l = 0; l < 2; l++)
        for (int p = 0; p < 32; p++) begin
          send(l, unit_addr(pool_region(p, 0), $urandom_range(511), $urandom_range(15), 0, l),
               4'($urandom_range(1)), 3'd1, 1'b1, 1'b1);
          wait_sent(100);
          cycles(40);
        end
      model.alone_probe = 0;
      for (int l = 0; l < 2; l++)
        for (int k = 0; k < 4; k++)
          if (model.offer_n[l][k] != 8)
            flag("latency", $sformatf("lane %0d to controller %0d: %0d egress offers timed of 8 requests",
                                      l, k, model.offer_n[l][k]));
    endtask

    // ---------------------------------------------------------------------
    // hash: programmed masks and every descriptor field, then the copy-start wait and copies from every pc
    // ---------------------------------------------------------------------
    task test_hash();
      ilv_mig m;
      logic [31:0] st;
      set_pool(2);

      // Latency of a request alone, on each lane to every pc, at the rated clocks
      model.lat_min = 64'hFFFF_FFFF;
      model.lat_max = 0;
      alone_pass();
      $display("FIGURE latency_min_cycles %0d", model.lat_min);
      $display("FIGURE latency_max_cycles %0d", model.lat_max);
      note($sformatf("accept to egress offer at most %0d ps", model.offer_ps_max));

      // Again with clk_mc at 0.1 ns, which times the FIFO write from the egress offer
      begin
        real rated_mc;
        rated_mc = vif.mc_period;
        vif.mc_period = 0.1;
        cycles(4);
        alone_pass();
        vif.mc_period = rated_mc;
        cycles(4);
      end
      $display("FIGURE accept_to_fifo_write_cycles %0d", model.fifo_write_max);
      for (int l = 0; l < 2; l++)
        for (int k = 0; k < 4; k++)
          if (model.fifo_write_n[l][k] != 8)
            flag("fifo_write_latency", $sformatf("lane %0d to controller %0d: %0d FIFO writes timed of 8 requests",
                                                 l, k, model.fifo_write_n[l][k]));

      for (int it = 0; it < 4; it++) begin
        lanes_idle();
        drain_all(4000);
        for (int i = 0; i < 7; i++) begin
          logic [31:0] x;
          x = $urandom;
          if (it == 0)
            x = 32'h1 << $urandom_range(31);
          reg_write(REG_HASH0 + 12'(4 * i), x);
          model.hash[i] = x;
        end
        model.logical.delete();
        model.mem_clear = 1;
        for (int l = 0; l < 2; l++) begin
          model.gen_random_fields[l] = 1;
          model.gen_check[l] = 0;
        end
        traffic(1, 100, 50);
        cycles(3000);
      end
      lanes_idle();
      drain_all(4000);

      // a request that crosses 256 B keeps its address
      for (int i = 0; i < 40; i++) begin
        logic [39:0] a;
        a = {pool_region($urandom_range(31), 0), 9'($urandom), 4'($urandom), 3'($urandom_range(4, 7)), 5'($urandom)};
        send(i % 2, a, 4'($urandom_range(3)), 3'd7, 1'b1, 1'b0);
      end
      wait_sent(2000);
      drain_all(4000);

      // migration needs the pc masks on region bits
      for (int i = 0; i < 7; i++) begin
        model.hash[i] = (i < 5) ? (32'h1 << (13 + i)) : 32'hFFFF_FFFF;
        reg_write(REG_HASH0 + 12'(4 * i), model.hash[i]);
      end
      reg_write(REG_CTRL, 32'h4);
      push_frame(5'd20, 15'h0901);
      model.hash[2] = 32'h1000 | (32'h1 << 15);
      reg_write(REG_HASH0 + 12'd8, model.hash[2]);
      migrate(pool_region(3, 0), 5'd20, 1, 0, m);
      model.hash[2] = 32'h1 << 15;
      reg_write(REG_HASH0 + 12'd8, model.hash[2]);
      model.hash[0] = 32'h0000_0001 | (32'h1 << 13);
      reg_write(REG_HASH0, model.hash[0]);
      migrate(pool_region(3, 0), 5'd20, 1, 0, m);
      model.hash[0] = 32'h1 << 13;
      reg_write(REG_HASH0, model.hash[0]);
      migrate(pool_region(3, 0), 5'd20, 1, 1, m);
      for (int l = 0; l < 2; l++) begin
        model.gen_random_fields[l] = 0;
        model.gen_check[l] = 1;
      end
      model.logical.delete();
      model.mem_clear = 1;
      model.chase_mig = m.id;
      traffic(1, 80, 50);
      model.gen_mode[1] = 4;
      cycles(6000);
      lanes_idle();

      // copy-start wait and copy completions of every pc, each from a fresh fabric side
      begin
        longint unsigned b_zero;
        longint unsigned b_moved;
        longint unsigned t_zero;
        longint unsigned t_moved;
        int              lost;
        drain_lanes(8000, lost);
        reg_write(REG_CTRL, 32'h0);
        drain_all(8000);
        pulse_reset(1, 0, $urandom_range(7), 5.0, 0.0, 0.0);
        wait_ready(400, "rst_fab_n ahead of the copy-start wait");
        start_delay(0, b_zero, b_moved, m);
        reg_write(REG_CTRL, 32'h0);
        drain_all(8000);
        pulse_reset(1, 0, $urandom_range(7), 5.0, 0.0, 0.0);
        wait_ready(400, "rst_fab_n ahead of the copy-start wait");
        start_delay(1, t_zero, t_moved, m);
        note($sformatf("copy-start wait: s moved %0d to %0d cycles after the copy was enabled with no lane request, %0d to %0d with one held",
                       b_zero + 1, b_moved, t_zero + 1, t_moved));
        $display("FIGURE copy_start_wait_cycles %0d", t_moved - b_moved);
        if (model.accept_gap[0] > 3)
          flag("start_wait", $sformatf("copy-start wait: lane 0 left a gap of %0d cycles in its stream to chunk 0", model.accept_gap[0]));
        if (t_moved != 0 && t_zero >= b_moved + 34)
          flag("start_wait", $sformatf("chunk 0 of region %h started more than 33 cycles later than with no lane request (%0d to %0d cycles, against %0d to %0d)",
                                       m.region, t_zero + 1, t_moved, b_zero + 1, b_moved));
        if (t_moved != 0 && t_moved <= b_zero + 28)
          flag("start_wait", $sformatf("chunk 0 of region %h started less than 28 cycles later than with no lane request, while a lane held a request for it",
                                       m.region));
        traffic(0, 0, 0);
        model.gen_beats[0] = 1;
        wait_done_ptr(m, 1, "copy-start wait");
        wait_sent(4000);
        copy_every_pc(m);
      end
    endtask

    // Migration of pc 0 into pc 16 with the copy stopped, then the copy enabled. With stream set,
    // lane 0 asks for chunk 0 every three cycles, so that a request for it is always in I0 to I3.
    // Returns the cycles after the enable at which TRACK_PTR last read s = 0 and first read s = 1.
    task start_delay(input bit stream, output longint unsigned last_zero, output longint unsigned moved, output ilv_mig m);
      int              tags [$];
      longint unsigned t0;
      ahb_res_t        r;
      push_frame(5'd16, 15'h0C00);
      migrate(pool_region(0, 0), 5'd16, 1, 1, m);
      reg_write(REG_TRACK_SEL, 32'(m.entry));
      if (stream) begin
        model.chase_mig = m.id;
        model.front_chunk = 0;
        model.gen_period = 3;
        model.gen_beats[0] = 0;
        model.gen_write_pct[0] = 50;
        model.gen_rate[0] = 100;
        model.gen_mode[1] = 0;
        model.gen_mode[0] = 6;
        cycles(30);
        model.accept_gap[0] = 0;
      end
      tags.push_back(ahb_post(1, 1, REG_CTRL, 3'd2, 2'b10, 32'h4));
      for (int i = 0; i < 60; i++)
        tags.push_back(ahb_post(1, 0, REG_TRACK_PTR, 3'd2, 2'b10, 0));
      ahb_wait(tags[0], r);
      t0 = r.cycle;
      last_zero = 0;
      moved = 0;
      for (int i = 1; i < tags.size(); i++) begin
        ahb_wait(tags[i], r);
        if (r.err)
          fail("TRACK_PTR read got ERROR");
        if (r.rdata[25:16] == 0)
          last_zero = r.cycle - t0;
        else if (moved == 0)
          moved = r.cycle - t0;
      end
      if (moved == 0 || last_zero > moved)
        flag("start_wait", $sformatf("chunk 0 of region %h not started %0d cycles after the copy was enabled%s",
                                     m.region, last_zero, stream ? ", with a lane request for it held in I0 to I3" : ""));
    endtask

    // Sources 0 to 15 copy into pcs 16 to 31 until each has completed a chunk. With the copy stopped
    // and every request completed, each completed pointer must equal the chunks whose writes came
    // back, and OCC must read 0 in every pc.
    task copy_every_pc(input ilv_mig first);
      ilv_mig      m [16];
      int          s;
      int          d;
      int          n;
      logic [31:0] v;
      m[0] = first;
      reg_write(REG_PACE, 32'h0030_00FF);
      for (int p = 1; p < 16; p++) begin
        push_frame(5'(p + 16), 15'(16'h0C00 + p));
        migrate(pool_region(p, 0), 5'(p + 16), 1, 1, m[p]);
      end
      // every migration completes a chunk, so every pc has taken at least 16 copy requests
      n = 0;
      for (int p = 0; p < 16; p++) begin
        d = 0;
        while (d < 1) begin
          read_ptr(m[p], s, d);
          if (d < 1) begin
            cycles(200);
            n += 200;
          end
          if (n > 30000)
            fail($sformatf("copy of every pc: region %h has no chunk completed after %0d cycles", m[p].region, n));
        end
      end

      // Completions held while the copy goes on and then stops, then released in short bursts.
      // OCC of every pc must follow the copy requests taken less the completions returned.
      model.ctrl_cap = 1000;
      model.cpl_hold = 1;
      cycles(600);
      reg_write(REG_CTRL, 32'h0);
      for (int b = 0; b < 12; b++) begin
        int last;
        last = -1;
        n = 0;
        while (n < 100 || model.burst_on) begin
          if (model.ctrl_busy != last)
            n = 0;
          last = model.ctrl_busy;
          cycles(1);
          n++;
        end
        if (b == 0) begin
          int total;
          total = 0;
          for (int q = 0; q < 32; q++)
            total += model.copy_out[q];
          note($sformatf("copy of every pc: %0d copy requests held at the controllers before the completions are released", total));
        end
        for (int q = 0; q < 32; q++) begin
          read_occ(q, v);
          if (int'(v[15:8]) != model.copy_out[q] || int'(v[7:0]) != model.copy_out[q]) begin
            flag("copy_count", $sformatf("copy of every pc: OCC of pc %0d reads %h with %0d copy requests outstanding at the controller",
                                         q, v, model.copy_out[q]));
            break;
          end
        end
        model.cpl_hold = 0;
        cycles(3 + $urandom_range(12));
        model.cpl_hold = 1;
      end
      model.cpl_hold = 0;
      model.ctrl_cap = 48;
      n = 0;
      while (model.ctrl_busy > 0 || model.burst_on) begin
        cycles(1);
        n++;
        if (n > 8000)
          fail("copy of every pc: copy requests still outstanding 8000 cycles after the copy stopped");
      end
      cycles(200);
      for (int p = 0; p < 16; p++) begin
        read_ptr(m[p], s, d);
        if (d != m[p].lowest_open())
          flag("copy_count", $sformatf("copy of pc %0d into pc %0d: completed pointer %0d, %0d chunks have all their write completions",
                                       p, p + 16, d, m[p].lowest_open()));
      end
      for (int q = 0; q < 32; q++) begin
        read_occ(q, v);
        if (v[15:0] != 0)
          flag("copy_count", $sformatf("copy of every pc: OCC of pc %0d reads %h with every request completed", q, v));
      end
      s = 512;
      d = 0;
      for (int p = 0; p < 16; p++) begin
        if (m[p].lowest_open() < s)
          s = m[p].lowest_open();
        if (m[p].lowest_open() > d)
          d = m[p].lowest_open();
      end
      note($sformatf("copy of every pc: %0d to %0d chunks completed in each of the 16 migrations", s, d));
    endtask

    // ---------------------------------------------------------------------
    // sampler: automatic migration to the least loaded pc, window counts, admission refusals
    // ---------------------------------------------------------------------
    task test_sampler();
      ilv_mig      m;
      logic [31:0] v;
      logic [31:0] d0;
      logic [31:0] d1;
      int          sum;
      logic [18:0] hot;
      logic [18:0] hot2;

      set_pool(1);

      // window counts of OCC: an odd burst shows whole in one window or split in two
      reg_write(REG_SAMPLE, 32'h0004_0000);
      reg_write(REG_CTRL, 32'h2);
      window_burst(30, 37, sum);
      if (sum != 37)
        flag("occ_window", $sformatf("OCC window counts of pc 30 add up to %0d, 37 requests were sent", sum));
      reg_write(REG_CTRL, 32'h0);

      // automatic migration of a hot region to the least loaded eligible pc
      hot = pool_region(3, 0);
      model.pool.delete();
      model.pool_ns.delete();
      for (int i = 0; i < 2; i++) begin
        model.pool.push_back(hot);
        model.pool_ns.push_back(0);
      end
      for (int i = 0; i < 8; i++) begin
        model.pool.push_back(pool_region(9, 0));
        model.pool_ns.push_back(1);
      end
      for (int i = 0; i < 3; i++) begin
        model.pool.push_back(pool_region(17, 0));
        model.pool_ns.push_back(1);
      end
      model.pool.push_back(pool_region(25, 0));
      model.pool_ns.push_back(1);
      for (int p = 0; p < 32; p += 3) begin
        model.pool.push_back(pool_region(p, 0));
        model.pool_ns.push_back(1);
      end
      push_frame(5'd9, 15'h0A01);
      push_frame(5'd17, 15'h0A02);
      push_frame(5'd25, 15'h0A03);
      reg_write(REG_HOT, 32'd40);
      reg_write(REG_SAMPLE, 32'h0004_0000);
      traffic(1, 100, 50);
      cycles(2500);
      m = model.add_migration(hot, 5'd25, 1);
      m.state = 1;
      reg_write(REG_CTRL, 32'h7);
      begin
        int n;
        logic [31:0] st;
        n = 0;
        st = 0;
        while (st[13:8] == 0) begin
          cycles(64);
          reg_read(REG_STATUS, st);
          n++;
          if (n > 200)
            fail("sampler: hot region never became a migration");
        end
      end
      find_entry(m);
      reg_read(REG_DONE, d0);
      if (d0[31:16] != 0)
        fail($sformatf("sampler: DONE %h shows admission refusals with a large ADMIT", d0));

      // admission refusals, one for each window while the region stays hot
      hot2 = pool_region(4, 0);
      for (int i = 0; i < 3; i++) begin
        model.pool.push_back(hot2);
        model.pool_ns.push_back(0);
      end
      reg_write(REG_ADMIT, 32'h0);
      reg_read(REG_DONE, d0);
      cycles(1024 * 8);
      reg_read(REG_DONE, d1);
      note($sformatf("sampler: %0d admission refusals in 8 windows", d1[31:16] - d0[31:16]));
      if (d1[31:16] - d0[31:16] < 7 || d1[31:16] - d0[31:16] > 9)
        fail($sformatf("sampler: %0d admission refusals in 8 windows, one a window expected", d1[31:16] - d0[31:16]));
      reg_read(REG_STATUS, v);
      if (v[13:8] != 1)
        fail($sformatf("sampler: %0d tracker entries in use, only the first migration expected", v[13:8]));
      lanes_idle();

      // window counts do not depend on sampling
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_ADMIT, 32'h1800);
      window_burst(30, 41, sum);
      if (sum != 41)
        flag("occ_window", $sformatf("OCC window counts of pc 30 add up to %0d with sampling off, 41 requests were sent", sum));
      reg_write(REG_SAMPLE, 32'h0010_0004);
      window_burst(24, 5000, sum, 3'd0, 200);
      if (sum != 5000)
        flag("occ_window", $sformatf("OCC window counts of pc 24 add up to %0d, 5000 requests of 32 B were sent", sum));
      hot_boundary();
    endtask

    // The sample that brings a counter to HOT makes the region a candidate, the one before does not
    task hot_boundary();
      logic [18:0] r;
      logic [31:0] st;
      int          e0;
      int          n;
      ilv_mig      m;
      lanes_idle();
      r = {11'h5A5, 8'hFC};
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_SAMPLE, 32'hFFFF_0000);
      reg_write(REG_HOT, 32'd12);
      reg_write(REG_ADMIT, 32'h1800);
      cycles(1500);
      reg_write(REG_CTRL, 32'h7);
      reg_read(REG_STATUS, st);
      e0 = int'(st[13:8]);
      // Region B shares the set, region C sits in the set that differs in bit 4
      for (int i = 0; i < 18; i++) begin
        logic [18:0] x;
        case (i % 3)
          0: x = r;
          1: x = {11'h3C3, 8'hFC};
          default: x = {11'h1E1, 8'hEC};
        endcase
        send(0, {x, 9'(i), 4'(i), 8'b0}, 4'd1, 3'd0, 1'b0, 1'b1);
        wait_sent(200);
        cycles(8);
      end
      for (int i = 6; i < 11; i++) begin
        send(0, {r, 9'(i), 4'(i), 8'b0}, 4'd1, 3'd0, 1'b0, 1'b1);
        wait_sent(200);
        cycles(8);
      end
      cycles(300);
      reg_read(REG_STATUS, st);
      if (int'(st[13:8]) != e0)
        fail($sformatf("HOT 12: a migration started after 11 samples of region %h (STATUS %h)", r, st));
      m = model.add_migration(r, 5'd0, 0);
      send(0, {r, 9'd11, 4'd11, 8'b0}, 4'd1, 3'd0, 1'b0, 1'b1);
      wait_sent(200);
      n = 0;
      while (int'(st[13:8]) == e0) begin
        cycles(16);
        reg_read(REG_STATUS, st);
        n++;
        if (n > 40)
          fail($sformatf("HOT 12: no migration of region %h after its 12th sample", r));
      end
      m.state = 1;
      find_entry(m);
      model.take_frame(m);
      note($sformatf("HOT 12: region %h became a migration to pc %0d on its 12th sample", r, m.new_pc));
      reg_write(REG_CTRL, 32'h4);
    endtask

    // Send an odd burst to one pc and add up the window counts that OCC shows
    task window_burst(input int pc, input int count, output int sum, input logic [2:0] beats = 3'd1, input int polls = 60);
      logic [31:0] v;
      logic [15:0] last;
      cycles(1200);
      for (int i = 0; i < count; i++)
        send(i % 2, unit_addr(pool_region(pc, 0), $urandom_range(511), $urandom_range(15), 0, i % 2), 4'd1, beats, 1'b1, 1'b1);
      wait_sent(400 + 4 * count);
      last = 0;
      sum = 0;
      for (int i = 0; i < polls; i++) begin
        cycles(50);
        read_occ(pc, v);
        if (v[31:16] != last) begin
          sum += int'(v[31:16]);
          last = v[31:16];
        end
      end
    endtask

    // ---------------------------------------------------------------------
    // flip_read: requests to a chunk between the completed and started pointers
    // ---------------------------------------------------------------------
    task send_tracked(input int l, input logic [39:0] a, input logic [3:0] cmd, output int slot);
      slot = int'((model.next_seq[l] + model.dir_q[l].size()) % 2048);
      model.took_cycle[l][slot] = 0;
      send(l, a, cmd, 3'd1, 1'b1, 1'b1);
    endtask

    function string resp_name(bit err);
      if (err)
        return "ERROR";
      return "OKAY";
    endfunction

    function string cmd_name(bit taken);
      if (taken)
        return "accepted";
      return "refused";
    endfunction

    function bit took(int l, int slot);
      return model.took_cycle[l][slot] != 0;
    endfunction

    task wait_took(input int l, input int slot, input int limit, input string what, output bit ok);
      int n;
      n = 0;
      ok = 1;
      while (!took(l, slot)) begin
        cycles(1);
        n++;
        if (n > limit) begin
          flag("flip_read", $sformatf("%s: not taken by a controller within %0d cycles", what, limit));
          ok = 0;
          return;
        end
      end
    endtask

    task expect_taken(input int l, input int slot, input place_t p, input int latency, input string what);
      bit ok;
      longint unsigned lat;
      wait_took(l, slot, latency > 0 ? latency + 200 : 3000, what, ok);
      if (!ok)
        return;
      lat = model.took_cycle[l][slot] - model.took_acc[l][slot];
      note($sformatf("%s: taken at %s, %0d cycles after acceptance", what, model.place_str(model.took_place[l][slot]), lat));
      if (model.took_place[l][slot] != p)
        flag("flip_read", $sformatf("%s: taken at %s, expected %s", what, model.place_str(model.took_place[l][slot]), model.place_str(p)));
      if (latency > 0 && lat > longint'(latency))
        flag("flip_read", $sformatf("%s: %0d cycles from acceptance to the controller, at most %0d expected", what, lat, latency));
    endtask

    task test_flip_read();
      ilv_mig      m;
      place_t      newp;
      logic [18:0] region;
      int          s;
      int          d;
      int          s2;
      int          d2;
      int          c;
      int          n;
      int          r0;
      int          w0;
      int          r0b;
      int          r0c;
      int          r1;
      int          r1d;
      int          r1s;
      int          o1;
      int          r1n;
      int          x1;
      int          x2;
      int          x3;
      int          x4;
      int          w2;
      int          x5;
      int          lost;
      int          ce;
      int          w3;
      int          r3;
      logic [31:0] tok3;
      logic [39:0] a3;
      logic [39:0] a1;
      logic [39:0] a4;
      logic [39:0] a5;

      region = pool_region(4, 0);
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      model.cprd_delay = 40;
      push_frame(5'd20, 15'h0901);

      // Destination completions held, so d stays at 0 while chunks start. The controller model
      // keeps taking requests meanwhile, so that controller 2 stays open to the lanes.
      model.cpl_hold_k[2] = 1;
      model.ctrl_cap = 1000;
      migrate(region, 5'd20, 1, 1, m);
      newp.pc = 5'd20;
      newp.remap = 1;
      newp.frame = 15'h0901;
      n = 0;
      while (!m.rd_seen[4]) begin
        cycles(1);
        n++;
        if (n > 5000)
          fail("flip_read: chunk 4 never started");
      end
      read_ptr(m, s, d);
      c = 2;
      note($sformatf("flip_read: started pointer %0d, completed pointer %0d, requests to chunk %0d", s, d, c));
      if (!(d <= c && c + 2 < s))
        fail($sformatf("flip_read: chunk %0d not between completed %0d and started %0d less two", c, d, s));

      // Lane 0: a read, a write, a read of another block of its chunk and a read of the written unit
      send_tracked(0, unit_addr(region, c, 1, 0, 0), 4'd0, r0);
      send_tracked(0, unit_addr(region, c, 5, 0, 0), 4'd1, w0);
      send_tracked(0, unit_addr(region, c, 6, 1, 0), 4'd0, r0c);
      send_tracked(0, unit_addr(region, c, 5, 0, 0), 4'd0, r0b);
      expect_taken(0, r0, m.old_place, 40, "read of a started chunk on lane 0");
      expect_taken(0, r0c, m.old_place, 40, "read of another block of the waiting write's chunk");
      cycles(40);

      // Lane 1 with lane 0's write waiting: reads at d and s - 1 and of chunk c, then another command
      send_tracked(1, unit_addr(region, d, 3, 1, 1), 4'd0, r1d);
      send_tracked(1, unit_addr(region, s - 1, 7, 0, 1), 4'd0, r1s);
      send_tracked(1, unit_addr(region, c, 9, 0, 1), 4'd0, r1);
      send_tracked(1, unit_addr(region, c, 9, 1, 1), 4'd2, o1);
      expect_taken(1, r1d, m.old_place, 40, "read of the chunk at d on lane 1");
      expect_taken(1, r1s, m.old_place, 40, "read of the chunk at s - 1 on lane 1");
      expect_taken(1, r1, m.old_place, 40, "read of chunk c on lane 1");

      // Later requests of lane 1 for other chunks pass its waiting command
      a1 = unit_addr(pool_region(5, 0), 7, 2, 0, 1);
      a4 = unit_addr(pool_region(21, 0), 7, 2, 0, 1);
      send_tracked(1, a1, 4'd0, x1);
      send_tracked(1, unit_addr(region, s - 1, 2, 0, 1), 4'd0, x2);
      send_tracked(1, unit_addr(region, 300, 2, 0, 1), 4'd0, x3);
      send_tracked(1, a4, 4'd1, x4);
      expect_taken(1, x1, model.hashed_place(a1), 40, "read of another region passing the waiting command");
      expect_taken(1, x2, m.old_place, 40, "read of another started chunk passing the waiting command");
      expect_taken(1, x3, m.old_place, 40, "read of a chunk not started passing the waiting command");
      expect_taken(1, x4, model.hashed_place(a4), 40, "write to the waiting command's new controller passing it");

      // A second waiting write finds the side buffer taken and holds the lane
      a5 = unit_addr(pool_region(5, 0), 8, 2, 0, 1);
      send_tracked(1, unit_addr(region, s - 1, 4, 1, 1), 4'd1, w2);
      send_tracked(1, a5, 4'd0, x5);

      // Nothing else moves while the completions are held
      cycles(600);
      read_ptr(m, s2, d2);
      if (d2 > c)
        fail($sformatf("flip_read: completed pointer %0d passed chunk %0d with the completions held", d2, c));
      if (took(0, w0))
        flag("flip_write", $sformatf("write of chunk %0d taken at %s while its copy writes wait for completion",
                                     c, model.place_str(model.took_place[0][w0])));
      if (took(0, r0b))
        flag("flip_write", "read behind a waiting write of the same block passed it");
      if (took(1, o1))
        flag("flip_write", $sformatf("command 2 to chunk %0d taken at %s while its copy writes wait for completion",
                                     c, model.place_str(model.took_place[1][o1])));
      if (took(1, w2))
        flag("flip_write", $sformatf("write to chunk %0d taken at %s while its copy writes wait for completion",
                                     s - 1, model.place_str(model.took_place[1][w2])));
      if (took(1, x5))
        flag("flip_write", "request behind a second waiting write passed it with the side buffer taken");

      // Once the chunk flips, the write and everything behind it go to the new place
      model.cpl_hold_k[2] = 0;
      expect_taken(0, w0, newp, 0, "write of chunk c after the release");
      if (took(0, w0) && (!m.done[c] || model.took_cycle[0][w0] < m.done_cycle[c]))
        flag("flip_write", "write of chunk c taken before its chunk's copy writes completed");
      expect_taken(0, r0b, newp, 0, "read behind the write");
      if (took(0, w0) && took(0, r0b) && model.took_cycle[0][r0b] < model.took_cycle[0][w0])
        flag("flip_write", "read behind the write reached a controller first");
      expect_taken(1, o1, newp, 0, "command 2 of chunk c after the release");
      expect_taken(1, w2, newp, 0, "second write after the release");
      expect_taken(1, x5, model.hashed_place(a5), 0, "read behind the second write after the release");
      if (took(1, w2) && (!m.done[s - 1] || model.took_cycle[1][w2] < m.done_cycle[s - 1]))
        flag("flip_write", "second write taken before its chunk's copy writes completed");
      send_tracked(1, unit_addr(region, c, 9, 0, 1), 4'd0, r1n);
      expect_taken(1, r1n, newp, 0, "read of chunk c after the flip");

      // rst_mc_n with a write in the side buffer: s returns to d, so the write goes to the old
      // place ahead of the chunk's new copy reads, and the new place ends up with its data
      model.cpl_hold_k[2] = 1;
      cycles(50);
      read_ptr(m, s, d);
      n = 0;
      while (s < d + 2) begin
        cycles(50);
        read_ptr(m, s, d);
        n++;
        if (n > 200)
          fail($sformatf("flip_read: no chunk started past completed pointer %0d", d));
      end
      ce = d;
      a3 = unit_addr(region, ce, 3, 0, 0);
      send_tracked(0, a3, 4'd1, w3);
      n = 0;
      while (!model.pend_v[0][w3]) begin
        cycles(1);
        n++;
        if (n > 200)
          fail("flip_read: write before rst_mc_n not accepted");
      end
      tok3 = model.pend[0][w3].tokens[0];
      cycles(100);
      if (took(0, w3))
        flag("flip_write", $sformatf("write to chunk %0d taken at %s while its copy writes wait for completion",
                                     ce, model.place_str(model.took_place[0][w3])));
      note($sformatf("flip_read: rst_mc_n with a write to chunk %0d waiting, started %0d, completed %0d", ce, s, d));
      pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0, 0.0);
      model.cpl_hold_k[2] = 0;
      wait_ready(400, "flip_read rst_mc_n");
      expect_taken(0, w3, m.old_place, 0, "write waiting through rst_mc_n");

      // The write was taken after the reset, so its data is known again
      if (took(0, w3))
        model.logical[longint'(a3[39:5])] = tok3;
      n = 0;
      while (!m.done[ce]) begin
        cycles(10);
        n++;
        if (n > 2000)
          fail($sformatf("flip_read: chunk %0d not copied again after rst_mc_n", ce));
      end
      cycles(20);
      send_tracked(0, a3, 4'd0, r3);
      expect_taken(0, r3, newp, 0, "read of the written unit after the new copy");
      $display("FIGURE flip_reads_at_old_place %0d", model.started_reads_old);
      note($sformatf("flip_read: %0d requests passed a waiting one", model.passed_waiting));

      reg_write(REG_CTRL, 32'h0);
      drain_lanes(4000, lost);
      model.ctrl_cap = 48;
    endtask

    // ---------------------------------------------------------------------
    // copy_shuffle: shuffled read beats at the workload's round trip, then rst_mc_n mid-copy
    // ---------------------------------------------------------------------
    task read_back_done(input ilv_mig m);
      int s;
      int d;
      read_ptr(m, s, d);
      note($sformatf("copy_shuffle: reading back %0d chunks of region %h", d, m.region));
      for (int c = 0; c < d; c++)
        for (int b = 0; b < 16; b++)
          send((c + b) % 2, {m.region, 9'(c), 4'(b), 8'b0}, 4'd0, 3'd7, 1'b1, 1'b1);
      wait_sent(d * 16 * 16 + 4000);
    endtask

    // Wait until no copy write is left in the controllers or on cpwr
    task quiet_copy();
      longint unsigned last;
      int still;
      drain_all(20000);
      still = 0;
      last = model.cpwr_beats;
      while (still < 200) begin
        cycles(1);
        if (model.cpwr_beats == last && model.ctrl_busy == 0)
          still++;
        else
          still = 0;
        last = model.cpwr_beats;
      end
    endtask

    task test_copy_shuffle();
      ilv_mig m1;
      ilv_mig m2;
      real    r;
      int     lost;
      longint unsigned bursts;
      longint unsigned beats0;
      int     checked0;

      set_pool(1);
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      model.cprd_delay = 60;
      model.shuffle_cprd = 1;
      model.stale_cprd = 1;
      reg_write(REG_CTRL, 32'h0);
      quiet_copy();
      beats0 = model.cpwr_beats;
      checked0 = model.copy_checked;
      reg_write(REG_CTRL, 32'h4);

      // Two migrations, each from one controller to another. The migration that flip_read
      // leaves from pc 4 to pc 20 is one of them when it comes first in the run, because a
      // third would take a share of the lines.
      m1 = null;
      foreach (model.migs[i])
        if (model.migs[i].state == 1)
          m1 = model.migs[i];
      if (m1 == null) begin
        push_frame(5'd28, 15'h0A01);
        migrate(pool_region(9, 0), 5'd28, 1, 1, m1);
      end
      push_frame(5'd12, 15'h0A02);
      migrate(pool_region(26, 0), 5'd12, 1, 1, m2);

      // One beat a cycle with shuffled beats
      measure_copy(60, 8192, r);
      $display("FIGURE copy_shuffle_beats_per_cycle %.2f", r);
      note($sformatf("copy_shuffle: %.3f beats a cycle, controller round trip %.1f cycles", r, ratio(model.rt_sum, model.rt_n)));
      if (r < 0.99)
        flag("copy_shuffle", $sformatf("%.3f copy beats a cycle with shuffled beats, one beat a cycle expected", r));

      // Every line written out was checked against its source read
      reg_write(REG_CTRL, 32'h0);
      drain_all(20000);
      quiet_copy();
      bursts = (model.cpwr_beats - beats0) / 8;
      note($sformatf("copy_shuffle: %0d copy writes checked of %0d bursts", model.copy_checked - checked0, bursts));
      if ((model.cpwr_beats - beats0) % 8 != 0 || longint'(model.copy_checked - checked0) != bursts)
        flag("copy_shuffle", $sformatf("%0d cpwr beats, %0d copy writes checked against their source",
                                       model.cpwr_beats - beats0, model.copy_checked - checked0));
      reg_write(REG_CTRL, 32'h4);

      // rst_mc_n while beats arrive and leave, some with the write-out held back
      for (int i = 0; i < 8; i++) begin
        cycles(500 + $urandom_range(900));
        model.cpwr_ready_pct = (i % 2 == 1) ? 60 : 100;
        cycles($urandom_range(150));
        note($sformatf("copy_shuffle: rst_mc_n %0d, %0d beats on cpwr so far", i, model.cpwr_beats));
        pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0 + $urandom_range(2), 0.0);
        model.cpwr_ready_pct = 100;
        wait_ready(400, "copy_shuffle rst_mc_n");
      end

      // The rate is back to one beat a cycle once the resets are over
      measure_copy(60, 4096, r);
      $display("FIGURE copy_shuffle_after_resets_beats_per_cycle %.2f", r);
      if (r < 0.99)
        flag("copy_shuffle", $sformatf("%.3f copy beats a cycle after the resets, one beat a cycle expected", r));

      // Data at the new place of every completed chunk
      reg_write(REG_CTRL, 32'h0);
      drain_all(20000);
      read_back_done(m1);
      read_back_done(m2);
      drain_all(20000);
      check_occ_zero("copy_shuffle");
    endtask

    // ---------------------------------------------------------------------
    // side_full: ten migrations, a write held at I3 behind a full side buffer
    // ---------------------------------------------------------------------
    task wait_side_full(input int l, input int slot, input int limit, input string what, output bit ok);
      int n;
      n = 0;
      ok = 1;
      while (!took(l, slot)) begin
        cycles(1);
        n++;
        if (n > limit) begin
          flag("side_full", $sformatf("%s: not taken by a controller within %0d cycles", what, limit));
          ok = 0;
          return;
        end
      end
    endtask

    task test_side_full();
      ilv_mig      m [10];
      logic [4:0]  dst [10];
      place_t      newp;
      int          s;
      int          d;
      int          n;
      int          w1;
      int          w2;
      int          x2;
      int          lost;
      bit          ok;
      logic [39:0] ax;

      // Clean start, so that the ten migrations take entries 0 to 9
      reg_write(REG_CTRL, 32'h0);
      drain_all(20000);
      pulse_reset(1, 0, $urandom_range(7), 5.0, 0.0, 0.0);
      wait_ready(400, "side_full start");
      drain_all(8000);
      done_known = 0;

      // Sources in controller 0. Destinations in controllers 1 and 3, the tenth in controller 2,
      // and every completion of those three held, so that no chunk completes yet.
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      model.cprd_delay = 40;
      model.ctrl_cap = 1000;
      for (int k = 1; k < 4; k++)
        model.cpl_hold_k[k] = 1;
      dst = '{5'd8, 5'd24, 5'd9, 5'd25, 5'd10, 5'd26, 5'd11, 5'd27, 5'd30, 5'd16};
      for (int i = 0; i < 10; i++) begin
        push_frame(dst[i], 15'(32'h0B01 + i));
        migrate(pool_region(i % 8, 2 + i / 8), dst[i], 1, 1, m[i]);
        if (m[i].entry != i)
          fail($sformatf("side_full: migration %0d took tracker entry %0d", i, m[i].entry));
      end

      // Chunk 0 of entries 0 and 9 started, neither completed
      n = 0;
      while (!m[0].rd_seen[0] || !m[9].rd_seen[0]) begin
        cycles(10);
        n++;
        if (n > 3000)
          fail("side_full: chunk 0 of entries 0 and 9 never started");
      end
      cycles(100);
      read_ptr(m[0], s, d);
      if (s < 1 || d != 0)
        fail($sformatf("side_full: entry 0 started %0d, completed %0d", s, d));
      read_ptr(m[9], s, d);
      if (s < 1 || d != 0)
        fail($sformatf("side_full: entry 9 started %0d, completed %0d", s, d));
      note($sformatf("side_full: ten migrations, entry 9 (region %h to pc %0d) started %0d", m[9].region, m[9].new_pc, s));

      // Lane 0: a write of entry 0 fills the side buffer, a write of entry 9 must wait at I3,
      // and a read of an unmigrated region queues behind it
      ax = unit_addr(pool_region(5, 0), 40, 3, 0, 0);
      send_tracked(0, unit_addr(m[0].region, 0, 2, 1, 0), 4'd1, w1);
      send_tracked(0, unit_addr(m[9].region, 0, 7, 0, 0), 4'd1, w2);
      send_tracked(0, ax, 4'd0, x2);
      cycles(400);
      if (took(0, w1) || took(0, w2) || took(0, x2))
        flag("side_full", "a request was taken while both writes wait for their chunks");

      // Entry 9's chunk completes: its write leaves I3 for the new place while the side buffer
      // still holds entry 0's write
      model.cpl_hold_k[2] = 0;
      wait_side_full(0, w2, 3000, "write of entry 9 after its chunk completed", ok);
      newp.pc = m[9].new_pc;
      newp.remap = 1;
      newp.frame = m[9].new_frame;
      if (ok) begin
        note($sformatf("side_full: entry 9's write taken at %s, %0d cycles after acceptance",
                       model.place_str(model.took_place[0][w2]), model.took_cycle[0][w2] - model.took_acc[0][w2]));
        if (model.took_place[0][w2] != newp)
          flag("side_full", $sformatf("write of entry 9 taken at %s, expected %s",
                                      model.place_str(model.took_place[0][w2]), model.place_str(newp)));
        if (!m[9].done[0] || model.took_cycle[0][w2] < m[9].done_cycle[0])
          flag("side_full", "write of entry 9 taken before its chunk's copy writes completed");
      end
      wait_side_full(0, x2, 200, "read behind entry 9's write", ok);
      if (ok && model.took_place[0][x2] != model.hashed_place(ax))
        flag("side_full", $sformatf("read behind entry 9's write taken at %s", model.place_str(model.took_place[0][x2])));
      if (took(0, w1))
        flag("side_full", "write of entry 0 taken with its destination's completions held");

      // Entry 0's write leaves once its own chunk completes
      model.cpl_hold_k[1] = 0;
      model.cpl_hold_k[3] = 0;
      wait_side_full(0, w1, 3000, "write of entry 0 after its chunk completed", ok);
      newp.pc = m[0].new_pc;
      newp.frame = m[0].new_frame;
      if (ok && model.took_place[0][w1] != newp)
        flag("side_full", $sformatf("write of entry 0 taken at %s, expected %s",
                                    model.place_str(model.took_place[0][w1]), model.place_str(newp)));

      // Copy of all ten with the completions flowing, every completed pointer against the
      // completions returned
      for (int i = 0; i < 40; i++) begin
        cycles(100);
        foreach (m[j])
          read_ptr(m[j], s, d);
      end
      read_ptr(m[8], s, d);
      note($sformatf("side_full: region %h into pc 30 completed %0d chunks", m[8].region, d));
      if (d < 2)
        flag("side_full", $sformatf("copy into pc 30 completed only %0d chunks", d));

      reg_write(REG_CTRL, 32'h0);
      drain_lanes(4000, lost);
      model.ctrl_cap = 48;
    endtask

    // ---------------------------------------------------------------------
    // Migrations after rst_fab_n alone (design review T1 and T2)
    // ---------------------------------------------------------------------
    // Command a migration that may be held. The bench learns its entry once STATUS shows it taken.
    task command_migration(input logic [18:0] region, input logic [4:0] target, output ilv_mig m);
      m = model.add_migration(region, target, 1);
      reg_write(REG_MIG_REGION, {13'b0, region});
      model.fab_quiet = 0;
      reg_write(REG_MIG_CMD, {1'b1, 26'b0, target});
    endtask

    task wait_migration_taken(input ilv_mig m, input int entries, input int limit, input string what);
      logic [31:0] st;
      int          n;
      n = 0;
      read_status(what, st);
      while (int'(st[13:8]) <= entries) begin
        cycles(10);
        n += 10;
        if (n > limit)
          fail($sformatf("%s: migration of region %h not taken %0d cycles after the wait", what, m.region, limit));
        read_status(what, st);
      end
      m.state = 1;
      find_entry(m);
      model.take_frame(m);
    endtask

    // Cycle in which a controller took the migration's first copy read
    task wait_chunk0(input ilv_mig m, input int limit, input string what, output longint unsigned at);
      int n;
      n = 0;
      while (!m.rd_seen[0]) begin
        cycles(1);
        n++;
        if (n > limit)
          fail($sformatf("%s: chunk 0 of region %h never started", what, m.region));
      end
      at = m.first_read_cycle;
    endtask

    // Copy until d reaches the given chunk, checking d against the completions at every read
    task copy_chunks(input ilv_mig m, input int chunks, input int limit, input string what);
      int s;
      int d;
      int n;
      n = 0;
      d = 0;
      while (d < chunks) begin
        cycles(8);
        n += 8;
        if (n > limit)
          fail($sformatf("%s: region %h completed %0d chunks in %0d cycles, %0d expected", what, m.region, d, limit, chunks));
        read_ptr(m, s, d);
      end
    endtask

    // Read every block of the completed chunks at the new place
    task read_back_chunks(input ilv_mig m, input int chunks);
      for (int c = 0; c < chunks; c++)
        for (int b = 0; b < 16; b++)
          send(b % 2, {m.region, 9'(c), 4'(b), 8'b0}, 4'd0, 3'd7, 1'b1, 1'b1);
      wait_sent(chunks * 16 * 16 + 2000);
    endtask

    // Stop the copy and let every copy request and burst finish
    task copy_pause();
      reg_write(REG_CTRL, 32'h0);
      quiet_copy();
    endtask

    task fab_reset_min(input string what);
      pulse_reset(1, 0, $urandom_range(7), 4.0, 0.0, 0.0);
      wait_ready(600, what);
    endtask

    // ---------------------------------------------------------------------
    // fab_stale: completions of copy requests held across rst_fab_n alone
    // ---------------------------------------------------------------------
    // Two migrations, pc 4 into pc 20 and pc 9 into pc 28, give copy requests to all four
    // controllers, and every completion is held through rst_fab_n. A migration into pc 4
    // commanded after it waits until they have returned, four in a clk_mc cycle, and its
    // completed pointer never counts them as its own copy writes.
    task test_fab_stale();
      ilv_mig          m;
      ilv_mig          m1;
      ilv_mig          m2;
      ilv_mig          m3;
      logic [31:0]     v;
      logic [31:0]     st;
      longint unsigned release_cycle;
      longint unsigned start_cycle;
      int              held_pcs [3];
      held_pcs = '{9, 20, 28};

      lanes_idle();
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      model.cprd_delay = 40;
      model.cpl_hold = 1;
      push_frame(5'd20, 15'h0901);
      push_frame(5'd28, 15'h0904);
      migrate(pool_region(4, 0), 5'd20, 1, 1, m);
      migrate(pool_region(9, 0), 5'd28, 1, 1, m1);
      cycles(800);
      read_occ(4, v);
      note($sformatf("fab_stale: before rst_fab_n, OCC of pc 4 %h (%0d copy requests outstanding)", v, v[15:8]));
      if (v[15:8] == 0)
        fail("fab_stale: controller 0 holds no copy request of pc 4");
      foreach (held_pcs[i]) begin
        read_occ(held_pcs[i], v);
        if (v[15:8] == 0)
          fail($sformatf("fab_stale: no copy request of pc %0d held", held_pcs[i]));
      end

      fab_reset_min("fab_stale rst_fab_n");
      note($sformatf("fab_stale: %0d copy requests from before rst_fab_n held", model.pre_outstanding()));
      if (model.pre_outstanding() == 0)
        fail("fab_stale: no copy request held across rst_fab_n");
      read_status("fab_stale after the sweep", st);

      // A command during the wait is held and a second one is refused
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      push_frame(5'd4, 15'h0902);
      push_frame(5'd28, 15'h0903);
      command_migration(pool_region(12, 0), 5'd4, m2);
      cycles(24);
      read_status("fab_stale command held", st);
      if (st[3])
        flag("fab_stale", $sformatf("STATUS %h: the command during the wait was refused, not held", st));
      if (st[13:8] != 0)
        flag("fab_stale", $sformatf("STATUS %h: the command was taken during the wait", st));
      command_migration(pool_region(1, 0), 5'd28, m3);
      cycles(4);
      read_status("fab_stale second command", st);
      if (!st[3])
        flag("fab_stale", $sformatf("STATUS %h: a second command during the wait was not refused", st));
      else
        model.drop_migration(m3);

      // The held completions return, and only then does chunk 0 start
      for (int i = 0; i < 10; i++) begin
        cycles(30);
        read_status("fab_stale during the wait", st);
        if (m2.rd_seen[0])
          flag("fab_stale", "chunk 0 of the migration into pc 4 started while the controllers held the completions");
      end
      release_cycle = model.fab_cycle;
      model.cpl_hold = 0;
      wait_migration_taken(m2, 0, 2000, "fab_stale");
      wait_chunk0(m2, 2000, "fab_stale", start_cycle);
      note($sformatf("fab_stale: completions released at cycle %0d, the last returned at %0d, the first copy read taken at %0d",
                     release_cycle, model.pre_last_cpl_fab, start_cycle));
      if (start_cycle <= model.pre_last_cpl_fab)
        flag("fab_stale", $sformatf("the first copy read of the migration into pc 4 was taken at cycle %0d, before the last held completion at %0d",
                                    start_cycle, model.pre_last_cpl_fab));

      // d follows the copy-write completions of the migration alone
      copy_chunks(m2, 3, 6000, "fab_stale");
      copy_pause();
      read_back_chunks(m2, 3);
      drain_all(8000);
      model.cprd_delay = 40;
    endtask

    // ---------------------------------------------------------------------
    // fab_cand: a sampler candidate during the wait after rst_fab_n alone
    // ---------------------------------------------------------------------
    // Controller 0 holds the copy-read completions of a migration out of pc 4 through rst_fab_n.
    // During the wait a region becomes a candidate on its twelfth sample, in a window far longer
    // than the test, so the candidate stays held. No migration starts while STATUS[4] is 1, and
    // the candidate starts once the held completions have returned.
    task test_fab_cand();
      ilv_mig          m;
      ilv_mig          c;
      logic [31:0]     st;
      logic [18:0]     r;
      logic [4:0]      target;
      longint unsigned start_cycle;

      if (model.active_migrations() > 0) begin
        fab_reset_min("fab_cand start");
        wait_copy_idle(4000, "fab_cand start");
      end
      lanes_idle();
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      model.cprd_delay = 40;
      model.cpl_hold_k[0] = 1;
      push_frame(5'd20, 15'h0D01);
      migrate(pool_region(4, 0), 5'd20, 1, 1, m);
      cycles(800);
      fab_reset_min("fab_cand rst_fab_n");
      note($sformatf("fab_cand: %0d copy requests from before rst_fab_n held", model.pre_outstanding()));
      if (model.pre_outstanding() == 0)
        fail("fab_cand: no copy request held across rst_fab_n");

      // Every request is sampled, and the only free frame is behind another controller than the
      // region's hashed pc
      r = {11'h5A5, 8'hFC};
      target = (model.hashed_place({r, 21'b0}).pc[4:3] == 2'd3) ? 5'd12 : 5'd28;
      reg_write(REG_SAMPLE, 32'hFFFF_0000);
      reg_write(REG_HOT, 32'd12);
      reg_write(REG_ADMIT, 32'h1800);
      reg_write(REG_PACE, 32'h0030_00FF);
      push_frame(target, 15'h0D02);
      reg_write(REG_CTRL, 32'h7);
      c = model.add_migration(r, target, 1);
      for (int i = 0; i < 12; i++) begin
        send(0, {r, 9'(i), 4'(i), 8'b0}, 4'd1, 3'd0, 1'b0, 1'b1);
        wait_sent(200);
        cycles(8);
      end
      for (int i = 0; i < 10; i++) begin
        cycles(50);
        read_status("fab_cand during the wait", st);
        if (!st[4])
          fail($sformatf("fab_cand: STATUS %h, the wait ended with the completions held", st));
        if (st[13:8] != 0)
          flag("fab_cand", $sformatf("STATUS %h: a candidate was taken during the wait", st));
      end

      model.cpl_hold_k[0] = 0;
      wait_migration_taken(c, 0, 3000, "fab_cand");
      reg_write(REG_CTRL, 32'h4);
      wait_chunk0(c, 2000, "fab_cand", start_cycle);
      note($sformatf("fab_cand: region %h became a migration to pc %0d, the last held completion returned at cycle %0d, the first copy read taken at %0d",
                     r, c.new_pc, model.pre_last_cpl_fab, start_cycle));
      if (start_cycle <= model.pre_last_cpl_fab)
        flag("fab_cand", $sformatf("the first copy read of the candidate was taken at cycle %0d, before the last held completion at %0d",
                                   start_cycle, model.pre_last_cpl_fab));
      copy_chunks(c, 2, 6000, "fab_cand");
      copy_pause();
      read_back_chunks(c, 2);
      drain_all(8000);
      reg_write(REG_HOT, 32'h40);
    endtask

    // ---------------------------------------------------------------------
    // fab_cut: rst_fab_n alone cuts a cpwr burst
    // ---------------------------------------------------------------------
    // rst_fab_n falls while the first copy write of a migration into pc 20 waits on cpwr, after
    // none to all eight of its beats, and with its request in the staging queue (the FIFO of
    // controller 2 full of lane writes), in the FIFO (one lane write offered ahead of it), offered
    // on egr2, or taken by controller 2. The controller completes a cut write that it has or
    // takes without its data and leaves its own 256 B at its location. The next migration into
    // the same frame is commanded during the wait, starts only once that completion has
    // returned, and its chunks 0 and 1 read back the data it copied.
    task fab_cut_fill(input int count);
      for (int n = 0; n < count; n++)
        send(n % 2, unit_addr(pool_region(16 + n % 8, 2), $urandom_range(511), $urandom_range(15), 0, n % 2),
             4'd1, 3'd1, 1'b1, 1'b1);
      wait_sent(2000);
    endtask

    task test_fab_cut();
      ilv_mig          m;
      ilv_mig          m2;
      logic [31:0]     st;
      logic [31:0]     v;
      longint unsigned beats0;
      longint unsigned writes0;
      longint unsigned ended;
      int              wait_max;
      int              lag;
      int              lost;
      int              fill;
      int              cut;
      int              hold;
      string           holds [4];
      holds[0] = "in the staging queue";
      holds[1] = "in the egress FIFO";
      holds[2] = "offered on egr2";
      holds[3] = "taken by controller 2";

      set_pool(1);
      model.cprd_delay = 30;
      model.shuffle_cprd = 1;
      wait_max = 0;
      for (int i = 0; i < 36; i++) begin
        cut = i / 4;
        hold = i % 4;

        // Controller 2 takes nothing but in the last case, and lane writes fill its FIFO as
        // the case needs
        lanes_idle();
        model.cpwr_budget = 0;
        model.egr_hold[2] = (hold != 3);
        reg_write(REG_CTRL, 32'h4);
        reg_write(REG_PACE, 32'h00FF_00FF);
        if (hold < 2) begin
          fab_cut_fill(hold == 0 ? 65 : 1);
          cycles(40);
          fill = 0;
          for (int p = 16; p < 24; p++) begin
            read_occ(p, v);
            fill += int'(v[7:0]);
          end
          if (fill != (hold == 0 ? 65 : 1))
            fail($sformatf("fab_cut: %0d lane writes in the egress FIFO of controller 2, %0d sent (case %0d)",
                           fill, hold == 0 ? 65 : 1, i));
        end
        push_frame(5'd20, 15'h0B01);
        writes0 = model.egress_copy_wr[2];
        migrate(pool_region(4, 0), 5'd20, 1, 1, m);

        // The first copy write waits with beat 0 offered, then the burst is cut
        ended = model.fab_cycle + 3000;
        while (!(model.cpwr_offer && model.cpwr_offer_beat == 0 &&
                 (hold < 2 || (hold == 2 ? model.egr_copy_offer[2] : model.egress_copy_wr[2] > writes0)))) begin
          cycles(1);
          if (model.fab_cycle > ended)
            fail($sformatf("fab_cut: no copy write waits for its burst (case %0d)", i));
        end
        beats0 = model.cpwr_beats;
        model.cpwr_budget = cut;
        ended = model.fab_cycle + 400;
        while (model.cpwr_budget != 0 || (cut < 8 && !model.cpwr_offer)) begin
          cycles(1);
          if (model.fab_cycle > ended)
            fail($sformatf("fab_cut: %0d beats of the burst not taken (case %0d)", cut, i));
        end
        cycles(2);
        if (model.cpwr_beats - beats0 != longint'(cut))
          fail($sformatf("fab_cut: %0d beats taken, %0d allowed", model.cpwr_beats - beats0, cut));
        note($sformatf("fab_cut: case %0d, rst_fab_n after %0d beats, write request %s", i, cut, holds[hold]));
        model.cpl_hold_k[2] = (hold == 3);
        fab_reset_min("fab_cut rst_fab_n");
        model.cpwr_budget = -1;
        if (hold >= 2 && model.pre_outstanding() == 0)
          fail($sformatf("fab_cut: no copy write held across rst_fab_n (case %0d)", i));

        // The next migration into the frame waits for the cut write's completion
        reg_write(REG_CTRL, 32'h4);
        reg_write(REG_PACE, 32'h0030_00FF);
        push_frame(5'd20, 15'h0B01);
        command_migration(pool_region(12, 0), 5'd20, m2);
        for (int j = 0; j < 3; j++) begin
          cycles(30);
          read_status("fab_cut during the wait", st);
        end
        model.egr_hold[2] = 0;
        model.cpl_hold_k[2] = 0;
        ended = model.fab_cycle + 600;
        do begin
          read_status("fab_cut release", st);
          if (model.fab_cycle > ended)
            fail($sformatf("fab_cut: STATUS[4] still 1 600 cycles after the cut write was released (case %0d)", i));
        end while (st[4]);
        lag = int'(model.fab_cycle) - 1 - int'(model.pre_zero_fab);
        if (hold >= 2 && model.pre_outstanding() == 0 && lag > wait_max)
          wait_max = lag;
        wait_migration_taken(m2, 0, 2000, "fab_cut");

        // Chase the copy with lane requests, then read back the chunks that hold the cut write
        model.chase_mig = m2.id;
        model.gen_mode[0] = 4;
        model.gen_rate[0] = 60;
        model.gen_write_pct[0] = 50;
        copy_chunks(m2, 2, 8000, "fab_cut");
        drain_lanes(4000, lost);
        reg_write(REG_CTRL, 32'h0);
        read_back_chunks(m2, 2);
        drain_all(8000);

        // End the migration, with nothing held
        fab_reset_min("fab_cut end");
      end
      $display("FIGURE fab_wait_end_cycles_max %0d", wait_max);
      model.chase_mig = -1;
      model.cprd_delay = 40;
    endtask

    // ---------------------------------------------------------------------
    // fab_beats, fab_epoch: cprd beats of copy reads held across rst_fab_n alone
    // ---------------------------------------------------------------------
    // Controller 0 serves none of pc 4's copy reads until after rst_fab_n. In fab_beats their
    // beats come with the epoch of the new migration's reads while those are outstanding. In
    // fab_epoch the NoC holds them through a rst_mc_n, which cuts the reads, and delivers them
    // once the new migration reads again. The rst_mc_n falls 0 to 14 cycles after rst_fab_n
    // rises, in the fabric side's handshake, or in the wait after the sweep. The reads carry
    // epoch 0 in fab_beats and 1 in fab_epoch, which is the epoch that the released RTL gives
    // the new migration in each case.
    task fab_beats_case(input bit mc_cut, input int mc_delay);
      ilv_mig          m;
      ilv_mig          m2;
      logic [31:0]     v;
      logic [31:0]     st;
      longint unsigned ended;
      longint unsigned beats0;
      string           what;
      if (!mc_cut)
        what = "fab_beats";
      else if (mc_delay < 0)
        what = "fab_epoch, rst_mc_n in the wait";
      else
        what = $sformatf("fab_epoch, rst_mc_n %0d cycles after rst_fab_n", mc_delay);

      lanes_idle();
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      model.shuffle_cprd = 0;
      model.stale_cprd = 1;
      model.cprd_delay = 30;
      model.svc_hold_k[0] = 1;
      push_frame(5'd20, 15'h0C01);
      migrate(pool_region(4, 0), 5'd20, 1, 1, m);
      ended = model.fab_cycle + 2000;
      while (!m.rd_seen[0] || !model.epoch_known) begin
        cycles(1);
        if (model.fab_cycle > ended)
          fail($sformatf("%s: no copy read of pc 4", what));
      end
      if (model.epoch != mc_cut) begin
        pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0, 0.0);
        wait_ready(400, what);
        ended = model.fab_cycle + 2000;
        while (!m.rd_seen[0]) begin
          cycles(1);
          if (model.fab_cycle > ended)
            fail($sformatf("%s: no copy read of pc 4 after rst_mc_n", what));
        end
      end
      cycles(300);
      read_occ(4, v);
      note($sformatf("%s: copy reads of epoch %0d, %0d held by controller 0", what, model.epoch, v[15:8]));
      if (v[15:8] == 0)
        fail($sformatf("%s: controller 0 holds no copy read", what));

      // rst_fab_n alone. In fab_epoch controller 0 serves the held reads from its fall, and the
      // NoC keeps their beats.
      beats0 = model.held_beats;
      model.cprd_hold = mc_cut;
      fork
        pulse_reset(1, 0, $urandom_range(7), 4.0, 0.0, 0.0);
        begin
          @(negedge vif.rst_fab_n);
          if (mc_cut)
            model.svc_hold_k[0] = 0;
        end
      join
      if (mc_cut && mc_delay >= 0) begin
        repeat (mc_delay)
          @(posedge vif.clk_fab);
        pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0, 0.0);
      end
      wait_ready(600, what);
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      push_frame(5'd28, 15'h0C02);
      if (!mc_cut) begin
        // The new migration's read data comes late, the held reads' data at once
        model.cprd_delay = 400;
        command_migration(pool_region(12, 0), 5'd28, m2);
        cycles(300);
        read_status(what, st);
        model.svc_hold_k[0] = 0;
        ended = model.fab_cycle + 3000;
        while (model.pre_outstanding() > 0) begin
          cycles(1);
          if (model.fab_cycle > ended)
            fail($sformatf("%s: the held reads did not complete", what));
        end
        model.cprd_delay = 30;
      end else begin
        command_migration(pool_region(12, 0), 5'd28, m2);
        if (mc_delay < 0) begin
          ended = model.fab_cycle + 2000;
          while (model.held_beats - beats0 < 8 * longint'(v[15:8])) begin
            cycles(1);
            if (model.fab_cycle > ended)
              fail($sformatf("%s: controller 0 did not serve the held reads", what));
          end
          read_status(what, st);
          pulse_reset(0, 1, $urandom_range(7), 0.0, 4.0, 0.0);
          wait_ready(400, what);
        end
      end
      note($sformatf("%s: %0d beats of held reads returned", what, model.held_beats - beats0));
      wait_migration_taken(m2, 0, 3000, what);

      // The beats that the NoC held go ahead of the new migration's own
      if (mc_cut) begin
        ended = model.fab_cycle + 2000;
        while (!m2.rd_seen[0]) begin
          cycles(1);
          if (model.fab_cycle > ended)
            fail($sformatf("%s: chunk 0 of the new migration never started", what));
        end
        cycles(40);
        model.cprd_hold = 0;
      end
      copy_chunks(m2, 2, 8000, what);
      copy_pause();
      read_back_chunks(m2, 2);
      drain_all(8000);
      model.cprd_delay = 40;
      model.shuffle_cprd = 1;
      model.stale_cprd = 0;

      // End the migration, with nothing held
      fab_reset_min(what);
      wait_copy_idle(2000, what);
    endtask

    task test_fab_beats();
      fab_beats_case(0, 0);
    endtask

    task test_fab_epoch();
      for (int j = 0; j < 9; j++)
        fab_beats_case(1, (j < 8) ? 2 * j : -1);
    endtask

    // ---------------------------------------------------------------------
    // reset_cross: minimum-length resets in each cycle of a request's crossing, mid-copy
    // ---------------------------------------------------------------------
    // Lane 0 sends one write, and a reset follows its acceptance by 0 to 23 cycles, which takes
    // it through the egress FIFO and the controller to its completion on the fabric side. Every kind of reset is at
    // its minimum length: rst_fab_n alone, rst_mc_n alone, both together, and overlapping. An
    // AHB write and a lane 0 request are in the first clk_fab cycle after the last reset input rises.
    task cross_pulse(input int kind, input int order, input int phase8, input int hot, output int tag,
                     output longint unsigned first_edge);
      realtime start;
      real     offset;
      real     fab_at;
      real     mc_at;
      real     fab_len;
      real     mc_len;
      real     last_rise;
      real     since;
      int      edges;
      fab_len = 4.0 * vif.fab_period;
      mc_len = 4.0 * vif.mc_period;
      fab_at = 0.0;
      mc_at = 0.0;
      if (kind == 3 && order == 0)
        mc_at = 2.5 * vif.fab_period;
      if (kind == 3 && order == 1)
        fab_at = 3.0 * vif.fab_period;
      @(posedge vif.clk_fab);
      start = $realtime;
      offset = (phase8 + 0.5) * vif.fab_period / 8.0;
      #(offset);

      // rst_mc_n falls clear of a clk_mc edge, where the bench's port check would race it
      since = $realtime + mc_at - vif.last_mc_rise;
      while (since >= vif.mc_period / 2.0)
        since -= vif.mc_period / 2.0;
      if (since < 0.04 || vif.mc_period / 2.0 - since < 0.04)
        mc_at += 0.08;
      last_rise = 0.0;
      if (kind != 1)
        last_rise = fab_at + fab_len;
      if (kind != 0 && mc_at + mc_len > last_rise)
        last_rise = mc_at + mc_len;
      edges = int'($floor((offset + last_rise) / vif.fab_period));
      tag = 0;
      fork
        begin
          if (kind != 1) begin
            #(fab_at);
            vif.rst_fab_n = 0;
            #(fab_len);
            vif.rst_fab_n = 1;
          end
        end
        begin
          if (kind != 0) begin
            #(mc_at);
            vif.rst_mc_n = 0;
            #(mc_len);
            vif.rst_mc_n = 1;
          end
        end
        begin
          // Queued half a cycle before the last clk_fab edge ahead of the rise, so that the bus
          // master and the lane driver put both on the ports at that edge
          #((edges - 0.5) * vif.fab_period - offset);
          tag = ahb_post(1, 1, REG_HOT, 3'd2, 2'b10, 32'(hot));
          send(0, unit_addr(pool_region(30, 3), $urandom_range(511), $urandom_range(15), 0, 0), 4'd1, 3'd1, 1'b1, 1'b1);
        end
      join
      if (start + offset + last_rise > $realtime)
        #(start + offset + last_rise - $realtime);
      first_edge = model.fab_cycle + 1;
      if (!vif.req0_valid)
        flag("reset_cross", "lane 0 request not offered at the first clk_fab edge after the reset");
    endtask

    task test_reset_cross();
      ilv_mig          m;
      ahb_res_t        r;
      logic [31:0]     v;
      longint unsigned held0;
      longint unsigned acc0;
      longint unsigned ended;
      longint unsigned first_edge;
      int              lost;
      int              tag;
      int              hot;
      string           what;
      string           kinds [4];
      int              kind_order [4];
      kind_order = '{1, 0, 2, 3};
      kinds[0] = "rst_fab_n alone";
      kinds[1] = "rst_mc_n alone";
      kinds[2] = "both together";
      kinds[3] = "overlapping";
      set_pool(2);
      // rst_mc_n alone comes ahead of rst_fab_n alone, so that the epoch that rst_fab_n keeps is
      // not always the one it had after power-on
      for (int offset = 0; offset < 24; offset++)
        foreach (kind_order[i]) begin
          int kind;
          kind = kind_order[i];
          what = $sformatf("reset_cross %s %0d", kinds[kind], offset);

          // A migration copying, with traffic on lane 1
          reg_write(REG_CTRL, 32'h4);
          reg_write(REG_PACE, {8'h0, 8'h30, 8'h0, 8'($urandom_range(16, 255))});
          model.egr_ready_pct = 60 + $urandom_range(40);
          model.cpwr_ready_pct = 70 + $urandom_range(30);
          model.cprd_delay = 20 + $urandom_range(100);
          if (model.active_migrations() == 0)
            start_random_migration(m);
          model.gen_mode[1] = 1;
          model.gen_rate[1] = 20 + $urandom_range(50);
          model.gen_write_pct[1] = 50;
          cycles(100 + $urandom_range(500));

          // One write on lane 0, and the reset the given number of cycles after it is taken
          acc0 = model.accepted[0];
          send(0, unit_addr(pool_region(30, 3), $urandom_range(511), $urandom_range(15), 0, 0), 4'd1, 3'd1, 1'b1, 1'b1);
          ended = model.fab_cycle + 200;
          while (model.accepted[0] == acc0) begin
            cycles(1);
            if (model.fab_cycle > ended)
              fail($sformatf("%s: lane 0 write not taken", what));
          end
          repeat (offset)
            @(posedge vif.clk_fab);
          held0 = model.lost_held;
          hot = 32'h100 + 32 * kind + offset;
          note($sformatf("%s: %0d cycles after the write was taken", what, offset));
          cross_pulse(kind, offset % 2, $urandom_range(7), hot, tag, first_edge);

          // The AHB write got ERROR while the fabric side was in reset, and OKAY after rst_mc_n alone
          ahb_wait(tag, r);
          if (r.err != (kind != 1))
            flag("reset_cross", $sformatf("%s: AHB write in the first cycle after the reset got %s",
                                          what, r.err ? "ERROR" : "OKAY"));
          if (r.cycle - (r.err ? 2 : 1) != first_edge)
            flag("reset_cross", $sformatf("%s: AHB address phase at cycle %0d, the first edge after the reset is %0d",
                                          what, r.cycle - (r.err ? 2 : 1), first_edge));
          wait_ready(600, what);
          model.gen_mode[1] = 0;
          drain_lanes(6000, lost);
          if (kind == 1)
            check_lost(lost + int'(model.lost_held - held0), lost + int'(model.lost_held - held0) + 4 * 80, what);
          else
            check_lost(0, 0, what);
          reg_expect(REG_HOT, 32'hFFFF_FFFF, (kind == 1) ? hot : 32'h40, {what, ", HOT after the write"});
          reg_write(REG_HOT, 32'h40);
          if (kind != 1)
            wait_copy_idle(4000, what);
          if (offset % 6 == 5) begin
            for (int p = 0; p < 32; p++) begin
              if (model.pc_busy(5'(p)))
                continue;
              read_occ(p, v);
              if (v[15:0] != 0)
                fail($sformatf("%s: OCC of pc %0d reads %h after drain", what, p, v));
            end
          end
        end
      model.egr_ready_pct = 100;
      model.cpwr_ready_pct = 100;
      model.cprd_delay = 40;
    endtask

    // ---------------------------------------------------------------------
    // copy_held, copy_held_fab: the source's controller holds the copy completions of a migration
    // ---------------------------------------------------------------------
    // Region 4/0 moves from pc 4 to pc 12 while controller 0 returns no copy completion of pc 4.
    // The block stops the copy reads once 252 are outstanding, so the completions are released
    // there, and held again for the last 12 chunks. The migration then retires with about 200
    // copy reads of pc 4 outstanding, as a controller keeping to the interface may leave them.
    task clean_start(input string what);
      lanes_idle();
      pulse_reset(1, 1, $urandom_range(7), 4.0, 4.0, 0.0);
      wait_ready(600, what);
      done_known = 0;
    endtask

    task held_migration(input string what, output ilv_mig m, output int held);
      logic [31:0]     v;
      longint unsigned ended;
      int              s;
      int              d;
      int              last_d;
      int              still;

      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      model.ctrl_cap = 9000;
      model.cprd_delay = 20;
      model.copy_cpl_budget[4] = 0;
      push_frame(5'd12, 15'h0E01);
      migrate(pool_region(4, 0), 5'd12, 1, 1, m);
      last_d = 0;
      still = 0;
      ended = model.fab_cycle + 150000;
      // The copy stalls within 240 copy reads, so the stall is looked for every 250 cycles
      while (m.state != 3) begin
        cycles(model.copy_cpl_budget[4] == 0 ? 250 : 1000);
        poll_retire();
        if (m.state == 3)
          break;
        read_ptr(m, s, d);
        still = (d == last_d) ? still + 1 : 0;
        last_d = d;
        if (still >= 4 && model.copy_cpl_budget[4] == 0) begin
          read_occ(4, v);
          note($sformatf("%s: copy stopped at completed pointer %0d with OCC of pc 4 %h, completions released", what, d, v));
          model.copy_cpl_budget[4] = -1;
        end
        if (model.fab_cycle > ended)
          fail($sformatf("%s: region %h not retired after 150000 cycles (completed pointer %0d)", what, m.region, d));
        // Chunks 500 to 511 make 192 copy reads, so the copy still ends below the limit
        if (model.copy_cpl_budget[4] != 0 && m.rd_seen[480]) begin
          while (!m.rd_seen[500] && model.fab_cycle <= ended)
            cycles(1);
          model.copy_cpl_budget[4] = 0;
          note($sformatf("%s: copy completions of pc 4 held again from chunk 500, %0d outstanding", what, model.copy_out[4]));
        end
      end
      held = model.copy_out[4];
      reg_write(REG_CTRL, 32'h0);
    endtask

    // Lane requests to the first chunks of a region while the copy runs
    task poke_chunks(input logic [18:0] region, input int chunks);
      send(1, unit_addr(region, $urandom_range(chunks - 1), $urandom_range(15), $urandom_range(1), 1),
           $urandom_range(1) ? 4'd1 : 4'd0, 3'd1, 1'b1, 1'b1);
    endtask

    // Copy requests of pc 4 held back for the first migration: those of pc 4 that are not the
    // new migration's own writes, and those from before rst_fab_n
    function int held_copy_out(ilv_mig m2);
      return model.copy_out[4] - model.copy_out_of(m2.id, 4) + model.pre_outstanding();
    endfunction

    task copy_held_tail(input ilv_mig m2, input string what);
      longint unsigned ended;
      int              lost;

      model.chase_mig = m2.id;
      model.gen_mode[0] = 4;
      model.gen_rate[0] = 60;
      model.gen_write_pct[0] = 50;
      model.copy_cpl_budget[4] = -1;
      ended = model.fab_cycle + 30000;
      while (held_copy_out(m2) > 0 || m2.chunks_done < 8) begin
        cycles(40);
        poke_chunks(m2.region, 8);
        if (model.fab_cycle > ended)
          fail($sformatf("%s: %0d held copy completions of pc 4 outstanding (%0d of the new migration) and %0d chunks copied after 30000 cycles",
                         what, held_copy_out(m2), model.copy_out_of(m2.id, 4), m2.chunks_done));
      end
      copy_chunks(m2, 8, 4000, what);
      drain_lanes(4000, lost);
      reg_write(REG_CTRL, 32'h0);
      read_back_chunks(m2, 8);
      drain_all(20000);
      model.chase_mig = -1;
      model.ctrl_cap = 48;
      model.cprd_delay = 40;
    endtask

    task test_copy_held();
      ilv_mig          m;
      ilv_mig          m2;
      logic [31:0]     v;
      logic [31:0]     st;
      longint unsigned ended;
      longint unsigned start_cycle;
      int              held;
      int              errors0;

      errors0 = flags_total;
      clean_start("copy_held");
      held_migration("copy_held", m, held);
      read_occ(4, v);
      note($sformatf("copy_held: region %h retired with %0d copy reads of pc 4 outstanding, OCC of pc 4 %h", m.region, held, v));

      // Half of the held completions return, and the counts follow exactly
      if (held < 64)
        fail($sformatf("copy_held: only %0d copy reads of pc 4 held at the retirement", held));
      model.copy_cpl_budget[4] = held / 2;
      ended = model.fab_cycle + 4000;
      while (model.copy_cpl_budget[4] > 0) begin
        cycles(1);
        if (model.fab_cycle > ended)
          fail($sformatf("copy_held: controller 0 did not return %0d completions", held / 2));
      end
      cycles(20);
      read_occ(4, v);
      note($sformatf("copy_held: OCC of pc 4 %h with %0d copy reads outstanding", v, model.copy_out[4]));
      if (int'(v[15:8]) != model.copy_out[4] || int'(v[7:0]) != model.copy_out[4])
        flag("copy_held", $sformatf("copy_held: OCC of pc 4 %h, %0d copy reads outstanding", v, model.copy_out[4]));

      // A migration from controller 2 into pc 4. A block may refuse or hold it while the
      // completions are outstanding, and must then take it once they have returned.
      reg_write(REG_CTRL, 32'h4);
      push_frame(5'd4, 15'h0E02);
      command_migration(pool_region(20, 0), 5'd4, m2);
      cycles(24);
      read_status("copy_held command", st);
      if (st[3]) begin
        note($sformatf("copy_held: migration into pc 4 refused with %0d copy reads outstanding", model.copy_out[4]));
        model.drop_migration(m2);
        model.copy_cpl_budget[4] = -1;
        ended = model.fab_cycle + 20000;
        while (model.copy_out[4] > 0) begin
          cycles(20);
          if (model.fab_cycle > ended)
            fail("copy_held: held completions did not return");
        end
        cycles(40);
        migrate(pool_region(20, 0), 5'd4, 1, 1, m2);
      end else begin
        ended = model.fab_cycle + 400;
        while (st[13:8] == 0 && model.fab_cycle < ended) begin
          cycles(10);
          read_status("copy_held command", st);
        end
        if (st[13:8] == 0) begin
          note($sformatf("copy_held: migration into pc 4 held with %0d copy reads outstanding", model.copy_out[4]));
          model.copy_cpl_budget[4] = -1;
        end
        wait_migration_taken(m2, 0, 20000, "copy_held");
      end

      // The rest of the completions return once chunk 0 is in flight, with lane requests to the
      // first chunks
      wait_chunk0(m2, 4000, "copy_held", start_cycle);
      note($sformatf("copy_held: migration into pc 4 took its first copy read at cycle %0d, %0d copy reads of pc 4 outstanding",
                     start_cycle, model.copy_out[4]));
      copy_held_tail(m2, "copy_held");
      if (flags_total == errors0)
        note("copy_held: passed, no lane request reached the new frame of a chunk before its copy writes completed");
    endtask

    task test_copy_held_fab();
      ilv_mig          m;
      ilv_mig          m2;
      logic [31:0]     st;
      longint unsigned start_cycle;
      int              held;
      int              errors0;

      errors0 = flags_total;
      clean_start("copy_held_fab");
      held_migration("copy_held_fab", m, held);
      note($sformatf("copy_held_fab: region %h retired with %0d copy reads of pc 4 outstanding", m.region, held));
      if (held < 64)
        fail($sformatf("copy_held_fab: only %0d copy reads of pc 4 held at the retirement", held));

      pulse_reset(1, 0, $urandom_range(7), 4.0 + $urandom_range(4), 0.0, 0.0);
      wait_ready(600, "copy_held_fab rst_fab_n");
      read_status("copy_held_fab after the sweep", st);
      note($sformatf("copy_held_fab: STATUS %h after the sweep, %0d copy requests from before rst_fab_n outstanding",
                     st, model.pre_outstanding()));

      // A migration into pc 4 must wait for every held completion
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      push_frame(5'd4, 15'h0E03);
      command_migration(pool_region(20, 0), 5'd4, m2);
      cycles(300);
      read_status("copy_held_fab command", st);
      if (model.pre_outstanding() > 0 && (!st[4] || st[13:8] != 0))
        flag("copy_held", $sformatf("copy_held_fab: STATUS %h 300 cycles after a migration into pc 4 was commanded, with %0d copy reads from before rst_fab_n outstanding",
                                    st, model.pre_outstanding()));
      model.copy_cpl_budget[4] = -1;
      wait_migration_taken(m2, 0, 20000, "copy_held_fab");
      wait_chunk0(m2, 4000, "copy_held_fab", start_cycle);
      note($sformatf("copy_held_fab: the last held completion returned at cycle %0d, the first copy read into pc 4 taken at %0d",
                     model.pre_last_cpl_fab, start_cycle));
      if (start_cycle <= model.pre_last_cpl_fab)
        flag("copy_held", $sformatf("copy_held_fab: the first copy read of the migration into pc 4 was taken at cycle %0d, before the last held completion at %0d",
                                    start_cycle, model.pre_last_cpl_fab));
      copy_held_tail(m2, "copy_held_fab");
      if (flags_total == errors0)
        note("copy_held_fab: passed, the migration into pc 4 started after the held completions");
    endtask

    // ---------------------------------------------------------------------
    // egress_stall: long stalls of every egress port under lane and copy traffic
    // ---------------------------------------------------------------------
    // Each controller in turn takes nothing for 150 to 500 cycles, then all four take a request
    // in one cycle of four. The controller model fails the run on any offered request that is
    // not one the block was given, such as the macro's read pattern.
    task test_egress_stall();
      ilv_mig          m;
      longint unsigned lane0;
      longint unsigned copy0;
      int              lost;
      int              errors0;

      errors0 = flags_total;
      clean_start("egress_stall");
      set_pool(2);
      reg_write(REG_CTRL, 32'h4);
      reg_write(REG_PACE, 32'h0030_00FF);
      push_frame(5'd12, 15'h0F01);
      migrate(pool_region(3, 0), 5'd12, 1, 1, m);
      lane0 = model.egress_lane[0] + model.egress_lane[1] + model.egress_lane[2] + model.egress_lane[3];
      copy0 = model.egress_copy_rd[0] + model.egress_copy_wr[1];
      traffic(1, 80, 50);
      for (int i = 0; i < 12; i++) begin
        model.egr_hold[i % 4] = 1;
        cycles(150 + $urandom_range(350));
        model.egr_hold[i % 4] = 0;
        cycles(50 + $urandom_range(150));
      end
      model.egr_ready_pct = 25;
      cycles(3000);
      model.egr_ready_pct = 100;
      drain_lanes(8000, lost);
      copy_pause();
      note($sformatf("egress_stall: %0d lane and %0d copy requests taken through the stalls",
                     model.egress_lane[0] + model.egress_lane[1] + model.egress_lane[2] + model.egress_lane[3] - lane0,
                     model.egress_copy_rd[0] + model.egress_copy_wr[1] - copy0));
      if (flags_total == errors0)
        note("egress_stall: passed, every offered request was one the block had been given");
    endtask

    // ---------------------------------------------------------------------
    // cut_write: rst_mc_n with a copy write's request in the egress FIFO and beat 0 on cpwr
    // ---------------------------------------------------------------------
    // The first copy write of a chunk waits in the FIFO of controller 2 behind a lane write, and
    // the NoC holds cpwr_ready low. rst_mc_n then falls, and the burst is finished while it is
    // low, right after it rises, or after the handshake. Lane writes change every block of the
    // chunk before it restarts, so cut data that joined a later copy write of the same tag would
    // put the old contents into the frame. The NoC model joins data and requests by the whole id.
    task test_cut_write();
      ilv_mig          m;
      longint unsigned ended;
      longint unsigned beats0;
      int              lost;
      int              s;
      int              d;
      int              c;
      int              errors0;
      string           what;
      string           kinds [3];
      kinds[0] = "finished while rst_mc_n is low";
      kinds[1] = "finished as rst_mc_n rises";
      kinds[2] = "cpwr_ready low past the handshake";

      errors0 = flags_total;
      clean_start("cut_write");
      set_pool(1);
      model.cprd_delay = 30;
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_PACE, 32'h00FF_00FF);
      push_frame(5'd20, 15'h0B11);
      migrate(pool_region(4, 0), 5'd20, 1, 1, m);
      c = 0;
      for (int i = 0; i < 3; i++) begin
        what = $sformatf("cut_write, burst %s", kinds[i]);
        read_ptr(m, s, d);
        c = d;

        // The chunk's first copy write waits behind one lane write, beat 0 offered
        lanes_idle();
        model.cpwr_budget = 0;
        model.egr_hold[2] = 1;
        fab_cut_fill(1);
        cycles(40);
        reg_write(REG_CTRL, 32'h4);
        ended = model.fab_cycle + 3000;
        while (!(model.cpwr_offer && model.cpwr_offer_beat == 0)) begin
          cycles(1);
          if (model.fab_cycle > ended)
            fail($sformatf("%s: no copy write of chunk %0d waits for its burst", what, c));
        end
        reg_write(REG_CTRL, 32'h0);
        note($sformatf("%s: rst_mc_n with the first copy write of chunk %0d in the FIFO of controller 2", what, c));

        beats0 = model.cpwr_beats;
        fork
          pulse_reset(0, 1, $urandom_range(7), 0.0, (i == 0) ? 12.0 : 4.0, 0.0);
          begin
            if (i == 0) begin
              @(negedge vif.rst_mc_n);
              cycles(1);
              model.cpwr_budget = -1;
            end else if (i == 1) begin
              @(posedge vif.rst_mc_n);
              model.cpwr_budget = -1;
            end
          end
        join
        model.egr_hold[2] = 0;
        wait_ready(400, what);
        if (i == 2) begin
          cycles(16);
          model.cpwr_budget = -1;
        end
        ended = model.fab_cycle + 400;
        while (model.cpwr_beats - beats0 < 8) begin
          cycles(1);
          if (model.fab_cycle > ended)
            fail($sformatf("%s: the started burst was not finished (%0d beats)", what, model.cpwr_beats - beats0));
        end
        read_ptr(m, s, d);
        if (s != c || d != c)
          fail($sformatf("%s: TRACK_PTR shows started %0d, completed %0d after rst_mc_n, %0d and %0d expected", what, s, d, c, c));

        // New contents for every block of the chunk, then the chunk restarts
        for (int b = 0; b < 16; b++)
          send(b % 2, {m.region, 9'(c), 4'(b), 8'b0}, 4'd1, 3'd7, 1'b1, 1'b1);
        wait_sent(2000);
        drain_lanes(4000, lost);
        reg_write(REG_CTRL, 32'h4);
        copy_chunks(m, c + 2, 12000, what);
        copy_pause();
      end

      // The frame holds the region's data in every completed chunk
      drain_lanes(4000, lost);
      read_ptr(m, s, d);
      read_back_chunks(m, d);
      drain_lanes(4000, lost);
      model.cprd_delay = 40;
      if (flags_total == errors0)
        note($sformatf("cut_write: passed, chunks 0 to %0d of the new frame read back the region's data", d - 1));
    endtask

    // ---------------------------------------------------------------------
    // Start of a directed test that follows others in its run, controller models back to normal
    // ---------------------------------------------------------------------
    task directed_start(input string what);
      model.egr_ready_pct = 100;
      model.cpwr_ready_pct = 100;
      model.cpl_hold = 0;
      model.ctrl_cap = 48;
      for (int k = 0; k < 4; k++) begin
        model.cpl_hold_k[k] = 0;
        model.egr_hold[k] = 0;
      end
      reg_write(REG_CTRL, 32'h0);
      lanes_idle();
      drain_all(20000);
      pulse_reset(1, 0, $urandom_range(7), 5.0, 0.0, 0.0);
      wait_ready(400, what);
      drain_all(8000);
      wait_copy_idle(20000, what);
      done_known = 0;
    endtask

    // ---------------------------------------------------------------------
    // table_refuse: TABLE_DATA writes against a migration being set up or held in their set
    // ---------------------------------------------------------------------
    // Posts a TABLE_SEL of (set, way) and a TABLE_DATA write whose address phase follows gap
    // cycles later, with IDLE transfers between them. The select's own result comes back in sel.
    task post_select_write(input int command, input logic [7:0] set, input int way, input int gap,
                           input logic [31:0] value, output ahb_res_t first, output ahb_res_t sel,
                           output ahb_res_t wr);
      int       tags [$];
      ahb_res_t r;
      ahb_res_t res [$];
      if (command >= 0)
        tags.push_back(ahb_post(1, 1, REG_MIG_CMD, 3'd2, 2'b10, 32'(command)));
      tags.push_back(ahb_post(1, 1, REG_TABLE_SEL, 3'd2, 2'b10, {22'b0, 2'(way), set}));
      for (int i = 1; i < gap; i++)
        tags.push_back(ahb_post(1, 0, REG_ID, 3'd2, 2'b00, 0));
      tags.push_back(ahb_post(1, 1, REG_TABLE_DATA, 3'd2, 2'b10, value));
      foreach (tags[i]) begin
        ahb_wait(tags[i], r);
        res.push_back(r);
      end
      first = res[0];
      sel = res[(command >= 0) ? 1 : 0];
      wr = res[res.size() - 1];
      if (wr.issued != sel.issued + longint'(gap) || (command >= 0 && sel.issued != first.issued + 1))
        fail($sformatf("table_refuse: address phases at cycles %0d, %0d and %0d, not the offsets the case needs",
                       first.issued, sel.issued, wr.issued));
      if (first.err || sel.err)
        fail("table_refuse: MIG_CMD or TABLE_SEL got ERROR");
    endtask

    task test_table_refuse();
      ilv_mig      m;
      logic [7:0]  set;
      logic [18:0] region;
      logic [31:0] value;
      logic [31:0] ways [4];
      logic [31:0] v;
      logic [31:0] st;
      ahb_res_t    cmd;
      ahb_res_t    sel;
      ahb_res_t    wr;
      int          entries;
      bit          taken;
      bit          bad;

      directed_start("table_refuse start");

      // Case A. Set S has ways 0, 1 and 3 valid and way 2 free, and region R of S is not mapped.
      // MIG_CMD of R at X, TABLE_SEL of way 2 of S at X+1, TABLE_DATA write of another region
      // into that way at X+gap. The write must get ERROR or the command must be refused, since
      // an accepted command reserves way 2 and its retirement overwrites what the write left.
      for (int gap = 2; gap <= 5; gap++) begin
        set = 8'(8'h40 + gap);
        region = {11'(11'h3A0 + gap), set};
        for (int w = 0; w < 4; w++)
          if (w != 2)
            table_write(int'(set), w, {1'b1, 11'(11'h100 + 4 * gap + w), 5'(8 + w), 15'(15'h0C00 + 4 * gap + w)}, 0);
        push_frame(5'(16 + gap), 15'(15'h0D00 + gap));
        reg_write(REG_MIG_REGION, {13'b0, region});
        reg_read(REG_STATUS, st);
        entries = int'(st[13:8]);
        m = model.add_migration(region, 5'd0, 0);
        value = {1'b1, 11'(11'h200 + gap), 5'd12, 15'(15'h0E00 + gap)};
        post_select_write(0, set, 2, gap - 1, value, cmd, sel, wr);
        cycles(24);
        reg_read(REG_STATUS, st);
        taken = !st[3];
        if (int'(st[13:8]) != entries + int'(taken))
          fail($sformatf("table_refuse: STATUS %h, %0d entries in use before the command", st, entries));
        bad = !wr.err && taken;
        note($sformatf("table_refuse: case A, TABLE_DATA write at X+%0d: %s after %0d wait states, MIG_CMD %s: %s",
                       gap, resp_name(wr.err), wr.waits, cmd_name(taken), bad ? "FAIL" : "pass"));
        if (bad)
          flag("table_refuse", $sformatf("case A at X+%0d: TABLE_DATA write of way 2 of set %h got OKAY and the MIG_CMD of region %h was accepted with way 2 the only free way",
                                         gap, set, region));
        if (taken) begin
          m.state = 1;
          find_entry(m);
          model.take_frame(m);
        end else
          model.drop_migration(m);
        if (!wr.err) begin
          model.tbl[set][2] = value;
          model.forget_set(set);
        end
        table_read(int'(set), 2, v);
        if (v != model.tbl[set][2])
          flag("table_refuse", $sformatf("case A at X+%0d: way 2 of set %h reads %h after a TABLE_DATA write with %s, expected %h",
                                         gap, set, v, resp_name(wr.err), model.tbl[set][2]));
      end

      // Case B. Region R of set S is migrating (CTRL.copy 0, so it stays). TABLE_SEL of way w of S
      // at t with another set selected before, TABLE_DATA write at t+gap: ERROR in every case.
      set = 8'h46;
      region = {11'h3B6, set};
      push_frame(5'd22, 15'h0D10);
      migrate(region, 5'd22, 1, 1, m);
      for (int w = 0; w < 4; w++)
        table_read(int'(set), w, ways[w]);
      for (int gap = 1; gap <= 3; gap++) begin
        reg_write(REG_TABLE_SEL, 32'h0000_0010);
        value = {1'b1, 11'(11'h300 + gap), 5'd13, 15'(15'h0E10 + gap)};
        post_select_write(-1, set, gap, gap, value, cmd, sel, wr);
        note($sformatf("table_refuse: case B, TABLE_DATA write at t+%0d into way %0d of set %h held by entry %0d: %s after %0d wait states: %s",
                       gap, gap, set, m.entry, resp_name(wr.err), wr.waits, wr.err ? "pass" : "FAIL"));
        if (!wr.err) begin
          flag("table_refuse", $sformatf("case B at t+%0d: TABLE_DATA write into way %0d of set %h got OKAY while tracker entry %0d holds region %h",
                                         gap, gap, set, m.entry, region));
          model.tbl[set][gap] = value;
          model.forget_set(set);
        end
        table_read(int'(set), gap, v);
        if (v != model.tbl[set][gap])
          flag("table_refuse", $sformatf("case B at t+%0d: way %0d of set %h reads %h, expected %h",
                                         gap, gap, set, v, model.tbl[set][gap]));
      end
    endtask

    // ---------------------------------------------------------------------
    // chunk_turns: chunk starts go round four migrations copying at once
    // ---------------------------------------------------------------------
    // Four migrations out of controller 0 into pcs of three other controllers, every controller
    // always ready, PACE 0x003000FF. With starts in turn each entry completes about a quarter of
    // the chunks. An entry may lag its turn by the up to seven chunks it has in flight, which is
    // about 3 % of the some 230 chunks of the window, so each entry must complete at least 15 %
    // of the chunks of all four. An order that passes entries over gives some of them about 5 %.
    task test_chunk_turns();
      ilv_mig     m [4];
      logic [4:0] dst [4];
      int         s [4];
      int         d [4];
      int         total;
      bit         low;

      directed_start("chunk_turns start");
      reg_write(REG_PACE, 32'h0030_00FF);
      model.cprd_delay = 40;
      dst = '{5'd10, 5'd18, 5'd26, 5'd14};
      for (int i = 0; i < 4; i++) begin
        push_frame(dst[i], 15'(15'h0F01 + i));
        migrate(pool_region(i, 0), dst[i], 1, 1, m[i]);
      end
      reg_write(REG_CTRL, 32'h4);
      cycles(30000);
      total = 0;
      for (int i = 0; i < 4; i++) begin
        read_ptr(m[i], s[i], d[i]);
        total += d[i];
      end
      reg_write(REG_CTRL, 32'h0);
      low = 0;
      for (int i = 0; i < 4; i++)
        if (100 * d[i] < 15 * total)
          low = 1;
      note($sformatf("chunk_turns: chunks completed by entries %0d, %0d, %0d and %0d: %0d, %0d, %0d and %0d of %0d (started %0d, %0d, %0d, %0d): %s",
                     m[0].entry, m[1].entry, m[2].entry, m[3].entry, d[0], d[1], d[2], d[3], total,
                     s[0], s[1], s[2], s[3], (low || total < 100) ? "FAIL" : "pass"));
      if (total < 100)
        flag("chunk_turns", $sformatf("only %0d chunks completed by four migrations in 30,000 cycles", total));
      for (int i = 0; i < 4; i++)
        if (100 * d[i] < 15 * total)
          flag("chunk_turns", $sformatf("tracker entry %0d completed %0d of %0d chunks, less than 15 %% with four entries ready",
                                        m[i].entry, d[i], total));
    endtask

    // ---------------------------------------------------------------------
    // retire_full: a re-migration retires with the free-frame list full and every entry taken
    // ---------------------------------------------------------------------
    task test_retire_full();
      ilv_mig      m0;
      ilv_mig      m;
      logic [18:0] r0;
      logic [31:0] st;
      logic [31:0] v;
      logic [4:0]  dst;
      int          s;
      int          d;
      int          n;
      int          errors0;
      bit          refused;

      errors0 = flags_total;
      directed_start("retire_full start");
      reg_write(REG_PACE, 32'h0030_00FF);
      model.cprd_delay = 40;

      // Region R0 mapped to pc 24, then re-migrated to pc 16 in entry 0
      r0 = {11'h5C3, 8'h21};
      map_region(r0, 0, 5'd24, 15'h1001);
      push_frame(5'd16, 15'h1002);
      migrate(r0, 5'd16, 1, 1, m0);
      if (!m0.remig || m0.entry != 0)
        fail($sformatf("retire_full: region %h in entry %0d, re-migration %0d; entry 0 and a re-migration needed",
                       r0, m0.entry, m0.remig));

      // Copy until the last copy read is out, then hold the copy-write completions of controller 2
      reg_write(REG_CTRL, 32'h4);
      n = 0;
      while (m0.rd_mask[511] != 16'hFFFF) begin
        cycles(1);
        n++;
        if (n > 120000)
          fail("retire_full: the copy reads of chunk 511 did not all leave within 120,000 cycles");
      end
      model.cpl_hold_k[2] = 1;
      reg_write(REG_CTRL, 32'h0);
      read_ptr(m0, s, d);
      if (s != 512 || d >= 512)
        fail($sformatf("retire_full: started %0d and completed %0d after the last copy read", s, d));

      // Entries 1 to 15 out of controller 0 into controllers 1 and 2
      for (int i = 0; i < 15; i++) begin
        dst = (i < 8) ? 5'(8 + i) : 5'(9 + i);
        push_frame(dst, 15'(15'h1010 + i));
        migrate(pool_region(i % 8, 1 + i / 8), dst, 1, 1, m);
      end
      reg_read(REG_STATUS, st);
      if (st[13:8] != 6'd16 || st[23:16] != 8'd0)
        fail($sformatf("retire_full: STATUS %h, 16 entries in use and an empty list expected", st));

      // Fill the list. With entry 0 a re-migration, the push of the 64th frame is refused.
      refused = 0;
      for (int i = 0; i < 64 && !refused; i++)
        try_push_frame(5'(25 + i % 7), 15'(15'h1100 + i), refused);
      if (!refused || model.free_frames() != 63)
        fail($sformatf("retire_full: %0d frames in the list, refused %0d, the 64th push refused expected",
                       model.free_frames(), refused));
      note($sformatf("retire_full: FRAME_PUSH refused with %0d frames in the list, 16 entries in use, completions released",
                     model.free_frames()));

      // Release the completions: entry 0 must retire and DONE move
      model.cpl_hold_k[2] = 0;
      n = 0;
      reg_read(REG_DONE, v);
      while (v[15:0] == 0 && n < 10000) begin
        cycles(50);
        n += 50;
        reg_read(REG_DONE, v);
      end
      if (v[15:0] == 0) begin
        reg_write(REG_TRACK_SEL, 32'h0);
        reg_read(REG_TRACK_INFO, v);
        read_ptr(m0, s, d);
        reg_read(REG_STATUS, st);
        note($sformatf("retire_full: DONE still 0 %0d cycles after the release, entry 0 TRACK_INFO %h, completed %0d, STATUS %h: FAIL",
                       n, v, d, st));
        flag("retire_full", $sformatf("re-migration of region %h did not retire within %0d cycles with the free-frame list full and every tracker entry taken",
                                      r0, n));
        return;
      end
      poll_retire();
      reg_read(REG_STATUS, st);
      if (st[13:8] != 6'd15 || st[23:16] != 8'd64)
        flag("retire_full", $sformatf("STATUS %h after the retirement, 15 entries in use and 64 frames expected", st));

      // The old frame filled the list, and a fresh migration frees a place
      try_push_frame(5'd26, 15'h1180, refused);
      migrate(pool_region(0, 3), 5'd25, 1, 1, m);
      try_push_frame(5'd26, 15'h1181, refused);
      if (m == null || m.entry != 0 || flags_total != errors0) begin
        note($sformatf("retire_full: retired after %0d cycles, DONE %0d, the new migration in entry %0d: FAIL",
                       n, v[15:0], (m == null) ? -1 : m.entry));
        if (m == null || m.entry != 0)
          flag("retire_full", $sformatf("region %h: the new migration took entry %0d, entry 0 expected",
                                        pool_region(0, 3), (m == null) ? -1 : m.entry));
        return;
      end
      note($sformatf("retire_full: retired after %0d cycles, DONE %0d, a new migration took entry %0d: pass",
                     n, v[15:0], m.entry));
    endtask
