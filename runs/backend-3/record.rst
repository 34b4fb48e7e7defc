backend-3: make signoff in a clone, through global route and into detailed routing
===================================================================================

``make signoff THREADS=8`` in a fresh clone of commit ``6af65cb``, pulled to
``476b43f`` while it ran: each pull landed before the stage whose scripts it
changed had started, and the stages rerun whenever the content of their
inputs changes, so every stage ran on the scripts of ``476b43f``. Synthesis
ran once more from ``7d4ecc7`` on (``-nofsm``). RTL of ``6af65cb``. The run
was stopped in detailed routing, so no final database, GDS or signoff verdict
exists for it.

Two earlier passes of the same clone stopped and were fixed before this one.
The global-route stage ran setup repair inside the incremental router and
stopped with GRT-0229 on a wrapped edge usage count (fixed in ``97c9893`` by
running the repairs outside it, as the stock flow does). The next pass
stopped with DRT-0297 because hold cells were renamed while the incremental
router still knew them by their old names (fixed in ``edf3b4b``).

Results by stage (SS unless noted, func mode)::

    synthesis        88,266 cells (RTL 6af65cb, -nofsm)
    floorplan        12,500.2 um2 of standard cells with scan flops and taps,
                     utilization 52.7% as the plan defines it
    placement        WNS 0.0 ps after setup repair
    tree + repair    clk_fab WNS -10.6 ps (func), hold +26.9 ps SS, -1.7 ps FF
                     (func, 2,009 hold cells); shift hold +27.5 / +10.0 ps (97)
    global route     0 overflow, 949,256 um; WNS -39.0 ps before repair,
                     +0.2 ps after; hold +26.4 ps SS, +10.0 ps FF (108 cells)
    detailed route   525 markers after 17 iterations, 1,097 after the 18th,
                     mostly RECTONLY on M4 and M5; stopped unfinished

Clock trees on the tree database (``scripts/clock_tree.tcl``, placement
parasitics)::

    corner domain      min_ps   mean_ps    max_ps   skew_ps   slew_ps
    SS     clk_fab      249.8     281.6     325.4      75.6     117.8
    SS     clk_mc       272.5     285.3     302.7      30.2      47.3
    TT     clk_fab      188.6     219.2     261.4      72.8     114.2
    TT     clk_mc       200.9     211.9     225.3      24.4      41.0
    FF     clk_fab      156.3     186.7     229.5      73.2     116.3
    FF     clk_mc       161.0     170.9     182.2      21.2      39.0
    clock_tree: all limits met

Insertion and skew meet the limits at every corner. One register,
``u_copy/arrive_data[74]``, hangs directly on a branch net and sees 114 ps of
clock slew at TT, against signoff's 60 ps. The builder had done that for 113
registers in all. Commit ``9932e5b`` gives each such net's registers a leaf
buffer of their own, which brought the worst clock-pin slew to 51 ps at TT on
the same placement (the tree stage alone). That fix is not in this run.

``scripts/hold_share.tcl`` on the global-route database stopped on
``hold_func_1432``, a BUFx2: setup repair at global route had resized one hold
cell into an ordinary buffer under its ``hold_`` name. Commit ``408729c``
marked hold cells dont_touch once named, which stopped the next shift-mode
hold repair with RSZ-3009 (at ``egr0_cpl[3]``, whose only loads were hold
cells) in a check run on this placement; since ``4156c55`` they are held only
around setup and electrical repair. ``scripts/slvt_share.tcl``
read 2,660 SLVT cells of 94,547 (2.81%, limit 25%).

Detailed routing reached these counts (violations at the end of each
iteration)::

    iteration      0      1      2     3     4     5     6   7   8   9  10  11  12  13  14  15  16    17
    violations 45,286 13,092 11,092 2,793 1,590 1,279 1,084 979 868 759 684 640 619 593 546 543 525 1,097

After iteration 13 the markers were 258 RECTONLY on M4, 315 RECTONLY on M5,
11 spacing, 8 recheck and one short; RECTONLY had been the largest class from
the first iteration on (2,359 on M4 and 1,547 on M5). The kit's technology
LEF sets RECTONLY on M2 to M7. The run could not finish before the landing
time, and it was stopped in the iteration after that, without a routed
database, to give the machine to the experiment below.

To find the cause, the router's first iteration was run again on the same
global-route database with the trunk rule taken off the 523 nets that had it
(twice the width and twice the spacing on M4 to M7)::

    first iteration        trunk rule    no trunk rule
    RECTONLY M4 / M5       2,359 / 1,547      0 / 0
    metal spacing M4 / M5  2,268 / 1,195    211 / 112
    all markers               45,286         40,774

Every RECTONLY marker came with the double width. Commit ``514a445`` keeps
the trunk rule at twice the spacing and the layer's own width. A check run
on this placement with the scripts of ``4156c55`` (tree, stitching, repair in
both modes, global route, then the router's first iteration, 12 and 14
threads) confirmed it::

    first iteration        double spacing only
    RECTONLY M4 / M5            0 / 0
    metal spacing M4 / M5     822 / 455
    all markers               45,373

The same check run read setup -127.8 ps at global route before repair and
-67.6 ps after it, against -39.0 and +0.2 ps in backend-3, with hold at
+27.9 ps (SS) and +10.0 ps (FF). Its tree differs by the leaf buffers of
``9932e5b`` and the trunk rule, and its hold cells were held dont_touch
during setup repair. The cause of the worse setup was not analyzed. The router
now also stops after 24 iterations and an ECO's after 8 (``450d22b``), so the
flow reaches the ECO, final and sign-off stages with whatever is left.

Not run: the ECO stage, fill, GDS, the final netlist, ``signoff run`` on a
routed layout, and the project's routed checks (TT hold, M7 reservation on
wires, scan shift on the final netlist, hold-cell share on the routed
database).

.. image:: global_route.png
   :width: 600
