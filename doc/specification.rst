Mastic-ILV specification
========================

Mastic-ILV sits between the NoC and the four channel controllers of one HBM3
stack. It takes two request streams from the NoC, picks a pseudo-channel and a
bank group for each request with a programmable XOR hash, lets a remap table
move hot 2 MB regions to other pseudo-channels, and writes every request into
one of four egress FIFOs that cross into the memory clock. A copy engine moves
a region's data while requests keep flowing, and a conflict tracker keeps
every request on the right side of the copy. The block is one flat level,
``mastic_ilv``, in ASAP7, at 1.06 GHz on ``clk_fab`` and 800 MHz on
``clk_mc``.

The ports, formats and registers are in the interface description. This page
explains how the block works, derives its sizes and says what the models of
the migration protocol check.

Address map of a stack
----------------------

The stack has 32 pseudo-channels behind four controllers. Pseudo-channel
``pc`` belongs to controller ``pc[4:3]``, and the egress request carries
``pc[2:0]``. A request's address splits as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Use
   * - [39:21]
     - region
     - 2 MB unit of migration (19 bits).
   * - [28:21]
     - set
     - Remap table set (the low 8 region bits).
   * - [39:29]
     - tag
     - Remap table tag (the high 11 region bits).
   * - [20:12]
     - chunk
     - 4 KB unit of copying, 512 to a region.
   * - [11:8]
     - block
     - 256 B unit of a copy read or write, 16 to a chunk.
   * - [7:5]
     - beat
     - 32 B beat.

The hash has seven outputs. Output i is the parity of ``addr[39:8] & HASHi``.
There are four copies of ``ilv_hash``: one for each lane, one for the copy
engine's requests and one for the migration controller's source lookup.
Outputs 0 to 4 form ``pc`` and outputs 5 and 6 form ``bg``. Migration needs
masks that take the pseudo-channel from region bits only, so that a region
lives in one pseudo-channel. The migration controller refuses to start a
migration while any of ``HASH0`` to ``HASH4`` has a bit below bit 13 set
(an address bit below 21). The reset values meet that rule.

A migrated region lives whole in one 2 MB frame of one pseudo-channel. Frames
come from a free-frame list that software fills through ``FRAME_PUSH``.
Software keeps those frames apart from the locations that hashed traffic
uses. The block does not check this.

Remap table
-----------

The table has 256 sets of four ways. A way is 32 bits,
``{valid, tag[10:0], pc[4:0], frame[14:0]}``, and a set is one 128-bit word of
a ``fakeram_256x128``. There are two copies, one for each lane, so that both
lanes look up in every cycle. Every write goes to both copies in the same
cycle. The macros have no write mask, so updating one way is a read of the
set from copy 0 followed by a write of the whole set to both copies. Each of
the two cycles stalls the lookups of both lanes. A set read for the migration
controller, a ``TABLE_DATA`` read or a refused ``TABLE_DATA`` write stalls
them for one cycle.

The table serves one of these maintenance accesses at a time. The tracker's
retirement write goes first, then the migration controller's set read, then
an AHB ``TABLE_DATA`` access.

After ``rst_fab_n`` the table is swept to zero, one set a cycle in both
copies, 256 cycles. Ingress is not ready until the sweep ends.

Lane pipeline
-------------

A lane is one ingress port's path. It is in order except at the side buffer
described below, and a stall holds every stage behind it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I0
     - Accept into a two-entry skid buffer, decode the descriptor.
   * - I1
     - Hash (pseudo-channel and bank group), read the table set.
   * - I2
     - Compare the four ways' tags with the region's tag.
   * - I3
     - Compare the region with every tracker entry, and route by the pointers.
       A write that must wait steps aside into the side buffer.
   * - I4
     - Build the egress request.
   * - I5
     - Staging queue of the controller.
   * - I6
     - Write into the controller's egress FIFO macro, or wait while the
       pseudo-channel is full (see Egress FIFOs).

Accept to FIFO write takes seven ``clk_fab`` cycles without contention. A
request moves from I3 into an occupied I4 only when its staging queue has at
least two free entries, because the exact answer of the queue arrives too
late for the stall chain. This costs a cycle only when a queue is nearly
full.

A request is routed at I3. If no tracker entry holds its region, it goes to
the table's way on a hit, else to its hashed pseudo-channel. If an entry holds
its region, the request's chunk ``c`` is compared with the entry's started
pointer ``s`` and completed pointer ``d``. A read is a request with
``cmd[2:0]`` of 0. Every other command is treated as a write.

.. list-table::
   :header-rows: 1

   * - Chunk
     - Read
     - Write
   * - ``c >= s``
     - The old place, which is the lane's own lookup (the way the entry
       replaced, or the hashed place).
     - The old place.
   * - ``d <= c < s``
     - The old place.
     - None. The write waits in the side buffer.
   * - ``c < d``
     - The new place, ``(new pc, new frame)``.
     - The new place.

I3 compares with the pointers of the same cycle. The pointers move at the end
of a cycle, so a request sees each chunk flip exactly once and never passes
it.

The new place is used only for chunks whose every copy write has completed.
That is stricter than moving on once the copy writes are queued, and it is
what makes a ``rst_mc_n`` safe, because no request has used the new frame of
a chunk whose copy may be lost.

A write that the tracker holds at I3 moves into its lane's side buffer, one
entry next to I3, and I3 takes the next request. The buffer keeps the
write's lookup, its region match and its stale bit. The tracker routes it in
every cycle by the pointers of that cycle, as it routes I3, and the write
goes into I4 ahead of I3 as soon as it is routed. It leaves when ``d`` passes
its chunk, or when ``rst_mc_n`` has moved ``s`` back to ``d`` and the chunk is
at or above ``s`` again. While the buffer is full, a request at I3 for the
same 256 B block stays at I3 behind it, and so does a second write that must
wait. Requests for other blocks go past it. No request crosses a 256 B
block, so two requests of one lane that overlap still reach memory in lane
order. For example, with ``d = 40`` and ``s = 44``, a write to chunk 42 waits
in the buffer while a read of another block of chunk 42 and a write to chunk
300 behind it go on, the read to the old place. A read of the write's own
block waits at I3 until the write has left.

A read of a chunk in ``d <= c < s`` finds current data at the old place,
because nothing writes the old place of a started chunk:

- Every write that I3 routed to the old place before ``s`` passed the chunk
  is in I4 or in the staging queue ahead of the chunk's first copy read (see
  the copy engine). A later write waits until ``d`` passes the chunk and
  then goes to the new place. The copy engine only reads the old place.
- A read routed in ``d <= c < s`` sits behind those earlier writes in the
  same pseudo-channel's queue and controller, so it returns them, its own
  lane's writes among them.
