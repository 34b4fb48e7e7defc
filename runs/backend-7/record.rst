backend-7: leaves split at the remap tables, shift hold at global route, the rebuilt supply grid
================================================================================================

``make signoff RECORD=1 RUN=backend-7`` in a fresh clone of ``2cf4f28`` with
an empty build folder and the thread count pinned at 12 in the Makefile,
started at 04:57. It did not reach signoff: detailed routing converged more
slowly than backend-6's and stopped at its cap of 24 iterations with 49
markers, and the run was ended after the ECO's functional pass, at the end of the
working session.
This record has no verdict and no own-script figures. Figures below are the
flow's own, from its logs; the ECO's timing is on the extracted routed layout,
which agreed with signoff's within 1.5 ps for setup in backend-6.

Changes against backend-6 and what they did
-------------------------------------------

- RTL: ``track_pick`` is sized to the tracker, 10 bits at 16 entries
  (``87d61e5``). Its six unread bits had been kept as flops by synthesis and,
  once the chains were stitched, fed scan inputs of live flops, which the rtl
  check reported as a differing register. 93,180 cells at synthesis
  (backend-6: 93,467).
- Clock trees: registers beyond a macro, seen from their leaf driver, get a
  leaf buffer of their own on the driver's parent net, and a driver whose
  registers all lie beyond a macro goes to them (``da3fbf9``, judged in
  backend-trial-2). The tree stage split 79 leaves and moved 9 drivers.
- Global route: a second electrical repair after setup repair, ahead of hold
  repair (``6bddce0``), and a stage of its own that repairs hold in ``shift``
  on the stored global routes (``04e70e9``).
- ECO: hold is mended to +6 ps, the spread between the flow's two-corner
  session and signoff's single-corner timing of the port budgets at FF
  (``6bddce0``). Not reached.
- Supply grid: M6 straps at a 7.2 um pitch centred on the top's M8 rows, four
  M5 pairs over each egress FIFO macro, and M7 straps every 24 tracks instead
  of 84, with the feed points regenerated (``916312d``, ``7955b6e``). On
  backend-6's database, signoff's ``--only power,ir`` read VDD 0.78% and VSS
  1.21% with this grid (backend-6's own: 2.59% and 3.22%). It gave M6 3% more
  routing resource at global route.

Stages
------

::

    synthesis       93,180 cells
    clock trees     79 leaf buffers beyond a macro, 9 drivers moved; 168 gate
                    pads, 7 root pads on clk_mc; means at SS (placement
                    parasitics) clk_fab 294.8 ps, clk_mc 294.5 ps
    scan clock      shift at SS skew 82.4 ps, insertion 448.0 ps (placement
                    parasitics)
    stitching       91.9% of neighbours share a leaf
    repair, func    2,013 hold cells; SS setup -0.8 ps, hold +15.0 SS,
                    +9.2 FF after
    repair, shift   157 hold cells; hold +18.8 SS, +7.6 FF after
    global route    0 overflow after 10 overflow passes (backend-6: 14),
                    1,126,398 um; first routes SS setup -321.7 ps (backend-6:
                    -432.6), FF hold -130.0 ps (-97.9); 717 slew and 9
                    capacitance misses repaired; SS setup -387.7 ps before
                    setup repair, -191.1 ps after it and hold repair (TNS
                    -1,797 ps, backend-6 -5,363), 2,355 hold cells (292),
                    hold +20.7 SS, -4.0 FF
    global route,   FF hold -14.0 ps before, -3.0 ps after, 97 hold cells
      shift
    detailed route  61,171 / 16,037 / 13,780 / 2,963 / 1,938 / 1,709 /
                    1,642 / 1,488 / 1,382 / 1,127 / 971 / 695 / 573 / 398 /
                    260 / 179 / 175 / 175 / 121 / 83 / 57 / 53 / 50 / 49 /
                    49 markers, stopped at the cap of 24 iterations (18
                    shorts, 15 metal spacing, 16 end-of-line, 1 cut
                    spacing, mostly M3); backend-6: 46,093 / 12,969 / ... /
                    0 in 12
    ECO, func       before its swaps, on the extracted layout: SS setup
                    -224.3 ps (TNS -10,112 ps), SS hold +19.4 ps, FF setup
                    +138.0 ps, FF hold -0.7 ps (backend-6 before its swaps:
                    -161.2, -1.0, +102.8, -6.8); after 431 swaps SS setup
                    -135.0 ps (TNS -1,121 ps, 15 endpoints short), FF hold
                    -0.7 ps (1 endpoint); backend-6 after: -161.2 ps (20
                    endpoints), FF hold -3.9 ps

.. image:: global_route.png
   :alt: Global-route stage of backend-7, cells coloured by unit

What was found on the global-route database
-------------------------------------------

Timing of the stored global routes in a session of its own (func, SS):
setup -191.1 ps on 103 endpoints, hold +25.0 ps, and 384.1 ps of clock-pin
slew at ``u_copy/pend_chunk[1]`` (51 pins over 60 ps at SS). That leaf's ten
registers all lie east of the second remap table, and its driver was legalized
west of it. The tree builder had put the driver on top of the table (x 63.4,
the table spans 62.9 to 79.6), where the split could not tell a side, so it
stayed. Fixed after this run in ``54a1b56``, which legalizes the buffers
before the split: on this run's placement the tree stage then splits 96 leaves
and moves 11 drivers, and the leaves with pins on both sides of a macro fall
from 30 to 19, most of those with the driver past the macro's end.

The worst setup paths at global route run from the copy engine into the
tracker (``u_tracker/new_move[1]``, -191.1 ps; ``stall_move``, ``side_stall``,
``side_new``) and into the odd copy-buffer macro's write data
(``u_copy/u_odd/u_macro/wd_in[197]``, -166.1 ps).

The picture shows why so many nets cross the second remap table: the
tracker (red) is placed on both sides of it, between the two tables and east
of the second, and the ingress lanes (purple) are spread over three places.
Keeping the tracker east of the table would take its own nets off the
table's M6, which is the only east-west layer over it. A first try on this
run's scan database, a region of 42 x 103 um east of the table holding the
tracker's 16,264 cells (inclusive, then exclusive), stopped in detailed
placement (DPL-0036): 43 cells could not be legalized, most of them copy-engine
cells and the buffers that electrical repair adds after global placement,
which belong to no group. It was not taken further.

Not run
-------

The ECO's shift pass, fill, GDS, the views, every signoff check and
the project's own scripts. The slower convergence of detailed routing is not
analyzed; this run had 2,622 hold cells from global route
against backend-6's 292, and 270 one-track M7 supply straps against 77.
