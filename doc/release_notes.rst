Mastic-ILV release 1.0 (draft)
==============================

Release 1.0 delivers ``mastic_ilv``, the address interleaver of one HBM3
stack, as a flat hard block in the ASAP7 kit: two NoC request ports, the XOR
hash onto 32 pseudo-channels, the remap table, the conflict tracker, the copy
engine and four egress FIFOs into ``clk_mc``, with nine SRAM and
register-file macros. It runs ``clk_fab`` at 1.06 GHz and ``clk_mc`` at
800 MHz, and shifts its 16 scan chains on ``scan_clk`` at 100 MHz.

This draft carries the figures of run backend-11 (commit ``90e59c6``). The
block is released only on ``SIGNOFF PASS`` from ``signoff run``, and
backend-11's verdict is ``SIGNOFF FAIL``.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - What it is
     - State in backend-11
   * - RTL
     - ``rtl/``, frozen at ``6af65cb`` and changed since only with a reason
       from a report, with the macros' simulation models in ``models/``
     - as run
   * - Documents
     - specification, interface, design review, integration notes, hold
       report, run records
     - hold report and integration tables from backend-11
   * - Flow
     - ``flow/``, ``scripts/``, ``constraints/`` and the signoff
       configuration. ``make signoff`` builds the GDS, the netlist and the
       views from the RTL.
     - as run
   * - GDS
     - the final layout with fill and decap cells. The macros are empty
       cells, to be merged from their own layout.
     - written, passes signoff's drc and lvs
   * - Netlist
     - the final Verilog netlist, without fill, decap and taps
     - written, equivalent to the synthesized netlist; its gate-level
       bench fails from one of four start states
   * - SPEF
     - one file for each of SS, TT and FF (``make views``). The kit has one
       set of extraction rules, so the three carry the same parasitics.
     - built
   * - SDC
     - the top's constraints for ``func`` and ``shift`` (``make views``),
       from ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - built
   * - LEF abstract
     - outline, pins, the M7 supply straps, and the M7 blockages that keep
       every third track free for the chip's NoC wires
     - ``views/mastic_ilv.lef``, built and checked by
       ``scripts/check_abstract.tcl``
   * - Liberty
     - timing models of the block for ``func`` and ``shift`` at SS, TT and
       FF, each written in a session of its own corner
     - ``views/mastic_ilv_MODE_CORNER.lib``

Open items
----------

These stand open in backend-11 (commit ``90e59c6``), each with its row in the
pending list of the signoff configuration, and release 1.0 waits on them.

.. list-table::
   :header-rows: 1

   * - Item
     - backend-11
   * - Setup
     - -19.2 ps at SS in ``func`` (6 endpoints, 75.1 ps in all), from a lane
       to the tracker across the second remap table; every other mode and
       corner meets setup, and hold is met everywhere (+2.8 ps worst)
   * - Gate-level simulation of the final netlist
     - every test fails from the seed1 start state, once at t=4 ns, with
       ``ahb_hresp`` 1 outside a data phase; cause not yet traced
   * - Clock trees
     - clk_fab skew 84.2 ps at SS against 80; in ``shift`` skew 84.2 ps and
       insertion 369.7 ps from ``scan_clk`` at SS against 80 and 350
   * - Utilization
     - 56.5% against 52% at the outline fixed at RTL freeze
   * - ``rst_fab_n`` alone during a copy
     - design review T1 and T2; the interface requires ``rst_mc_n`` with it
       meanwhile

Met in backend-11: both throughput goals (2.00 requests and 1.00 copy beats a
cycle), hold in every mode and corner, the clock-pin slew, port skew and
electrical limits, IR drop (VDD 0.78%, VSS 1.19%), power, the rtl check and
equivalence with the synthesized netlist, routing, DRC, LVS, the M7
reservation and the abstract check, the hold-cell share (1.70% of 8%), the
SLVT share, scan shift, the four-state reset simulation, coverage and the
mutant bars.

Not run or not checked
----------------------

- Antenna: the kit has no antenna rules.
- Macro timing at SS and FF: the macros have typical models only, derated by
  10%, so every macro-pin figure is an estimate.
- No release run: ``make signoff`` from a clean clone of the release commit
  and ``signoff run --release`` have not been run.