- After the flip the old place of the chunk is not written again, so a read
  still on its way there returns the chunk's data at the flip, which was
  current after the read was routed. A write of the same lane to the same
  block that follows the read goes to the new place and may be served
  first, which is harmless because the read does not see it.
- ``rst_mc_n`` drops copy requests and moves ``s`` back to ``d``. The chunk
  had not completed, so no request has used its new place, and the old place
  is again where every request of the chunk goes. A read that was routed
  there before the reset is served there or dropped with its FIFO.
- An entry retires only once ``d`` is 512, so no read is routed by this rule
  after that. A read routed to the old place just before may still be in I4
  or in a queue when the old frame of a re-migration returns to the
  free-frame list. A new migration can write that frame only through the
  same pseudo-channel's queue, FIFO and controller, behind the read, because
  the queue never takes the copy engine's request while an earlier lane
  request for it is refused.

Egress crossbar and staging queues
----------------------------------

``ilv_egress_xbar`` steers the two lanes and the copy engine into four staging
queues, one for each controller, of eight entries each. A queue takes up to
three writes in a cycle, in the order lane 0, lane 1, copy engine, and never
takes a later one while an earlier one for the same queue is refused. So a
copy read never passes a lane request bound for the same controller. The copy
engine's request is taken only into a queue that had three free entries at
the start of the cycle, which holds whatever the lanes write. A lane stream
that keeps a controller's queue nearly full therefore holds back the copy
requests to that controller until it eases. The head of each queue is written
into the egress FIFO macro when the FIFO has room.

Egress FIFOs
------------

Each controller has a two-clock FIFO on one ``fakeregfile_64x64``: 64 entries
of the 64-bit egress request, written on ``clk_fab`` and read on ``clk_mc``.
The pointers are 7-bit Gray counts, each synchronized through two flops into
the other domain. The read side prefetches into the registered egress outputs.

The macro's read data is valid only in the ``clk_mc`` cycle after the read,
because the kit's Liberty gives an unknown output in every cycle without a
read. A word read while the egress register is full is therefore taken into
a 64-bit read register at the end of that cycle, and the egress register
loads from there once the controller takes the request ahead of it. A word
that can move at once goes from the macro output straight into the egress
register, so the read register adds no cycle to a request alone.

The FIFO's write stage (I6) holds a request while its pseudo-channel is
full, which is while that pseudo-channel's outstanding count or outstanding
copy count (see the next section) is 252 or more. Requests of the other
pseudo-channels of the controller wait behind it, as behind a full FIFO. The
flag is registered in the write stage, so it misses at most two writes of
the pseudo-channel, and no count passes 254. The limit keeps the counts
exact however many requests a controller holds back. For example, a
controller that returns no copy completion of a migration's source until the
migration retires stops that migration's copy reads once 252 are
outstanding, and the copy goes on as the completions return. A controller must therefore complete the
requests that it has taken without waiting for later ones.

Completions, occupancy and the reset handshake
----------------------------------------------

``ilv_cpl_sync`` keeps, on the memory side, two 4-bit Gray counts for each of
the 32 pseudo-channels: ordinary and copy completions. Each is synchronized
through two flops into the fabric side, which turns the change since its last
sample into a count of new completions (at most two a ``clk_fab`` cycle for
one controller, so a 4-bit count never wraps between samples). Completions
are registered once on ``clk_mc`` before they are counted, to meet the 625 ps
input budget.

``ilv_occupancy`` counts, for each pseudo-channel, the requests written into
an egress FIFO less their completions (8 bits), the copy requests among them
(8 bits), and the requests written into the FIFO in the current window (16
bits). The window count takes every request, ordinary or copy, and stops at
65,535. At each window end it is kept for the admission rule and ``OCC`` and
restarts. The request limit of the egress FIFOs keeps each outstanding count
at 254 or less, so they are exact. They stop at 0.
The controllers are not reset by ``rst_fab_n``, so they can complete requests
taken before it after the counts have restarted, and those completions are
absorbed at 0.

The memory side keeps one count of its own, of the copy requests that the
four controllers have taken and not yet completed. The takes of each
``clk_mc`` cycle (``egrK_valid`` and ``egrK_ready`` with ``cmd[3]`` set) are
registered once, as the completions are, and the count adds them and
subtracts the copy completions of the same cycle, whether or not a handshake
drops those completions for the Gray counts. A flag registered on ``clk_mc``
is 1 while the count is not 0, while a take waits in its register, or while
an egress register offers a copy request, and it crosses into ``clk_fab``
through two flops. Only the memory side's reset clears the count, because
the controllers keep through ``rst_fab_n`` what they have taken. The count
has 13 bits. The request limit allows at most 254 copy requests of each of
the 32 pseudo-channels outstanding, 8,128 in all, so the count never wraps.
The fabric side looks at the flag
only in the wait after ``rst_fab_n`` (see Resets).

A total of the outstanding counts of all pseudo-channels is kept for
``LOST``. It follows the counts two cycles late, so it is their exact sum
even when a count stops. The total is taken in the second cycle in which the
fabric side sees the memory side's request and is added to ``LOST`` one or
two cycles later. It includes requests
that the controller had completed but whose completions had not yet reached
the fabric side. That can happen only to a completion sampled at the last
``clk_mc`` edge before ``rst_mc_n`` falls (or later). Its Gray count changes
on the next edge, the earliest at which the reset synchronizer can set the
memory side's request, and the two cross in separate synchronizers that can
resolve a ``clk_fab`` cycle apart. A completion sampled one edge earlier
changes its count a whole ``clk_mc`` cycle ahead of the request, more than
the 943 ps that the constraints allow a crossing path, so the fabric side
sees the count no later than the request, which passes one more flop, and
subtracts it before the total is taken.

``ilv_cpl_sync`` also holds the reset handshake, which keeps the two sides of
every FIFO, the completion counts and the outstanding counts consistent when
one domain is reset alone. Each side has a request flop and an acknowledge
flop, and each of them crosses into the other domain through two flops. On
the fabric side the units take the memory side's flags from the second flop
into registered copies of their own, so they see them one cycle after the
second stage, as ``ilv_cpl_sync`` does. While
a domain's reset synchronizer is asserted, its request is 1 and its
acknowledge is 0. Out of reset, the acknowledge follows the other side's
synchronized request one cycle later. A side stops pushing or popping and
drops completions while its own request or acknowledge, or the other side's
synchronized request or acknowledge, is 1.

1. A domain's reset asserts. Its side raises its request, stops, and freezes
   its Gray pointers and counts.
2. The other side sees the synchronized request. It stops at once, clears its
   pointers, their synchronizers and its completion counts, and raises its
   acknowledge one cycle later.
3. The reset side sees the synchronized acknowledge and clears its own
   pointers, synchronizers and counts.
