backend-4: the first make signoff to its end, with a signoff verdict on a layout
===============================================================================

``make signoff`` in a fresh clone of commit ``cbecd4e`` with an empty build
folder, started at ``THREADS=8``. Every stage reruns when the content of its
inputs changes, and the clone was pulled while it ran; each pull is listed
with the stages it made run again, so the run's database is what a clean
checkout of ``e8126ed`` builds (detailed routing onward at ``THREADS=14``).
RTL of ``6af65cb``.

Stages and the fixes made on the way:

1. Synthesis to the tree and repair stages ran on ``cbecd4e``. Global routing
   was stopped before it read anything: the check run on the backend-3
   placement had read -127.8 ps of setup at global route and -67.6 ps after
   repair. The worst path there went from ``ahb_haddr[7]`` through
   ``hold_shift_284``, an HB4xp67 of 116 ps at SS that the shift-mode hold
   repair had put at the input port. Held dont_touch through setup repair
   (``4156c55``), no hold cell could be removed or resized on a functional
   path. Commit ``f4e2908`` frees them again and takes the prefix off a hold
   cell that a repair resized into another cell. The repair stages ran again.
2. Global routing stopped with ``[ERROR DRT-0297] inst hold_shift_284 not
   found in db``: the rename had come before the incremental router, which
   knows cells by name. Commit ``d21025b`` renames after it has finished; the
   repair stages ran again (a comment in ``hold.tcl`` changed) and global
   routing passed::

       global_route: routed SS setup worst -127.8 ps, total -25725.6 ps
       global_route: 17 resized hold cells renamed without the prefix
       global_route: 84 hold cells named hold_grt_*
       global_route: after timing repair SS setup worst 0.0 ps, total 0.0 ps
       global_route: after timing repair SS hold worst 27.2 ps, total 0.0 ps
       global_route: after timing repair FF setup worst 156.3 ps, total 0.0 ps
       global_route: after timing repair FF hold worst 10.0 ps, total 0.0 ps

   No overflow on any layer (M2 48.5%, M3 48.7%, M4 33.1% used), 949,675 um.
3. Detailed routing, restarted at ``THREADS=14`` a few minutes in, finished
   clean in 50 minutes::

       iteration      0      1      2    3   4   5   6  7
       violations 45,044  9,103  7,487  439  59  12  12  0

   783,380 um of wire and 1,149,488 vias. The spacing-only trunk rule of
   ``514a445`` left no RECTONLY marker.
4. The ECO stage of the time inserted a delay cell at each hold endpoint and
   routed it incrementally. The func run found no endpoint short of hold; the
   shift run found some, and its router took every net's guides from the
   incremental global route and rerouted the whole block over the existing
   wires (``Completing 30% with 1693197 violations``). It was stopped.
   Commit ``1f567ae`` replaced it with threshold-voltage swaps: the kit's L,
   R and SL twins of a cell differ only in their implant layers (compared in
   the LEFs), so a swap needs no new wire. ``e8126ed`` keeps the launching
   clock's tree out of the candidates. The ECO then read::

       eco: before func SS setup worst -49.2 ps, total -7299.3 ps
       eco: func: 130 cells swapped to another threshold voltage
       eco: before shift FF hold worst -8.1 ps, total -18.5 ps
       eco: shift: 11 cells swapped to another threshold voltage
       eco: shift: 1 endpoints still short of hold

   Its own summary after the swaps read -387 ps of setup, while a fresh
   session on the written database read -1.4 ps: a swap leaves its nets
   without their extracted parasitics. Since ``937b4ec`` the ECO reads the
   parasitics again after each round (the summary then reads -1.4 ps on this
   database, with the same swaps).
5. Fill, the final netlist and the GDS; then ``scripts/signoff.sh`` with
   ``RECORD=1``.

Signoff verdict (``signoff run``, every check, both modes)::

    SIGNOFF FAIL mastic_ilv (not signed off): 17 passed; failed: gatesim, rtl,
    power, ir, drc, lvs, clocks, electrical; open: routing, slack, goals

What failed, and why:

- ``gatesim``, ``power``, ``ir``: every bench run on the final netlist stops
  at ``BENCH FAIL t=4000 scan_out is not tied low``. The RTL ties scan_out
  low; the stitched netlist drives it from the chain's last flop, which
  toggles in functional operation, so the power and drop analyses have no
  workload either. The netlist from synthesis passes every run.
