backend-11: the tracker in one block, branch buffers beside their sinks, and the first routed layout with hold met everywhere
=============================================================================================================================

``make signoff RECORD=1 RUN=backend-11`` in a fresh clone of ``90e59c6`` with
an empty build folder, the thread count pinned at 14 in the Makefile, no stage
copied from another build and no pull while it ran (10:54 to 13:38). The
changes under trial were judged first at global route
(`backend-trial-3 <../backend-trial-3/record.rst>`_). Three sign-off runs
before it in the same session were stopped when a trial did better: backend-8
(``3ef6d3a``) at global route, backend-9 (``add2ef4``) in detailed routing,
backend-10 (``df54f93``) in its early stages.

Changes against backend-7
-------------------------

- The conflict tracker is held to a box east of the second remap table during
  global placement (``add2ef4``).
- Clock tree buffers whose sinks lie across a remap table, a copy buffer or
  the sampler go to those sinks or get a sibling beyond the macro, at every
  level of the tree (``df54f93``); the leaves had this since ``da3fbf9``, and
  the buffers are legalized before either pass (``54a1b56``).
- The shift-mode hold stage at global route leaves the paths from and to the
  functional ports to the ECO's shift pass (``90e59c6``).

Stages
------

::

    synthesis       93,171 cells
    clock trees     30 branch siblings, 10 branch drivers moved; 73 leaf
                    buffers beyond a macro; 86 gate pads; means at SS
                    (placement parasitics) clk_fab 283.4 ps, clk_mc 289.7 ps
    scan clock      3 pads; shift at SS skew 82.5 ps, insertion 417.2 ps
                    (placement parasitics)
    repair, func    2,102 hold cells; SS setup -4.7 ps, FF hold -7.2 ps
    repair, shift   175 hold cells; hold +15.6 ps SS, +10.0 ps FF
    global route    1,063,238 um; SS setup -179.2 ps routed, +0.2 ps after
                    repair; hold +10.9 ps SS, +10.0 ps FF (152 hold cells)
    shift hold      25 hold cells; FF hold -7.1 to +10.0 ps
    detailed route  51,117 / 10,766 / 9,260 / 497 / 59 / 17 / 17 / 7 / 1 /
                    0 violations in 10 iterations (56 min)
    ECO, func       SS setup -54.5 ps before, -19.2 ps after (122 swaps),
                    6 endpoints short; hold met
    ECO, shift      FF hold -0.9 ps to +2.8 ps (15 swaps)

Signoff verdict (``signoff run``, every check, both modes)
----------------------------------------------------------

::

    SIGNOFF FAIL mastic_ilv (not signed off): 24 passed; failed: gatesim,
    clocks, electrical, rebuilt; open: slack; not applicable: frozen,
    antenna, levels, faults, record

Passed: lock, design, bench, coverage (99.55% of lines, 98.82% of branches),
mutants (93.3%, 100% in control), power (79.3 mW in the workload), ir (1.19%
worst rail, 8.3 mV), size, equiv, rtl (22 of 49,254 points on random cycles,
the rest proved), structure, crossings, placement, macros, grid, routing (0
router markers), drc, lvs, corners, parasitics, sdc, constrained, exceptions,
goals (2.00 requests and 1.00 copy beats a cycle).