4. Once its reset synchronizer has released, the reset side drops its request
   on the second edge that finds the acknowledge high. The other side drops
   its acknowledge one cycle after it sees the request fall, and resumes. The
   reset side resumes once it sees the acknowledge fall.

Each side clears while it sees the other side's request or acknowledge, or
while its own acknowledge is 1. No Gray pointer moves while the other side
can sample it, so no pointer is ever seen half-changed. The domain's internal
reset is the registered OR of its own request and the other side's
synchronized acknowledge. It therefore lasts until one cycle after step 4
ends, however short the reset input was.

Conflict tracker
----------------

``ilv_tracker`` has ``TRACKER_ENTRIES`` entries, 16 to 48, with a module
default of 32. The block is built with 16, which comes nearest the planned
cell count (see the sizes below). At most 30 migrations can be in progress,
since each needs a destination pseudo-channel of its own behind another
controller than its source and no pseudo-channel is both, so entries above
29 are never used. A new migration takes the lowest free
entry, with ``s`` and ``d`` at 0. An entry holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - state
     - 2
     - free, copying, retiring
   * - region
     - 19
     - region under migration
   * - way
     - 2
     - reserved way of the region's set
   * - remig
     - 1
     - the region was already in the table
   * - old pc, old frame
     - 5 + 15
     - old place of a re-migration
   * - new pc, new frame
     - 5 + 15
     - new place
   * - started pointer ``s``
     - 10
     - chunks whose first copy read has issued
   * - completed pointer ``d``
     - 10
     - chunks whose every copy write has completed
   * - write count
     - 4
     - copy-write completions of chunk ``d``
   * - in flight
     - 3
     - chunks started and not completed (``s - d``, at most 7)

Copy-write completions are counted by the destination pseudo-channel. A
pseudo-channel is the destination of at most one migration in progress, and
never a source of another, so every copy completion of that pseudo-channel is
one of that entry's writes. The copy engine issues the writes of one
migration in chunk order, and the controller completes them in order, so every
16 completions move ``d`` on by one chunk. Within a chunk only the count
matters, and the writes may complete in any order. Completions move an entry
only while it has a chunk in flight. The completions of copy reads at a
source are not counted by any entry, but they lower the source's outstanding
copy count, which the role rule of the migration controller tests.

An entry becomes retiring in the cycle after ``d`` reaches 512, and entries
retire one at a time. The way is written into both table copies. Then the
entry waits until no request in I2, I3 or a side buffer has its stale bit
set, the old frame
of a re-migration returns to the free-frame list, and the entry is freed.
``DONE[15:0]`` counts it then.

Every request in I2, I3 and the side buffers carries a stale bit, which every
table write sets at the end of its write cycle. A request in I1 stalls during the write and
reads the new way afterwards, so it never needs the bit. The entry waits for
every stale request, not only those of its own write, so an AHB table write
can hold a retirement back for a while. We use a bit and not a generation
count because a count could wrap while a request waits at I3 behind a copy
(see the model checking below).

Copy engine
-----------

``ilv_copy`` copies chunks of the migrations in progress, up to four chunks at
once, of one migration or of several. Each chunk moves as 16 reads of 256 B
from the old place and 16 writes of 256 B to the new one. A chunk holds one of
the four chunk slots from its start until its last copy write is queued. It
then waits only for its write completions, which the tracker counts, so an
entry's ``s - d`` can reach 7 while the engine works on four chunks.

Within one migration every read of chunk c is issued before the first read of
chunk c+1, and every write of chunk c before the first write of chunk c+1.
Across migrations the oldest chunk reads first, within a share of the lines:
each migration that holds a chunk slot may fill at most its share of the 16
lines (16, 8, 5 or 4 for one to four migrations), so that a paced migration
cannot hold every line while another waits. Chunk starts go round the tracker
entries in entry order. An entry is ready while it is copying, ``s`` is below
512 and fewer than seven of its chunks are in flight. The tracker offers a
start only to the first ready entry above the one that started the last
chunk, or to the lowest ready entry when none above it is ready, and the
offer waits until the entry pointer, which walks the entries one a cycle,
reaches that entry. For example, with entries 0, 2 and 5 ready and entry 2
the last starter, the next starts go to 5, 0 and 2. Reads in any chunk order can
deadlock, because a later chunk can take every line while its writes wait for
an earlier chunk whose reads wait for a line.

The buffer is the two ``fakeram7_64x256`` macros, 128 beats of 32 B, managed
as 16 lines of eight beats. Even beats of a line sit in macro 0 and odd beats
in macro 1, so that a beat arriving and a beat leaving usually use different
macros. A read is issued only when a line is free, and the line's number
travels in the read's ``id``. When all eight beats of a line have arrived,
its write request is issued to the destination controller and the line is
then sent on ``cpwr``. The line is freed when the last beat of its burst is
taken. Within a chunk the writes go in the order in which their lines fill,
a line counting as filled when its eighth beat is taken on ``cprd``. Its
write request is picked once that beat is in the macros, which a beat held
in the pool below can delay by a few cycles. The bench's check of the write
order, which allows no slack, has not fired in any run with the pool.

Every beat takes two accesses of a single-port macro, a write when it
arrives and a read when it is sent. At one beat a cycle both macros are
therefore busy in every cycle, one writing and the other reading. Read data
may return in any beat order, so the arriving beat often wants the macro
that the write-out must read next. Two small buffers let one side wait:

* The write-out reads into a ring of four registers that holds the next four
  beats to send, in slot ``beat[1:0]``, and ``cpwr`` is driven from the ring
  alone. Of the beats in that window that have not been read, the first
  whose macro is open is read, so the write-out can take a later beat from
  the other macro. The window reaches into the next line in the write-out
  queue.
* An arriving beat whose macro is read in that cycle waits in a pool of five
  hold registers. Every beat has a word of its own, so the pool is not a
  queue. Each macro that is not read writes its oldest held beat, else the
  arriving beat. A macro is closed to the write-out only in a cycle in which
  the pool is full and every held beat and the arriving beat belong to that
  macro, so that the arriving beat always finds a register.

A line's write request is picked only once its eighth beat is in the macros,
so a held beat holds back its line. We write the oldest held beat first
because taking the lowest register left some beats there for tens of
cycles.

The engine issues at most one request, read or write, every two cycles, and
writes go ahead of reads. One beat a cycle needs one read and one write every
eight cycles, so this is not a limit.

