trial-util: three ways to the starting utilization, judged at placement
=========================================================================

Three changes aimed at the floorplan target (utilization 52% +/- 2, standard
cells with scan and taps before timing repair, over the core less the macros
and their halos), each in a clone of ``860315a`` with the one change, built
from an empty folder through detailed placement (``make place THREADS=4``,
then ``make check_floorplan``), beside the sign-off run of ``860315a`` at 14
threads, whose placement is the reference. None went past placement. Timing
is the flow's own at the end of detailed placement (SS, ``func``, clocks ideal,
placement parasitics).

Why
---

backend-13 (``fa21733``) met every check of ``signoff run`` but the
floorplan script read 56.6%: 13,427.7 um2 of cells over 23,727.1 um2. The
outline is the one fixed at RTL freeze and the limits hold it as a goal, so
the cells have to shrink by about 615 um2 to reach 54%. The netlist entering
placement, by cell family (``860315a``, read from ``2_3_scan.odb``)::

    SDFH (scan flops)   15,730   5,733.6 um2   42.7%
    BUF                 10,907     801.4 um2    6.0%
    OA211                5,598     653.0 um2    4.9%
    XNOR2                3,787     614.9 um2    4.6%
    AO21                 6,459     565.7 um2    4.2%
    ...
    total                        13,427.7 um2

Of the 11,092 buffers, 8,099 drive 5 to 16 loads and 4,384 are driven by
another buffer: fanout trees built by ABC's ``buffer -c`` without placement.
The flops are the RTL's registers, all of them on the scan chains.

Trials
------

.. list-table:: Utilization at entry to placement, and the placed design
   :header-rows: 1

   * - Trial
     - Change
     - Cells entering placement (um2), utilization
     - After placement's repair: area (um2), clk_fab worst setup (ps)
   * - reference
     - none (``860315a``)
     - 13,427.7, 56.6%
     - 13,737.6, -3.4
   * - 1
     - the floorplan stage removes the synthesis buffers (``remove_buffers``,
       11,092 removed) and leaves buffering to placement's ``repair_design``
     - 12,599.1, 53.1%
     - 13,625.4, -10.4
   * - 2
     - ABC's area script (``ABC_AREA = 1``) in place of the speed script
     - 13,940.9, 58.8%
     - not placed
   * - 3
     - synthesis may map to the kit's smallest drives (``*xp*`` and
       ``*x1p*``, which the platform leaves out)
     - 11,607.3, 48.9%
     - 12,211.1, -20.1

Trial 1: ``repair_design`` after global placement inserted 4,908 buffers on
1,066 nets (908 on 352 nets in the reference), many of them strong ones
(BUFx16f, BUFx12f), and detailed placement's setup repair ended at -13.3 ps on
16 AHB read-data outputs before legalization (the reference: +0.04 ps). So the
placed design is only 0.8% smaller: most of ABC's buffer area comes back as
placement-aware repair. By the floorplan's definition, which counts cells
before timing repair, the target is met (53.1%), and the trial passes every
other line of the floorplan script.

Trial 2: with the smaller drives left out, ABC's area mapping gives more
cells, not fewer (100,508 at synthesis against 93,437; 14,683 inverters and
9,035 AO21 against 10,193 and 6,459). It misses the target by more than the
reference and was not placed.

Trial 3: the cells shrink by 1,820 um2 at synthesis and 1,526 um2 after
placement, a real gain in density, but the starting figure falls below the
band (48.9% against 50), and ABC used 5,527 ``HB1xp67`` delay cells as its
buffers, where the flow keeps delay cells for hold repair, named ``hold_``.
Its setup after placement is the worst of the three (-20.1 ps), and routing
the narrow cells' pins was not tried.

What followed
-------------

Trial 1 went into the flow (``d630185``, comment in ``floorplan.tcl``): it is
the one change that meets the target by its definition with timing near the
reference, and it takes timing repair that ran before any cell had a place out
of synthesis. Its first sign-off start, at ``d630185``, was stopped after the
clock tree: the tree's branch pass had hung four buffers on the clk_fab mux's
output, and the stitch stage then failed, since the tied ``scan_out`` ports had
lost their port buffers. Both are fixed at ``c502f98`` (the floorplan keeps the
48 buffers on port nets; see backend-14). Trial 3 is the one that would lower
the placed density; it would need its own closure run, with the delay cells
kept out of synthesis.

The layout picture of trial 1 after detailed placement is
``place_trial1.png``.
