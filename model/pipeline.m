-- Mastic-ILV lane pipeline against one migration, cycle by cycle.
--
-- Checks: a write written into the old place's staging queue is ahead of
-- the first copy read of its chunk (no write passes a chunk flip on the
-- old side), a request written into the new place's queue comes after its
-- chunk's completed pointer has passed, a request that read the table
-- before the retirement write is never routed by the hashed place once the
-- entry is freed, and progress (from every state the requests, the copy
-- and the retirement can all finish). A read of a started chunk goes to
-- the old place, and a write that waits steps into its lane's side buffer,
-- which is routed like I3 and goes into I4 ahead of it. A chunk stands for
-- one 256 B block, so a request for the buffer's chunk stays behind it.
--
-- Leaves out: the data and the copy writes (migration.m has them), the
-- two-entry skid buffer (I0 is one register), the egress FIFOs and
-- controllers behind the staging queues (a queue head leaves in any cycle
-- the environment chooses), completions (d moves in any cycle after its
-- chunk's copy read has left the old queue), rst_mc_n and rst_fab_n, the
-- hash and the sampler. One region of 2 chunks is copied and every request
-- is for it. Table writes to other sets come from the AHB port, one in a
-- run. The copy-start wait is 2 cycles instead of 32, and staging queues
-- hold 2.
--
-- Configurations (the Makefile sets the constants below for each):
--   main      first copy read written one cycle after s moves, stale bit
--             in each request set by every table write, side buffer, every
--             request a write.
--   reads     main, with lane 0 sending a write and then a read and lane 1
--             two reads.
--   sameedge  first copy read written in the cycle s moves. Must fail.
--   oldwrite  writes of a started chunk to the old place. Must fail.
--   genwrap   1-bit table generation alone. Must fail.
-- FREE_RULE 1 (1-bit generation, table writes wait while an older
-- generation is in I2..I3) is not in make model, to stay within five
-- minutes. Run alone, before reads and the side buffer were modelled, it
-- found no error in 520,551 states (146 s). SIDE 0 (a waiting write
-- stalls I3) and PROGRESS 0 (no liveness property) are not used by make
-- model.
--
-- make model, rumur 2025.02.02, 2 threads (failing ones on 1 thread):
--   see the model checking section of the specification

const
  CHUNKS : 2;
  LANES : 2;
  REQUESTS : 2;
  QUEUE_DEPTH : 2;
  WAIT_MAX : 2;
  AHB_WRITES : 1;

  -- cycles after the one in which s moves until its first copy read is
  -- offered to the queue
  COPY_DELAY : 1;

  -- a request for a chunk with d <= c < s
  -- 0: every request waits at I3
  -- 1: a read goes to the old place, a write waits
  -- 2: a write goes to the old place as well
  STARTED_ROUTE : 1;

  -- 1: a waiting write steps from I3 into its lane's side buffer
  SIDE : 1;

  -- 1: lane 0 sends a write and then a read, lane 1 sends two reads
  -- 2: every request is a write
  KINDS : 2;

  -- 0: leave out the liveness property, to keep a larger run in time
  PROGRESS : 1;

  -- how the entry knows that no request in I2..I3 read the table before
  -- the retirement write
  -- 2: a stale bit in each request, set by every table write
  -- 1: a 1-bit generation, and a table write starts only when every
  --    request in I2..I3 carries the current generation
  -- 0: a 1-bit generation alone
  FREE_RULE : 2;

type
  chunk_t : 0..CHUNKS-1;
  pointer_t : 0..CHUNKS;
  lane_t : 0..LANES-1;
  issued_t : 0..REQUESTS;
  stage_t : 0..4;
  place_t : enum { OLD, NEW };
  choice_t : 0..CHUNKS;
  queue_count_t : 0..QUEUE_DEPTH;

  request_t : record
    chunk : chunk_t;
    write : boolean;
    generation : 0..1;
    stale : boolean;
    hit : boolean;
    place : place_t;
  end;

  queue_entry_t : record
    copy : boolean;
    chunk : chunk_t;
  end;

  entry_state_t : enum { COPYING, TABLE_READ, TABLE_WRITE, DRAINING, FREE };
  table_write_t : enum { NONE, AHB_READ, AHB_WRITE };

var
  issued : array [lane_t] of issued_t;
  stage : array [lane_t] of array [stage_t] of request_t;
  side : array [lane_t] of request_t;

  queue : array [place_t] of record
    count : queue_count_t;
    entry : array [0..QUEUE_DEPTH-1] of queue_entry_t;
  end;

  -- tracker entry and table way of the region
  entry_state : entry_state_t;
  started : pointer_t;
  completed : pointer_t;
  mapped : boolean;
  generation : 0..1;
  ahb : table_write_t;
  ahb_left : 0..AHB_WRITES;

  -- copy engine
  wait_count : 0..WAIT_MAX;
  copy_pending : boolean;
  copy_chunk : chunk_t;
  copy_delay : 0..COPY_DELAY;

  -- first copy read of each chunk written into the old queue, and served
  read_queued : array [chunk_t] of boolean;
  read_served : array [chunk_t] of boolean;

function occupied(l : lane_t; k : stage_t) : boolean;
begin
  return !isundefined(stage[l][k].chunk);
end;

function fixed_write(l : lane_t; n : issued_t) : boolean;
begin
  return KINDS = 2 | (l = 0 & n = 0);
end;

function side_occupied(l : lane_t) : boolean;
begin
  return !isundefined(side[l].chunk);
end;

-- a table write has the table in this cycle, so lookups at I1 stall
function table_busy() : boolean;
begin
  return entry_state = TABLE_READ | entry_state = TABLE_WRITE | ahb != NONE;
end;

-- I1 reads the table in this cycle and stalls while a write holds it, so
-- only I2 and I3 can hold a request that read before a write
function older_generation_in_flight() : boolean;
begin
  if FREE_RULE = 2 then
    return exists l : lane_t do
      (exists k : 2..3 do occupied(l, k) & stage[l][k].stale end)
      | (side_occupied(l) & side[l].stale)
    end;
  end;
  return exists l : lane_t do
    (exists k : 2..3 do occupied(l, k) & stage[l][k].generation != generation end)
    | (side_occupied(l) & side[l].generation != generation)
  end;
end;

function holds_chunk(c : chunk_t) : boolean;
begin
  return exists l : lane_t do exists k : 0..3 do
    occupied(l, k) & stage[l][k].chunk = c
  end end;
end;

-- routing at I3 with the pointers of this cycle, false for a stall
function route(request : request_t; var place : place_t) : boolean;
begin
  if entry_state != FREE then
    if request.chunk >= started then
      place := OLD;
    elsif request.chunk >= completed then
      if STARTED_ROUTE = 2 | (STARTED_ROUTE = 1 & !request.write) then
        place := OLD;
      else
        return false;
      end;
    else
      place := NEW;
    end;
  elsif request.hit then
    place := NEW;
  else
    assert !mapped "request that read the old table routed by the hashed place after the entry was freed";
    place := OLD;
  end;
  return true;
end;

procedure queue_push(p : place_t; copy : boolean; write : boolean; c : chunk_t);
begin
  if p = OLD & !copy & write then
    assert !read_queued[c] "write written into the old queue behind the copy read of its chunk";
  end;
  if p = NEW & !copy then
    assert c < completed "request written into the new queue before its chunk completed";
  end;
  queue[p].entry[queue[p].count].copy := copy;
  queue[p].entry[queue[p].count].chunk := c;
  queue[p].count := queue[p].count + 1;
end;

procedure queue_pop(p : place_t);
begin
  if queue[p].entry[0].copy then
    read_served[queue[p].entry[0].chunk] := true;
  end;
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue[p].count then
      queue[p].entry[i] := queue[p].entry[i + 1];
    end;
  end;
  queue[p].count := queue[p].count - 1;
  undefine queue[p].entry[queue[p].count];
end;

function all_done() : boolean;
begin
  return (forall l : lane_t do
            issued[l] = REQUESTS & !side_occupied(l) & forall k : stage_t do !occupied(l, k) end
          end)
         & queue[OLD].count = 0 & queue[NEW].count = 0
         & entry_state = FREE & ahb = NONE & !copy_pending;
end;

startstate "reset"
begin
  undefine stage;
  undefine side;
  undefine queue;
  for l : lane_t do
    issued[l] := 0;
  end;
  for p : place_t do
    queue[p].count := 0;
  end;
  entry_state := COPYING;
  started := 0;
  completed := 0;
  mapped := false;
  generation := 0;
  ahb := NONE;
  ahb_left := AHB_WRITES;
  wait_count := 0;
  copy_pending := false;
  undefine copy_chunk;
  copy_delay := 0;
  for c : chunk_t do
    read_queued[c] := false;
    read_served[c] := false;
  end;
end;

-- One clk_fab cycle. The environment chooses each lane's new request (a
-- chunk, or CHUNKS for none), which queue heads leave, whether the copy
-- engine has a line for a new chunk, whether the oldest started chunk's
-- copy writes have all completed, and whether the AHB port writes the
-- table.
ruleset in0 : choice_t; in1 : choice_t; serve_old : boolean; serve_new : boolean;
        copy_ready : boolean; chunk_done : boolean; ahb_start : boolean do
  rule "clk_fab"
    (in0 = CHUNKS | issued[0] < REQUESTS)
    & (in1 = CHUNKS | issued[1] < REQUESTS)
    & (!serve_old | queue[OLD].count > 0)
    & (!serve_new | queue[NEW].count > 0)
    & (!chunk_done | (completed < started & read_served[completed]))
    & (!ahb_start | (ahb = NONE & ahb_left > 0 & entry_state != TABLE_READ & entry_state != TABLE_WRITE
                     & (FREE_RULE = 1 -> !older_generation_in_flight())))
  ==>
  var refused : array [place_t] of boolean;
  var moves : array [lane_t] of array [stage_t] of boolean;
  var place : place_t;
  var routed : boolean;
  var next_stage : array [lane_t] of array [stage_t] of request_t;
  var next_side : array [lane_t] of request_t;
  var side_go : boolean;
  var blocked : boolean;
  var start_chunk : boolean;
  var input : choice_t;
  var table_written : boolean;
  begin
    table_written := false;
    -- queue heads leave
    if serve_old then
      queue_pop(OLD);
    end;
    if serve_new then
      queue_pop(NEW);
    end;

    -- staging queue writes: lane 0, lane 1, copy; none passes a refused one
    refused[OLD] := false;
    refused[NEW] := false;
    for l : lane_t do
      moves[l][4] := true;
      if occupied(l, 4) then
        place := stage[l][4].place;
        if !refused[place] & queue[place].count < QUEUE_DEPTH then
          queue_push(place, false, stage[l][4].write, stage[l][4].chunk);
        else
          refused[place] := true;
          moves[l][4] := false;
        end;
      end;
    end;
    if copy_pending & copy_delay = 0 then
      if !refused[OLD] & queue[OLD].count < QUEUE_DEPTH then
        queue_push(OLD, true, false, copy_chunk);
        read_queued[copy_chunk] := true;
        copy_pending := false;
        undefine copy_chunk;
      end;
    end;

    -- each lane, from I4 back to I0: a stage moves if the next one does
    for l : lane_t do
      undefine next_stage[l];
      undefine next_side[l];

      -- I4
      if moves[l][4] then
        undefine next_stage[l][4];
      else
        next_stage[l][4] := stage[l][4];
      end;

      -- side buffer: routed like I3, and into I4 ahead of I3
      side_go := false;
      if side_occupied(l) then
        routed := route(side[l], place);
        if routed & moves[l][4] then
          next_stage[l][4] := side[l];
          next_stage[l][4].place := place;
          side_go := true;
        else
          next_side[l] := side[l];
        end;
      end;

      -- I3: route by s and d, behind the side buffer on its chunk
      moves[l][3] := true;
      if occupied(l, 3) then
        routed := route(stage[l][3], place);
        blocked := side_occupied(l) & side[l].chunk = stage[l][3].chunk;
        if routed & !blocked & !side_go & moves[l][4] then
          next_stage[l][4] := stage[l][3];
          next_stage[l][4].place := place;
        elsif !routed & SIDE = 1 & !side_occupied(l) then
          next_side[l] := stage[l][3];
        else
          next_stage[l][3] := stage[l][3];
          moves[l][3] := false;
        end;
      end;

      -- I2: compare the ways
      moves[l][2] := true;
      if occupied(l, 2) then
        if moves[l][3] then
          next_stage[l][3] := stage[l][2];
        else
          next_stage[l][2] := stage[l][2];
          moves[l][2] := false;
        end;
      end;

      -- I1: read the table set, stalled while a table write holds it
      moves[l][1] := true;
      if occupied(l, 1) then
        if moves[l][2] & !table_busy() then
          next_stage[l][2] := stage[l][1];
          next_stage[l][2].hit := mapped;
          if FREE_RULE = 2 then
            next_stage[l][2].stale := false;
          else
            next_stage[l][2].generation := generation;
          end;
        else
          next_stage[l][1] := stage[l][1];
          moves[l][1] := false;
        end;
      end;

      -- I0: decode, and accept a new request when it moves on
      moves[l][0] := true;
      if occupied(l, 0) then
        if moves[l][1] then
          next_stage[l][1] := stage[l][0];
        else
          next_stage[l][0] := stage[l][0];
          moves[l][0] := false;
        end;
      end;
      if l = 0 then
        input := in0;
      else
        input := in1;
      end;
      if input != CHUNKS & moves[l][0] then
        next_stage[l][0].chunk := input;
        next_stage[l][0].write := fixed_write(l, issued[l]);
        issued[l] := issued[l] + 1;
      end;
    end;

    -- copy engine: start chunk s, waiting up to WAIT_MAX cycles while a
    -- lane holds a request for it in I0..I3
    start_chunk := false;
    if copy_ready & entry_state = COPYING & started < CHUNKS & !copy_pending then
      if holds_chunk(started) & wait_count < WAIT_MAX then
        wait_count := wait_count + 1;
      else
        start_chunk := true;
        wait_count := 0;
      end;
    end;
    if copy_pending & copy_delay > 0 then
      copy_delay := copy_delay - 1;
    end;
    if start_chunk then
      copy_pending := true;
      copy_chunk := started;
      copy_delay := COPY_DELAY;
      if COPY_DELAY = 0 & !refused[OLD] & queue[OLD].count < QUEUE_DEPTH then
        queue_push(OLD, true, false, copy_chunk);
        read_queued[copy_chunk] := true;
        copy_pending := false;
        undefine copy_chunk;
      elsif COPY_DELAY > 0 then
        copy_delay := COPY_DELAY - 1;
      end;
    end;

    -- table writes: retirement and AHB, two cycles each
    if ahb = AHB_WRITE then
      ahb := NONE;
      table_written := true;
      if FREE_RULE != 2 then
        generation := 1 - generation;
      end;
    elsif ahb = AHB_READ then
      ahb := AHB_WRITE;
    end;
    if ahb_start then
      ahb := AHB_READ;
      ahb_left := ahb_left - 1;
    end;
    switch entry_state
    case COPYING:
      if completed = CHUNKS & ahb = NONE
         & (FREE_RULE = 1 -> !older_generation_in_flight()) then
        entry_state := TABLE_READ;
      end;
    case TABLE_READ:
      entry_state := TABLE_WRITE;
    case TABLE_WRITE:
      mapped := true;
      table_written := true;
      if FREE_RULE != 2 then
        generation := 1 - generation;
      end;
      entry_state := DRAINING;
    case DRAINING:
      if !older_generation_in_flight() then
        entry_state := FREE;
      end;
    else
    end;

    -- a table write ends: I1 stalled during it, so every request now in
    -- I2..I3 read the table before it
    if table_written & FREE_RULE = 2 then
      for l : lane_t do
        for k : 2..3 do
          if !isundefined(next_stage[l][k].chunk) then
            next_stage[l][k].stale := true;
          end;
        end;
        if !isundefined(next_side[l].chunk) then
          next_side[l].stale := true;
        end;
      end;
    end;

    -- pointers move at the end of the cycle
    if start_chunk then
      started := started + 1;
    end;
    if chunk_done then
      completed := completed + 1;
    end;

    stage := next_stage;
    side := next_side;
  end;
end;

rule "all finished"
  all_done()
==>
begin
end;

liveness "requests, copy and retirement finish"
  PROGRESS = 0 | all_done();