To start chunk ``s`` of an entry, the engine waits while either lane holds a
request for that chunk in I0 to I3, for at most 32 cycles, then decides to
start, and ``s`` moves in the next cycle. The chunk's first copy read enters
the staging queue at least one cycle after ``s`` moves. A request that I3 or a
side buffer routed to the old place in the cycle in which ``s`` moved is then
in I4, and the queue's lane-first order keeps it
ahead of the copy read even when the wait has timed out. The wait lets a
stream of requests get ahead of the copy instead of stalling behind it at
every chunk. The engine compares the chunk with the ten places of I0 to I3
(two skid-buffer entries, I1, I2 and I3 of each lane) in the cycle of the
start decision, and the wait ends at the first cycle with no match. Once a
chunk has started, its reads go to the old place behind every request already
routed there. The side buffers are not among the ten places. A write waits
in a side buffer only for a started chunk, and after ``rst_mc_n`` a write
whose chunk is started again simply waits once more.

Throughput. A line is held from its read's issue to its last beat on
``cpwr``, which is the read round trip L (from the read entering its staging
queue to its last beat on ``cprd``) plus about 28 cycles of queueing and
write-out. At
one beat a cycle, 16 lines last for L up to 100 cycles. Above that the rate
falls as about 128 / (L + 28) beats a cycle.

That figure holds only if the write-out rarely waits for a macro. The pool
must take the surplus of one parity among the beats received for lines still
being read, because those beats wait while the write-out reads the other
macro. In the bench's workload test with a single hold register, that
surplus was three beats or more in 9.6 % of the cycles, five or more in
0.65 % and six or more in 0.1 %. The pool size was chosen from the same test
(beats shuffled, L about 66 cycles, seed 1), run with the pool size changed:

.. list-table::
   :header-rows: 1

   * - Hold registers
     - Copy beats a cycle
   * - 1
     - 0.931
   * - 2
     - 0.970
   * - 3
     - 0.985
   * - 4
     - 0.993
   * - 5
     - 0.996
   * - 6
     - 0.996

With five registers the bench's workload test (``make bench``) reads 1.00
copy beat a cycle (0.996 over its window), and the ``copy_rate`` test reads
0.99, 0.80 and 0.58 beat a cycle at round trips of about 100, 140 and 200
cycles. A sixth register gains nothing that this test can show.

A pseudo-channel moves 32 B per ``clk_mc`` cycle, 0.75 beat per ``clk_fab``
cycle. One beat a cycle therefore needs two migrations into different
pseudo-channels. Copy writes into one destination are paced to ``PACE[7:0]``
writes in each period of 256 cycles (20 from reset, 0.63 beat a cycle). The
periods run freely from reset. A write counts in the period in which it
leaves the engine's pick stage, one or more cycles before a staging queue
takes it. One period paces at most four destinations, and a write to a fifth
waits for the next period.

A controller's fill is its staging queue and FIFO together. A copy read waits
while the fill of its source controller is above ``PACE[23:16]``, and a copy
write waits likewise for its destination controller. The fill that is tested
is about four cycles old when the request reaches the queue, so the limit
holds back issue but is not an exact bound on the fill.

On ``rst_mc_n`` the engine drops every chunk in progress, frees its lines,
changes the epoch bit that the copy tags carry, and drops the copy requests in
the staging queues. Each entry's ``s`` returns to ``d``, and its count of
write completions restarts at 0. This holds in every cycle from the second
cycle after the fabric side sees the memory side's request to the end of the
handshake, and no chunk starts from the first such cycle. The hold pool is
emptied in the same cycles. It only ever holds beats of lines still being
read, because a line goes to the write-out only once all its beats are in
the macros, so a started burst finds its beats in the macros and the ring. The two cycles let
completions counted before the handshake still move ``d``. A completion that
the controller returned just before ``rst_mc_n`` fell and that has not been
counted by then is lost with the reset, so its chunk is copied again. A ``cpwr`` burst that has
started, with its beat 0 offered, is finished so that the NoC sees whole
writes. Its request is lost with the memory side, and the chunk is copied
again from ``d``, so a later write of the same entry and line names another
block. A copy write takes the epoch into bit 9 of its tag when its request
leaves the pick stage, and its line in the write-out queue and the ring keep
it for the burst. The finished burst therefore carries the epoch from
before the reset, every write formed after the handshake carries the new
one, and the NoC, which joins by the whole ``id``, finds no request for the
burst and drops it.

The epoch is one bit, so the NoC must deliver or drop every ``cprd`` beat of a
copy read, and every ``cpwr`` burst of a copy write, before the ``rst_mc_n``
that follows the one that cut the read or write ends. A beat or burst that
outlived two resets would carry the current epoch again. A beat could then be
taken as the answer to a re-issued read of the same line, and a burst joined
with a later write of the same entry and line.

The epoch bit has no reset. It changes at the start of every memory-side
handshake that the fabric side sees, also while the fabric side's own
handshake still holds its internal reset, and ``rst_fab_n`` leaves it as it
is. While the fabric side's reset synchronizer is asserted the bit cannot
change, because the fabric side then sees no memory-side request, so a
memory-side handshake that starts while ``rst_fab_n`` is low changes it once
the synchronizer has released. Its value after power-on does not matter,
since no copy read is outstanding then. If ``rst_fab_n`` cleared it, the bit
would lose its relation to the reads issued before the reset: a read that a
controller held across ``rst_fab_n`` and that a ``rst_mc_n`` then cut could
return beats that carry the epoch of the reads issued after both (model
configuration fabepoch). A ``rst_fab_n`` that falls during a memory-side
handshake can make the fabric side see that handshake twice, so that the bit
changes back. That is harmless, because the NoC drops the beats that it
holds when ``rst_fab_n`` falls, and the controllers hold no copy read then,
since ``rst_mc_n`` has reset them.

Migration controller and sampler
--------------------------------

``ilv_sampler`` counts, for each lane, the accepted requests without
``nosample`` while ``CTRL.sample`` is 1. A request is sampled when the low
``SAMPLE.shift`` bits of its count are all ones, so one request in
``2^shift`` is sampled. A lane's count starts at 0 after ``rst_fab_n``, so
its ``2^shift``-th counted request is the first sampled. Each lane holds
one pending sample, and a new sample
is dropped while its lane's pending one waits. The pending samples are served
in turn, one every three cycles, as a read, an update and a write of the
``fakeram_256x64``.

The word at index ``set`` holds two counters ``{valid, tag[10:0],
count[19:0]}``. A sample whose tag matches a counter increments it, and the
count stops at 1,048,575. Otherwise the sample takes counter 0 if it is
invalid, else counter 1 if that is invalid. If both are valid, the smaller
counter is decremented (counter 0 on a tie), and a counter that was at 1 is
taken over by the sample's tag with a count of 1.

A counter whose new value equals ``HOT``, after an increment, a new tag or a
take-over, makes its region a candidate. A region is therefore a candidate
once a window, unless its counter falls below ``HOT`` and climbs again.
``HOT`` = 0 never makes a candidate. One candidate is held for the migration
controller. A new candidate is dropped while one is held, and a candidate not
taken by the end of the window is dropped.

