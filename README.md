# Mastic-ILV

Mastic-ILV is the address interleaver and channel rebalancer of one HBM3
stack. It takes two NoC request streams, hashes each address onto one of 32
pseudo-channels, lets a remap table move hot 2 MB regions to other
pseudo-channels, and hands every request to one of four channel controllers
through a two-clock FIFO. A copy engine moves a region's data while requests
keep flowing, and a conflict tracker keeps each request on the right side of
the copy. The block is one flat level, `mastic_ilv`, in the ASAP7 kit, with
nine SRAM macros, `clk_fab` at 1.06 GHz and `clk_mc` at 800 MHz.

![Final layout of run backend-20 (commit 0a609d0), cells coloured by unit](runs/backend-20/final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the design
review in [doc/design_review.rst](doc/design_review.rst). What the chip needs
to place the block is in [doc/integration.rst](doc/integration.rst) (its
tables from backend-17, the last signed-off run), hold on the final layout in
[doc/hold_report.rst](doc/hold_report.rst) (from backend-20, the last clean
run), and the release note of 1.0 in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

**The flow at this commit is not signed off, and release 1.1 has not been
made.** Release 1.0 (`860315a`) stays the last release.

The clean run meant to confirm the flow, backend-20 (`0a609d0`, a fresh
clone with an empty build folder, [runs/backend-20](runs/backend-20/record.rst)),
gave `SIGNOFF FAIL mastic_ilv (not signed off): 28 passed; failed: rebuilt`.
Every other check and every own script passed, but its layout did not repeat
backend-19's, whose views are committed, so the six timing models differed
in 1,533 to 1,748 entries (the abstract was the same file). The two runs'
stages are byte-equal up to the clock trees; they part in global route,
where a route run after the session's first one (the incremental route after
the electrical repair) gave one of two results on 32 nets in four trial runs
from one database, with or without address randomization and with the
router on one thread. Routing every net again in full after each repair also
gave two results, and 50 ps less setup, so that change was dropped. The
first route of a session repeated in all twelve trial runs that looked at it,
four of them from a repaired database, where it read 33 ps less setup than the
incremental route. A flow whose runs repeat is the open item of
release 1.1: until then neither this host nor another can rebuild committed
views, and `rebuilt` cannot pass on a second run.

Changes since backend-19, for the top only: the `shift` timing models are
written with the clock gates' test enables held at 0 (`0a609d0`). Before,
the timing engine passed no clock through a gate whose enable is held at 1,
as `scan_en` holds them in `shift`, so backend-19's models had no arc on 9
of the 16 scan inputs and 8 of the 16 scan outputs (release 1.0's on 10 and
10, listed in the release notes) and counted the `scan_clk` latency over the
ungated registers only.
The committed `shift` models are rebuilt from backend-19's layout with the
new scripts; the abstract and the `func` models are unchanged.

What changed since backend-17, in the flow only:
- The scan clock's branches above the clock muxes (`5dadb84`, trial
  [runs/tree-2](runs/tree-2/record.rst)): the port buffer drives the clk_fab
  mux's gate directly, and the clk_mc mux's buffer stands beside the port.
  The shift-mode insertion from `scan_clk` fell from 370.1 to 344.5 ps at SS
  in backend-19 and 346.8 ps in backend-20, inside the 350 ps limit, which
  closes the last open own target; the margin of 3.2 ps is thin.
- The abstract obstructs every usable M7 track over the die instead of the
  spans of today's wires (`5dadb84`), so that it no longer depends on the
  router: written from four differently routed layouts it is one file.
- The macros' clock pins carry 12 ps more hold uncertainty through the
  global-route hold repairs (`067e6eb`), after backend-18
  ([runs/backend-18](runs/backend-18/record.rst)) missed hold by 1.9 ps at
  FF on an SRAM data input that the flavour-swap ECO cannot slow further.
  This added 471 hold cells (2,144 in all, 1.51% of the cell area).
- `scripts/hold_tt.tcl` sets the clock gates' case analysis before reading
  the SDC (`8472972`), which had made its input budgets count from a
  register 3.5 ps early in `shift`, and CI runs the function steps beside
  synthesis and placement.

