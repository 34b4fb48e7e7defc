# Mastic-ILV

Mastic-ILV is the address interleaver and channel rebalancer of one HBM3
stack. It takes two NoC request streams, hashes each address onto one of 32
pseudo-channels, lets a remap table move hot 2 MB regions to other
pseudo-channels, and hands every request to one of four channel controllers
through a two-clock FIFO. A copy engine moves a region's data while requests
keep flowing, and a conflict tracker keeps each request on the right side of
the copy. The block is one flat level, `mastic_ilv`, in the ASAP7 kit, with
nine SRAM macros, `clk_fab` at 1.06 GHz and `clk_mc` at 800 MHz.

![Final layout of run backend-21, cells coloured by unit](runs/backend-21/final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the design
review in [doc/design_review.rst](doc/design_review.rst). What the chip needs
to place the block is in [doc/integration.rst](doc/integration.rst), hold on
the final layout in [doc/hold_report.rst](doc/hold_report.rst) (both from
backend-21), the runs and what each decided in [runs/README.rst](runs/README.rst),
and the release note of 1.0 in [doc/release_notes.rst](doc/release_notes.rst).

## Status

**The layout at this commit is signed off: `make signoff RECORD=1
RUN=backend-21` at `1651521` gave `SIGNOFF PASS mastic_ilv: 29 passed`,
every own script passed and the make ended without error.** Release 1.1
has not been made (see Open).

The layout is backend-21 ([runs/backend-21](runs/backend-21/record.rst)):
the RTL with the `rst_fab_n` change (review T1 and T2) and the six mends
of review T14, T18 and H3 to H6, laid out as a new run. Its stages ran at
`b30348c` (synthesis), `9e87b91` (floorplan to detailed route) and
`8cc565c` (ECO, final stage and views), and `make signoff` at `d137159`,
`f236fee` and `1651521` found every stage up to date and ran none again; the committed views are
this layout's. The build folder was therefore not empty when it signed off,
and a run of the same commit from an empty folder gives another layout
(review H2, below), on which `rebuilt` would fail.

The first `make signoff` of this layout gave `SIGNOFF FAIL` on `power` and
`ir` alone: their activity simulation runs the workload test on the final
netlist, and the bench's migration command expected
one entry more in `STATUS` than the block showed, because a migration had
retired in the 24 cycles before the read and the bench had not polled
`DONE` yet. The bench now takes such retirements off the expected count
(review H8, `f236fee`); the RTL is unchanged. The second gave `SIGNOFF
PASS`, but the project's hold report stopped on signoff's hold path report,
whose paths are not in slack order; `1651521` reads its least slack, and
the third run passed through to the end.

Figures come from backend-21 (`make signoff` at `1651521`) unless the row
says otherwise. Timing is signoff's, on the extracted final layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 94,298 at synthesis (16,039 registers), 97,090 placed at the end | backend-21 |
| Tracker entries | 16 to 48 | 16 | chosen for the cell count, trial-place-1 |
| Standard-cell area | | 14,654.7 um2 routed | backend-21 |
| Utilization (floorplan definition) | 52% +/- 2 | 53.8% at entry to placement | backend-21 |
| Core and die | aspect at most 1.3, die at most 34,982 um2 | core 207.036 x 161.190 um (1.284), die 211.356 x 165.510 um (34,981.5 um2) | backend-21 |
| Macro area | | 7,559.7 um2 (nine macros) | backend-21 |
| Setup, every mode and corner | met | met: +2.5 ps worst (func, SS) | backend-21 |
| Hold, every mode and corner | met | met: +0.3 ps worst (shift, FF), +1.4 ps func FF | backend-21 |
| Hold at TT, both modes | met | +8.4 ps func, +5.7 ps shift (`scripts/hold_tt.tcl`) | backend-21 |
| Insertion delay | 350 ps at every corner | 308.0 ps (SS, clk_fab); clk_mc 293.8 ps; shift 347.6 ps from scan_clk at SS (TT 284.6, FF 253.9) | backend-21 |
| Skew within a domain | 80 ps | 79.1 ps at SS (clk_fab), 77.2 at TT, 79.5 at FF; clk_mc 47.6 ps at worst; shift 79.5 ps | backend-21 |
| Mean insertion difference | 30 ps | 2.0 ps (SS), 2.1 ps (TT), 6.4 ps (FF) | backend-21 |
| Clock-pin slew | 60 ps (signoff) | 50.2 ps at TT | backend-21 |
| Port skew | 5% of the period (signoff) | 42.1 ps at worst against 47.2 ps (clk_fab); clk_mc 23.6 ps against 62.5 ps | backend-21 |
| Hold-cell share | under 8% | 1.84% (2,640 cells) | backend-21 |
| SLVT share | at most 25% | 4.35% | backend-21 |
| M7 reservation | no shape on a reserved track | 0 of 9,496 M7 boxes | backend-21 |
| Detailed routing, DRC, LVS | no marker | router 0; signoff routing, drc and lvs pass | backend-21 |
| Slew, capacitance | Liberty limits | no pin over, every mode and corner | backend-21 |
| Gate-level simulation | pass | 24 of 24: synthesized and final netlists, all 12 tests, all four start states | backend-21 |
| Power | | 79.8 mW in the workload (TT) | backend-21 |
| IR drop | within 1.5% per rail | VDD 0.99% (6.96 mV), VSS 1.19% (8.31 mV) | backend-21 |
| Final netlist against the RTL | proved | rtl passes; 22 of 50,173 points rest on random cycles | backend-21 |
| Scan shift, four-state reset | pass | every chain shifts, 0 wrong bits; reset simulation passes | backend-21 |
| Start-state check | pass | passes (`make start_state`, in CI) | CI |
| Requests per cycle (workload) | 2.00 | 2.00 | backend-21 (bench on the RTL) |
| Copy beats per cycle (workload) | 1.00 | 1.00 | backend-21 (bench on the RTL) |
| Coverage | 90% of lines and branches | 99.57% of lines, 98.86% of branches | backend-21 (signoff) |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3%, 100% in control | backend-21 (signoff) |

Closed on backend-21: every `signoff run` check, among them `rebuilt`
against the committed views, setup and hold in every mode and corner,
gate-level simulation, both throughput goals, the electrical limits, clock-pin
slew and port skew, IR drop, the rtl check and equivalence, power, routing,
DRC and LVS, coverage and the mutant bars; and every own script: hold at
TT, the clock trees (skew, insertion delay, the shift insertion), the
hold-cell and SLVT shares, the M7 reservation, the abstract check, the
floorplan targets, the scan shift and the four-state reset.
`signoff/pending` is empty.

Margins that are thin on backend-21, to be judged first in any later change
that moves the trees or the hold repair: hold +0.3 ps (shift, FF, inside
the memory-side completion synchronizer, which the threshold swaps cannot
slow further), skew 79.5 ps against 80 ps (FF), the shift insertion
347.6 ps against 350 ps, and setup +2.5 ps.

Open:

- Runs that repeat (review H2). Two runs of one commit from an empty
  folder give different layouts; the first result that differs is a global
  route after the first one in an OpenROAD session. So `rebuilt` passes only
  on the build whose views are committed, and release 1.1 (`make signoff`
  from a fresh clone and `signoff run --release`, both `SIGNOFF PASS`) waits
  for a flow whose runs repeat. Routing each time in a session of its own is
  the next change to try ([runs/backend-20](runs/backend-20/record.rst)).
- The AHB monitor against a `rst_fab_n` cut in a `TABLE_DATA` wait (review
  H7): not decided whether the monitor or the interface's sentence changes.

Release 1.0 (`860315a`) stays the last release: `make signoff` from a fresh
clone and `signoff run signoff/mastic_ilv.toml --release` on the same build
both gave `SIGNOFF PASS` (run record [runs/release-1.0](runs/release-1.0/record.rst),
release note [doc/release_notes.rst](doc/release_notes.rst)). The flow's
changes since then, and what each run decided, are in the run records
([runs/README.rst](runs/README.rst)).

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
those of backend-21's final database (`d137159`), built on this machine;
the abstract is the same file as backend-19's and backend-20's, since it
follows only the outline, the track grid, the reservation and the supply
pins. Release 1.0's are those of backend-12, which backend-13 rebuilt equal.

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