A window is ``SAMPLE.window`` units of 256 cycles, and 0 counts as 1. The
window timer runs from reset whatever ``CTRL.sample`` is, and its end also
closes the occupancy window. After each window end, as after ``rst_fab_n``,
the macro is swept to zero in 256 cycles. Pending samples are dropped and no
sample is taken during the sweep.

``ilv_migctl`` takes candidates while ``CTRL.auto_mig`` is 1, and commands
from ``MIG_CMD``, one at a time. With ``MIG_CMD[31]`` = 0 a command chooses its target like a candidate. Each
candidate or command goes through these steps and ends at the first refusal:

1. Refuse if the region is already in the tracker, no tracker entry is free,
   or the hash masks break the rule of the address map.
2. Read the region's set. Take the region's own way if it is mapped, else a
   way that is invalid and not reserved by a tracker entry. Refuse if there
   is none.
3. Find the source. It is the table's way if the region is mapped, else the
   hashed pseudo-channel of the region's first address. Refuse if the source
   is the destination of a migration in progress, or if it is not yet a
   source and has outstanding copy requests. A pseudo-channel is a source
   only while a migration from it is in progress.
4. Pick the target frame from the free-frame list. Its pseudo-channel must
   be behind another controller than the source, be neither a source nor a
   destination of a migration in progress, and have no outstanding copy
   requests. Of those frames, the one whose pseudo-channel had the fewest
   requests in the last window is taken. The list is scanned in its order,
   one frame a cycle, and a tie goes to the earlier frame. A commanded target
   must pass the same tests, and it takes the first frame of its
   pseudo-channel in list order. Refuse if no frame qualifies.
5. Admission. Refuse if the candidate's sample count times ``2^shift``, plus
   the target's requests in the last window, exceeds ``ADMIT``. A commanded
   migration counts as a sample count of 0.
6. Take the lowest free tracker entry and the frame, and start copying.

Steps 3 and 4 keep a pseudo-channel to one role at a time. It is never the
source of one migration and the destination of another, it is the destination
of at most one, and it joins a new migration only when its outstanding copy
requests are 0, or as the source when it is already one. Refusals by step 5
count in ``DONE[31:16]``. A refused command sets
``STATUS[3]``, and any other refused candidate is dropped. From step 1 until
the tracker entry is taken, a ``TABLE_DATA`` write to the region's set is
refused, as it is for a set that a tracker entry holds. The write is judged
in the cycle after the table takes it, behind any retirement write or set
read served first, and on the set that the write itself uses. A migration
whose set read went ahead of the write has held the set since step 1, so the
write is refused and cannot fill the way that the migration found free. A set
read served after the write sees the written way.

The free-frame list holds 64 frames. ``FRAME_PUSH`` appends a frame, and
taking a frame moves the last one into its place, so the list order changes
as frames are used. The list also keeps a place for the old frame of every
re-migration in progress, from the cycle in which its new frame is taken
until the old frame is back on the list. A push is refused when the frames
on the list and these places already number 64. With three re-migrations in
progress, for example, the list takes frames up to 61. The old frame of a
retiring re-migration therefore always finds a place, and it waits only a
cycle when a ``FRAME_PUSH`` arrives at the same time. Without the places, a
full list and a full tracker would hold a retiring re-migration for ever,
because only a new migration takes a frame off the list and none can start
while every entry is in use.

Resets
------

Each domain has an ``ilv_rst_sync``, two flops that assert asynchronously and
release on the domain's own clock. All other logic resets synchronously from
its output. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_fab_n`` alone
     - The fabric side resets: registers, hash masks, tracker, free-frame
       list, copy engine (all but its epoch bit), sampler. The table and the
       sampler macro are swept. The address map is lost, so the stack's
       contents are lost to software, as after power-on. The handshake
       empties the egress FIFOs, and the memory side drops completions and
       offers no new request until it ends. A request already offered on an
       egress port stays offered until taken. No migration starts until the
       controllers have completed every copy request that they took before
       the reset.
   * - ``rst_mc_n`` alone
     - The memory side resets. The handshake empties the FIFOs and clears the
       completion and outstanding counts on both sides. The requests lost with
       the FIFOs and the controllers are added to ``LOST``. Migrations go on
       from their completed pointers (see the copy engine). Requests in the
       staging queues are kept and written once the handshake ends. Ingress
       is not ready while the handshake runs.
   * - Both
     - Both sides reset, and the handshake completes once both are released.

A reset input acts on its domain's ports at once. While ``rst_fab_n`` is low,
``req0_ready``, ``req1_ready``, ``cprd_ready`` and ``cpwr_valid`` are 0. A
``cpwr`` burst cut by ``rst_fab_n`` is not finished, since the NoC's side of
the port is reset with the fabric. While ``rst_mc_n`` is low, every
``egrK_valid`` is 0. The ready and valid outputs are gated by the domain's
reset synchronizer, which asserts without waiting for a clock edge.

A reset must be low for at least 4 cycles of its own clock, ``clk_fab`` for
``rst_fab_n`` and ``clk_mc`` for ``rst_mc_n``. The synchronizer asserts at
once and releases on the second edge after the input rises, so every edge
until then finds it asserted, and the first of them sets the domain's
handshake request. From then on the handshake holds the internal reset by
itself, for at most 16 further cycles of the slower clock, and the sweep
adds 256 ``clk_fab`` cycles after ``rst_fab_n``. Nothing else in the block
needs the input itself to stay low. The AHB front end depends on
``blocked``, which the internal reset and the sweep hold for far longer than
the three cycles that the front end needs, and every other register with a
reset takes it from the synchronizer or from the internal reset. The block
therefore needs of a pulse only that it clears the two flops of the
synchronizer, which takes far less than a cycle. The figure of 4 cycles is a
margin over that for both resets, not a need of the block, and it is the
length at which ``test=reset_min`` applies them. A shorter pulse is outside
what is verified. The wait after ``rst_fab_n`` (below) adds nothing to it.
Its flop is set by the internal reset, ``rst_fab_n`` does not touch the
memory side's copy count, and the flag's synchronizer, cleared only while
the reset synchronizer is asserted, has sampled the flag for more than two
cycles before the handshake can end.

``rst_fab_n`` during a copy. The controllers are not reset by ``rst_fab_n``
and keep the copy requests that they have taken, among them a copy write
request that was only offered on its egress port. Their completions name a
pseudo-channel and not a migration, and the fabric side's outstanding copy
counts start again at 0. Without more, a new migration into such a
pseudo-channel passes the role rule and counts these completions as its own
copy writes, so that ``d`` passes a chunk before its writes have completed
and a read of that chunk goes to a frame that does not hold the data yet. A
copy read held across the reset would also return ``cprd`` beats that a new
read of the same line could take (design review T1). We therefore let the
fabric side wait after ``rst_fab_n`` for the memory side's copy count (see
Completions, occupancy and the reset handshake). A wait flop is set by the
fabric side's internal reset and cleared in the first cycle after it in
which the synchronized flag reads 0. While it is set, the migration
controller takes no command and no candidate, and ``STATUS[4]`` reads 1. A
``MIG_CMD`` is held meanwhile, as while the controller is busy, and a second
one is refused. A candidate held during the wait is taken once the wait
ends, unless its window has ended first.

