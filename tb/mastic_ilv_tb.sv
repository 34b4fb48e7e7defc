`timescale 1ns/1ps

// Self-checking testbench of mastic_ilv
module mastic_ilv_tb;
  import ilv_ref_pkg::*;
  import ilv_bench_pkg::*;

  // Ports
  logic         clk_fab;
  logic         clk_mc;
  logic         scan_clk;
  wire          rst_fab_n;
  wire          rst_mc_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         req0_valid;
  logic         req0_ready;
  logic [63:0]  req0_desc;
  logic         req1_valid;
  logic         req1_ready;
  logic [63:0]  req1_desc;
  logic         cprd_valid;
  logic         cprd_ready;
  logic [11:0]  cprd_id;
  logic [2:0]   cprd_beat;
  logic [255:0] cprd_data;
  logic         cpwr_valid;
  logic         cpwr_ready;
  logic [11:0]  cpwr_id;
  logic [4:0]   cpwr_pc;
  logic [2:0]   cpwr_beat;
  logic [255:0] cpwr_data;
  logic         egr0_valid;
  logic         egr1_valid;
  logic         egr2_valid;
  logic         egr3_valid;
  logic [63:0]  egr0_req;
  logic [63:0]  egr1_req;
  logic [63:0]  egr2_req;
  logic [63:0]  egr3_req;
  logic [3:0]   egr_ready;
  logic [19:0]  egr_cpl;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  mastic_ilv dut (
    .clk_fab       (clk_fab),
    .clk_mc        (clk_mc),
    .scan_clk      (scan_clk),
    .rst_fab_n     (rst_fab_n),
    .rst_mc_n      (rst_mc_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req0_valid    (req0_valid),
    .req0_ready    (req0_ready),
    .req0_desc     (req0_desc),
    .req1_valid    (req1_valid),
    .req1_ready    (req1_ready),
    .req1_desc     (req1_desc),
    .cprd_valid    (cprd_valid),
    .cprd_ready    (cprd_ready),
    .cprd_id       (cprd_id),
    .cprd_beat     (cprd_beat),
    .cprd_data     (cprd_data),
    .cpwr_valid    (cpwr_valid),
    .cpwr_ready    (cpwr_ready),
    .cpwr_id       (cpwr_id),
    .cpwr_pc       (cpwr_pc),
    .cpwr_beat     (cpwr_beat),
    .cpwr_data     (cpwr_data),
    .egr0_valid    (egr0_valid),
    .egr0_ready    (egr_ready[0]),
    .egr0_req      (egr0_req),
    .egr0_cpl      (egr_cpl[4:0]),
    .egr1_valid    (egr1_valid),
    .egr1_ready    (egr_ready[1]),
    .egr1_req      (egr1_req),
    .egr1_cpl      (egr_cpl[9:5]),
    .egr2_valid    (egr2_valid),
    .egr2_ready    (egr_ready[2]),
    .egr2_req      (egr2_req),
    .egr2_cpl      (egr_cpl[14:10]),
    .egr3_valid    (egr3_valid),
    .egr3_ready    (egr_ready[3]),
    .egr3_req      (egr3_req),
    .egr3_cpl      (egr_cpl[19:15]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // Bench settings
  string       test_name;
  int          seed;
  real         fab_period;
  real         mc_period;
  int          fab_hi_ps;
  int          fab_lo_ps;
  wire         checks_on;
  ilv_tb_if    tb_if ();
  ilv_bench    bench;

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", fab_period))
      fab_period = 0.943;
    mc_period = 1.25;
    model.fab_period_ns = fab_period;
    tb_if.fab_period = fab_period;
    tb_if.mc_period = mc_period;
    fab_hi_ps = $rtoi(fab_period * 1000.0 + 0.5) / 2;
    fab_lo_ps = $rtoi(fab_period * 1000.0 + 0.5) - fab_hi_ps;
    void'($urandom(seed));
  end

  // Controller model and lane drivers
  ilv_ctrl_model u_ctrl (
    .clk_fab    (clk_fab),
    .clk_mc     (clk_mc),
    .rst_fab_n  (rst_fab_n),
    .rst_mc_n   (rst_mc_n),
    .egr_valid  ({egr3_valid, egr2_valid, egr1_valid, egr0_valid}),
    .egr_ready  (egr_ready),
    .egr_req    ({egr3_req, egr2_req, egr1_req, egr0_req}),
    .egr_cpl    (egr_cpl),
    .cprd_valid (cprd_valid),
    .cprd_ready (cprd_ready),
    .cprd_id    (cprd_id),
    .cprd_beat  (cprd_beat),
    .cprd_data  (cprd_data),
    .cpwr_valid (cpwr_valid),
    .cpwr_ready (cpwr_ready),
    .cpwr_id    (cpwr_id),
    .cpwr_pc    (cpwr_pc),
    .cpwr_beat  (cpwr_beat),
    .cpwr_data  (cpwr_data),
    .checks_on  (checks_on)
  );

  ilv_lane_driver #(.LANE(0)) u_lane0 (
    .clk_fab   (clk_fab),
    .rst_fab_n (rst_fab_n),
    .ready   (req0_ready),
    .valid   (req0_valid),
    .desc    (req0_desc)
  );

  ilv_lane_driver #(.LANE(1)) u_lane1 (
    .clk_fab   (clk_fab),
    .rst_fab_n (rst_fab_n),
    .ready   (req1_ready),
    .valid   (req1_valid),
    .desc    (req1_desc)
  );

  // Clocks
  realtime last_mc_rise;

  initial begin
    clk_fab = 0;
    #0.2;
    forever begin
      #(fab_hi_ps * 1ps);
      clk_fab = 1;
      #(fab_lo_ps * 1ps);
      clk_fab = 0;
    end
  end

  initial begin
    int offset_ps;
    clk_mc = 0;
    last_mc_rise = 0;
    offset_ps = 100 + $urandom_range(1100);
    #(offset_ps * 1ps);
    forever begin
      clk_mc = 1;
      last_mc_rise = $realtime;
      #(tb_if.mc_period / 2.0);
      clk_mc = 0;
      #(tb_if.mc_period / 2.0);
    end
  end

  initial begin
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    tb_if.rst_fab_n = 0;
    tb_if.rst_mc_n = 0;
    tb_if.checks_on = 0;
  end

  assign rst_fab_n = tb_if.rst_fab_n;
  assign rst_mc_n = tb_if.rst_mc_n;
  assign checks_on = tb_if.checks_on;
  assign tb_if.clk_fab = clk_fab;
  assign tb_if.clk_mc = clk_mc;
  assign tb_if.req0_valid = req0_valid;
  assign tb_if.req0_ready = req0_ready;
  assign tb_if.req1_valid = req1_valid;
  assign tb_if.req1_ready = req1_ready;
  assign tb_if.fab_up = fab_up;
  assign tb_if.ok_flag = ok_flag;
  assign tb_if.rel_active = rel_active;
  assign tb_if.rel_edges = rel_edges;
  assign tb_if.mc_low_fab = mc_low_fab;
  assign tb_if.mc_rel_fab = mc_rel_fab;
  assign tb_if.last_mc_rise = last_mc_rise;
  assign tb_if.ahb_hsel = ahb_hsel;
  assign tb_if.ahb_hready = ahb_hready;
  assign tb_if.ahb_htrans = ahb_htrans;
  assign tb_if.ahb_haddr = ahb_haddr;

  // Reset windows seen from the fabric side
  int          rel_edges;
  bit          rel_active;
  int          mc_low_fab;
  int          mc_rel_fab;
  int          quiet_edges;
  bit          fab_up;
  bit          ok_flag;
  bit          mc_wait;

  initial begin
    rel_edges = 0;
    rel_active = 1;
    mc_low_fab = 0;
    mc_rel_fab = 0;
    quiet_edges = 0;
    fab_up = 0;
    ok_flag = 0;
    mc_wait = 0;
  end

  always @(negedge rst_fab_n) begin
    ok_flag = 0;
    fab_up = 0;
  end

  always @(posedge clk_fab) begin
    bit rdy;
    model.fab_cycle++;
    rdy = req0_ready || req1_ready;
    if (!rst_fab_n) begin
      rel_edges = 0;
      rel_active = 1;
    end else begin
      if (rel_active)
        rel_edges++;
    end
    if (!rst_mc_n) begin
      mc_low_fab++;
      mc_rel_fab = 0;
    end else begin
      mc_low_fab = 0;
      mc_rel_fab++;
    end
    if (rst_fab_n && rst_mc_n)
      quiet_edges++;
    else
      quiet_edges = 0;
    if (checks_on) begin
      if (rst_fab_n && rel_active && rel_edges >= 1 && rel_edges <= 256 && rdy)
        flag("ready_sweep", $sformatf("ingress ready %0d cycles after rst_fab_n, inside the table sweep", rel_edges));
      if (rel_active && quiet_edges > 290 && !rdy)
        fail("ingress not ready 290 cycles after the resets were released");
      if (mc_low_fab >= 7 && rdy)
        flag("ready_mc", "ingress ready while rst_mc_n is asserted");
      if ((fab_up || (rel_active && rel_edges >= 40 && quiet_edges >= 40)) && rst_fab_n && !cprd_ready)
        flag("cprd_ready", "cprd_ready is 0 while the fabric domain is out of reset");
      if (scan_out !== 16'h0)
        flag("scan_out", "scan_out is not tied low");
    end
    if (rst_fab_n && rst_mc_n && rdy)
      model.mc_settled = 1;

    // Handshake after rst_mc_n alone. Once rst_mc_n rises the memory side needs two edges to
    // release its synchronizer and two more with the acknowledge high to drop its request
    // (5.3 clk_fab cycles). The fabric side then takes two flops and one cycle. With one cycle
    // of each clock for the phases, ingress must be ready again within 14 cycles.
    if (!rst_fab_n)
      mc_wait = 0;
    else if (!rst_mc_n)
      mc_wait = fab_up;
    else if (mc_wait) begin
      if (mc_rel_fab == 1 && rdy)
        flag("handshake", "ingress ready at the first edge after rst_mc_n rose, with the handshake still to finish");
      if (rdy) begin
        mc_wait = 0;
        if (mc_rel_fab > model.handshake_max)
          model.handshake_max = mc_rel_fab;
      end else if (mc_rel_fab == 15)
        flag("handshake", "ingress not ready 14 cycles after rst_mc_n rose");
    end
    if (rst_fab_n && rdy) begin
      fab_up = 1;
      ok_flag = 1;
      rel_active = 0;
    end
  end

  // Ports gated by their domain's reset
  task automatic check_fab_gate();
    if (checks_on && rst_fab_n === 1'b0 && (req0_ready !== 1'b0 || req1_ready !== 1'b0 || cprd_ready !== 1'b0 || cpwr_valid !== 1'b0))
      flag("reset_gate_fab", $sformatf("rst_fab_n is low with req0_ready %b, req1_ready %b, cprd_ready %b, cpwr_valid %b",
                                       req0_ready, req1_ready, cprd_ready, cpwr_valid));
  endtask

  task automatic check_mc_gate();
    logic [3:0] v;
    v = {egr3_valid, egr2_valid, egr1_valid, egr0_valid};
    if (checks_on && rst_mc_n === 1'b0 && v !== 4'b0)
      flag("reset_gate_mc", $sformatf("rst_mc_n is low with egress valid %b", v));
  endtask

  always @(negedge rst_fab_n or posedge clk_fab or negedge clk_fab) begin
    #1ps;
    check_fab_gate();
  end

  always @(negedge rst_mc_n or posedge clk_mc or negedge clk_mc) begin
    #1ps;
    check_mc_gate();
  end

  // New offers on the egress ports, timed at the clk_mc edge that raised them
  logic [3:0]   offer_held;

  initial offer_held = 0;

  always @(posedge clk_mc) begin
    logic [3:0]  taken;
    logic [3:0]  v;
    logic [63:0] r [4];
    realtime     edge_time;
    edge_time = $realtime;
    taken = egr_ready & {egr3_valid, egr2_valid, egr1_valid, egr0_valid};
    #1ps;
    v = {egr3_valid, egr2_valid, egr1_valid, egr0_valid};
    r = '{egr0_req, egr1_req, egr2_req, egr3_req};
    for (int k = 0; k < 4; k++)
      if (rst_mc_n && v[k] === 1'b1 && (!offer_held[k] || taken[k]))
        model.egress_offer(k, r[k], edge_time, tb_if.mc_period);
    offer_held = v & {4{rst_mc_n}};
  end

  // ---------------------------------------------------------------------
  // AHB master, a second slave and the bus multiplexer
  // ---------------------------------------------------------------------
  ahb_xfer_t   ap;
  bit          ap_on;
  ahb_xfer_t   dp;
  bit          dp_on;
  int          dp_waits;
  logic        dsel;
  int          dp_owner;
  int          dummy_waits;
  logic        dummy_ready;

  assign ahb_hready = (dp_owner == 1) ? ahb_hreadyout : (dp_owner == 2) ? dummy_ready : 1'b1;
  assign dummy_ready = (dummy_waits == 0);

  initial begin
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hwdata = 0;
    dsel = 0;
    ap_on = 0;
    dp_on = 0;
    dp_waits = 0;
    dp_owner = 0;
    dummy_waits = 0;
  end

  always @(posedge clk_fab) begin
    if (ahb_hready) begin
      if (dp_on) begin
        ahb_res_t r;
        r.rdata = dp.to_dut ? ahb_hrdata : 32'h0;
        r.err = dp.to_dut ? ahb_hresp : 1'b0;
        r.waits = dp_waits;
        r.cycle = model.fab_cycle;
        r.issued = dp.issued;
        model.ahb_res[dp.tag] = r;
        dp_on = 0;
      end
      dp_owner = 0;
      if (ap_on) begin
        if (ap.trans[1]) begin
          dp = ap;
          dp_on = 1;
          dp_waits = 0;
          dp_owner = ap.to_dut ? 1 : 2;
          ahb_hwdata <= ap.wdata;
          if (!ap.to_dut)
            dummy_waits = $urandom_range(model.dummy_wait_max);
        end else begin
          ahb_res_t r;
          r.rdata = 0;
          r.err = 0;
          r.waits = 0;
          r.cycle = model.fab_cycle;
          r.issued = ap.issued;
          model.ahb_res[ap.tag] = r;
        end
      end
      ap_on = 0;
      if (model.ahb_q.size() > 0) begin
        ap = model.ahb_q.pop_front();
        ap.issued = model.fab_cycle;
        ap_on = 1;
        ahb_hsel <= ap.to_dut;
        dsel <= !ap.to_dut;
        ahb_haddr <= ap.addr;
        ahb_htrans <= ap.trans;
        ahb_hwrite <= ap.write;
        ahb_hsize <= ap.size;
      end else begin
        ahb_hsel <= 0;
        dsel <= 0;
        ahb_htrans <= 2'b00;
        ahb_haddr <= 12'($urandom);
        ahb_hwrite <= 1'($urandom);
      end
    end else begin
      if (dp_on)
        dp_waits++;
      if (dp_owner == 2 && dummy_waits > 0)
        dummy_waits--;
    end
  end

  // AHB monitor: response class of every transfer taken by the block
  localparam int CLS_EITHER = 0;
  localparam int CLS_ERROR = 1;
  localparam int CLS_OKAY = 2;

  bit          mon_on;
  int          mon_cls;
  bit          mon_write;
  logic [11:0] mon_addr;
  bit          mon_waitable;
  bit          mon_track;
  int          mon_cycles;
  bit          mon_err1;
  bit          mon_reset_seen;
  int          mon_cycle_count;

  initial begin
    mon_on = 0;
    mon_err1 = 0;
    mon_cycle_count = 0;
  end

  always @(posedge clk_fab) begin
    bit after_occ_sel;
    after_occ_sel = mon_on && mon_write && mon_addr == REG_OCC_SEL;
    mon_cycle_count++;
    if (mon_on && !rst_fab_n)
      mon_reset_seen = 1;
    if (mon_cycle_count > 3) begin
      if (!mon_on) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
          flag("ahb", $sformatf("AHB outputs %b/%b/%h outside a data phase of the block", ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end else begin
        mon_cycles++;
        if (ahb_hresp === 1'b1) begin
          if (mon_cls == CLS_OKAY && !mon_reset_seen)
            flag("ahb", $sformatf("AHB transfer to %h got ERROR, OKAY expected", mon_addr));
          if (!mon_err1) begin
            if (ahb_hreadyout !== 1'b0)
              flag("ahb", "first ERROR cycle with hreadyout 1");
            if (ahb_hrdata !== 32'h0)
              flag("ahb", "hrdata not 0 in the first ERROR cycle");
            mon_err1 = 1;
          end else begin
            if (ahb_hreadyout !== 1'b1)
              flag("ahb", "second ERROR cycle with hreadyout 0");
            mon_on = 0;
          end
        end else begin
          if (mon_err1)
            flag("ahb", "ERROR response not two cycles long");
          if (mon_cls == CLS_ERROR && mon_cycles == 1)
            flag("ahb", $sformatf("AHB transfer to %h taken in reset or with a bad size got no ERROR", mon_addr));
          if (ahb_hreadyout === 1'b0) begin
            if (mon_reset_seen && mon_cycles > 1)
              flag("ahb", $sformatf("AHB transfer to %h still waits after rst_fab_n cut its wait states", mon_addr));
            if (!mon_waitable && !mon_track && !mon_reset_seen)
              flag("ahb", $sformatf("AHB register %h inserted a wait state", mon_addr));
            if (mon_track && mon_cycles > 1)
              flag("ahb", $sformatf("AHB read of %h inserted more than one wait state", mon_addr));
            if (ahb_hrdata !== 32'h0)
              flag("ahb", "hrdata not 0 in a wait state");
            if (mon_cycles > 200)
              flag("ahb", $sformatf("AHB transfer to %h waits more than 200 cycles", mon_addr));
          end else begin
            if (mon_write && ahb_hrdata !== 32'h0)
              flag("ahb", "hrdata not 0 in the data phase of a write");
            if (mon_track && mon_cycles != 2 && !mon_reset_seen)
              flag("ahb", $sformatf("AHB read of %h took %0d wait states, one expected", mon_addr, mon_cycles - 1));
            if (mon_waitable && mon_addr == REG_TABLE_DATA && !mon_reset_seen && mon_cycles - 1 < (mon_write ? 4 : 5))
              flag("ahb", $sformatf("TABLE_DATA %s took %0d wait states, at least %0d expected", mon_write ? "write" : "read",
                                    mon_cycles - 1, mon_write ? 4 : 5));
            if (mon_reset_seen && mon_cycles > 2)
              flag("ahb", $sformatf("AHB transfer to %h completed OKAY after rst_fab_n cut its wait states", mon_addr));
            mon_on = 0;
          end
        end
      end
      if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
        mon_on = 1;
        mon_cycles = 0;
        mon_err1 = 0;
        mon_reset_seen = 0;
        mon_write = ahb_hwrite;
        mon_addr = ahb_haddr;
        mon_waitable = (ahb_haddr == REG_TABLE_DATA);
        mon_track = !ahb_hwrite && (ahb_haddr == REG_TRACK_INFO || ahb_haddr == REG_TRACK_PTR ||
                                    (ahb_haddr == REG_OCC && after_occ_sel));
        if (ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b00)
          mon_cls = CLS_ERROR;
        else if (!rst_fab_n || (rel_active && rel_edges <= 256))
          mon_cls = CLS_ERROR;
        else if (rst_fab_n && (ok_flag || req0_ready || req1_ready) && !(ahb_haddr == REG_TABLE_DATA && ahb_hwrite))
          mon_cls = CLS_OKAY;
        else
          mon_cls = CLS_EITHER;
      end
    end
  end

  // Run
  // A run may name several tests, separated by commas, which follow one another in one
  // simulation. The bench has at most twelve runs, so short directed tests share one.
  longint unsigned watchdog_cycles;
  string           run_tests [$];

  function automatic longint unsigned test_budget(string name);
    case (name)
      "workload":     return 400000;
      "resets":       return 200000;
      "reset_min":    return 200000;
      "reset_phase":  return 150000;
      "copy_rate":    return 150000;
      "stream_admit": return 150000;
      "copy_reset":   return 250000;
      "ahb":          return 60000;
      "order":        return 200000;
      "hash":         return 100000;
      "sampler":      return 150000;
      "stress":       return 100000;
      "flip_read":    return 40000;
      "copy_shuffle": return 120000;
      "side_full":    return 60000;
      "fab_stale":    return 20000;
      "fab_cand":     return 20000;
      "fab_cut":      return 150000;
      "fab_beats":    return 30000;
      "fab_epoch":    return 60000;
      "reset_cross":  return 100000;
      "copy_held":    return 250000;
      "copy_held_fab": return 250000;
      "egress_stall": return 40000;
      "cut_write":    return 60000;
      "table_refuse": return 40000;
      "chunk_turns":  return 60000;
      "retire_full":  return 160000;
      default:        return 100000;
    endcase
  endfunction

  initial begin
    int from;
    watchdog_cycles = 400000;
    #1;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    watchdog_cycles = 0;
    foreach (run_tests[i])
      watchdog_cycles += test_budget(run_tests[i]);
    bench = new(tb_if);
    bench.start_up();
    foreach (run_tests[i]) begin
      if (run_tests.size() > 1)
        $display("[%0t] test %s", $time, run_tests[i]);
      case (run_tests[i])
        "workload":     bench.test_workload();
        "resets":       bench.test_resets();
        "reset_min":    bench.test_reset_min();
        "reset_phase":  bench.test_reset_phase();
        "copy_rate":    bench.test_copy_rate();
        "stream_admit": bench.test_stream_admit();
        "copy_reset":   bench.test_copy_reset();
        "ahb":          bench.test_ahb();
        "order":        bench.test_order();
        "hash":         bench.test_hash();
        "sampler":      bench.test_sampler();
        "stress":       bench.test_stress();
        "flip_read":    bench.test_flip_read();
        "copy_shuffle": bench.test_copy_shuffle();
        "side_full":    bench.test_side_full();
        "fab_stale":    bench.test_fab_stale();
        "fab_cand":     bench.test_fab_cand();
        "fab_cut":      bench.test_fab_cut();
        "fab_beats":    bench.test_fab_beats();
        "fab_epoch":    bench.test_fab_epoch();
        "reset_cross":  bench.test_reset_cross();
        "copy_held":    bench.test_copy_held();
        "copy_held_fab": bench.test_copy_held_fab();
        "egress_stall": bench.test_egress_stall();
        "cut_write":    bench.test_cut_write();
        "table_refuse": bench.test_table_refuse();
        "chunk_turns":  bench.test_chunk_turns();
        "retire_full":  bench.test_retire_full();
        default:        fail($sformatf("unknown test %s", run_tests[i]));
      endcase
    end
    $display("[%0t] %0d reads taken at the old place of a started chunk, %0d requests taken ahead of a waiting one",
             $time, model.started_reads_old, model.passed_waiting);
    $display("FIGURE cycles %0d", model.fab_cycle);
    if (flags_total > 0) begin
      foreach (flag_count[k])
        $display("BENCH FAIL check %s failed %0d times", k, flag_count[k]);
    end else
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog and progress check
  longint unsigned progress_mark;
  int              stuck;

  initial begin
    progress_mark = 0;
    stuck = 0;
  end

  always @(posedge clk_fab) begin
    if (model.fab_cycle > watchdog_cycles)
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, watchdog_cycles));
    if (model.fab_cycle % 8192 == 0) begin
      longint unsigned mark;
      mark = model.egress_lane[0] + model.egress_lane[1] + model.egress_lane[2] + model.egress_lane[3] +
             model.completions + model.cpwr_beats + model.cprd_beats;
      if (bench != null && (model.ctrl_busy > 0 || bench.current_pending() > 0) && mark == progress_mark && rst_fab_n && rst_mc_n)
        stuck++;
      else
        stuck = 0;
      if (stuck >= 3)
        fail("no progress for 24000 cycles with work outstanding");
      progress_mark = mark;
    end
  end

endmodule

