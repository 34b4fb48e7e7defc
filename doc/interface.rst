Mastic-ILV interface
====================

This page gives everything that is visible at the ports of ``mastic_ilv``: the
ports, the formats that cross them, the registers, and the outcome wherever two
requests meet on one address or resource. The specification explains how the
block gets there. Times are in clock cycles of the named clock.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_fab``
     - in
     - 1
     - north
     - Fabric clock, 0.943 ns. Ingress, copy engine, AHB and the FIFO write side.
   * - ``clk_mc``
     - in
     - 1
     - south
     - Memory-controller clock, 1.25 ns, asynchronous to ``clk_fab``. Egress and completions.
   * - ``scan_clk``
     - in
     - 1
     - west
     - Test clock, 10 ns. Replaces both functional clocks while ``test_mode`` is 1.
   * - ``rst_fab_n``
     - in
     - 1
     - west
     - Fabric-domain reset, active low. Asserts asynchronously, released through a synchronizer.
   * - ``rst_mc_n``
     - in
     - 1
     - south
     - Memory-domain reset, active low. Asserts asynchronously, released through a synchronizer.
   * - ``test_mode``
     - in
     - 1
     - west
     - 1 selects ``scan_clk`` for both clock trees. Static in every mode.
   * - ``scan_en``
     - in
     - 1
     - west
     - 1 shifts the scan chains.
   * - ``scan_in``
     - in
     - 16
     - west
     - Chain inputs. Chains 0 to 14 hold ``clk_fab`` flops, chain 15 ``clk_mc`` flops.
   * - ``scan_out``
     - out
     - 16
     - west
     - Chain outputs. Tied low in the RTL and connected when the chains are stitched.

Both resets must be asserted after power-on. The memory side's handshake
flops, egress registers and count of copy requests are cleared only by
``rst_mc_n``, and the fabric side's state only by ``rst_fab_n``.

