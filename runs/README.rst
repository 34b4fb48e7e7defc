Runs
====

One row for each run that decided something. Timing is at the SS corner in
``func`` (ps). Hold is the worst hold slack after repair. Area is
standard-cell area with scan and taps. Each run has a record in the folder of
its name. ``signoff.csv`` is generated: ``make signoff RECORD=1`` has
``signoff run --record`` write it, and the committed file comes from
backend-21 (before it, from backend-19 and backend-16, which backend-17 wrote
again with the same content; release 1.0's, at ``860315a``, from
backend-13).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_fab
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - trial-place-1
     - ``85286b2``
     - detailed placement
     - -861
     - -1,489,351
     - not run
     - not run
     - not run
     - 11,530
   * - place-2
     - ``6ab867e``
     - detailed placement
     - -513
     - not recorded
     - not run
     - not run
     - not run
     - 11,810
   * - backend-trial-1
     - ``6ab867e``
     - global route (detailed route stopped)
     - -1,070 (global route)
     - -2,439,000
     - -15.8 (global route), +11.4 after repair (placement parasitics)
     - 0
     - not run
     - 12,407
   * - place-3
     - ``1179f2e``
     - detailed placement
     - -130
     - not recorded
     - not run
     - not run
     - not run
     - 12,387
   * - place-4
     - ``48d7565``
     - detailed placement with setup repair
     - +2.8
     - 0
     - not run
     - not run
     - not run
     - 12,430
   * - backend-2
     - ``3f072fe``
     - global route
     - -223 (global route), -5.4 after the tree
     - -26,164
     - -47.5 at SS after func repair (placement parasitics), -40.1 at global route
     - 0
     - not run
     - not recorded
   * - tree-1
     - ``83597a0``, ``edf3b4b``
     - clock tree (settings trials)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - backend-3
     - ``476b43f``
     - detailed route (stopped)
     - +0.2 (global route, after repair)
     - 0
     - +26.4 SS, +10.0 FF (global route)
     - 0
     - 525 router markers after 17 iterations
     - 12,500 (floorplan)
   * - backend-4
     - ``e8126ed``
     - signoff (``make signoff`` to its end)
     - -1.4 (signoff, SS); -8.3 at ``ahb_hrdata[6]``
     - -1.4 (registers), -32.6 (outputs)
     - +3.5 (shift, FF, signoff); +0.4 at TT (own script)
     - 0
     - router 0; signoff 38,529 router-rule and 24,186 deck markers
     - 13,350 (routed)
   * - backend-5
     - ``a0fd719``
     - signoff (``make signoff`` to its end)
     - +0.0 at registers; -9.3 at ``ahb_hrdata[8]`` (signoff, SS)
     - -39.1 (outputs only)
     - +5.5 (FF, both modes, signoff); +5.9 at TT (own script)
     - 0
     - router 0; signoff routing 0, drc passes
     - 13,438 (routed)
   * - backend-6
     - ``a8621b1``
     - signoff (``make signoff`` to its end, empty build folder)
     - -161.2 (signoff, SS, 19 endpoints); -11.3 at ``ahb_hrdata[3]``
     - -1,119 (registers), -11.3 (outputs)
     - -15.6 (shift, FF, signoff); -8.0 at TT in shift (own script)
     - 0
     - router 0; signoff routing 0, drc passes
     - 14,647 (routed)
   * - backend-trial-2
     - ``0a86f44``
     - global route, four trials from backend-6's placement
     - -150.6 (trial A, after repair at global route)
     - -1,875
     - -25.5 (FF, after repair at global route)
     - 0
     - not run
     - not measured
   * - backend-7
     - ``2cf4f28``
     - ECO, functional pass (``make signoff`` ended there)
     - -135.0 (ECO's timing, extracted, SS, 15 endpoints)
     - -1,121
     - -0.7 (func, FF, ECO's timing)
     - 0
     - router 49 after 24 iterations
     - not measured
   * - backend-8
     - ``3ef6d3a``
     - global route, stopped (reference of backend-trial-3)
     - -363.7 (global route, after electrical repair)
     - -28,741 (routed)
     - -68.3 (FF, before hold repair)
     - not recorded
     - not run
     - not measured
   * - backend-trial-3
     - ``add2ef4`` to ``90e59c6``
     - global route, three trials from backend-7's scan database
     - +0.2 (trial B, after repair at global route)
     - 0
     - +10.0 (FF, after repair at global route)
     - 0
     - not run
     - not measured
   * - backend-11
     - ``90e59c6``
     - signoff (``SIGNOFF FAIL``: gatesim, rebuilt, two stale pending rows; slack open)
     - -19.2 (signoff, 6 endpoints)
     - -75
     - +2.8 (FF, both modes, signoff)
     - 0
     - router 0 in 10 iterations; signoff routing 0, drc passes
     - 14,475 (routed)
   * - backend-12
     - ``5b79e0b``
     - signoff (``SIGNOFF FAIL``: rebuilt against backend-11's views, two stale pending rows)
     - +0.7 (signoff)
     - 0
     - +1.2 (shift, FF, signoff)
     - 0
     - router 0 in 10 iterations; signoff routing 0, drc passes
     - 14,479 (routed)
   * - backend-13
     - ``fa21733``
     - signoff (``SIGNOFF PASS``)
     - +0.7 (signoff)
     - 0
     - +1.2 (shift, FF, signoff)
     - 0
     - router 0 in 10 iterations; signoff routing 0, drc passes
     - 14,479 (routed)
   * - trial-util (trial 1)
     - ``860315a`` with the change of ``d630185``
     - detailed placement
     - -10.4
     - not recorded
     - not run
     - not run
     - not run
     - 13,625 (placed), 12,599 entering placement
   * - trial-util (trial 3)
     - ``860315a`` with smaller drives at synthesis
     - detailed placement
     - -20.1
     - not recorded
     - not run
     - not run
     - not run
     - 12,211 (placed), 11,607 entering placement
   * - backend-14 (first start)
     - ``d630185``
     - clock tree; stopped (the tree's mean at 366.9 ps, stitch failed)
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
   * - backend-14
     - ``c502f98``
     - detailed routing; killed once by the kernel's out-of-memory killer, then stopped
     - -0.8 (global route, flow)
     - -0.8 (global route, flow)
     - +9.2 (FF, global route, flow)
     - 0
     - not reached
     - not recorded
   * - release-1.0
     - ``860315a``
     - signoff (``SIGNOFF PASS``) and ``signoff run --release`` (``SIGNOFF PASS``)
     - +0.7 (signoff)
     - 0
     - +1.2 (shift, FF, signoff)
     - 0
     - router 0; signoff routing 0, drc passes
     - 14,479 (routed)
   * - backend-15
     - ``c502f98`` (checkout at ``ed8e5e3``), resumed from backend-14's global routes
     - signoff (``SIGNOFF FAIL``: slack, rebuilt, record)
     - +0.7 (signoff)
     - 0
     - -5.3 (shift, FF, signoff: the head of chain 2)
     - 0
     - router 0; signoff routing 0, drc passes
     - 14,424 (routed)
   * - backend-16
     - ``b30e669``
     - signoff (``SIGNOFF FAIL``: rebuilt only, the views being the release's)
     - +0.2 (signoff)
     - 0
     - +4.7 (shift, FF, signoff)
     - 0
     - router 0; signoff routing 0, drc passes
     - 14,425 (routed)
   * - backend-17
     - ``ba648a2``
     - signoff (``SIGNOFF PASS``; backend-16's flow inputs, repeated to the digit)
     - +0.2 (signoff)
     - 0
     - +4.7 (shift, FF, signoff)
     - 0
     - router 0; signoff routing 0, drc passes
     - 14,425 (routed)
   * - tree-2
     - ``ba648a2`` with the scan-clock change of its record (not on main)
     - detailed route and extraction (no ECO): shift insertion 343.5 ps
     - -5.9 (global route, after repair)
     - -36.2 (global route)
     - +8.2 (FF, global route)
     - 0
     - router 0
     - not recorded
   * - repeat-1
     - ``ba648a2`` (backend-17's databases)
     - global route and two iterations of detailed routing under changed math code, addresses and scheduling: results equal
     - -0.8 (global route, as backend-17)
     - not recorded
     - +9.2 (FF, global route)
     - 0
     - not run to the end
     - not recorded
   * - backend-18
     - ``5dadb84``
     - signoff (``SIGNOFF FAIL``: slack, one macro input's hold at FF, and rebuilt)
     - +0.5 (signoff)
     - 0
     - -1.9 (FF, signoff)
     - 0
     - router 0; signoff routing 0, drc passes
     - 14,404 (routed)
   * - backend-19
     - ``067e6eb``
     - signoff (``SIGNOFF FAIL``: rebuilt only, against backend-16's views; its views committed in ``d17af3f``)
     - +1.0 (signoff)
     - 0
     - +6.5 (FF, signoff)
     - 0
     - router 0; signoff routing 0, drc passes
     - 14,453 (routed)
   * - backend-20
     - ``0a609d0``
     - signoff, clean (``SIGNOFF FAIL``: rebuilt only; its layout parts from backend-19's in global route, see its record)
     - +0.3 (signoff)
     - 0
     - +5.6 (FF, signoff)
     - 0
     - router 0; signoff routing 0, drc passes
     - 14,453 (routed)
   * - backend-21
     - ``b30348c`` (synthesis), ``9e87b91`` (to detailed route), ``8cc565c`` (ECO, final, views); signoff at ``1651521``
     - signoff (``SIGNOFF PASS``; RTL with the rst_fab change and six mends; not from an empty folder, see its record)
     - +2.5 (signoff)
     - 0
     - +0.3 (shift, FF, signoff)
     - 0
     - router 0; signoff routing 0, drc passes
     - 14,655 (routed)
