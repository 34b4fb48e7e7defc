-- Mastic-ILV migration protocol: the messages of one migration at the
-- smallest size where requests collide.
--
-- Checks: ownership (a user request is routed to the place that holds the
-- current data of its block, and a write is served there), data (a read
-- returns the last write served, or for a read left at the old place by a
-- chunk flip the data of its place at some time after it was routed, also
-- across rst_mc_n), per-lane order on one block, unexpected messages
-- (a copy beat, copy write or copy completion that no state waits for), the
-- copy of a chunk being current when d passes it, the final place of every
-- block once all is quiet, and progress (a state with no step left must be
-- the quiet final state, see the rule "all finished").
--
-- rst_fab_n clears the fabric side and the address map, and the data that
-- the map pointed at is then whatever the hashed places hold. Requests that
-- a controller had taken are kept and served later, copy writes among them
-- without their data. The lane order and the data of requests from before
-- the reset are not checked.
--
-- Leaves out: the pipeline stages and timing (routing at I3 is one atomic
-- step, see pipeline.m), the side buffer (a lane routes its requests in any
-- order, so a write that waits is simply routed later), the copy-start
-- wait, pacing, the table read-modify-write, re-migration, cpwr as a
-- separate channel (a copy write carries its data), the order between
-- pseudo-channels of one controller after the staging queue, LOST and the
-- occupancy window. Each reset handshake is one atomic step. A copy beat
-- of a read from before rst_fab_n is not tied to a buffer line: it is an
-- error whenever it could be taken, that is, when it carries the current
-- epoch and any copy read is outstanding. The main configuration has one
-- copy line, one rst_mc_n and three user requests (two on lane 0, one on
-- lane 1), with staging queues of 2 and FIFOs of 1, because two lines, two
-- resets or four requests do not finish in five minutes.
--
-- Configurations (the Makefile sets the constants below for each):
--   main      1 region of 2 chunks x 2 blocks, 2 pcs.
--   roles     2 regions of 1 chunk x 2 blocks, 3 pcs, one request a lane,
--             migrations started by the migration controller.
--   weak      main, new place once the copy writes are queued. Must fail.
--   oldwrite  main, writes of a started chunk to the old place. Must fail.
--   norole    roles without the role rule. Must fail.
--   noidle    roles without the outstanding copy test. Must fail.
--   nodrain   main with two rst_mc_n and no drain assumption. Must fail.
--   anyorder  main with two lines and copy reads in any order. Must fail.
--   fabreset  roles with one rst_fab_n.
--   fabnowait fabreset, no wait for the memory side's copy count. Must fail.
--   fabbeats  fabreset, read data may follow its completion. Must fail.
--   fabepoch  fabreset from epoch 1, epoch cleared by rst_fab_n. Must fail.
--
-- make model, rumur 2025.02.02, 2 threads (failing ones on 1 thread):
--   see the model checking section of the specification

const
  REGIONS : 1;
  CHUNKS : 2;
  BLOCKS : 2;
  LANES : 2;
  REQUESTS : 2;
  LANE1_REQUESTS : 1;
  PCS : 2;
  STAGE_DEPTH : 2;
  FIFO_DEPTH : 1;
  LINES : 1;
  MAX_IN_FLIGHT : 4;

  -- 1: new place once every copy write of the chunk has completed
  -- 0: new place once every copy write of the chunk is queued
  STRICT_ROUTE : 1;

  -- a request for a chunk with d <= c < s
  -- 0: every request waits
  -- 1: a read goes to the old place, a write waits
  -- 2: a write goes to the old place as well
  STARTED_ROUTE : 1;

  -- 2: full role rule, 1: without the outstanding copy test, 0: off
  ROLE_RULE : 2;

  -- 1: every cprd beat of an epoch arrives before the next rst_mc_n
  NOC_DRAIN : 1;

  -- 1: region 0 is copying into pc 1 from the start, 0: the migration
  -- controller starts every migration
  START_COPYING : 1;

  -- 1: copy reads of one migration in chunk order, 0: any order
  READ_IN_ORDER : 1;

  MAX_RESETS : 1;

  MAX_FAB_RESETS : 0;

  -- after rst_fab_n, new migrations wait for the memory side's count of
  -- copy requests taken and not completed
  -- 0: no wait
  -- 1: until the count is 0, with read data that may follow its completion
  -- 2: until the count is 0, with every cprd beat ahead of its completion
  FAB_WAIT : 2;

  -- 1: rst_fab_n leaves the epoch bit as it is, 0: rst_fab_n clears it
  KEEP_EPOCH : 1;

  START_EPOCH : 0;

  COUNT_MAX : 8;