The wait covers each case of T1 and T2:

- Completions. The last completion changes its Gray count on the same
  ``clk_mc`` edge as the copy count, and it reaches the fabric side's
  counts two ``clk_fab`` cycles after its synchronizer, where it is absorbed
  at 0. The flag leaves a ``clk_mc`` cycle later, and the wait flop clears
  one ``clk_fab`` cycle after the flag's synchronizer. The migration
  controller then needs ten more cycles before it takes a tracker entry, so
  no entry can count a completion of a request from before the reset, even
  when the two synchronizers resolve a cycle apart.
- Copy read data. A controller returns a copy read's completion only after
  every beat of it has been taken on ``cprd`` or dropped by the NoC, and the
  NoC drops, with its side of the copy ports, the beats that it holds when
  ``rst_fab_n`` falls (interface, Egress and Copy read response). When the
  wait ends, every beat of a read from before the reset has therefore
  arrived and has been dropped, because no line had a read outstanding. This
  holds whatever the epoch bit holds.
- ``rst_mc_n`` during the wait clears the count, and the reads it cuts never
  complete. Their beats carry the epoch from before ``rst_fab_n``, which
  ``rst_fab_n`` left as it was and the memory-side handshake then changed,
  so they are dropped as after any ``rst_mc_n``.
- A copy write whose ``cpwr`` burst ``rst_fab_n`` cut must still be
  completed by its controller, with any data or none at its location
  (interface, Copy write). The wait ends only after that completion, and a
  later migration into the same frame writes every block of it again.

The wait lasts at least as long as the handshake, since its flop is held set
by the internal reset. Beyond that it ends within the bound that the
interface gives (Egress) after the completion of the last copy request that
a controller had taken before the reset. The completion register, the count
and the flag take the three ``clk_mc`` cycles. The flag's two synchronizer
flops and the wait flop take three of the four ``clk_fab`` cycles, and the
fourth covers a synchronizer that resolves late. The block puts no bound on
when that completion comes. A controller that finishes its copy requests
within the table sweep hides the wait from software, which cannot write a
register before the sweep ends. A controller that never completes a copy
request holds back every migration until ``rst_mc_n``.

We weighed two designs. Both need no new port and no new clock, and both
need the epoch bit kept through ``rst_fab_n``, which removes the reset gates
of two flops. The estimates count cells from the RTL changes
(the design note ``rst_fab_n`` alone during a copy, Cells, gives them
register by register).

.. list-table::
   :header-rows: 1

   * - Design
     - Logic
     - Cells
     - Rests on
   * - Count and wait
     - Four take registers, a 13-bit count and its flag on ``clk_mc``, a
       two-flop synchronizer, the wait flop, ``STATUS[4]``
     - 22 flops, about 75 gates
     - Every copy request taken is completed, a copy read after its data.
   * - Drain time
     - A 16-bit timer from the end of the handshake, the wait flop,
       ``STATUS[4]``
     - 18 flops, about 40 gates
     - Every copy request taken before ``rst_fab_n`` is completed, with its
       ``cprd`` data, within a drain time that the interface states.

We chose the count and wait. The drain time would save about four flops and
35 gates, under 0.05 % of the 95,436 cells of backend-17. For that, the
interface would have to state a completion latency that the controllers do
not give today. It depends on their queues, their refresh and
``egrK_ready``, and a controller that waits for cut ``cpwr`` data has none
at all. A single completion later than the drain time brings T1 back without
any sign. The count asks of the controllers only an order, which the
bench's controller model already keeps, and a slow controller only delays
the next migration.

AHB
---

``ilv_regs`` decodes the AHB-Lite port. The address phase decodes the
address into a registered one-hot select, and the data phase drives
``hrdata`` from it, so a read needs no wait state. A read returns the value
that the register had at its address phase (``STATUS``, ``OCC``, ``LOST``
and ``DONE`` are copied then). A write takes effect at the end of its data
phase, and a read right behind it returns the written value. The units see a
register write, and ``MIG_CMD`` and ``FRAME_PUSH`` act, one cycle after the
data phase, and a refusal reaches ``STATUS[3]`` a cycle later still. The tracker registers, and ``OCC`` right behind
an ``OCC_SEL`` write, are read a cycle later, and ``TABLE_DATA`` goes through
the table's maintenance port, so these insert wait states. Whether a
tracker entry or the migration controller holds the set that ``TABLE_SEL``
selects is registered in every cycle, and the table reads that flop in the
cycle after it takes a ``TABLE_DATA`` write. A held set makes the table drop
the write, which then ends with the ERROR response. No refusal is decided in
the address phase. A small front end outside the reset answers with the ERROR
response any transfer taken while the fabric side is in reset, and a transfer
whose wait states are cut by ``rst_fab_n``, so that no write is lost with an
OKAY. A cut is taken only in the first cycle of the reset, since the wait
state itself is cleared a cycle later through the synchronized reset, and a
start-up state is never read as a cut. From the third cycle that ``rst_fab_n``
is low, the front end's outputs follow from the AHB inputs alone.

Clocks and test
---------------

Only the rated frequencies are specified, at any phase between the two
clocks. Each functional clock passes one ``ilv_clk_mux``, where
``test_mode`` selects
``scan_clk``. In ``shift`` both trees run from ``scan_clk``. Every flop except
the two reset synchronizers is on a scan chain. Chains never cross domains.
Chains 0 to 14 hold ``clk_fab`` flops and chain 15 ``clk_mc`` flops,
about 1,000 flops at most each. ``ilv_clk_gate`` is the kit's clock gate with
``scan_en`` on its test input.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Request rate
     - 2.12 G/s
     - two lanes at 1.06 GHz
   * - Controller load
     - 0.66 G/s of 0.8
     - 0.53 G/s of requests plus 0.13 G/s of copy reads or writes
   * - Copy buffer
     - 16 lines of 8 beats
     - two 64 x 256 macros
   * - Copy round trip for 1 beat a cycle
     - 100 cycles
     - 16 lines x 8 cycles, less 28 cycles of queueing and write-out
   * - Staging queue
     - 8 entries
     - three writes a cycle for two cycles of FIFO back-pressure
   * - Completion count
     - 4 bits Gray
     - at most two completions a ``clk_fab`` cycle for one controller
   * - Request limit of a pseudo-channel
     - 252 outstanding
     - 8-bit counts that stop at 255, less two writes that the registered flag misses and one spare
   * - Accept to FIFO write
     - 7 cycles
     - stages I0 to I6

