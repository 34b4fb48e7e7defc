// Migration controller and free-frame list.
// Commands and sampler candidates are taken one at a time and walked through
// the migration rules: a tracker and hash check, a read of the region's table
// set for its source and way, a scan of the free-frame list for the least
// loaded allowed target, the admission test, and finally the tracker entry.
// The list is a compact array of frames, appended by FRAME_PUSH and by
// retirements, and closed up by moving its last frame into a taken slot. It
// keeps a place for the old frame of every re-migration in progress.

module ilv_migctl (
  input  logic                clk,
  input  logic                rst,

  // registers
  input  logic                auto_mig,
  input  logic [4:0][31:0]    pc_mask,
  input  logic [3:0]          sample_shift,
  input  logic [19:0]         admit,

  // wait after a fabric reset
  input  logic                copy_wait,

  // sampler candidate
  input  logic                cand_valid,
  input  logic [18:0]         cand_region,
  input  logic [19:0]         cand_count,
  output logic                cand_take,

  // commands
  input  logic                cmd_valid,
  input  logic [18:0]         cmd_region,
  input  logic [4:0]          cmd_target,
  input  logic                cmd_use_target,
  output logic                cmd_refused,
  output logic                admit_refused,
  output logic                hold_set_valid,
  output logic [7:0]          hold_set,

  // free-frame list
  input  logic                frame_push,
  input  logic [4:0]          frame_push_pc,
  input  logic [14:0]         frame_push_frame,
  output logic                frame_refused,
  output logic [7:0]          frame_count,

  // tracker
  output logic [18:0]         probe_region,
  input  logic                probe_hit,
  input  logic [3:0]          probe_ways,
  output logic [4:0]          pc_probe,
  input  logic                pc_probe_src,
  input  logic                pc_probe_dst,
  input  logic                free_any,
  output logic                alloc_valid,
  output logic [18:0]         alloc_region,
  output logic [1:0]          alloc_way,
  output logic                alloc_remig,
  output logic [4:0]          alloc_old_pc,
  output logic [14:0]         alloc_old_frame,
  output logic [4:0]          alloc_new_pc,
  output logic [14:0]         alloc_new_frame,
  input  logic                ret_valid,
  input  logic [4:0]          ret_pc,
  input  logic [14:0]         ret_frame,
  output logic                ret_ready,

  // table set read
  output logic                tbl_rd_valid,
  output logic [7:0]          tbl_rd_set,
  input  logic                tbl_rd_done,
  input  logic [127:0]        tbl_rd_data,

  // occupancy
  output logic [4:0]          scan_pc,
  input  logic [7:0]          scan_copy,
  input  logic [15:0]         scan_last
);

  localparam int FRAMES = 64;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] CHECK = 4'd1;
  localparam logic [3:0] READ = 4'd2;
  localparam logic [3:0] PROBE = 4'd3;
  localparam logic [3:0] SOURCE = 4'd4;
  localparam logic [3:0] SCAN = 4'd5;
  localparam logic [3:0] DRAIN = 4'd6;
  localparam logic [3:0] ADMIT = 4'd7;
  localparam logic [3:0] TAKE = 4'd8;

  logic [3:0] state;

  // pending command
  logic        cmd_pending;
  logic [18:0] cmd_pending_region;
  logic [4:0]  cmd_pending_target;
  logic        cmd_pending_use;
  logic        cmd_start;
  logic        cand_start;
  logic        cmd_overrun;

  assign cmd_start = state == IDLE && cmd_pending && !copy_wait;
  assign cand_start = state == IDLE && !cmd_pending && auto_mig && cand_valid && !copy_wait;
  assign cand_take = cand_start;
  assign cmd_overrun = cmd_valid && cmd_pending && !cmd_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_pending <= 1'b0;
    end
    else if (cmd_valid && (!cmd_pending || cmd_start)) begin
      cmd_pending <= 1'b1;
    end
    else if (cmd_start) begin
      cmd_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && (!cmd_pending || cmd_start)) begin
      cmd_pending_region <= cmd_region;
      cmd_pending_target <= cmd_target;
      cmd_pending_use <= cmd_use_target;
    end
  end

  // free-frame list
  logic [FRAMES-1:0][4:0]  list_pc;
  logic [FRAMES-1:0][14:0] list_frame;
  logic [6:0]              list_total;
  logic [6:0]              list_claims;
  logic                    claims_full;
  logic                    push_taken;
  logic                    list_remove;
  logic [5:0]              remove_index;
  logic                    list_push;
  logic [4:0]              push_pc;
  logic [14:0]             push_frame;
  logic [5:0]              last_index;

  assign push_taken = frame_push && !claims_full;
  assign frame_refused = frame_push && claims_full;
  assign ret_ready = ret_valid && !frame_push;
  assign list_push = push_taken || ret_ready;
  assign push_pc = frame_push ? frame_push_pc : ret_pc;
  assign push_frame = frame_push ? frame_push_frame : ret_frame;
  assign last_index = 6'(list_total - 7'd1);
  assign frame_count = {1'b0, list_total};

  always_ff @(posedge clk) begin
    if (rst) begin
      list_total <= 7'd0;
    end
    else if (list_push && !list_remove) begin
      list_total <= list_total + 7'd1;
    end
    else if (list_remove && !list_push) begin
      list_total <= list_total - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (list_remove && list_push) begin
      list_pc[remove_index] <= push_pc;
      list_frame[remove_index] <= push_frame;
    end
    else if (list_remove) begin
      list_pc[remove_index] <= list_pc[last_index];
      list_frame[remove_index] <= list_frame[last_index];
    end
    else if (list_push) begin
      list_pc[list_total[5:0]] <= push_pc;
      list_frame[list_total[5:0]] <= push_frame;
    end
  end

  // work item
  logic [18:0] work_region;
  logic [19:0] work_count;
  logic        work_command;
  logic [4:0]  work_target;
  logic        work_use_target;

  always_ff @(posedge clk) begin
    if (cmd_start) begin
      work_region <= cmd_pending_region;
      work_count <= 20'd0;
      work_command <= 1'b1;
      work_target <= cmd_pending_target;
      work_use_target <= cmd_pending_use;
    end
    else if (cand_start) begin
      work_region <= cand_region;
      work_count <= cand_count;
      work_command <= 1'b0;
      work_target <= 5'd0;
      work_use_target <= 1'b0;
    end
  end

  assign probe_region = work_region;
  assign hold_set = work_region[7:0];
  assign tbl_rd_set = work_region[7:0];

  // hash of the region's first address
  logic [4:0] hashed_pc;
  logic       masks_on_region;

  ilv_hash #(
    .OUTPUTS (5)
  ) u_hash (
    .addr   ({work_region, 13'd0}),
    .mask   (pc_mask),
    .parity (hashed_pc)
  );

  always_comb begin
    masks_on_region = 1'b1;
    for (int i = 0; i < 5; i++) begin
      if (pc_mask[i][12:0] != 13'd0) begin
        masks_on_region = 1'b0;
      end
    end
  end

  // tracker answers for the region
  // Taken in CHECK and used from READ on, because the compare with every
  // entry is too deep to steer the state in the same cycle. Only this
  // controller takes entries, so an entry freed in between can only cause a
  // refusal that a later attempt would pass.
  logic       region_hit;
  logic [3:0] reserved_ways;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      region_hit <= probe_hit;
      reserved_ways <= probe_ways;
    end
  end

  // set read result
  logic        mapped;
  logic [1:0]  mapped_way;
  logic        way_found;
  logic [1:0]  free_way;

  always_comb begin
    mapped = 1'b0;
    mapped_way = 2'd0;
    way_found = 1'b0;
    free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (tbl_rd_data[32 * w + 31] && tbl_rd_data[32 * w + 20 +: 11] == work_region[18:8]) begin
        mapped = 1'b1;
        mapped_way = 2'(w);
      end
      if (!tbl_rd_data[32 * w + 31] && !reserved_ways[w]) begin
        way_found = 1'b1;
        free_way = 2'(w);
      end
    end
  end

  // source, target and admission
  logic [1:0]  work_way;
  logic        work_remig;
  logic [4:0]  source_pc;
  logic [14:0] source_frame;
  logic [6:0]  scan_index;
  logic        stage_valid;
  logic [5:0]  stage_index;
  logic [14:0] stage_frame;
  logic        judge_valid;
  logic [5:0]  judge_index;
  logic [14:0] judge_frame;
  logic [4:0]  judge_pc;
  logic        target_ok;
  logic        best_valid;
  logic [5:0]  best_index;
  logic [4:0]  best_pc;
  logic [14:0] best_frame;
  logic [15:0] best_load;
  logic [35:0] admit_demand;
  logic        admit_ok;

  assign scan_pc = pc_probe;

  // The tracker and the occupancy counts answer for pc_probe a cycle later
  // from their own registers, so a frame is judged two cycles after its read.
  assign target_ok = judge_valid && judge_pc[4:3] != source_pc[4:3] && !pc_probe_src && !pc_probe_dst && scan_copy == 8'd0 && (!work_use_target || judge_pc == work_target);

  // admission
  // The scaled sample count is formed during the checks, the sum with the
  // target's load is judged in ADMIT, and the result applies in TAKE.
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      admit_demand <= 36'(work_count) << sample_shift;
    end
    admit_ok <= admit_demand + 36'(best_load) <= 36'(admit);
  end

  assign list_remove = state == TAKE && admit_ok;
  assign remove_index = best_index;

  // places claimed
  // The frames on the list plus the old frames that re-migrations in
  // progress will return. A re-migration's take and its return each move one
  // place between the two, so only a push and a take of a fresh migration
  // change the sum. Pushes stop at FRAMES claimed, so a returning old frame
  // always finds a place and the list never overflows.
  logic fresh_take;

  assign fresh_take = list_remove && !work_remig;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_claims <= 7'd0;
      claims_full <= 1'b0;
    end
    else if (push_taken && !fresh_take) begin
      list_claims <= list_claims + 7'd1;
      claims_full <= list_claims == 7'(FRAMES - 1);
    end
    else if (fresh_take && !push_taken) begin
      list_claims <= list_claims - 7'd1;
      claims_full <= 1'b0;
    end
  end

  // controller sequence
  logic refuse;
  logic refuse_admit;

  always_comb begin
    refuse = 1'b0;
    refuse_admit = 1'b0;
    case (state)
      CHECK: begin
        refuse = !free_any || !masks_on_region;
      end
      READ: begin
        refuse = tbl_rd_done && (region_hit || (!mapped && !way_found));
      end
      SOURCE: begin
        refuse = pc_probe_dst || (!pc_probe_src && scan_copy != 8'd0);
      end
      DRAIN: begin
        refuse = !best_valid && !target_ok;
      end
      TAKE: begin
        refuse = !admit_ok;
        refuse_admit = !admit_ok;
      end
      default: begin
        refuse = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tbl_rd_valid <= 1'b0;
      hold_set_valid <= 1'b0;
      cmd_refused <= 1'b0;
      admit_refused <= 1'b0;
    end
    else begin
      cmd_refused <= cmd_overrun || (refuse && work_command);
      admit_refused <= refuse_admit;
      if (refuse) begin
        state <= IDLE;
        tbl_rd_valid <= 1'b0;
        hold_set_valid <= 1'b0;
      end
      else begin
        case (state)
          IDLE: begin
            hold_set_valid <= cmd_start || cand_start;
            if (cmd_start || cand_start) begin
              state <= CHECK;
            end
          end
          CHECK: begin
            state <= READ;
            tbl_rd_valid <= 1'b1;
          end
          READ: begin
            if (tbl_rd_done) begin
              state <= PROBE;
              tbl_rd_valid <= 1'b0;
            end
          end
          PROBE: begin
            state <= SOURCE;
          end
          SOURCE: begin
            state <= SCAN;
          end
          SCAN: begin
            if (scan_index >= list_total) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            state <= ADMIT;
          end
          ADMIT: begin
            state <= TAKE;
          end
          default: begin
            // The tracker applies the take a cycle later, so the set stays
            // held for one more cycle in IDLE.
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // source from the set read
  always_ff @(posedge clk) begin
    if (state == READ && tbl_rd_done) begin
      work_remig <= mapped;
      if (mapped) begin
        work_way <= mapped_way;
        source_pc <= tbl_rd_data[32 * mapped_way + 15 +: 5];
        source_frame <= tbl_rd_data[32 * mapped_way +: 15];
      end
      else begin
        work_way <= free_way;
        source_pc <= hashed_pc;
        source_frame <= 15'd0;
      end
    end
  end

  // list scan
  // A frame is read into the stage registers in one cycle and judged in the
  // next, when the tracker and occupancy have answered for its pc.
  always_ff @(posedge clk) begin
    if (state == READ && tbl_rd_done) begin
      pc_probe <= mapped ? tbl_rd_data[32 * mapped_way + 15 +: 5] : hashed_pc;
    end
    else if (state == SCAN && scan_index < list_total) begin
      pc_probe <= list_pc[scan_index[5:0]];
    end

    if (state == SOURCE) begin
      scan_index <= 7'd0;
      stage_valid <= 1'b0;
      judge_valid <= 1'b0;
      best_valid <= 1'b0;
    end
    else if (state == SCAN || state == DRAIN) begin
      if (state == SCAN && scan_index < list_total) begin
        scan_index <= scan_index + 7'd1;
        stage_valid <= 1'b1;
        stage_index <= scan_index[5:0];
        stage_frame <= list_frame[scan_index[5:0]];
      end
      else begin
        stage_valid <= 1'b0;
      end

      judge_valid <= stage_valid;
      judge_index <= stage_index;
      judge_frame <= stage_frame;
      judge_pc <= pc_probe;

      if (target_ok && (!best_valid || scan_last < best_load)) begin
        best_valid <= 1'b1;
        best_index <= judge_index;
        best_pc <= judge_pc;
        best_frame <= judge_frame;
        best_load <= scan_last;
      end
    end
  end

  // tracker entry
  assign alloc_valid = state == TAKE && admit_ok;
  assign alloc_region = work_region;
  assign alloc_way = work_way;
  assign alloc_remig = work_remig;
  assign alloc_old_pc = source_pc;
  assign alloc_old_frame = source_frame;
  assign alloc_new_pc = best_pc;
  assign alloc_new_frame = best_frame;

endmodule