type
  region_t : 0..REGIONS-1;
  chunk_t : 0..CHUNKS-1;
  block_t : 0..BLOCKS-1;
  pointer_t : 0..CHUNKS;
  lane_t : 0..LANES-1;
  pc_t : 0..PCS-1;
  ctl_t : 0..1;
  place_t : 0..REGIONS+PCS-1;
  route_t : 0..REGIONS+PCS;
  data_t : 0..LANES*REQUESTS+1;
  seq_t : 1..REQUESTS;
  issued_t : 0..REQUESTS;
  stage_count_t : 0..STAGE_DEPTH;
  fifo_count_t : 0..FIFO_DEPTH;
  count_t : 0..COUNT_MAX;
  epoch_t : 0..1;

  kind_t : enum { USER_READ, USER_WRITE, COPY_READ, COPY_WRITE };

  request_t : record
    kind : kind_t;
    region : region_t;
    chunk : chunk_t;
    block : block_t;
    place : place_t;
    lane : lane_t;
    seq : seq_t;
    data : data_t;
    epoch : epoch_t;
    current : boolean;
    old : boolean;
  end;

  -- copy state of one block: IDLE, READ (line held, read outstanding),
  -- BUFFER (line holds the data), WRITE (write queued), WRITTEN (write
  -- served, completion on its way), COUNTED (completion counted)
  copy_state_t : enum { IDLE, READ, BUFFER, WRITE, WRITTEN, COUNTED };

  copy_block_t : record
    state : copy_state_t;
    data : data_t;
  end;

  entry_state_t : enum { WAITING, COPYING, RETIRED };

  entry_t : record
    state : entry_state_t;
    target : pc_t;
    started : pointer_t;
    completed : pointer_t;
    write_count : 0..BLOCKS;
  end;

var
  -- requests routed by each lane
  issued : array [lane_t] of issued_t;

  -- staging queues (per controller) and FIFO plus controller (per pc)
  staging : array [ctl_t] of record
    count : stage_count_t;
    entry : array [0..STAGE_DEPTH-1] of request_t;
  end;
  channel : array [pc_t] of record
    count : fifo_count_t;
    entry : array [0..FIFO_DEPTH-1] of request_t;
  end;

  -- completions on their way, and copy requests in FIFO or controller
  copy_completions : array [pc_t] of count_t;
  copy_outstanding : array [pc_t] of count_t;

  -- tracker, table, free frames
  tracker : array [region_t] of entry_t;
  table : array [region_t] of record
    valid : boolean;
    pc : pc_t;
  end;
  frame_used : array [pc_t] of boolean;

  -- copy engine
  copy : array [region_t] of array [chunk_t] of array [block_t] of copy_block_t;
  epoch : epoch_t;
  beats : array [region_t] of array [chunk_t] of array [block_t] of array [epoch_t] of data_t;

  -- DRAM and the reference
  memory : array [place_t] of array [chunk_t] of array [block_t] of data_t;
  truth : array [region_t] of array [chunk_t] of array [block_t] of data_t;
  owner : array [region_t] of array [chunk_t] of array [block_t] of place_t;

  -- cprd beats of copy reads taken before rst_fab_n, by epoch bit and by
  -- the rst_mc_n pulses they have outlived
  old_beats : array [epoch_t] of array [0..1] of 0..LINES;

  -- resets still allowed, and the wait after rst_fab_n
  resets_left : 0..MAX_RESETS;
  fab_resets_left : 0..MAX_FAB_RESETS;
  fab_waiting : boolean;
  fab_reset_seen : boolean;

-- places

function requests_of(l : lane_t) : issued_t;
begin
  if l = 0 then
    return REQUESTS;
  else
    return LANE1_REQUESTS;
  end;
end;

function hashed_place(r : region_t) : place_t;
begin
  return r;
end;

function frame_place(p : pc_t) : place_t;
begin
  return REGIONS + p;
end;

function place_pc(place : place_t) : pc_t;
begin
  if place < REGIONS then
    return place;
  else
    return place - REGIONS;
  end;
end;

function pc_ctl(p : pc_t) : ctl_t;
begin
  return p % 2;
end;

