backend-15: the flow without synthesis buffers, to the end (resumed)
====================================================================

backend-14's clone of ``c502f98``, brought to ``ed8e5e3`` (the commits between
change only documents and ``signoff/pending``, none of the flow's inputs), with
its build folder kept: ``make views`` at 14 threads went on from backend-14's
stored global-route databases through detailed routing, extraction, both ECO
passes, the final database and every view (02:50 to 04:24). Since its first
stages were made by an earlier start, this is a development run, not a sign-off
run: it measures the flow after release 1.0 and shows what its sign-off run
still has to mend. ``scripts/signoff.sh`` (``signoff run`` and every own
script) then ran on that build at 4 threads beside backend-16 (04:56 to
07:02), without ``RECORD=1``.

Detailed routing and the ECO
----------------------------

Detailed routing ended with 0 markers (44,143 after the first iteration,
8,088 after the second), in 62.7 minutes and 17.1 GB at its peak; the wire
is 736,152 um against 881,153 um in the release run (-16%).

The ECO's threshold swaps, flow's timing, ps::

    func   before   SS setup -8.1 (total -29.1)   FF hold -0.8
    func   after    SS setup +0.7                 SS hold +14.4   FF hold +2.5
    shift  before   FF hold -7.6 (total -9.4)     SS hold +4.8
    shift  after    FF hold -7.6 (1 endpoint)     SS hold +11.0

The release run's ECO began at -16.0 ps of setup (total -124.8) and ended
with every endpoint met. Here one shift-mode hold miss at FF was left: the
ECO found nothing on its path to slow.

The hold miss that the ECO left
-------------------------------

signoff's ``slack`` check failed on exactly that path, and nowhere else::

    fail hold/shift/FF: -0.005335 ns (at least 0), scan_in[2] to
    u_migctl/list_frame[391]$_DFFE_PP_/SI; 1 of 32868 endpoints miss

The path is the head of chain 2: the ``scan_in[2]`` port, its port buffer
(already swapped to the slowest flavour) and a long wire to the chain's first
flop, which sits behind a clock gate of the migration controller (capture
clock 230.2 ps at FF against 191.7 ps for the port budget's reference). The
same path on the global routes, where the shift-mode hold repair judged it,
read +19.5 ps: the global routes' estimate of the wire was 21.6 fF and 42.3 ps,
the extraction 10.4 fF and 20.0 ps. So hold repair at global route saw 27 ps
more margin on these wire-dominated paths than the extracted layout has, and
the one cell on the path could not be slowed any further at the ECO.

Fix (``b30e669``): the shift-mode repair at global route holds each chain
head to 40 ps at FF on the global routes, with a delay cell beside the head's
scan input. On this run's global-route database the pass added 6 cells and
the worst head read +46.7 ps, scan_in[2]'s +86.8 ps. backend-16 is the first
run with it.

Own scripts (run on this build)
-------------------------------

``scripts/clock_tree.tcl``, the fourth change to the shift insertion
(``c502f98``: no sibling buffer on a clock gate's or mux's net)::

    func   SS  clk_fab  skew 55.1 ps  insertion 312.8 ps   (release 70.9, 316.1)
    func   SS  clk_mc   skew 42.0 ps  insertion 312.4 ps   (release 44.5, 290.3)
    shift  SS  scan_clk skew 55.2 ps  insertion 382.3 ps   (release 71.6, 383.9)
    shift  TT  scan_clk skew 48.4 ps  insertion 304.3 ps
    shift  FF  scan_clk skew 48.0 ps  insertion 264.9 ps
    mean insertion difference 1.7 ps (SS), 3.1 ps (TT), 7.7 ps (FF)
    MISS: shift SS scan_clk insertion 382.3 ps over 350

Skew fell by 16 ps in both modes, so the change did what it was meant to; the
shift insertion fell by only 1.6 ps. What remains is the ``scan_clk`` path to
the clk_fab mux's output (about 66 ps more than from ``clk_fab`` at SS), which
no change to the tree below the mux reaches.

The other own scripts on this build::

    hold_tt         PASS  func +12.0 ps, shift +1.7 ps at TT (both at the
                          head of chain 2)
    clock_tree      OPEN  as above
    hold_share      PASS  1,698 cells, 173.3 of 14,424.2 um2, 1.20%
    slvt_share      PASS  4,972 of 95,430 cells, 5.21%
    m7_reservation  PASS  0 of 8,876 M7 boxes on a reserved track
    check_abstract  PASS
    floorplan       PASS  every target met (utilization 53.1% at entry to
                          placement)
    scan_shift      PASS  every chain shifts, 0 wrong bits
    reset_4state    PASS

Signoff
-------

::

    SIGNOFF FAIL mastic_ilv (not signed off): 27 passed; failed: slack,
    rebuilt, record; not applicable: frozen, antenna, levels, faults

- slack: the one hold miss above (shift, FF, -5.3 ps); 41 of 42 items pass.
- rebuilt: the committed views are the release's, as expected of a changed
  flow (0 of 7 equal).
- record: 34 of 35 figures within 2% of backend-13's; the wire length is
  736,152 against 881,153 um, the change that the flow was made for.

Every other check passed, among them drc (0 judged markers), lvs, routing,
electrical, clocks, gatesim (24 of 24), rtl, equiv, ir and goals.

Figures (signoff's report)::

    setup  func  SS +0.7 ps   TT +125.8 ps  FF +185.4 ps
    hold   func  SS +14.4 ps  TT +12.0 ps   FF +2.9 ps
    setup  shift SS +3,647.6 ps, TT +3,726.2 ps, FF +3,764.4 ps
    hold   shift SS +14.4 ps  TT +5.6 ps    FF -5.3 ps
    IR drop VDD 0.78%, VSS 1.24% (at most 1.5% each)
    power 79.1 mW in the workload
    cells 93,428 at synthesis, 95,430 placed (release 101,483);
    standard-cell area 14,424.2 um2 (release 14,478.8)
    clock-pin slew 47.3 ps, port skew 27.3 ps, router markers 0

The layout picture is ``final.png``.
