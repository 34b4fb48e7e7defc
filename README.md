# Mastic-ILV

Mastic-ILV is the address interleaver and channel rebalancer of one HBM3
stack. It takes two NoC request streams, hashes each address onto one of 32
pseudo-channels, lets a remap table move hot 2 MB regions to other
pseudo-channels, and hands every request to one of four channel controllers
through a two-clock FIFO. A copy engine moves a region's data while requests
keep flowing, and a conflict tracker keeps each request on the right side of
the copy. The block is one flat level, `mastic_ilv`, in the ASAP7 kit, with
nine SRAM macros, `clk_fab` at 1.06 GHz and `clk_mc` at 800 MHz.

![Final layout of run backend-17 (commit ba648a2), cells coloured by unit](runs/backend-17/final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the design
review in [doc/design_review.rst](doc/design_review.rst). What the chip needs
to place the block is in [doc/integration.rst](doc/integration.rst), hold on
the final layout in [doc/hold_report.rst](doc/hold_report.rst) (both from
backend-17), and the release note of 1.0 in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

**The flow at this commit is signed off: backend-17 gave `SIGNOFF PASS`.**
`make signoff RECORD=1 RUN=backend-17` from a fresh clone of `ba648a2` with
an empty build folder, the thread count pinned at 14, no stage copied and no
pull gave `SIGNOFF PASS mastic_ilv: 29 passed; not applicable: frozen,
antenna, levels, faults, record` (run record
[runs/backend-17](runs/backend-17/record.rst)). It rebuilt the committed
views equal (7 of 7) and repeated backend-16 (`b30e669`, the same flow
inputs) to the digit. The commits after `ba648a2` add its record, the
generated tables of `doc/hold_report.rst` and `doc/integration.rst` from it,
this README, the text of the pending row and the record of trial tree-2;
they change no flow input. Of
the project's own scripts, all pass but `clock_tree`, which is open in
`signoff/pending` (below). No `signoff run --release` has been made on this
flow, so it is not a release; release 1.0 (`860315a`) stays the last
release.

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

The margins are thin: +0.2 ps of setup (func, SS, the lane-to-tracker class)
and +4.7 ps of hold (shift, FF) at worst.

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
width (the rtl check), and the error front end's reset cut (gate-level
simulation of backend-11, review G1).