function source_pc(r : region_t) : pc_t;
begin
  return r;
end;

-- routing at I3

function route(r : region_t; c : chunk_t; write : boolean) : route_t;
begin
  if tracker[r].state = COPYING then
    if c >= tracker[r].started then
      return hashed_place(r);
    elsif c >= tracker[r].completed then
      if STARTED_ROUTE = 2 | (STARTED_ROUTE = 1 & !write) then
        return hashed_place(r);
      end;
      return REGIONS + PCS;
    else
      return frame_place(tracker[r].target);
    end;
  elsif table[r].valid then
    return frame_place(table[r].pc);
  else
    return hashed_place(r);
  end;
end;

-- queues

function staging_room(k : ctl_t) : boolean;
begin
  return staging[k].count < STAGE_DEPTH;
end;

procedure staging_push(k : ctl_t; request : request_t);
begin
  staging[k].entry[staging[k].count] := request;
  staging[k].count := staging[k].count + 1;
end;

procedure staging_pop(k : ctl_t);
begin
  for i : 0..STAGE_DEPTH-1 do
    if i + 1 < staging[k].count then
      staging[k].entry[i] := staging[k].entry[i + 1];
    end;
  end;
  staging[k].count := staging[k].count - 1;
  undefine staging[k].entry[staging[k].count];
end;

procedure channel_push(p : pc_t; request : request_t);
begin
  channel[p].entry[channel[p].count] := request;
  channel[p].count := channel[p].count + 1;
end;

procedure channel_pop(p : pc_t);
begin
  for i : 0..FIFO_DEPTH-1 do
    if i + 1 < channel[p].count then
      channel[p].entry[i] := channel[p].entry[i + 1];
    end;
  end;
  channel[p].count := channel[p].count - 1;
  undefine channel[p].entry[channel[p].count];
end;

function is_user(request : request_t) : boolean;
begin
  return request.kind = USER_READ | request.kind = USER_WRITE;
end;

function same_block(request : request_t; r : region_t; c : chunk_t; b : block_t) : boolean;
begin
  return request.region = r & request.chunk = c & request.block = b;
end;

-- a read routed to the old place before its chunk flipped, whose data
-- can no longer change
function frozen_read(request : request_t) : boolean;
begin
  return request.kind = USER_READ
         & request.place != owner[request.region][request.chunk][request.block];
end;

-- an earlier request of the same lane to the same block still queued,
-- leaving out frozen reads
function earlier_pending(request : request_t) : boolean;
begin
  for k : ctl_t do
    for i : 0..STAGE_DEPTH-1 do
      if i < staging[k].count then
        if is_user(staging[k].entry[i]) & !frozen_read(staging[k].entry[i])
           & !staging[k].entry[i].old
           & staging[k].entry[i].lane = request.lane
           & staging[k].entry[i].seq < request.seq
           & same_block(staging[k].entry[i], request.region, request.chunk, request.block) then
          return true;
        end;
      end;
    end;
  end;
  for p : pc_t do
    for i : 0..FIFO_DEPTH-1 do
      if i < channel[p].count then
        if is_user(channel[p].entry[i]) & !frozen_read(channel[p].entry[i])
           & !channel[p].entry[i].old
           & channel[p].entry[i].lane = request.lane
           & channel[p].entry[i].seq < request.seq
           & same_block(channel[p].entry[i], request.region, request.chunk, request.block) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- After a write to a block at a place, a queued read of that block at the
-- same place is current only if the place now holds the block's data. A
-- read keeps its flag while its place is not written, so it may return data
-- that was current at any time after it was routed.
procedure refresh_reads(r : region_t; c : chunk_t; b : block_t; place : place_t);
begin
  for k : ctl_t do
    for i : 0..STAGE_DEPTH-1 do
      if i < staging[k].count then
        if staging[k].entry[i].kind = USER_READ & staging[k].entry[i].place = place
           & same_block(staging[k].entry[i], r, c, b) then
          staging[k].entry[i].current := memory[place][c][b] = truth[r][c][b];
        end;
      end;
    end;
  end;
  for p : pc_t do
    for i : 0..FIFO_DEPTH-1 do
      if i < channel[p].count then
        if channel[p].entry[i].kind = USER_READ & channel[p].entry[i].place = place
           & same_block(channel[p].entry[i], r, c, b) then
          channel[p].entry[i].current := memory[place][c][b] = truth[r][c][b];
        end;
      end;
    end;
  end;
