# Mastic-ILV

Mastic-ILV is the address interleaver and channel rebalancer of one HBM3
stack. It takes two NoC request streams, hashes each address onto one of 32
pseudo-channels, lets a remap table move hot 2 MB regions to other
pseudo-channels, and hands every request to one of four channel controllers
through a two-clock FIFO. A copy engine moves a region's data while requests
keep flowing, and a conflict tracker keeps each request on the right side of
the copy. The block is one flat level, `mastic_ilv`, in the ASAP7 kit, with
nine SRAM macros, `clk_fab` at 1.06 GHz and `clk_mc` at 800 MHz.

![Final layout of backend-11, cells coloured by unit](runs/backend-11/final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the design
review in [doc/design_review.rst](doc/design_review.rst). What the chip needs
to place the block is in [doc/integration.rst](doc/integration.rst), hold on
the final layout in [doc/hold_report.rst](doc/hold_report.rst), and the draft
release note in [doc/release_notes.rst](doc/release_notes.rst).

## Status

The block is not signed off, and release 1.0 has not been made. The last
complete `make signoff` is run backend-11, at commit `90e59c6`, from a fresh
clone with an empty build folder and 14 threads: synthesis, floorplan,
placement, the clock trees and the scan clock, scan stitching, repair in both
modes, global routing and its shift-mode hold stage, detailed routing (no
router marker left, in 10 iterations), the ECO, fill, GDS, the final netlist
and the hand-off views, then every `signoff run` check in both modes and the
project's own scripts. Its verdict is `SIGNOFF FAIL`: 24 checks pass, among
them both throughput goals, rtl, equiv, power, ir, drc, lvs and routing;
`slack` is open on its pending row; `gatesim` and `rebuilt` fail, and `clocks`
and `electrical` failed only because their rows in `signoff/pending` had
nothing left under them (run record [runs/backend-11](runs/backend-11/record.rst)).

What made the difference since backend-6 (`a8621b1`): the conflict tracker
held in one block east of the second remap table during global placement;
clock tree buffers at every level moved to their sinks, or given a sibling,
where a remap table, copy buffer or the sampler stood between them; the
shift-mode hold repair at global route kept off the functional ports (these
three judged first at global route, [backend-trial-2](runs/backend-trial-2/record.rst)
and [backend-trial-3](runs/backend-trial-3/record.rst)); and the supply grid
rebuilt under the top's M8 rows (checked first with `signoff run --only
power,ir` on backend-6's database).

Since backend-11 the flow has one change that has not been through a
complete run: setup repair at global route aims at +30 ps instead of 0,
for the difference between the global route's estimate and the extracted
layout (trial C of backend-trial-3: +15.3 ps at SS after the repair against
+0.2 ps, hold unchanged). The committed views will differ from the next
run's wherever this moves the layout.

**RTL freeze.** The RTL was frozen at commit `6af65cb`. Since then it has
changed only with a reason from a report, a review or a failing test, given
in each commit: the lane routing and side buffer and the copy engine's hold
pool (the two throughput goals), the constant request and way bits (the rtl
check), the pool's flag order (the coverage run), and the tracker select's
width (the rtl check).

Figures come from run backend-11 (`make signoff RECORD=1` in a clone, commit
`90e59c6`) unless the row says otherwise. Timing is signoff's, on the
extracted final layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 93,171 at synthesis (15,733 flops), 101,457 placed at the end | backend-11, `90e59c6` |
| Tracker entries | 16 to 48 | 16 | chosen for the cell count, trial-place-1 |
| Standard-cell area | | 14,475 um2 routed | backend-11, `90e59c6` |
| Utilization (floorplan definition) | 52% | 56.5% at the outline fixed at RTL freeze | backend-11, `90e59c6` |
| Core and die | aspect at most 1.3, die at most 34,982 um2 | core 207.036 x 161.190 um (1.284), die 211.356 x 165.510 um (34,981.5 um2) | backend-11, `90e59c6` |
| Macro area | | 7,559.7 um2 (nine macros) | backend-11, `90e59c6` |
| Setup, every mode and corner | met | -19.2 ps at SS in func (6 of 32,866 endpoints, 75.1 ps in all); met in every other mode and corner | backend-11, `90e59c6` |
| Hold, every mode and corner | met | met: +2.8 ps worst (FF, both modes) | backend-11, `90e59c6` |
| Hold at TT, both modes | met | +5.0 ps func, +5.0 ps shift | backend-11, `90e59c6` |
| Insertion delay | 350 ps at every corner | 318.2 ps (SS, clk_fab); clk_mc 302.5 ps; shift 369.7 ps from scan_clk at SS (TT 296.1, FF 260.6) | backend-11, `90e59c6` |
| Skew within a domain | 80 ps | 84.2 ps at SS (clk_fab and shift), 70.0 at TT, 66.2 at FF; clk_mc 57.4 ps | backend-11, `90e59c6` |
| Mean insertion difference | 30 ps | 1.2 ps (SS), 12.9 ps (FF) | backend-11, `90e59c6` |
| Clock-pin slew | 60 ps (signoff) | 48.7 ps at TT | backend-11, `90e59c6` |
| Port skew | 5% of the period (signoff) | 37.7 ps against 47.2 (clk_fab, SS) | backend-11, `90e59c6` |
| Hold-cell share | under 8% | 1.70% (2,416 cells) | backend-11, `90e59c6` |
| SLVT share | at most 25% | 3.33% | backend-11, `90e59c6` |
| M7 reservation | no shape on a reserved track | 0 of 11,508 M7 boxes | backend-11, `90e59c6` |
| Detailed routing, DRC, LVS | no marker | router 0; signoff routing, drc and lvs pass | backend-11, `90e59c6` |
| Slew, capacitance | Liberty limits | no pin over, every mode and corner | backend-11, `90e59c6` |
| Gate-level simulation | pass | synthesized netlist passes; final netlist fails from one of four start states (see below) | backend-11, `90e59c6` |
| Power | | 79.3 mW in the workload | backend-11, `90e59c6` |
| IR drop | within 1.5% per rail | VDD 0.78%, VSS 1.19% | backend-11, `90e59c6` |
| Final netlist against the RTL | proved | rtl passes; 22 of 49,254 points rest on random cycles | backend-11, `90e59c6` |
| Scan shift, four-state reset | pass | every chain shifts, 0 wrong bits; reset simulation passes | backend-11, `90e59c6` |
| Requests per cycle (workload) | 2.00 | 2.00 (2.000) | backend-11 (bench on the RTL) |
| Copy beats per cycle (workload) | 1.00 | 1.00 (0.996) | backend-11 (bench on the RTL) |
| Coverage | 90% of lines and branches | 99.55% of lines, 98.82% of branches | backend-11 (signoff) |
| Mutants caught | 26 of 30, 14 of 20 in control | 93.3%, 100% in control | backend-11 (signoff) |

Closed: both throughput goals, hold in every mode and corner (TT too), the
clock-pin slew and port skew, the electrical limits, IR drop, the rtl check
and equivalence, power, the M7 reservation, routing, DRC and LVS, the
hold-cell and SLVT shares, the clk_mc tree and the trees' mean difference,
the abstract check, coverage and the mutant bars, the four-state reset and
the scan shift.

Open, each in `signoff/pending` with its figure and cause:

- Setup at SS in func: -19.2 ps at 6 endpoints, from a lane between the remap
  tables to the tracker east of the second table; the extracted routed layout
  reads about 55 ps worse than the global route's estimate at its repair.
- Gate-level simulation of the final netlist: all 12 tests fail from the
  seed1 start state, once each at t=4 ns, with `ahb_hresp` 1 outside a data
  phase at the bench's first AHB check; they pass from the other three start
  states, and the synthesized netlist passes from all four. Read from the RTL
  and not yet confirmed in simulation: the never-reset error front end of
  the register unit answers ERROR for a start state that looks like a wait
  cut by the reset, before the reset synchronizer has asserted.
- The clk_fab tree's skew at SS (84.2 ps against 80) and, in shift, skew and
  insertion from the `scan_clk` port at SS (84.2 and 369.7 ps against 80 and
  350), since `scan_clk` enters at the west edge far from the clock muxes.
- Utilization at the frozen outline (56.5%) after the throughput changes.

The committed views (`views/`) and the generated tables of
`doc/integration.rst` and `doc/hold_report.rst` are backend-11's. `rebuilt`
compared backend-6's views in that run, so it failed there; the next
complete run compares these.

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
those of backend-11's final database.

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
