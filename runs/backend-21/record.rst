backend-21: layout of the RTL with the rst_fab change and six mends
===================================================================

backend-21 lays out the RTL that holds the ``rst_fab_n`` change (review T1
and T2, since ``e5c9963``) and the six mends of review T14, T18 and H3 to
H6, as a new run rather than a functional ECO on backend-20's routed
database: the mends touch the register unit, the tracker, the occupancy
counts, the migration controller, the egress FIFOs and the copy engine, and
added about 300 registers (16,039 against 15,734).

How it was run
--------------

The build folder was not empty at the end; each stage was run once, at the
Makefile's 14 threads, at the commit named, and later commits left its
inputs' content unchanged, so that the Makefile's checksums found every
stage up to date at the final ``make signoff``:

- synthesis at ``b30348c`` (the RTL is the same at every later commit);
- floorplan to detailed route at ``9e87b91`` (scan chains of at most 1,010
  flops: the first try at the old bound of 1,005 stopped in the stitch,
  with the 15 ``clk_fab`` chains at 1,006);
- the threshold-voltage ECO, the hold-cell removal, the final stage and the
  views at ``8cc565c`` (see ECO below);
- ``make signoff RECORD=1 RUN=backend-21`` in a fresh clone of ``d137159``
  (this run's views committed) with that build folder linked in, which ran
  no stage again; then, after the bench mend below, again in the same way
  at ``f236fee``, whose ``signoff run`` passed and whose hold report
  stopped (below), and at ``1651521`` (17:13 to 18:15), each running no
  stage.

A run from an empty folder would not give this layout, since two runs of
one commit part in global route (review H2); the committed views are this
layout's, so ``rebuilt`` passes on it and on no other build.

Verdict
-------

``make signoff RECORD=1 RUN=backend-21`` at ``1651521``::

    SIGNOFF PASS mastic_ilv: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Every own script passed after it: hold_tt, clock_tree, hold_share,
slvt_share, m7_reservation, check_abstract, floorplan, scan_shift and
reset_4state, and ``make hold_report`` filled the hold report; the make
ended without error. ``signoff/pending`` is empty. Power reads 79.8 mW in the
workload at TT; the IR drop 0.99% (6.96 mV) on VDD and 1.19% (8.31 mV) on
VSS. ``runs/signoff.csv`` and the tables of ``doc/hold_report.rst`` and
``doc/integration.rst`` come from this run.

The first ``make signoff`` (at ``d137159``) gave::

    SIGNOFF FAIL mastic_ilv (not signed off): 27 passed; failed: power, ir;
    not applicable: frozen, antenna, levels, faults, record

``power`` and ``ir`` stopped before any figure, since the workload test
failed on the final netlist in their activity simulation (two-state, every
register starting at 0)::

    [125307000] region 501e3 retired into pc 12 frame 0301 way 0
    BENCH FAIL t=125356000 STATUS entries in use 1, expected 2

The same test passed on the same netlist in ``gatesim`` from random and
all-ones start states, and on the synthesized netlist from 0. The fault is
the bench's: ``migrate`` counts the migrations in use from its own model,
which learns a retirement only when it polls ``DONE``, and expects that
count plus one in ``STATUS`` 24 cycles after the command. Right after
region A's first retirement the workload commands its re-migration while
region B's migration, whose chunks now start in turn with A's (review H4),
is in its last chunks; in the activity run region B retired inside those 24
cycles, before the bench had read it. The bench now reads ``DONE``
when ``STATUS`` shows fewer entries than expected, and takes the
retirements that it has not read yet off the expected count; a count that
they do not explain still fails, and ``poll_retire`` checks each retirement
in full afterwards (review H8). ``signoff run --only power,ir`` on the same
build with the mended bench noted "1 retirement(s) not yet read by the bench
at the STATUS read" at 125,349 ns, learned region B's retirement at the
next poll, and passed both checks. The workload from a start state of 0 on
the final netlist without the activity counters passed with the old bench
too, so the activity counters change when region B ends. The likely cause,
not checked, is the order in which the simulator takes the two clocks'
coinciding edges (every 1.18 us), which moves a crossing by a cycle; the
block may meet either order, and the bench now allows for a retirement on
either side of the read.

The second ``make signoff`` (at ``f236fee``) gave ``SIGNOFF PASS`` and
every own script passed, but the hold report that ends the target stopped::

    hold_report: FAIL: build/signoff/mastic_ilv/timing/func/SS: hold.rpt
    reads 0.0158 ns, the endpoint rows 0.015347 ns

``scripts/hold_report.py`` took the first path of signoff's hold path
report as the worst, and in this layout the sixth path of func SS is the
worst (+15.3 ps, against +15.8 ps for the first). ``1651521`` holds the
report's least slack against the endpoint rows; on a copy of the report
with the sixth path raised to +25.3 ps it still stops.

Every other check passed in the first run: slack 42 of 42, ``rebuilt`` 7 of 7
(the six timing models and the abstract, against ``d137159``'s views),
equiv, rtl, gatesim 24 of 24, lvs, drc, routing, clocks, crossings, macros,
mutants (93.3%, 100% in control), coverage (99.57% of lines, 98.86% of
branches) and the goals (2.00 requests and 1.00 copy beat a cycle). Every
own script passed: hold_tt, clock_tree, hold_share, slvt_share,
m7_reservation, check_abstract, floorplan, scan_shift and reset_4state.

RTL laid out
------------

The mends, each with its directed test, are in the design review (T14, T18,
H3 to H6). Each test was run on ``1cd6753`` and on a copy with that mend's
RTL change taken out, where it failed:

- ``table_refuse`` (H3): "case A at X+3: TABLE_DATA write of way 2 of set
  43 got OKAY and MIG_CMD accepted";
- ``chunk_turns`` (H4): chunks completed 104, 100, 16 and 11 of 231;
- ``copy_held`` and ``copy_held_fab`` (T18): the controller holds 255 copy
  requests of a pseudo-channel, more than the limit of 254;
- ``retire_full`` (H5): ``FRAME_PUSH`` with 63 frames listed and one
  re-migration in progress was taken (refused 0, expected 1);
- ``egress_stall`` (H6): every bench run offered the copy request
  bad0bad0bad0bad0 from the macro model's idle output;
- ``cut_write`` (T14): a ``cpwr`` burst carried epoch 0 while its beat 0 was
  first offered in epoch 1.

ECO
---

Setup before the ECO read -198.8 ps at func SS (total -6,359.6 ps) on the
extracted routed layout. The threshold-voltage swaps (279 in ``func``, 15 in
``shift``) took it to -26.9 ps (two endpoints, total -31.0 ps), both on a
copy buffer's SRAM write data behind ``shift``-mode hold cells from global
route. The hold-cell removal stage took three of them off
(``hold_grt_shift_22`` from ``wd_in[232]``, 88.7 ps at SS;
``hold_grt_shift_5`` from ``wd_in[255]``, 61.4 ps; ``hold_grt_shift_8``
from ``wd_in[119]``, 59.5 ps), each after checking that every hold path
through it keeps 10 ps in both modes at SS and FF, and routed the three
nets again. The detailed route after the removal stopped twice on DRT-1231
at scan-enable pins beside the changed nets
(``u_occupancy/copy_outstanding[199]``, ``u_copy/hold_data[13]``, then
``u_tracker/offer_dst_frame[12]``); the stage lists such a pin, takes its
net's wire off and routes again, and the third route ended with 0
violations.

A first final layout, from the same stages with the ECO aiming at 0 ps,
gave setup -2.2 ps at func SS in signoff on the output ``ahb_hrdata[19]``
(2 endpoints, total -4.0 ps), which the flow's own timing had read as met.
``8cc565c`` aims the swaps at +5 ps and removes hold cells from paths under
+5 ps; the final layout above came from it, and signoff reads +2.5 ps.

Figures
-------

From the ``make signoff`` at ``1651521`` and its own scripts' logs; the two
runs before it read the same figures of the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - backend-20 (``0a609d0``, RTL before the mends)
     - backend-21
   * - Setup, func SS / TT / FF (ps)
     - +0.3 / +116.6 / +179.9
     - +2.5 / +107.9 / +164.9
   * - Setup, shift SS / TT / FF (ps)
     - +3,672.4 / +3,743.3 / +3,781.6
     - +3,682.2 / +3,754.7 / +3,790.9
   * - Hold, func SS / TT / FF (ps)
     - +16.5 / +16.1 / +5.6
     - +15.3 / +8.4 / +1.4
   * - Hold, shift SS / TT / FF (ps)
     - +16.4 / +11.3 / +5.6
     - +6.0 / +5.7 / +0.3
   * - Hold at TT, own script, func / shift (ps)
     - +16.1 / +11.3
     - +8.4 / +5.7
   * - Shift insertion at SS / TT / FF (ps)
     - 346.8 / 277.7 / 243.6
     - 347.6 / 284.6 / 253.9
   * - clk_fab skew / insertion at SS (ps)
     - 67.7 / 306.9
     - 79.1 / 308.0
   * - Worst skew, any corner (ps)
     - 67.7
     - 79.5 (clk_fab and scan_clk, FF)
   * - clk_mc skew / insertion at SS (ps)
     - 36.4 / 289.0
     - 42.6 / 293.8
   * - Mean insertion difference SS / TT / FF (ps)
     - 4.0 / 7.4 / 11.1
     - 2.0 / 2.1 / 6.4
   * - Hold cells (share)
     - 2,144 (1.51%)
     - 2,640 (1.84%)
   * - SLVT share
     - 5.45%
     - 4.35%
   * - Cells at synthesis, placed; registers
     - 93,428, 95,717; 15,734
     - 94,298, 97,090; 16,039
   * - Standard-cell area (um2), wire (um)
     - 14,452.6, 735,818
     - 14,654.7, 736,696
   * - M7 boxes, on a reserved track
     - 8,872, 0
     - 9,496, 0

Thin margins
------------

The layout meets every limit, some by little:

- hold +0.3 ps at shift FF, from ``u_cpl_sync/mc_ack`` to
  ``u_cpl_sync/mc_flags_meta[0]``, which the flow's timing reads the same
  and the flavour swaps cannot slow further; +1.4 ps at func FF
  (``u_copy/pend_src_pc[1]``);
- skew 79.5 ps against 80 ps (clk_fab and scan_clk at FF), 79.1 ps at SS;
- shift insertion 347.6 ps at SS against 350 ps;
- setup +2.5 ps at func SS.

A change to the RTL or the flow that moves the trees or the hold repair is
to be judged against these four first.
