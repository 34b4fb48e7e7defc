backend-12: setup and hold met in every mode and corner, and the views for backend-13
=====================================================================================

``make signoff RECORD=1 RUN=backend-12`` in a fresh clone of ``5b79e0b`` with
an empty build folder, the thread count pinned at 14 in the Makefile, no stage
copied from another build and no pull while it ran (15:18 to 17:48). A start
at ``256ec04`` four minutes earlier was stopped in global placement for the
dummy-load change below. The run had two jobs: to show what the changes since
backend-11 do on the extracted layout, and to build the views that the next
run at an unchanged flow compares (``rebuilt``). Its views were committed at
``e4fcc93`` as soon as they were written, and backend-13 started while this
run's checks went on.

Changes against backend-11
--------------------------

- RTL: the error front end of ``u_regs`` takes a cut by ``rst_fab_n`` only
  in the first cycle of ``blocked`` (``7f636de``, review G1). backend-11's
  final netlist had failed gate-level simulation from the seed1 start state;
  a Verilator build of that netlist with tracing showed ``phase`` 1 and
  ``error_second`` 1 at the start, and ``error_first`` set at the second edge,
  before the synchronized reset cleared ``phase``.
- Global route: each clock leaf whose registers arrive early against their
  tree's mean, on the global routes' parasitics, gets delay buffers ahead of
  its driver (``256ec04``). On backend-11's tree database this took the
  clk_fab skew at SS from 88.1 to 64.8 ps (global-route estimate).
- Clock trees: the builder's dummy loads no longer make a leaf count as a
  branch (``5b79e0b``); in backend-11 they had put 66 registers one buffer
  deeper, and those set its insertion delay.
- Setup repair at global route aims at +30 ps (``6ca343a``).

Stages
------

::

    synthesis       93,428 cells
    clock trees     31 branch siblings, 9 branch drivers moved; 72 leaf
                    buffers beyond a macro; 1 leaf buffer on a branch net
                    (48 in backend-11); 124 gate pads
    scan clock      4 pads; shift at SS skew 95.1 ps, insertion 416.4 ps
                    (placement parasitics)
    repair, func    1,693 hold cells; SS setup -0.4 ps, FF hold -25.8 ps
    repair, shift   124 hold cells; hold +18.5 ps SS, +8.2 ps FF
    global route    SS setup -117.9 ps routed; 86 delay buffers ahead of 80
                    early leaves; +2.5 ps after repair (the setup repair
                    reached +30.0 ps, and electrical and hold repair took
                    it back); hold +1.8 ps SS, +2.5 ps FF (197 hold cells)
    shift hold      hold +15.3 ps SS, +10.0 ps FF
    detailed route  51,391 / 10,961 / 8,936 / 609 / 110 / 39 / 20 / 19 /
                    19 / 0 violations in 10 iterations
    ECO, func       SS setup -16.0 ps before, +0.7 ps after (26 swaps)
    ECO, shift      FF hold -0.7 ps before, +0.2 ps after (39 swaps)

Signoff verdict
---------------

::

    SIGNOFF FAIL mastic_ilv (not signed off): 26 passed; failed: gatesim,
    slack, rebuilt; not applicable: frozen, antenna, levels, faults, record

``slack`` and ``gatesim`` failed only on their rows in ``signoff/pending``,
under which nothing failed any more: every setup, hold, recovery and pulse
check passes in both modes at SS, TT and FF, and the final netlist passes
all 12 tests from all four start states. The rows were removed at
``fa21733``. ``rebuilt`` compared backend-11's committed views with this
run's. Every other check passed. The figures are those of backend-13, which
rebuilt this layout from the same flow; see its record.

Own scripts: hold_tt, hold_share, slvt_share, m7_reservation,
check_abstract, scan_shift and reset_4state pass; clock_tree is open on the
shift insertion only (383.9 ps at SS against 350); floorplan is open on
utilization (56.6%).

The layout picture is ``final.png``.
