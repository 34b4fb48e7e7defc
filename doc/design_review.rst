Mastic-ILV design review
========================

The plan of Mastic-ILV went through two design reviews. The first found R1 to
R13 and the second the cases S1 to S6. Two later changes of the architecture,
the hold pool of the copy engine and the routing of reads to the old place of
a started chunk with a side buffer for waiting writes, were worked through the
cases T1 to T11. The change for ``rst_fab_n`` alone during a copy
(specification, Resets) was worked through T12 to T23 on paper against the
specification and interface of ``7cf364e``, the change's design note
(``rst_fab_n`` alone during a copy) and the RTL of ``7cf364e``. The change is
now in the RTL and the bench, and the status of T1, T2 and T12 to T23 gives
the runs of ``make bench`` on ``e5c9963``, which passes all 12 runs (17 of 17
items). Each row below gives the failing case, the answer in the design and
the test or run that checks it.

Bench tests are runs of the top-level bench, named by their ``test=NAME``
argument. Model configurations are those of the Model checking section of the
specification. The status is that of the bench runs on the RTL of commit ``6ab867e``
with the bench of the following commits, and of the runs named in the row.
The rows T1 to T11 were worked against the RTL of ``5d8595c``, the lane and tracker
changes of ``d101247`` and the models of ``d347900``, whose Model checking
section names the configurations of T3. Their bench runs used
Verilator 5.046 outside ``signoff``, with seed 1 (seed 2 for ``copy_reset``
and ``resets``), on the RTL of ``5d8595c`` with ``ilv_ingress``,
``ilv_tracker`` and ``mastic_ilv`` taken from ``d101247`` and a behavioural
model of the kit's clock gate. The bench's listed runs
``test=ahb,flip_read,copy_shuffle`` with seed 8 and ``test=copy_reset`` with
seed 7 also pass on that build.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 26 26 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - One migration sends copy writes into its destination at about twice
       what the pseudo-channel can serve next to its hashed traffic. The
       controller's queue fills and both lanes stall behind it.
     - high
     - Copy writes are paced per destination pseudo-channel (``PACE``), and
       one beat a cycle comes from two migrations into different
       pseudo-channels. The testbench's controller model serves each
       pseudo-channel at its own rate.
     - ``test=workload``, ``test=copy_rate``
     - passes
   * - R2
     - With one chunk in progress, the reads of the next chunk wait for the
       flip. The copy stays below one beat a cycle and drops to 0.69 at a
       60-cycle round trip.
     - high
     - Up to four chunks are in progress, and reads are issued against free
       buffer lines. The Copy engine section of the specification states the
       round trip up to which one beat a cycle holds and the rate above it.
     - ``test=copy_rate`` (round trips of about 100, 140 and 200 cycles),
       ``test=workload``
     - passes; the workload run reads 1.00 beat a cycle (0.996) since the
       copy engine's hold pool, against the goal of 1.00 (0.93 before)
   * - R3
     - A sequential stream over a migrating region stalls at the copy pointer
       at every chunk. It runs at about 0.09 requests a cycle for the whole
       migration, and everything behind it on its lane waits.
     - high
     - A chunk counts as started from its first copy read, which waits up to
       32 cycles while a lane holds a request for the chunk in I0 to I3. The
       stream gets ahead of the copy.
     - ``test=stream_admit`` for the rate. Murphi pipeline main for the order
       of the requests and the copy read.
     - passes (pipeline main passes)
   * - R4
     - A hot region spread by a low-bit hash lands whole on one
       pseudo-channel after migration and runs it at 2.7 times its rate for
       good.
     - medium
     - The migration controller admits a candidate only if its sampled rate
       plus the target's load fits within ``ADMIT``. It does not migrate while
       the hash masks take the pseudo-channel from bits below the region.
     - ``test=stream_admit`` (refusal), ``test=sampler`` (one admission
       refusal a window), ``test=hash`` (refusal with masks below bit 21)
     - passes (``test=hash`` passes)
   * - R5
     - A ``rst_mc_n`` during a copy flushes reads whose data never arrives.
       The copy waits forever, the pointer never passes, and both lanes stop
       at the chunk. Copy writes flushed after the flip leave the new frame
       stale.
     - high
     - A completed pointer follows the copy-write completions. ``rst_mc_n``
       returns the started pointer to it and the copy goes on. Copy reads
       carry an epoch bit.
     - ``test=copy_reset`` (``rst_mc_n`` at copy reads, writes and bursts of
       chunks 3 to 9, 200 and 511). Murphi migration main.
     - passes (migration main passes)
   * - R6
     - ``rst_mc_n`` clears a Gray completion count in one edge and flips
       several bits at once. The fabric side decodes phantom completions and
       the occupancy wraps. A fabric-only reset credits the whole memory-side
       count at its first sample.
     - high
     - The completion counts and every outstanding count sit under the reset
       handshake and are cleared on both sides together. Completions during
       the handshake are dropped.
     - ``test=resets`` (each reset alone with non-zero counts in all 32
       pseudo-channels, counts back to 0)
     - passes
   * - R7
     - ``rst_fab_n`` alone clears the tracker and sweeps the table while the
       HBM keeps its data. A read of a region that hardware moved goes to its
       stale hashed location, and software cannot rebuild a table that
       hardware chose.
     - high
     - None in hardware. The specification states that ``rst_fab_n`` alone
       resets the address map and that the stack's contents are lost to
       software, as after power-on.
     - ``test=resets`` (no old mapping used after ``rst_fab_n``, memory side
       flushed)
     - passes
   * - R8
     - The kit's fakeram models OR a write into the old word and give X while
       disabled. A swept X stays X, a region migrated twice maps to the OR of
       its two channels, and the four-state reset check fails.
     - high
     - The project has its own models of all four macro types, and a one-way
       update is a read-modify-write.
     - ``test=resets`` (a swept set read back), ``test=workload`` (a region
       migrated twice maps to its last channel)
     - passes
   * - R9
     - A fabric-only reset clears the write pointer in the same edge as the
       handshake request. The two arrive one ``clk_mc`` edge apart, and the
       read side pops a stale slot into a live controller.
     - medium
     - A reset freezes the pointers, the synchronized request stops the other
       side, and both sides clear only after the acknowledge. That round trip
       sets the minimum reset length.
     - ``test=reset_phase`` (each reset at 8 ``clk_fab`` phases with 0, 1 and
       64 FIFO entries), ``test=reset_min``
     - passes
   * - R10
     - With every third M7 track reserved, an M7 strap can be only one track
       wide. With M8 straps 50 um apart the block alone drops about 2 %, which
       leaves too little of the 3 % for the top.
     - high
     - The block's share is 1.5 %, set in the specification's limits. The
       sign-off's power sources are the points where the top's M8 straps,
       21.6 um apart, cross the block's M7 straps. Vertical current runs on
       wider M5.
     - The ir check of ``signoff`` with the M8 crossings as its sources
     - passes in backend-11 with the grid of ``7955b6e`` (M6 straps under
       the top's M8 rows, four M5 pairs over each egress FIFO macro, M7
       straps every 24 tracks): VDD 0.78%, VSS 1.19% at the egress FIFO
       macros by the south edge. It failed in backend-6, the first run that
       reached the analysis (VDD 2.59%, VSS 3.22%); backend-4 and backend-5
       stopped before it
   * - R11
     - The outline is over 1.3:1. The sign-off's utilization counts macros,
       the flow's ``CORE_UTILIZATION`` would build a core 36 % larger, and
       halos bring the placeable density to 62 %.
     - medium
     - The core size is set explicitly. Utilization is defined with macros
       and halos subtracted, and the project's floorplan check reports it
       beside the sign-off's figure.
     - ``scripts/check_floorplan.tcl`` on the placed database
     - passes
   * - R12
     - An early clock tap for the SRAMs must lead by about 50 ps at SS to meet
       hold at FF, which leaves 30 ps of the 80 ps skew budget.
     - medium
     - There is no tap. Each SRAM and FIFO macro clock pin is taken off the
       tree before it is built and then driven by a buffer of its own, of the
       type of the nearest leaf buffer and on that leaf's parent net, so it is
       clocked with the flops around it. Hold at the macro inputs is repaired
       with HB cells.
     - ``scripts/hold_share.tcl`` and ``scripts/clock_tree.tcl``, run
       backend-trial-1
     - passes on the routed database of backend-5: skew 76.6 ps and
       insertion 311.9 ps at SS, clock-pin slew 51.7 ps at most, hold-cell
       share 1.61%, and signoff's hold met at every corner in both modes
       (worst +5.5 ps at FF)
   * - R13
     - Re-migrating a region whose source and target sit behind one
       controller puts 0.795 G/s on its 0.8 G/s, so any hash imbalance stalls
       both lanes.
     - medium
     - The target must sit behind another controller than the source, and
       copy requests wait while the controller's fill is above
       ``PACE[23:16]``.
     - ``test=workload`` (a re-migration), ``test=copy_rate`` (fill
       threshold)
     - passes
   * - S1
     - After a ``rst_mc_n`` alone, a read that went to the new frame once its
       chunk's copy writes were queued returns stale data when the reset
       drops those writes. A user write that completed in the new frame is
       overwritten when the copy restarts.
     - high
     - A request goes to the new place only once the completed pointer has
       passed its chunk, and stalls while ``d <= c < s``. On ``rst_mc_n`` the
       copy requests in the staging queues are dropped, ``s`` returns to
       ``d`` and the epoch changes.
     - Murphi migration main and migration weak, ``test=copy_reset``,
       ``test=resets``
     - passes (migration main passes, migration weak gives its expected
       counterexample)
   * - S2
     - Two migrations in one remap set can both take its last free way, and
       one retirement then overwrites the other's mapping.
     - high
     - A way is reserved before the tracker entry is taken, counting the ways
       that migrations in progress hold. A mapped region keeps its own way,
       and a candidate with no way left is refused.
     - ``test=order`` (set refusals)
     - passes
   * - S3
     - When one pseudo-channel is the source of one migration and the
       destination of another, its copy-read completions are counted as copy
       writes of the second.
     - high
     - The role rule of the migration controller, with its test for
       outstanding copy requests (specification, Migration controller and
       sampler).
     - Murphi migration roles, norole and noidle, ``test=order`` (role
       refusals)
     - passes (norole and noidle give their expected counterexamples)
   * - S4
     - The hold budget left out the input ports. With inputs at a minimum
       delay of 0 from the clock port and 350 ps of insertion delay, each
       input would need about 350 ps of hold delay, and the AHB outputs would
       keep 43 ps.
     - none
     - No fix is needed. The sign-off times port budgets from the mean clock
       arrival at the registers (``at_mean_arrival`` in the constraints), so
       a port's hold and output budgets do not depend on insertion delay.
     - ``scripts/hold_share.tcl``, run backend-trial-1
     - 2.02% after repair in both modes with placement parasitics, the
       input ports included (backend-trial-1); not yet run on a routed
       database
   * - S5
     - With two chunks in progress and ping-pong buffers, the copy engine
       cannot keep one beat a cycle at a 100-cycle round trip.
     - high
     - Four chunk slots and a buffer of 16 lines of eight beats, with even
       beats in one macro and odd beats in the other, and reads issued against
       free lines. The reads of one migration go in chunk order, because any
       other order can deadlock.
     - ``test=copy_rate``, ``test=workload``, Murphi migration anyorder (the
       deadlock without chunk order)
     - passes (migration anyorder gives its expected counterexample). The
       workload run read 0.93 beat a cycle, a loss measured to come from port
       conflicts on the single-port copy-buffer macros when beats return out
       of order; with the hold pool it reads 1.00 (0.996) and
       ``test=copy_shuffle`` holds the rate with shuffled beats
       (specification, Copy engine).
   * - S6
     - An AHB write taken while ``rst_fab_n`` is asserted is dropped but
       answered OKAY, so software takes it as done.
     - medium
     - A front end that is never reset answers ERROR to any transfer
       taken during the fabric reset, its handshake or the table sweep, and
       to a ``TABLE_DATA`` transfer whose wait states are cut by
       ``rst_fab_n``.
     - ``test=ahb`` (a second slave drives ``hready`` while the block is in
       reset)
     - passes
   * - T1
     - A channel controller still holds copy requests of pc 4 when
       ``rst_fab_n`` alone clears the outstanding copy counts. After the
       sweep a migration into pc 4 passes the role rule, and the held
       copy-read completions of pc 4 arrive while its chunk 0 is in flight.
       They are counted as its copy writes, so ``d`` passes chunk 0 before
       any of its own writes has completed, and a read of chunk 0 goes to a
       frame that does not hold the data yet. A copy read held across the
       reset also returns ``cprd`` beats with epoch 0, which is the epoch
       after reset, and they are taken as the answer to a new read of the
       same line.
     - high
     - The memory side counts the copy
       requests that the controllers have taken and not completed, and
       ``rst_fab_n`` does not clear that count. After the handshake the
       migration controller starts nothing until the count reads 0, a copy
       read completes only after its ``cprd`` beats, and ``rst_fab_n``
       leaves the epoch bit as it is (specification, Resets). The
       interface no longer asks for ``rst_mc_n`` with ``rst_fab_n``.
     - Murphi migration fabreset, fabnowait, fabbeats and fabepoch.
       ``test=fab_stale``, ``test=fab_beats``, ``test=fab_epoch`` and
       ``test=fab_cand``
     - passes: ``make bench`` on ``e5c9963`` (runs with seeds 2 and 4).
       ``fab_stale`` holds 187 copy requests of four controllers across
       the reset, and the held command's first copy read comes after the
       last held completion. In ``fab_beats`` and
       ``fab_epoch`` controller 0 holds 16 copy reads across the reset and
       returns their beats, which are dropped, also where ``rst_mc_n``
       follows in the handshake or the wait. With the same bench on the RTL
       before the change (``rtl/`` of ``0aea467``) each of the four fails
       alone (``fab_stale``: ``STATUS[4]`` 0 with 189 held and the command
       taken during the wait; ``fab_beats``: a copy read taken while 16 are
       held; ``fab_epoch``: a read of epoch 1 where 0 is expected).
       ``make -C model`` on ``cb8667a`` (rumur 2025.02.02):
       fabreset passes with 3,515,877 states in 63 s, and fabnowait,
       fabbeats and fabepoch give their counterexamples.
   * - T2
     - The copy write request of line 3 is offered on ``egr2``, or already
       taken by controller 2, while its ``cpwr`` burst waits behind an
       earlier one or has sent beats 0 to 3, and ``rst_fab_n`` falls. The
       request stays offered and is taken, and the burst is never finished.
       The interface gives no outcome for a controller that holds a write
       whose data never comes, and the bench's controller model completes
       such a write with no effect on memory, which neither the interface
       nor the integration notes state. A controller that waits for the
       data stops that pseudo-channel for good. Beats held in the copy
       engine's pool belong to lines still being read, which have no request
       yet, so the pool adds no case.
     - medium
     - The interface (Copy write, Egress) now states it. The controller
       must complete such a write with a copy completion, without waiting
       for the missing beats, and may leave any data or none at its
       location. After ``rst_fab_n`` the block starts no migration, which
       could take the frame again, before that completion.
     - Murphi migration fabreset (copy writes kept across ``rst_fab_n``
       complete without their data). ``test=fab_cut`` (T13)
     - passes: ``test=fab_cut`` cuts the burst after 0 to 8 beats with the
       request in each of the four places of T13, and the next migration
       into the frame starts only after the cut write's completion and reads
       back the two chunks it copied (``make bench`` on ``e5c9963``, the run
       with seed 3). On the RTL before the change it fails on a copy read
       taken while the cut write is still offered on ``egr2``.
   * - T3
     - The Murphi models of reads at the old place of a started chunk and of
       the side buffer, as of ``d347900``.
     - none
     - No fault shown within the models. Migration main lets a read of a
       chunk between ``d`` and ``s`` go to the old place and checks that it
       returns data that was current at its place after it was routed, and
       migration oldwrite and pipeline oldwrite show why a write must not go
       there. Both models leave out re-migration and ``rst_fab_n``, so the
       cases of T1 and T8 are outside them, and no property of the pipeline
       model checks that a request for the side buffer's block stays behind
       it (the specification says so).
     - Murphi migration main, migration oldwrite, pipeline main, pipeline
       reads and pipeline oldwrite. ``test=flip_read`` for the request behind
       the side buffer's block.
     - ``make model`` on the models of ``d347900`` (rumur 2025.02.02, 2
       threads) gives every configuration its expected outcome. Migration
       main passes with 24,369,322 states in 251 s, pipeline main in 155 s
       and pipeline reads in 197 s, and both oldwrite configurations give
       their counterexamples.
   * - T4
     - Lane 0 reads block 5 of chunk 2 while ``d`` is 0 and ``s`` is 7, so
       the read goes to the old place on pc 4, where it waits behind a full
       staging queue. The chunk flips. Lane 1 then writes block 5, and the
       write goes to the new place on pc 20 and completes. Lane 0's read is
       served afterwards and returns the data from before that write. The
       data is right, because the read was accepted first, and a read
       accepted after the write's completion is routed after the flip to the
       new place. The interface states this outcome only for a later write
       of the same lane, and makes the order between lanes free only for
       requests in the same cycle. It also leaves out that a later read of
       the same lane, at the new place, can complete before the earlier one.
     - medium
     - The interface (Where requests meet) now has the case of a read at the
       old place against a write of the other lane, and that a later read of
       the same lane at the new place can complete before it. A request
       accepted after a write's completion is routed to where the write went.
     - no test of the outcome (``test=flip_read`` checks the route and the
       lane order only)
     - worked on paper against the RTL of ``d101247``
   * - T5
     - Lane 0 writes block 5 of chunk 2, and the write waits in its side
       buffer. Lane 0 then reads two beats from the last beat of block 4
       (``addr[7:5]`` of 7, ``beats`` of 1), a request that the interface
       forbids but forwards. Its first block is not the write's, so it
       passes the write and returns the first beat of block 5 from before
       it. The interface says that only the first block of such a request
       is ordered against a migration, but not that it can now also leave
       its own lane's order.
     - low
     - The interface (Where requests meet) now says that such a request can
       pass a waiting write of its own lane and read the next block's data
       from before it.
     - no test
     - worked on paper against the RTL of ``d101247``
   * - T6
     - Lane 0 writes and lane 1 reads one block of a chunk between ``d``
       and ``s``, in the same cycle or a few cycles apart, around the flip.
     - none
     - No fault shown. The read goes to the old place, which no request
       writes once the chunk has started, so it returns the last write
       served there before the copy read. The write waits in its side
       buffer and goes to the new place once ``d`` passes the chunk. A
       write routed before ``s`` passed the chunk is in I4 or the queue
       ahead of the copy read, so the copy carries it.
     - ``test=flip_read`` (lane 1 reads chunk c while lane 0's write
       waits)
     - passes in a Verilator run of the RTL of ``5d8595c`` with the lanes
       and tracker of ``d101247``
   * - T7
     - The chunk flips while a read routed to its old place is still in a
       staging queue or an egress FIFO.
     - none
     - No fault shown. After the flip no request writes the old place of
       the chunk. Writes routed there before ``s`` passed the chunk are
       ahead of the copy read in the same queue, FIFO and pseudo-channel,
       and the flip waits for copy writes that follow that read, so the
       queued read returns the chunk's data at the flip. After ``rst_mc_n``
       the read is served there, or lost with its FIFO and counted in
       ``LOST``.
     - ``test=flip_read``, ``test=workload`` (the reference model takes a
       read at the old place only if it was accepted before the flip)
     - both pass in the Verilator run of T6
   * - T8
     - A read routed to the old place of chunk 511 of a re-migration waits
       in I4 for a full queue. ``d`` reaches 512 and the entry retires, and
       the old frame returns to the list, because the stale bit covers only
       I2, I3 and the side buffers. A new migration then takes that frame.
     - none
     - No fault shown. The new migration's copy writes reach that
       pseudo-channel only through the same queue, which takes no copy
       request while an earlier lane request for it is refused, so they and
       every user write after its flips stay behind the read.
     - open: no test
     - worked on paper against the RTL of ``d101247``
   * - T9
     - ``rst_mc_n`` in mid-copy, with beats in the hold pool, a ``cpwr``
       burst started and a write waiting in a side buffer.
     - none
     - No fault shown. The pool holds only beats of lines still being read,
       because a line's write is picked only once its eight beats are in the
       macros, and the pool and those lines are cleared in the same cycles.
       A head line whose beat 0 is offered keeps its ring entries and
       finishes its burst, and the ring entries of the line behind it are
       dropped. The waiting write goes to the old place once ``s`` is back
       at ``d``, ahead of the chunk's new copy reads.
     - ``test=copy_shuffle`` (eight ``rst_mc_n`` with shuffled beats, some
       with ``cpwr`` held back), ``test=copy_reset``, ``test=flip_read``
       (``rst_mc_n`` with a write in the side buffer)
     - all pass in the Verilator run of T6, copy_shuffle at 1.00 beat a
       cycle before and after the resets
   * - T10
     - A staging queue is full while a lane holds a read for the old place
       in I4, a write in its side buffer and a request in I3.
     - none
     - No fault shown. I4 is loaded from the side buffer or from I3, one
       request a cycle, and both wait for the same room flag, so a queue
       still takes at most two lane requests a cycle and the three free
       entries for a copy request still hold. The read in I4 keeps the copy
       reads of its queue behind it, and a request held at I3 is routed
       again in every cycle, so it sees a flip that happens while it waits.
     - ``test=copy_reset`` (a stopped controller), ``test=copy_rate`` (fill
       threshold)
     - both pass in the Verilator run of T6
   * - T11
     - The copy engine's ordering with the hold pool: the writes of a chunk
       in fill order, the chunks of a migration in order, and ``cpwr`` beats
       0 to 7 of one burst after another.
     - none
     - No fault shown. A line's place in its chunk's write order is taken
       when its eighth beat is accepted on ``cprd``, and a write is picked
       only for the line whose place equals its chunk's write count and
       whose beats are all in the macros. A chunk's writes wait while an
       older chunk of the same migration has writes left to pick. The ring
       sends beats 0 to 7 from slot ``beat[1:0]`` and fetches the next
       line's beats only once that line's request is taken. The pool always
       has a register for an arriving beat.
     - ``test=copy_shuffle``, ``test=copy_rate``, ``test=workload`` (the
       reference model checks chunk order, fill order, burst order and
       beats)
     - all pass in the Verilator run of T6
   * - T12
     - Controller 0 holds every completion of the copy reads of a
       migration out of pc 4 into pc 20, and ``rst_fab_n`` alone is low for
       4 cycles (``test=fab_stale``). After the sweep a ``MIG_CMD``
       commands a migration from pc 12 into pc 4, and the completions are
       then released.
     - none
     - No fault shown in the plan. The memory-side count holds the reads
       that controller 0 has taken, and a copy read still offered on
       ``egr0`` keeps the flag at 1 by itself. ``rst_fab_n`` touches
       neither, so after the sweep ``STATUS[4]`` is 1, the command waits in
       ``cmd_pending`` and ``STATUS[13:8]`` stays 0. After the release,
       controller 0 returns one completion a ``clk_mc`` cycle. Each lowers
       the count, and its Gray count is absorbed by the outstanding copy
       count of pc 4, which stays 0. The offered read is taken and counted
       before its completion. The command starts after the last one, and pc
       4 passes the role rule with an exact count, so the completions of
       chunk 0 at pc 4 are the new migration's own. A ``cprd`` beat of a
       held read finds no line reading and is dropped, whatever its epoch.
       As written, the test also fails with the wait, because the bench's
       ``migrate`` task expects a tracker entry 24 cycles after ``MIG_CMD``
       and the completions are released only once chunk 0 has started.
     - ``test=fab_stale``, rewritten (command held and ``STATUS[4]`` at 1
       before the release)
     - passes: ``make bench`` on ``e5c9963``, run
       ``test=resets,fab_stale,fab_cand`` with seed 2. With 187 copy
       requests held after the sweep, the command is held and a second one
       refused while ``STATUS[4]`` is 1. The completions are released at
       cycle 38,759, the last returns at 38,824 and the held command's
       first copy read is taken at 38,873, and ``d`` follows the new
       migration's own copy writes for three chunks.
   * - T13
     - ``rst_fab_n`` alone falls in each cycle of the ``cpwr`` burst of
       line 3 into pc 20 (before beat 0, at beats 0 to 7, after beat 7
       before the completion), with the write's request in the staging
       queue, in the egress FIFO, offered on ``egr2`` or taken by
       controller 2. ``cpwr_valid`` falls at once, so the beat offered in
       that cycle is not taken. A request in the staging queue is dropped
       with it, and one in the FIFO is dropped by the handshake or still
       moves into the egress register before the memory side sees the
       reset. When it is dropped, up to all eight beats are with the NoC
       for a request that no controller will get. The interface listed only
       the offered and taken cases, with at most seven beats. The next
       migration takes tracker entry 0 and free lines again, so its tags
       repeat, and a join that kept the beats of a dropped request would
       write them into the new frame.
     - medium
     - The interface (Copy write) now lists the dropped request, allows
       none to all eight beats, and states that a beat taken before
       ``rst_fab_n`` falls must never be joined with a request that the
       block issues after it. The plan covers the other cases. An offered
       copy request keeps the flag at 1, then its take register does, then
       the count, until the controller completes the write without data.
     - ``test=fab_cut``: ``rst_fab_n`` alone at each beat of a
       burst and after beat 7, with the request held in the staging queue,
       the FIFO and the egress register (``egr_hold``) and in the
       controller model. It checks that the wait ends only after the write
       completes and that no earlier beat is joined with a later request.
     - passes: ``test=fab_cut``, all 36 cases (``make bench`` on
       ``e5c9963``, run ``test=reset_min,fab_cut`` with seed 3). The wait
       ends at most 10 ``clk_fab`` cycles, as polled, after the cut write's
       completion. Interface changed.
   * - T14
     - ``rst_mc_n`` falls while the request of line 3's copy write is in
       the egress FIFO and beat 0 of its burst has been offered. The burst
       is finished on ``cpwr`` and the handshake drops the request. The
       chunk restarts from ``d``, and a later write of the same entry and
       line names another block. With bit 9 of the copy write tag at 0,
       that write carried the same tag, and the ports gave the NoC no way
       to tell the finished burst from a live one. A burst whose beat 0 was
       offered just before the fabric side sees the memory reset can even
       be taken after ``rst_mc_n`` has risen. A join that pairs it with the
       later request writes another block's data into the new frame.
     - medium
     - Copy writes carry the epoch bit in tag bit 9, in the egress
       request's ``id`` and in ``cpwr_id``. The bit is taken when the
       request leaves the pick stage and kept with the line in the
       write-out queue and the ring (eight flops), so the finished burst
       carries the epoch from before the reset and every write formed after
       the handshake the new one. The interface (Copy write) states the
       rule at the ports: the NoC joins by the whole ``id``, so the burst
       joins no request and is dropped, and each burst must be delivered or
       dropped before the end of the second ``rst_mc_n`` after its request
       was issued. Interface and specification (Copy engine) changed.
     - A directed test: ``rst_mc_n`` with the write's request in the
       egress FIFO and beat 0 offered, ``cpwr_ready`` held low until after
       the handshake. It checks that the finished burst's ``id`` differs in
       bit 9 from every copy write request issued after the reset, among
       them the next write of the same entry and line, and that no burst is
       joined with a request of another epoch.
     - fixed: ``test=cut_write`` (seed 10) cuts the first copy write of
       three chunks with ``rst_mc_n``, its burst finished while the reset is
       low, as it rises and with ``cpwr_ready`` held low past the
       handshake, and reads every copied chunk back from the new frame. The
       bench's NoC model joins data and requests by the whole ``id``, and
       the reference model checks bit 9 of every copy write tag against the
       epoch. It passes on ``1cd6753``. With the mend taken out every bench
       run fails on that epoch check, and ``test=cut_write`` alone, on the
       bench of ``720cd8f`` before the check was added, failed on the data
       read back
   * - T15
     - A copy read of pc 4 from epoch E is held by controller 0 when the
       resets fall together or overlap. ``rst_fab_n`` falls, then
       ``rst_mc_n``, and they rise in either order. Or ``rst_mc_n`` falls
       first and ``rst_fab_n`` cuts its handshake. Or ``rst_mc_n`` falls
       during the fabric reset's handshake or during the wait.
     - low
     - No fault shown in the plan. The memory reset clears the count at its
       second ``clk_mc`` edge and the controller drops the read. The fabric
       side sees the memory handshake at least once, because the memory
       side's request waits for its acknowledge, so E is not current when
       ``cprd_ready`` rises. It sees it twice only when ``rst_fab_n`` cuts
       the handshake before the memory side has seen the acknowledge, and
       then no copy read is held and the NoC has dropped its beats. A
       ``rst_mc_n`` in the handshake or the wait lets the wait end with the
       internal reset. The specification (Copy engine) said that the bit
       changes also while the fabric side is in reset. It cannot while the
       reset synchronizer is asserted, since ``mc_busy`` is then 0, and it
       changes once the synchronizer releases. The sentence is corrected.
     - ``test=fab_epoch``: a read held across ``rst_fab_n``, then
       ``rst_mc_n`` at each ``clk_fab`` phase of the handshake and of the
       wait, with the controller model returning the held read's beats.
       ``test=reset_cross``, ``test=reset_phase`` and ``test=reset_min``
       for the handshake
     - partly run, passes: ``test=fab_epoch`` holds 16 reads across
       ``rst_fab_n``, returns the beats of those that the controller serves
       before the memory reset, and applies ``rst_mc_n`` 0 to 14
       ``clk_fab`` cycles after ``rst_fab_n`` rises, in even steps, and
       once in the wait. ``test=reset_cross`` applies both resets together
       and overlapping in either order at their minimum length during a
       copy. Both pass in the run with seed 4 of ``make bench`` on
       ``e5c9963``. Specification changed. open: the odd cycles of the
       handshake, and a ``rst_fab_n`` that cuts a memory-side
       handshake with a read held, as directed cases
   * - T16
     - Each reset at exactly 4 cycles of its own clock, at each eighth of a
       ``clk_fab`` period, alone and together, with copy requests held by
       the controllers. The specification derived the figure from the AHB
       front end, which depends on ``blocked`` and so on the internal reset
       and the sweep, not on ``rst_fab_n`` itself.
     - low
     - No fault shown at that length. Falling between two edges,
       ``rst_fab_n`` is seen low by four edges and the synchronizer stays
       asserted for two more. The first edge sets the handshake request,
       which then holds the internal reset, and the ports go from the
       synchronizer's gating to the registered stop flags without a gap.
       The flag's synchronizer is cleared for six edges, reads the flag
       from the second edge after release, and the internal reset lasts
       until the memory side's acknowledge has crossed back and fallen. At
       4 ``clk_mc`` cycles of ``rst_mc_n``, the count, the take registers
       and the completion register are held by the internal reset to the
       end of its handshake. Nothing needs more than the synchronizer's
       asynchronous clear, so the specification (Resets) now calls the 4
       cycles a margin.
     - ``test=reset_min`` (4.0 cycles of each reset at eight phases, alone
       and together). It holds every completion across the pulse, so it
       also runs the wait.
     - passes: ``test=reset_min`` (run with seed 3) and
       ``test=reset_cross``, whose every reset is at its minimum length
       (run with seed 4), in ``make bench`` on ``e5c9963``.
       The run with seed 4 also starts from a random state with both
       resets low for exactly 4 cycles from time 0 (``+power_on_min``).
       Specification changed.
   * - T17
     - An AHB transfer and a NoC request or ``cprd`` beat in the first cycle
       after ``rst_fab_n`` rises, after the internal reset ends and after
       the sweep. An egress take and a completion in the first ``clk_mc``
       cycle after ``rst_mc_n`` rises and after its handshake.
     - none
     - No fault shown. The synchronizer holds ``reqN_ready``,
       ``cprd_ready`` and ``cpwr_valid`` at 0 for two edges after the rise.
       The lanes' registered stop then holds ``reqN_ready`` at 0 to the end
       of the sweep, the copy engine's registered ``cprd_ready`` holds 0 to
       one cycle past the internal reset, and the empty engine offers no
       ``cpwr`` beat. In that cycle the engine registers ``cprd_valid``
       without the port taking the beat, and drops it since no line reads.
       AHB transfers get ERROR while ``blocked``. From the first cycle after
       the sweep they are taken, and a ``MIG_CMD`` is held while
       ``STATUS[4]`` is 1. After ``rst_mc_n`` rises, ``egrK_valid`` is gated
       for two edges, and the egress registers, the completion register,
       the take registers, the count and the flag stay cleared to the end of
       the handshake. No port takes a transfer while the logic behind it is
       in reset.
     - ``test=reset_min`` and ``test=ahb`` (a transfer in every cycle around
       a reset). ``test=fab_stale`` for a ``MIG_CMD`` in the first cycle
       after the sweep
     - partly run, passes: ``test=reset_cross`` puts an AHB write and a
       lane request in the first ``clk_fab`` cycle after the last reset
       input rises, for each kind of reset at 24 points of a request's
       crossing (``make bench`` on ``e5c9963``, seed 4).
       open: no test writes a ``MIG_CMD`` in the first cycle after the
       sweep. ``fab_stale`` writes its command a few transfers later
   * - T18
     - A controller holds more than 255 requests of one pseudo-channel, for
       example the copy reads of a migration out of pc 4 whose completions
       it holds back, as in ``test=fab_stale``. A line is freed when its
       burst is written, not when its read completes, so the copy engine
       does not bound these reads. With counts that stop at 255, 255
       completions bring the copy count of pc 4 to 0 with reads still held,
       and a migration into pc 4 passes the role rule and counts the rest as
       its copy writes, as in T1. The memory side's 13-bit copy count wraps
       at 8,192 held reads.
     - medium
     - The egress FIFO's write stage holds a request while its
       pseudo-channel's outstanding count or outstanding copy count is 252
       or more (specification, Egress FIFOs). No count passes 254, so both
       counts and the memory side's copy count (at most 8,128) are exact
       however many requests a controller holds back, and the interface
       (Egress) states the limit. A controller that holds back completions
       until a later request arrives stalls its pseudo-channel, and the
       interface forbids that. In ``test=workload`` with seed 1 no count
       passed 114, so the limit held no request there.
     - A directed test with a controller that holds back the completions of
       pc 4 beyond the limit, which checks that the copy reads stop at the
       limit, that ``OCC`` equals the requests the controller holds, that a
       migration into pc 4 is refused until they have completed, and that
       after ``rst_fab_n`` ``STATUS[4]`` stays 1 and a command is held until
       they have completed
     - fixed: ``test=copy_held`` (seed 5) and ``test=copy_held_fab``
       (seed 6) hold back the copy completions of pc 4, retire the
       migration with 205 copy reads outstanding and check ``OCC``, the
       refused command, and after ``rst_fab_n`` ``STATUS[4]`` and the held
       command. The reference model flags a controller that holds more
       than 254 requests of a pseudo-channel. Both pass on ``1cd6753``, and
       with the mend taken out both fail at 255 held requests
   * - T19
     - A copy completion with no counted take: one for a request taken in
       the same cycle, one for a request taken before a ``rst_mc_n``, or a
       take counted at the first ``clk_mc`` edge after ``rst_mc_n`` falls,
       when the plan reads the egress register's valid flop and the port's
       ``egrK_valid`` is already 0.
     - low
     - No fault shown within the interface's rules. A take is registered on
       its edge and counted on the next, and the completion of the same
       request is registered no earlier than that and counted a cycle
       later. Completions from before ``rst_mc_n`` never arrive, and the
       memory reset clears the count, the take registers and the completion
       register from its second edge, which also removes the take that the
       valid flop gave at the first. The specification does not say what the count does below 0. A
       completion that breaks the rules takes it from 0 to 8,191 and holds
       every later wait until ``rst_mc_n``. The specification (Completions,
       occupancy and the reset handshake) must state the wrap, or a stop at
       0 as the outstanding counts have. We prefer the wrap, which fails
       towards waiting and shows in ``STATUS[4]``.
     - ``test=fab_stale`` with copy takes and completions on all four
       controllers in one ``clk_mc`` cycle and ``rst_mc_n`` during the
       wait, which also lets the mutants check reach the count's adder
     - partly run, passes: ``fab_stale`` takes and completes copy
       requests on all four controllers, up to four completions in a
       ``clk_mc`` cycle, and ``fab_epoch`` applies ``rst_mc_n`` during the
       wait (``make bench`` on ``e5c9963``). Hand mutants of
       the count's adder (the change without its sign, the completions of
       one controller left out) fail the bench runs of ``61c9ffc``. The
       mutants check of ``0aea467`` draws no mutant in the count. open: the
       specification does not state the wrap
   * - T20
     - The last copy completion comes at each ``clk_fab`` phase against the
       end of the handshake, and the flag's synchronizer and the Gray
       count's resolve a cycle apart. The wait must not end on a flag
       sampled before the memory side was quiet, nor before the last
       completion has reached the fabric side's counts.
     - none
     - No fault shown. The wait flop first reads the flag in the cycle after
       the internal reset falls. That value was sampled two edges after the
       fabric side's synchronizer sampled the memory side's acknowledge low,
       so after the memory side had stopped and cleared its FIFOs. No copy
       request can then reach an egress register, and the flag has no gap
       from an offered request through its take register to the count, so
       a stale sample can only read 1. The Gray count changes on the
       ``clk_mc`` edge before the flag falls, so it reaches the counts at
       most a cycle after the wait ends, and at least ten cycles pass
       before the migration controller takes a tracker entry.
     - ``test=fab_stale`` with the release at each of eight ``clk_fab``
       phases. The crossing check of ``signoff`` with the copy flag's
       ``[[crossing]]`` entry
     - partly run, passes: the 36 releases of ``fab_cut`` and those of
       ``fab_stale`` and ``fab_cand`` fall at varied phases. Every
       ``STATUS`` read checks the bench's bound of 12 ``clk_fab`` cycles,
       and in ``fab_cut`` the wait ended at most 10 cycles after the last
       completion (``make bench`` on ``e5c9963``). The ``[[crossing]]``
       entry for ``u_cpl_sync.copy_busy`` is in the signoff configuration.
       open: the release at each of eight phases as a directed case, and
       the crossings check, which the sign-off of the next full run makes
   * - T21
     - Power-on with ``rst_fab_n`` alone, and power-on in a four-state
       simulation with both resets.
     - low
     - The count, its take registers and flag are cleared only by
       ``rst_mc_n``, as the handshake flops and egress registers are. After
       power-on with ``rst_fab_n`` alone the count can hold any value, and
       the wait can last until the first ``rst_mc_n``. The interface
       (Clocks, resets and test) now says that both resets must be asserted
       after power-on. The epoch bit is X after power-on in a four-state
       simulator and stays X. ``scripts/reset_4state.sh`` sends no copy
       read and a ``cprd_id`` of 0, so its compare is 0 and the check still
       passes, as the plan says. A four-state run with copy traffic would
       carry the X into the tags and line states. The gate simulations of
       ``signoff`` run from random and all-ones starts in a two-state
       simulator and are not affected.
     - ``scripts/reset_4state.sh`` and the gatesim check of ``signoff`` on
       the RTL and netlists
     - partly run, passes: the power-on run (``+power_on_min`` with a
       random start state) in ``make bench`` on ``e5c9963``, and ``make
       reset4state`` (``scripts/reset_4state.sh --via-yosys``) on
       ``e5c9963``. Interface changed. open: gatesim, which the sign-off of
       the next full run makes
   * - T22
     - A test of ``STATUS[4]`` needs the time by which the wait ends after
       the last completion. The interface gave none, and the specification
       (Resets) gave it as three cycles of each clock and one more
       ``clk_fab`` cycle for a late synchronizer.
     - low
     - The interface (Egress) now gives the bound once, 3 ``clk_mc`` cycles
       and then 4 ``clk_fab`` cycles after the cycle in which the last
       completion is presented, and never before the handshake ends. The
       specification derives it without restating it.
     - ``test=fab_stale``, rewritten, checks ``STATUS[4]`` and the start of
       the held command against the bound
     - passes: ``fab_stale``, ``fab_cut`` and ``fab_cand`` check
       ``STATUS[4]`` at every read against the bound, which at these clocks
       the bench takes as 12 ``clk_fab`` cycles (4 ``clk_mc`` cycles
       rounded up, 4 ``clk_fab`` cycles, one for ``STATUS`` and one for the
       bench's order at an edge). The longest wait measured is 10 cycles
       (``fab_cut``, ``make bench`` on ``e5c9963``).
       Interface and specification changed.
   * - T23
     - With the wait, the bench's poller flags ``STATUS[4]`` as an
       unlisted bit (its mask is ``0x00FF_3F0E``), and the reference model
       forgets the epoch at ``rst_fab_n`` and learns it again from the next
       copy read, so no bench test sees an epoch that ``rst_fab_n`` still
       clears. Only model configuration fabepoch shows that fault.
     - low
     - The plan's bench list must add bit 4 to the poller's mask, and keep
       the reference model's epoch through ``rst_fab_n`` alone, changed once
       for each memory reset. Only a ``rst_fab_n`` that cuts a memory-side
       handshake may leave it unknown.
     - ``test=reset_min`` and ``test=resets`` for the poller. The
       reset-overlap test of T15 for the epoch
     - passes: the poller's mask has bit 4 and checks it against the wait,
       and the reference model keeps the epoch through ``rst_fab_n`` alone.
       ``test=reset_cross`` and ``test=fab_epoch`` pass (``make bench`` on
       ``e5c9963``, seed 4) and fail on the RTL before the change (``rtl/`` of
       ``0aea467``) on the epoch, as do ``test=resets``
       and ``test=reset_min``

Sign-off findings
-----------------

Faults that a sign-off run showed in the design itself, after the reviews,
are listed here with their fix and test.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 26 26 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - The block starts with ``u_regs.phase`` in a wait state
       (``PHASE_CAPTURE``) and ``rst_fab_n`` low. The error front end, which
       is never reset, read the start-up wait as a transfer cut by the reset
       and answered ERROR in the third and fourth cycles, outside any data
       phase. The interface said that the front end follows from the inputs
       of the last two cycles alone, but its cut term also read ``phase``,
       which only the synchronized reset clears, a cycle after ``blocked``
       rises.
     - medium
     - A third flop outside the reset holds ``blocked`` of the cycle before,
       and a cut is taken only in the first cycle of ``blocked``. A wait that
       ``rst_fab_n`` really cuts still ends with ERROR, since the wait state
       is cleared a cycle after the cut is taken.
     - gatesim of ``signoff`` from the seed1 start state (all 12 listed
       tests failed at 4 ns on the final netlist of backend-11, traced in a
       Verilator build of that netlist: ``phase`` 1, ``error_second`` 1 at
       the start, ``error_first`` set at the second edge), ``make
       start_state`` (the bench's AHB test from that state forced on the
       RTL), ``test=ahb`` (a TABLE_DATA wait cut by ``rst_fab_n``)
     - passes: the RTL bench at ``7f636de``, ``make start_state`` (which
       fails on the RTL of ``33c9693``), and gatesim of backend-12 and
       backend-13 from all four start states

Hand-off findings
-----------------

Faults in what the block hands to the chip, found after the reviews by
reading the views and the runs and by verifying the block at its ports
against its documents, with their fix and test. T14 and T18 above were
found the same way. A test named as failing without its fix was run on
``1cd6753`` with that fix's RTL change taken out and every other kept.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 26 26 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - H1
     - The ``shift`` timing models of backend-19 have no arc on 9 of the 16
       scan inputs and 8 of the 16 scan outputs (release 1.0's on 10 and
       10), whose chain ends sit behind a clock gate, and count the ``scan_clk``
       latency over the ungated registers only. ``shift`` holds ``scan_en``,
       and so every gate's SE, at 1, and OpenSTA passes no clock edge through
       such a gate, so those registers had no clock while the models were
       written. A top reading them leaves those scan ports untimed in
       ``shift``.
     - medium
     - ``0a609d0``: the gates' SE pins are held at 0 while the ``shift``
       views are written (the clock then passes on ENA), as
       ``scripts/hold_tt.tcl`` does.
     - ``views_lib.tcl`` stops when a scan port has no arc in a ``shift``
       model; with the case analysis left out it stopped on 17 ports of
       backend-19's layout
     - fixed: every scan port has an arc in backend-20's ``shift`` models;
       release 1.0's models stay without them (release notes)
   * - H2
     - Two clean runs of one commit on one host give different layouts
       (backend-19 and backend-20), so the timing models do not rebuild
       within ``rebuilt``'s tolerance and no committed view can be
       confirmed. The stages are equal up to the trees; the global router's
       routes after the first one in a session (incremental after a repair,
       or a second full route) gave one of two results in four runs from one
       database.
     - high
     - Not found yet: address randomization off does not remove it, nor a
       full route after each repair, nor the router on one thread. The first
       route of a session repeated in all twelve trial runs, four of them
       from a repaired database (setup 33 ps worse there than after the
       incremental route); a flow that routes each time in a session of its
       own is to be run in full.
     - runs/backend-20 (twelve trial runs of the global-route stage)
     - open
   * - H3
     - A ``TABLE_DATA`` write right behind a ``MIG_CMD`` or a ``TABLE_SEL``
       gets OKAY although the set it writes is held. The refusal was
       decided in the write's address phase, from a copy of ``TABLE_SEL``
       two cycles late and before the migration controller's set read,
       which is served first. A command three cycles ahead of the write
       could reserve the way that the write then filled, and lose it when
       the migration retired.
     - high
     - The remap table judges the write when it takes it, from a flop that
       holds whether a tracker entry or a migration being set up holds the
       set that the write's select names (interface, ``TABLE_DATA``).
     - ``test=table_refuse`` (seed 6): writes 2 to 5 cycles after a
       ``MIG_CMD`` into the set's last free way, and 1 to 3 cycles after a
       ``TABLE_SEL`` of a held set
     - fixed: passes on ``1cd6753``; without the fix the write at X+3
       gets OKAY and the command is accepted
   * - H4
     - Chunk starts went to the first ready entry that the tracker's
       pointer reached, so with four migrations numbered together entries
       0 and 1 took most chunks (104, 100, 16 and 11 of 231).
     - medium
     - A registered turn names the first ready entry above the last
       starter, or the lowest ready one, and only that entry is offered
       (specification, Copy engine).
     - ``test=chunk_turns`` (seed 12): four migrations at ``PACE``
       0x003000FF for 30,000 cycles, every entry at least 15% of the chunks
     - fixed: 57, 58, 57 and 57 of 229 on ``1cd6753``; fails without the fix
   * - H5
     - A re-migration retiring with the free-frame list full waited for a
       place for its old frame, which only a new migration could make, and
       none could start with the tracker full. The block stopped for good.
     - high
     - ``FRAME_PUSH`` is refused once the listed frames and the
       re-migrations in progress number 64, so every old frame has a place
       (interface, ``FRAME_PUSH``).
     - ``test=retire_full`` (seed 11): entry 0 a re-migration, the tracker
       full, the list filled by pushes until refused, then the held
       completions released
     - fixed: retires and a new command takes entry 0 on ``1cd6753``;
       fails without the fix
   * - H6
     - The egress FIFO moved a waiting word into the egress register from
       the register file's output many ``clk_mc`` cycles after the read,
       with ``ren_in`` low in between. The kit's Liberty of
       ``fakeregfile_64x64`` leaves the output unknown then, and only the
       project's model held it.
     - high
     - The word is taken into a register in the cycle after its read
       (specification, Egress FIFOs). The project's model of the macro
       drives 0xBAD0BAD0BAD0BAD0 in every cycle without a read.
     - ``test=egress_stall`` (seed 11): each controller in turn takes
       nothing for 150 to 500 cycles, then 3,000 cycles at 25% ready
     - fixed: passes on ``1cd6753``; without the fix every bench run
       offers a request made of the pattern
   * - H7
     - ``rst_fab_n`` falling in the second to fourth wait state of a
       ``TABLE_DATA`` write: in a case run outside the bench, the bench's
       AHB monitor flagged a transfer that still waits after the reset,
       since the cut's ERROR came one cycle after the reset fell. It did so
       with the RTL before and after H3's fix.
     - low
     - Not decided: either the monitor or the interface's sentence on a
       transfer cut by ``rst_fab_n`` is to change.
     - none in the bench; the bench cuts transfers only in their first data
       cycle
     - open
   * - H8
     - The bench's ``migrate`` expected ``STATUS`` to show the migrations
       that its model counts as in use, plus the new one, 24 cycles after
       the command. The model learns a retirement only when the bench polls
       ``DONE``, so a migration that retired in between was still counted.
       With chunk starts in turn (H4) the workload's two migrations end
       close together, and in the activity run of ``power`` and ``ir``
       on backend-21's final netlist region B retired in that window: "STATUS entries in use 1, expected 2".
     - medium (bench)
     - When ``STATUS`` shows fewer entries than expected, the bench reads
       ``DONE`` and takes the retirements that it has not read yet off the
       expected count; a shortfall that they do not explain still fails,
       and ``poll_retire`` checks each retirement in full.
     - ``power`` and ``ir`` of backend-21 (workload on the final netlist)
     - fixed in the bench; the RTL is unchanged

Surviving mutants
-----------------

The mutants check of backend-5 left three mutants that no bench run
catches. Each is now proved to change no output of the block, from a start
of zeros (as in the mutants check) and with every input free in every
cycle, resets included. Two of them change a module output in cycles where
the reader ignores it, so their proofs compare that output only where it is
read, and a second proof shows the reader's side of that rule.

.. list-table::
   :header-rows: 1
   :widths: 8 28 40 24

   * - Survivor
     - Mutation
     - Why it changes nothing
     - Proofs
   * - 10
     - ``wr_valid`` stuck at 1 in the write-data enable of egress FIFO 1
       (``ilv_egress_fifo``)
     - ``write_data`` now loads on every cycle with ``wr_ready``, but it can
       only do so while the write stage is empty or is written out in that
       cycle, so a held word is never replaced. The new value shows only on
       ``push_pc`` and ``push_copy`` while ``push`` is low, and on the
       regfile's ``wdata_in`` while ``wen_in`` is low.
     - ``egress_fifo_write_data``, with ``occupancy_push_fields`` for the
       reader
   * - 23
     - Bit 5 of the next ``wait_count`` stuck at 1 (``ilv_copy``)
     - While a start waits, the count runs 0, 33, 34 and so on to 63, then
       32, where the original runs 0 to 32. It is 32 in exactly the same
       cycle, and ``wait_count`` is read only by the compare with 32.
     - ``copy_wait_count``
   * - 108
     - Reset value of ``busy_q`` inverted (``ilv_occupancy``)
     - After a reset, ``busy_seen`` rises one cycle early and gives a
       ``lost_valid`` pulse with a ``lost_count`` of 0, or moves the pulse of
       a memory-side reset that starts in the first cycle one cycle earlier.
       Both counts are 0 because every count was cleared by the reset.
     - ``occupancy_busy_reset``, with ``regs_lost_input`` for the reader

The proofs are listed in ``formal/mutants/proofs.toml`` and run with ``make
mutant_proofs``. For each one the module is read with ``read_slang`` and the
passes of the mutants check, and the mutated cell is found from a text
pattern in the source. The pattern must match exactly one place, and exactly
one cell of the stated type must start on that line in the logic of the
stated register, or the proof fails. The mutation is applied with Yosys
``mutate``, and SBY proves a miter of the original and the mutated copy.
Macro pins are cut (their inputs are compared and their outputs become
shared inputs), and every register is compared as well. The registers that
the mutation does change are tied to the original by lemmas, which are
asserted and proved with the rest.

Two proofs are k-induction on smtbmc with z3. The other three prove the
first two cycles on smtbmc with z3, then one step from any state that meets
the comparisons and lemmas with abc pdr (this step needs a single clock),
and a cover shows that the step's assumptions can be met. A failed,
undecided or timed-out proof (900 s) fails the target.

.. list-table::
   :header-rows: 1

   * - Proof
     - Compared
     - Result
     - Time (s)
   * - ``egress_fifo_write_data``
     - every output and register, except ``push_pc`` and ``push_copy``
       (only with ``push``), the regfile's ``wdata_in`` (only with
       ``wen_in``) and ``write_data`` (equal while ``write_valid``), on both
       clocks
     - pass
     - 1.1
   * - ``occupancy_push_fields``
     - every output and register of ``ilv_occupancy`` when a FIFO's push
       fields differ in cycles without its push
     - pass
     - 17.2
   * - ``occupancy_busy_reset``
     - every output and register, except the ``busy_q`` to ``lost_valid``
       chain (four lemmas on the cycles after a reset) and ``lost_valid``,
       which is compared as ``lost_valid ? lost_count : 0``
     - pass
     - 6.6
   * - ``regs_lost_input``
     - every output and register of ``ilv_regs`` when ``lost_valid`` and
       ``lost_count`` differ but ``lost_valid ? lost_count : 0`` does not
     - pass
     - 11.2
   * - ``copy_wait_count``
     - every output and register, except ``wait_count`` (lemma: while
       ``start_wait``, the original is at most 32 and the mutant is 0 or the
       original with bit 5 set)
     - pass
     - 5.4

