backend-14: the flow without synthesis buffers (stopped in detailed routing)
============================================================================

``make signoff RECORD=1 RUN=backend-14`` in fresh clones with empty build
folders and 14 threads, beside the release run of ``860315a``. It did not
reach the end; nothing of it is signed off, and ``runs/signoff.csv`` is still
backend-13's.

First start, ``d630185``: stopped after the clock tree
------------------------------------------------------

The commit removes every buffer of the synthesized netlist before
placement (trial-util, trial 1). The clock tree stage then reported::

    cts: 43 branch buffers for sinks beyond a table, 7 branch drivers moved to their sinks
    cts: 169 gate pads, 10 root pads on clk_mc; means clk_fab 366.9 ps, clk_mc 368.3 ps

against 289.5 and 283.2 ps in the release run. The path report on the tree's
database showed the clk_fab mux (``u_fab_clk_mux/_4_``, AO21x2) driving six
loads, four of them branch buffers 19 to 86 um away, with 206.4 ps of slew at
its output. The branch pass had hung buffers of the driver's type on the
parent net of the tree's top buffer, which is the mux's net. The same pass,
one level down, hung buffers on clock gates' nets in backend-13 (the latest
flop in ``shift`` sits behind one). The run was stopped; its stitch stage had
already failed::

    Error: stitch.tcl, 190 stitch: scan_out[0] has no port buffer

``scan_out`` is tied low in the RTL through a buffer that the stitch stage
replaces with the chain's gated output, and ``buffer_ports`` gives a tied
output no buffer, so removing that buffer broke the stitch.

Fix (``c502f98``): the floorplan stage keeps the 48 buffers on port nets
(11,043 removed), and the branch pass hangs a sibling only on a net that a
tree buffer drives; on any other net, the driver keeps its place and its
sinks.

Second start, ``c502f98``
-------------------------

Judged at each stage against the release run (``860315a``), flow's own
timing:

.. list-table::
   :header-rows: 1

   * - Stage
     - release-1.0 (``860315a``)
     - backend-14 (``c502f98``)
   * - Detailed placement, clk_fab worst setup (SS)
     - -3.4 ps
     - -1.7 ps
   * - Clock tree: register tree means
     - clk_fab 289.5, clk_mc 283.2 ps
     - clk_fab 288.3, clk_mc 282.8 ps
   * - Clock tree: gate pads, branch buffers
     - 124, 31
     - 78, 27
   * - ``shift`` at SS on placement parasitics (scan_clock stage)
     - skew 95.1 ps, insertion 416.4 ps
     - skew 54.9 ps, insertion 406.9 ps
   * - Hold cells after the tree (``func``, ``shift``)
     - 1,693, 124
     - 1,448, 114
   * - Global route: wire length
     - 1,061,811 um
     - 910,931 um
   * - Global route, routed: SS setup (total)
     - -117.9 ps (-13,138)
     - -130.9 ps (-69,739)
   * - Global route, after repair: SS setup, SS hold, FF hold
     - +2.5, +1.8, +2.5 ps
     - -0.8, +10.5, +9.2 ps
   * - Global route hold cells (``func``, ``shift``)
     - 197, not read
     - 166, 5

Detailed routing started at 22:57. The kernel's out-of-memory killer ended
it at about 23:50, in the first iteration, while the two sign-off runs of
the release held about 14 GB each::

    Out of memory: Killed process 23883 (openroad.bin) ... anon-rss:15003552kB
    make: *** [flow/flow.mk:160: build/flow/5_route.odb] Error 137

``make`` was started again in the same clone at 00:15 and went on from the
stored global-route database, which counts against the rule of one
uninterrupted run; it was still in detailed routing (8,088 markers after the
first iteration) when the session's runs had to end, so the run has no ECO,
final database, views or sign-off.

What it shows
-------------

The flow without synthesis buffers places and routes: wire length falls by
14%, the trees come out at least as balanced as in the release, and setup repair
at global route gets within 0.8 ps, less than the 16.0 ps that the ECO's
threshold swaps mended in backend-13. The placed area is 0.8% smaller, so the
utilization target is met by its definition rather than by a smaller
design. Open: a whole run of ``c502f98`` (or its successor) to the end, then
a second one with its views committed, before this flow can replace
release 1.0's.

The layout picture after global route (second start) is ``global_route.png``.