end;

-- copy engine

function lines_in_use() : 0..REGIONS*CHUNKS*BLOCKS;
var n : 0..REGIONS*CHUNKS*BLOCKS;
begin
  n := 0;
  for r : region_t do
    for c : chunk_t do
      for b : block_t do
        if copy[r][c][b].state = READ | copy[r][c][b].state = BUFFER then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function beats_in_flight() : boolean;
begin
  return (exists r : region_t do exists c : chunk_t do exists b : block_t do
            exists e : epoch_t do !isundefined(beats[r][c][b][e]) end
          end end end)
         | (exists e : epoch_t do exists s : 0..1 do old_beats[e][s] != 0 end end);
end;

function copy_read_outstanding() : boolean;
begin
  return exists r : region_t do exists c : chunk_t do exists b : block_t do
    copy[r][c][b].state = READ
  end end end;
end;

-- The memory side counts the copy requests that the controllers have taken
-- and not completed. A channel holds the requests of one pc in its FIFO and
-- its controller, and after rst_fab_n only those that the controller took.
-- With FAB_WAIT = 2 a copy read completes only once its beats are in.
function memory_copy_count_zero() : boolean;
begin
  for p : pc_t do
    for i : 0..FIFO_DEPTH-1 do
      if i < channel[p].count then
        if !is_user(channel[p].entry[i]) then
          return false;
        end;
      end;
    end;
  end;
  if FAB_WAIT = 2 then
    for e : epoch_t do
      if old_beats[e][0] != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

function stale_beats() : boolean;
begin
  return exists r : region_t do exists c : chunk_t do exists b : block_t do
    !isundefined(beats[r][c][b][1 - epoch])
  end end end;
end;

-- the copy writes of one migration leave in chunk order
function earlier_chunks_written(r : region_t; c : chunk_t) : boolean;
begin
  for e : chunk_t do
    if e < c & e >= tracker[r].completed then
      for b : block_t do
        if copy[r][e][b].state = IDLE | copy[r][e][b].state = READ | copy[r][e][b].state = BUFFER then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- reads in chunk order: the next unread block of the last started chunk
function next_read_block(r : region_t) : 0..BLOCKS;
begin
  if tracker[r].started = tracker[r].completed then
    return BLOCKS;
  end;
  for b : block_t do
    if copy[r][tracker[r].started - 1][b].state = IDLE then
      return b;
    end;
  end;
  return BLOCKS;
end;

procedure issue_copy_read(r : region_t; c : chunk_t; b : block_t);
var request : request_t;
begin
  undefine request;
  request.kind := COPY_READ;
  request.region := r;
  request.chunk := c;
  request.block := b;
  request.place := hashed_place(r);
  request.epoch := epoch;
  request.old := false;
  staging_push(pc_ctl(source_pc(r)), request);
  copy[r][c][b].state := READ;
end;

-- chunk d moves to the new place
procedure commit_chunk(r : region_t);
var c : chunk_t;
begin
  c := tracker[r].completed;
  for b : block_t do
    if STRICT_ROUTE = 1 then
      assert memory[frame_place(tracker[r].target)][c][b] = truth[r][c][b]
        "chunk committed before the new place holds its data";
    end;
    owner[r][c][b] := frame_place(tracker[r].target);
    undefine copy[r][c][b].data;
    copy[r][c][b].state := IDLE;
  end;
  tracker[r].completed := tracker[r].completed + 1;
  tracker[r].write_count := 0;
end;

-- role rule for a new target
function target_allowed(r : region_t; t : pc_t) : boolean;
begin
  if pc_ctl(t) = pc_ctl(source_pc(r)) | frame_used[t] then
    return false;
  end;
  if ROLE_RULE >= 1 then
    for o : region_t do
      if tracker[o].state = COPYING then
        if tracker[o].target = t | source_pc(o) = t | tracker[o].target = source_pc(r) then
          return false;
        end;
      end;
    end;
  end;
  if ROLE_RULE >= 2 then
    if copy_outstanding[t] != 0 then
      return false;
    end;
  end;
  return true;
end;

function all_done() : boolean;
begin
  for l : lane_t do
    if issued[l] < requests_of(l) then
      return false;
    end;
  end;
  for k : ctl_t do
    if staging[k].count != 0 then
      return false;
    end;
  end;
  for p : pc_t do
    if channel[p].count != 0 | copy_completions[p] != 0 then
      return false;
    end;
  end;
  for r : region_t do
    if tracker[r].state != RETIRED then
      return false;
    end;
  end;
  return !fab_waiting & !beats_in_flight();
