# rst_fab_n alone during a copy: layout ECO

The RTL, the bench and the documents hold this change since `e5c9963`, and the design is laid out anew with it.
The patches and the ECO's scripts (`flow/eco.mk`, `signoff/mastic_ilv_rst_fab.toml`) apply and run at `3640fa3`, the last commit that builds them.

The RTL change (the design note of this ECO) goes into a routed final database
as a functional ECO: the patched RTL is synthesized again, the registers whose
next state changed or that are new are found register by register, and their
fan-in cones are copied from the new netlist into the database. Start cells stay
where they are. Release 1.1's final database is the real start; it is not built
yet, so everything below was developed and run on a copy of backend-18's final
database (`build/r18_start/6_final.odb`, copied from the r18 build's
`flow/6_final.odb`, with signoff's parasitics of that build and its scan chain
list), which has the same RTL and nearly the same layout.

## Steps

`make eco_rst_fab` runs them; each writes its database or file under
`build/eco_rst_fab/` with a checksum of its inputs by content, as the flow's
stages do.

| Step | Script | What it does |
| --- | --- | --- |
| eco_sources | Makefile | patched copy of `rtl/` and `tb/` |
| eco_synth | flow's synthesis rule | the patched RTL through the project's ORFS synthesis, same configuration and don't-use list, into `synth/` |
| eco_netlist | `eco_netlist.tcl`, `scan.tcl` | synthesis buffers removed as the floorplan removes them, flops swapped for scan flops by the flow's own scan script |
| eco_1_cone | `eco_cones.py` | changed and new registers, and the patch |
| eco_2_edit | `eco_edit.tcl` | cones in, dead gates out, placement around locked start cells, clock leaves, scan chains, delay cells on new paths, incremental global route |
| eco_3_route | `eco_route.tcl` | detailed route |
| extraction, flavour swaps, fill | the flow's `extract.tcl`, `eco_repair.tcl`, `final.tcl` | |

## Finding the change

Both netlists are simulated with random words from their cut points: registers
(by name, without the synthesis suffix), input ports with `scan_en` and
`test_mode` at 0, and macro outputs. A quarter of the words are uniform, a
quarter biased towards 0, a quarter towards 1, and a quarter uniform again, 4,096
bits in all. A register's next state is its data input under its clock gate's
enable. Registers whose next state differs, new registers, and output ports or
macro inputs whose signature differs are the patch's endpoints.

Each endpoint's cone is copied from the patched netlist backwards until a net
whose signature, or its complement, equals that of a net in the start database
with the same support (the same cut points); that net is reused, through an
inverter for a complement. Signatures with fewer than 64 ones or zeros are never
matched, since a wide comparator reads the same in every random word. The
signatures are a filter, not a proof: signoff's equiv check proves the result
against the patched synthesis.

On the r18 copy (`make build/eco_rst_fab/eco_1_cone.patch`, commit of this
note, 4 threads):

| Item | Count |
| --- | --- |
| registers, patched and start | 15,756 and 15,734 |
| new registers | 22 (18 on clk_mc, 4 on clk_fab) |
| registers with a changed data input | 29 (20 bits of `u_migctl/work_count`, `u_copy` epoch, `busy_seen`, `arrive_current`, five other `u_migctl` registers, `u_sampler/cand_valid`) |
| registers with a changed clock enable | 50, behind two clock gates of `u_migctl`, whose enables are rewired |
| other endpoints | `ahb_hrdata[4]` |
| cone | 22 registers and 257 gates (9 of them inverters for reused complements), 279 new nets |
| start nets reused | 110, and 9 more through an inverter |
| start cells left without a load | 57 |

## Registers copied for the equivalence check

Signoff's equiv check compares the final netlist with the patched synthesis
register by register. On the first edited database of the r18 copy it proved
every register but the copy engine's bank-group parity registers
`u_copy/slot_bg[0..7]`, whose next state it left undecided: 8 at patience 4,
3 at patience 12 and the same 3 at patience 48. Each is the parity of 28 address
bits under a 28-bit mask, and ABC mapped the XOR trees of the start's synthesis
and of the patched one differently, since the patch changed `ilv_copy`. Their
function is unchanged (same signature and support in both netlists), so the
cone finder would leave them alone.

