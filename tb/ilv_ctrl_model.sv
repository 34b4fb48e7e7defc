`timescale 1ns/1ps

// Model of the four channel controllers and the NoC's copy data paths
module ilv_ctrl_model (
  input  logic         clk_fab,
  input  logic         clk_mc,
  input  logic         rst_fab_n,
  input  logic         rst_mc_n,
  input  logic [3:0]   egr_valid,
  output logic [3:0]   egr_ready,
  input  logic [255:0] egr_req,
  output logic [19:0]  egr_cpl,
  output logic         cprd_valid,
  input  logic         cprd_ready,
  output logic [11:0]  cprd_id,
  output logic [2:0]   cprd_beat,
  output logic [255:0] cprd_data,
  input  logic         cpwr_valid,
  output logic         cpwr_ready,
  input  logic [11:0]  cpwr_id,
  input  logic [4:0]   cpwr_pc,
  input  logic [2:0]   cpwr_beat,
  input  logic [255:0] cpwr_data,
  input  logic         checks_on
);
  import ilv_ref_pkg::*;

  typedef struct {
    take_t            t;
    int               served;
    longint unsigned  due_mc;
    int               handle;
    bit               has_data;
    bit               stale;
    bit               counted;
    bit               pre;
    bit               cut;
  } job_t;

  typedef struct {
    longint unsigned due;
    logic [11:0]     id;
    logic [2:0]      beat;
    logic [31:0]     token;
    int              handle;
    bit              stale;
    bit              aged;
  } beat_t;

  job_t            svc [32][$];
  job_t            cplq [32][$];
  int              jobs [4];
  logic [31:0]     mem [longint unsigned];
  beat_t           rd_beats [$];
  int              rd_left [int];
  longint unsigned rd_take [int];
  int              rd_mig [int];
  int              rd_block [int];
  int unsigned     rd_gen [int];
  int              next_handle;
  typedef struct {
    logic [7:0][31:0] tok;
    logic [4:0]       pc;
    int unsigned      gen;
  } wdata_t;

  wdata_t          wr_data [4096][$];
  int              rr [4];

  logic [3:0]      ready_q;
  logic [19:0]     cpl_q;
  logic [3:0]      held_valid;
  bit              pre_offer [4];
  logic [255:0]    held_req;
  int              mc_low_edges;
  longint unsigned last_take_mc [4];

  // copy buffer shadow, as the NoC delivered it
  logic [31:0]     line_tok [16][8];
  logic [7:0]      line_got [16];
  bit              burst_on;
  logic [11:0]     burst_id;
  logic [4:0]      burst_pc;
  logic [2:0]      burst_beat;
  bit              burst_orphan;
  int unsigned     burst_gen;
  int unsigned     burst_epoch_gen;
  bit              offer_seen;
  int unsigned     offer_gen;
  bit              offer_epoch_known;
  bit              offer_epoch;
  logic [7:0][31:0] burst_tok;
  bit              cpwr_prev_wait;
  logic [11:0]     cpwr_prev_id;
  logic [4:0]      cpwr_prev_pc;
  logic [2:0]      cpwr_prev_beat;
  logic [255:0]    cpwr_prev_data;
  beat_t           cur_beat;
  bit              cur_on;

  assign egr_ready = ready_q & {4{rst_mc_n}};
  assign egr_cpl = cpl_q & {20{rst_mc_n}};

  initial begin
    ready_q = 0;
    cpl_q = 0;
    next_handle = 1;
    mc_low_edges = 0;
    held_valid = 0;
    held_req = 0;
    cprd_valid = 0;
    cprd_id = 0;
    cprd_beat = 0;
    cprd_data = 0;
    cpwr_ready = 0;
    burst_on = 0;
    burst_orphan = 0;
    burst_gen = 0;
    offer_seen = 0;
    offer_gen = 0;
    offer_epoch_known = 0;
    offer_epoch = 0;
    burst_id = 0;
    burst_pc = 0;
    burst_beat = 0;
    burst_tok = 0;
    cpwr_prev_wait = 0;
    cpwr_prev_id = 0;
    cpwr_prev_pc = 0;
    cpwr_prev_beat = 0;
    cpwr_prev_data = 0;
    cur_on = 0;
    for (int k = 0; k < 4; k++) begin
      jobs[k] = 0;
      rr[k] = 0;
      last_take_mc[k] = 0;
      pre_offer[k] = 0;
    end
    for (int l = 0; l < 16; l++) begin
      line_got[l] = 0;
      for (int b = 0; b < 8; b++)
        line_tok[l][b] = 0;
    end
  end

  function automatic logic [31:0] mem_get(logic [4:0] gpc, logic [34:0] loc);
    longint unsigned key;
    key = longint'(mem_key(gpc, loc));
    if (mem.exists(key))
      return mem[key];
    return fill_token(loc);
  endfunction

  function automatic void mem_put(logic [4:0] gpc, logic [34:0] loc, logic [31:0] token);
    mem[longint'(mem_key(gpc, loc))] = token;
  endfunction

  // Requests held at a reset are never completed
  function automatic int drop_jobs();
    int n;
    n = 0;
    for (int p = 0; p < 32; p++) begin
      foreach (svc[p][i]) begin
        n++;
        if (svc[p][i].t.kind == TAKE_COPY_READ || svc[p][i].t.kind == TAKE_COPY_WRITE)
          model.lost_held_copy++;
        if (svc[p][i].t.kind == TAKE_WRITE)
          model.forget_write(svc[p][i].t.addr, svc[p][i].t.nbeats, svc[p][i].t.tokens, svc[p][i].t.check);
      end
      foreach (cplq[p][i]) begin
        n++;
        if (cplq[p][i].t.kind == TAKE_COPY_READ || cplq[p][i].t.kind == TAKE_COPY_WRITE)
          model.lost_held_copy++;
      end
      svc[p].delete();
      cplq[p].delete();
    end
    for (int k = 0; k < 4; k++) begin
      jobs[k] = 0;
      model.leftover_v[k] = 0;
    end
    model.pre_copy = 0;
    model.pre_offered = 0;
    model.pre_zero_fab = model.fab_cycle;
    model.pre_zero_cpl = 0;
    return n;
  endfunction

  function automatic void clear_wr_data();
    for (int i = 0; i < 4096; i++)
      wr_data[i].delete();
  endfunction

  // The NoC keeps cpwr data until a request of the same id joins it, and drops a burst only
  // once a second rst_mc_n has passed over it, the latest that the drain rule allows.
  function automatic void age_wr_data();
    for (int i = 0; i < 4096; i++)
      for (int n = wr_data[i].size() - 1; n >= 0; n--)
        if (wr_data[i][n].gen + 1 < model.mc_gen)
          wr_data[i].delete(n);
  endfunction

  always @(negedge rst_mc_n) begin
    if (model != null)
      mc_reset();
  end

  function automatic void mc_reset();
    model.lost_held += drop_jobs();
    for (int p = 0; p < 32; p++)
      model.copy_out[p] = 0;
    model.live_clear();
    model.on_mc_reset();
    age_wr_data();
    for (int l = 0; l < 16; l++)
      line_got[l] = 0;
    // The NoC delivers or drops every beat of an epoch before the next rst_mc_n ends,
    // so beats already stale at this reset are dropped here.
    if (model.stale_cprd) begin
      for (int i = rd_beats.size() - 1; i >= 0; i--)
        if (rd_beats[i].aged)
          rd_beats.delete(i);
      foreach (rd_beats[i]) begin
        rd_beats[i].stale = 1;
        rd_beats[i].aged = 1;
      end
      if (cur_on) begin
        cur_beat.stale = 1;
        cur_beat.aged = 1;
      end
    end else begin
      rd_beats.delete();
      if (cur_on)
        cur_beat.stale = 1;
    end
  endfunction

  always @(negedge rst_fab_n) begin
    if (model != null)
      fab_reset();
  end

  // The controllers are not reset by rst_fab_n and complete what they hold. A copy read served
  // after the reset returns its beats, which the block must drop, and completes after them. A
  // copy write whose data the reset cut completes without it, and its 256 B are overwritten.
  function automatic void fab_reset();
    model.fab_reset_seen(!rst_mc_n);
    for (int p = 0; p < 32; p++) begin
      foreach (svc[p][i]) begin
        if (!svc[p][i].has_data)
          svc[p][i].cut = 1;
        make_stale(svc[p][i]);
      end
      foreach (cplq[p][i])
        make_stale(cplq[p][i]);
    end
    rd_left.delete();
    rd_take.delete();
    rd_mig.delete();
    rd_block.delete();
    rd_gen.delete();
    model.on_fab_reset();
    for (int p = 0; p < 32; p++)
      model.copy_out[p] = 0;
    model.live_clear();
    clear_wr_data();
    rd_beats.delete();
    mem.delete();
    for (int l = 0; l < 16; l++)
      line_got[l] = 0;
    burst_on = 0;
    offer_seen = 0;
    cpwr_prev_wait = 0;
  endfunction

  function automatic void make_stale(inout job_t j);
    if (!j.pre && (j.t.kind == TAKE_COPY_READ || j.t.kind == TAKE_COPY_WRITE)) begin
      j.pre = 1;
      model.pre_copy++;
    end
    j.stale = 1;
    j.counted = 0;
    j.t.check = 0;
    j.t.mig = -1;
    j.has_data = 1;
  endfunction

  // Memory side
  always @(posedge clk_mc) begin
    model.mc_cycle++;
    if (!rst_mc_n)
      mc_low_edges++;
    else
      mc_low_edges = 0;

    for (int k = 0; k < 4; k++) begin
      logic [63:0] r;
      r = egr_req[64*k +: 64];

      // egress protocol
      if (checks_on) begin
        if (held_valid[k] && rst_mc_n && mc_low_edges == 0 &&
            (!egr_valid[k] || r != held_req[64*k +: 64]))
          flag("egr_stable", $sformatf("egr%0d request %h withdrawn or changed before it was taken", k, held_req[64*k +: 64]));
        if (model.fab_quiet && model.mc_cycle > model.fab_fall_mc + 7 && egr_valid[k] &&
            !(model.leftover_v[k] && r == model.leftover[k]))
          flag("egr_after_fab_reset", $sformatf("egr%0d_valid is 1 (request %h) %0d clk_mc cycles after rst_fab_n fell, with nothing accepted since",
                         k, r, model.mc_cycle - model.fab_fall_mc));
      end
      held_valid[k] = egr_valid[k] && !egr_ready[k] && rst_mc_n;
      held_req[64*k +: 64] = r;
      if (model.fab_quiet && model.mc_cycle == model.fab_fall_mc + 7) begin
        model.leftover_v[k] = held_valid[k];
        model.leftover[k] = r;
      end

      // take
      if (egr_valid[k] && egr_ready[k] && rst_mc_n) begin
        take_t t;
        model.egress_take(k, r, t);
        if (t.kind != TAKE_IGNORE || t.stale) begin
          job_t j;
          j.t = t;
          j.served = 0;
          j.due_mc = 0;
          j.handle = 0;
          j.has_data = (t.kind != TAKE_COPY_WRITE);
          j.stale = 0;
          j.counted = (t.kind == TAKE_COPY_READ || t.kind == TAKE_COPY_WRITE);
          j.pre = 0;
          j.cut = 0;
          if (t.stale || !rst_fab_n) begin
            j.t.kind = (r[59:56] == 4'd9) ? TAKE_COPY_WRITE : r[59] ? TAKE_COPY_READ : TAKE_OTHER;
            j.cut = (j.t.kind == TAKE_COPY_WRITE);
            make_stale(j);
          end
          if (j.counted) begin
            model.copy_out[t.gpc]++;
            model.copy_out_add(j.t.mig, int'(t.gpc), 1);
          end
          if (!j.stale)
            model.live_add(int'(t.gpc), j.counted, 1);
          svc[t.gpc].push_back(j);
          jobs[k]++;
        end
        last_take_mc[k] = model.mc_cycle;
      end

      // serve 32 B per cycle and pseudo-channel
      for (int p = 8 * k; p < 8 * k + 8; p++) begin
        if (svc[p].size() == 0 || !rst_mc_n || model.svc_hold_k[k])
          continue;
        if (!svc[p][0].has_data) begin
          logic [11:0] id;
          id = svc[p][0].t.id;
          if (wr_data[id].size() == 0)
            continue;
          if (wr_data[id][0].pc != 5'(p))
            fail($sformatf("cpwr data of id %h was routed to pc %0d, its write request is for pc %0d",
                           id, wr_data[id][0].pc, p));
          svc[p][0].t.tokens = wr_data[id].pop_front().tok;
          svc[p][0].has_data = 1;
        end
        svc[p][0].served++;
        if (svc[p][0].served >= svc[p][0].t.nbeats)
          finish(p);
      end

      // completions, in order per pseudo-channel
      cpl_q[5*k +: 5] <= 5'b0;
      if (!model.cpl_hold && !model.cpl_hold_k[k] && rst_mc_n) begin
        for (int i = 0; i < 8; i++) begin
          int p;
          p = 8 * k + (rr[k] + i) % 8;
          if (cplq[p].size() == 0 || cplq[p][0].due_mc > model.mc_cycle)
            continue;
          if (cplq[p][0].t.kind == TAKE_COPY_READ && rd_left.exists(cplq[p][0].handle))
            continue;
          if (model.copy_cpl_budget[p] == 0 &&
              (cplq[p][0].t.kind == TAKE_COPY_READ || cplq[p][0].t.kind == TAKE_COPY_WRITE))
            continue;
          cpl_q[5*k +: 5] <= {1'b1, cplq[p][0].t.kind == TAKE_COPY_READ || cplq[p][0].t.kind == TAKE_COPY_WRITE, 3'(p)};
          if (cplq[p][0].t.kind == TAKE_COPY_WRITE)
            model.copy_write_completed(cplq[p][0].t.mig, cplq[p][0].t.block);
          model.completions++;
          if (cplq[p][0].counted) begin
            model.copy_out[p]--;
            model.copy_out_add(cplq[p][0].t.mig, p, -1);
          end
          if (!cplq[p][0].stale)
            model.live_add(p, cplq[p][0].counted, -1);
          if (cplq[p][0].pre)
            model.pre_copy_done();
          if (model.copy_cpl_budget[p] > 0 &&
              (cplq[p][0].t.kind == TAKE_COPY_READ || cplq[p][0].t.kind == TAKE_COPY_WRITE))
            model.copy_cpl_budget[p]--;
          void'(cplq[p].pop_front());
          jobs[k]--;
          rr[k] = (p % 8) + 1;
          break;
        end
      end

      model.egr_copy_offer[k] = rst_mc_n && egr_valid[k] && r[59];
      pre_offer[k] = rst_mc_n && egr_valid[k] && r[59] && !(egr_ready[k] && egr_valid[k]) &&
                     ((model.fab_quiet && model.mc_cycle <= model.fab_fall_mc + 7) || (model.leftover_v[k] && r == model.leftover[k]));

      ready_q[k] <= rst_mc_n && !model.egr_hold[k] && jobs[k] < model.ctrl_cap &&
                    ($urandom_range(99) < model.egr_ready_pct);
    end
  end

  always @(posedge clk_mc) begin
    int n;
    n = 0;
    for (int k = 0; k < 4; k++)
      n += int'(pre_offer[k]);
    if (model != null && model.pre_offered != n) begin
      model.pre_offered = n;
      if (model.pre_outstanding() == 0) begin
        model.pre_zero_fab = model.fab_cycle;
        model.pre_zero_cpl = 0;
      end
    end
  end

  // A request has been served: apply its effect on the memory image
  function automatic void finish(int p);
    job_t j;
    logic [255:0] src;
    j = svc[p].pop_front();
    if (j.stale) begin
      if (j.pre && j.t.kind == TAKE_COPY_READ)
        held_read_beats(j);
      if (j.cut)
        for (int b = 0; b < 8; b++)
          mem_put(j.t.gpc, j.t.loc + 35'(b), ~fill_token(j.t.loc + 35'(b)));
      j.due_mc = model.mc_cycle + 1;
      cplq[p].push_back(j);
      return;
    end
    case (j.t.kind)
      TAKE_WRITE: begin
        for (int b = 0; b < j.t.nbeats; b++)
          if (j.t.check[b])
            mem_put(j.t.gpc, j.t.loc + 35'(b), j.t.tokens[b]);
      end
      TAKE_READ: begin
        for (int b = 0; b < j.t.nbeats; b++)
          if (j.t.check[b] && mem_get(j.t.gpc, j.t.loc + 35'(b)) != j.t.tokens[b])
            fail($sformatf("read of pc %0d location %h returns %h, expected %h (id %h)",
                           j.t.gpc, j.t.loc + 35'(b), mem_get(j.t.gpc, j.t.loc + 35'(b)), j.t.tokens[b], j.t.id));
      end
      TAKE_COPY_READ: begin
        int order [8];
        longint unsigned first;
        for (int b = 0; b < 8; b++) begin
          src[32*b +: 32] = mem_get(j.t.gpc, j.t.loc + 35'(b));
          order[b] = b;
        end
        if (model.shuffle_cprd)
          order.shuffle();
        model.copy_read_data(j.t.mig, j.t.block, src);
        j.handle = next_handle;
        next_handle++;
        rd_left[j.handle] = 8;
        rd_mig[j.handle] = j.t.mig;
        rd_block[j.handle] = j.t.block;
        rd_gen[j.handle] = model.mc_gen;
        rd_take[j.handle] = j.t.fab_cycle;
        first = j.t.fab_cycle + longint'(model.cprd_delay) - 7;
        if (first <= model.fab_cycle)
          first = model.fab_cycle + 1;
        for (int b = 0; b < 8; b++) begin
          beat_t x;
          x.due = first + longint'(b);
          x.id = j.t.id;
          x.beat = 3'(order[b]);
          x.token = src[32*order[b] +: 32];
          x.handle = j.handle;
          x.stale = 0;
          x.aged = 0;
          rd_beats.push_back(x);
        end
      end
      TAKE_COPY_WRITE: begin
        for (int b = 0; b < 8; b++)
          src[32*b +: 32] = j.t.tokens[b];
        model.copy_write_check(j.t.mig, j.t.block, src);
        for (int b = 0; b < 8; b++)
          mem_put(j.t.gpc, j.t.loc + 35'(b), j.t.tokens[b]);
      end
      default: ;
    endcase
    j.due_mc = model.mc_cycle + longint'($urandom_range(3));
    if (j.t.kind == TAKE_READ)
      j.due_mc += 2;
    cplq[p].push_back(j);
  endfunction

  // A copy read taken before rst_fab_n and served after it returns its data as any other, and
  // completes only once the block has taken every beat, which it must drop.
  function automatic void held_read_beats(inout job_t j);
    j.handle = next_handle;
    next_handle++;
    rd_left[j.handle] = 8;
    for (int b = 0; b < 8; b++) begin
      beat_t x;
      x.due = model.fab_cycle + longint'(model.held_cprd_delay) + longint'(b);
      x.id = j.t.id;
      x.beat = 3'(b);
      x.token = mem_get(j.t.gpc, j.t.loc + 35'(b));
      x.handle = j.handle;
      x.stale = 1;
      x.aged = 0;
      rd_beats.push_back(x);
    end
    model.held_beats += 8;
  endfunction

  // Copy read data back to the block
  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      cprd_valid <= 0;
      cur_on = 0;
    end else begin
      if (cur_on && cprd_ready) begin
        cur_on = 0;
        model.cprd_beats++;
        if (cur_beat.stale && cur_beat.handle > 0 && rd_left.exists(cur_beat.handle)) begin
          rd_left[cur_beat.handle]--;
          if (rd_left[cur_beat.handle] == 0)
            rd_left.delete(cur_beat.handle);
        end
        if (!cur_beat.stale && cur_beat.handle > 0) begin
          int l;
          l = int'(cur_beat.id[3:0]);
          line_tok[l][cur_beat.beat] = cur_beat.token;
          line_got[l][cur_beat.beat] = 1;
          if (rd_left.exists(cur_beat.handle)) begin
            rd_left[cur_beat.handle]--;
            if (model.cprd_mangle && rd_left[cur_beat.handle] > 0 && $urandom_range(2) == 0)
              push_foreign(cur_beat);
            if (rd_left[cur_beat.handle] == 0) begin
              rd_left.delete(cur_beat.handle);
              if (rd_gen[cur_beat.handle] == model.mc_gen)
                model.copy_read_arrived(rd_mig[cur_beat.handle], rd_block[cur_beat.handle]);
              if (rd_take.exists(cur_beat.handle)) begin
                model.rt_sum += model.fab_cycle - rd_take[cur_beat.handle];
                model.rt_n++;
                rd_take.delete(cur_beat.handle);
              end
            end
          end
        end
      end
      if (!cur_on && !model.cprd_hold) begin
        int pick;
        int eligible;
        pick = -1;
        eligible = 0;
        for (int i = 0; i < rd_beats.size() && i < 16; i++)
          if (rd_beats[i].due <= model.fab_cycle) begin
            eligible++;
            if (pick < 0 || (model.shuffle_cprd && $urandom_range(eligible - 1) == 0))
              pick = i;
          end
        if (pick >= 0) begin
          cur_beat = rd_beats[pick];
          rd_beats.delete(pick);
          cur_on = 1;
          if (model.cprd_mangle && !cur_beat.stale)
            cur_beat.id[8:4] = 5'($urandom);
        end
      end
      cprd_valid <= cur_on;
      if (cur_on) begin
        cprd_id <= cur_beat.id;
        cprd_beat <= cur_beat.beat;
        cprd_data <= expand(cur_beat.token);
      end
    end
  end

  // A beat that is no copy read's, on a line and beat whose data has just arrived
  function automatic void push_foreign(beat_t b);
    beat_t x;
    logic [1:0] kind;
    kind = 2'($urandom_range(2));
    if (kind == 2'b10)
      kind = 2'b11;
    x = b;
    x.id[11:10] = kind;
    x.token = ~b.token;
    x.handle = 0;
    x.stale = 1;
    x.aged = 1;
    x.due = 0;
    rd_beats.push_front(x);
  endfunction

  // Beats that the block must drop
  always @(posedge clk_fab) begin
    while (model != null && model.inject_q.size() > 0) begin
      inject_t y;
      beat_t x;
      y = model.inject_q.pop_front();
      x.due = 0;
      x.id = y.id;
      x.beat = y.beat;
      x.token = y.token;
      x.handle = 0;
      x.stale = 1;
      x.aged = 1;
      rd_beats.push_front(x);
    end
    if (model != null) begin
      model.rd_out_sum += rd_left.size();
      model.rd_out_n++;
      model.ctrl_busy = busy();
      model.burst_on = burst_on;
      model.burst_line = int'(burst_id[3:0]);
      model.cpwr_offer = cpwr_valid && rst_fab_n;
      model.cpwr_offer_beat = int'(cpwr_beat);
      if (model.mem_clear) begin
        mem.delete();
        model.mem_clear = 0;
      end
    end
  end

  // Beats of the current epoch on lines that hold all their data
  // A line is taken only after it has been full for 16 cycles, so that its last real beat has
  // left the block's hold register and the line no longer waits for data.
  int full_age [16];
  bit injected [16];

  initial begin
    for (int l = 0; l < 16; l++) begin
      full_age[l] = 0;
      injected[l] = 0;
    end
  end

  always @(posedge clk_fab) begin
    for (int l = 0; l < 16; l++) begin
      if (line_got[l] != 8'hFF) begin
        full_age[l] = 0;
        injected[l] = 0;
      end else if (full_age[l] < 1000)
        full_age[l]++;
      if (model != null && model.inject_full && model.epoch_known && rst_fab_n && rst_mc_n &&
          full_age[l] >= 16 && !injected[l]) begin
        beat_t x;
        x.due = 0;
        x.id = {2'b10, model.epoch, 5'b0, 4'(l)};
        x.beat = 3'd7;
        x.token = ~line_tok[l][7];
        x.handle = 0;
        x.stale = 1;
        x.aged = 1;
        rd_beats.push_front(x);
        injected[l] = 1;
        model.injected_full++;
      end
    end
  end

  // Copy write data from the block
  // A burst belongs to the memory-side epoch in which its beat 0 was first offered. One offered
  // while a rst_mc_n handshake runs was formed before it, so it counts with the epoch that ended.
  always @(posedge clk_fab) begin
    if (rst_fab_n && cpwr_valid && cpwr_beat == 0 && !burst_on && !offer_seen) begin
      offer_seen = 1;
      offer_gen = (model.mc_settled || model.mc_gen == 0) ? model.mc_gen : model.mc_gen - 1;
      offer_epoch_known = model.epoch_known;
      offer_epoch = model.epoch ^ (offer_gen != model.mc_gen);
    end
    if (rst_fab_n && checks_on) begin
      if (cpwr_prev_wait && (!cpwr_valid || cpwr_id != cpwr_prev_id || cpwr_pc != cpwr_prev_pc ||
                             cpwr_beat != cpwr_prev_beat || cpwr_data != cpwr_prev_data))
        flag("cpwr_stable", $sformatf("cpwr beat (id %h beat %0d) withdrawn or changed before it was taken", cpwr_prev_id, cpwr_prev_beat));
      if (cpwr_valid && cpwr_ready) begin
        int l;
        l = int'(cpwr_id[3:0]);
        model.cpwr_beats++;
        if (!burst_on) begin
          bit recent;
          if (cpwr_beat != 0)
            fail($sformatf("cpwr burst of id %h starts at beat %0d", cpwr_id, cpwr_beat));
          if (cpwr_id[11:10] != 2'b11)
            fail($sformatf("cpwr id %h is not a copy write tag", cpwr_id));
          if (offer_epoch_known && cpwr_id[9] != offer_epoch)
            flag("epoch", $sformatf("cpwr burst of id %h carries epoch %0d, its beat 0 was first offered in epoch %0d",
                                    cpwr_id, cpwr_id[9], offer_epoch));
          recent = !rst_mc_n || (model.fab_cycle < model.mc_fall_fab + 64 && model.mc_gen > 0);
          burst_orphan = (line_got[l] != 8'hFF);
          if (burst_orphan && !recent)
            fail($sformatf("cpwr burst of line %0d before all its read data arrived", l));
          burst_on = 1;
          offer_seen = 0;
          if (offer_gen == model.mc_gen)
            model.cpwr_pair(int'(cpwr_pc[4:3]), cpwr_id, 1);
          burst_id = cpwr_id;
          burst_pc = cpwr_pc;
          burst_beat = 0;
          burst_gen = model.mc_gen;
          burst_epoch_gen = offer_gen;
        end else begin
          if (cpwr_beat != burst_beat + 3'd1 || cpwr_id != burst_id || cpwr_pc != burst_pc)
            fail($sformatf("cpwr beat %0d id %h pc %0d breaks the burst of id %h pc %0d at beat %0d",
                           cpwr_beat, cpwr_id, cpwr_pc, burst_id, burst_pc, burst_beat));
          burst_beat = cpwr_beat;
        end
        if (cpwr_data != expand(line_tok[l][cpwr_beat]))
          fail($sformatf("cpwr beat %0d of line %0d carries data %h, the line holds %h",
                         cpwr_beat, l, cpwr_data[31:0], line_tok[l][cpwr_beat]));
        burst_tok[cpwr_beat] = cpwr_data[31:0];
        if (cpwr_beat == 3'd7) begin
          burst_on = 0;
          if (burst_gen == model.mc_gen)
            model.line_written(l);
          // Data joins a request by the whole id, epoch bit included, whatever reset it crossed
          begin
            wdata_t w;
            w.tok = burst_tok;
            w.pc = burst_pc;
            w.gen = burst_epoch_gen;
            wr_data[burst_id].push_back(w);
          end
          if (!burst_orphan && burst_gen == model.mc_gen)
            line_got[l] = 0;
        end
      end
    end
    cpwr_prev_wait = cpwr_valid && !cpwr_ready && rst_fab_n;
    cpwr_prev_id = cpwr_id;
    cpwr_prev_pc = cpwr_pc;
    cpwr_prev_beat = cpwr_beat;
    cpwr_prev_data = cpwr_data;
    if (rst_fab_n && cpwr_valid && cpwr_ready && model.cpwr_budget > 0)
      model.cpwr_budget--;
    cpwr_ready <= ($urandom_range(99) < model.cpwr_ready_pct) && model.cpwr_budget != 0;
  end

  // Work left in the model
  function automatic int busy();
    int n;
    n = rd_beats.size() + (cur_on ? 1 : 0);
    for (int k = 0; k < 4; k++)
      n += jobs[k];
    return n;
  endfunction

endmodule