end;

startstate "reset"
begin
  undefine staging;
  undefine channel;
  undefine beats;
  undefine copy;
  for l : lane_t do
    issued[l] := 0;
  end;
  for k : ctl_t do
    staging[k].count := 0;
  end;
  for p : pc_t do
    channel[p].count := 0;
    copy_completions[p] := 0;
    copy_outstanding[p] := 0;
    frame_used[p] := false;
  end;
  for r : region_t do
    undefine tracker[r];
    tracker[r].state := WAITING;
    table[r].valid := false;
    undefine table[r].pc;
    for c : chunk_t do
      for b : block_t do
        copy[r][c][b].state := IDLE;
        truth[r][c][b] := 0;
        owner[r][c][b] := hashed_place(r);
      end;
    end;
  end;
  for place : place_t do
    for c : chunk_t do
      for b : block_t do
        if place < REGIONS then
          memory[place][c][b] := 0;
        else
          memory[place][c][b] := 1;
        end;
      end;
    end;
  end;
  if START_COPYING = 1 then
    tracker[0].state := COPYING;
    tracker[0].target := 1;
    tracker[0].started := 0;
    tracker[0].completed := 0;
    tracker[0].write_count := 0;
    frame_used[1] := true;
  end;
  epoch := START_EPOCH;
  for e : epoch_t do
    for n : 0..1 do
      old_beats[e][n] := 0;
    end;
  end;
  resets_left := MAX_RESETS;
  fab_resets_left := MAX_FAB_RESETS;
  fab_waiting := false;
  fab_reset_seen := false;
end;

-- a lane's next request, routed at I3 by s and d into the staging queue
ruleset l : lane_t; write : boolean; r : region_t; c : chunk_t; bl : block_t do
  rule "lane routes request"
    issued[l] < requests_of(l)
    & route(r, c, write) != REGIONS + PCS
    & staging_room(pc_ctl(place_pc(route(r, c, write))))
  ==>
  var request : request_t;
  begin
    undefine request;
    issued[l] := issued[l] + 1;
    if write then
      request.kind := USER_WRITE;
      request.data := 2 + l * REQUESTS + issued[l] - 1;
    else
      request.kind := USER_READ;
      request.current := true;
    end;
    request.region := r;
    request.chunk := c;
    request.block := bl;
    request.lane := l;
    request.seq := issued[l];
    request.old := false;
    request.place := route(r, c, write);
    assert request.place = owner[r][c][bl] "user request routed to a place not holding the current data";
    staging_push(pc_ctl(place_pc(request.place)), request);
  end;
end;

-- staging queue head into the egress FIFO
ruleset k : ctl_t do
  rule "staging to FIFO"
    staging[k].count > 0
    & channel[place_pc(staging[k].entry[0].place)].count < FIFO_DEPTH
  ==>
  var request : request_t;
  var p : pc_t;
  begin
    request := staging[k].entry[0];
    p := place_pc(request.place);
    channel_push(p, request);
    if !is_user(request) then
      copy_outstanding[p] := copy_outstanding[p] + 1;
    end;
    staging_pop(k);
  end;
end;