A clean `make signoff` of `2455b37` on another host of this machine's kind,
with AVX-512, repeated backend-16 up to global route and differed from
detailed routing on ([runs/repeat-1](runs/repeat-1/record.rst)). With
backend-20 the same happens on one host, and the first stage that differs is
global route; the views committed were built on this host (AMD EPYC, AVX2
and FMA, no AVX-512).

What changed since release 1.0 in the flow (not in the RTL): ABC's fanout
buffers are removed before placement (`d630185`), port nets keep their
buffers and the clock tree's branch pass no longer hangs buffers on a clock
mux's or clock gate's net (`c502f98`, trials in
[runs/trial-util](runs/trial-util/record.rst)), and shift-mode hold repair
at global route holds each scan chain's head to 40 ps at FF with a delay
cell (`b30e669`, after backend-15's one miss there,
[runs/backend-15](runs/backend-15/record.rst)). Utilization at entry to
placement is 53.1%, inside the 52% +/- 2 target that release 1.0 missed, and
the layout has 95,436 cells against 101,483 and 736,271 um of wire against
881,153.

Backend-17's margins were +0.2 ps of setup (func, SS, the lane-to-tracker
class) and +4.7 ps of hold (shift, FF); backend-19's were +1.0 ps of setup
(func, SS, an SRAM write-data input), +1.1 ps at the AHB read data output and
+6.5 ps of hold (FF); backend-20's are +0.3 ps of setup, +0.8 ps at
`ahb_hrdata[2]` and +5.6 ps of hold (FF).

**Release 1.0** is commit `860315a`: `make signoff` from a fresh clone and
`signoff run signoff/mastic_ilv.toml --release` on the same build both gave
`SIGNOFF PASS` (run record [runs/release-1.0](runs/release-1.0/record.rst),
release note [doc/release_notes.rst](doc/release_notes.rst)). Its open items
were the shift insertion (383.9 ps) and utilization at the frozen outline
(56.6%); the second is closed on the flow after 1.0.

