backend-6: the closure run, with both throughput changes and the flow's timing read as signoff reads it
========================================================================================================

``make signoff RECORD=1 RUN=backend-6`` in a fresh clone of ``a8621b1`` with
an empty build folder, the thread count pinned at 12 in the Makefile, no
stage copied from another build and no pull while it ran (22:57 to
02:05 the next day). Two earlier starts of the same run were stopped and are part of
this record:

- From ``38dfcbf``: stopped by hand after placement, once a coverage run
  beside it showed the workload test stalling the copy engine under
  Verilator's line coverage (0.005 copy beats a cycle). ``closed[0]`` of the
  copy engine's hold pool read ``hold_has[1]`` in the same ``always_comb``
  before the loop had written it, so the simulator could take the last
  evaluation's value; the first divergence between the two builds was at
  1.147 us. Fixed in ``a7b5dc7`` (synthesis reads the block's own output
  there, so the netlist's function did not change).
- From ``ca39999``: stopped by the flow at stitching, ``stitch: chain 0 has
  1076 flops``. The hold pool and the side buffers took the scan flops from
  14,359 to 15,735; clk_fab now has 15 chains (1,004 or 1,005 flops) and
  clk_mc one (660), ``a8621b1``.

Changes against backend-5 and what they did
-------------------------------------------

- RTL (each change with its report in its commit): reads of a started chunk
  go to the old place and a waiting write steps aside into a side buffer of
  its lane; a pool of five held beats in front of the copy-buffer macros;
  the constant request and way bits wired instead of registered. The bench
  reads 2.00 requests and 1.00 copy beats a cycle (2.000 and 0.996).
- Synthesis keeps every register (no merge of equal registers), so flops
  keep their RTL names: 93,467 cells and 15,735 flops against 88,266 and
  14,359. By unit: tracker 14,663 to 16,264, copy engine 13,335 to 15,937,
  the two ingress lanes 3,090 to 4,238, crossbar 14,066 to 13,841, the rest
  within 50.
- The SDC is read after the parasitics in the ECO, the repair stage and
  ``hold_tt.tcl``, and again at global routing: on backend-5's database
  the ECO's own timing then reads ``ahb_hrdata[8]`` at -9.30 ps, equal to
  signoff.
- Electrical repair runs with ``test_mode`` and ``scan_en`` free of case
  analysis.
- The scan clock step: each clock mux's gates beside its output gate, the
  ``scan_clk`` port buffer there, a buffer for each mux, pads on the earlier
  branch, and clk_mc's balancing buffers ahead of its mux, so that shift
  does not see them.

Stages
------

::

    synthesis       93,467 cells, 15,735 flops
    clock trees     172 gate pads, 7 root pads on clk_mc; means at SS
                    (placement parasitics) clk_fab 288.9 ps, clk_mc 286.4 ps
    scan clock      5 pads on the clk_mc branch; shift at SS skew 78.2 ps,
                    insertion 431.2 ps (placement parasitics)
    stitching       15 clk_fab chains of 1,004 or 1,005, one clk_mc chain
                    of 660; 92.2% of neighbours share a leaf
    repair, func    1,705 hold cells; SS setup -1.8 ps, SS hold -19.8 ps,
                    FF hold -16.4 ps after (RSZ-0064)
    repair, shift   151 hold cells (backend-5: 290); hold +17.2 ps SS,
                    +9.9 ps FF
    global route    0 overflow, 1,169,849 um; 892 slew and 21 capacitance
                    misses repaired (1,792 buffers); SS setup -485.7 ps
                    before setup repair, -89.5 after it, -131.0 ps after
                    hold repair (292 hold cells); hold +18.8 SS, -3.8 FF
    detailed route  46,093 / 12,969 / 11,828 / 1,318 / 354 / 148 / 71 /
                    32 / 32 / ... / 0 violations in 12 iterations
    ECO, func       SS setup -161.2 ps before and after (TNS -14,901 to
                    -1,130 ps), 425 swaps; 20 endpoints still short
    ECO, shift      FF hold -14.6 ps, 45 swaps; 119 endpoints still short
                    (the ECO's own timing, SS and FF in one session)

Signoff verdict (``signoff run``, every check, both modes)
---------------------------------------------------------

::

    SIGNOFF FAIL mastic_ilv (not signed off): 22 passed; failed: rtl,
    crossings, ir, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage (99.55% of lines, 98.82% of branches),
mutants (86.7%, 100% in control), gatesim (24 of 24, the first time on a
final netlist), power (80.0 mW in the workload), size, equiv, structure,
placement, macros, grid, routing (0 router markers), drc, lvs, corners,
parasitics, sdc, constrained, exceptions, goals (2.00 requests and 1.00 copy
beats a cycle). ``rebuilt`` had no entry: the views came back with this
run's database afterwards (``0eeff7f``), and signoff's rebuilt check passes
on them, 7 of 7.

Worst slack by mode and corner (signoff's timing, ns)::

    func  SS setup -0.1612  hold  0.0131
    func  TT setup  0.0083  hold  0.0058
    func  FF setup  0.1028  hold -0.0039
    shift SS setup  3.5650  hold -0.0022
    shift TT setup  3.6486  hold -0.0069
    shift FF setup  3.6881  hold -0.0156

What failed, and what was found:

- ``slack``: 19 func endpoints miss setup at SS by up to 161.2 ps, worst
  ``u_copy/pend_region[5]`` to ``u_copy/start_wait``. The launching flop's
  clock pin sees 369 ps of slew, behind 122 ps of wire on a leaf net of a
  gated branch of u_copy, and two data wires add 154 and 288 ps. Output
  setup misses by 11.3 ps at ``ahb_hrdata[3]``. Hold misses by 3.9 ps in
  func at FF (2 endpoints) and in shift by 15.6 ps at FF (125 endpoints,
  worst ``scan_in[0]`` into a synchronizer's SI). At global routing, hold
  repair had put HB cells of up to 180 ps on setup-critical paths (the
  tracker's retirement select, AHB write data into u_regs), taking SS setup
  from -89.5 ps after setup repair to -131.0 ps.
- ``clocks``: clock-pin slew 381 ps at TT at 167 pins (u_copy's gated
  branches), and port skew 52.3 to 54.8 ps against 47.2 at a few u_regs port
  registers.
- ``electrical``: 70 pins over 0.32 ns at SS, all in u_tracker (0.705 ns
  worst). The clk_mc mux's ``test_mode`` net of backend-5 now passes.
- ``ir``: VDD drop 2.59% (18.1 mV) against 1.5%, at egress FIFO 1's macro
  by the south edge. VSS was not judged: the committed feed point M7
  (209.424, 16.2) lies on no VSS wire of this layout. With the points
  regenerated from this run's grid (``b9a1356``), ``signoff run --only
  power,ir`` on this run's database reads VSS 3.22% (22.6 mV) at egress
  FIFO 0's macro.
- ``rtl``: one register differs, ``track_pick``, as in backend-5. Every
  other register, output and macro input is proved (backend-5: 2,410
  registers, 5 outputs and 20 macro inputs not proved).
  Bits [15:10] of ``track_pick`` are read nowhere with 16 tracker entries.
  Synthesis kept them as flops behind u_regs' port, and once the chains
  were stitched they fed the scan inputs of live flops (``occ_pick[8]``,
  ``u_view`` ``q[115]``). ``signoff run --only rtl`` passes on this run's
  synthesized netlist with the floorplan database and fails with the
  stitched one, so the chains expose the unread bits. Fixed in ``87d61e5``,
  which sizes the register to the tracker (10 bits), and checked with
  ``signoff run --only rtl`` on the new synthesis stitched through
  ``4_2_stitch`` (passes, 21 points on random runs).
- ``crossings``: the entry of the egress FIFOs' read pointer still named
  ``read_bin``, which matches no crossing now that synthesis keeps the
  Gray count's top bit apart. Fixed in ``243c840`` and checked with
  ``signoff run --only crossings`` on this run's database (passes).

Own scripts::

    hold_tt         FAIL  func +5.8 ps, shift -8.0 ps at TT (2 endpoints)
    clock_tree      OPEN  func clk_fab skew 172.8 ps, insertion 423.5 ps at SS
                          (clock-pin slew 389.7 ps); clk_mc met; shift skew
                          172.8 ps, insertion 560.1 ps at SS
    hold_share      PASS  2,123 cells, 216.5 of 14,647.5 um2, 1.48%
    slvt_share      PASS  4,400 of 102,616 cells, 4.29%
    m7_reservation  PASS  0 of 13,374 M7 boxes on a reserved track
    check_abstract  PASS
    floorplan       FAIL  utilization 56.6% against 52% +/- 2
    scan_shift      FAIL  the script's pattern held 1,000 bits and the chains
                          1,005 flops; fixed in 8d9bcaa, then all 16 chains
                          shift on this netlist, 0 wrong bits
    reset_4state    PASS

Flow against signoff
--------------------

With the SDC read after the parasitics, the flow's timing of backend-5's
final database (the ECO's session: SS and FF loaded, the flow's own
extraction) was compared with signoff's, endpoint by endpoint over every
endpoint with flow slack under 200 ps. func setup agrees within 1.5 ps at
SS and 1.0 ps at FF, func hold within 1.1 ps at SS. Hold at FF differs by
more than 2 ps at 83 func and 1,548 shift endpoints, up to 5.8 ps. Timed in
a session with FF alone, the same hold endpoints agree exactly (0 over
2 ps, largest 0.0 ps). So what is left is the two-corner session of the
ECO; an ECO that times hold in a session of its own corner is the next step.
The comparison script was run by hand and is not part of the flow.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - backend-5
     - backend-6
   * - Verdict
     - FAIL, 19 passed
     - FAIL, 22 passed
   * - Requests, copy beats a cycle
     - 1.98, 0.93
     - 2.00, 1.00
   * - Cells at synthesis, flops
     - 88,266, 14,359
     - 93,467, 15,735
   * - Standard-cell area, routed
     - 13,438 um2
     - 14,647 um2
   * - func setup, SS
     - -9.3 ps (outputs only)
     - -161.2 ps (19 endpoints)
   * - Worst hold
     - +5.5 ps (FF)
     - -15.6 ps (shift, FF)
   * - rtl check
     - 2,410 registers, 5 outputs, 20 macro inputs not proved
     - 1 register differs
   * - gatesim, power
     - stopped at ``scan_out``
     - pass, 80.0 mW
   * - IR drop
     - not run
     - VDD 2.59%, VSS not judged
   * - Slew over 0.32 ns
     - 2 pins
     - 70 pins (u_tracker)
   * - clk_fab skew, insertion at SS
     - 76.6 ps, 311.9 ps
     - 172.8 ps, 423.5 ps
   * - Shift skew, insertion at SS
     - 125.0 ps, 435.1 ps
     - 172.8 ps, 560.1 ps
   * - Hold cells
     - 1.61%
     - 1.48%
   * - Router markers
     - 0 (8 iterations)
     - 0 (12 iterations)

The layout picture (``final.png``) shows the ingress lanes' new logic spread
between the tracker in the north and the copy engine in the east.

Not run or not checked: a second run from the commit with the views in place;
the Murphi models, the mutant proofs and CI are outside ``make signoff``.