-- the controller serves the pc's oldest request
ruleset p : pc_t do
  rule "controller serves"
    channel[p].count > 0 & !channel[p].entry[0].old
  ==>
  var request : request_t;
  begin
    request := channel[p].entry[0];
    channel_pop(p);
    switch request.kind
    case USER_READ:
      assert !earlier_pending(request) "lane order broken on one block";
      if request.place = owner[request.region][request.chunk][request.block] then
        assert memory[request.place][request.chunk][request.block] = truth[request.region][request.chunk][request.block]
          "read returned stale data";
      else
        assert request.current "read returned stale data";
      end;
    case USER_WRITE:
      assert request.place = owner[request.region][request.chunk][request.block]
        "user request served by a place not holding the current data";
      assert !earlier_pending(request) "lane order broken on one block";
      memory[request.place][request.chunk][request.block] := request.data;
      truth[request.region][request.chunk][request.block] := request.data;
      refresh_reads(request.region, request.chunk, request.block, request.place);
    case COPY_READ:
      -- a beat of the same line and epoch bit from two resets back is
      -- delivered first (only without the drain assumption)
      if isundefined(beats[request.region][request.chunk][request.block][request.epoch]) then
        beats[request.region][request.chunk][request.block][request.epoch] :=
          memory[request.place][request.chunk][request.block];
      end;
      copy_completions[p] := copy_completions[p] + 1;
    case COPY_WRITE:
      memory[request.place][request.chunk][request.block] := request.data;
      refresh_reads(request.region, request.chunk, request.block, request.place);
      if STRICT_ROUTE = 1 then
        assert copy[request.region][request.chunk][request.block].state = WRITE
          "copy write served for a block not waiting for it";
      end;
      if copy[request.region][request.chunk][request.block].state = WRITE then
        copy[request.region][request.chunk][request.block].state := WRITTEN;
      end;
      copy_completions[p] := copy_completions[p] + 1;
    end;
  end;

  -- A request taken before rst_fab_n is served without the checks of the
  -- address map it was routed by. A copy write among them has lost its data
  -- and writes 1, a value that no user write carries.
  rule "controller serves a request from before rst_fab_n"
    channel[p].count > 0 & channel[p].entry[0].old
  ==>
  var request : request_t;
  begin
    request := channel[p].entry[0];
    channel_pop(p);
    switch request.kind
    case USER_READ:
    case USER_WRITE:
      memory[request.place][request.chunk][request.block] := request.data;
      if request.place = owner[request.region][request.chunk][request.block] then
        truth[request.region][request.chunk][request.block] := request.data;
      end;
      refresh_reads(request.region, request.chunk, request.block, request.place);
    case COPY_READ:
      old_beats[request.epoch][0] := old_beats[request.epoch][0] + 1;
      copy_completions[p] := copy_completions[p] + 1;
    case COPY_WRITE:
      memory[request.place][request.chunk][request.block] := 1;
      refresh_reads(request.region, request.chunk, request.block, request.place);
      copy_completions[p] := copy_completions[p] + 1;
    end;
  end;
end;

-- completions
ruleset p : pc_t do
  rule "copy completion"
    copy_completions[p] > 0
  ==>
  var found : boolean;
  var c : chunk_t;
  begin
    copy_completions[p] := copy_completions[p] - 1;

    -- the fabric side's count stops at 0, which only a completion of a
    -- request from before rst_fab_n may reach, and with the wait only
    -- while it lasts
    if copy_outstanding[p] = 0 then
      assert fab_reset_seen & (FAB_WAIT = 0 | fab_waiting)
        "copy completion with no copy request outstanding";
    else
      copy_outstanding[p] := copy_outstanding[p] - 1;
    end;

    -- counted by the destination pc
    if STRICT_ROUTE = 1 then
      for r : region_t do
        if tracker[r].state = COPYING & tracker[r].target = p then
          assert tracker[r].completed < CHUNKS "copy completion after the last chunk";
          c := tracker[r].completed;
          found := false;
          for b : block_t do
            if !found & copy[r][c][b].state = WRITTEN then
              copy[r][c][b].state := COUNTED;
              found := true;
            end;
          end;
          assert found "copy completion counted for a copy write not yet served";
          tracker[r].write_count := tracker[r].write_count + 1;
          if tracker[r].write_count = BLOCKS then
            commit_chunk(r);
          end;
        end;
      end;
    end;
  end;
end;

-- the weaker rule: chunk d moves once all its copy writes are queued
ruleset r : region_t do
  rule "chunk queued (weak rule)"
    STRICT_ROUTE = 0
    & tracker[r].state = COPYING
    & tracker[r].completed < tracker[r].started
    & forall b : block_t do
        copy[r][tracker[r].completed][b].state = WRITE
        | copy[r][tracker[r].completed][b].state = WRITTEN
      end
  ==>
  begin
    commit_chunk(r);
  end;
end;

-- migration controller
ruleset r : region_t; t : pc_t do
  rule "migration starts"
    tracker[r].state = WAITING & !fab_waiting & target_allowed(r, t)
  ==>
  begin
    tracker[r].state := COPYING;
    tracker[r].target := t;
    tracker[r].started := 0;
    tracker[r].completed := 0;
    tracker[r].write_count := 0;
    frame_used[t] := true;
  end;
end;

