Mastic-ILV release 1.0 (draft)
==============================

Release 1.0 delivers ``mastic_ilv``, the address interleaver of one HBM3
stack, as a flat hard block in the ASAP7 kit: two NoC request ports, the XOR
hash onto 32 pseudo-channels, the remap table, the conflict tracker, the copy
engine and four egress FIFOs into ``clk_mc``, with nine SRAM and
register-file macros. It runs ``clk_fab`` at 1.06 GHz and ``clk_mc`` at
800 MHz, and shifts its 16 scan chains on ``scan_clk`` at 100 MHz.

This draft carries the figures of run backend-6 (commit ``a8621b1``). The
block is released only on ``SIGNOFF PASS`` from ``signoff run``, and
backend-6's verdict is ``SIGNOFF FAIL``.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - What it is
     - State in backend-6
   * - RTL
     - ``rtl/``, frozen at ``6af65cb`` and changed since only with a reason
       from a report, with the macros' simulation models in ``models/``
     - as run
   * - Documents
     - specification, interface, design review, integration notes, hold
       report, run records
     - hold report and integration tables from backend-6
   * - Flow
     - ``flow/``, ``scripts/``, ``constraints/`` and the signoff
       configuration. ``make signoff`` builds the GDS, the netlist and the
       views from the RTL.
     - as run, plus the crossings entry (``243c840``) and the scan shift
       script (``8d9bcaa``)
   * - GDS
     - the final layout with fill and decap cells. The macros are empty
       cells, to be merged from their own layout.
     - written, passes signoff's drc and lvs
   * - Netlist
     - the final Verilog netlist, without fill, decap and taps
     - written, equivalent to the synthesized netlist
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

These stand open in backend-6 (commit ``a8621b1``), each with its row in the
pending list of the signoff configuration, and release 1.0 waits on them.

.. list-table::
   :header-rows: 1

   * - Item
     - backend-6
   * - Setup and hold
     - -161.2 ps of setup at SS in ``func`` (19 endpoints), -11.3 ps at
       ``ahb_hrdata[3]``; hold -3.9 ps in ``func`` at FF and -15.6 ps in
       ``shift`` at FF (125 endpoints), -8.0 ps at TT in ``shift``
   * - Clock trees
     - clock-pin slew 381 ps at TT (167 pins in u_copy's gated branches),
       clk_fab skew 172.8 ps and insertion 423.5 ps at SS; in ``shift``
       insertion from ``scan_clk`` 560.1 ps; port skew at a few u_regs
       registers
   * - Slew
     - 70 pins over 0.32 ns at SS, all in u_tracker, 0.705 ns worst
   * - IR drop
     - VDD 2.59% and VSS 3.22% against 1.5%
   * - Final netlist against the RTL
     - one register differs, ``track_pick``
   * - Utilization
     - 56.6% against 52% at the outline fixed at RTL freeze
   * - ``rst_fab_n`` alone during a copy
     - design review T1 and T2; the interface requires ``rst_mc_n`` with it
       meanwhile

Met in backend-6: both throughput goals (2.00 requests and 1.00 copy beats a
cycle), the gate-level simulation and power of the final netlist, equivalence
with the synthesized netlist, routing, DRC, LVS, the M7 reservation and the
abstract check, the hold-cell share (1.48% of 8%), the SLVT share, scan shift,
the four-state reset simulation, coverage and the mutant bars.

Not run or not checked
----------------------

- Antenna: the kit has no antenna rules.
- Macro timing at SS and FF: the macros have typical models only, derated by
  10%, so every macro-pin figure is an estimate.
- Hold at TT differs between the project's script and signoff in ``shift``
  (-8.0 ps against -6.9 ps in backend-6), and the cause was not analyzed.
- No release run: ``make signoff`` from a clean clone of the release commit
  and ``signoff run --release`` have not been run.