Ingress (north, 425 ps of ``clk_fab``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two identical ports, ``req0_*`` and ``req1_*``. A descriptor moves when
``valid`` and ``ready`` are both 1 at a rising edge of ``clk_fab``. ``valid``
must not depend on ``ready``, and a descriptor once offered is held until it
is taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reqN_valid``
     - in
     - 1
     - A descriptor is offered.
   * - ``reqN_ready``
     - out
     - 1
     - The block takes the descriptor. 0 while the fabric domain or the reset handshake is in reset, and during the table sweep.
   * - ``reqN_desc``
     - in
     - 64
     - Request descriptor (below).

Request descriptor:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [39:0]
     - ``addr``
     - Byte address in the stack, 32 B aligned (bits [4:0] are ignored).
   * - [51:40]
     - ``id``
     - Requester's tag, returned unchanged in the egress request.
   * - [55:52]
     - ``cmd``
     - Bits [2:0] are passed through (0 read, 1 write, others as the NoC defines). Bit 3 is reserved for the copy engine and is forced to 0.
   * - [59:56]
     - ``qos``
     - Passed through.
   * - [62:60]
     - ``beats``
     - Length in 32 B beats, less one (1 to 8 beats, 32 B to 256 B).
   * - [63]
     - ``nosample``
     - 1 keeps the request out of the sampler, for traffic that software does not want to migrate.

A request must not cross a 256 B boundary (``addr[7:5] + beats`` at most 7).
It then lies inside one 4 KB chunk, which is what the conflict tracker
assumes. A request that crosses is forwarded with its address unchanged and
only its first 256 B block is ordered against a migration.

Copy read response (north, 377 ps of ``clk_fab``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read data for the copy engine's reads, one 32 B beat per transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cprd_valid``
     - in
     - 1
     - A beat is offered.
   * - ``cprd_ready``
     - out
     - 1
     - 0 from ``rst_fab_n`` falling until one cycle after the fabric side's reset handshake ends, and 1 otherwise, also during the table sweep and a ``rst_mc_n`` alone. Every copy read is issued against free buffer space, so beats are never refused.
   * - ``cprd_id``
     - in
     - 12
     - The ``id`` of the copy read request (egress format) that the beat answers.
   * - ``cprd_beat``
     - in
     - 3
     - Beat number in the 256 B read, 0 to 7. Beats of one read may come in any order and may interleave with other reads.
   * - ``cprd_data``
     - in
     - 256
     - Beat data.

A beat is taken and dropped when ``cprd_id[11:10]`` is not ``2'b10`` (a copy
read), when its epoch is not the current one, or when it names a buffer line
with no read outstanding. ``cprd_id[8:4]`` is not checked.

The NoC's side of both copy ports is reset with the fabric, and it drops
every ``cprd`` beat that it holds when ``rst_fab_n`` falls. After
``rst_fab_n`` the block issues no copy read until the controllers have
completed every copy request that they took before it, and a copy read
completes only after its beats (see Egress). A beat of a read from before
the reset therefore finds no read outstanding on its line and is dropped,
whatever its epoch. The epoch bit of the copy tags changes at every
``rst_mc_n`` and keeps its value through ``rst_fab_n``, so a ``rst_mc_n``
during that wait makes the beats of the reads it cuts stale as any other.

Copy write (north, 377 ps of ``clk_fab``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write data of the copy engine's writes, eight beats per write, beat 0 first.
The write request itself leaves through the egress port of the destination
controller, and the NoC joins data and request by the whole ``id``, epoch bit
included. A write's request is taken into its staging queue before its first
beat is offered, and the bursts follow in the order of their requests, one
whole burst after another.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cpwr_valid``
     - out
     - 1
     - A beat is offered. Once raised it stays 1 until the beat is taken or ``rst_fab_n`` falls.
   * - ``cpwr_ready``
     - in
     - 1
     - The NoC takes the beat.
   * - ``cpwr_id``
     - out
     - 12
     - ``id`` of the copy write request that the beat belongs to.
   * - ``cpwr_pc``
     - out
     - 5
     - Destination pseudo-channel, for the NoC's routing.
   * - ``cpwr_beat``
     - out
     - 3
     - Beat number, 0 to 7, in order.
   * - ``cpwr_data``
     - out
     - 256
     - Beat data.

A write takes the current epoch into bit 9 of its tag when the block forms
its request, and its burst carries the same ``id``. The epoch changes at
every ``rst_mc_n``. That reset drops every copy write request that the block
has issued, in a staging queue, the egress FIFO, an egress register or a
controller, but a burst whose beat 0 was offered is still finished, possibly
after ``rst_mc_n`` has risen. Such a burst carries the epoch from before the
reset, which no request carries again until another ``rst_mc_n`` has ended,
so it joins no request and the NoC drops it. The next write of the same
tracker entry and buffer line differs from it in bit 9. The NoC must deliver
or drop each burst before the end of the second ``rst_mc_n`` after its
request was issued, since a burst that outlived two resets would carry the
current epoch again.

``rst_fab_n`` cuts the data of the copy writes whose requests the block has
issued. ``cpwr_valid`` is 0 while ``rst_fab_n`` is low, and no beat is sent
afterwards for such a write. Any number of its beats may have been taken
before, from none to all eight. Its request may be dropped with the staging
queue or the egress FIFO, it may be offered on its egress port, where it
stays until taken, or it may already be in the controller. A request that is
in the egress FIFO when ``rst_fab_n`` falls can still move into the egress
register in the few ``clk_mc`` cycles before the memory side sees the reset,
so the NoC cannot tell from the beats which of these holds. The NoC drops
every ``cpwr`` beat that it holds when ``rst_fab_n`` falls, as its side of
the port is reset with the fabric, and a beat taken before ``rst_fab_n``
falls must never be joined with a request that the block issues after it.
This matters because the block issues the same tags again after the reset,
when every tracker entry and buffer line is free. A controller that has or
takes the request of such a write must complete it with a copy completion as
any other, without waiting for beats that will not come, and may leave any
data or none in its 256 B. How the NoC tells the controller which writes
lost their data (for example by ``id``) is outside these ports. The frame it
names is no longer mapped after the reset, and the block starts a new
migration, which could take that frame again, only after this completion.

Egress (south, 625 ps of ``clk_mc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four identical ports, ``egr0_*`` to ``egr3_*``, one for each channel
controller. Controller K serves pseudo-channels 8K to 8K+7.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``egrK_valid``
     - out
     - 1
     - A request is offered. Registered. Stays 1 until taken.
   * - ``egrK_ready``
     - in
     - 1
     - The controller takes the request (at most one a ``clk_mc`` cycle).
   * - ``egrK_req``
     - out
     - 64
     - Egress request (below). Registered.
   * - ``egrK_cpl``
     - in
     - 5
     - Completion ``{valid, copy, pc[2:0]}``, at most one a ``clk_mc`` cycle.

Egress request:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [34:0]
     - ``loc``
     - Location in 32 B units. Hashed: ``addr[39:5]``. Remapped: ``{4'b0, frame[14:0], addr[20:5]}``.
   * - [37:35]
     - ``pc``
     - Pseudo-channel inside the controller (the low three bits of the global pseudo-channel).
   * - [39:38]
     - ``bg``
     - Bank group from the hash.
   * - [40]
     - ``remap``
     - 1 when ``loc`` is a frame location.
   * - [43:41]
     - ``beats``
     - Length in beats, less one. Always 7 for the copy engine.
   * - [55:44]
     - ``id``
     - Requester's tag, or a copy tag (below).
   * - [59:56]
     - ``cmd``
     - ``{copy, cmd[2:0]}``. The copy engine sends 8 (copy read) and 9 (copy write).
   * - [63:60]
     - ``qos``
     - Passed through. The copy engine sends 0.

Copy tags:

.. list-table::
   :header-rows: 1

   * - Bits
     - Copy read
     - Copy write
   * - [11]
     - 1
     - 1
   * - [10]
     - 0
     - 1
   * - [9]
     - epoch
     - epoch
   * - [8:4]
     - 0
     - tracker entry (low five bits of the entry number)
   * - [3:0]
     - buffer line
     - buffer line

A completion says that the controller has finished a request of the named
pseudo-channel: read data has been returned, or the write has reached the
DRAM. ``copy`` is 1 for a request whose ``cmd`` had bit 3 set. The controller
completes the requests of one pseudo-channel in the order it took them, and
takes no request and returns no completion while ``rst_mc_n`` holds it in
reset. Completions of requests taken before a ``rst_mc_n`` never arrive.

A pseudo-channel's requests wait inside the block while its count of
requests written into the egress FIFO and not completed (``OCC[7:0]``), or
its count of copy requests among them (``OCC[15:8]``), is 252 or more. The
requests of the other pseudo-channels of the same controller wait behind
them. Neither count ever passes 254. A controller may hold any number of
requests, but it must complete the requests of a pseudo-channel without
waiting for later ones.

The controllers are not reset by ``rst_fab_n``. Unless ``rst_mc_n`` resets
it, a controller must complete every copy request that it takes, also one
taken before or after a ``rst_fab_n`` and a copy write whose data
``rst_fab_n`` cut (see Copy write). It returns a copy read's completion only
after every beat of the read has been taken on ``cprd`` or dropped by the
NoC. After ``rst_fab_n`` the block starts no migration until these
completions have arrived, and it puts no time limit on them. The wait ends,
and ``STATUS[4]`` falls, at most 3 ``clk_mc`` cycles and then 4 ``clk_fab``
cycles after the ``clk_mc`` cycle in which the last of these completions is
presented on ``egrK_cpl``, and never before the reset handshake ends. A
``MIG_CMD`` held during the wait starts once the wait has ended.

AHB-Lite control port (west, 520 ps of ``clk_fab``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 32-bit AHB-Lite slave. Only word transfers (``hsize`` = 2, ``haddr[1:0]``
= 0) are accepted. Any other size or an unaligned address gets the two-cycle
ERROR response. A write takes effect at the end of its data phase.

Register reads and writes complete with no wait state, with these exceptions:

- A ``TRACK_INFO`` or ``TRACK_PTR`` read takes one wait state, and so does an
  ``OCC`` read whose address phase meets the data phase of an ``OCC_SEL``
  write.
- A ``TABLE_DATA`` transfer waits for the remap table. When the table is free,
  a write takes four wait states and a read five. A retirement write and a
  set read of the migration controller go first. Each one ahead adds up to
  three cycles for a retirement write and up to four for a set read. A
  refused write takes the wait states of a read and then the two-cycle ERROR
  response.

A ``TRACK_INFO``, ``TRACK_PTR`` or ``TABLE_DATA`` access right behind a
write of its select uses the new select.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address inside the block's 4 KB.
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ (2) and SEQ (3) start a transfer. IDLE and BUSY are answered OKAY with no action.
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 2.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready. An address phase is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data. Free during an ERROR response, and otherwise 0 outside a read's last data cycle.
   * - ``ahb_hreadyout``
     - out
     - 1
     - 0 while the slave inserts a wait state or during the first ERROR cycle.
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR.

An address phase taken while the fabric domain is in reset, or while its
reset handshake or table sweep runs, is answered with the ERROR response and
has no effect. So is a ``TABLE_DATA`` transfer whose wait states are cut by
``rst_fab_n``. The front end that does this is never reset. It takes a cut
only in the first cycle of the reset, so from the third cycle that
``rst_fab_n`` is low its outputs follow from the AHB inputs alone, whatever
state the block started in. A ``rst_mc_n`` alone does not affect the port.

Registers
---------

Every register is 32 bits wide. Unlisted addresses read 0 and ignore writes
(OKAY). Write-only registers read 0. Fields not listed read 0. All
registers take their reset values on
``rst_fab_n``. A ``rst_mc_n`` alone leaves every RW register as it is and adds
to ``LOST``, and the status fields it changes are those of ``STATUS``,
``TRACK_PTR`` and ``OCC``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D494C56
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] ``auto_mig``: the migration controller starts migrations of its own. [1] ``sample``: the sampler counts requests. [2] ``copy``: the copy engine starts chunks and issues reads. With 0 it does neither, and lines already read are still written out.
   * - 0x008
     - ``STATUS``
     - RO
     - --
     - [1] reset handshake running. [2] memory side in reset. [3] command refused since the last read of ``STATUS`` (cleared by the read). [4] waiting after ``rst_fab_n`` for the copy requests that the controllers took before it, so no migration starts. [13:8] tracker entries in use. [23:16] free-frame entries. The port answers ERROR while the fabric side is in reset or sweeping, so [1] and [2] are seen only during a ``rst_mc_n`` alone.
   * - 0x010 to 0x028
     - ``HASH0`` to ``HASH6``
     - RW
     - see text
     - Mask over ``addr[39:8]`` (bit j selects ``addr[8+j]``). Output i of the hash is the parity of ``addr[39:8] & HASHi``. Outputs 0 to 4 give ``pc[4:0]`` and outputs 5 and 6 give ``bg[1:0]``. Requests accepted two or more cycles after the data phase of a ``HASH`` write use the new mask, and those accepted in the data phase or the cycle after it may use either.
   * - 0x030
     - ``SAMPLE``
     - RW
     - 0x0010_0004
     - [3:0] ``shift``: one accepted request in 2^shift is sampled, per lane. [31:16] ``window``: sampling window in units of 256 ``clk_fab`` cycles.
   * - 0x034
     - ``HOT``
     - RW
     - 0x0000_0040
     - [19:0] sample count at which a region becomes a candidate.
   * - 0x038
     - ``ADMIT``
     - RW
     - 0x0000_1800
     - [19:0] request limit of one pseudo-channel per window, for the admission rule.
   * - 0x03C
     - ``PACE``
     - RW
     - 0x0030_0014
     - [7:0] copy writes per 256-cycle period into one destination pseudo-channel, 0 stops copy writes. [23:16] controller fill (staging queue plus FIFO) above which copy reads from that controller and copy writes to it wait.
   * - 0x040
     - ``MIG_REGION``
     - RW
     - 0
     - [18:0] region of a commanded migration.
   * - 0x044
     - ``MIG_CMD``
     - WO
     - --
     - Writing starts a commanded migration of ``MIG_REGION``. [4:0] target pseudo-channel. [31] 1 uses the target given, 0 lets the migration controller choose. A refused command sets ``STATUS[3]``.
   * - 0x048
     - ``FRAME_PUSH``
     - WO
     - --
     - Adds a free frame: [14:0] frame, [20:16] pseudo-channel. Refused (``STATUS[3]``) when the frames on the list and the re-migrations in progress (entries with ``TRACK_INFO[31]`` set) together number 64. Each re-migration keeps a place for its old frame.
   * - 0x050
     - ``TABLE_SEL``
     - RW
     - 0
     - [7:0] set, [9:8] way, for ``TABLE_DATA``.
   * - 0x054
     - ``TABLE_DATA``
     - RW
     - --
     - The selected way, ``{valid, tag[10:0], pc[4:0], frame[14:0]}``. A read or write inserts wait states. A write updates both table copies. It is refused with an ERROR response if, when the table takes it, a tracker entry holds a region of the selected set or the migration controller is setting up a migration in that set. The set is taken from the ``TABLE_SEL`` value that the write uses, also when a ``TABLE_SEL`` write comes right before it.
   * - 0x058
     - ``TRACK_SEL``
     - RW
     - 0
     - [5:0] tracker entry for ``TRACK_INFO`` and ``TRACK_PTR``.
   * - 0x05C
     - ``TRACK_INFO``
     - RO
     - --
     - [18:0] region, [23:19] new pseudo-channel, [30:28] state (1 copying, 2 retiring), [31] re-migration. A free entry, or an entry number at or above the tracker's size, reads 0.
   * - 0x060
     - ``TRACK_PTR``
     - RO
     - --
     - [9:0] completed pointer, [25:16] started pointer (chunks, 512 when done). A free entry, or an entry number at or above the tracker's size, reads 0.
   * - 0x064
     - ``OCC_SEL``
     - RW
     - 0
     - [4:0] pseudo-channel for ``OCC``.
   * - 0x068
     - ``OCC``
     - RO
     - --
     - [7:0] outstanding requests, [15:8] outstanding copy requests (each at most 254), [31:16] requests in the last complete window.
   * - 0x070
     - ``LOST``
     - RW1C
     - 0
     - [15:0] requests lost to ``rst_mc_n``. Each memory reset adds the outstanding requests of all pseudo-channels as the fabric side saw them when the handshake started (see the specification, Completions, occupancy and the reset handshake). A completion sampled on ``egrK_cpl`` at the last ``clk_mc`` edge before ``rst_mc_n`` falls may still be added, and one sampled earlier never is. Saturates at 0xFFFF. Writing 1s clears.
   * - 0x074
     - ``DONE``
     - RO
     - 0
     - [15:0] migrations retired (wraps). [31:16] migrations refused by the admission rule (wraps).

``HASH`` reset values put the pseudo-channel on the region bits and the bank
group on the low address bits, so that migration works from reset:
``HASHi`` = 1 << (13 + i) for i = 0 to 4 (``pc = addr[25:21]``), ``HASH5``
= 1 << 0 and ``HASH6`` = 1 << 1 (``bg = addr[9:8]``).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both lanes on one chunk, or one address, in the same cycle
     - The order between lanes is free. Each lane keeps its own order, except
       that later requests may pass a write waiting for a chunk flip (next
       rows). The two requests may reach one controller in either order when
       they are taken in one cycle, lane 0 first.
   * - A request against a chunk flip
     - A request in stage I3 sees the tracker's pointers of that cycle. It goes
       to the old place if its chunk is at or above the started pointer, and to
       the new place once the completed pointer has passed its chunk. While its
       chunk lies between the two pointers, a read (``cmd[2:0]`` 0) goes to the
       old place and any other command waits in the lane's side buffer. No
       request goes to the new place before every copy write of its chunk has
       completed.
   * - Later requests of a lane against a waiting write
     - Requests for other 256 B blocks go past the waiting write and may reach
       memory and complete before it. Requests for its block stay behind it,
       and a second write that must wait stalls the lane until the first has
       left. A read routed to the old place before its chunk flipped may be
       served after a later write of its lane to the same block has been
       served at the new place. The read returns the data from before that
       write.
   * - A read at the old place against a write of the other lane
     - A read routed to the old place before its chunk flipped may be served
       after a write of the other lane to the same block has completed at the
       new place, and returns the data from before that write. A later read of
       the first lane, routed to the new place after the flip, may complete
       before it.
   * - A request that crosses a 256 B block against a waiting write
     - Only its first block is compared with the side buffer, so such a
       request (which the descriptor rules forbid) can pass a waiting write of
       its own lane to the next block and read that block's data from before
       the write.
   * - A copy read against requests to its chunk
     - The first copy read of a chunk waits up to 32 cycles while either lane
       holds a request for that chunk in I0 to I3. Requests that passed I3
       before the chunk started reach the old place's controller ahead of the
       copy reads.
   * - Two migrations into one remap set
     - A way is reserved before the tracker entry is taken, counting the ways
       that migrations in progress hold. A region already in the table keeps
       its way. A candidate whose set has no free way is refused.
   * - A table write (retirement, AHB) against a lookup
     - Lookups in the same cycle as the table's read or write stall one cycle.
       A lookup after the write sees the new way. A request that looked up the
       old way is still routed by the tracker entry, which is freed only once no
       such request remains in I2, I3 or a side buffer.
   * - AHB ``TABLE_DATA`` write against a migration
     - Refused with ERROR under the conditions given for ``TABLE_DATA``,
       tested when the table takes the write. A migration of the set that the
       controller starts while the write waits, up to that cycle, refuses it.
       A migration started later reads the set after the write and sees the
       written way.
   * - AHB command against the migration controller
     - Commands and the controller's own choices are taken one at a time. A
       command that arrives while the controller is starting a migration is
       held until it is done, and a further command while one is held is
       refused. A held command keeps the region and target of its write.
       A command for a region already in the tracker, or one that
       breaks a rule of the migration controller, is refused.
   * - A pseudo-channel as source and destination
     - A pseudo-channel is never the source of one migration and the
       destination of another in progress, and is the destination of at most
       one. It joins a new migration only when its outstanding copy
       requests are 0, or as the source when it is already one.
   * - A completion against a reset
     - Completions that arrive while either side of the reset handshake is
       busy are dropped. Counts restart from 0 on both sides together.
   * - ``rst_mc_n`` against a copy
     - Copy requests in the staging queues are dropped, every migration's
       started pointer returns to its completed pointer, and the epoch changes,
       so that read data of lost reads is dropped. A copy write burst already
       started on ``cpwr`` is finished, and it joins no request (Copy write).
   * - ``rst_fab_n`` while a migration copies
     - The migrations end with the address map. The controllers complete the
       requests that they took, and a copy write whose ``cpwr`` burst the
       reset cut completes without its data (Copy write). No migration
       starts until every copy request taken before the reset has completed,
       and ``STATUS[4]`` is 1 meanwhile. A ``MIG_CMD`` written then is held
       and starts afterwards, a second one is refused, and no candidate is
       taken. The completions of those requests reach no migration, and the
       ``cprd`` beats of those reads are dropped. No ``rst_mc_n`` is needed.
   * - ``rst_fab_n`` against the memory side
     - The egress FIFOs are emptied, the memory side drops completions and
       offers no new request until the handshake ends. A request already
       offered stays offered until taken. Completions that arrive later for
       requests taken before the reset do not take a count below 0.
   * - Register read against a write of the same register
     - A read whose address phase meets the data phase of a write to the same
       register returns the value being written, limited to the register's
       fields. A ``LOST`` read returns the count with the written 1s
       cleared. For a read-only or write-only register, the read returns the
       register's own read value.