`ECO_STRUCTURAL` (flow Makefile of the ECO) names them, and their cones are
copied whole from the patched synthesis, reusing only start nets of at most two
cut points (the masked address bits). With that, equiv and frozen passed on the
edited database (`signoff run` with a scratch copy of the ECO's configuration
whose `files.odb` is `eco_2_edit.odb`, `--only equiv,frozen -j 2`, patience 4).
The copy costs 282 cells (216 XNOR2 and 66 inverters for start nets of the
other polarity) and sweeps the start's 216 XNOR2 of the same trees.

| Item | Cone without the parity registers | With them |
| --- | --- | --- |
| gates | 257 | 539 |
| start nets reused | 110, 9 through an inverter | 268, 75 through an inverter |
| start cells swept | 57 | 273 |

## Goals

Set from the cone above before the first edit ran:

- cells_added at most 301: the cone's 279 cells (22 registers and 257 gates), and
  at most one delay cell for each new register (22). The flow needed 1,668 delay
  cells for 15,730 flops, about one for nine.
- cells_removed at most 57: the start cells that the rewired inputs leave without
  a load, counted on the start netlist with the patch's new loads.
- cells_moved 0: every start cell is locked while the new cells are legalized.
- nets_rerouted at most 538: the 279 new nets, the 139 start nets that the
  patch gives a new load, the 32 nets that lose a rewired input, and for each of
  the 22 new registers its clock leaf, its scan enable net, the scan net that it
  splits, and one net for a delay cell (4 x 22 = 88).

The goals were set before the parity registers were added to the patch and are
left as they were: with them the patch adds 561 cells and sweeps 273, over the
bounds of 301 and 57, and the goals check fails on those two figures. The cone
with the parity registers would give 22 + 539 + 22 = 583 added, 273 removed and
561 + 268 + 40 + 88 = 957 nets rerouted.

## Run on the backend-18 copy

Commands, from the ECO's branch at the commits named, with 4 threads under
`nice -n 10` beside two 14-thread routing runs:

    make eco_rst_fab THREADS=4 ECO_START=build/r18_start/6_final.odb \
      ECO_SPEF_DIR=build/r18_start/parasitics ECO_CHAINS=build/r18_start/4_2_stitch.chains.txt

- Synthesis: the patched netlist at 4 threads equals, apart from the `src`
  attributes' paths, the one made at 2 threads for the design note (ORFS passes
  the thread count only to OpenROAD, not to Yosys). 92,772 cells, as there.
- Scan netlist: 10,765 synthesis buffers removed, 15,752 flops swapped, 188
  clock gates moved to `scan_en`, as the flow's own scripts do.
- Edit (`b9b7691`): 561 cells and 561 nets of the cone, 40 inputs rewired (29
  register data inputs, 8 parity registers, 2 clock gate enables, the port
  buffer of `ahb_hrdata[4]`), 273 cells swept, as the cone finder counted. The
  22 new registers went on ungated leaves within 2.7 to 40 um of their driver,
  18 on chain 15 (now 678 flops) and one each on chains 3, 6, 9 and 12, which
  held 1,004 and now hold 1,005, the longest allowed. 10 delay cells went ahead
  of six rewired or new register inputs whose hold, on the start's parasitics
  with none on the new nets, was under the flow's 10 ps margin (worst -9.6 ps
  at `u_cpl_sync/copy_take[3]`). 972 nets lost their wires for the router.
- Checks on the edited database, before routing (a scratch copy of the ECO's
  configuration whose `files.odb` is `eco_2_edit.odb`): equiv and frozen pass;
  crossings pass, with the new synchronizer; structure failed only on the
  release's unread inputs and constant output, now listed.