-- copy engine: start chunk s with its first read
ruleset r : region_t do
  rule "copy starts chunk"
    tracker[r].state = COPYING
    & tracker[r].started < CHUNKS
    & tracker[r].started - tracker[r].completed < MAX_IN_FLIGHT
    & (READ_IN_ORDER = 1 -> next_read_block(r) = BLOCKS)
    & lines_in_use() < LINES
    & staging_room(pc_ctl(source_pc(r)))
  ==>
  begin
    issue_copy_read(r, tracker[r].started, 0);
    tracker[r].started := tracker[r].started + 1;
  end;

  rule "copy read"
    READ_IN_ORDER = 1
    & tracker[r].state = COPYING
    & tracker[r].completed < tracker[r].started
    & next_read_block(r) < BLOCKS
    & lines_in_use() < LINES
    & staging_room(pc_ctl(source_pc(r)))
  ==>
  begin
    issue_copy_read(r, tracker[r].started - 1, next_read_block(r));
  end;
end;

ruleset r : region_t; c : chunk_t; b : block_t do
  rule "copy read, any order"
    READ_IN_ORDER = 0
    & tracker[r].state = COPYING
    & c >= tracker[r].completed & c < tracker[r].started
    & copy[r][c][b].state = IDLE
    & lines_in_use() < LINES
    & staging_room(pc_ctl(source_pc(r)))
  ==>
  begin
    issue_copy_read(r, c, b);
  end;

  rule "copy write"
    tracker[r].state = COPYING
    & copy[r][c][b].state = BUFFER
    & earlier_chunks_written(r, c)
    & staging_room(pc_ctl(tracker[r].target))
  ==>
  var request : request_t;
  begin
    undefine request;
    request.kind := COPY_WRITE;
    request.region := r;
    request.chunk := c;
    request.block := b;
    request.place := frame_place(tracker[r].target);
    request.data := copy[r][c][b].data;
    request.old := false;
    staging_push(pc_ctl(tracker[r].target), request);
    copy[r][c][b].state := WRITE;
    undefine copy[r][c][b].data;
  end;
end;

-- cprd: a beat of the current epoch must find its read outstanding
ruleset r : region_t; c : chunk_t; b : block_t; e : epoch_t do
  rule "cprd beat arrives"
    !isundefined(beats[r][c][b][e])
  ==>
  begin
    if e = epoch then
      if copy[r][c][b].state = READ then
        copy[r][c][b].state := BUFFER;
        copy[r][c][b].data := beats[r][c][b][e];
      else
        assert NOC_DRAIN = 0 "cprd beat for a line with no read outstanding";
      end;
    end;
    undefine beats[r][c][b][e];
  end;
end;

-- retirement: the way is written and the entry freed
ruleset r : region_t do
  rule "migration retires"
    tracker[r].state = COPYING & tracker[r].completed = CHUNKS
  ==>
  begin
    table[r].valid := true;
    table[r].pc := tracker[r].target;
    tracker[r].state := RETIRED;
    undefine tracker[r].started;
    undefine tracker[r].completed;
    undefine tracker[r].write_count;
  end;
end;

-- rst_mc_n, with the whole handshake as one step
rule "rst_mc_n"
  resets_left > 0
  & (NOC_DRAIN = 1 -> !stale_beats() & old_beats[0][1] = 0 & old_beats[1][1] = 0)
==>
var kept : stage_count_t;
begin
  -- staging queues keep user requests only
  for k : ctl_t do
    kept := 0;
    for i : 0..STAGE_DEPTH-1 do
      if i < staging[k].count then
        if is_user(staging[k].entry[i]) then
          staging[k].entry[kept] := staging[k].entry[i];
          kept := kept + 1;
        end;
      end;
    end;
    for i : 0..STAGE_DEPTH-1 do
      if i >= kept then
        undefine staging[k].entry[i];
      end;
    end;
    staging[k].count := kept;
  end;

  -- FIFOs and controllers lose everything, completions and counts restart
  for p : pc_t do
    undefine channel[p].entry;
    channel[p].count := 0;
    copy_completions[p] := 0;
    copy_outstanding[p] := 0;
  end;

  -- chunks in progress dropped, s back to d, new epoch
  for r : region_t do
    if tracker[r].state = COPYING then
      tracker[r].started := tracker[r].completed;
      tracker[r].write_count := 0;
    end;
    for c : chunk_t do
      for b : block_t do
        copy[r][c][b].state := IDLE;
        undefine copy[r][c][b].data;
      end;
    end;
  end;
  epoch := 1 - epoch;
  for e : epoch_t do
    old_beats[e][1] := old_beats[e][0];
    old_beats[e][0] := 0;
  end;
  resets_left := resets_left - 1;