The results are from ``make mutant_proofs`` on commit ``c531b9d`` (42 s in
all). On the same commit ``make mutant_proofs
MUTANT_PROOFS=formal/mutants/bad_input.toml`` fails as it must, with every
entry failing. ``wr_valid`` stuck at 1 in the FIFO's write-stage enable
changes ``fill`` in the first cycle of the base case. Bit 4 instead of bit 5
of ``wait_count`` fails the step, because the lemma no longer holds (this
shows the target failing, not a trace of a changed output). A pattern with
two matches is refused. Without its lemmas, ``occupancy_busy_reset`` fails
the step at ``lost_count``, and without the input rule ``regs_lost_input``
fails at ``lost_add`` in the first cycle.

Some steps were read and not proved. The push fields of each FIFO go only
to ``ilv_occupancy``, and ``lost_valid`` and ``lost_count`` only to
``ilv_regs``, as connected in ``mastic_ilv``. The regfile macro's model
writes nothing while ``wen_in`` is low, so it ignores ``wdata_in`` then.
The proofs start from zeros, as the mutants check does, and not from an
arbitrary state followed by a reset. The mutants check itself still counts
the three as survivors, so its figures (28 of 30, 19 of 20 in control) are
unchanged.

The mutants check on commit ``a8621b1`` left two more survivors in the
draw over all modules, 1 and 3, beside 10 and 23. Both change outputs of
the block, so each is answered with a bench test and not a proof.