- Route: the first run stopped 17 minutes into the router's first pass with
  DRT-1231 on `u_migctl/list_frame[743]/SE`, a flop among start cells whose net
  the edit had not touched. Running pin access first changed nothing (same
  stop, same pin); with that net's wire destroyed the route went past it.
- Figures of signoff's frozen check on the edited database (`b9b7691`, the
  scratch configuration above, `--only equiv,frozen -j 2`): cells_added 571,
  cells_removed 273, cells_resized 0, cells_moved 0, nets_rerouted 684, against
  the goals of 301, 57, 0 and 538. Only cells_moved meets its goal; the other
  three are over because of the parity registers' cones (see Goals).
- The second route (`b282b2d`) passed the stop and ended its first pass with
  3,211 markers, against 44,935 in backend-18's full route of the same layout.
  Each of its later passes takes about 25 minutes at 4 threads, and the
  release's route needed ten passes to reach 0, so the route, extraction,
  flavour swaps, fill, the final figures, the views and the frozen and equiv
  checks of the final database had not run when this note was written.
  Timing after the ECO is therefore not known yet. At the start, on signoff's
  parasitics of backend-18 in the edit step's session: setup +0.5 ps at SS and
  +182.4 ps at FF, hold +15.1 ps at SS and -1.9 ps at FF (backend-18's known
  SRAM input, which the ECO does not touch), in func.

## Run on the backend-19 copy

Commands, from the ECO's branch at the merge of the layout scripts (`7e38912`),
with 8 threads under `nice -n 19` beside a 14-thread run of the flow:

    make eco_rst_fab THREADS=8 ECO_START=build/r19_start/6_final.odb \
      ECO_SPEF_DIR=build/r19_start/parasitics ECO_CHAINS=build/r19_start/4_2_stitch.chains.txt

`build/r19_start` holds backend-19's final database, signoff's parasitics of
it and its chain list. Every step ran to the end, the stream-out and the
figures included.

- Cone and edit: the same patch as on the backend-18 copy (22 registers, 539
  gates, 268 start nets reused, 75 through an inverter, 273 cells swept), 571
  cells added, 10 delay cells on new paths, 971 nets to route.
- Route: the first run stopped in its third pass with DRT-1231 on
  `u_tracker/write_count[36]/SI`, a start flop that the edit had not touched;
  the second, with that net routed anew, ended at 0 markers after five passes
  (3,208, 496, 393, 37, 0), about 30 minutes.
- Extraction: the SPEF lines of the two flops of the new synchronizer
  `u_cpl_sync/u_sync_busy` were dropped when the repair step read them
  (STA-1650, 68 a corner), since the start has no module instance of that
  name and OpenSTA finds a SPEF pin by walking the module instances.
  `8858bc8` makes an empty module instance for such a level; the same SPEF
  then reads with none dropped.
- Timing after the route, with only flavour swaps in the repair step: func SS
  setup -255.5 ps before the swaps and -115.4 ps after (total -115.4 ps), at
  `ahb_hrdata[4]`, func FF hold -3.2 ps on 2 endpoints, shift setup met, shift
  FF hold -3.2 ps. The `ahb_hrdata[4]` path runs from the new register
  `u_regs/status_view[4]` (QN 210 ps of slew on 16.4 fF) through four new
  gates placed at x = 51.6, 18.9, 41.0 and 19.7 um to the port buffer at
  x = 3.7 um: the first places, means of each cell's neighbours, follow the
  read multiplexer's select nets, which span the die. The ECO needs placement
  that follows the path from register to port, and sizing or a buffer where
  the change reaches, before its repair can meet setup.
- Figures (`eco_figures.txt`): 571 cells added, 273 removed, 270 resized,
  0 moved, 1,890 nets rerouted, 1,161 fill cells changed, 0 router markers.
  The router rerouted 1,890 nets against the 684 that the edit had unrouted or
  changed: it moved neighbours of the new wires to clear its markers. That
  figure is over both the goal of 538 and the 957 that the cone with the
  parity registers would give.

Not run on this copy: the ECO's views, `make eco_signoff` (its checks and
the own scripts on the ECO's database), and any change to the goals.
