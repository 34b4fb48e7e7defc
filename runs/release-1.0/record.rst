release-1.0: the release run at ``860315a``
===========================================

Release 1.0 is commit ``860315a``. Two runs were made on it:

- ``make signoff`` in a fresh clone of ``860315a`` with an empty build
  folder, the thread count pinned at 14 in the Makefile, no stage copied
  from another build and no pull while it ran (20:39 to about 01:30, slowed
  by a development run and the release check beside it). Without
  ``RECORD=1``, so that signoff's ``record`` check held its figures to
  ``runs/signoff.csv``, which backend-13 wrote.
- ``signoff run signoff/mastic_ilv.toml --release -j 8`` in the same clone,
  on the same build, with an output folder of its own, started once the
  views were built (23:15 to 01:03).

The flow inputs of ``860315a`` are those of backend-13 (``fa21733``) and
backend-12 (``5b79e0b``); the commits between them change only the README.
The layout picture ``final.png`` is the same file as backend-13's.

Verdicts
--------

``make signoff`` (``signoff run``, every check, both modes)::

    SIGNOFF PASS mastic_ilv: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run --release`` (every check, with the release bars; the report
marks the run as a release and leaves nothing out)::

    SIGNOFF PASS mastic_ilv: 30 passed; not applicable: frozen, antenna, levels, faults

Both passed ``record`` (35 of 35 figures within 2% of backend-13's) and
``rebuilt`` (7 of 7 committed views equal to the ones just built). Not
applicable: frozen (the configuration freezes nothing), antenna (the kit has
no antenna rules), levels (no hardened sub-block), faults (none listed).

Figures (signoff's report of the release check)::

    setup  func  SS +0.7 ps   TT +123.8 ps  FF +181.3 ps
    hold   func  SS +13.7 ps  TT +10.5 ps   FF +4.2 ps
    hold   shift SS +11.5 ps  TT +6.3 ps    FF +1.2 ps
    standard-cell area 14,478.8 um2, 101,483 cells placed, 93,428 at synthesis
    power 79.3 mW in the workload, IR drop 8.3 mV (1.18%) on the worst rail
    clock-pin slew 50.2 ps, port skew 32.8 ps
    requests 2.00 and copy beats 1.00 a cycle; mutants 93.3% (100% in control)

Setup in ``shift`` is met by more than 3.6 ns at every corner. Figures on the
macros' pins rest on their typical-only models and are estimates.

Own scripts (``scripts/signoff.sh`` in the ``make signoff`` run)::

    hold_tt         PASS  func +10.5 ps, shift +7.1 ps at TT
    clock_tree      OPEN  shift insertion 383.9 ps from scan_clk at SS (350);
                          every skew and the func insertion met
    hold_share      PASS  1,974 cells, 201.5 of 14,478.8 um2, 1.39%
    slvt_share      PASS  3,487 of 101,483 cells, 3.44%
    m7_reservation  PASS  0 of 11,459 M7 boxes on a reserved track
    check_abstract  PASS
    floorplan       OPEN  utilization 56.6% against 52% +/- 2
    scan_shift      PASS  all 16 chains shift, 0 wrong bits
    reset_4state    PASS
    sign-off: SIGNOFF PASS mastic_ilv: 30 passed; not applicable: frozen, antenna, levels, faults
    sign-off: every miss is listed in signoff/pending

``make signoff`` then failed in its last step, the hold report, since the
run was started without ``RUN=``::

    hold_report: FAIL: run '' and commit '860315a' must both be given
    make: *** [flow/flow.mk:306: signoff] Error 1

``make hold_report RUN=release-1.0`` and ``make integration_tables
RUN=release-1.0`` on the same build then filled ``doc/hold_report.rst`` and
the generated tables of ``doc/integration.rst``; every figure in them came
out equal to backend-13's, only the run's name and commit changed. So the
``make signoff`` of the release exited 1 on that step, although every check
and own script in it passed or is listed as open.

Both open items have their rows in ``signoff/pending`` at ``860315a``; they
are the project's own targets, not checks of ``signoff run``, and the release
check does not read them.

What it shows
-------------

The release commit rebuilds from the RTL to the same layout as backend-13: the
views are equal, every figure of the record lies within 2%, and the timing,
area, power and IR figures above are backend-13's to the digit.