Model checking
--------------

Two Murphi models check the migration protocol, and ``make model`` runs them
with rumur. Each configuration is one of the two models with a few constants
changed, and each must finish within five minutes. A configuration that
switches a rule off must fail with the error that the rule prevents, so the
counterexample is kept in every run.

``model/migration.m`` follows the messages of a migration: routing by ``s``
and ``d``, an ordered queue for each pseudo-channel behind two controllers,
copy reads, ``cprd`` beats with the epoch bit, copy writes, completions,
``rst_mc_n``, retirement and ``rst_fab_n``. At ``rst_fab_n`` the fabric
side, the staging queues and the address map are cleared, each
pseudo-channel either keeps its queued requests (the controller had taken
them) or loses them (they were still in the FIFO), and the NoC drops the
``cprd`` beats on their way. The kept requests are served later, copy writes
among them without their data, and their completions and beats come back
as usual. It checks the following:

- Every user request is routed to the place that holds the current data of
  its block, and every write is served there. A read returns the last write
  served, across ``rst_mc_n`` as well. The exception is a read routed to the
  old place of a started chunk and served after the chunk flipped. It must
  return data that was current at its place at some time after it was
  routed.
- Each lane keeps its order on a block, except that a later request may be
  served before such a read.
- No unexpected message arrives. A current-epoch beat with no read
  outstanding, a copy write for a block that is not waiting for one, a copy
  completion with no copy request outstanding and a completion counted for a
  copy write not yet served are all errors. After ``rst_fab_n`` the fabric
  side's count may take a completion at 0 only during the wait, and a beat of
  a read from before the reset is an error if it carries the current epoch
  while any copy read is outstanding.
- The new place holds current data for every block of a chunk when ``d``
  passes it, and every block is at its routed place once everything is quiet.
- The model stops only in its quiet final state. Without the resets every
  step moves something forward and the resets are bounded, so rumur's
  deadlock detection reports any other stop.

``model/pipeline.m`` runs the lanes from I0 to I4 and the side buffers cycle
by cycle against one migration and its retirement. It checks that a write
written into the old place's staging queue is ahead of the first copy read
of its chunk, that a request reaches the new place's queue only after ``d``
has passed its chunk, and that a request which read the table before the
retirement write is never routed by its hashed place after the entry is
freed. It also checks that everything can finish from every state.

The models are small. The main migration configuration has one region of two
chunks of two blocks, two lanes with two and one requests, two
pseudo-channels, staging queues of two entries, FIFOs of one entry, one copy
line and one ``rst_mc_n``. The roles configuration has two regions of one
chunk, three pseudo-channels and the migration controller with its role rule.
The pipeline model has two chunks, two requests on each lane, staging queues
of two entries and one AHB table write, and its chunk-start wait is 2 cycles
in place of 32. Its requests are all writes, except in the reads
configuration, where lane 0 sends a write and then a read and lane 1 sends
two reads. Letting every request be either kind made the progress check run
past five minutes. The rule that keeps a request for the side buffer's block
behind it is built into the pipeline model, where a chunk stands for one
256 B block, but no property checks it. The migration model, whose lanes
pick any request at any time, cannot tell it apart from a lane that sent the
requests in the other order. Neither model has more than two chunks of one migration in
flight, so the four chunk slots of the copy engine are not checked. A second
copy line, a second ``rst_mc_n`` or a fourth request took the main
configuration past five minutes (with four requests it passed 111 million
states). The ``rst_fab_n`` configurations have the size of roles with a
single lane request. With the second lane request of roles, a configuration
with one ``rst_fab_n`` ran past five minutes.

Both models leave out re-migration, pacing, the table's read-modify-write,
``LOST``, the occupancy window and ``TABLE_DATA`` refusals. The migration
model takes each reset handshake as one step, so it cannot show a
``rst_fab_n`` that cuts a memory-side handshake, after which the fabric side
can see that handshake twice (see the copy engine). It does not model
``cpwr`` as a channel of its own, and a copy write cut by ``rst_fab_n``
loses all of its data rather than some beats. The memory side's copy count
is not a variable of the model but the copy requests in the queues behind
the controllers, so its width and its flag are not checked. The wait ends
only once the completions on their way have been counted by the fabric side,
which in the RTL follows from the timing of the flag's crossing and is
argued in Resets, not modelled. A beat of a read from before ``rst_fab_n``
names no buffer line, and the model counts it as taken whenever any line
could take it. The data and the lane order of requests from before
``rst_fab_n`` are not checked, nor are ``STATUS[4]`` and the command held
during the wait. The migration model lets requests of different
pseudo-channels behind one controller leave in any order, which allows more
behaviours, not fewer. The pipeline model has no data, no copy writes, no
second skid-buffer entry, no resets and no second region, and a staging
queue's head leaves whenever the environment chooses.

The results below are from one ``make -C model`` run on commit ``cb8667a``
with rumur 2025.02.02 (16 minutes in all). Passing configurations ran on 2
threads. Failing ones ran on 1 thread, so their traces and state counts
repeat exactly. The machine was shared with place-and-route runs, which
lengthened the times, and times vary by about 10 % between runs anyway.
Migration main took 296 s of its five minutes, because reads of a started
chunk at the old place tripled its states, so on a loaded machine it can run
out of time.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Change from its model's main configuration
     - Outcome
     - States
     - Time
   * - migration main
     - none
     - no error
     - 24,369,322
     - 296 s
   * - migration roles
     - two regions of one chunk, three pseudo-channels, role rule
     - no error
     - 2,576,032
     - 32 s
   * - migration weak
     - new place as soon as the chunk's copy writes are queued
     - stale read, as expected
     - 296,992
     - 6 s
   * - migration oldwrite
     - writes of a started chunk to the old place as well
     - chunk committed without the write, as expected
     - 1,414,808
     - 28 s
   * - migration norole
     - as roles, with the role rule off
     - copy completion miscounted, as expected
     - 13,665
     - under 1 s
   * - migration noidle
     - as roles, without the test for outstanding copy requests
     - copy completion miscounted, as expected
     - 306,192
     - 6 s
   * - migration nodrain
     - one request, two ``rst_mc_n``, no drain of ``cprd``
     - stale copy committed, as expected
     - 51,968
     - 1 s
   * - migration anyorder
     - one request, two lines, no reset, copy reads in any chunk order
     - deadlock, as expected
     - 19,855
     - under 1 s
   * - migration fabreset
     - as roles with one lane request, two ``rst_fab_n``
     - no error
     - 3,515,877
     - 63 s
   * - migration fabnowait
     - as fabreset with one ``rst_fab_n``, no wait after it
     - copy completion miscounted, as expected
     - 2,980
     - under 1 s
   * - migration fabbeats
     - as fabnowait with the wait, but read data may follow its completion
     - old ``cprd`` beat taken, as expected
     - 7,087
     - under 1 s
   * - migration fabepoch
     - as fabnowait with the wait, from epoch 1, epoch cleared by ``rst_fab_n``
     - old ``cprd`` beat taken, as expected
     - 6,699
     - under 1 s
   * - pipeline main
     - none
     - no error
     - 643,237
     - 164 s
   * - pipeline reads
     - lane 0 a write and a read, lane 1 two reads
     - no error
     - 757,139
     - 207 s
   * - pipeline sameedge
     - copy read written in the cycle in which ``s`` moves
     - write behind the copy read, as expected
     - 144,298
     - 5 s
   * - pipeline oldwrite
     - writes of a started chunk to the old place
     - write behind the copy read, as expected
     - 152,087
     - 5 s
   * - pipeline genwrap
     - 1-bit table generation in place of the stale bit
     - request routed by the hashed place, as expected
     - 647,343
     - 58 s