end;

rule "no further rst_mc_n"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- rst_fab_n, with the whole handshake as one step. A channel keeps the
-- requests that its controller has taken, which are the oldest, and loses
-- those still in the FIFO. Bit p of kept keeps channel p (PCS is at most 3).
ruleset kept : 0..7 do
  rule "rst_fab_n"
    fab_resets_left > 0
  ==>
  var mask : 0..7;
  var keep : boolean;
  begin
    -- staging queues, tracker, table, free frames and copy engine
    undefine staging;
    for k : ctl_t do
      staging[k].count := 0;
    end;
    for r : region_t do
      undefine tracker[r];
      tracker[r].state := WAITING;
      table[r].valid := false;
      undefine table[r].pc;
      for c : chunk_t do
        for b : block_t do
          copy[r][c][b].state := IDLE;
          undefine copy[r][c][b].data;
          owner[r][c][b] := hashed_place(r);
          truth[r][c][b] := memory[hashed_place(r)][c][b];
        end;
      end;
    end;

    -- FIFOs emptied, completions dropped, fabric counts cleared
    mask := kept;
    for p : pc_t do
      keep := mask % 2 = 1;
      mask := mask / 2;
      if keep then
        for i : 0..FIFO_DEPTH-1 do
          if i < channel[p].count then
            channel[p].entry[i].old := true;
          end;
        end;
      else
        undefine channel[p].entry;
        channel[p].count := 0;
      end;
      copy_completions[p] := 0;
      copy_outstanding[p] := 0;
      frame_used[p] := false;
    end;

    -- the NoC's side of the copy ports is reset with the fabric
    undefine beats;
    for e : epoch_t do
      for n : 0..1 do
        old_beats[e][n] := 0;
      end;
    end;

    if KEEP_EPOCH = 0 then
      epoch := 0;
    end;
    fab_waiting := FAB_WAIT != 0;
    fab_reset_seen := true;
    fab_resets_left := fab_resets_left - 1;
  end;
end;

rule "no further rst_fab_n"
  fab_resets_left > 0
==>
begin
  fab_resets_left := 0;
end;

-- The wait ends once the count is 0 and the last completion has reached
-- the fabric side's counts, which the count's own crossing guarantees.
rule "wait after rst_fab_n ends"
  fab_waiting
  & memory_copy_count_zero()
  & forall p : pc_t do copy_completions[p] = 0 end
==>
begin
  fab_waiting := false;
end;

-- cprd: a beat of a read from before rst_fab_n can be taken by any line
-- that has a read outstanding
ruleset e : epoch_t; n : 0..1 do
  rule "old cprd beat arrives"
    old_beats[e][n] > 0
  ==>
  begin
    assert !(e = epoch & copy_read_outstanding())
      "cprd beat of a copy read from before rst_fab_n taken for a new read";
    old_beats[e][n] := old_beats[e][n] - 1;
  end;
end;

invariant "quiet state has every block at its routed place"
  all_done() ->
    forall r : region_t do forall c : chunk_t do forall b : block_t do
      route(r, c, true) = owner[r][c][b]
      & memory[owner[r][c][b]][c][b] = truth[r][c][b]
    end end end;

-- Without rst_mc_n every step moves a request, a beat or a copy on, and
-- rst_mc_n is bounded, so the state graph has no cycle. A state with no
-- step left is then the only way to lose progress, and the checker's
-- deadlock detection reports it unless it is the quiet final state.
rule "all finished"
  resets_left = 0 & fab_resets_left = 0 & all_done()
==>
begin
end;

cover "migration held back by a copy request taken before rst_fab_n"
  MAX_FAB_RESETS > 0 -> fab_waiting & !memory_copy_count_zero()
                        & exists r : region_t do tracker[r].state = WAITING end;

cover "cprd beat of a read from before rst_fab_n outlives rst_mc_n"
  MAX_FAB_RESETS > 0 -> old_beats[0][1] + old_beats[1][1] > 0;

cover "user data at the new place kept across rst_mc_n"
  epoch = 1 & tracker[0].state = COPYING & tracker[0].completed > 0
  & exists b : block_t do
      truth[0][0][b] >= 2
      & owner[0][0][b] = frame_place(tracker[0].target)
      & memory[frame_place(tracker[0].target)][0][b] = truth[0][0][b]
    end;
