Mastic-ILV release 1.0
======================

Release 1.0 delivers ``mastic_ilv``, the address interleaver of one HBM3
stack, as a flat hard block in the ASAP7 kit: two NoC request ports, the XOR
hash onto 32 pseudo-channels, the remap table, the conflict tracker, the copy
engine and four egress FIFOs into ``clk_mc``, with nine SRAM and
register-file macros. It runs ``clk_fab`` at 1.06 GHz and ``clk_mc`` at
800 MHz, and shifts its 16 scan chains on ``scan_clk`` at 100 MHz.

Release 1.0 is commit ``860315a``. At that commit a ``make signoff`` from a
fresh clone with an empty build folder gave ``SIGNOFF PASS`` (30 checks
passed; frozen, antenna, levels and faults not applicable), and ``signoff run
signoff/mastic_ilv.toml --release`` on the same build gave ``SIGNOFF PASS``
with the same counts. Both held their figures within 2% of run backend-13
(``fa21733``), whose flow inputs the release shares, and rebuilt the committed
views equal. The run record is ``runs/release-1.0``; the figures below are
that run's, which are backend-13's to the digit.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - What it is
     - State in release-1.0
   * - RTL
     - ``rtl/``, frozen at ``6af65cb`` and changed since only with a reason
       from a report, with the macros' simulation models in ``models/``
     - as run
   * - Documents
     - specification, interface, design review, integration notes, hold
       report, run records
     - hold report and integration tables from backend-13, whose figures the
       release run repeated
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
       bench passes from all four start states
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
     - ``views/mastic_ilv.lef`` from backend-12, rebuilt equal in
       backend-13 and in the release run, and checked by
       ``scripts/check_abstract.tcl``
   * - Liberty
     - timing models of the block for ``func`` and ``shift`` at SS, TT and
       FF, each written in a session of its own corner
     - ``views/mastic_ilv_MODE_CORNER.lib`` from backend-12, rebuilt
       within 1% in backend-13 and in the release run

Open items
----------

These stand open at the release commit ``860315a``, the first two with a row
in the pending list of the signoff configuration. Both are the project's own
targets; no check of ``signoff run`` fails, with or without ``--release``.

.. list-table::
   :header-rows: 1

   * - Item
     - release-1.0 (``860315a``)
   * - Insertion delay in ``shift``
     - 383.9 ps from ``scan_clk`` at SS against 350 (TT 307.2, FF 269.7);
       every skew and the functional insertion delay are met
   * - Utilization
     - 56.6% against 52% at the outline fixed at RTL freeze
   * - ``rst_fab_n`` alone during a copy
     - design review T1 and T2; the interface requires ``rst_mc_n`` with it
       meanwhile

Met in the release run: every check of ``signoff run``, among them setup and hold
in every mode and corner (worst setup +0.7 ps, worst hold +1.2 ps), gate-level
simulation of both netlists, both throughput goals (2.00 requests and 1.00
copy beats a cycle), the clock-pin slew, port skew and electrical limits, IR
drop (VDD 0.96%, VSS 1.18%), power (79.3 mW), the rtl check and equivalence,
routing, DRC, LVS, coverage, the mutant bars and the rebuilt views; and of the
own scripts hold at TT, the hold-cell share (1.39% of 8%), the SLVT share,
the M7 reservation and the abstract check, scan shift, the four-state reset
and every clock skew. The start-state check runs in CI.

Not run or not checked
----------------------

- Antenna: the kit has no antenna rules.
- Macro timing at SS and FF: the macros have typical models only, derated by
  10%, so every macro-pin figure is an estimate.
- The macros' layouts are not in the GDS; DRC and LVS treat them as their
  LEF pins. The kit has no LVS deck: signoff's lvs traces the GDS's metal
  and vias to the cells' pins and extracts no device.
- DRC ran the kit's deck on 75 of the die's 374 windows, and leaves out
  markers in 13 rules that the kit's stock blocks break too (44,007 markers
  in the release run).
- The rtl check proves all but 21 of 49,257 compare points, which rest on
  20,000 random cycles; it compares with ``scan_en`` and ``test_mode`` at 0.
- Power and IR drop rest on the macros' stated power and on activity from a
  simulation without cell delays (no glitch power); they are estimates.

After 1.0
---------

The development line after 1.0 removes ABC's fanout buffers before
placement, which meets the utilization target by its definition (53.1% at
entry to placement in the trial-util record), and stops the clock tree's
branch pass from hanging buffers on a clock mux's or clock gate's net. No
sign-off run of that flow has reached the end yet (run record backend-14).
Release 1.0 does not contain these changes.

Found in release 1.0 after its release
--------------------------------------

- The ``shift`` timing models of 1.0 (``views/mastic_ilv_shift_*.lib`` at
  ``860315a``) have no arc on 10 of the 16 scan inputs (``scan_in[1]`` to
  ``[5]``, ``[7]`` to ``[9]``, ``[11]`` and ``[12]``) and 10 of the 16 scan
  outputs (``scan_out[0]`` to ``[4]``, ``[6]`` to ``[8]``, ``[10]`` and
  ``[11]``), read from the SS model, and their ``scan_clk`` latency counts
  only the registers outside the clock gates (design review H1). A top that
  times ``shift`` with them leaves those ports untimed; it must time them
  with its own margin until a release with corrected models. The
  development line writes the ``shift`` models with every scan port timed
  since ``0a609d0``.