Worst slack by mode and corner (signoff's timing, ns)::

    func  SS setup -0.0192  hold  0.0090
    func  TT setup  0.1085  hold  0.0050
    func  FF setup  0.1667  hold  0.0028
    shift SS setup  3.6604  hold  0.0090
    shift TT setup  3.7345  hold  0.0050
    shift FF setup  3.7736  hold  0.0028

What failed, and what was found:

- ``clocks`` and ``electrical`` failed only because their rows in
  ``signoff/pending`` had nothing left under them: both checks' items pass
  (clock-pin slew 48.7 ps at TT, port skew 37.7 ps against 47.2 ps, no
  slew, capacitance or fanout miss). The rows are removed.
- ``slack`` (open): 6 func endpoints miss setup at SS, by up to 19.2 ps
  (75.1 ps in all), worst ``g_lane[0].u_ingress/place_region[57]`` to
  ``u_tracker/stall_move[0]``. The path runs from a lane between the remap
  tables to the tracker east of the second table, and its capturing leaf
  arrives 73 ps ahead of the launching lane's gated branch. The global
  route's repair had left +0.2 ps on its own estimate; the extracted routed
  layout read -54.5 ps before the ECO.
- ``gatesim``: the synthesized netlist passes every test from every start
  state; the final netlist fails all 12 tests from the seed1 start state,
  each once at t=4 ns (``AHB outputs 1/1/00000000 outside a data phase``,
  ``ahb_hresp`` 1), and passes from seed2, seed3 and all ones, with the
  throughput figures unchanged. Read from the RTL, not yet confirmed in
  simulation: u_regs' error front end (``error_first``, ``error_second``)
  is never reset, and a transfer whose wait is cut by ``rst_fab_n`` ends with
  ERROR; ``phase`` is reset only through the reset synchronizer, so a start
  state with ``phase`` in a wait state and the synchronizer not yet asserted
  gives ERROR at the 4th edge, where the bench first checks. The draw of
  start values differs between netlists, which would explain why the
  synthesized netlist passes. Listed in ``signoff/pending``.
- ``rebuilt``: the committed views were backend-6's. This run's views are
  committed with its record, so the check compares them from the next run.

Own scripts::

    hold_tt         PASS  func +5.0 ps, shift +5.0 ps at TT (row removed)
    clock_tree      OPEN  func clk_fab skew 84.2 ps at SS (TT 70.0, FF 66.2),
                          insertion 318.2 ps; clk_mc met; mean difference
                          1.2 to 12.9 ps; shift skew 84.2 ps, insertion
                          369.7 ps at SS (TT and FF met)
    hold_share      PASS  2,416 cells, 246.6 of 14,474.8 um2, 1.70%
    slvt_share      PASS  3,375 of 101,457 cells, 3.33%
    m7_reservation  PASS  0 of 11,508 M7 boxes on a reserved track
    check_abstract  PASS
    floorplan       OPEN  utilization 56.5% against 52% +/- 2
    scan_shift      PASS  all 16 chains shift, 0 wrong bits
    reset_4state    PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - backend-5
     - backend-6
     - backend-11
   * - Verdict
     - FAIL, 19 passed
     - FAIL, 22 passed
     - FAIL, 24 passed (gatesim, rebuilt and two stale pending rows)
   * - Requests, copy beats a cycle
     - 1.98, 0.93
     - 2.00, 1.00
     - 2.00, 1.00
   * - Cells at synthesis
     - 88,266
     - 93,467
     - 93,171
   * - Standard-cell area, routed
     - 13,438 um2
     - 14,647 um2
     - 14,475 um2
   * - func setup, SS
     - -9.3 ps (outputs only)
     - -161.2 ps (19 endpoints)
     - -19.2 ps (6 endpoints)
   * - Worst hold
     - +5.5 ps (FF)
     - -15.6 ps (shift, FF)
     - +2.8 ps (FF, both modes)
   * - Clock-pin slew at TT
     - within the limit (clocks failed only on its stale row)
     - 381 ps
     - 48.7 ps
   * - Slew misses (SS)
     - 2 pins (the clk_mc mux's test_mode inverter)
     - 70 pins
     - none
   * - IR drop, worst rail
     - failed (see its record)
     - 3.22% (VSS)
     - 1.19%
   * - Hold cells
     - 2,126 (1.61%)
     - 2,123 (1.48%)
     - 2,416 (1.70%)
   * - Router markers left
     - 0 (signoff's routing check)
     - 0 in 12
     - 0 in 10

The backend-5 column is from its record. The layout picture is
``final.png``.