- ``rtl``: 5 of 574 outputs (``cpwr_id[0..2,10,11]``), 2,410 of 14,388
  registers and 20 macro inputs (copy-buffer addresses and enables, FIFO read
  enables) are not proved equal to the RTL. 58 RTL registers (``cp_req[*]``
  among them) have no partner in the netlist, and two netlist registers
  (``u_copy.stream_count[0..1]``) have none in the RTL, so the unproved points
  spread from there. Not analyzed further.
- ``drc``: 21 M2 wires of the database missing from the GDS (the DEF reader
  dropped one-segment stubs shorter than half the width, see
  ``Joining path ... short-edged`` in the stream log), and, on the 75 windows
  drawn, M2.S.6 (546), M3.S.6 (2,693), V1.M2.EN.2 (20,926), V1.S.3 (19) and
  M2.S.2 (2) markers that stock blocks do not have.
- ``lvs``: the same 21 missing stubs.
- ``electrical``: 346 pins over the 0.32 ns slew limit at SS (47 at TT, 56
  at FF), worst 0.42 ns at the 66 loads of one TIELOx1 in ``u_copy``, then
  weak drivers with long routes; ``scan_clk`` reaches both clock muxes with no
  port buffer.
- ``slack`` (open): setup -1.4 ps at one register (``u_tracker/stall_move[1]``)
  and -8.3 ps at ``ahb_hrdata[6]`` (8 outputs); hold met everywhere, worst
  +3.5 ps (shift, FF).
- ``routing`` (open): signoff's router check counts 38,529 markers, mostly
  corner spacing on M2 to M5, where the router had counted none; signoff
  notes that no wire has a patch, since extraction drops them, and the ECO
  had written its database after extracting.
- ``clocks``: passes; it failed only because ``signoff/pending`` still listed
  it. Clock-pin slew 45.5 ps, skew 89 ps (signoff's measure), port skew 59 ps.
- ``goals`` (open): 1.98 requests and 0.93 copy beats per cycle.

Passed: lock, design, bench, coverage, mutants, size, equiv, structure,
crossings, placement, macros, grid, corners, parasitics, sdc, constrained,
exceptions. Not applicable: frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults, record (figures written, not compared).

The project's own scripts on the final database::

    hold_tt: func at TT, worst hold slack 4.9 ps, 0 endpoints below 0
    hold_tt: shift at TT, worst hold slack 0.4 ps, 0 endpoints below 0
    corner domain      min_ps   mean_ps    max_ps   skew_ps   slew_ps
    SS     clk_fab      233.7     264.8     311.6      77.9      49.7
    SS     clk_mc       259.0     275.6     305.4      46.4      50.7
    TT     clk_fab      176.9     206.1     246.2      69.3      44.1
    TT     clk_mc       190.6     204.8     227.7      37.1      45.5
    FF     clk_fab      146.7     175.9     216.2      69.5      43.2
    FF     clk_mc       152.6     165.5     184.3      31.7      44.3
    (mean insertion difference 10.8 ps SS, 1.3 ps TT, 10.4 ps FF)
    hold_share: 2133 hold cells, 217.7 um2 of 13350.1 um2 of standard cells = 1.63%
    slvt_share: 94627 cells, LVT 34385, RVT 57408, SLVT 2834 = 2.99%
    m7_reservation: 1101 reserved tracks, ..., 5304 M7 boxes, 0 on a reserved track
    check_floorplan: all targets met
    scan_shift: every chain shifts
    reset_4state: PASS

hold_tt, clock_tree, hold_share, m7_reservation and scan_shift pass, so their
pending rows were stale. Signoff's figures: 94,627 placed cells, 13,350.1 um2 of standard
cells, utilization 63.1% of the core in signoff's measure (cells and macros
over the core).

Fixes that followed, in backend-5: a tie cell for each load and a buffer at
``scan_clk`` before global routing, electrical repair with 30% slew and 20%
capacitance margins (``d9918b8``); the stream-out joins each wire's segments
(``f461983``); the ECO reads the parasitics from an extraction run of its own,
so the router's patches stay in the database (``a0fd719``).

.. image:: final.png
   :width: 600
