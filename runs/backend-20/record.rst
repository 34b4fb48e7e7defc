backend-20: clean run of ``0a609d0``, which did not repeat backend-19
=====================================================================

``make signoff RECORD=1 RUN=backend-20`` in a fresh clone of ``0a609d0``
with an empty build folder, the Makefile's 14 threads, no stage copied and no
pull (02:59 to 06:57). ``0a609d0`` has the flow inputs of backend-19
(``067e6eb``) and writes the ``shift`` timing models with the clock gates'
SE pins held at 0 (see Shift models below). It was meant as the confirming
run of release 1.1.

Verdict
-------

::

    SIGNOFF FAIL mastic_ilv (not signed off): 28 passed; failed: rebuilt;
    not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed the abstract (1 of 7: ``views/mastic_ilv.lef`` is the same
file) and failed the six timing models, which differ from the committed ones
(built from backend-19's layout) in 1,533 to 1,748 entries beyond 1% or
0.5 ps, for example ``ahb_hreadyout`` capacitance 1.0431 against 0.9131 fF and
its clock-to-output at SS 484.2 against 479.3 ps. Every other check passed,
and every own script that had ended when this record was written passed:
hold_tt, clock_tree, hold_share, slvt_share, m7_reservation, check_abstract
and floorplan.

Where the two runs part
-----------------------

backend-19 copied its stages up to the trees from backend-18; backend-20 built
them anew. Synthesis and every stage up to ``4_cts.odb`` are byte-equal in the
two builds. Global route then parts: its log is equal line by line up to the
slack after electrical repair (SS total -64,027.5 ps in backend-19, -64,029.5
in backend-20), the setup repair that follows resizes 1,648 cells in one and
1,647 in the other, and from there on the layouts differ (wire 735,799 against
735,818 um).

Runs of the global-route stage's first part from backend-20's ``4_cts.odb``
(``flow/scripts/global_route.tcl`` cut after the electrical repair, 3 threads
each, four at a time):

- Four runs, two with address randomization off (``setarch -R``): the DEF
  after the repair (placement and netlist) is the same file in all four, and
  the slack total reads -64,027.5 ps in three and -64,029.5 ps in one, which
  had randomization off. Randomization is therefore not the cause.
- Four more runs that also write the guides: the guides of the first, full
  global route are the same file in all four. After the repair, the
  incremental route (``global_route -start_incremental``, legalization,
  ``global_route -end_incremental``) gave two different sets of guides, two
  runs each; they differ on 32 nets (among them 10 nets that the repair made,
  two clk_mc tree nets and ``cpl_copy[50]``). Each set goes with one of the
  two slack totals, and timing the same routes twice in one session gives the
  same figure.

So the first result that differs between runs on this host is the
incremental global route after a repair. The repairs that follow start from
different parasitics, the detailed router from different guides, and the
timing models of the end differ beyond ``rebuilt``'s tolerance. The same
would explain review-1's difference on another host, where the first stage to
differ was detailed routing: there the incremental routes may have been equal
and the later ones not; that was not checked. repeat-1's two equal global
routes (with the math library on one code path, randomization off and six
cores) were two draws that happened to agree.

Shift models
------------

OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
which ``shift`` does through ``scan_en``, so the registers behind the gates
had no clock while the ``shift`` models were written: backend-19's models
had no arc on 9 of the 16 scan inputs and 8 of the 16 scan outputs, whose
chain ends are gated (release 1.0's on 10 and 10), and the ``scan_clk`` latency in them
counted the ungated registers only (maximum 309.1 against 321.8 ps at SS on
backend-19's layout). ``0a609d0`` holds the gates' SE pins at 0 while the
views are written, as ``scripts/hold_tt.tcl`` does, and ``views_lib.tcl``
stops when a scan port has no arc in a ``shift`` model (seen to stop on 17
ports with the case analysis left out). In backend-20 every ``shift`` model
has an arc on every scan port.

Clock trees
-----------

``scripts/clock_tree.tcl`` on the final database::

    mode   corner domain       pins    min_ps   mean_ps    max_ps   skew_ps   slew_ps
    func   SS     clk_fab     15077     239.2     272.4     306.9      67.7      50.0
    func   SS     clk_mc        666     252.6     268.4     289.0      36.4      36.9
    func   TT     clk_fab     15077     182.3     210.8     243.1      60.8      46.5
    func   FF     clk_fab     15077     152.0     178.9     212.1      60.1      46.7
    shift  SS     scan_clk    15743     279.2     312.2     346.8      67.6      50.0
    shift  TT     scan_clk    15743     216.9     245.4     277.7      60.8      46.5
    shift  FF     scan_clk    15743     183.5     210.4     243.6      60.1      46.7
    func   SS     mean insertion difference 4.0 ps
    func   FF     mean insertion difference 11.1 ps

The shift insertion is 346.8 ps at SS, 3.2 ps inside the 350 ps limit, on the
same trees as backend-19's 344.5 ps: the trees' placement is equal, only the
routing differs. That is within 5 ps of the limit, so the next cause on the
path (the wire from the ``scan_clk`` port buffer to the ``clk_fab`` mux and
the mux's AND stage) is to be taken in the next flow change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - backend-19 (``067e6eb``, stages to the trees copied)
     - backend-20 (``0a609d0``, clean)
   * - Setup, func SS / TT / FF (ps)
     - +1.0 / +117.8 / +181.6
     - +0.3 / +116.6 / +179.9
   * - Setup, shift SS / TT / FF (ps)
     - +3,671.5 / +3,746.0 / +3,783.6
     - +3,672.4 / +3,743.3 / +3,781.6
   * - Hold, func SS / TT / FF (ps)
     - +13.4 / +13.4 / +6.5
     - +16.5 / +16.1 / +5.6
   * - Hold, shift SS / TT / FF (ps)
     - +13.4 / +13.3 / +6.5
     - +16.4 / +11.3 / +5.6
   * - Hold at TT, own script, func / shift (ps)
     - +13.4 / +13.3
     - +16.1 / +11.3
   * - Shift insertion at SS / TT / FF (ps)
     - 344.5 / 275.4 / 241.0
     - 346.8 / 277.7 / 243.6
   * - clk_fab skew / insertion at SS (ps)
     - 65.9 / 305.1
     - 67.7 / 306.9
   * - clk_mc skew / insertion at SS (ps)
     - 36.1 / 287.4
     - 36.4 / 289.0
   * - Hold cells (share)
     - 2,144 (1.51%)
     - 2,144 (1.51%)
   * - SLVT share
     - 5.44%
     - 5.45%
   * - Cells at synthesis, placed
     - 93,428, 95,717
     - 93,428, 95,717
   * - Standard-cell area (um2), wire (um)
     - 14,452.6, 735,799
     - 14,452.6, 735,818
   * - IR drop, worst rail
     - 1.19% (8.29 mV, VSS)
     - 1.19% (8.3 mV)
   * - Power (mW)
     - 79.1
     - 79.2

The ECO's 40 flavour swaps took func SS from -40.8 ps (total -1,426.5 ps) to
+0.3 ps; backend-19's took -37.4 ps to +0.8 ps with 24. Signoff's worst setup
is +0.25 ps (func, SS).

Routing every net again after each repair
------------------------------------------

The first candidate fix replaced each incremental route after a repair with a
full ``global_route`` of every net (both global-route stages). Four runs of the
functional stage from backend-20's ``4_cts.odb`` (3 threads each) gave two
results again, two runs each, after the electrical repair: SS setup -177.3 ps
(total -100,537.2 ps) and -172.0 ps (total -96,530.8 ps), against -123.6 ps
with the incremental route. A second full route in one session therefore
does not repeat either, and it costs 50 ps of setup; the change was dropped
and the runs stopped there.

The global router on one thread
-------------------------------

Four more runs of the first part, with the thread count set to 1 around each
``global_route`` (the rest at 3): the first route's guides are the same file
in all four, and the same as with 3 threads; after the incremental route three
runs agree with each other (and with one of the two results above), and the
fourth differs from them on 3 nets, with the same slack total. The router's
threads are therefore not the cause either. In eight runs the first route of a
session repeated every time, and a later route in the same session did not.
A first trial of a route in a session of its own: the stage's first part up
to the electrical repair once at 14 threads, written to a database, then four
sessions (3 threads each) that read it, legalize and route every net. The
four gave the same guides and the same slack, SS setup -156.8 ps (total
-98,626.1 ps), against -123.6 ps after the incremental route. So a route that
is the first of its session repeated here too, at a cost in setup at this
point of the stage that the later setup repair may or may not take back; the
whole stage in that form, its figures at the end of global route and two runs
of it at the pinned 14 threads have not been run.

What it shows
-------------

Two runs of one commit on this host give different layouts, so neither a
rebuild elsewhere nor a rebuild here can be held to committed views: release
1.1 waits for a flow whose runs repeat. The first result that differs is a
global route run after the session's first one. The committed views stay
backend-19's, with its ``shift`` models rebuilt by ``0a609d0``'s scripts, and
``runs/signoff.csv`` stays backend-19's, its pair.
