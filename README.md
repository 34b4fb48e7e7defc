# Mastic-ILV

Mastic-ILV is the address interleaver and channel rebalancer of one HBM3
stack. It takes two NoC request streams, hashes each address onto one of 32
pseudo-channels, lets a remap table move hot 2 MB regions to other
pseudo-channels, and hands every request to one of four channel controllers
through a two-clock FIFO. A copy engine moves a region's data while requests
keep flowing, and a conflict tracker keeps each request on the right side of
the copy. The block is one flat level, `mastic_ilv`, in the ASAP7 kit, with
nine SRAM macros, `clk_fab` at 1.06 GHz and `clk_mc` at 800 MHz.

![Final layout of release 1.0 (run release-1.0, commit 860315a), cells coloured by unit](runs/release-1.0/final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the design
review in [doc/design_review.rst](doc/design_review.rst). What the chip needs
to place the block is in [doc/integration.rst](doc/integration.rst), hold on
the final layout in [doc/hold_report.rst](doc/hold_report.rst), and the
release note of 1.0 in [doc/release_notes.rst](doc/release_notes.rst).

## Status

**Release 1.0 is signed off.** Release 1.0 is commit `860315a`. At that
commit, `make signoff` from a fresh clone with an empty build folder and 14
threads gave `SIGNOFF PASS` (30 checks passed; frozen, antenna, levels and
faults not applicable), and `signoff run signoff/mastic_ilv.toml --release`
on the same build gave `SIGNOFF PASS` with the same counts (run record
[runs/release-1.0](runs/release-1.0/record.rst), release note
[doc/release_notes.rst](doc/release_notes.rst)). Both runs rebuilt the
committed views equal and held every recorded figure within 2% of backend-13
(`fa21733`), whose flow inputs the release shares: the release run repeated
backend-13's layout and figures to the digit. The release's `make signoff`
was started without `RUN=`, so its last step, the hold report, stopped for
want of a run name and the target exited 1 after the sign-off and every own
script had finished; `make hold_report RUN=release-1.0` on the same build
then wrote the report, with backend-13's figures.

The margins are thin: +0.7 ps of setup (func, SS) and +1.2 ps of hold
(shift, FF) at worst. Two of the project's own targets stay open in release
1.0, each in `signoff/pending` at `860315a` with its figure and cause: the
shift-mode insertion delay from the `scan_clk` port (383.9 ps at SS against
350, three attempts recorded) and utilization at the outline frozen at RTL
freeze (56.6% against 52% +/- 2).

**After 1.0 (this commit's flow is not signed off).** Commit `d630185`
removes ABC's fanout buffers before placement, and `c502f98` keeps the
buffers on port nets and stops the clock tree's branch pass from hanging
buffers on a clock mux's or clock gate's net (trials in
[runs/trial-util](runs/trial-util/record.rst)). Utilization at entry to
placement is 53.1%, inside the target, so `signoff/pending` no longer lists
it. backend-15 ran that flow to the end, resumed from backend-14's global
routes ([runs/backend-15](runs/backend-15/record.rst)): signoff failed only
one hold path in shift at FF (-5.3 ps, `scan_in[2]` to the head of its
chain, a wire that the global routes' estimate had put at twice its
extracted delay), besides `rebuilt` and `record`. Commit `b30e669` holds the
chain heads to 40 ps at global route with a delay cell. backend-16, a clean
`make signoff RECORD=1` of `b30e669`, then passed every signoff check except
`rebuilt`, which had to fail because the committed views were still the
release's ([runs/backend-16](runs/backend-16/record.rst)): setup +0.2 ps
(func, SS), worst hold +4.7 ps (shift, FF), IR drop VDD 0.78% and VSS 1.24%,
95,436 cells placed against 101,483, wire 736,271 um against 881,153. Its
views and `runs/signoff.csv` are committed here. A second run of these flow
inputs with those views in place has not been made, so this flow is not yet
signed off; release 1.0 stays the signed-off state.

What closed the last misses since backend-11 (`90e59c6`): the error front end
of the register unit no longer reads a start-up wait state as a transfer cut
by the reset (review G1, which gate-level simulation of backend-11's final
netlist had found); clock leaves that arrive early on the global routes get
delay buffers ahead of their drivers; the builder's dummy loads no longer add
a tree level; and setup repair at global route aims at +30 ps. backend-12
(`5b79e0b`) ran these first and built the views that backend-13 compared
([runs/backend-12](runs/backend-12/record.rst)).

**RTL freeze.** The RTL was frozen at commit `6af65cb`. Since then it has
changed only with a reason from a report, a review or a failing test, given
in each commit: the lane routing and side buffer and the copy engine's hold
pool (the two throughput goals), the constant request and way bits (the rtl
check), the pool's flag order (the coverage run), the tracker select's
width (the rtl check), and the error front end's reset cut (gate-level
simulation of backend-11, review G1).

Figures come from the release run release-1.0 (`make signoff` in a clone,
commit `860315a`), which repeated backend-13's (`fa21733`), unless the row
says otherwise. Timing is signoff's, on the extracted final layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 93,428 at synthesis (15,734 flops), 101,483 placed at the end | release-1.0, `860315a` |
| Tracker entries | 16 to 48 | 16 | chosen for the cell count, trial-place-1 |
| Standard-cell area | | 14,478.8 um2 routed | release-1.0, `860315a` |
| Utilization (floorplan definition) | 52% | 56.6% at the outline fixed at RTL freeze (open in 1.0); 53.1% on the flow after 1.0, at entry to placement | release-1.0, `860315a`; trial-util and CI at `c502f98` |
| Core and die | aspect at most 1.3, die at most 34,982 um2 | core 207.036 x 161.190 um (1.284), die 211.356 x 165.510 um (34,981.5 um2) | release-1.0, `860315a` |
| Macro area | | 7,559.7 um2 (nine macros) | release-1.0, `860315a` |
| Setup, every mode and corner | met | met: +0.7 ps worst (func, SS), outputs +6.2 ps | release-1.0, `860315a` |
| Hold, every mode and corner | met | met: +1.2 ps worst (shift, FF), func +4.2 ps at FF | release-1.0, `860315a` |
| Hold at TT, both modes | met | +10.5 ps func, +7.1 ps shift (`scripts/hold_tt.tcl`) | release-1.0, `860315a` |
| Insertion delay | 350 ps at every corner | 316.1 ps (SS, clk_fab); clk_mc 290.3 ps; shift 383.9 ps from scan_clk at SS (open; TT 307.2, FF 269.7) | release-1.0, `860315a` |
| Skew within a domain | 80 ps | 70.9 ps at SS (clk_fab), 63.5 at TT, 64.0 at FF; clk_mc 44.5 ps; shift 71.6 ps | release-1.0, `860315a` |
| Mean insertion difference | 30 ps | 3.5 ps (SS), 6.6 ps (FF) | release-1.0, `860315a` |
| Clock-pin slew | 60 ps (signoff) | 50.2 ps at TT | release-1.0, `860315a` |
| Port skew | 5% of the period (signoff) | 32.6 ps against 47.2 (clk_fab, FF) | release-1.0, `860315a` |
| Hold-cell share | under 8% | 1.39% (1,974 cells) | release-1.0, `860315a` |
| SLVT share | at most 25% | 3.44% | release-1.0, `860315a` |
| M7 reservation | no shape on a reserved track | 0 of 11,459 M7 boxes | release-1.0, `860315a` |
| Detailed routing, DRC, LVS | no marker | router 0; signoff routing, drc and lvs pass | release-1.0, `860315a` |
| Slew, capacitance | Liberty limits | no pin over, every mode and corner | release-1.0, `860315a` |
| Gate-level simulation | pass | synthesized and final netlists pass all 12 tests from all four start states | release-1.0, `860315a` |
| Power | | 79.3 mW in the workload | release-1.0, `860315a` |
| IR drop | within 1.5% per rail | VDD 0.96%, VSS 1.18% | release-1.0, `860315a` |
| Final netlist against the RTL | proved | rtl passes; 21 of 49,257 points rest on random cycles | release-1.0, `860315a` |
| Scan shift, four-state reset | pass | every chain shifts, 0 wrong bits; reset simulation passes | release-1.0, `860315a` |
| Start-state check | pass | passes (`make start_state`, in CI) | CI at `256ec04` |
| Requests per cycle (workload) | 2.00 | 2.00 (2.000) | release-1.0 (bench on the RTL) |
| Copy beats per cycle (workload) | 1.00 | 1.00 (0.996) | release-1.0 (bench on the RTL) |
| Coverage | 90% of lines and branches | 99.55% of lines, 98.82% of branches | release-1.0 (signoff) |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3%, 100% in control | release-1.0 (signoff) |

Closed in release 1.0: every `signoff run` check (SIGNOFF PASS in both
release runs), among them
setup and hold in every mode and corner, gate-level simulation, both
throughput goals, the electrical limits, clock-pin slew and port skew, IR
drop, the rtl check and equivalence, power, routing, DRC and LVS, coverage,
the mutant bars and `rebuilt` (the committed views equal the ones just
built). Of the own scripts, hold at TT, the hold-cell and SLVT shares, the M7
reservation, the abstract check, the scan shift and the four-state reset pass,
and the clock trees meet every skew and the functional insertion delay.

Open in release 1.0, each in `signoff/pending` at `860315a` with its figure,
cause and attempts:

- Insertion delay in shift from the `scan_clk` port at SS: 383.9 ps against
  350 (backend-11 read 369.7 ps). `scan_clk` enters at the west edge and
  reaches the output of the clk_fab mux after 119.7 ps, against about 54 ps
  from `clk_fab`, and the latest flop sits behind a clock gate that also
  drives a sibling buffer beyond a remap table. The flow after 1.0
  (`c502f98`) no longer hangs such siblings on a gate's net: backend-15 read
  382.3 ps, backend-16 370.1 ps, still over 350 (four attempts, each in the
  row). The row stays in `signoff/pending`.
- Utilization at the frozen outline: 56.6% in release 1.0, after the
  throughput changes. On the flow after 1.0 it is 53.1% (met, so its row is
  gone); see above.

The committed views (`views/`) are backend-16's, from the flow after 1.0
(`b30e669`); release 1.0's are backend-12's, which backend-13 and both release
runs rebuilt equal (at `860315a`). The generated tables of
`doc/integration.rst` and `doc/hold_report.rst` are still release-1.0's.

Found by the design review and open: `rst_fab_n` alone during a copy
(review T1 and T2). The interface requires `rst_mc_n` with it meanwhile, and
the bench's `fab_stale` test, outside the regression, fails on it.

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
those of backend-16's final database (`b30e669`); no run has rebuilt them
yet. Release 1.0's are those of backend-12, which backend-13 rebuilt equal.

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
