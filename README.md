# Mastic-ILV

Mastic-ILV is the address interleaver and channel rebalancer of one HBM3
stack. It takes two NoC request streams, hashes each address onto one of 32
pseudo-channels, lets a remap table move hot 2 MB regions to other
pseudo-channels, and hands every request to one of four channel controllers
through a two-clock FIFO. A copy engine moves a region's data while requests
keep flowing, and a conflict tracker keeps each request on the right side of
the copy. The block is one flat level, `mastic_ilv`, in the ASAP7 kit, with
nine SRAM macros, `clk_fab` at 1.06 GHz and `clk_mc` at 800 MHz.

![Global-routed layout of backend-3, cells coloured by unit](runs/backend-3/global_route.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the design
review in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off. `make signoff` has not yet run to its end:
in run backend-3 it went through synthesis, floorplan, placement, the clock
trees, scan stitching, repair in both modes and global routing with repair,
and detailed routing had 525 markers left after 17 iterations, almost all
RECTONLY on M4 and M5, when it was stopped. A rerun of the router's first
iteration showed that every RECTONLY marker came with the double width of
the clock trunk rule, which is now double spacing only. There is no final
database, GDS or `signoff run` verdict on a layout yet.

**RTL freeze.** The RTL is frozen at commit `6af65cb`. A change to `rtl/`
from here on needs a reason from a report, a review finding or a failing
test, given in its commit message.

Figures come from run backend-3 (`make signoff` in a clone, scripts of
`476b43f`, RTL of `6af65cb`) unless the row says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 88,266 at synthesis | backend-3, `476b43f` |
| Tracker entries | 16 to 48 | 16 | chosen for the cell count, trial-place-1 |
| Standard-cell area at floorplan | | 12,500 um2 with scan flops and taps | backend-3, `476b43f` |
| Utilization (floorplan definition) | 52% | 52.7% | backend-3, `476b43f` |
| Core and die | aspect at most 1.3 | core 207.036 x 161.190 um (1.284), die 211.356 x 165.510 um | backend-3, `476b43f` |
| Macro area | | 7,559.7 um2 (nine macros) | backend-3, `476b43f` |
| Setup, SS, placed | met | WNS 0.0 ps | backend-3, `476b43f` |
| Setup, SS, global route after repair | met | WNS +0.2 ps | backend-3, `476b43f` |
| Hold, global route after repair | met | +26.4 ps SS, +10.0 ps FF | backend-3, `476b43f` |
| Insertion delay | 350 ps at every corner | 325.4 ps (SS, clk_fab) | backend-3 tree, `476b43f` |
| Skew within a domain | 80 ps | 75.6 ps (SS, clk_fab) | backend-3 tree, `476b43f` |
| Mean insertion difference | 30 ps | 15.8 ps (FF) | backend-3 tree, `476b43f` |
| Clock-pin slew at TT | 60 ps (signoff) | 114 ps at one register; 51 ps with the fix of `9932e5b`, tree stage alone | backend-3 tree; tree-1 |
| SLVT share | at most 25% | 2.81% | backend-3 global route, `476b43f` |
| Hold-cell share | under 8% | not measured (stopped, see `signoff/pending`) | |
| Detailed routing | no marker | 525 markers after 17 iterations, stopped | backend-3, `476b43f` |
| Requests per cycle (workload) | 2.00 | 1.98 | bench `test=workload`, `6af65cb` |
| Copy beats per cycle (workload) | 1.00 | 0.93 | bench `test=workload`, `6af65cb` |
| Coverage | 90% of lines and branches | 99.82% of lines, 98.96% of branches | `make ci` in a clean clone, `9932e5b` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make ci` in a clean clone, `9932e5b` |
| Hold at TT, routed; IR drop; DRC; LVS | met | not run | |

A check run on the backend-3 placement with the latest tree and hold-cell
scripts read -67.6 ps of setup at global route after repair, against +0.2 ps
in backend-3 itself; the cause is not yet analyzed (run record backend-3).

Closed: the specification's ports, clocks and memories, the Murphi models
(`make model`), the floorplan targets checked by `scripts/check_floorplan.tcl`,
the early sign-off checks of the constraints on the placed database,
coverage, the mutant bars, the clock-domain crossings (signoff's crossings
check with the listed schemes passes on a floorplan database of the RTL of
`6af65cb`, synthesized before `-nofsm`), and timing at global route.

Open: the two throughput goals, detailed routing and everything after it
(ECO, fill, GDS, final netlist), and every sign-off check that needs a
routed layout. `signoff/pending` lists each open item with its figure.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, the bench through `signoff run --only
lock,design,bench`, the mutants, coverage, the four-state reset simulation,
synthesis, floorplan and placement, `signoff run --early` on the placed
database, and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | the whole flow to GDS, then every check of `signoff run signoff/mastic_ilv.toml` and the project's own scripts (`scripts/signoff.sh`); `RECORD=1` records the run's figures in `runs/signoff.csv` |
| `make place` | synthesis, floorplan, power grid, scan flops, placement, layout picture |
| `make route`, `make eco`, `make final` | the back end in stages, each rerun when the content of its inputs changes |
| `make bench`, `make mutants`, `make coverage` | the bench on the RTL, the mutants and coverage through `signoff` |
| `make model` | the two Murphi models (needs the Debian package `rumur`) |
| `make early` | `signoff run --early` on the placed database |

The project's own scripts, each failing on a miss and when it cannot run:

| Script | Checks |
|---|---|
| `scripts/hold_tt.tcl` | hold at TT in `func` and `shift` on the extracted layout |
| `scripts/clock_tree.tcl` | skew, insertion delay and clock-pin slew of each domain at SS, TT and FF, and the two trees' mean insertion difference |
| `scripts/hold_share.tcl` | hold-cell area as a share of standard-cell area |
| `scripts/slvt_share.tcl` | share of SLVT cells |
| `scripts/check_floorplan.tcl` | utilization as the plan defines it, outline, macro and port placement, scan flops |
| `scripts/m7_reservation.tcl` | no block shape on a reserved M7 track of the routed layout |
| `scripts/scan_shift.sh` | a pattern through every scan chain of the final netlist |
| `scripts/reset_4state.sh` | no control output unknown after reset, in a four-state simulation |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/mastic_ilv.toml` signs the block
off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and, for the models, rumur.
