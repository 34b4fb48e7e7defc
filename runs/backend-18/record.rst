backend-18: the scan clock's branches of tree-2, first full run
===============================================================

``make signoff RECORD=1 RUN=backend-18`` in a fresh clone of ``5dadb84``
with an empty build folder and the Makefile's 14 threads (19:59 to 23:40).
``5dadb84`` puts trial tree-2's change to ``flow/scripts/scan_clock.tcl`` on
main (the port buffer drives the clk_fab mux's gate, the clk_mc mux's
buffer stands beside the port buffer, pads go only on the clk_mc branch) and
obstructs every usable M7 track in the abstract. Detailed-routing
experiments at 14 threads (runs/repeat-1) and bench simulations ran beside
it, so its times are longer than backend-17's.

Up to global route the run repeated tree-2 to the digit (tree stage: shift
skew 63.4 ps and insertion 364.7 ps at SS on placement parasitics; global
route: setup -5.9 ps at SS after repair, hold +12.2 ps at SS and +8.2 ps at
FF, 173 hold cells).

Verdict
-------

::

    SIGNOFF FAIL mastic_ilv (not signed off): 27 passed; failed: slack,
    rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` fails as expected, since the change alters the netlist, the
abstract and the timing models (for example 3,698 entries of the func SS
model differ). ``slack`` fails on one hold path::

    fail hold/func/FF: -0.001935 ns (at least 0), u_copy/hold_data[770]$_DFFE_PP_/QN
      to u_copy/u_even/u_macro/wd_in[2]; 1 of 32868 endpoints miss
    fail hold/shift/FF: the same path

Every other check passed. Of the own scripts, all passed, and ``clock_tree``
reported that it passes while ``signoff/pending`` still lists it.

The shift insertion
-------------------

``scripts/clock_tree.tcl`` on the final database, which reads the same
parasitics as signoff's SS extraction (the same figures were read with
signoff's ``parasitics/SS.spef``)::

    shift  SS     scan_clk    15743     279.7     311.4     343.5      63.8      50.1
    shift  TT     scan_clk    15743     222.5     245.4     272.4
    shift  FF     scan_clk    15743     186.4     208.4     237.8
    func   SS     clk_fab     15077     239.7     271.5     303.5      63.8      50.1
    func   SS     clk_mc        666     252.2     268.6     290.1      37.9      37.1
    clock_tree: all limits met

The latest flop is ``u_xbar/g_queue[3].g_entry[3].data[58]`` as in
backend-17, at 343.5 ps against 370.1. This is 6.5 ps inside the 350 ps
limit, the same as tree-2's routed database before its ECO, so the next
cause on that path (the 103 um wire from the port buffer to the clk_fab
mux, the mux's AND stage) was not taken into the next run.

The hold miss
-------------

The macros' data inputs lost up to 18 ps of hold at FF between the global
routes and the extracted layout, against about 10 ps at flops, and the
global-route stage repairs hold to 10 ps. Timed at FF on global-route
parasitics (``5_1_global_route_shift.odb``) and on the final layout with the
flow's SPEF, for each of the 1,199 macro input pins with a hold check::

    u_copy/u_even/u_macro/wd_in[2]     GRT +12.1   final -1.9   (-14.0)
    u_copy/u_even/u_macro/wd_in[249]   GRT +24.7   final +6.8   (-17.9)
    u_copy/u_odd/u_macro/wd_in[189]    GRT +10.3   final +1.4   (-8.9)
    loss: 1% of pins more than 13.1 ps, 5% more than 9.7 ps, median 0.9 ps

The failing path runs from the copy engine's hold pool through OA22, OA211
and INVx2, all RVT, to the SRAM, whose 50 ps hold time meets a clock 30 ps
later than the launching flop's (``clkbuf_macro_9`` drives the macro's clock
pin through 46.7 ps of a long wire). The ECO only swaps flavours, and RVT is
already the slowest, so it left the path at -1.9 ps
(``eco: func: 1 endpoints still short of hold``).

Fix (``067e6eb``): through both global-route hold repairs the macros' 13
clock pins carry 20 ps of hold uncertainty, 12 ps above the clocks' 8 ps, so
their inputs are repaired to 22 ps over signoff's uncertainty, 4 ps above
the worst loss seen. ``unset_clock_uncertainty`` takes it off after the
repair. Stages up to the trees are unchanged.

Setup and the ECO
-----------------

Before the ECO, on the extracted routed layout at func SS, setup read -23.3
ps (total -545.0 ps). The worst classes were the AHB read data output
(``ahb_hrdata[8]``, -23.0 ps), the lane-to-tracker paths
(``u_tracker/new_move[1]`` -21.2 ps, ``offer_chunk``, ``side_stall``) and the
migration controller's frame list (``u_migctl/list_frame[459]`` -18.5 ps and
some 30 more above -6 ps). The ECO's 26 setup swaps closed all of them
(+0.5 ps after it), with 2 swaps for hold.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - backend-17 (``ba648a2``)
     - backend-18 (``5dadb84``)
   * - Setup, func SS / TT / FF (ps)
     - +0.2 / +125.0 / +184.7
     - +0.5 / +117.0 / +180.7
   * - Setup, shift SS / TT / FF (ps)
     - +3,646.5 / +3,725.9 / +3,765.0
     - +3,669.1 / +3,742.6 / +3,784.0
   * - Hold, func SS / TT / FF (ps)
     - +14.4 / +11.1 / +5.3
     - +15.1 / +11.1 / -1.9
   * - Hold, shift SS / TT / FF (ps)
     - +14.4 / +11.1 / +4.7
     - +11.3 / +4.7 / -1.9
   * - Shift insertion at SS (ps)
     - 370.1
     - 343.5
   * - clk_fab skew / insertion at SS (ps)
     - 64.1 / 309.0
     - 63.8 / 303.5
   * - Hold cells (share)
     - 1,704 (1.21%)
     - 1,668 (1.18%)
   * - SLVT share
     - 5.21%
     - 5.47%
   * - Placed cells, wire (um)
     - 95,436, 736,271
     - 95,241, 735,036
   * - IR drop, VDD / VSS
     - 0.78% / 1.24%
     - 0.78% (5.48 mV) / 1.19% (8.29 mV)
   * - Power (mW)
     - 79.1
     - 79.1

Not done
--------

The views of this run were not committed, since its netlist changes again
with the fix. ``runs/signoff.csv`` was not written (the run failed).