Figures come from run backend-17 (`make signoff` in a clone of commit
`ba648a2`) unless the row says otherwise. Timing is signoff's, on the
extracted final layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 93,428 at synthesis (15,734 flops), 95,436 placed at the end | backend-17, `ba648a2` |
| Tracker entries | 16 to 48 | 16 | chosen for the cell count, trial-place-1 |
| Standard-cell area | | 14,424.8 um2 routed | backend-17, `ba648a2` |
| Utilization (floorplan definition) | 52% +/- 2 | 53.1% at entry to placement | backend-17, `ba648a2` |
| Core and die | aspect at most 1.3, die at most 34,982 um2 | core 207.036 x 161.190 um (1.284), die 211.356 x 165.510 um (34,981.5 um2) | backend-17, `ba648a2` |
| Macro area | | 7,559.7 um2 (nine macros) | backend-17, `ba648a2` |
| Setup, every mode and corner | met | met: +0.2 ps worst (func, SS), outputs +15.5 ps | backend-17, `ba648a2` |
| Hold, every mode and corner | met | met: +4.7 ps worst (shift, FF), func +5.3 ps at FF | backend-17, `ba648a2` |
| Hold at TT, both modes | met | +11.1 ps func, +8.3 ps shift (`scripts/hold_tt.tcl`) | backend-17, `ba648a2` |
| Insertion delay | 350 ps at every corner | 309.0 ps (SS, clk_fab); clk_mc 287.0 ps; shift 370.1 ps from scan_clk at SS (open; TT 296.1, FF 258.9) | backend-17, `ba648a2` |
| Skew within a domain | 80 ps | 64.1 ps at SS (clk_fab), 57.2 at TT, 57.9 at FF; clk_mc 37.0 ps; shift 64.1 ps | backend-17, `ba648a2` |
| Mean insertion difference | 30 ps | 5.7 ps (SS), 13.0 ps (FF) | backend-17, `ba648a2` |
| Clock-pin slew | 60 ps (signoff) | 47.6 ps at TT | backend-17, `ba648a2` |
| Port skew | 5% of the period (signoff) | 26.9 ps at worst; clk_fab 26.5 ps against 47.2 (FF) | backend-17, `ba648a2` |
| Hold-cell share | under 8% | 1.21% (1,704 cells) | backend-17, `ba648a2` |
| SLVT share | at most 25% | 5.21% | backend-17, `ba648a2` |
| M7 reservation | no shape on a reserved track | 0 of 8,761 M7 boxes | backend-17, `ba648a2` |
| Detailed routing, DRC, LVS | no marker | router 0; signoff routing, drc and lvs pass | backend-17, `ba648a2` |
| Slew, capacitance | Liberty limits | no pin over, every mode and corner | backend-17, `ba648a2` |
| Gate-level simulation | pass | 24 of 24: synthesized and final netlists, all 12 tests, all four start states | backend-17, `ba648a2` |
| Power | | 79.1 mW in the workload | backend-17, `ba648a2` |
| IR drop | within 1.5% per rail | VDD 0.78%, VSS 1.24% | backend-17, `ba648a2` |
| Final netlist against the RTL | proved | rtl passes; 21 of 49,257 points rest on random cycles | backend-17, `ba648a2` |
| Scan shift, four-state reset | pass | every chain shifts, 0 wrong bits; reset simulation passes | backend-17, `ba648a2` |
| Start-state check | pass | passes (`make start_state`, in CI) | CI at `256ec04` |
| Requests per cycle (workload) | 2.00 | 2.00 | backend-17 (bench on the RTL) |
| Copy beats per cycle (workload) | 1.00 | 1.00 | backend-17 (bench on the RTL) |
| Coverage | 90% of lines and branches | 99.55% of lines, 98.82% of branches | backend-17 (signoff) |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3%, 100% in control | backend-17 (signoff) |

Closed at `ba648a2` (backend-17): every `signoff run` check (`SIGNOFF
PASS`), among them setup and hold in every mode and corner, gate-level
simulation, both throughput goals, the electrical limits, clock-pin slew and
port skew, IR drop, the rtl check and equivalence, power, routing, DRC and
LVS, coverage, the mutant bars and `rebuilt` (the committed views equal the
ones just built). Of the own scripts, hold at TT, the hold-cell and SLVT
shares, the M7 reservation, the abstract check, the floorplan targets
(utilization among them), the scan shift and the four-state reset pass, and
the clock trees meet every skew and the functional insertion delay.

Open, in `signoff/pending` with its figure, cause and attempts:

- Insertion delay in shift from the `scan_clk` port at SS: 370.1 ps against
  350 (backend-16 and backend-17; release 1.0 383.9 ps). `scan_clk` enters at
  the west edge and reaches the output of the clk_fab mux about 61 ps after
  `clk_fab` does at SS (118.3 ps against 57.1 ps on the extracted layout of
  backend-16, which backend-17 repeated): a port buffer, 103 um of wire that also carries the branch on to
  the clk_mc mux, a second buffer at the mux and the mux's AND gate, where
  `clk_fab` enters the mux's last gate straight from its port. Four attempts
  are in the row. A fifth, trial tree-2 ([runs/tree-2](runs/tree-2/record.rst),
  not on main), drives the clk_fab mux's gate straight from the port buffer
  and puts the clk_mc mux's buffer beside the port: on its global routes the
  insertion is 363.1 ps against backend-16's 398.5, and on its routed and
  extracted database, before the ECO, 343.5 ps with every `clock_tree` limit
  met. It changes the netlist, so signing it off takes two clean runs
  (views, then their rebuild).

