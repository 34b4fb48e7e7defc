backend-19: first full run of the flow for release 1.1
=====================================================

``make signoff RECORD=1 RUN=backend-19`` in a fresh clone of ``067e6eb``
(22:47 to about 01:50), at the Makefile's 14 threads. The stages up to the
trees (``4_cts.odb``) were copied from backend-18, whose inputs to them are
the same, so this run is not a clean one: its purpose was to write the
views of the new netlist. ``067e6eb`` adds to backend-18's flow (``5dadb84``)
20 ps of hold uncertainty on the macros' clock pins through both
global-route hold repairs, after backend-18's hold miss at an SRAM input
(runs/backend-18).

Verdict
-------

::

    SIGNOFF FAIL mastic_ilv (not signed off): 28 passed; failed: rebuilt;
    not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed on the committed views, which were backend-16's, as it
must once the netlist changes. Every other check passed: slack 42 of 42,
equiv, rtl (15,736 of 15,756 registers' next states proved, the rest on
random cycles), gatesim, lvs, drc, routing, ir, power, clocks, mutants
(93.3%, 100% in control), coverage (99.55% of lines, 98.82% of branches) and
the goals (2.00 requests and 1.00 copy beats a cycle). ``signoff run
--record`` wrote ``runs/signoff.csv``. The run's views and that file are
committed in ``d17af3f``. Of the own scripts, every one passed, and
``clock_tree`` reported that it passes while ``signoff/pending`` still listed
it, so the row was removed in the same commit.

What the change did
-------------------

Global route added 644 hold cells against backend-18's 173, most of them on
the copy buffers' SRAM data inputs, and setup after its repair read -8.9 ps
at SS (backend-18: -5.9 ps). On the extracted routed layout before the ECO
setup read -37.4 ps at func SS (total -173.6 ps), and the ECO's 24
flavour swaps closed it to +0.8 ps. Hold before the ECO was +6.5 ps at func
FF and -1.4 ps at shift FF; the shift pass's 15 swaps brought shift FF to
+2.7 ps on the flow's extraction. Signoff reads the worst setup path now on
an SRAM write-data input (``u_copy/hold_beat[6]`` to
``u_copy/u_even/u_macro/wd_in[221]``, +1.0 ps), where the new hold cells
sit, and the AHB read data at +1.1 ps.

Clock trees
-----------

``scripts/clock_tree.tcl`` on the final database::

    func   SS     clk_fab     15077     239.2     271.7     305.1      65.9      51.3
    func   SS     clk_mc        666     251.3     267.2     287.4      36.1      35.8
    func   TT     clk_fab     15077     182.2     210.1     241.3      59.1      47.9
    func   FF     clk_fab     15077     152.0     178.2     210.0      58.0      48.2
    shift  SS     scan_clk    15743     278.6     311.1     344.5      65.9      51.3
    shift  TT     scan_clk    15743     216.3     244.2     275.4      59.1      47.9
    shift  FF     scan_clk    15743     182.9     209.2     241.0      58.1      48.2

The shift insertion is 344.5 ps at SS, 5.5 ps inside the limit (backend-18:
343.5 ps on the same trees, routed differently).

The abstract
------------

``views/mastic_ilv.lef`` of this run is the same file as backend-18's and as
the one written from backend-17's final database with the same script,
although the three layouts are routed differently: it obstructs each of the
2,201 usable M7 tracks (1,641 rectangles) and covers all 8,536 M7 shapes of
the layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - backend-17 (``ba648a2``)
     - backend-19 (``067e6eb``)
   * - Setup, func SS / TT / FF (ps)
     - +0.2 / +125.0 / +184.7
     - +1.0 / +117.8 / +181.6
   * - Setup, shift SS / TT / FF (ps)
     - +3,646.5 / +3,725.9 / +3,765.0
     - +3,671.5 / +3,746.0 / +3,783.6
   * - Output setup, worst (ps)
     - +15.5
     - +1.1 (``ahb_hrdata[2]``, SS)
   * - Hold, func SS / TT / FF (ps)
     - +14.4 / +11.1 / +5.3
     - +13.4 / +13.4 / +6.5
   * - Hold, shift SS / TT / FF (ps)
     - +14.4 / +11.1 / +4.7
     - +13.4 / +13.3 / +6.5
   * - Hold at TT, own script, func / shift (ps)
     - +11.1 / +8.3
     - +13.4 / +13.3
   * - Shift insertion at SS / TT / FF (ps)
     - 370.1 / 296.1 / 258.9
     - 344.5 / 275.4 / 241.0
   * - clk_fab skew / insertion at SS (ps)
     - 64.1 / 309.0
     - 65.9 / 305.1
   * - clk_mc skew / insertion at SS (ps)
     - 37.0 / 287.0
     - 36.1 / 287.4
   * - Hold cells (share)
     - 1,704 (1.21%)
     - 2,144 (1.51%)
   * - SLVT share
     - 5.21%
     - 5.44%
   * - Cells at synthesis, placed
     - 93,428, 95,436
     - 93,428, 95,717
   * - Standard-cell area (um2), wire (um)
     - 14,424.8, 736,271
     - 14,452.6, 735,799
   * - IR drop, VDD / VSS
     - 0.78% / 1.24%
     - 0.78% (5.48 mV) / 1.19% (8.29 mV)
   * - Clock-pin slew, port skew (ps)
     - 47.6, 26.9
     - 47.9, 27.6
   * - Power (mW)
     - 79.1
     - 79.1

Not done
--------

This run does not sign off the flow: it failed ``rebuilt`` by design, and it
copied the stages up to the trees. The clean confirming run from a fresh
clone with an empty build folder, and ``signoff run --release`` on its build,
have not been made. The hold report and the integration tables were not
regenerated from this run: ``make signoff``'s hold-report step stopped on
its own consistency check (``hold_share reads 218.8 um2 of hold cells,
hold_classes 218.9``), which did not allow for the two logs' rounding over
2,144 cells. ``8eb083d`` widens the check by that rounding; on this run's
logs the report is then written, and a hold-cell area 1.8 um2 off still
stops it.
