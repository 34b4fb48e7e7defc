backend-16: the flow after 1.0 with the chain-head hold pass (views written)
==========================================================================

``make signoff RECORD=1 RUN=backend-16`` in a fresh clone of ``b30e669`` with
an empty build folder, the thread count pinned at 14 in the Makefile, no stage
copied from another build and no pull while it ran (04:52 to 08:55). Beside
it ran backend-15's sign-off at 4 threads (to 07:02) and a CI run at the
lowest priority (07:03 to 07:40), so its times are longer than backend-13's.

The committed views were still the release's, so ``rebuilt`` was bound to
fail: this run writes the views of the flow after 1.0, which are committed
with its ``runs/signoff.csv``. A second run of the same flow inputs, with
those views in place, is what can sign this flow off; it has not been made.
On this run's build, ``signoff run --only rebuilt`` with the committed views
of ``69e9efb`` in place passed (7 of 7 equal).

Signoff verdict (``signoff run``, every check, both modes)
----------------------------------------------------------

::

    SIGNOFF FAIL mastic_ilv (not signed off): 28 passed; failed: rebuilt;
    not applicable: frozen, antenna, levels, faults, record

Failed: rebuilt (0 of 7 committed views equal: they were the release's).
Passed: lock, placement, size, structure, design, grid, bench, crossings,
equiv, coverage (99.55% of lines, 98.82% of branches), parasitics,
electrical, slack (42 of 42 items), corners, lvs, rtl, routing, macros,
exceptions, clocks (clock-pin slew 47.6 ps, port skew 26.9 ps), constrained,
sdc, drc, power (79.1 mW in the workload), mutants (93.3%, 100% in control),
gatesim (24 of 24), ir (VDD 0.78%, VSS 1.24%), goals (2.00 requests and 1.00
copy beats a cycle). Not applicable: frozen, antenna, levels, faults, and
record (this run wrote ``runs/signoff.csv``).

Worst slack by mode and corner (signoff's timing, ps)::

    func   SS setup  +0.2    hold +14.4
    func   TT setup  +125.0  hold +11.1
    func   FF setup  +184.7  hold +5.3
    shift  SS setup  +3,646.5  hold +14.4
    shift  TT setup  +3,725.9  hold +11.1
    shift  FF setup  +3,765.0  hold +4.7

The worst setup path is ``g_lane[1].u_ingress/place_region[68]`` to
``u_tracker/stall_move[1]`` (+0.25 ps), the lane-to-tracker class again; the
AHB read data outputs have +15.5 ps. The worst hold is at the copy engine's
``cprd_data[130]`` input in shift at FF (+4.7 ps). The head of chain 2, which
failed in backend-15, is no longer among the worst paths: the chain-head pass
added its 6 delay cells at global route, as on backend-15's database.

Own scripts
-----------

::

    hold_tt         PASS  func +11.1 ps, shift +8.3 ps at TT (the hold
                          report, doc/hold_report.rst, was written from this
                          run in its clone and is not committed: the
                          committed one stays release-1.0's)
    clock_tree      OPEN  shift insertion 370.1 ps from scan_clk at SS
                          (350); clk_fab skew 64.1 ps and insertion
                          309.0 ps at SS, clk_mc skew 37.0 ps, shift skew
                          64.1 ps, mean difference 5.7 to 13.0 ps
    hold_share      PASS  1,704 cells, 173.9 of 14,424.8 um2, 1.21%
    slvt_share      PASS  4,976 of 95,436 cells, 5.21%
    m7_reservation  PASS  0 of 8,761 M7 boxes on a reserved track
    check_abstract  PASS
    floorplan       PASS  every target met (utilization 53.1% at entry to
                          placement)
    scan_shift      PASS  every chain shifts, 0 wrong bits
    reset_4state    PASS

The clock trees came out 9 ps less balanced than in backend-15 (clk_fab skew
64.1 against 55.1 ps at SS) and 12 ps shorter in shift (370.1 against 382.3
ps), though both runs built the same tree: they differ from global route on
only in the chain heads' 6 delay cells and the detailed routing that
followed.

Flow
----

The stages up to global route repeated backend-14 and backend-15 to the
digit (global route after repair: setup -0.8 ps at SS, hold +10.5 ps at SS
and +9.2 ps at FF; 157 delay buffers ahead of early leaves). Detailed routing
ended with 0 markers in 66 minutes (17.6 GB at its peak); wire 736,271 um.
The ECO began at -8.6 ps of setup (func, SS) and -2.6 ps of hold (shift, FF)
and ended with every endpoint met in the flow's timing (setup +0.3 ps, hold
+1.9 ps at FF in shift).

Against release 1.0 (release-1.0, ``860315a``), signoff's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - backend-16
   * - Cells placed at the end
     - 101,483
     - 95,436
   * - Standard-cell area, routed
     - 14,478.8 um2
     - 14,424.8 um2
   * - Wire length
     - 881,153 um
     - 736,271 um
   * - func setup, SS
     - +0.7 ps
     - +0.2 ps
   * - Worst hold
     - +1.2 ps (shift, FF)
     - +4.7 ps (shift, FF)
   * - clk_fab skew, SS
     - 70.9 ps
     - 64.1 ps
   * - Shift insertion, SS
     - 383.9 ps
     - 370.1 ps
   * - IR drop, VDD and VSS
     - 0.96%, 1.18%
     - 0.78%, 1.24%
   * - Power in the workload
     - 79.3 mW
     - 79.1 mW

The layout picture is ``final.png``.