Each failing configuration keeps the counterexample to one rule or
assumption of this specification:

- A request uses the new place only once every copy write of its chunk has
  completed (weak). With the weaker rule, a read of a chunk whose copy writes
  were only queued returns the new frame's old contents after ``rst_mc_n``
  drops them. With the strict rule, user writes that completed in the new
  frame before the reset are kept, a case that migration main reached 1.77
  million times.
- The role rule needs both of its parts (norole, noidle). Without it, the
  copy-read completions of one migration move ``d`` of another. With only the
  test for migrations in progress, a migration out of a pseudo-channel
  retires while its copy-read completions are still on their way, and a new
  migration into that pseudo-channel counts them as its writes. The
  outstanding copy count must therefore run from the FIFO write to the
  completion.
- Only a read may use the old place of a chunk between ``d`` and ``s``
  (migration oldwrite, pipeline oldwrite). A write sent there lands after
  the chunk's copy read, so the new place does not get it and the write is
  lost when the chunk flips. The pipeline model shows the write entering the
  old queue behind the copy read, and the migration model shows the chunk
  committed without it.
- The copy reads of one migration are issued in chunk order (anyorder).
  Otherwise a later chunk takes every line, its writes wait for an earlier
  chunk, and that chunk's reads wait for a line.
- The first copy read of a chunk enters the staging queue at least one cycle
  after ``s`` moves (sameedge). Otherwise a request that I3 routed to the old
  place in the cycle in which ``s`` moved can fall behind the copy read once
  the chunk-start wait has timed out.
- A retiring entry is freed only when no request in I2 or I3 has its stale
  bit set (genwrap). A one-bit generation wraps while a request waits at I3,
  and the request is then routed by its stale miss to the hashed place. A
  stall at I3 can last without limit, so no fixed width is safe. A one-bit
  generation together with table writes that wait while an older generation
  is in I2 or I3 also passed (520,551 states, 146 s, in a separate run with
  ``FREE_RULE`` set to 1 before reads and the side buffer were modelled, left
  out of ``make model`` to keep the pipeline model under five minutes), but
  the stale bit needs no such wait.
- The NoC delivers or drops every ``cprd`` beat of an epoch before the next
  ``rst_mc_n`` ends (nodrain). Otherwise a beat that outlived two resets is
  taken as the answer to a re-issued read, and data from before a user write
  is committed to the new place.
- After ``rst_fab_n`` no migration starts before the memory side's copy
  count is 0 (fabnowait). Otherwise the copy-read completion of a read that
  a controller held across the reset is counted as a copy write of the next
  migration into that pseudo-channel, which is design review T1. In the
  trace the reset keeps a copy read of region 0 at pc 0, region 1 then
  starts into pc 0, and the held read's completion arrives.
- A copy read completes only after its ``cprd`` beats (fabbeats). When the
  count may reach 0 with a beat still on its way, the wait ends early, a new
  migration issues a read, and the beat of the held read can be taken for
  it.
- ``rst_fab_n`` leaves the epoch bit as it is (fabepoch). If it cleared the
  bit, a read issued in epoch 1 and held across ``rst_fab_n`` and then cut
  by a ``rst_mc_n`` during the wait returns a beat of epoch 1, which the
  handshake has just made current again.

Bench gaps
----------

The top-level bench covers 99.8 % of the RTL's lines and 99.0 % of its
branches, but some behaviours are not checked, and a few of its checks depend
on timing:

- The line share of each migration in the copy buffer is not checked. The
  round-robin order of chunk starts is checked by ``test=chunk_turns``, in
  which each of four migrations copying at once must complete at least 15 %
  of the chunks. With three migrations at
  once, a bench run outside the regression (copy_shuffle with seed 22) read
  0.983 copy beats a cycle, and a migration started beside two
  running ones kept four chunks started and none completed for at least 1,000
  cycles. The cause was not found, and copy_shuffle measures exactly two
  migrations.
- That a read of a started chunk did not wait for the flip is checked only in
  flip_read. In random traffic a read that wrongly waited and then went to the
  new place would pass.
- A read served at the old place after a later write to the same block at the
  new place is checked only by the data the controller model returns, not by
  an ordering check. The side buffer's stale bit holding a retirement back is
  not tested directly.
- The hold pool is emptied on ``rst_mc_n`` together with the chunks. A change
  that leaves it full survives the bench; the pool then holds only beats of
  lines that the reset frees, which is argued and not proved.
- The copy-start wait does not look at the side buffers. After ``rst_mc_n`` a
  waiting write can be passed by its restarted chunk and then waits again, and
  a second write that must wait in a lane whose buffer is full stalls the lane
  (126 cycles in the workload test with seed 2, outside the regression).
- The sampler run starts polling the occupancy window only after its requests
  have been sent, so a wrong count in the first window would go unseen.
- The workload run checks ``STATUS`` after polling the retirement of only the
  first of two migrations that end close together. On the current RTL the
  second has always retired by then, but a change in the tracker's timing can
  make the check fail without a fault in the design.
- In the copy_reset run the controller model can count a completion on the
  same ``clk_mc`` edge on which ``rst_mc_n`` falls, so that case depends on the
  simulator's event order. The RTL drops it, as specified.
- A write that stays at I3 after its chunk has completed is checked only in
  side_full, on lane 0 and tracker entry 9 with the side buffer full. A fault
  that stalls such a write once more while the buffer is free only sends it
  through the buffer a cycle or two late, and no check sees that.
- Two mutants of the current draw survive the bench: the write-data enable
  of egress FIFO 1 and bit 5 of the copy-start wait counter stuck at 1. Both
  are proved to change no output of the block, as is the reset value of the
  occupancy busy flag, a survivor of an earlier draw (design review,
  Surviving mutants); the first only under the rule of its reader, which is
  proved as well.
