backend-5: make signoff with the fixes that backend-4's verdict called for
=========================================================================

``make signoff THREADS=14 RECORD=1`` in a fresh clone of ``d9918b8``. The
stages up to the tree and repair database were copied from backend-4's build
folder: their inputs are the same files, so their checksums matched and make
started at global routing. The clone was pulled to ``a0fd719`` before the
stages that the pulls changed had started (stream-out ``f461983``, ECO
``937b4ec`` and ``a0fd719``), so the run's database is what a clean checkout
of ``a0fd719`` builds, with ``THREADS=14`` from global routing on. RTL of
``6af65cb``. The first ECO attempt stopped at once (``cannot read file
build/flow/5_route.spef``): the running make had read the makefile before the
pull that added the extraction stage; make was started again and went on from
there.

Changes against backend-4 and what they did:

- A tie cell for each load (``repair_tie_fanout``), placed before global
  routing: 268 TIEHIx1 and 154 TIELOx1 inserted. A buffer at the
  ``scan_clk`` port. Electrical repair at global route with 30% slew and 20%
  capacitance margins: 415 slew and 4 capacitance violations found, 556
  buffers in 276 nets, 174 cells resized. Signoff's slew misses went from
  346 pins to 2, and its port-buffer item passes.
- Stream-out with the DEF reader joining each wire's segments: no
  ``Joining path`` warning, and signoff's lvs passes (backend-4: 21 M2 stubs
  missing from the GDS).
- The ECO reads the parasitics from an extraction run of its own, so the
  database keeps the router's patch wires: signoff's routing check counts 0
  markers (backend-4: 38,529) and its drc check passes (backend-4: 24,186
  markers in rules that stock blocks do not break).

Stages::

    global route   0 overflow, 950,317 um; SS setup -128.1 ps routed,
                   0.0 ps after repair; hold +26.1 ps SS, +10.0 ps FF
    detailed route 46,074 / 9,441 / 7,446 / 389 / 50 / 8 / 8 / 0 violations
                   in 8 iterations, 38 minutes; 784,471 um, 1,157,092 vias
    ECO, func      SS setup -67.5 ps before, +0.3 ps after 110 swaps
    ECO, shift     FF hold -9.2 ps before, -0.1 ps at one endpoint after
                   20 swaps (the ECO's own timing; signoff reads +5.5 ps)

Signoff verdict (``signoff run``, every check, both modes)::

    SIGNOFF FAIL mastic_ilv (not signed off): 19 passed; failed: gatesim, rtl,
    routing, power, ir, clocks, electrical; open: slack, goals

``routing`` and ``clocks`` failed only on their stale pending rows: nothing
else under them fails. Passed: lock, design, bench, coverage, mutants, size,
equiv, structure, crossings, placement, macros, grid, drc, lvs, corners,
parasitics, sdc, constrained, exceptions. Not applicable: frozen, antenna
(the kit has no antenna rules), rebuilt, levels, faults, record (figures
written to ``runs/signoff.csv``).

Worst slack by mode and corner (signoff's timing, ns)::

    func  SS setup -0.0093  hold 0.0223
    func  TT setup  0.1145  hold 0.0120
    func  FF setup  0.1717  hold 0.0055
    shift SS setup  3.6359  hold 0.0175
    shift TT setup  3.7276  hold 0.0120
    shift FF setup  3.7727  hold 0.0055

The setup miss is output setup only: -9.3 ps at ``ahb_hrdata[8]`` from
``u_regs/u_view/q[19]``, 9 of 589 output endpoints. Every register endpoint
meets setup.

Still failing:

- ``gatesim``, ``power``, ``ir``: ``BENCH FAIL t=4000 scan_out is not tied
  low`` on the final netlist, as in backend-4. Stitching gates scan_out with
  test_mode since ``b992878`` (checked on backend-4's tree database with
  ``scripts/scan_shift.sh``), not yet in a full run.
- ``rtl``: the same unproved points as in backend-4 (5 outputs, 2,410
  registers, 20 macro inputs; 58 RTL registers without a partner). The
  synthesized netlist names u_copy's output register after the top-level
  net (46 flops ``cp_req[i]$_DFFE_PP_``; the other 18 bits are gone) and
  ``stream_count`` without its instance path, so those registers are not
  paired by name and the unproved points spread from them.
- ``electrical``: ``u_mc_clk_mux/_2_/Y`` 0.339 ns and ``u_mc_clk_mux/_4_/A2``
  0.383 ns at SS, the test_mode inverter inside the clk_mc clock mux.
- ``goals``: 1.98 requests and 0.93 copy beats per cycle.

The project's own scripts on the final database::

    hold_tt: func at TT, worst hold slack 12.0 ps, 0 endpoints below 0
    hold_tt: shift at TT, worst hold slack 5.9 ps, 0 endpoints below 0
    corner domain      min_ps   mean_ps    max_ps   skew_ps   slew_ps
    SS     clk_fab      235.3     265.2     311.9      76.6      45.3
    SS     clk_mc       259.3     275.9     305.5      46.2      51.7
    TT     clk_fab      178.4     206.4     245.7      67.3      42.1
    TT     clk_mc       190.9     205.1     227.8      36.9      46.7
    FF     clk_fab      148.1     176.1     215.7      67.6      41.3
    FF     clk_mc       152.9     165.8     184.4      31.5      45.7
    (mean insertion difference 10.7 ps SS, 1.3 ps TT, 10.3 ps FF)
    hold_share: 2126 hold cells, 217.0 um2 of 13437.9 um2 of standard cells = 1.61%
    slvt_share: 95553 cells, LVT 35173, RVT 57509, SLVT 2871 = 3.00%
    m7_reservation: 1101 reserved tracks, ..., 5387 M7 boxes, 0 on a reserved track
    check_floorplan: all targets met
    scan_shift: every chain shifts (16 chains, 0 wrong bits)
    reset_4state: PASS

Signoff's figures: 95,553 placed cells, 13,437.9 um2 of standard cells,
63.4% of the core in signoff's measure (cells and macros over the core).

.. image:: final.png
   :width: 600
