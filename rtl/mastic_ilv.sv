// Mastic-ILV, HBM3 address interleaver and channel rebalancer

module mastic_ilv #(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic         clk_fab,
  input  logic         clk_mc,
  input  logic         scan_clk,
  input  logic         rst_fab_n,
  input  logic         rst_mc_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [63:0]  req0_desc,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [63:0]  req1_desc,

  input  logic         cprd_valid,
  output logic         cprd_ready,
  // The interface leaves cprd_id[8:4] unchecked, so those bits are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  cprd_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   cprd_beat,
  input  logic [255:0] cprd_data,

  output logic         cpwr_valid,
  input  logic         cpwr_ready,
  output logic [11:0]  cpwr_id,
  output logic [4:0]   cpwr_pc,
  output logic [2:0]   cpwr_beat,
  output logic [255:0] cpwr_data,

  output logic         egr0_valid,
  input  logic         egr0_ready,
  output logic [63:0]  egr0_req,
  input  logic [4:0]   egr0_cpl,
  output logic         egr1_valid,
  input  logic         egr1_ready,
  output logic [63:0]  egr1_req,
  input  logic [4:0]   egr1_cpl,
  output logic         egr2_valid,
  input  logic         egr2_ready,
  output logic [63:0]  egr2_req,
  input  logic [4:0]   egr2_cpl,
  output logic         egr3_valid,
  input  logic         egr3_ready,
  output logic [63:0]  egr3_req,
  input  logic [4:0]   egr3_cpl,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Clocks and resets
  logic fab_clk;
  logic mc_clk;
  logic fab_rst_raw;
  logic mc_rst_raw;

  ilv_clk_mux u_fab_clk_mux (
    .clk_func  (clk_fab),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clk)
  );

  ilv_clk_mux u_mc_clk_mux (
    .clk_func  (clk_mc),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mc_clk)
  );

  ilv_rst_sync u_fab_rst_sync (
    .clk      (fab_clk),
    .rst_in_n (rst_fab_n),
    .rst      (fab_rst_raw)
  );

  ilv_rst_sync u_mc_rst_sync (
    .clk      (mc_clk),
    .rst_in_n (rst_mc_n),
    .rst      (mc_rst_raw)
  );

  // Completions and reset handshake
  logic               fab_rst;
  logic               fab_stop;
  logic               mc_busy;
  logic               fab_rst_next;
  logic               fab_stop_next;
  logic               fab_clear_next;
  logic               mc_busy_next;
  logic               mc_in_reset;
  logic [31:0][1:0]   cpl_normal;
  logic [31:0][1:0]   cpl_copy;
  logic               copy_wait;
  logic               mc_rst;
  logic               mc_stop;
  logic               mc_clear;
  logic [3:0]         egr_valid;
  logic [3:0]         egr_ready;
  logic [3:0][63:0]   egr_req;

  ilv_cpl_sync u_cpl_sync (
    .clk_fab     (fab_clk),
    .fab_rst_raw (fab_rst_raw),
    .fab_rst     (fab_rst),
    .fab_stop    (fab_stop),
    .mc_busy     (mc_busy),
    .fab_rst_next   (fab_rst_next),
    .fab_stop_next  (fab_stop_next),
    .fab_clear_next (fab_clear_next),
    .mc_busy_next   (mc_busy_next),
    .mc_in_reset (mc_in_reset),
    .cpl_normal  (cpl_normal),
    .cpl_copy    (cpl_copy),
    .copy_wait   (copy_wait),
    .clk_mc      (mc_clk),
    .mc_rst_raw  (mc_rst_raw),
    .mc_rst      (mc_rst),
    .mc_stop     (mc_stop),
    .mc_clear    (mc_clear),
    .egr_cpl     ({egr3_cpl, egr2_cpl, egr1_cpl, egr0_cpl}),
    .egr_valid   (egr_valid),
    .egr_ready   (egr_ready),
    .egr_copy    ({egr_req[3][59], egr_req[2][59], egr_req[1][59], egr_req[0][59]})
  );

  // Registers
  logic               ctrl_auto_mig;
  logic               ctrl_sample;
  logic               ctrl_copy;
  logic [6:0][31:0]   hash_mask;
  logic [3:0]         sample_shift;
  logic [15:0]        sample_window;
  logic [19:0]        hot;
  logic [19:0]        admit;
  logic [7:0]         pace_writes;
  logic [7:0]         pace_fill;
  logic [18:0]        mig_region;
  logic               mig_cmd;
  logic [4:0]         mig_cmd_target;
  logic               mig_cmd_use;
  logic               frame_push;
  logic [4:0]         frame_push_pc;
  logic [14:0]        frame_push_frame;
  logic [7:0]         table_sel_set;
  logic [7 + (TRACKER_ENTRIES + 7) / 8:0] track_pick;
  logic [11:0]        occ_pick;
  logic               sweep;
  logic [5:0]         used_count;
  logic [7:0]         frame_count;
  logic               cmd_refused;
  logic               frame_refused;
  logic               retired;
  logic               admit_refused;
  logic               lost_valid;
  logic [15:0]        lost_count;
  logic [31:0]        track_info;
  logic [31:0]        track_ptr;
  logic [31:0]        occ_value;
  logic               set_probe_hit;
  logic               hold_set_valid;
  logic [7:0]         hold_set;
  logic               reg_tbl_held;
  logic               reg_tbl_valid;
  logic               reg_tbl_write;
  logic [7:0]         reg_tbl_set;
  logic [1:0]         reg_tbl_way;
  logic [31:0]        reg_tbl_wdata;
  logic               reg_tbl_done;
  logic               reg_tbl_refused;
  logic [31:0]        reg_tbl_rdata;

  ilv_regs #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_regs (
    .clk              (fab_clk),
    .rst              (fab_rst),
    .blocked          (fab_rst_raw | fab_rst | sweep),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ctrl_auto_mig    (ctrl_auto_mig),
    .ctrl_sample      (ctrl_sample),
    .ctrl_copy        (ctrl_copy),
    .hash_mask        (hash_mask),
    .sample_shift     (sample_shift),
    .sample_window    (sample_window),
    .hot              (hot),
    .admit            (admit),
    .pace_writes      (pace_writes),
    .pace_fill        (pace_fill),
    .mig_region       (mig_region),
    .mig_cmd          (mig_cmd),
    .mig_cmd_target   (mig_cmd_target),
    .mig_cmd_use      (mig_cmd_use),
    .frame_push       (frame_push),
    .frame_push_pc    (frame_push_pc),
    .frame_push_frame (frame_push_frame),
    .table_sel_set    (table_sel_set),
    .track_pick       (track_pick),
    .occ_pick         (occ_pick),
    .fab_busy         (fab_stop),
    .mc_in_reset      (mc_in_reset),
    .copy_wait        (copy_wait),
    .used_count       (used_count),
    .frame_count      (frame_count),
    .cmd_refused      (cmd_refused),
    .frame_refused    (frame_refused),
    .retired          (retired),
    .admit_refused    (admit_refused),
    .lost_valid       (lost_valid),
    .lost_count       (lost_count),
    .track_info       (track_info),
    .track_ptr        (track_ptr),
    .occ_value        (occ_value),
    .set_probe_hit    (set_probe_hit),
    .hold_set_valid   (hold_set_valid),
    .hold_set         (hold_set),
    .tbl_held         (reg_tbl_held),
    .tbl_valid        (reg_tbl_valid),
    .tbl_write        (reg_tbl_write),
    .tbl_set          (reg_tbl_set),
    .tbl_way          (reg_tbl_way),
    .tbl_wdata        (reg_tbl_wdata),
    .tbl_done         (reg_tbl_done),
    .tbl_refused      (reg_tbl_refused),
    .tbl_rdata        (reg_tbl_rdata)
  );

  // Lanes
  logic [1:0]             req_valid;
  logic [1:0]             req_ready;
  logic [1:0][63:0]       req_desc;
  logic [1:0]             accept;
  logic [1:0][18:0]       accept_region;
  logic [1:0]             accept_nosample;
  logic [1:0]             lk_read;
  logic [1:0][7:0]        lk_set;
  logic [1:0][127:0]      lk_data;
  logic                   tbl_busy;
  logic                   tbl_write;
  logic                   sweep_next;
  logic [1:0][18:0]       lane_next_region;
  logic [1:0][8:0]        lane_next_chunk;
  logic [1:0]             lane_next_read;
  logic [1:0]             lane_move;
  logic [1:0][18:0]       lane_region;
  logic [1:0][8:0]        lane_chunk;
  logic [1:0]             lane_read;
  logic [1:0]             lane_stall;
  logic [1:0]             lane_new;
  logic [1:0][4:0]        lane_new_pc;
  logic [1:0][14:0]       lane_new_frame;
  logic [1:0]             side_enter;
  logic [1:0][8:0]        side_chunk;
  logic [1:0]             side_stall;
  logic [1:0]             side_new;
  logic [1:0][4:0]        side_new_pc;
  logic [1:0][14:0]       side_new_frame;
  logic [1:0][4:0]        place_valid;
  logic [1:0][4:0][18:0]  place_region;
  logic [1:0][4:0][8:0]   place_chunk;
  logic [1:0]             lane_stale;
  logic [1:0]             eg_valid;
  logic [1:0][1:0]        eg_ctl;
  logic [1:0][63:0]       eg_req;
  logic [1:0]             eg_ready;
  logic [3:0]             eg_room;

  assign req_valid = {req1_valid, req0_valid};
  assign req_desc = {req1_desc, req0_desc};
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];

  for (genvar n = 0; n < 2; n++) begin : g_lane
    ilv_ingress u_ingress (
      .clk             (fab_clk),
      .rst_next        (fab_rst_next),
      .stop_next       (fab_stop_next | sweep_next),
      .rst_raw         (fab_rst_raw),
      .req_valid       (req_valid[n]),
      .req_ready       (req_ready[n]),
      .req_desc        (req_desc[n]),
      .accept          (accept[n]),
      .accept_region   (accept_region[n]),
      .accept_nosample (accept_nosample[n]),
      .hash_mask       (hash_mask),
      .lk_read         (lk_read[n]),
      .lk_set          (lk_set[n]),
      .lk_data         (lk_data[n]),
      .tbl_busy        (tbl_busy),
      .tbl_write       (tbl_write),
      .trk_next_region (lane_next_region[n]),
      .trk_next_chunk  (lane_next_chunk[n]),
      .trk_next_read   (lane_next_read[n]),
      .trk_move        (lane_move[n]),
      .trk_region      (lane_region[n]),
      .trk_chunk       (lane_chunk[n]),
      .trk_read        (lane_read[n]),
      .trk_stall       (lane_stall[n]),
      .trk_new         (lane_new[n]),
      .trk_new_pc      (lane_new_pc[n]),
      .trk_new_frame   (lane_new_frame[n]),
      .trk_side_enter     (side_enter[n]),
      .trk_side_chunk     (side_chunk[n]),
      .trk_side_stall     (side_stall[n]),
      .trk_side_new       (side_new[n]),
      .trk_side_new_pc    (side_new_pc[n]),
      .trk_side_new_frame (side_new_frame[n]),
      .place_valid     (place_valid[n]),
      .place_region    (place_region[n]),
      .place_chunk     (place_chunk[n]),
      .stale           (lane_stale[n]),
      .eg_valid        (eg_valid[n]),
      .eg_ctl          (eg_ctl[n]),
      .eg_req          (eg_req[n]),
      .eg_ready        (eg_ready[n]),
      .eg_room         (eg_room)
    );
  end

  // Remap table
  logic         tbl_wr_valid;
  logic [7:0]   tbl_wr_set;
  logic [1:0]   tbl_wr_way;
  logic [31:0]  tbl_wr_data;
  logic         tbl_wr_done;
  logic         tbl_rd_valid;
  logic [7:0]   tbl_rd_set;
  logic         tbl_rd_done;
  logic [127:0] tbl_rd_data;

  ilv_remap u_remap (
    .clk          (fab_clk),
    .rst          (fab_rst),
    .lk_read      (lk_read),
    .lk_set       (lk_set),
    .lk_data      (lk_data),
    .tbl_busy     (tbl_busy),
    .tbl_write    (tbl_write),
    .sweep        (sweep),
    .sweep_next   (sweep_next),
    .tbl_wr_valid (tbl_wr_valid),
    .tbl_wr_set   (tbl_wr_set),
    .tbl_wr_way   (tbl_wr_way),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_wr_done  (tbl_wr_done),
    .tbl_rd_valid (tbl_rd_valid),
    .tbl_rd_set   (tbl_rd_set),
    .tbl_rd_done  (tbl_rd_done),
    .tbl_rd_data  (tbl_rd_data),
    .reg_valid    (reg_tbl_valid),
    .reg_write    (reg_tbl_write),
    .reg_set      (reg_tbl_set),
    .reg_way      (reg_tbl_way),
    .reg_wdata    (reg_tbl_wdata),
    .reg_held     (reg_tbl_held),
    .reg_done     (reg_tbl_done),
    .reg_refused  (reg_tbl_refused),
    .reg_rdata    (reg_tbl_rdata)
  );

  // Conflict tracker
  logic         probe_hit;
  logic [3:0]   probe_ways;
  logic [18:0]  probe_region;
  logic         free_any;
  logic         alloc_valid;
  logic [18:0]  alloc_region;
  logic [1:0]   alloc_way;
  logic         alloc_remig;
  logic [4:0]   alloc_old_pc;
  logic [14:0]  alloc_old_frame;
  logic [4:0]   alloc_new_pc;
  logic [14:0]  alloc_new_frame;
  logic [4:0]   pc_probe;
  logic         pc_probe_src;
  logic         pc_probe_dst;
  logic         ret_valid;
  logic [4:0]   ret_pc;
  logic [14:0]  ret_frame;
  logic         ret_ready;
  logic         offer_valid;
  logic [5:0]   offer_entry;
  logic [18:0]  offer_region;
  logic [8:0]   offer_chunk;
  logic         offer_remig;
  logic [4:0]   offer_src_pc;
  logic [14:0]  offer_src_frame;
  logic [4:0]   offer_dst_pc;
  logic [14:0]  offer_dst_frame;
  logic         start_valid;
  logic [5:0]   start_entry;

  ilv_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk              (fab_clk),
    .rst_next         (fab_rst_next),
    .lane_next_region (lane_next_region),
    .lane_next_chunk  (lane_next_chunk),
    .lane_next_read   (lane_next_read),
    .lane_move        (lane_move),
    .lane_region      (lane_region),
    .lane_chunk       (lane_chunk),
    .lane_read        (lane_read),
    .lane_stall       (lane_stall),
    .lane_new         (lane_new),
    .lane_new_pc      (lane_new_pc),
    .lane_new_frame   (lane_new_frame),
    .side_enter       (side_enter),
    .side_chunk       (side_chunk),
    .side_stall       (side_stall),
    .side_new         (side_new),
    .side_new_pc      (side_new_pc),
    .side_new_frame   (side_new_frame),
    .cpl_copy         (cpl_copy),
    .mc_busy          (mc_busy),
    .probe_region     (probe_region),
    .probe_hit        (probe_hit),
    .probe_ways       (probe_ways),
    .free_any         (free_any),
    .alloc_valid      (alloc_valid),
    .alloc_region     (alloc_region),
    .alloc_way        (alloc_way),
    .alloc_remig      (alloc_remig),
    .alloc_old_pc     (alloc_old_pc),
    .alloc_old_frame  (alloc_old_frame),
    .alloc_new_pc     (alloc_new_pc),
    .alloc_new_frame  (alloc_new_frame),
    .pc_probe         (pc_probe),
    .pc_probe_src     (pc_probe_src),
    .pc_probe_dst     (pc_probe_dst),
    .ret_valid        (ret_valid),
    .ret_pc           (ret_pc),
    .ret_frame        (ret_frame),
    .ret_ready        (ret_ready),
    .offer_valid      (offer_valid),
    .offer_entry      (offer_entry),
    .offer_region     (offer_region),
    .offer_chunk      (offer_chunk),
    .offer_remig      (offer_remig),
    .offer_src_pc     (offer_src_pc),
    .offer_src_frame  (offer_src_frame),
    .offer_dst_pc     (offer_dst_pc),
    .offer_dst_frame  (offer_dst_frame),
    .start_valid      (start_valid),
    .start_entry      (start_entry),
    .tbl_wr_valid     (tbl_wr_valid),
    .tbl_wr_set       (tbl_wr_set),
    .tbl_wr_way       (tbl_wr_way),
    .tbl_wr_data      (tbl_wr_data),
    .tbl_wr_done      (tbl_wr_done),
    .stale_lookup     (|lane_stale),
    .set_probe        (table_sel_set),
    .set_probe_hit    (set_probe_hit),
    .retired          (retired),
    .used_count       (used_count),
    .track_pick       (track_pick),
    .track_info       (track_info),
    .track_ptr        (track_ptr)
  );

  // Copy engine
  logic               cp_valid;
  logic [1:0]         cp_ctl;
  logic [63:0]        cp_req;
  logic               cp_ready;
  logic [3:0][7:0]    ctl_fill;
  logic               cprd_open;
  logic               cpwr_offer;

  assign cprd_ready = cprd_open & ~fab_rst_raw;
  assign cpwr_valid = cpwr_offer & ~fab_rst_raw;

  ilv_copy u_copy (
    .clk               (fab_clk),
    .rst_next          (fab_rst_next),
    .copy_enable       (ctrl_copy),
    .pace_writes       (pace_writes),
    .pace_fill         (pace_fill),
    .bg_mask           (hash_mask[6:5]),
    .mc_busy_next      (mc_busy_next),
    .offer_valid       (offer_valid),
    .offer_entry       (offer_entry),
    .offer_region      (offer_region),
    .offer_chunk       (offer_chunk),
    .offer_remig       (offer_remig),
    .offer_src_pc      (offer_src_pc),
    .offer_src_frame   (offer_src_frame),
    .offer_dst_pc      (offer_dst_pc),
    .offer_dst_frame   (offer_dst_frame),
    .start_valid       (start_valid),
    .start_entry       (start_entry),
    .lane_place_valid  (place_valid),
    .lane_place_region (place_region),
    .lane_place_chunk  (place_chunk),
    .cp_valid          (cp_valid),
    .cp_ctl            (cp_ctl),
    .cp_req            (cp_req),
    .cp_ready          (cp_ready),
    .ctl_fill          (ctl_fill),
    .cprd_valid        (cprd_valid),
    .cprd_ready        (cprd_open),
    .cprd_tag          (cprd_id[11:9]),
    .cprd_line         (cprd_id[3:0]),
    .cprd_beat         (cprd_beat),
    .cprd_data         (cprd_data),
    .cpwr_valid        (cpwr_offer),
    .cpwr_ready        (cpwr_ready),
    .cpwr_id           (cpwr_id),
    .cpwr_pc           (cpwr_pc),
    .cpwr_beat         (cpwr_beat),
    .cpwr_data         (cpwr_data)
  );

  // Sampler and migration controller
  logic         cand_valid;
  logic [18:0]  cand_region;
  logic [19:0]  cand_count;
  logic         cand_take;
  logic         window_end;
  logic [4:0]   scan_pc;
  logic [7:0]   scan_copy;
  logic [15:0]  scan_last;

  ilv_sampler u_sampler (
    .clk             (fab_clk),
    .rst             (fab_rst),
    .sample_enable   (ctrl_sample),
    .sample_shift    (sample_shift),
    .sample_window   (sample_window),
    .hot             (hot),
    .accept          (accept),
    .accept_region   (accept_region),
    .accept_nosample (accept_nosample),
    .cand_valid      (cand_valid),
    .cand_region     (cand_region),
    .cand_count      (cand_count),
    .cand_take       (cand_take),
    .window_end      (window_end)
  );

  ilv_migctl u_migctl (
    .clk              (fab_clk),
    .rst              (fab_rst),
    .auto_mig         (ctrl_auto_mig),
    .pc_mask          (hash_mask[4:0]),
    .sample_shift     (sample_shift),
    .admit            (admit),
    .copy_wait        (copy_wait),
    .cand_valid       (cand_valid),
    .cand_region      (cand_region),
    .cand_count       (cand_count),
    .cand_take        (cand_take),
    .cmd_valid        (mig_cmd),
    .cmd_region       (mig_region),
    .cmd_target       (mig_cmd_target),
    .cmd_use_target   (mig_cmd_use),
    .cmd_refused      (cmd_refused),
    .frame_push       (frame_push),
    .frame_push_pc    (frame_push_pc),
    .frame_push_frame (frame_push_frame),
    .frame_refused    (frame_refused),
    .frame_count      (frame_count),
    .admit_refused    (admit_refused),
    .hold_set_valid   (hold_set_valid),
    .hold_set         (hold_set),
    .probe_region     (probe_region),
    .probe_hit        (probe_hit),
    .probe_ways       (probe_ways),
    .free_any         (free_any),
    .alloc_valid      (alloc_valid),
    .alloc_region     (alloc_region),
    .alloc_way        (alloc_way),
    .alloc_remig      (alloc_remig),
    .alloc_old_pc     (alloc_old_pc),
    .alloc_old_frame  (alloc_old_frame),
    .alloc_new_pc     (alloc_new_pc),
    .alloc_new_frame  (alloc_new_frame),
    .pc_probe         (pc_probe),
    .pc_probe_src     (pc_probe_src),
    .pc_probe_dst     (pc_probe_dst),
    .ret_valid        (ret_valid),
    .ret_pc           (ret_pc),
    .ret_frame        (ret_frame),
    .ret_ready        (ret_ready),
    .tbl_rd_valid     (tbl_rd_valid),
    .tbl_rd_set       (tbl_rd_set),
    .tbl_rd_done      (tbl_rd_done),
    .tbl_rd_data      (tbl_rd_data),
    .scan_pc          (scan_pc),
    .scan_copy        (scan_copy),
    .scan_last        (scan_last)
  );

  // Egress crossbar, staging queues and FIFOs
  logic [3:0]          fifo_valid;
  logic [3:0][63:0]    fifo_data;
  logic [3:0]          fifo_ready;
  logic [3:0][6:0]     fifo_fill;
  logic [3:0]          fifo_push;
  logic [3:0][2:0]     fifo_push_pc;
  logic [3:0]          fifo_push_copy;
  logic [31:0]         pc_full;

  ilv_egress_xbar u_xbar (
    .clk        (fab_clk),
    .rst_next   (fab_rst_next),
    .scan_en    (scan_en),
    .lane_valid (eg_valid),
    .lane_ctl   (eg_ctl),
    .lane_req   (eg_req),
    .lane_ready (eg_ready),
    .lane_room  (eg_room),
    .cp_valid   (cp_valid),
    .cp_ctl     (cp_ctl),
    .cp_req     (cp_req),
    .cp_ready   (cp_ready),
    .mc_busy_next (mc_busy_next),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_ready (fifo_ready),
    .fifo_fill  (fifo_fill),
    .ctl_fill   (ctl_fill)
  );

  assign egr_ready = {egr3_ready, egr2_ready, egr1_ready, egr0_ready};

  for (genvar k = 0; k < 4; k++) begin : g_egress
    ilv_egress_fifo u_fifo (
      .clk_fab   (fab_clk),
      .fab_rst   (fab_rst),
      .fab_stop_next  (fab_stop_next),
      .fab_clear_next (fab_clear_next),
      .drop_copy_next (mc_busy_next),
      .wr_valid  (fifo_valid[k]),
      .wr_data   (fifo_data[k]),
      .wr_ready  (fifo_ready[k]),
      .fill      (fifo_fill[k]),
      .push      (fifo_push[k]),
      .push_pc   (fifo_push_pc[k]),
      .push_copy (fifo_push_copy[k]),
      .pc_full   (pc_full[8 * k +: 8]),
      .clk_mc    (mc_clk),
      .mc_rst    (mc_rst),
      .mc_stop   (mc_stop),
      .mc_clear  (mc_clear),
      .egr_valid (egr_valid[k]),
      .egr_ready (egr_ready[k]),
      .egr_req   (egr_req[k])
    );
  end

  // Port handshakes close as soon as a reset input asserts, before the first
  // clock edge of the reset. The units themselves reset from the next edge.
  assign egr0_valid = egr_valid[0] & ~mc_rst_raw;
  assign egr1_valid = egr_valid[1] & ~mc_rst_raw;
  assign egr2_valid = egr_valid[2] & ~mc_rst_raw;
  assign egr3_valid = egr_valid[3] & ~mc_rst_raw;
  assign egr0_req = egr_req[0];
  assign egr1_req = egr_req[1];
  assign egr2_req = egr_req[2];
  assign egr3_req = egr_req[3];

  // Occupancy
  ilv_occupancy u_occupancy (
    .clk            (fab_clk),
    .rst_next       (fab_rst_next),
    .window_end     (window_end),
    .mc_busy        (mc_busy),
    .fifo_push      (fifo_push),
    .fifo_push_pc   (fifo_push_pc),
    .fifo_push_copy (fifo_push_copy),
    .cpl_normal     (cpl_normal),
    .cpl_copy       (cpl_copy),
    .occ_pick       (occ_pick),
    .occ_value      (occ_value),
    .scan_pc        (scan_pc),
    .scan_copy      (scan_copy),
    .scan_last      (scan_last),
    .pc_full        (pc_full),
    .lost_valid     (lost_valid),
    .lost_count     (lost_count)
  );

endmodule
