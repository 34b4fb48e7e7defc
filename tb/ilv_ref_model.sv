`timescale 1ns/1ps

// Reference model of routing, remap table, tracker and copy outcome
package ilv_ref_pkg;

  // Egress place of a request
  typedef struct packed {
    logic [4:0]  pc;
    logic        remap;
    logic [14:0] frame;
  } place_t;

  typedef enum int {
    TAKE_READ,
    TAKE_WRITE,
    TAKE_OTHER,
    TAKE_COPY_READ,
    TAKE_COPY_WRITE,
    TAKE_IGNORE
  } take_kind_e;

  // What the controller model must do with a taken request
  typedef struct {
    take_kind_e       kind;
    logic [4:0]       gpc;
    logic [34:0]      loc;
    int               nbeats;
    logic [7:0][31:0] tokens;
    logic [7:0]       check;
    int               mig;
    int               block;
    logic [11:0]      id;
    longint unsigned  fab_cycle;
    bit               stale;
    logic [39:0]      addr;
  } take_t;

  typedef struct {
    int unsigned      seq;
    bit               lane;
    logic [63:0]      desc;
    longint unsigned  cycle;
    int unsigned      mc_gen;
    bit               check;
    place_t           place_acc;
    logic [7:0][31:0] tokens;
    logic [7:0]       tok_known;
  } req_rec_t;

  // AHB transfers between the tests and the bus master
  typedef struct {
    bit          to_dut;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    int          tag;
    longint unsigned issued;
  } ahb_xfer_t;

  typedef struct {
    logic [31:0]     rdata;
    bit              err;
    int              waits;
    longint unsigned cycle;
    longint unsigned issued;
  } ahb_res_t;

  typedef struct {
    logic [11:0] id;
    logic [2:0]  beat;
    logic [31:0] token;
  } inject_t;

  // Register offsets
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_HASH0      = 12'h010;
  localparam logic [11:0] REG_SAMPLE     = 12'h030;
  localparam logic [11:0] REG_HOT        = 12'h034;
  localparam logic [11:0] REG_ADMIT      = 12'h038;
  localparam logic [11:0] REG_PACE       = 12'h03C;
  localparam logic [11:0] REG_MIG_REGION = 12'h040;
  localparam logic [11:0] REG_MIG_CMD    = 12'h044;
  localparam logic [11:0] REG_FRAME_PUSH = 12'h048;
  localparam logic [11:0] REG_TABLE_SEL  = 12'h050;
  localparam logic [11:0] REG_TABLE_DATA = 12'h054;
  localparam logic [11:0] REG_TRACK_SEL  = 12'h058;
  localparam logic [11:0] REG_TRACK_INFO = 12'h05C;
  localparam logic [11:0] REG_TRACK_PTR  = 12'h060;
  localparam logic [11:0] REG_OCC_SEL    = 12'h064;
  localparam logic [11:0] REG_OCC        = 12'h068;
  localparam logic [11:0] REG_LOST       = 12'h070;
  localparam logic [11:0] REG_DONE       = 12'h074;

  // Data of a 32 B location
  function automatic logic [31:0] fill_token(logic [34:0] loc);
    logic [63:0] x;
    x = {29'b0, loc} * 64'h9E37_79B9_7F4A_7C15;
    return (x[63:32] ^ x[31:0]) | 32'h1;
  endfunction

  function automatic logic [255:0] expand(logic [31:0] token);
    logic [255:0] d;
    for (int i = 0; i < 8; i++)
      d[32*i +: 32] = token ^ (i * 32'h2545_F491);
    return d;
  endfunction

  function automatic logic [39:0] mem_key(logic [4:0] gpc, logic [34:0] loc);
    return {gpc, loc};
  endfunction

  function automatic void fail(string msg);
    $display("BENCH FAIL t=%0t %s", $time, msg);
    $finish;
  endfunction

  // A protocol check that fails the run but lets the test go on
  int flag_count [string];
  int flags_total;

  function automatic void flag(string kind, string msg);
    if (!flag_count.exists(kind))
      flag_count[kind] = 0;
    flag_count[kind]++;
    flags_total++;
    if (flag_count[kind] <= 3)
      $display("BENCH FAIL t=%0t %s", $time, msg);
  endfunction

  // One migration as the bench sees it
  class ilv_mig;
    int              id;
    logic [18:0]     region;
    bit              remig;
    place_t          old_place;
    logic [4:0]      new_pc;
    bit              new_pc_known;
    bit              new_known;
    logic [14:0]     new_frame;
    int              entry;
    int              state;
    bit              done [512];
    int              wcnt [512];
    bit              rd_seen [512];
    logic [15:0]     rd_mask [512];
    logic [15:0]     arr_mask [512];
    int              fill_order [512][$];
    longint unsigned old_last [512];
    longint unsigned done_cycle [512];
    bit              uncertain [512];
    longint unsigned fill_cycle [512][$];
    int              rd_cur;
    bit              rd_cur_valid;
    logic [3:0]      rd_line [8192];
    logic [255:0]    src_data [int];
    int              rd_next;
    bit              rd_next_valid;
    int              wr_chunk;
    bit              wr_chunk_valid;
    logic [15:0]     wr_mask;
    int              chunks_done;
    int              writes_taken;
    longint unsigned accepted_cycle;
    longint unsigned first_read_cycle;

    function new(int ident, logic [18:0] reg_id);
      id = ident;
      region = reg_id;
      entry = -1;
      state = 0;
      rd_next = 0;
      rd_next_valid = 1;
      rd_cur = -1;
      rd_cur_valid = 0;
      wr_chunk = -1;
      wr_chunk_valid = 0;
      wr_mask = 0;
      chunks_done = 0;
      writes_taken = 0;
      first_read_cycle = 0;
      new_known = 0;
      new_pc_known = 0;
      for (int c = 0; c < 512; c++) begin
        done[c] = 0;
        wcnt[c] = 0;
        rd_seen[c] = 0;
        rd_mask[c] = 0;
        arr_mask[c] = 0;
        old_last[c] = 0;
        done_cycle[c] = 0;
        uncertain[c] = 0;
      end
    endfunction

    function int lowest_open();
      for (int c = 0; c < 512; c++)
        if (!done[c])
          return c;
      return 512;
    endfunction
  endclass

  class ilv_ref_model;
    // time
    longint unsigned fab_cycle;
    longint unsigned mc_cycle;
    int unsigned     fab_gen;
    int unsigned     mc_gen;
    longint unsigned fab_fall_mc;
    longint unsigned mc_fall_fab;
    bit              fab_quiet;
    bit              fab_in_reset;
    bit              mc_in_reset;

    // configuration of the block as programmed
    logic [31:0]     hash [7];
    logic [31:0]     tbl [256][4];
    logic [31:0]     pace;

    // migrations and frames
    ilv_mig          migs [$];
    ilv_mig          retired [$];
    int              next_mig_id;
    bit              line_busy [16];
    int              slot_peak;
    int              inflight_peak;
    int              front_hits;
    int              front_chunk;
    int              handshake_max;
    int              front_after;
    longint unsigned front_resume;
    longint unsigned front_gap;
    place_t          free_list [$];
    place_t          alias_place [int];

    // pending descriptors, indexed by lane and the low id bits
    req_rec_t        pend [2][2048];
    bit              pend_v [2][2048];
    logic [63:0]     purged [2][2048];
    bit              purged_v [2][2048];
    int unsigned     next_seq [2];

    // logical image, keyed by addr[39:5]; 0 is unknown
    logic [31:0]     logical [longint unsigned];
    logic [31:0]     next_token;

    // copy epoch
    bit              epoch_known;
    bit              epoch;

    // statistics
    longint unsigned accepted [2];
    longint unsigned egress_lane [4];
    longint unsigned egress_copy_rd [4];
    longint unsigned egress_copy_wr [4];
    longint unsigned copy_wr_by_pc [32];
    longint unsigned cpwr_beats;
    longint unsigned cprd_beats;
    longint unsigned completions;
    longint unsigned lost_held;
    longint unsigned lost_held_copy;
    longint unsigned vanished;
    longint unsigned lat_min;
    longint unsigned lat_max;

    // Accept to egress offer and to FIFO write of lane requests sent one at a time
    bit              alone_probe;
    real             fab_period_ns;
    realtime         acc_time [2][2048];
    bit              offer_seen [2][2048];
    int              offer_ps_max;
    int              offer_n [2][4];
    int              fifo_write_max;
    int              fifo_write_n [2][4];
    longint unsigned rt_sum;
    longint unsigned rt_n;
    longint unsigned rd_out_sum;
    longint unsigned rd_out_n;

    // lane generators
    int              gen_mode [2];
    int              gen_rate [2];
    int              gen_write_pct [2];
    int              gen_beats [2];
    bit              gen_nosample [2];
    bit              gen_check [2];
    bit              gen_random_fields [2];
    logic [18:0]     pool [$];
    bit              pool_ns [$];
    logic [39:0]     stream_addr [2];
    logic [39:0]     stream_step;
    int              chase_mig;
    logic [63:0]     dir_q [2][$];
    bit              dir_check [2][$];
    longint unsigned accept_window [2];
    int              gen_period;
    longint unsigned accept_last [2];
    longint unsigned accept_gap [2];

    // controller model settings
    int              cprd_delay;
    int              egr_ready_pct;
    int              cpwr_ready_pct;
    bit              cpl_hold;
    bit              cpl_hold_k [4];
    int              copy_cpl_budget [32];
    bit              cprd_hold;
    bit              cprd_mangle;
    bit              stale_cprd;
    bit              shuffle_cprd;
    int              ctrl_cap;
    bit              egr_hold [4];
    logic [63:0]     leftover [4];
    bit              leftover_v [4];
    int              ctrl_busy;
    int              copy_out [32];
    int              copy_out_mig [int];
    int              live_out [32];
    int              live_copy [32];
    bit              burst_on;
    int              burst_line;
    int              line_chunk [16];
    bit              mem_clear;
    inject_t         inject_q [$];
    bit              inject_full;
    int              injected_full;

    // Copy requests that the controllers took before the last rst_fab_n, or that an egress
    // register still offers from then. No migration may start until they have completed.
    int              pre_copy;
    int              pre_offered;
    longint unsigned pre_zero_fab;
    bit              pre_zero_cpl;
    longint unsigned pre_last_cpl_fab;
    longint unsigned fab_fall_fab;

    // controller model settings and port views for the rst_fab_n tests
    bit              svc_hold_k [4];
    int              cpwr_budget;
    int              held_cprd_delay;
    longint unsigned held_beats;
    bit              cpwr_offer;
    int              cpwr_offer_beat;
    bit              egr_copy_offer [4];

    // Where and when each lane request was taken, for the directed tests
    longint unsigned took_acc [2][2048];
    longint unsigned took_cycle [2][2048];
    place_t          took_place [2][2048];
    logic [63:0]     took_desc [2][2048];

    // Reads taken at the old place of a chunk whose copy had started
    int              started_reads_old;
    int              passed_waiting;
    int              copy_checked;

    // AHB bus master queues
    ahb_xfer_t       ahb_q [$];
    ahb_res_t        ahb_res [int];
    int              ahb_next_tag;
    int              dummy_wait_max;

    function new();
      cprd_delay = 40;
      ctrl_busy = 0;
      burst_on = 0;
      mem_clear = 0;
      inject_full = 0;
      injected_full = 0;
      pre_copy = 0;
      pre_offered = 0;
      pre_zero_fab = 0;
      pre_zero_cpl = 0;
      pre_last_cpl_fab = 0;
      fab_fall_fab = 0;
      cpwr_budget = -1;
      held_cprd_delay = 8;
      held_beats = 0;
      epoch_known = 0;
      ahb_next_tag = 1;
      dummy_wait_max = 3;
      egr_ready_pct = 100;
      cpwr_ready_pct = 100;
      cpl_hold = 0;
      cprd_hold = 0;
      cprd_mangle = 0;
      stale_cprd = 0;
      shuffle_cprd = 1;
      ctrl_cap = 48;
      next_token = 32'h8000_0001;
      next_mig_id = 1;
      slot_peak = 0;
      fill_slack = 0;
      started_reads_old = 0;
      passed_waiting = 0;
      copy_checked = 0;
      inflight_peak = 0;
      front_hits = 0;
      front_gap = 1000;
      front_after = 0;
      front_resume = 0;
      front_chunk = 0;
      gen_period = 3;
      handshake_max = 0;
      stream_step = 40'h40;
      chase_mig = -1;
      for (int k = 0; k < 4; k++) begin
        egr_hold[k] = 0;
        cpl_hold_k[k] = 0;
        svc_hold_k[k] = 0;
        leftover_v[k] = 0;
        egr_copy_offer[k] = 0;
      end
      for (int l = 0; l < 2; l++) begin
        gen_mode[l] = 0;
        gen_rate[l] = 100;
        gen_write_pct[l] = 50;
        gen_beats[l] = 1;
        gen_nosample[l] = 0;
        gen_check[l] = 1;
        gen_random_fields[l] = 0;
        next_seq[l] = 0;
        accepted[l] = 0;
        accept_last[l] = 0;
        accept_gap[l] = 0;
        for (int k = 0; k < 4; k++)
          order_valid[l][k] = 0;
        for (int s = 0; s < 2048; s++) begin
          pend_v[l][s] = 0;
          purged_v[l][s] = 0;
        end
      end
      for (int k = 0; k < 4; k++) begin
        egress_lane[k] = 0;
        egress_copy_rd[k] = 0;
        egress_copy_wr[k] = 0;
      end
      for (int p = 0; p < 32; p++) begin
        copy_wr_by_pc[p] = 0;
        copy_out[p] = 0;
        live_out[p] = 0;
        live_copy[p] = 0;
        copy_cpl_budget[p] = -1;
      end
      cpwr_beats = 0;
      cprd_beats = 0;
      completions = 0;
      lost_held = 0;
      lost_held_copy = 0;
      vanished = 0;
      rt_sum = 0;
      rt_n = 0;
      lat_min = 64'hFFFF_FFFF;
      lat_max = 0;
      alone_probe = 0;
      fab_period_ns = 0.943;
      rd_out_sum = 0;
      rd_out_n = 0;
      fab_cycle = 0;
      mc_cycle = 0;
      fab_gen = 0;
      mc_gen = 0;
      fab_quiet = 0;
      fab_in_reset = 1;
      mc_in_reset = 1;
      reset_config();
    endfunction

    // Block state after rst_fab_n
    function void reset_config();
      for (int i = 0; i < 5; i++)
        hash[i] = 32'h1 << (13 + i);
      hash[5] = 32'h1;
      hash[6] = 32'h2;
      for (int s = 0; s < 256; s++)
        for (int w = 0; w < 4; w++)
          tbl[s][w] = 0;
      pace = 32'h0030_0014;
      migs.delete();
      retired.delete();
      for (int l = 0; l < 16; l++)
        line_busy[l] = 0;
      free_list.delete();
      alias_place.delete();
      logical.delete();
      mc_settled = 0;
    endfunction

    function logic [6:0] hash_of(logic [39:0] addr);
      logic [6:0] h;
      for (int i = 0; i < 7; i++)
        h[i] = ^(addr[39:8] & hash[i]);
      return h;
    endfunction

    function bit masks_on_region();
      for (int i = 0; i < 5; i++)
        if ((hash[i] & 32'h0000_1FFF) != 0)
          return 0;
      return 1;
    endfunction

    function place_t hashed_place(logic [39:0] addr);
      place_t p;
      logic [6:0] h;
      h = hash_of(addr);
      p.pc = h[4:0];
      p.remap = 0;
      p.frame = 0;
      return p;
    endfunction

    // Table way of a region, -1 when not mapped
    function int table_way(logic [18:0] region);
      for (int w = 0; w < 4; w++)
        if (tbl[region[7:0]][w][31] && tbl[region[7:0]][w][30:20] == region[18:8])
          return w;
      return -1;
    endfunction

    function place_t lookup(logic [39:0] addr);
      place_t p;
      int w;
      w = table_way(addr[39:21]);
      if (w < 0)
        return hashed_place(addr);
      p.pc = tbl[addr[28:21]][w][19:15];
      p.remap = 1;
      p.frame = tbl[addr[28:21]][w][14:0];
      return p;
    endfunction

    function logic [34:0] place_loc(place_t p, logic [39:0] addr);
      if (p.remap)
        return {4'b0, p.frame, addr[20:5]};
      return addr[39:5];
    endfunction

    function string place_str(place_t p);
      if (p.remap)
        return $sformatf("pc %0d frame %h", p.pc, p.frame);
      return $sformatf("pc %0d hashed", p.pc);
    endfunction

    // Data a read of a never written address must return
    function logic [31:0] default_token(logic [39:0] addr);
      int r;
      r = int'(addr[39:21]);
      if (alias_place.exists(r))
        return fill_token({4'b0, alias_place[r].frame, addr[20:5]});
      return fill_token(addr[39:5]);
    endfunction

    function logic [31:0] logical_get(logic [39:0] addr);
      longint unsigned key;
      key = longint'(addr[39:5]);
      if (logical.exists(key))
        return logical[key];
      return default_token(addr);
    endfunction

    function ilv_mig mig_of_region(logic [18:0] region);
      foreach (migs[i])
        if (migs[i].region == region && migs[i].state < 3)
          return migs[i];
      return null;
    endfunction

    function ilv_mig mig_by_id(int ident);
      foreach (migs[i])
        if (migs[i].id == ident)
          return migs[i];
      return null;
    endfunction

    function ilv_mig mig_of_dest(logic [4:0] gpc);
      foreach (migs[i])
        if (migs[i].state <= 1 && migs[i].new_pc_known && migs[i].new_pc == gpc)
          return migs[i];
      return null;
    endfunction

    function int active_migrations();
      int n;
      n = 0;
      foreach (migs[i])
        if (migs[i].state == 1)
          n++;
      return n;
    endfunction

    // Ingress generator
    function bit slot_free(int lane);
      return !pend_v[lane][next_seq[lane] % 2048];
    endfunction

    function logic [39:0] random_addr(int lane, bit partition, inout bit ns);
      logic [39:0] a;
      logic [18:0] region;
      int pick;
      pick = $urandom_range(pool.size() - 1);
      region = pool[pick];
      if (pool_ns.size() > pick)
        ns = pool_ns[pick];
      a = {region, 21'b0};
      a[20:12] = 9'($urandom);
      a[11:8] = 4'($urandom);
      a[7:5] = 3'($urandom);
      if (partition) begin
        a[5] = 0;
        a[6] = lane[0];
      end
      return a;
    endfunction

    function bit make_desc(int lane, output logic [63:0] desc, output bit check);
      logic [39:0] a;
      logic [2:0] beats;
      logic [3:0] cmd;
      logic [3:0] qos;
      logic [11:0] id;
      bit ns;
      int c;
      ilv_mig m;
      ns = gen_nosample[lane];
      if (!slot_free(lane))
        return 0;
      id = {lane[0], 11'(next_seq[lane])};
      check = gen_check[lane];
      cmd = ($urandom_range(99) < gen_write_pct[lane]) ? 4'd1 : 4'd0;
      qos = 4'($urandom);
      beats = 3'(gen_beats[lane]);
      if (gen_mode[lane] == 3) begin
        if (dir_q[lane].size() == 0)
          return 0;
        desc = dir_q[lane].pop_front();
        check = dir_check[lane].pop_front();
        desc[51:40] = id;
        next_seq[lane]++;
        return 1;
      end
      case (gen_mode[lane])
        1: a = random_addr(lane, gen_check[lane], ns);
        5: begin
          m = mig_by_id(chase_mig);
          if (m == null)
            return 0;
          a = {m.region, 9'(front_chunk), 4'($urandom), 3'($urandom), 5'b0};
          a[5] = 0;
          a[6] = lane[0];
        end
        6: begin
          m = mig_by_id(chase_mig);
          if (m == null || fab_cycle % longint'(gen_period) != 0)
            return 0;
          a = {m.region, 9'(front_chunk), 4'($urandom), 3'($urandom), 5'b0};
          a[5] = 0;
          a[6] = lane[0];
        end
        2: begin
          a = stream_addr[lane];
          stream_addr[lane] = stream_addr[lane] + stream_step;
        end
        4: begin
          m = mig_by_id(chase_mig);
          if (m == null || $urandom_range(3) == 0)
            a = random_addr(lane, gen_check[lane], ns);
          else begin
            c = m.lowest_open() - 1 + $urandom_range(5);
            if (c < 0)
              c = 0;
            if (c > 511)
              c = 511;
            a = {m.region, 9'(c), 4'($urandom), 3'($urandom), 5'b0};
            a[5] = 0;
            a[6] = lane[0];
          end
        end
        default: return 0;
      endcase
      if (gen_random_fields[lane]) begin
        cmd = 4'($urandom);
        beats = 3'($urandom_range(7 - int'(a[7:5])));
        check = 0;
      end else if (gen_check[lane]) begin
        a[4:0] = 0;
      end
      desc = {ns, beats, qos, cmd, id, a};
      next_seq[lane]++;
      return 1;
    endfunction

    // A descriptor taken on ingress
    function void accept(int lane, logic [63:0] desc, bit check);
      req_rec_t r;
      int slot;
      logic [39:0] a;
      int nb;
      slot = int'(desc[50:40]);
      if (pend_v[lane][slot])
        fail($sformatf("lane %0d id %h reused while pending", lane, desc[51:40]));
      a = desc[39:0];
      r.seq = 0;
      r.lane = lane[0];
      r.desc = desc;
      r.cycle = fab_cycle;
      r.mc_gen = mc_gen;
      r.check = check;
      r.place_acc = lookup(a);
      r.tokens = '0;
      r.tok_known = '0;
      nb = int'(desc[62:60]) + 1;
      for (int b = 0; b < 8; b++) begin
        logic [39:0] ab;
        longint unsigned key;
        if (b >= nb)
          break;
        ab = a + 40'(32 * b);
        ab[4:0] = 0;
        key = longint'(ab[39:5]);
        if (desc[54:52] == 3'd1) begin
          if (check) begin
            r.tokens[b] = next_token;
            r.tok_known[b] = 1;
            logical[key] = next_token;
            next_token = next_token + 1;
            if (next_token == 0)
              next_token = 32'h8000_0001;
          end else
            logical[key] = 0;
        end else if (desc[54:52] == 3'd0 && check) begin
          r.tokens[b] = logical_get(ab);
          r.tok_known[b] = (r.tokens[b] != 0);
        end
      end
      pend[lane][slot] = r;
      pend_v[lane][slot] = 1;
      acc_time[lane][slot] = $realtime;
      offer_seen[lane][slot] = 0;
      accepted[lane]++;
      accept_window[lane]++;
      if (fab_cycle - accept_last[lane] > accept_gap[lane])
        accept_gap[lane] = fab_cycle - accept_last[lane];
      accept_last[lane] = fab_cycle;
      fab_quiet = 0;
    endfunction

    function void alone_clear();
      offer_ps_max = 0;
      fifo_write_max = 0;
      for (int l = 0; l < 2; l++)
        for (int k = 0; k < 4; k++) begin
          offer_n[l][k] = 0;
          fifo_write_n[l][k] = 0;
        end
    endfunction

    // A lane request newly offered on egress port k at the clk_mc edge at time t
    function void egress_offer(int k, logic [63:0] r, realtime t, real mc_period_ns);
      int lane;
      int slot;
      int ps;
      int bound_ps;
      if (!alone_probe || r[59])
        return;
      lane = int'(r[55]);
      slot = int'(r[54:44]);
      if (!pend_v[lane][slot] || offer_seen[lane][slot])
        return;
      offer_seen[lane][slot] = 1;
      ps = $rtoi((t - acc_time[lane][slot]) * 1000.0 + 0.5);
      bound_ps = $rtoi((7.0 * fab_period_ns + 4.0 * mc_period_ns) * 1000.0 + 0.5);
      offer_n[lane][k]++;
      if (ps > offer_ps_max)
        offer_ps_max = ps;
      if (ps > bound_ps)
        flag("latency", $sformatf("lane %0d request %h offered on egress %0d %0d ps after its accept, at most %0d ps (7 clk_fab and 4 clk_mc cycles)",
                                  lane, r, k, ps, bound_ps));
      if (6.0 * mc_period_ns < fab_period_ns)
        fifo_write(lane, k, r, t - acc_time[lane][slot], mc_period_ns);
    endfunction

    // Accept to FIFO write, found from the offer. The write is on a clk_fab edge, a whole number
    // of cycles after the accept. The memory side then takes two synchronizer flops, the read and
    // the egress register, four clk_mc edges. With clk_mc at least six times faster than clk_fab
    // this ends inside the clk_fab cycle after the write, so the write count is the number of
    // whole clk_fab cycles to the offer. A remainder above six clk_mc cycles breaks that
    // assumption and fails. A memory side longer than a clk_fab cycle can only raise the count.
    function void fifo_write(int lane, int k, logic [63:0] r, realtime delay, real mc_period_ns);
      int  n;
      real rest;
      n = $rtoi($floor(delay / fab_period_ns));
      rest = delay - n * fab_period_ns;
      fifo_write_n[lane][k]++;
      if (n > fifo_write_max)
        fifo_write_max = n;
      if (rest > 6.0 * mc_period_ns)
        flag("fifo_write_latency", $sformatf("lane %0d request %h offered on egress %0d %.3f ns after the clk_fab edge %0d cycles after its accept, more than six clk_mc cycles, so the FIFO write is not timed",
                                             lane, r, k, rest, n));
      if (n > 7)
        flag("fifo_write_latency", $sformatf("lane %0d request %h to controller %0d written into its egress FIFO %0d cycles after its accept, at most 7 allowed",
                                             lane, r, k, n));
    endfunction

    function int pending_count();
      int n;
      n = 0;
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < 2048; s++)
          if (pend_v[l][s])
            n++;
      return n;
    endfunction

    // Requests lost with the FIFOs: pending from before the last rst_mc_n
    function int count_vanished();
      int n;
      n = 0;
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < 2048; s++)
          if (pend_v[l][s]) begin
            if (pend[l][s].mc_gen == mc_gen)
              fail($sformatf("lane %0d id %h accepted at cycle %0d never reached egress",
                             l, pend[l][s].desc[51:40], pend[l][s].cycle));
            pend_v[l][s] = 0;
            n++;
          end
      vanished += n;
      return n;
    endfunction

    // Requests from before the last rst_mc_n that never left: lost with the FIFOs
    function void purge_lost();
      if (fab_cycle < mc_fall_fab + 400)
        return;
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < 2048; s++)
          if (pend_v[l][s] && pend[l][s].mc_gen != mc_gen) begin
            pend_v[l][s] = 0;
            vanished++;
          end
    endfunction

    // The epoch bit keeps its value through rst_fab_n and changes once at every rst_mc_n. A
    // rst_fab_n that cuts a memory-side handshake can make the fabric side see it twice, so the
    // bit is unknown after one that falls before the handshake is known to have ended.
    function void fab_reset_seen(bit mc_low);
      if (mc_low || !mc_settled)
        epoch_known = 0;
      fab_fall_fab = fab_cycle;
      if (pre_outstanding() == 0) begin
        pre_zero_fab = fab_cycle;
        pre_zero_cpl = 0;
      end
    endfunction

    function int pre_outstanding();
      return pre_copy + pre_offered;
    endfunction

    function void pre_copy_done();
      pre_copy--;
      pre_last_cpl_fab = fab_cycle;
      if (pre_outstanding() == 0) begin
        pre_zero_fab = fab_cycle;
        pre_zero_cpl = 1;
      end
    endfunction

    function void on_fab_reset();
      fab_gen++;
      fab_fall_mc = mc_cycle;
      fab_quiet = 1;
      cpwr_clear();
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < 2048; s++) begin
          took_cycle[l][s] = 0;
          purged_v[l][s] = pend_v[l][s];
          purged[l][s] = pend[l][s].desc;
          pend_v[l][s] = 0;
        end
      reset_config();
    endfunction

    // A write whose fate a reset leaves open: its data is unknown until the next write
    function void forget_write(logic [39:0] a, int nbeats, logic [7:0][31:0] tokens, logic [7:0] known);
      for (int b = 0; b < nbeats && b < 8; b++) begin
        logic [39:0] ab;
        longint unsigned key;
        ab = a + 40'(32 * b);
        key = longint'(ab[39:5]);
        if (known[b] && logical.exists(key) && logical[key] == tokens[b])
          logical[key] = 0;
      end
    endfunction

    function void on_mc_reset();
      // Requests not yet in a controller may be lost with the FIFOs or kept in a staging queue
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < 2048; s++)
          if (pend_v[l][s]) begin
            if (pend[l][s].desc[54:52] == 3'd1)
              forget_write(pend[l][s].desc[39:0], int'(pend[l][s].desc[62:60]) + 1, pend[l][s].tokens, pend[l][s].tok_known);
            else
              pend[l][s].check = 0;
          end
      mc_gen++;
      mc_fall_fab = fab_cycle;
      cpwr_clear();
      for (int l = 0; l < 16; l++)
        line_busy[l] = 0;
      if (epoch_known)
        epoch = !epoch;
      foreach (migs[i]) begin
        // A completion returned just before the reset may not have been counted, and its
        // chunk may then be copied again. Such a chunk stays done until a copy read says otherwise.
        for (int c = 0; c < 512; c++)
          if (migs[i].done[c] && fab_cycle <= migs[i].done_cycle[c] + 10) begin
            migs[i].uncertain[c] = 1;
            migs[i].rd_seen[c] = 0;
            migs[i].rd_mask[c] = 0;
            migs[i].arr_mask[c] = 0;
            migs[i].fill_order[c].delete();
            migs[i].fill_cycle[c].delete();
          end
        for (int c = 0; c < 512; c++)
          if (!migs[i].done[c]) begin
            migs[i].rd_seen[c] = 0;
            migs[i].rd_mask[c] = 0;
            migs[i].arr_mask[c] = 0;
            migs[i].fill_order[c].delete();
            migs[i].fill_cycle[c].delete();
            migs[i].wcnt[c] = 0;
          end
        migs[i].rd_next_valid = 0;
        migs[i].rd_cur_valid = 0;
        migs[i].wr_chunk_valid = 0;
      end
    endfunction

    function int in_flight_of(ilv_mig m);
      int n;
      n = 0;
      for (int c = 0; c < 512; c++)
        if (m.rd_seen[c] && !m.done[c])
          n++;
      return n;
    endfunction

    // Chunks that hold a slot for sure: started, and a block's read data has not all arrived
    function int open_slots_of(ilv_mig m);
      int n;
      n = 0;
      for (int c = 0; c < 512; c++)
        if (m.rd_seen[c] && !m.done[c] && m.arr_mask[c] != 16'hFFFF)
          n++;
      return n;
    endfunction

    function int open_slots();
      int n;
      n = 0;
      foreach (migs[i])
        if (migs[i].state <= 1)
          n += open_slots_of(migs[i]);
      return n;
    endfunction

    function void copy_read_arrived(int mig, int block);
      ilv_mig m;
      m = mig_by_id(mig);
      if (m != null) begin
        m.arr_mask[block / 16][block % 16] = 1;
        m.fill_order[block / 16].push_back(block % 16);
        m.fill_cycle[block / 16].push_back(fab_cycle);
      end
    endfunction

    // Copy write requests and cpwr bursts of one destination controller pair up in order
    logic [11:0]     cpwr_req_q [4][$];
    logic [11:0]     cpwr_burst_q [4][$];
    bit              mc_settled;

    // A line counts as filled when its eighth beat is taken on cprd
    int              fill_slack;

    function void cpwr_pair(int k, logic [11:0] id, bit is_burst);
      logic [11:0] other;
      if (!mc_settled) begin
        cpwr_req_q[k].delete();
        cpwr_burst_q[k].delete();
        return;
      end
      if (is_burst ? cpwr_req_q[k].size() == 0 : cpwr_burst_q[k].size() == 0) begin
        if (is_burst)
          cpwr_burst_q[k].push_back(id);
        else
          cpwr_req_q[k].push_back(id);
        return;
      end
      other = is_burst ? cpwr_req_q[k].pop_front() : cpwr_burst_q[k].pop_front();
      if (other != id)
        flag("cpwr_order", $sformatf("controller %0d: cpwr burst of id %h paired with copy write request %h, bursts must follow the order of their requests",
                                     k, is_burst ? id : other, is_burst ? other : id));
    endfunction

    function void cpwr_clear();
      mc_settled = 0;
      for (int k = 0; k < 4; k++) begin
        cpwr_req_q[k].delete();
        cpwr_burst_q[k].delete();
      end
    endfunction

    function void line_written(int line);
      line_busy[line] = 0;
    endfunction

    function int chunks_in_flight();
      int n;
      n = 0;
      foreach (migs[i])
        if (migs[i].state <= 1)
          for (int c = 0; c < 512; c++)
            if (migs[i].rd_seen[c] && !migs[i].done[c])
              n++;
      return n;
    endfunction

    // A request taken by controller k
    function void egress_take(int k, logic [63:0] r, output take_t t);
      logic [34:0] loc;
      logic [2:0]  pc3;
      logic [1:0]  bg;
      logic        remap;
      logic [2:0]  beats;
      logic [11:0] id;
      logic [3:0]  cmd;
      logic [3:0]  qos;
      logic [4:0]  gpc;
      loc = r[34:0];
      pc3 = r[37:35];
      bg = r[39:38];
      remap = r[40];
      beats = r[43:41];
      id = r[55:44];
      cmd = r[59:56];
      qos = r[63:60];
      gpc = {k[1:0], pc3};
      t.kind = TAKE_IGNORE;
      t.gpc = gpc;
      t.loc = loc;
      t.nbeats = int'(beats) + 1;
      t.tokens = '0;
      t.check = '0;
      t.mig = -1;
      t.block = -1;
      t.id = id;
      t.fab_cycle = fab_cycle;
      t.stale = 0;
      t.addr = 0;
      if (fab_quiet && mc_cycle <= fab_fall_mc + 7) begin
        t.stale = 1;
        return;
      end
      if (leftover_v[k] && r == leftover[k]) begin
        leftover_v[k] = 0;
        t.stale = 1;
        return;
      end
      if (cmd[3]) begin
        if (k < 4)
          take_copy(k, r, t);
        return;
      end
      take_lane(k, r, t);
    endfunction

    function void take_lane(int k, logic [63:0] r, inout take_t t);
      req_rec_t    rec;
      bit          lane;
      int          slot;
      logic [39:0] a;
      logic [6:0]  h;
      place_t      p;
      place_t      now;
      ilv_mig      m;
      int          chunk;
      lane = r[55];
      slot = int'(r[54:44]);
      if (!pend_v[lane][slot] && purged_v[lane][slot] && r[55:44] == purged[lane][slot][51:40] &&
          r[43:41] == purged[lane][slot][62:60] && r[59:56] == {1'b0, purged[lane][slot][54:52]}) begin
        flag("fab_reset_leftover", $sformatf("egress %0d offers request %h, accepted before the last rst_fab_n and not offered when the handshake began, %0d memory cycles after it",
                                             k, r, mc_cycle - fab_fall_mc));
        purged_v[lane][slot] = 0;
        t.kind = TAKE_IGNORE;
        t.stale = 1;
        return;
      end
      if (!pend_v[lane][slot])
        fail($sformatf("egress %0d request %h matches no pending descriptor (lost, duplicated or corrupt); %0d memory cycles after the last rst_fab_n",
                       k, r, mc_cycle - fab_fall_mc));
      rec = pend[lane][slot];
      a = rec.desc[39:0];
      h = hash_of(a);
      if (r[59:56] != {1'b0, rec.desc[54:52]} || r[63:60] != rec.desc[59:56] || r[43:41] != rec.desc[62:60])
        fail($sformatf("egress %0d request %h: cmd/qos/beats differ from descriptor %h", k, r, rec.desc));
      if (r[39:38] != h[6:5])
        fail($sformatf("egress %0d request %h: bank group %0d, hash gives %0d (desc %h)", k, r, r[39:38], h[6:5], rec.desc));
      p.pc = {k[1:0], r[37:35]};
      p.remap = r[40];
      p.frame = r[40] ? r[30:16] : 15'b0;
      if (r[34:0] != place_loc(p, a))
        fail($sformatf("egress %0d request %h: location %h, expected %h for desc %h", k, r, r[34:0], place_loc(p, a), rec.desc));
      chunk = int'(a[20:12]);
      m = mig_of_region(a[39:21]);
      if (m != null && m.state >= 0) begin
        bit is_old;
        bit is_new;
        is_old = (p == m.old_place);
        if (m.new_known)
          is_new = (p.pc == m.new_pc && p.remap && p.frame == m.new_frame);
        else
          is_new = (m.new_pc_known && p.pc == m.new_pc && p.remap);
        if (is_old) begin
          m.old_last[chunk] = fab_cycle;
          if (m.id == chase_mig && chunk == front_chunk && rec.cycle >= front_resume)
            front_after++;
          if (m.rd_seen[chunk])
            started_old(rec, r, m, chunk);
        end else if (is_new) begin
          m.uncertain[chunk] = 0;
          if (!m.done[chunk])
            fail($sformatf("request %h (desc %h) reached the new place of chunk %0d before its copy writes completed", r, rec.desc, chunk));
        end else
          fail($sformatf("request %h (desc %h) of migrating region %h at %s, old %s, new pc %0d",
                         r, rec.desc, m.region, place_str(p), place_str(m.old_place), m.new_pc));
      end else begin
        now = lookup(a);
        foreach (retired[i])
          if (retired[i].region == a[39:21] && p == retired[i].old_place && p != now) begin
            if (rec.desc[54:52] == 3'd0 && rec.cycle <= retired[i].done_cycle[chunk] + FLIP_SLACK)
              started_reads_old++;
            else
              fail($sformatf("request %h (desc %h) of retired region %h reached its old place %s",
                             r, rec.desc, retired[i].region, place_str(p)));
          end
        if (p != rec.place_acc && p != now)
          fail($sformatf("request %h (desc %h) at %s, expected %s", r, rec.desc, place_str(p), place_str(now)));
      end
      if (order_valid[lane][k] && rec.cycle <= order_cycle[lane][k])
        passed_check(lane, k, rec, r);
      else
        order_cycle[lane][k] = rec.cycle;
      order_valid[lane][k] = 1;
      pend_v[lane][slot] = 0;
      took_acc[lane][slot] = rec.cycle;
      took_cycle[lane][slot] = fab_cycle;
      took_place[lane][slot] = p;
      took_desc[lane][slot] = rec.desc;
      egress_lane[k]++;
      if (fab_cycle - rec.cycle < lat_min)
        lat_min = fab_cycle - rec.cycle;
      if (fab_cycle - rec.cycle > lat_max)
        lat_max = fab_cycle - rec.cycle;
      case (rec.desc[54:52])
        3'd0: t.kind = TAKE_READ;
        3'd1: t.kind = TAKE_WRITE;
        default: t.kind = TAKE_OTHER;
      endcase
      t.tokens = rec.tokens;
      t.addr = a;
      t.check = rec.check ? rec.tok_known : 8'h0;
    endfunction

    // A request at the old place of a chunk whose first copy read has left. Only a read may be
    // there, and only if I3 routed it before d passed the chunk. Completions reach the tracker's d
    // a few cycles after the controller model returns them, and a request takes three cycles from
    // acceptance to I3, hence the slack.
    localparam int FLIP_SLACK = 12;

    function void started_old(req_rec_t rec, logic [63:0] r, ilv_mig m, int chunk);
      if (rec.desc[54:52] != 3'd0)
        fail($sformatf("request %h (desc %h, cmd %0d) reached the old place of chunk %0d after its copy read",
                       r, rec.desc, rec.desc[54:52], chunk));
      if (m.done[chunk] && rec.cycle > m.done_cycle[chunk] + FLIP_SLACK)
        fail($sformatf("read %h (desc %h) accepted %0d cycles after the copy writes of chunk %0d completed reached the old place",
                       r, rec.desc, rec.cycle - m.done_cycle[chunk], chunk));
      started_reads_old++;
    endfunction

    // A request other than a read that waits for its chunk's copy steps aside, and later
    // requests of its lane for other 256 B blocks may pass it. Nothing else is taken out of lane order.
    function void passed_check(bit lane, int k, req_rec_t w, logic [63:0] r);
      ilv_mig m;
      int     chunk;
      int     n;
      chunk = int'(w.desc[20:12]);
      if (w.desc[54:52] == 3'd0)
        fail($sformatf("lane %0d requests reordered at controller %0d: read %h (desc %h) taken after a later request",
                       lane, k, r, w.desc));
      m = mig_of_region(w.desc[39:21]);
      if (m == null)
        foreach (retired[i])
          if (retired[i].region == w.desc[39:21])
            m = retired[i];
      if (m == null)
        fail($sformatf("lane %0d requests reordered at controller %0d: request %h (desc %h) of no migrating region taken after a later request",
                       lane, k, r, w.desc));
      if (m.done[chunk] && w.cycle > m.done_cycle[chunk] + FLIP_SLACK)
        fail($sformatf("lane %0d requests reordered at controller %0d: request %h (desc %h) accepted after chunk %0d completed taken after a later request",
                       lane, k, r, w.desc, chunk));
      n = 0;
      for (int s = 0; s < 2048; s++)
        if (took_cycle[lane][s] != 0 && took_acc[lane][s] > w.cycle && took_place[lane][s].pc[4:3] == 2'(k)) begin
          if (took_desc[lane][s][39:8] == w.desc[39:8])
            fail($sformatf("lane %0d: request of desc %h passed the waiting request %h (desc %h) of the same block",
                           lane, took_desc[lane][s], r, w.desc));
          n++;
        end
      passed_waiting += n;
    endfunction

    // Acceptance order per lane and controller
    longint unsigned order_cycle [2][4];
    bit              order_valid [2][4];

    function ilv_mig mig_of_source(logic [4:0] gpc, logic remap, logic [34:0] loc);
      foreach (migs[i]) begin
        if (migs[i].state > 1 || migs[i].old_place.pc != gpc || migs[i].old_place.remap != remap)
          continue;
        if (remap && loc[34:31] == 0 && loc[30:16] == migs[i].old_place.frame)
          return migs[i];
        if (!remap && loc[34:16] == migs[i].region)
          return migs[i];
      end
      return null;
    endfunction

    function void take_copy(int k, logic [63:0] r, inout take_t t);
      logic [34:0] loc;
      logic [11:0] id;
      logic [4:0]  gpc;
      logic [39:0] a;
      logic [6:0]  h;
      ilv_mig      m;
      int          chunk;
      int          blk;
      loc = r[34:0];
      id = r[55:44];
      gpc = {k[1:0], r[37:35]};
      chunk = int'(loc[15:7]);
      blk = int'(loc[6:3]);
      if (r[43:41] != 3'd7 || r[63:60] != 4'd0 || loc[2:0] != 0)
        fail($sformatf("copy request %h: beats, qos or alignment wrong", r));
      if (r[59:56] == 4'd8) begin
        if (id[11:10] != 2'b10 || id[8:4] != 0)
          fail($sformatf("copy read %h: tag %h malformed", r, id));
        if (!epoch_known) begin
          epoch_known = 1;
          epoch = id[9];
        end else if (id[9] != epoch) begin
          flag("epoch", $sformatf("copy read %h carries epoch %0d, expected %0d (%0d clk_fab cycles after the last rst_fab_n)",
                                  r, id[9], epoch, fab_cycle - fab_fall_fab));
          epoch = id[9];
        end
        if (pre_outstanding() > 0)
          flag("fab_wait", $sformatf("copy read %h taken while the controllers hold %0d copy requests and egress offers %0d from before the last rst_fab_n",
                                     r, pre_copy, pre_offered));
        m = mig_of_source(gpc, r[40], loc);
        if (m == null)
          fail($sformatf("copy read %h at controller %0d belongs to no migration in progress", r, k));
        a = {m.region, loc[15:0], 5'b0};
        h = hash_of(a);
        if (r[39:38] != h[6:5])
          fail($sformatf("copy read %h: bank group %0d, hash gives %0d", r, r[39:38], h[6:5]));
        if (m.done[chunk] && m.uncertain[chunk]) begin
          m.done[chunk] = 0;
          m.uncertain[chunk] = 0;
          m.chunks_done--;
          m.wcnt[chunk] = 0;
          m.wr_chunk_valid = 0;
        end
        if (m.done[chunk])
          fail($sformatf("copy read %h of chunk %0d that has completed", r, chunk));
        if (m.rd_mask[chunk][blk])
          fail($sformatf("copy read %h: block %0d of chunk %0d read twice", r, blk, chunk));
        if (line_busy[id[3:0]])
          flag("line_reuse", $sformatf("copy read %h names line %0d before the line's last write left on cpwr", r, id[3:0]));
        if (m.rd_cur_valid && chunk != m.rd_cur) begin
          if (m.rd_seen[chunk])
            fail($sformatf("copy read %h of chunk %0d after the first read of chunk %0d", r, chunk, m.rd_cur));
          if (m.rd_mask[m.rd_cur] != 16'hFFFF)
            fail($sformatf("copy read %h starts chunk %0d while chunk %0d still has reads to issue (blocks read %h)",
                           r, chunk, m.rd_cur, m.rd_mask[m.rd_cur]));
        end
        if (!m.rd_seen[chunk]) begin
          int lo;
          lo = m.lowest_open();
          if (m.rd_next_valid && chunk != m.rd_next)
            fail($sformatf("copy read %h starts chunk %0d, expected chunk %0d", r, chunk, m.rd_next));
          if (!m.rd_next_valid && (chunk > lo || chunk < lo - 1))
            fail($sformatf("copy read %h restarts at chunk %0d, completed pointer %0d", r, chunk, lo));
          m.rd_next = chunk + 1;
          m.rd_next_valid = 1;
          m.rd_seen[chunk] = 1;
          if (m.first_read_cycle == 0)
            m.first_read_cycle = fab_cycle;
          if (m.old_last[chunk] != 0 && fab_cycle - m.old_last[chunk] <= 40) begin
            front_hits++;
            if (fab_cycle - m.old_last[chunk] < front_gap)
              front_gap = fab_cycle - m.old_last[chunk];
          end
          if (open_slots() > slot_peak)
            slot_peak = open_slots();
          if (in_flight_of(m) > inflight_peak)
            inflight_peak = in_flight_of(m);
          if (open_slots() > 4) begin
            string t;
            t = "";
            foreach (migs[i])
              t = {t, $sformatf(" region %h: %0d from chunk %0d;", migs[i].region, open_slots_of(migs[i]), migs[i].lowest_open())};
            flag("slots", $sformatf("copy read %h starts chunk %0d while more than four chunks still wait for read data:%s", r, chunk, t));
          end
          if (in_flight_of(m) > 7)
            flag("inflight", $sformatf("copy read %h starts chunk %0d of region %h with %0d chunks started and not completed",
                                       r, chunk, m.region, in_flight_of(m)));
        end
        m.rd_cur = chunk;
        m.rd_cur_valid = 1;
        line_busy[id[3:0]] = 1;
        line_chunk[id[3:0]] = chunk;
        m.rd_mask[chunk][blk] = 1;
        m.rd_line[chunk * 16 + blk] = id[3:0];
        egress_copy_rd[k]++;
        t.kind = TAKE_COPY_READ;
        t.nbeats = 8;
        t.mig = m.id;
        t.block = chunk * 16 + blk;
        return;
      end
      if (r[59:56] != 4'd9)
        fail($sformatf("copy request %h with command %0d", r, r[59:56]));
      if (id[11:10] != 2'b11)
        fail($sformatf("copy write %h: tag %h malformed", r, id));
      if (epoch_known && id[9] != epoch)
        flag("epoch", $sformatf("copy write %h carries epoch %0d, expected %0d", r, id[9], epoch));
      if (!r[40] || loc[34:31] != 0)
        fail($sformatf("copy write %h is not to a frame location", r));
      m = mig_of_dest(gpc);
      if (m == null) begin
        foreach (migs[i])
          if (migs[i].state <= 1 && !migs[i].new_pc_known) begin
            m = migs[i];
            m.new_pc = gpc;
            m.new_pc_known = 1;
            break;
          end
      end
      if (m == null)
        fail($sformatf("copy write %h to pc %0d, which is the destination of no migration", r, gpc));
      if (!m.new_known) begin
        int found;
        found = -1;
        foreach (free_list[i])
          if (free_list[i].pc == gpc && free_list[i].frame == loc[30:16]) begin
            found = i;
            break;
          end
        if (found < 0)
          fail($sformatf("copy write %h uses frame %h of pc %0d, not on the free-frame list", r, loc[30:16], gpc));
        free_list.delete(found);
        m.new_frame = loc[30:16];
        m.new_known = 1;
      end else if (loc[30:16] != m.new_frame)
        fail($sformatf("copy write %h: frame %h, migration uses %h", r, loc[30:16], m.new_frame));
      if (m.entry < 0)
        m.entry = int'(id[8:4]);
      else if (int'(id[8:4]) != (m.entry & 31))
        fail($sformatf("copy write %h: entry %0d, migration holds entry %0d", r, id[8:4], m.entry));
      a = {m.region, loc[15:0], 5'b0};
      h = hash_of(a);
      if (r[39:38] != h[6:5])
        fail($sformatf("copy write %h: bank group %0d, hash gives %0d", r, r[39:38], h[6:5]));
      if (!m.rd_mask[chunk][blk])
        fail($sformatf("copy write %h: block %0d of chunk %0d was not read in this epoch", r, blk, chunk));
      if (m.rd_line[chunk * 16 + blk] != id[3:0])
        fail($sformatf("copy write %h uses line %0d, its read used line %0d", r, id[3:0], m.rd_line[chunk * 16 + blk]));
      begin
        int j;
        j = -1;
        foreach (m.fill_order[chunk][i])
          if (m.fill_order[chunk][i] == blk) begin
            j = i;
            break;
          end
        if (j < 0)
          fail($sformatf("copy write %h of block %0d of chunk %0d before its line filled", r, blk, chunk));
        for (int i = 0; i < j; i++)
          if (m.fill_cycle[chunk][i] + fill_slack < m.fill_cycle[chunk][j])
            flag("write_order", $sformatf("copy write %h of block %0d of chunk %0d ahead of block %0d, whose line filled %0d cycles earlier",
                                          r, blk, chunk, m.fill_order[chunk][i], m.fill_cycle[chunk][j] - m.fill_cycle[chunk][i]));
        m.fill_order[chunk].delete(j);
        m.fill_cycle[chunk].delete(j);
      end
      cpwr_pair(k, id, 0);
      if (m.wr_chunk_valid && chunk == m.wr_chunk) begin
        if (m.wr_mask[blk])
          fail($sformatf("copy write %h: block %0d of chunk %0d written twice", r, blk, chunk));
        m.wr_mask[blk] = 1;
      end else begin
        int lo;
        lo = m.lowest_open();
        if (m.wr_chunk_valid && (m.wr_mask != 16'hFFFF || chunk != m.wr_chunk + 1))
          fail($sformatf("copy write %h of chunk %0d out of chunk order (chunk %0d has blocks %h)",
                         r, chunk, m.wr_chunk, m.wr_mask));
        if (!m.wr_chunk_valid && (chunk > lo || chunk < lo - 1))
          fail($sformatf("copy write %h of chunk %0d, completed pointer %0d", r, chunk, lo));
        m.wr_chunk = chunk;
        m.wr_chunk_valid = 1;
        m.wr_mask = 16'h1 << blk;
      end
      m.writes_taken++;
      egress_copy_wr[k]++;
      copy_wr_by_pc[gpc]++;
      t.kind = TAKE_COPY_WRITE;
      t.nbeats = 8;
      t.mig = m.id;
      t.block = chunk * 16 + blk;
    endfunction

    // Source data of a copy read, as the controller read it
    function void copy_read_data(int mig, int block, logic [255:0] data);
      ilv_mig m;
      m = mig_by_id(mig);
      if (m != null)
        m.src_data[block] = data;
    endfunction

    function void copy_write_check(int mig, int block, logic [255:0] data);
      ilv_mig m;
      m = mig_by_id(mig);
      if (m == null)
        return;
      if (!m.src_data.exists(block))
        fail($sformatf("copy write of block %0d of region %h has no source read", block, m.region));
      if (m.src_data[block] != data)
        fail($sformatf("copy write of block %0d of region %h moves wrong data", block, m.region));
      copy_checked++;
    endfunction

    function void copy_write_completed(int mig, int block);
      ilv_mig m;
      int c;
      m = mig_by_id(mig);
      if (m == null)
        return;
      c = block / 16;
      m.wcnt[c]++;
      if (m.wcnt[c] == 16 && !m.done[c]) begin
        m.done[c] = 1;
        m.done_cycle[c] = fab_cycle;
        m.chunks_done++;
      end
    endfunction

    // Migration bookkeeping driven by the test
    function ilv_mig add_migration(logic [18:0] region, logic [4:0] target, bit target_known);
      ilv_mig m;
      int w;
      m = new(next_mig_id, region);
      next_mig_id++;
      w = table_way(region);
      if (w >= 0) begin
        m.remig = 1;
        m.old_place.pc = tbl[region[7:0]][w][19:15];
        m.old_place.remap = 1;
        m.old_place.frame = tbl[region[7:0]][w][14:0];
      end else begin
        m.remig = 0;
        m.old_place = hashed_place({region, 21'b0});
      end
      m.new_pc = target;
      m.new_pc_known = target_known;
      m.state = 0;
      m.accepted_cycle = fab_cycle;
      for (int i = retired.size() - 1; i >= 0; i--)
        if (retired[i].region == region)
          retired.delete(i);
      migs.push_back(m);
      return m;
    endfunction

    function void drop_migration(ilv_mig m);
      foreach (migs[i])
        if (migs[i] == m) begin
          migs.delete(i);
          return;
        end
    endfunction

    // Retirement: the new way replaces the old one, the old frame returns
    function void retire(ilv_mig m, int way);
      tbl[m.region[7:0]][way] = {1'b1, m.region[18:8], m.new_pc, m.new_frame};
      if (m.remig)
        free_list.push_back(m.old_place);
      m.state = 3;
      drop_migration(m);
      retired.push_back(m);
    endfunction

    // A table write by AHB ends what the bench knows of earlier migrations in that set
    function void forget_set(logic [7:0] set);
      for (int i = retired.size() - 1; i >= 0; i--)
        if (retired[i].region[7:0] == set)
          retired.delete(i);
    endfunction

    // Frames of accepted migrations whose frame is not yet known are still on the bench's list
    function int free_frames();
      int n;
      n = free_list.size();
      foreach (migs[i])
        if (migs[i].state == 1 && !migs[i].new_known)
          n--;
      return n;
    endfunction

    // Take the target's frame when it is the only one of that pc
    function void take_frame(ilv_mig m);
      int found;
      int count;
      found = -1;
      count = 0;
      foreach (free_list[i])
        if (free_list[i].pc == m.new_pc) begin
          found = i;
          count++;
        end
      if (count == 1 && !m.new_known) begin
        m.new_frame = free_list[found].frame;
        m.new_known = 1;
        free_list.delete(found);
      end
    endfunction

    // Source pseudo-channel of a region for a new migration
    function logic [4:0] source_pc(logic [18:0] region);
      int w;
      w = table_way(region);
      if (w >= 0)
        return tbl[region[7:0]][w][19:15];
      return hashed_place({region, 21'b0}).pc;
    endfunction

    function bit pc_busy(logic [4:0] pc);
      foreach (migs[i])
        if (migs[i].state <= 1 && ((migs[i].new_pc_known && migs[i].new_pc == pc) || migs[i].old_place.pc == pc))
          return 1;
      return 0;
    endfunction

    function bit pc_is_dest(logic [4:0] pc);
      foreach (migs[i])
        if (migs[i].state <= 1 && migs[i].new_pc_known && migs[i].new_pc == pc)
          return 1;
      return 0;
    endfunction

    function bit frame_for(logic [4:0] pc);
      foreach (free_list[i])
        if (free_list[i].pc == pc)
          return 1;
      return 0;
    endfunction

    function int reserved_in_set(logic [7:0] set);
      int n;
      n = 0;
      foreach (migs[i])
        if (migs[i].state <= 1 && !migs[i].remig && migs[i].region[7:0] == set)
          n++;
      return n;
    endfunction

    function int invalid_ways(logic [7:0] set);
      int n;
      n = 0;
      for (int w = 0; w < 4; w++)
        if (!tbl[set][w][31])
          n++;
      return n;
    endfunction

    function bit set_busy(logic [7:0] set);
      foreach (migs[i])
        if (migs[i].state <= 1 && migs[i].region[7:0] == set)
          return 1;
      return 0;
    endfunction

    // Copy requests that the controllers hold, by migration and pseudo-channel
    function void copy_out_add(int mig, int pc, int n);
      int key;
      key = 32 * mig + pc;
      if (!copy_out_mig.exists(key))
        copy_out_mig[key] = 0;
      copy_out_mig[key] += n;
    endfunction

    function int copy_out_of(int mig, int pc);
      int key;
      key = 32 * mig + pc;
      return copy_out_mig.exists(key) ? copy_out_mig[key] : 0;
    endfunction

    // Requests that a controller holds and the block still counts. The block's own counts
    // also hold what waits in the FIFO, so these may never pass its limit of 254.
    function void live_add(int pc, bit copy, int n);
      live_out[pc] += n;
      if (copy)
        live_copy[pc] += n;
      if (n > 0 && (live_out[pc] > 254 || live_copy[pc] > 254))
        flag("occ_limit", $sformatf("pc %0d: controller holds %0d requests, %0d of them copy requests, more than the 254 the block may have outstanding",
                                    pc, live_out[pc], live_copy[pc]));
    endfunction

    function void live_clear();
      for (int p = 0; p < 32; p++) begin
        live_out[p] = 0;
        live_copy[p] = 0;
      end
      copy_out_mig.delete();
    endfunction

    // Re-migrations in progress each keep a place on the free-frame list
    function int remigs_in_progress();
      int n;
      n = 0;
      foreach (migs[i])
        if (migs[i].state == 1 && migs[i].remig)
          n++;
      return n;
    endfunction

    function bit push_refused();
      return free_frames() + remigs_in_progress() >= 64;
    endfunction

    // Outcome of a commanded migration with a given target (rules 1, 3 and 5; rule 4 by the test)
    function bit command_ok(logic [18:0] region, logic [4:0] target);
      logic [4:0] src;
      if (!masks_on_region())
        return 0;
      if (mig_of_region(region) != null)
        return 0;
      src = source_pc(region);
      if (src[4:3] == target[4:3])
        return 0;
      if (pc_busy(target) || pc_is_dest(src))
        return 0;
      if (!frame_for(target))
        return 0;
      if (table_way(region) < 0 && invalid_ways(region[7:0]) <= reserved_in_set(region[7:0]))
        return 0;
      return 1;
    endfunction
  endclass

  ilv_ref_model model;

endpackage
