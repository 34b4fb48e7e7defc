# Mastic-ILV

Mastic-ILV is the address interleaver and channel rebalancer of one HBM3
stack. It takes two NoC request streams, hashes each address onto one of 32
pseudo-channels, lets a remap table move hot 2 MB regions to other
pseudo-channels, and hands every request to one of four channel controllers
through a two-clock FIFO. A copy engine moves a region's data while requests
keep flowing, and a conflict tracker keeps each request on the right side of
the copy. The block is one flat level, `mastic_ilv`, in the ASAP7 kit, with
nine SRAM macros, `clk_fab` at 1.06 GHz and `clk_mc` at 800 MHz.

![Final layout of backend-5, cells coloured by unit](runs/backend-5/final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the design
review in [doc/design_review.rst](doc/design_review.rst). What the chip needs
to place the block is in [doc/integration.rst](doc/integration.rst), hold on
the final layout in [doc/hold_report.rst](doc/hold_report.rst), and the draft
release note in [doc/release_notes.rst](doc/release_notes.rst).

## Status

The block is not signed off. `make signoff` has run to its end twice
(backend-4 and backend-5): synthesis, floorplan, placement, the clock trees,
scan stitching, repair in both modes, global and detailed routing (no
router marker left), the ECO, fill, GDS and the final netlist, then every
`signoff run` check in both modes and the project's own scripts. The last
verdict, backend-5 at commit `a0fd719`, is `SIGNOFF FAIL`: 19 checks pass,
among them drc, lvs, routing, crossings, equiv, placement and grid; the
checks that fail are listed below and in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit `6af65cb`. A change to `rtl/`
from here on needs a reason from a report, a review finding or a failing
test, given in its commit message.

Figures come from run backend-5 (`make signoff` in a clone, commit
`a0fd719`, RTL of `6af65cb`) unless the row says otherwise. Timing is
signoff's, on the extracted final layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 88,257 at synthesis, 95,553 placed at the end | backend-5, `a0fd719` |
| Tracker entries | 16 to 48 | 16 | chosen for the cell count, trial-place-1 |
| Standard-cell area | | 12,500 um2 at the floorplan with scan flops and taps (backend-3); 13,438 um2 routed | backend-5, `a0fd719` |
| Utilization (floorplan definition) | 52% | 52.7% | backend-3, `476b43f` |
| Core and die | aspect at most 1.3 | core 207.036 x 161.190 um (1.284), die 211.356 x 165.510 um | backend-5, `a0fd719` |
| Macro area | | 7,559.7 um2 (nine macros) | backend-5, `a0fd719` |
| Setup, every mode and corner | met | registers met; -9.3 ps at 9 AHB read-data outputs (func, SS) | backend-5, `a0fd719` |
| Hold, every mode and corner | met | +5.5 ps worst (FF, func and shift) | backend-5, `a0fd719` |
| Hold at TT, both modes | met | +12.0 ps func, +5.9 ps shift | backend-5, `a0fd719` |
| Insertion delay | 350 ps at every corner | 311.9 ps (SS, clk_fab) | backend-5, `a0fd719` |
| Skew within a domain | 80 ps | 76.6 ps (SS, clk_fab) | backend-5, `a0fd719` |
| Mean insertion difference | 30 ps | 10.7 ps (SS) | backend-5, `a0fd719` |
| Clock-pin slew | 60 ps (signoff) | 51.7 ps (SS, clk_mc) | backend-5, `a0fd719` |
| Hold-cell share | under 8% | 1.61% (2,126 cells) | backend-5, `a0fd719` |
| SLVT share | at most 25% | 3.00% | backend-5, `a0fd719` |
| M7 reservation | no shape on a reserved track | 0 of 5,387 M7 boxes | backend-5, `a0fd719` |
| Detailed routing, DRC, LVS | no marker | router 0; signoff routing, drc and lvs pass | backend-5, `a0fd719` |
| Slew | 0.32 ns (Liberty) | 2 pins over, 0.383 ns worst, at the clk_mc clock mux's test_mode inverter | backend-5, `a0fd719` |
| Gate-level simulation, IR drop | pass, within 1.5% | not met: the bench stops on the final netlist (see below), so power and IR have no workload | backend-5, `a0fd719` |
| Final netlist against the RTL | proved | 2,410 register next states and 5 outputs not proved (signoff rtl) | backend-5, `a0fd719` |
| Scan shift, four-state reset | pass | every chain shifts; reset simulation passes | backend-5, `a0fd719` |
| Requests per cycle (workload) | 2.00 | 1.98 | backend-5 (bench on the RTL) |
| Copy beats per cycle (workload) | 1.00 | 0.93 | backend-5 (bench on the RTL) |
| Coverage | 90% of lines and branches | 99.82% of lines, 98.96% of branches | backend-5 (signoff) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | backend-5 (signoff) |

Closed: the specification's ports, clocks and memories, the Murphi models
(`make model`), the floorplan targets, the clock trees (insertion, skew,
mean difference and clock-pin slew at every corner), hold in every mode and
corner and at TT, the hold-cell and SLVT shares, the M7 reservation,
routing, DRC and LVS, the clock-domain crossings, equivalence of the final
netlist with the synthesized one, the scan shift and four-state reset
simulations, coverage and the mutant bars.

Open, each in `signoff/pending` with its figure:

- Gate-level simulation of the final netlist, and with it power and IR
  drop: the bench requires scan_out low in functional operation, which the
  RTL's tie gives and the stitched chains do not. Stitching gates scan_out
  with test_mode since `b992878`; that change has not been through a full
  run.
- signoff's rtl check: 2,410 register next states, 5 outputs and 20 macro
  inputs of the final netlist are not proved equal to the RTL; 58 RTL
  registers have no partner in the netlist. Not analyzed.
- Output setup of -9.3 ps at the AHB read-data outputs (func, SS).
- Slew at the clk_mc clock mux's test_mode inverter (0.383 ns against 0.32).
- The two throughput goals.

Not covered by any limit: in `shift` the `clk_mc` tree arrives 61.7 ps after
the `clk_fab` tree at SS (backend-5, signoff's timing), and the shift repair
put 58 hold cells on the `clk_mc` synchronizer inputs for it. The 30 ps
limit on the trees' mean difference is checked in `func` only (see the hold
report).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, the bench through `signoff run --only
lock,design,bench`, the mutants and the proofs of the survivors, coverage,
the four-state reset simulation, synthesis, floorplan and placement, `signoff run --early` on the placed
database, and the floorplan check. Other targets:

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
| `scripts/clock_tree.tcl` | skew, insertion delay and clock-pin slew of each domain at SS, TT and FF, and the two trees' mean insertion difference |
| `scripts/hold_share.tcl` | hold-cell area as a share of standard-cell area |
| `scripts/slvt_share.tcl` | share of SLVT cells |
| `scripts/check_floorplan.tcl` | utilization as the plan defines it, outline, macro and port placement, scan flops |
| `scripts/m7_reservation.tcl` | no block shape on a reserved M7 track of the routed layout |
| `scripts/check_abstract.tcl` | the abstract leaves every reserved M7 track free, has nothing above M7, and covers every M7 shape of the routed layout |
| `scripts/scan_shift.sh` | a pattern through every scan chain of the final netlist |
| `scripts/reset_4state.sh` | no control output unknown after reset, in a four-state simulation |

## Hand-off views

The top reads the block through views that `make views` builds from the
final database (`build/flow/6_final.odb`). `make signoff` builds them ahead of
its `signoff run`, whose `rebuilt` check holds the committed abstract and
timing models equal to the ones just built (Liberty figures within 1% or
0.5 ps). After a final run, `make update_views` copies the built abstract and
models into `views/`. Each view is rebuilt when the content of its inputs
changes, as the flow's stages are.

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
