// Conflict tracker for regions under migration.
// Every entry holds one region being copied, with its started pointer s and
// its completed pointer d, and the I3 stage of both lanes compares against
// all entries in the cycle to route, stall or redirect a request. Only a
// request other than a read stalls on a chunk that has started and not
// completed, because the old place keeps that chunk's data until it flips.
// The region match is found while the request is still in I2 and kept up to
// date while it waits, so I3 only compares the chunk with the pointers of the
// cycle.
// Copy-write completions of an entry's destination pseudo-channel advance d
// by one chunk every 16, and an entry whose d reaches 512 writes its way into
// the table and is freed once no lookup older than that write is left in the
// lanes.

module ilv_tracker #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_next,

  // I3 lookup
  input  logic [1:0][18:0]       lane_next_region,
  input  logic [1:0][8:0]        lane_next_chunk,
  input  logic [1:0]             lane_next_read,
  input  logic [1:0]             lane_move,
  input  logic [1:0][18:0]       lane_region,
  input  logic [1:0][8:0]        lane_chunk,
  input  logic [1:0]             lane_read,
  output logic [1:0]             lane_stall,
  output logic [1:0]             lane_new,
  output logic [1:0][4:0]        lane_new_pc,
  output logic [1:0][14:0]       lane_new_frame,

  // side buffer of each lane
  input  logic [1:0]             side_enter,
  input  logic [1:0][8:0]        side_chunk,
  output logic [1:0]             side_stall,
  output logic [1:0]             side_new,
  output logic [1:0][4:0]        side_new_pc,
  output logic [1:0][14:0]       side_new_frame,

  // completions and memory reset
  input  logic [31:0][1:0]       cpl_copy,
  input  logic                   mc_busy,

  // migration controller
  input  logic [18:0]            probe_region,
  output logic                   probe_hit,
  output logic [3:0]             probe_ways,
  output logic                   free_any,
  input  logic                   alloc_valid,
  input  logic [18:0]            alloc_region,
  input  logic [1:0]             alloc_way,
  input  logic                   alloc_remig,
  input  logic [4:0]             alloc_old_pc,
  input  logic [14:0]            alloc_old_frame,
  input  logic [4:0]             alloc_new_pc,
  input  logic [14:0]            alloc_new_frame,
  input  logic [4:0]             pc_probe,
  output logic                   pc_probe_src,
  output logic                   pc_probe_dst,
  output logic                   ret_valid,
  output logic [4:0]             ret_pc,
  output logic [14:0]            ret_frame,
  input  logic                   ret_ready,

  // copy engine
  output logic                   offer_valid,
  output logic [5:0]             offer_entry,
  output logic [18:0]            offer_region,
  output logic [8:0]             offer_chunk,
  output logic                   offer_remig,
  output logic [4:0]             offer_src_pc,
  output logic [14:0]            offer_src_frame,
  output logic [4:0]             offer_dst_pc,
  output logic [14:0]            offer_dst_frame,
  input  logic                   start_valid,
  input  logic [5:0]             start_entry,

  // table write at retirement
  output logic                   tbl_wr_valid,
  output logic [7:0]             tbl_wr_set,
  output logic [1:0]             tbl_wr_way,
  output logic [31:0]            tbl_wr_data,
  input  logic                   tbl_wr_done,
  input  logic                   stale_lookup,

  // registers
  input  logic [7:0]             set_probe,
  output logic                   set_probe_hit,
  output logic                   retired,
  output logic [5:0]             used_count,
  // Entry select as two one-hot halves, {entry[5:3], entry[2:0]}
  input  logic [7 + (TRACKER_ENTRIES + 7) / 8:0] track_pick,
  output logic [31:0]            track_info,
  output logic [31:0]            track_ptr
);

  localparam int N = TRACKER_ENTRIES;

  // own copy of the reset
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_next;
  end

  // entry allocation, registered
  // The migration controller's take fans out to every entry and the lane
  // matches, so it is applied a cycle later. The controller keeps the set
  // held for that cycle, and free_any counts the pending entry as taken.
  logic        alloc_valid_q;
  logic [18:0] alloc_region_q;
  logic [1:0]  alloc_way_q;
  logic        alloc_remig_q;
  logic [4:0]  alloc_old_pc_q;
  logic [14:0] alloc_old_frame_q;
  logic [4:0]  alloc_new_pc_q;
  logic [14:0] alloc_new_frame_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid_q <= 1'b0;
    end
    else begin
      alloc_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      alloc_region_q <= alloc_region;
      alloc_way_q <= alloc_way;
      alloc_remig_q <= alloc_remig;
      alloc_old_pc_q <= alloc_old_pc;
      alloc_old_frame_q <= alloc_old_frame;
      alloc_new_pc_q <= alloc_new_pc;
      alloc_new_frame_q <= alloc_new_frame;
    end
  end

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] COPYING = 2'd1;
  localparam logic [1:0] RETIRING = 2'd2;

  localparam logic [1:0] RET_IDLE = 2'd0;
  localparam logic [1:0] RET_WRITE = 2'd1;
  localparam logic [1:0] RET_DRAIN = 2'd2;
  localparam logic [1:0] RET_RETURN = 2'd3;

  // entries
  logic [N-1:0][1:0]  state;
  logic [N-1:0][18:0] region;
  logic [N-1:0][1:0]  way;
  logic [N-1:0]       remig;
  logic [N-1:0][4:0]  old_pc;
  logic [N-1:0][14:0] old_frame;
  logic [N-1:0][4:0]  new_pc;
  logic [N-1:0][14:0] new_frame;
  logic [N-1:0][9:0]  started;
  logic [N-1:0][9:0]  completed;
  logic [N-1:0][3:0]  write_count;
  logic [N-1:0][2:0]  in_flight;

  logic [N-1:0] in_use;
  logic [N-1:0] eligible;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      in_use[e] = state[e] != FREE;
      eligible[e] = state[e] == COPYING && !started[e][9] && in_flight[e] != 3'd7;
    end
  end

  // chunk below pointer
  // Built as a tree of less and equal pairs rather than a subtraction,
  // because it sits on the I3 path of both lanes.
  function automatic logic chunk_below(input logic [8:0] chunk, input logic [9:0] pointer);
    logic [15:0] left;
    logic [15:0] right;
    logic [15:0] less;
    logic [15:0] same;
    left = 16'(chunk);
    right = 16'(pointer);
    for (int i = 0; i < 16; i++) begin
      less[i] = !left[i] && right[i];
      same[i] = left[i] == right[i];
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        less[j] = less[2 * j + 1] || (same[2 * j + 1] && less[2 * j]);
        same[j] = same[2 * j + 1] && same[2 * j];
      end
    end
    return less[0];
  endfunction

  // region match of the I3 requests
  // Taken from the I2 request when it moves on, else kept, with entries
  // taken or freed in the meantime applied to it.
  logic [1:0][N-1:0] lane_match;
  logic [1:0][N-1:0] stay_match;
  logic [1:0][N-1:0] move_match;
  logic [N-1:0]      alloc_here;
  logic [N-1:0]      free_here;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int e = 0; e < N; e++) begin
        move_match[l][e] = alloc_here[e] ? alloc_region_q == lane_next_region[l] : in_use[e] && !free_here[e] && region[e] == lane_next_region[l];
        if (alloc_here[e]) begin
          stay_match[l][e] = alloc_region_q == lane_region[l];
        end
        else if (free_here[e]) begin
          stay_match[l][e] = 1'b0;
        end
        else begin
          stay_match[l][e] = lane_match[l][e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rst) begin
        lane_match[l] <= '0;
      end
      else begin
        lane_match[l] <= lane_move[l] ? move_match[l] : stay_match[l];
      end
    end
  end

  // I3 route, a cycle ahead
  // The stall and new-place answers for the request that will be in I3 are
  // formed a cycle early, from the region match and the pointer steps of
  // that cycle, once for the I3 request staying and once for the I2 request
  // moving up. lane_move picks one of the registered answers, so I3 still
  // sees exactly the pointers of its own cycle without a compare in the
  // stall chain. A read never stalls, and its command is taken into the
  // registered answer for the same reason.
  logic [N-1:0]      step_started;
  logic [N-1:0]      step_completed;
  logic [N-1:0]      step_restart;
  logic [N-1:0]      step_clear;
  logic [N-1:0]      route_started;
  logic [N-1:0]      route_completed;
  logic [N-1:0]      route_restart;
  logic [1:0][N-1:0] stay_stall_hit;
  logic [1:0][N-1:0] stay_new_hit;
  logic [1:0][N-1:0] move_stall_hit;
  logic [1:0][N-1:0] move_new_hit;
  logic [1:0]        stall_stay;
  logic [1:0]        stall_move;
  logic [1:0]        new_stay;
  logic [1:0]        new_move;
  logic [1:0]        moved;

  function automatic logic [1:0] route(input logic [8:0] chunk, input logic [9:0] started_now, input logic [9:0] completed_now,
                                       input logic clear, input logic restart, input logic started_up, input logic completed_up);
    logic below_started;
    logic below_completed;
    if (clear) begin
      below_started = 1'b0;
      below_completed = 1'b0;
    end
    else begin
      below_completed = chunk_below(chunk, completed_now) || (completed_up && {1'b0, chunk} == completed_now);
      if (restart) begin
        below_started = chunk_below(chunk, completed_now);
      end
      else begin
        below_started = chunk_below(chunk, started_now) || (started_up && {1'b0, chunk} == started_now);
      end
    end
    return {below_started && !below_completed, below_completed};
  endfunction

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar e = 0; e < N; e++) begin : g_entry
      logic [1:0] stay_route;
      logic [1:0] move_route;

      logic       stay_hit;
      logic       move_hit;

      // An entry taken in this cycle is free now and starts with s = d = 0,
      // so it never stalls or redirects in the next cycle. Leaving it out
      // keeps alloc_here off this path.
      assign stay_hit = lane_match[l][e] && !free_here[e];
      assign move_hit = in_use[e] && !free_here[e] && region[e] == lane_next_region[l];
      assign stay_route = route(lane_chunk[l], started[e], completed[e], rst, route_restart[e], route_started[e], route_completed[e]);
      assign move_route = route(lane_next_chunk[l], started[e], completed[e], rst, route_restart[e], route_started[e], route_completed[e]);
      assign stay_stall_hit[l][e] = stay_hit && stay_route[1];
      assign stay_new_hit[l][e] = stay_hit && stay_route[0];
      assign move_stall_hit[l][e] = move_hit && move_route[1];
      assign move_new_hit[l][e] = move_hit && move_route[0];
    end

    always_ff @(posedge clk) begin
      moved[l] <= lane_move[l];
      stall_stay[l] <= !rst && !lane_read[l] && |stay_stall_hit[l];
      stall_move[l] <= !rst && !lane_next_read[l] && |move_stall_hit[l];
      new_stay[l] <= !rst && |stay_new_hit[l];
      new_move[l] <= !rst && |move_new_hit[l];
    end

    assign lane_stall[l] = moved[l] ? stall_move[l] : stall_stay[l];
    assign lane_new[l] = moved[l] ? new_move[l] : new_stay[l];

    always_comb begin
      lane_new_pc[l] = 5'd0;
      lane_new_frame[l] = 15'd0;
      for (int e = 0; e < N; e++) begin
        lane_new_pc[l] = lane_new_pc[l] | ({5{lane_match[l][e]}} & new_pc[e]);
        lane_new_frame[l] = lane_new_frame[l] | ({15{lane_match[l][e]}} & new_frame[e]);
      end
    end
  end

  // side buffer route
  // A write held at I3 steps into its lane's side buffer and keeps the region
  // match it had there. Its entry cannot be freed while it waits, since the
  // buffer's stale bit holds retirement back, so only the one matched entry's
  // pointers are selected and compared. The answer is formed a cycle ahead as
  // at I3, and in the cycle the write enters it is the answer I3 formed for
  // the write staying.
  logic [1:0][N-1:0] side_match;
  logic [1:0]        side_stall_hit;
  logic [1:0]        side_new_hit;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rst) begin
        side_match[l] <= '0;
      end
      else if (side_enter[l]) begin
        side_match[l] <= stay_match[l];
      end
      else begin
        side_match[l] <= side_match[l] & ~free_here;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [N-1:0] pick;
      logic [9:0]   pick_started;
      logic [9:0]   pick_completed;
      logic         pick_restart;
      logic         pick_started_up;
      logic         pick_completed_up;
      logic [1:0]   side_route;
      pick = side_match[l] & ~free_here;
      pick_started = 10'd0;
      pick_completed = 10'd0;
      for (int e = 0; e < N; e++) begin
        pick_started = pick_started | ({10{pick[e]}} & started[e]);
        pick_completed = pick_completed | ({10{pick[e]}} & completed[e]);
      end
      pick_restart = |(pick & route_restart);
      pick_started_up = |(pick & route_started);
      pick_completed_up = |(pick & route_completed);
      side_route = route(side_chunk[l], pick_started, pick_completed, rst, pick_restart, pick_started_up, pick_completed_up);
      side_stall_hit[l] = |pick && side_route[1];
      side_new_hit[l] = |pick && side_route[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      side_stall[l] <= !rst && (side_enter[l] ? |stay_stall_hit[l] : side_stall_hit[l]);
      side_new[l] <= !rst && (side_enter[l] ? |stay_new_hit[l] : side_new_hit[l]);
    end
  end

  // An entry's new place is fixed while it is in use, so it is taken once
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (side_enter[l]) begin
        side_new_pc[l] <= lane_new_pc[l];
        side_new_frame[l] <= lane_new_frame[l];
      end
    end
  end

  // probes
  always_comb begin
    probe_hit = 1'b0;
    probe_ways = 4'd0;
    set_probe_hit = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (in_use[e] && region[e] == probe_region) begin
        probe_hit = 1'b1;
      end
      if (in_use[e] && region[e][7:0] == probe_region[7:0]) begin
        probe_ways[way[e]] = 1'b1;
      end
      if (in_use[e] && region[e][7:0] == set_probe) begin
        set_probe_hit = 1'b1;
      end
    end
  end

  // lowest free entry
  // Chosen a cycle ahead. Only the migration controller takes entries, and
  // at least four cycles apart, and a free entry stays free until it is
  // taken, so the registered choice is always a free entry. The prefix OR is
  // written as a log-depth scan.
  function automatic logic [N-1:0] lowest_set(input logic [N-1:0] request);
    logic [N-1:0] prefix;
    prefix = request;
    for (int step = 1; step < N; step = step * 2) begin
      for (int e = N - 1; e >= step; e--) begin
        prefix[e] = prefix[e] | prefix[e - step];
      end
    end
    return request & ~(prefix << 1);
  endfunction

  logic [N-1:0] alloc_hot;
  logic [N-1:0] alloc_next;

  assign alloc_next = lowest_set(~in_use);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_hot <= N'(1);
    end
    else begin
      alloc_hot <= alloc_next;
    end
  end

  assign alloc_here = {N{alloc_valid_q}} & alloc_hot;

  // Registered. Only the migration controller takes entries, and it looks
  // at free_any at least two cycles after its last take.
  always_ff @(posedge clk) begin
    free_any <= !(&(in_use | alloc_here));
  end

  // entry read port
  // One pointer walks the entries, one step a cycle, and the copy engine and
  // the retirement sequencer take the entry under it when they are ready.
  // Both share the one field multiplexer.
  logic [5:0]  pointer;
  logic        pointer_copying;
  logic        pointer_retiring;
  logic [18:0] pointer_region;
  logic [8:0]  pointer_started;
  logic        pointer_remig;
  logic [1:0]  pointer_way;
  logic [4:0]  pointer_old_pc;
  logic [14:0] pointer_old_frame;
  logic [4:0]  pointer_new_pc;
  logic [14:0] pointer_new_frame;

  always_comb begin
    pointer_copying = 1'b0;
    pointer_retiring = 1'b0;
    pointer_region = 19'd0;
    pointer_started = 9'd0;
    pointer_remig = 1'b0;
    pointer_way = 2'd0;
    pointer_old_pc = 5'd0;
    pointer_old_frame = 15'd0;
    pointer_new_pc = 5'd0;
    pointer_new_frame = 15'd0;
    for (int e = 0; e < N; e++) begin
      if (pointer == 6'(e)) begin
        pointer_copying = eligible[e];
        pointer_retiring = state[e] == RETIRING;
        pointer_region = region[e];
        pointer_started = started[e][8:0];
        pointer_remig = remig[e];
        pointer_way = way[e];
        pointer_old_pc = old_pc[e];
        pointer_old_frame = old_frame[e];
        pointer_new_pc = new_pc[e];
        pointer_new_frame = new_frame[e];
      end
    end
  end

  // retirement sequencer
  logic [1:0]  retire_phase;
  logic [5:0]  retire_entry;
  logic        retire_remig;
  logic        retire_take;
  logic        retire_free;

  // The frame return is registered before the entry is freed, since
  // ret_ready comes from the migration controller late in the cycle. No new
  // retirement is taken in that cycle, so the entry is not taken twice.
  logic return_done;

  assign retire_take = retire_phase == RET_IDLE && pointer_retiring && !return_done;

  assign retire_free = (retire_phase == RET_DRAIN && !stale_lookup && !retire_remig) || return_done;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      free_here[e] = retire_free && retire_entry == 6'(e);
    end
  end

  // chunk start
  // The copy engine registers its start decision, and s moves at the end of
  // the cycle in which the start arrives. The chunk's first read still enters
  // its queue after s has moved. The entry is not offered again while its
  // start is pending.
  logic       start_pending;
  logic [5:0] start_pending_entry;
  logic       busy_late;
  logic       busy_later;

  assign start_pending = start_valid;
  assign start_pending_entry = start_entry;

  // offer to the copy engine
  // Starts go round the entries: the turn is the first ready entry above
  // the last starter, else the lowest ready one, and only the turn is
  // offered. Letting any ready entry go when the pointer reaches it is
  // unfair, because slots free up in step with the 256-cycle pacing period,
  // a multiple of the pointer's walk, so the pointer stands at the same
  // place whenever a slot frees and keeps handing it to the same entries.
  logic [5:0]   last_start;
  logic [5:0]   last_start_next;
  logic [N-1:0] ready_above;
  logic [N-1:0] turn_hot;
  logic [5:0]   turn_next;
  logic [5:0]   turn;

  assign last_start_next = start_valid ? start_entry : last_start;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      ready_above[e] = eligible[e] && 6'(e) > last_start_next;
    end
    turn_hot = |ready_above ? lowest_set(ready_above) : lowest_set(eligible);
    turn_next = 6'd0;
    for (int e = 0; e < N; e++) begin
      turn_next = turn_next | ({6{turn_hot[e]}} & 6'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_start <= 6'd0;
    end
    else begin
      last_start <= last_start_next;
    end
    turn <= turn_next;
  end

  // The offer is registered, so the copy engine sees the entry that was
  // under the pointer a cycle earlier. Its fields cannot change in between:
  // s moves only on a start of that entry, and the copy engine takes no
  // offer in the cycle in which a start arrives. A memory reset reaches
  // busy_late a cycle after it stops the copy engine.
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end
    else begin
      offer_valid <= pointer_copying && !busy_late && !busy_later && !(start_pending && pointer == start_pending_entry) && pointer == turn;
    end
    offer_entry <= pointer;
    offer_region <= pointer_region;
    offer_chunk <= pointer_started;
    offer_remig <= pointer_remig;
    offer_src_pc <= pointer_old_pc;
    offer_src_frame <= pointer_old_frame;
    offer_dst_pc <= pointer_new_pc;
    offer_dst_frame <= pointer_new_frame;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 6'd0;
    end
    else begin
      if (pointer >= 6'(N - 1)) begin
        pointer <= 6'd0;
      end
      else begin
        pointer <= pointer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_phase <= RET_IDLE;
      tbl_wr_valid <= 1'b0;
      ret_valid <= 1'b0;
      retired <= 1'b0;
      return_done <= 1'b0;
    end
    else begin
      retired <= retire_free;
      return_done <= retire_phase == RET_RETURN && ret_ready;
      case (retire_phase)
        RET_IDLE: begin
          if (retire_take) begin
            retire_phase <= RET_WRITE;
            tbl_wr_valid <= 1'b1;
          end
        end
        RET_WRITE: begin
          if (tbl_wr_done) begin
            retire_phase <= RET_DRAIN;
            tbl_wr_valid <= 1'b0;
          end
        end
        RET_DRAIN: begin
          if (!stale_lookup) begin
            if (retire_remig) begin
              retire_phase <= RET_RETURN;
              ret_valid <= 1'b1;
            end
            else begin
              retire_phase <= RET_IDLE;
            end
          end
        end
        default: begin
          if (ret_ready) begin
            retire_phase <= RET_IDLE;
            ret_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // way write and frame return
  // The way's valid bit is always 1, so it is wired and not registered
  // (synthesis drops a register that only holds a constant).
  logic [30:0] tbl_wr_fields;

  assign tbl_wr_data = {1'b1, tbl_wr_fields};

  always_ff @(posedge clk) begin
    if (retire_take) begin
      retire_entry <= pointer;
      retire_remig <= pointer_remig;
      tbl_wr_set <= pointer_region[7:0];
      tbl_wr_way <= pointer_way;
      tbl_wr_fields <= {pointer_region[18:8], pointer_new_pc, pointer_new_frame};
      ret_pc <= pointer_old_pc;
      ret_frame <= pointer_old_frame;
    end
  end

  // completions of each entry's destination
  // Selected and registered first, because the 32-way select does not fit
  // in front of the pointer update. Completions reach the entries two cycles
  // after the fabric side counts them (one register in the completion unit,
  // one here), so the memory-side reset is applied to the entries two cycles
  // late as well. A completion counted just before the reset then still moves
  // d. No chunk is offered until the late reset has ended, so no start can
  // fall into it.
  logic [N-1:0][1:0] entry_cpl;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_late <= 1'b0;
      busy_later <= 1'b0;
    end
    else begin
      busy_late <= mc_busy;
      busy_later <= busy_late;
    end

    for (int e = 0; e < N; e++) begin
      if (rst) begin
        entry_cpl[e] <= 2'd0;
      end
      else begin
        entry_cpl[e] <= cpl_copy[new_pc[e]];
      end
    end
  end

  // entry updates
  always_comb begin
    for (int e = 0; e < N; e++) begin
      logic       chunk_done;
      logic       start_here;
      logic       copying;
      start_here = start_pending && start_pending_entry == 6'(e);
      chunk_done = {1'b0, write_count[e]} + {3'b000, entry_cpl[e]} >= 5'd16 && in_flight[e] != 3'd0;
      copying = !rst && !busy_later && state[e] == COPYING;
      step_clear[e] = rst || alloc_here[e];
      step_restart[e] = !rst && !alloc_here[e] && busy_later;
      step_started[e] = !alloc_here[e] && copying && start_here;
      step_completed[e] = !alloc_here[e] && copying && chunk_done;
      route_restart[e] = !rst && busy_later;
      route_started[e] = copying && start_here;
      route_completed[e] = copying && chunk_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      logic       start_here;
      logic [4:0] count_sum;
      logic       chunk_done;
      start_here = start_pending && start_pending_entry == 6'(e);
      count_sum = {1'b0, write_count[e]} + {3'b000, entry_cpl[e]};
      chunk_done = count_sum[4] && in_flight[e] != 3'd0;

      if (rst) begin
        state[e] <= FREE;
      end
      else if (alloc_here[e]) begin
        state[e] <= COPYING;
      end
      else if (state[e] == COPYING && completed[e][9]) begin
        state[e] <= RETIRING;
      end
      else if (free_here[e]) begin
        state[e] <= FREE;
      end

      if (alloc_here[e]) begin
        region[e] <= alloc_region_q;
        way[e] <= alloc_way_q;
        remig[e] <= alloc_remig_q;
        old_pc[e] <= alloc_old_pc_q;
        old_frame[e] <= alloc_old_frame_q;
        new_pc[e] <= alloc_new_pc_q;
        new_frame[e] <= alloc_new_frame_q;
      end

      if (step_clear[e]) begin
        started[e] <= 10'd0;
        completed[e] <= 10'd0;
        write_count[e] <= 4'd0;
        in_flight[e] <= 3'd0;
      end
      else if (step_restart[e]) begin
        started[e] <= completed[e];
        write_count[e] <= 4'd0;
        in_flight[e] <= 3'd0;
      end
      else if (state[e] == COPYING) begin
        if (step_started[e]) begin
          started[e] <= started[e] + 10'd1;
        end

        if (step_completed[e]) begin
          completed[e] <= completed[e] + 10'd1;
        end

        if (in_flight[e] != 3'd0) begin
          write_count[e] <= count_sum[3:0];
        end

        if (start_here && !chunk_done) begin
          in_flight[e] <= in_flight[e] + 3'd1;
        end
        else if (chunk_done && !start_here) begin
          in_flight[e] <= in_flight[e] - 3'd1;
        end
      end
    end
  end

  // pseudo-channel probe
  // Registered, the migration controller waits a cycle for it
  always_ff @(posedge clk) begin
    pc_probe_src <= 1'b0;
    pc_probe_dst <= 1'b0;
    for (int e = 0; e < N; e++) begin
      if (in_use[e] && old_pc[e] == pc_probe) begin
        pc_probe_src <= 1'b1;
      end
      if (in_use[e] && new_pc[e] == pc_probe) begin
        pc_probe_dst <= 1'b1;
      end
    end
  end

  // entries in use
  logic [5:0] use_total;

  always_comb begin
    use_total = 6'd0;
    for (int e = 0; e < N; e++) begin
      use_total = use_total + {5'd0, in_use[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used_count <= 6'd0;
    end
    else begin
      used_count <= use_total;
    end
  end

  // register view
  // A free entry reads as zero, because its fields keep stale values.
  always_comb begin
    track_info = 32'd0;
    track_ptr = 32'd0;
    for (int e = 0; e < N; e++) begin
      logic shown;
      shown = track_pick[8 + e / 8] && track_pick[e % 8] && in_use[e];
      track_info = track_info | ({32{shown}} & {remig[e], 1'b0, state[e], 4'd0, new_pc[e], region[e]});
      track_ptr = track_ptr | ({32{shown}} & {6'd0, started[e], 6'd0, completed[e]});
    end
  end

endmodule