Found by the design review and open in the RTL: `rst_fab_n` alone during a
copy (review T1 and T2). The specification now gives the fix, a memory-side
count of copy requests that migrations wait on after `rst_fab_n`, and the
migration model checks it. It will be an ECO on the routed database
([eco/rst_fab/DESIGN.md](eco/rst_fab/DESIGN.md)), and until then the bench's
`fab_stale` test, outside the regression, fails.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, the bench through `signoff run --only
lock,design,bench`, the mutants and the proofs of the survivors, coverage,
the four-state reset simulation, the start-state check, synthesis, floorplan and placement, `signoff run --early` on the placed
database, and the floorplan check, which reports a miss that `signoff/pending` lists
as OPEN, as `scripts/signoff.sh` does. Other targets:

| Target | What it does |
|---|---|
| `make signoff RUN=name` | the whole flow to GDS, then every check of `signoff run signoff/mastic_ilv.toml` and the project's own scripts (`scripts/signoff.sh`), then `make hold_report`; `RECORD=1` records the run's figures in `runs/signoff.csv` |
| `make hold_report RUN=name` | fills the tables of `doc/hold_report.rst` from the build's signoff timing and own-script logs (`COMMIT` defaults to the clone's) |
| `make integration_tables RUN=name` | fills the pins and clock tables of `doc/integration.rst` from the build's final DEF and signoff timing |
| `make place` | synthesis, floorplan, power grid, scan flops, placement, layout picture |
| `make route`, `make eco`, `make final` | the back end in stages, each rerun when the content of its inputs changes |
| `make bench`, `make mutants`, `make coverage` | the bench on the RTL, the mutants and coverage through `signoff` |
| `make mutant_proofs` | equivalence proofs of the surviving mutants (`formal/mutants`); `MUTANT_PROOFS=formal/mutants/bad_input.toml` runs mutations that must fail |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make early` | `signoff run --early` on the placed database |
| `make views` | the hand-off views from the final database (see below) |
| `make eco_synth`, `make eco_rst_fab`, `make eco_views` | the rst_fab ECO: the patched RTL through the project's synthesis, then its functional ECO on the final database (`ECO_START`, by default `build/flow/6_final.odb`, with signoff's parasitics of it) into `build/eco_rst_fab/`, and the ECO's views into `build/eco_rst_fab/views/` (`make eco_update_views` copies them to `views/eco_rst_fab/`); see the ECO's layout note |
| `make check_abstract`, `make check_abstract_selftest` | the abstract check, and its failure on three bad abstracts |

The project's own scripts, each failing on a miss and when it cannot run:

| Script | Checks |
|---|---|
| `scripts/hold_tt.tcl` | hold at TT in `func` and `shift` on the extracted layout |
| `scripts/clock_tree.tcl` | skew, insertion delay and clock-pin slew at SS, TT and FF of clk_fab and clk_mc in `func` and of scan_clk across every flop in `shift` (insertion from its port), and the two trees' mean insertion difference |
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
those of backend-16's final database (`b30e669`), which backend-17 rebuilt
equal (7 of 7). Release 1.0's are those of backend-12, which backend-13
rebuilt equal.

| View | Built in `build/flow/` | Committed |
|---|---|---|
| Abstract | `views/mastic_ilv.lef` | `views/mastic_ilv.lef` |
| Timing models, `func` and `shift` at SS, TT and FF | `views/mastic_ilv_MODE_CORNER.lib` | `views/` |
| Constraints for the top | `views/mastic_ilv_func.sdc`, `views/mastic_ilv_shift.sdc` | no |
| Parasitics at SS, TT and FF | `views/mastic_ilv_CORNER.spef` | no |
| Layout with fill, netlist | `6_final.gds`, `6_final.v` | no |

The abstract obstructs M1 to M6 over the whole block. On M7 it keeps every
reserved track free for the top: each M7 track that the block uses is
obstructed only over the spans of its shapes, and the supply straps are pins.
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
constraints for the top, with clocks propagated. With several corners
loaded, the fast model would take the slow clock-to-output, and a driving
cell on a clock port would be counted into every arc. The kit has one set of extraction
rules, so the three SPEF files come from one extraction and are equal.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/mastic_ilv.toml` signs the block
off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and, for the models, rumur.
