backend-13: SIGNOFF PASS
========================

``make signoff RECORD=1 RUN=backend-13`` in a fresh clone of ``fa21733`` with
an empty build folder, the thread count pinned at 14 in the Makefile, no stage
copied from another build and no pull while it ran (17:29 to 19:49). Its flow
inputs are those of backend-12 (``5b79e0b``); the commits between them add
backend-12's views (``e4fcc93``) and remove the pending rows for slack and
gatesim (``fa21733``). A first start at ``e4fcc93`` was stopped in repair
after 26 minutes, when backend-12's checks showed that nothing failed under
those two rows any more. The flow repeated backend-12 exactly: the synthesized
netlist, the scan chains, the tree logs and the views are the same files.

Signoff verdict (``signoff run``, every check, both modes)
----------------------------------------------------------

::

    SIGNOFF PASS mastic_ilv: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Passed: lock, rebuilt (7 of 7 views equal to backend-12's), placement, size,
grid, structure, design, bench, equiv, coverage (99.55% of lines, 98.82% of
branches), parasitics, electrical (no slew, capacitance or fanout miss),
slack (42 of 42 items), corners, crossings, lvs, rtl (21 of 49,257 points on
random cycles, the rest proved), exceptions, clocks (clock-pin slew 50.2 ps at
TT, port skew 32.6 ps against 47.2 ps), constrained, sdc, macros, power
(79.3 mW in the workload), drc, mutants (93.3%, 100% in control), gatesim (24
of 24: both netlists, all 12 tests, four start states), routing (0 router
markers), ir (VDD 0.96%, VSS 1.18%), goals (2.00 requests and 1.00 copy beats
a cycle). Not applicable: frozen (nothing frozen), antenna (the kit has no
rules), levels (no hardened sub-block), faults (none listed), record (this
run wrote ``runs/signoff.csv``).

Worst slack by mode and corner (signoff's timing, ns)::

    func  SS setup  0.0007  hold  0.0137   outputs: setup 0.0062, hold 0.1019
    func  TT setup  0.1253  hold  0.0105   outputs: setup 0.1238, hold 0.0668
    func  FF setup  0.1864  hold  0.0042   outputs: setup 0.1813, hold 0.0442
    shift SS setup  5.4529  hold  0.0115   outputs: setup 5.5201, hold 0.1044
    shift TT setup  5.6078  hold  0.0063   outputs: setup 5.6682, hold 0.0670
    shift FF setup  5.6901  hold  0.0012   outputs: setup 5.7435, hold 0.0405

The worst setup path is ``g_lane[1].u_ingress/place_chunk[40]`` to
``u_tracker/side_new[1]``, the lane-to-tracker class that missed by 19.2 ps
in backend-11, and the worst hold is at the copy engine's ``cprd`` inputs
in shift at FF. Figures on the macros' pins rest on their typical-only
models and are estimates.

Own scripts::

    hold_tt         PASS  func +10.5 ps, shift +7.1 ps at TT
    clock_tree      OPEN  shift insertion 383.9 ps from scan_clk at SS
                          (350); clk_fab skew 70.9 ps and insertion
                          316.1 ps at SS, clk_mc skew 44.5 ps, shift skew
                          71.6 ps, mean difference 1.8 to 6.6 ps
    hold_share      PASS  1,974 cells, 201.5 of 14,478.8 um2, 1.39%
    slvt_share      PASS  3,487 of 101,483 cells, 3.44%
    m7_reservation  PASS  0 of 11,459 M7 boxes on a reserved track
    check_abstract  PASS
    floorplan       OPEN  utilization 56.6% against 52% +/- 2
    scan_shift      PASS  all 16 chains shift, 0 wrong bits
    reset_4state    PASS

Cause and fix of the last misses
--------------------------------

backend-11 failed setup by 19.2 ps on lane-to-tracker paths whose capturing
leaf arrived 73 ps ahead of the launching lane's gated branch. The trees are
balanced on placement parasitics, which made the long trunks of the free
register trees slower than they routed (in backend-11 the tracker's leaves
read 265 ps at the tree stage and 224 ps on the extracted layout, the lanes'
gated branch 297 ps in both). Leaves that arrive early on the global routes now get delay
buffers ahead of their drivers (86 on 80 leaves here), which took the clk_fab
skew at SS from 84.2 to 70.9 ps and left the ECO 16.0 ps of setup to mend,
which its threshold swaps did (+0.7 ps).

Gate-level simulation of backend-11's final netlist failed from the seed1
start state: the never-reset error front end of ``u_regs`` read a start-up
wait state as a transfer cut by the reset. It now takes a cut only in the
first cycle of the reset (review G1), and both netlists pass from every
start state.

The shift insertion delay got worse, 369.7 to 383.9 ps. The latest flop sits
behind a lane's clock gate that drives a sibling buffer beyond a remap table
(107.8 ps of slew at the gate), and ``scan_clk`` reaches the clk_fab mux's
output about 66 ps after ``clk_fab`` does (119.7 ps against about 54 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - backend-5
     - backend-11
     - backend-13
   * - Verdict
     - FAIL, 19 passed
     - FAIL, 24 passed
     - PASS
   * - Requests, copy beats a cycle
     - 1.98, 0.93
     - 2.00, 1.00
     - 2.00, 1.00
   * - Cells at synthesis
     - 88,266
     - 93,171
     - 93,428
   * - Standard-cell area, routed
     - 13,438 um2
     - 14,475 um2
     - 14,479 um2
   * - func setup, SS
     - -9.3 ps (outputs only)
     - -19.2 ps (6 endpoints)
     - +0.7 ps
   * - Worst hold
     - +5.5 ps (FF)
     - +2.8 ps (FF, both modes)
     - +1.2 ps (shift, FF)
   * - Gate-level simulation
     - failed
     - failed from one start state
     - passes
   * - clk_fab skew, SS
     - 76.6 ps
     - 84.2 ps
     - 70.9 ps
   * - Insertion, shift, SS
     - not measured
     - 369.7 ps
     - 383.9 ps
   * - IR drop, worst rail
     - failed (see its record)
     - 1.19%
     - 1.18%
   * - Hold cells
     - 2,126 (1.61%)
     - 2,416 (1.70%)
     - 1,974 (1.39%)
   * - Router markers left
     - 0 (signoff's routing check)
     - 0 in 10
     - 0 in 10

The backend-5 column is from its record. The layout picture is
``final.png``.