What closed the last misses before 1.0, since backend-11 (`90e59c6`): the
error front end of the register unit no longer reads a start-up wait state
as a transfer cut by the reset (review G1, which gate-level simulation of
backend-11's final netlist had found); clock leaves that arrive early on the
global routes get delay buffers ahead of their drivers; the builder's dummy
loads no longer add a tree level; and setup repair at global route aims at
+30 ps.

**RTL freeze.** The RTL was frozen at commit `6af65cb`. Since then it has
changed only with a reason from a report, a review or a failing test, given
in each commit: the lane routing and side buffer and the copy engine's hold
pool (the two throughput goals), the constant request and way bits (the rtl
check), the pool's flag order (the coverage run), the tracker select's
width (the rtl check), the error front end's reset cut (gate-level
simulation of backend-11, review G1), and, since `e5c9963`: the wait for
the controllers' outstanding copy requests after `rst_fab_n` alone (review
T1 and T2), the `TABLE_DATA` refusal judged when the remap table takes the
write (a refused write got OKAY, found at the ports), chunk starts in turn
over the tracker entries (a ready entry waited), the request limit of a
pseudo-channel at 252 outstanding requests (the counts stopped at 255,
review T18), a place in the free-frame list for the old frame of every
re-migration in progress (a full list stopped migration), the egress FIFO's
read register (the macro's output was taken cycles after the read, when the
kit's model no longer drives it), and the epoch bit in the copy write tags
(a burst cut by `rst_mc_n` could join a later request, review T14).

Figures come from run backend-20 (`make signoff` in a fresh clone of
commit `0a609d0`, clean, `SIGNOFF FAIL` on `rebuilt` alone) unless the row
says otherwise. Timing is signoff's, on the extracted final layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 93,428 at synthesis (15,734 flops), 95,717 placed at the end | backend-20, `0a609d0` |
| Tracker entries | 16 to 48 | 16 | chosen for the cell count, trial-place-1 |
| Standard-cell area | | 14,452.6 um2 routed | backend-20, `0a609d0` |
| Utilization (floorplan definition) | 52% +/- 2 | 53.1% at entry to placement | backend-20, `0a609d0` |
| Core and die | aspect at most 1.3, die at most 34,982 um2 | core 207.036 x 161.190 um (1.284), die 211.356 x 165.510 um (34,981.5 um2) | backend-20, `0a609d0` |
| Macro area | | 7,559.7 um2 (nine macros) | backend-20, `0a609d0` |
| Setup, every mode and corner | met | met: +0.3 ps worst (func, SS), outputs +0.8 ps (`ahb_hrdata[2]`) | backend-20, `0a609d0` |
| Hold, every mode and corner | met | met: +5.6 ps worst (func and shift, FF) | backend-20, `0a609d0` |
| Hold at TT, both modes | met | +16.1 ps func, +11.3 ps shift (`scripts/hold_tt.tcl`) | backend-20, `0a609d0` |
| Insertion delay | 350 ps at every corner | 306.9 ps (SS, clk_fab); clk_mc 289.0 ps; shift 346.8 ps from scan_clk at SS (TT 277.7, FF 243.6) | backend-20, `0a609d0` |
| Skew within a domain | 80 ps | 67.7 ps at SS (clk_fab), 60.8 at TT, 60.1 at FF; clk_mc 39.4 ps at worst; shift 67.6 ps | backend-20, `0a609d0` |
| Mean insertion difference | 30 ps | 4.0 ps (SS), 7.4 ps (TT), 11.1 ps (FF) | backend-20, `0a609d0` |
| Clock-pin slew | 60 ps (signoff) | 46.5 ps at TT | backend-20, `0a609d0` |
| Port skew | 5% of the period (signoff) | 28.2 ps at worst; clk_fab 28.2 ps against 47.2 (SS) | backend-20, `0a609d0` |
| Hold-cell share | under 8% | 1.51% (2,144 cells) | backend-20, `0a609d0` |
| SLVT share | at most 25% | 5.45% | backend-20, `0a609d0` |
| M7 reservation | no shape on a reserved track | 0 of 8,872 M7 boxes | backend-20, `0a609d0` |
| Detailed routing, DRC, LVS | no marker | router 0; signoff routing, drc and lvs pass | backend-20, `0a609d0` |
| Slew, capacitance | Liberty limits | no pin over, every mode and corner | backend-20, `0a609d0` |
| Gate-level simulation | pass | 24 of 24: synthesized and final netlists, all 12 tests, all four start states | backend-20, `0a609d0` |
| Power | | 79.2 mW in the workload | backend-20, `0a609d0` |
| IR drop | within 1.5% per rail | VDD 0.78% (5.48 mV), VSS 1.19% (8.29 mV) | backend-20, `0a609d0` |
| Final netlist against the RTL | proved | rtl passes; 20 of 49,257 points rest on random cycles | backend-20, `0a609d0` |
| Scan shift, four-state reset | pass | every chain shifts, 0 wrong bits; reset simulation passes | backend-20, `0a609d0` |
| Start-state check | pass | passes (`make start_state`, in CI) | CI at `256ec04` |
| Requests per cycle (workload) | 2.00 | 2.00 | backend-20 (bench on the RTL) |
| Copy beats per cycle (workload) | 1.00 | 1.00 | backend-20 (bench on the RTL) |
| Coverage | 90% of lines and branches | 99.56% of lines, 98.82% of branches | backend-20 (signoff) |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3%, 100% in control | backend-20 (signoff) |

Closed at `0a609d0` (backend-20), except for a run that repeats: every
`signoff run` check but `rebuilt`, among them setup and hold in every mode
and corner, gate-level simulation, both throughput goals, the electrical
limits, clock-pin slew and port skew, IR drop, the rtl check and
equivalence, power, routing, DRC and LVS, coverage and the mutant bars. Of
the own scripts, hold at TT, the clock trees (every skew and insertion
delay, the shift insertion among them), the hold-cell and SLVT shares, the
M7 reservation, the abstract check, the floorplan targets (utilization among
them), the scan shift and the four-state reset pass. `signoff/pending` is
empty.

Open:

- Runs that repeat. Two clean runs of one commit give different layouts, so
  `rebuilt` fails on any run but the one whose views are committed; the
  cause lies in the global router's later routes in a session and is not
  removed yet. Routing each time in an OpenROAD session of its own is the
  next change to try. Release 1.1 (`make signoff` from a fresh clone and `signoff
  run --release`, both `SIGNOFF PASS`) waits for it.
- The shift insertion margin (3.2 ps in backend-20) is inside the 5 ps at
  which the next cause on the path, the wire from the `scan_clk` port buffer
  to the clk_fab mux and the mux's AND stage, is to be taken.

The RTL holds the `rst_fab_n` change (review T1 and T2) since `e5c9963`; its
layout is the one still to be made.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs two lanes side by side. The function lane runs `signoff lock`, the
bench through `signoff run --only lock,design,bench`, the mutants, coverage,
the proofs of the surviving mutants, the four-state reset simulation and the
start-state check. The flow lane runs synthesis, floorplan and placement,
`signoff run --early` on the placed database, and the floorplan check, which
reports a miss that `signoff/pending` lists as OPEN, as `scripts/signoff.sh`
does. The flow keeps the Makefile's `THREADS`. The function steps' signoff
jobs (`JOBS`) take all cores but one while synthesis and the floorplan
stages run on one thread, and the cores that `THREADS` leaves from placement
on. Each step prints one line as it ends, and its log under `build/ci/` ends
with its wall and CPU time.

Run one after another, the steps took 26 minutes in the CI run of `53f9c4d`,
16.5 of them in the flow lane's five steps. Side by side, the CI run of
`9fa7cac` took 17.7 minutes (1,061 s) at nice 19 while two 14-thread
detailed-routing runs shared the machine, and that of `59d40df` 34 minutes
with a third 14-thread OpenROAD run. In both the flow lane set the time, and
the synthesized, floorplanned and placed databases equal backend-17's. On a
machine of its own the two lanes should take about 17 minutes, which is an
estimate from the step times and not a measurement.

Other targets:

| Target | What it does |
|---|---|
| `make signoff RUN=name` | the whole flow to GDS, then every check of `signoff run signoff/mastic_ilv.toml` and the project's own scripts (`scripts/signoff.sh`), then `make hold_report`; `RECORD=1` records the run's figures in `runs/signoff.csv` |
| `make hold_report RUN=name` | fills the tables of `doc/hold_report.rst` from the build's signoff timing and own-script logs (`COMMIT` defaults to the clone's) |
| `make integration_tables RUN=name` | fills the pins and clock tables of `doc/integration.rst` from the build's final DEF and signoff timing |
| `make place` | synthesis, floorplan, power grid, scan flops, placement, layout picture |
| `make route`, `make eco`, `make final` | the back end in stages, each rerun when the content of its inputs changes; `make eco` is the threshold swaps on the routed layout, then the removal of hold cells from setup misses that the swaps leave (`flow/scripts/eco_unbuffer.tcl`) |
| `make bench`, `make mutants`, `make coverage` | the bench on the RTL, the mutants and coverage through `signoff` |
| `make mutant_proofs` | equivalence proofs of the surviving mutants (`formal/mutants`); `MUTANT_PROOFS=formal/mutants/bad_input.toml` runs mutations that must fail |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make early` | `signoff run --early` on the placed database |
| `make views` | the hand-off views from the final database (see below) |
| `make check_abstract`, `make check_abstract_selftest` | the abstract check, and its failure on three bad abstracts |
| `make hold_tt_selftest` | hold at TT on the final database in `FLOW_DIR`, which must miss in `shift` with the functional inputs 20 ps early |

The scripts and patches of the `rst_fab` ECO on the routed database
(`flow/eco.mk`, `flow/scripts/eco_cones.py` and the `eco_*.tcl` scripts but `eco_unbuffer.tcl`,
`eco/rst_fab/`) stay in the tree outside the build and CI; they run at
`3640fa3`, as the ECO's notes say.

The project's own scripts, each failing on a miss and when it cannot run:

| Script | Checks |
|---|---|
| `scripts/hold_tt.tcl` | hold at TT in `func` and `shift` on the extracted layout |
| `scripts/clock_tree.tcl` | skew and insertion delay at SS, TT and FF of clk_fab and clk_mc in `func` and of scan_clk across every flop in `shift` (insertion from its port), and the two trees' mean insertion difference; it prints each domain's worst clock-pin slew without a limit, since the constraints set none on clock paths, and signoff's clock-pin slew bar (60 ps at TT) is the only check of it |
| `scripts/hold_share.tcl` | hold-cell area as a share of standard-cell area |
| `scripts/slvt_share.tcl` | share of SLVT cells |
| `scripts/check_floorplan.tcl` | utilization as the plan defines it, outline, macro and port placement, scan flops |
| `scripts/m7_reservation.tcl` | no block shape on a reserved M7 track of the routed layout |
| `scripts/check_abstract.tcl` | the abstract leaves every reserved M7 track free, has nothing above M7, and covers every M7 shape of the routed layout |
| `scripts/scan_shift.sh` | a pattern through every scan chain of the final netlist |
| `scripts/reset_4state.sh` | no control output unknown after reset, in a four-state simulation |
| `scripts/start_state.sh` | the bench's AHB test on the RTL from the start state that failed gate-level simulation in backend-11 (review G1); it fails on the RTL of `33c9693` |

## Hand-off views

The top reads the block through views that `make views` builds from the
final database (`build/flow/6_final.odb`). `make signoff` builds them ahead of
its `signoff run`, whose `rebuilt` check holds the committed abstract and
timing models equal to the ones just built (Liberty figures within 1% or
0.5 ps). After a final run, `make update_views` copies the built abstract and
models into `views/`. Each view is rebuilt when the content of its inputs
changes, as the flow's stages are. The committed abstract and models are
those of backend-19's final database (`067e6eb`), built on this machine, the
`shift` models with the scripts of `0a609d0`. backend-20 rebuilt the abstract
equal and the timing models not, since its layout differs (see Status).
Before them, backend-16's (`b30e669`), which backend-17 rebuilt equal (7 of
7). Release 1.0's are those of backend-12, which backend-13 rebuilt equal.

| View | Built in `build/flow/` | Committed |
|---|---|---|
| Abstract | `views/mastic_ilv.lef` | `views/mastic_ilv.lef` |
| Timing models, `func` and `shift` at SS, TT and FF | `views/mastic_ilv_MODE_CORNER.lib` | `views/` |
| Constraints for the top | `views/mastic_ilv_func.sdc`, `views/mastic_ilv_shift.sdc` | no |
| Parasitics at SS, TT and FF | `views/mastic_ilv_CORNER.spef` | no |
| Layout with fill, netlist | `6_final.gds`, `6_final.v` | no |

The abstract obstructs M1 to M6 over the whole block. On M7 it keeps every
reserved track free for the top: every other M7 track is obstructed over the
die's height, whether the block's wires use it or not, and the supply straps
are pins. It therefore follows only the outline, the track grid, the
reservation and the supply pins, and not the router's choices (since
`5dadb84`; before, each used track was obstructed over the spans of its
shapes).
Nothing is drawn on M8 or M9. `scripts/check_abstract.tcl` reads the LEF
against the M7 track grid and the routed database and fails on an M7
rectangle on a reserved track, on any shape above M7 in the LEF or the
layout, and on an M7 shape of the layout that no rectangle covers. It runs as soon as the abstract is
written, and again in `make signoff`. `make check_abstract_selftest` shows it
failing on three bad abstracts: M7 obstructed whole (as
`write_abstract_lef` draws it), M7 obstructions left out, and an added M8
shape.

The constraints for the top are those of `constraints/func.sdc` and
`constraints/shift.sdc` with two changes. Drivers and loads are left out,
since the top's own cells and wires drive and load the ports. The port
budgets, which the block counts from the mean clock arrival at its
registers, count from the clock at the block's port instead: the block's mean
arrival at SS is added to each input delay and taken from each output delay.
Setup budgets are then exact at SS, and hold budgets ask for a little more
than the block needs at the faster corners. Clocks, uncertainties, case
analysis, exceptions and derates are the block's.

Each timing model is written by `write_timing_model` in an OpenROAD session
of its own, with only its corner's libraries and SPEF loaded, from the
constraints for the top, with clocks propagated. In `shift` the clock gates'
test enables are held at 0 while the models and the constraints for the top
are written, since the timing engine passes no clock through a gate whose
enable is held at 1; the script stops if a scan port has no arc.
`scripts/compare_views.py OLD NEW` lists how the committed models moved
between two commits, by model, clock and arc type. With several corners
loaded, the fast model would take the slow clock-to-output, and a driving
cell on a clock port would be counted into every arc. The kit has one set of extraction
rules, so the three SPEF files come from one extraction and are equal.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/mastic_ilv.toml` signs the block
off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and, for the models, rumur.
