backend-trial-3: the tracker's placement, branch buffers across the tables and shift-mode hold at global route
==============================================================================================================

Three changes judged at global route before the sign-off run backend-11. Each
trial ran from a stored database through the stages that follow it, on the
committed stage scripts with the change under trial, at 3 threads, beside a
sign-off run at 12. None was routed in detail. backend-8 (``3ef6d3a``) was a
sign-off run that was stopped at global route once trial A had done better; it
serves as the reference. Timing here is the flow's own at each stage (SS setup
and FF hold in ``func``, ps), except the rows marked "fresh session", which
come from a separate timing session on the stage's database
(``estimate_parasitics -global_routing`` from its stored routes).

Why
---

backend-7 (``2cf4f28``) ended after its ECO with -135.0 ps of setup at SS and 49
router markers. Its layout picture shows the conflict tracker on both sides of
the second remap table, which only M6 crosses from east to west; the router
sent the tracker's nets and clock leaves around the table's south end.

Trials
------

.. list-table:: Global route of each trial
   :header-rows: 1

   * - Run
     - Change
     - Wire (um)
     - Routed: SS setup (total), FF hold (total)
     - After repair: SS setup, SS hold, FF hold; hold cells
   * - backend-8
     - none (``3ef6d3a``)
     - 1,131,862
     - -371.1 (-28,741), -74.8 (-7,343)
     - stopped after electrical repair (SS -363.7, FF hold -68.3)
   * - A
     - the tracker's 16,264 cells held to a box east of the second remap table
       (81.6 to 124.0 um by 60.0 to 163.35 um, 57% full) during global
       placement only
     - 1,062,090
     - -357.3 (-21,418), -28.9 (-84)
     - -8.7 (total -18.3), +0.1, -32.1; 156
   * - B
     - A, and tree buffers across a table moved to their sinks or given a
       sibling beyond it (30 sibling buffers, 10 drivers moved)
     - 1,063,238
     - -179.2 (-17,285), -0.4 (-0.4)
     - +0.2, +10.9, +10.0; 152

A's placement (picture ``global_route_region_only.png``) keeps the tracker in
one block east of the table; the region is taken away before detailed
placement, so the cells that later stages add are placed freely. Its first
global route used 6% less wire than backend-8's.

A's worst hold at FF after repair (-32.1 ps) was at u_regs' select registers
behind AHB address inputs. Their leaf buffer ``clkbuf_leaf_47`` read 90 ps
(FF) where its siblings read 28 ps: its parent, branch buffer 4_5, had been
placed by the tree builder at the centre of its 21 leaves, on the first remap
table, and legalization moved it to the table's east side, with 18 of the
leaves west of the table. The same registers were 78 ps late against the mean
clock arrival, the cause of backend-6's port skew misses. 19 tree nets
crossed a table that way. B (``df54f93``) gives every tree net the treatment
that ``da3fbf9`` gave the leaves; the crossings left are nine clock gates with
one sibling buffer each on the far side.

Shift-mode hold at global route
-------------------------------

The shift-mode hold stage of ``04e70e9`` runs in a session that times shift
alone. On A's database it added 29 delay cells, three of them (107, 116 and
183 ps at SS) on ``ahb_haddr[3]``, which u_regs' select registers also take in
``func``: a fresh session read -271.5 ps of functional setup at SS on 142
endpoints after the stage, against -8.7 ps before it. On B's database the stage
added 44 cells and functional setup at SS read -76.6 ps (18 endpoints, fresh
session). With paths from and to the functional ports left out of this stage's
repair (``90e59c6``), the stage added 25 cells, functional setup at SS read
-1.0 ps (6 endpoints) and shift-mode hold at FF +5.9 ps, functional ports
included (both fresh session). A guard by functional setup slack per net was
tried in the script and dropped before it ran: at 150 ps of reserve it would
have frozen 32,028 of 98,371 nets, the scan chains' Q nets among them.

Sign-off runs stopped
---------------------

backend-9 (``add2ef4``, A alone, 12 threads) reproduced A's global-route
figures to the last digit, and was stopped in detailed routing once B had done
better. backend-10 (``df54f93``) was stopped in its early stages when the
shift-stage finding above came in. Neither has a record of its own.

Setup margin at global route
----------------------------

After backend-11 (``90e59c6``) had read -54.5 ps of setup at SS on its
extracted routed layout where its global route's repair had left +0.2 ps,
trial C reran the global-route stage on B's tree database with the setup
repair aiming at +30 ps instead of 0 (12 threads). It found 691 endpoints
under the target and left +15.3 ps at SS after repair, with hold at +10.9 ps
(SS) and +9.6 ps (FF) and 173 hold cells against 152. It was not routed in
detail; the flow takes it from the commit after the backend-11 record.

What went into the flow
-----------------------

A (``add2ef4``), B (``df54f93``) and the shift-stage port exclusion
(``90e59c6``). The sign-off run backend-11 is ``make signoff RECORD=1`` on
``90e59c6``. The placement region's box is a fixed setting; it holds only at
the frozen outline and macro placement.

Pictures
--------

``global_route.png``: B after the shift-mode hold stage with the port exclusion.
``global_route_region_only.png``: A after its shift-mode hold stage.
