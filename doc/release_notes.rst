Mastic-ILV release 1.0 (draft)
==============================

Release 1.0 delivers ``mastic_ilv``, the address interleaver of one HBM3
stack, as a flat hard block in the ASAP7 kit: two NoC request ports, the XOR
hash onto 32 pseudo-channels, the remap table, the conflict tracker, the copy
engine and four egress FIFOs into ``clk_mc``, with nine SRAM and
register-file macros. It runs ``clk_fab`` at 1.06 GHz and ``clk_mc`` at
800 MHz, and shifts its 16 scan chains on ``scan_clk`` at 100 MHz.

This draft carries the figures of run backend-5 (commit ``a0fd719``, RTL of
``6af65cb``). Every row marked *update* is to be replaced from the final run
before release, and the block is released only on ``SIGNOFF PASS`` from
``signoff run``. Backend-5's verdict is ``SIGNOFF FAIL``.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - What it is
     - State in backend-5
   * - RTL
     - ``rtl/``, frozen at ``6af65cb``, with the macros' simulation models
       in ``models/``
     - final
   * - Documents
     - specification, interface, design review, integration notes, hold
       report, run records
     - integration notes and hold report carry backend-5 figures (*update*)
   * - Flow
     - ``flow/``, ``scripts/``, ``constraints/`` and the signoff
       configuration. ``make signoff`` builds the GDS and the netlist from
       the RTL and extracts the parasitics.
     - as run in backend-5, plus ``b992878`` (scan_out gated with
       ``test_mode``) and the report scripts, not yet through a full run
   * - GDS
     - the final layout with fill and decap cells. The macros are empty
       cells, to be merged from their own layout.
     - written, passes signoff's drc and lvs (*update*)
   * - Netlist
     - the final Verilog netlist, without fill, decap and taps
     - written, equivalent to the synthesized netlist (*update*)
   * - SPEF
     - one file for each of SS, TT and FF, from signoff's extraction of the
       final layout. The kit has one set of extraction rules, so the three
       carry the same parasitics.
     - extracted by signoff in backend-5 (*update*)
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - final unless the open items change them
   * - LEF abstract
     - outline, pins, the M7 supply straps, and the M7 blockages that keep
       every third track free for the chip's NoC wires
     - not written by the flow of backend-5
   * - Liberty
     - timing models of the block for ``func`` and ``shift`` at SS, TT and
       FF
     - not written by the flow of backend-5

Open items
----------

These stand open in backend-5, each with its row in the pending list of the
signoff configuration. All figures are backend-5's (*update*).

.. list-table::
   :header-rows: 1

   * - Item
     - backend-5
   * - Gate-level simulation
     - every bench run on the final netlist stops at ``scan_out is not tied
       low``. The gating of ``b992878`` has not been through a full run.
   * - Power and IR drop
     - no workload activity, for the same reason, so the 1.5% share of the
       IR budget is unchecked
   * - Final netlist against the RTL
     - 5 of 574 outputs, 2,410 of 14,388 register next states and 20 macro
       inputs not proved. 58 RTL registers have no partner in the netlist,
       because synthesis changed their names. Not analyzed further.
   * - Output setup
     - -9.3 ps at ``ahb_hrdata[8]`` at SS, 9 of 589 output endpoints,
       39.1 ps in all. Every register path meets setup.
   * - Slew
     - 2 pins over 0.32 ns at SS on the ``test_mode`` inverter of the
       ``clk_mc`` clock mux, 0.383 ns worst
   * - Requests per cycle
     - 1.98 against 2.00 (workload bench on the RTL)
   * - Copy beats per cycle
     - 0.93 against 1.00 (workload bench on the RTL)

Met in backend-5: hold in every mode and corner (+5.5 ps worst, at FF, on a
typical-only macro model), the clock trees in ``func``, the hold-cell share
(1.61% of 8%), the M7 reservation, routing, DRC, LVS, the clock-domain
crossings, scan shift, the four-state reset simulation, coverage and the
mutant bars.

Not run or not checked
----------------------

- Antenna: the kit has no antenna rules.
- Macro timing at SS and FF: the macros have typical models only, derated by
  10%, so every macro-pin figure is an estimate.
- The difference between the two trees in ``shift`` (about 62 ps at SS) has
  no limit and no check.
- The LEF abstract and the Liberty models have no generator or check in the
  flow of backend-5.
- Hold at TT differs between the project's script and signoff in ``shift``
  (+5.9 ps against +12.0 ps), and the cause was not analyzed.
