backend-trial-2: clock leaves and congestion at the remap tables, judged at global route
=========================================================================================

Four trials from backend-6's placement (``3_place.odb`` of ``a8621b1``) through
the tree, scan clock, stitching, repair and global-route stages, each judged on
the first global route and after its repairs. They ran with 4 threads (trial D
with 8), side by side, on the scripts of ``0a86f44`` with the change under
trial. None was routed in detail.

Why
---

backend-6's worst setup path and its worst clock pins had one cause. A leaf of
u_copy's gated branches had registers on both sides of the second remap table
(``u_remap/u_copy1``, 84 um tall against the north edge), and the global router
took it 395 um around the table's south end for 80 um of spread: 122 ps of wire
delay and 381 ps of slew at TT at its registers. The same happened to data
nets. Only M6 runs east to west over a table (M1 to M4 are blocked, M8 is the
top's), and a plain global route of backend-6's tree database put five to six
nets in each gcell row of M6 over the table (at most ten, in 130 of its 147
rows), where the supply straps left about seven tracks. Of the nets whose route
came out over twice their half perimeter plus 40 um, 460 of 1,025 crossed that
table; after backend-6's repairs 210 of 594 still did.

Trials
------

.. list-table:: First global route, then after its repairs (SS setup and FF hold in func, ps)
   :header-rows: 1

   * - Trial
     - Change
     - Routed: setup SS, setup FF, hold FF
     - After electrical repair, setup SS
     - After timing repair: setup SS, hold FF
     - Verdict
   * - backend-6
     - none
     - -432.6, +93.0, -97.9
     - -485.7
     - -131.0, -3.8
     - reference
   * - A
     - registers beyond a macro on a leaf buffer of their own (76 buffers, 9 drivers moved)
     - -606.0, +21.1, -57.6
     - -303.5
     - -150.6, -25.5
     - kept
   * - B
     - routability-driven global placement (cells inflated from 14,513 to 14,811 um2)
     - -790.3, -283.4, -175.2
     - not reached
     - not reached
     - dropped
   * - C
     - A, with 10% of nets routed as timing-critical
     - -606.0, +21.1, -57.6 (the same routes)
     - stopped
     - stopped
     - dropped, no effect
   * - D
     - A, and every leaf over 40 um halved (162 buffers, 11 drivers moved)
     - -718.0, -104.8, -176.3
     - stopped
     - stopped
     - dropped

In A, leaves across a macro fell from 107 to one, and the clock-pin slew at SS
on the global routes from 370.2 ps (191 pins over 60 ps) to 235.9 ps (78 pins),
worst at a tracker leaf that the router took through the crowded tracker. Its
hold after repair (-25.5 ps at FF) came from a second electrical repair that
ran after hold repair and sized delay cells up; the flow now runs it before
hold repair. D's leaves over 40 um fell from 101 to 31, but the longer trunks
went around the same table, and B's placement needed 23 overflow passes of the
global router against backend-6's 14.

Trial A also ran the new shift-mode hold stage on its global routes: hold at FF
went from -33.7 ps to +9.9 ps with 192 delay cells.

A's worst setup paths after repair are long ones from the copy engine into the
tracker (``u_copy/start_valid`` to ``u_tracker/side_stall[0]``, -150.6 ps),
whose worst stage is a cloned buffer driving 24 fF for 239 ps, and AHB write
data into u_regs, where a 203 ps hold cell drives a long wire.

What went into the flow
-----------------------

A's split (``da3fbf9``), the shift-mode hold stage (``04e70e9``), the second
electrical repair ahead of hold repair and the ECO's hold target (``6bddce0``),
and the supply grid with M6 at a 7.2 um pitch (``916312d``), which gives back
a quarter of the M6 track length that the straps took, also over the tables.
These go through backend-7 together.