.. list-table::
   :header-rows: 1
   :widths: 8 28 40 24

   * - Survivor
     - Mutation
     - What it changes
     - Test
   * - 1
     - ``!below_completed`` stuck at 1 in the route of a request staying at
       I3, lane 0, tracker entry 9 (``ilv_tracker``)
     - A write that has waited at I3 is still told to stall after ``d``
       passes its chunk. With the side buffer free it steps into the buffer
       and leaves from there a cycle or two late, which no check sees. With
       the buffer holding another waiting write it stays at I3, and the lane
       behind it, until that write leaves. Entry 9 is in use only with ten
       migrations at once.
     - ``side_full``
   * - 3
     - Bit 1 of the Gray to binary conversion stuck at 0 where bit 0 is
       formed, in the increment of the copy count of pc 30 (``ilv_cpl_sync``)
     - The memory side's count skips a value after every binary value
       ending in 2 (2 to 4, 6 to 8), so the fabric side sees five copy
       completions for every four and ``d`` of a migration into pc 30 runs
       ahead of its copy writes. The hash run copies into pc 30 but reads the
       pointers only until one chunk completes, and the short lead was
       missed.
     - ``side_full``

``side_full`` runs last in the ``ahb`` run. It resets the fabric side, so
that ten commanded migrations take tracker entries 0 to 9, with sources in
controller 0 and the completions of controllers 1 to 3 held. One destination
is pc 30 and entry 9's is pc 16. Lane 0 then sends a write of entry 0's
chunk 0, which waits in the side buffer, a write of entry 9's chunk 0, which
must wait at I3, and a read of an unmigrated region behind it. Once
controller 2's completions are released, entry 9's write must reach its new
place within 3,000 cycles while entry 0's write still waits, and the read
must follow it within 200 cycles. After the release of the other two
controllers, every pointer is read every 100 cycles for 4,000 cycles, and
``d`` is checked against the copy writes that the controller model has
completed.

The test was run on the netlist of that mutants check, with the mutant
chosen by its number. The run passes without a mutant. With survivor 1, entry
9's write is not taken within 3,000 cycles and the read behind it is not
taken either. With survivor 3, the pointer check fails (completed pointer 2,
while only chunk 0 has all its completions). The earlier tests of the
``ahb`` run print the same lines as before up to ``side_full``.

The mutants check on commit ``63ab352``, the same draw, catches both in the
``ahb`` run. It now reads 28 of 30 over all modules (26 before) and 20 of
20 in control logic, with 10 and 23 the remaining survivors.
