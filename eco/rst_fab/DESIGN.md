# rst_fab_n alone during a copy: RTL change for the ECO

The RTL, the bench and the documents hold this change since `e5c9963`, and the design is laid out anew with it.
The patches and the ECO's scripts (`flow/eco.mk`, `signoff/mastic_ilv_rst_fab.toml`) apply and run at `3640fa3`, the last commit that builds them.

The ECO's changes to the specification, the interface and the design review
(rows T1, T2 and T12 to T23) are in `docs.patch` beside this note (a `git diff` of `doc/`), against
release 1.1's documents, which describe the design without the ECO. They are
applied with the ECO, at release 1.2.

The memory side gets a count of the copy requests that the four controllers
have taken and not completed, which only the memory side's reset clears. Its
flag `copy_busy` crosses into clk_fab, and after every fabric reset a wait
flop keeps the migration controller from taking a command or a candidate
until the flag reads 0. The copy engine's epoch bit loses its reset, so that
rst_fab_n leaves it as it is. The specification (Resets, and Completions,
occupancy and the reset handshake) says why, and this note lists what the
patch changes, register by register. The change is written as
`eco/rst_fab/rtl.patch` (commit `662624d`), a patch to `rtl/` that `patch -p1`
applies to a copy, so that the frozen `rtl/` stays as it is. The bench
changes are `eco/rst_fab/tb.patch`, applied to a copy of `tb/` in the same
way. The cell counts under Cells are measured on a synthesis of the patched
RTL.

## ilv_cpl_sync

New inputs on the memory side: `egr_valid[3:0]` (the egress registers'
valid flops, before the port gating with `mc_rst_raw`), `egr_ready[3:0]` and
`egr_copy[3:0]` (`egr_req[k][59]`). New output on the fabric side:
`copy_wait`.

| Register | Bits | Clock | Reset | Next state |
| --- | --- | --- | --- | --- |
| `copy_take` | 4 | clk_mc | `mc_rst`, to 0 | `egr_valid[k] & egr_ready[k] & egr_copy[k]` |
| `copy_held` | 13 | clk_mc | `mc_rst`, to 0 | `copy_held + count(copy_take) - count(copy_done)` |
| `copy_busy` | 1 | clk_mc | `mc_rst`, to 0 | `copy_held != 0`, or any `copy_take`, or any `egr_valid[k] & egr_copy[k]` |
| `u_sync_busy` (`ilv_sync`, WIDTH 1) | 2 | clk_fab | clear on `fab_rst_raw` | two-flop synchronizer of `copy_busy` |
| `copy_wait` | 1 | clk_fab | `fab_rst`, to 1 | 0 once the synchronized `copy_busy` reads 0, else held |

`copy_done[k]` is `cpl_q[k][4] & cpl_q[k][3]`, the copy completions of the
registered completion input. It must not be gated by `mc_stop`. The fabric
reset's handshake drops completions for the Gray counts, but this count has
to see every one of them.

The takes are registered because `egrK_ready` arrives 625 ps into the
1.25 ns clk_mc cycle, and a 13-bit add behind it would not fit. Registering
them keeps the take and the completion of one request one cycle late alike,
as `cpl_q` does. A request still offered in an egress register is covered by
the `egr_valid & egr_copy` term of `copy_busy`, and a take waiting in
`copy_take` by the term of its own, so the flag has no gap between offer,
take and count.

`copy_wait` is set by `fab_rst`, the internal reset, which lasts to the end
of the handshake. `u_sync_busy` is cleared only by `fab_rst_raw` and so has
sampled the flag for several cycles before `fab_rst` can fall.

Thirteen bits keep the count exact whenever the occupancy counts are (fewer
than 256 requests outstanding in each pseudo-channel, 32 x 255 = 8,160).

The count wraps below 0, as design review T19 recommends. The patch adds the
change of the cycle (the takes less the completions, from -4 to +4, as a
4-bit signed value `copy_change`) to `copy_held` modulo 8,192. A copy
completion without a counted take therefore takes the count from 0 to 8,191,
and every later wait lasts until `rst_mc_n`, with `STATUS[4]` at 1. The
specification does not state the wrap yet.

## ilv_migctl

New input `copy_wait`. `cmd_start` and `cand_start` each get `& !copy_wait`.
`cmd_overrun` follows from `cmd_start`, so a second command during the wait
is refused as it is while the controller is busy. No new register.

## ilv_copy

| Register | Change |
| --- | --- |
| `epoch` | no reset: `if (mc_busy && !busy_seen) epoch <= !epoch` in every cycle |
| `busy_seen` | no reset: `busy_seen <= mc_busy` in every cycle |
| `epoch_next` (wire) | `(mc_busy && !busy_seen) ? !epoch : epoch`, without the `rst` term |

`mc_busy` is already forced to 0 while the fabric's raw reset is asserted, so
`busy_seen` follows it and the next memory-side handshake still changes the
epoch once. `scripts/reset_4state.sh` still passes (see Checks): the epoch is
X after power-on in Icarus but reaches no control output without copy
traffic.

If signoff's rtl check objected to a flop without reset, a reset that acts
only when `fab_rst` and `mc_busy` are both 1 (both sides in reset together)
would be the fallback. It gives up one case: a `rst_mc_n` that falls during
the handshake of a `rst_fab_n` can then leave reads whose beats carry the
cleared value. The patch does not use it. As `signoff help function`
describes them, the rtl and equiv checks compare the netlist with the RTL
register by register from matching start states, take an X of the RTL as
either value and do not judge the power-up state, and gatesim starts from
random states and from all ones and judges no output before the reset has
acted. None of them asks for a reset on every flop, and the design already
has many flops without one (the units' own copies of the reset and of
`mc_busy`, and the data registers). `signoff help levels` adds nothing for a
single-level block. The rtl check itself needs the ECO's final netlist and has
not been run.

## ilv_regs

New input `copy_wait`, shown in `STATUS[4]`. The `4'h0` field of `status`
becomes `{3'b000, copy_wait}`. `status_view[4]` is a constant today, so
synthesis removed it and the ECO adds the flop and the read-mux input of bit
4.

## mastic_ilv

Connect `egr_valid`, `egr_ready` and `egr_req[k][59]` to `u_cpl_sync`, and
`copy_wait` from `u_cpl_sync` to `u_migctl` and `u_regs`. No port changes.
The declarations of `egr_valid`, `egr_ready` and `egr_req` move up to those
of `u_cpl_sync`, which now reads them before the egress FIFOs are
instantiated.

## Cells

The patched RTL was synthesized with the project's settings (ORFS synthesis
through `flow/scripts/synth.tcl`, `make synth` with 2 threads) and compared
with the same run on the unpatched RTL of `3e00df1`. The unpatched run gives
the release build's synthesis statistics exactly, module by module. The runs
were

    make synth FLOW_DIR=build/synth_orig RTL_FILES="<rtl/ of 3e00df1>" THREADS=2
    make synth FLOW_DIR=build/synth_patched RTL_FILES="<rtl/ of 3e00df1 with rtl.patch of 662624d>" THREADS=2

The new flops are exactly the 22 of the plan, all DFFHQNx1 as the other
flops, with no new clock gate (220 ICGx1 in both runs) and no flop with an
asynchronous reset. The gates are counted in the patched netlist as the cells
of a module's backward cone that serve only the new flops (or, for the read
path of `STATUS[4]` and the epoch, as the change of that cone).

| Module | Flops | Gates of the change | Module cells, unpatched to patched |
| --- | --- | --- | --- |
| ilv_cpl_sync, memory side | +18 | 190, of which 169 for the 13-bit count | 3,680 to 3,787 (both sides) |
| ilv_cpl_sync, fabric side (`copy_wait`) | +1 | 3 | |
| ilv_sync `u_sync_busy` (new) | +2 | 4 | 0 to 6 |
| ilv_regs | +1 | +1 (read cone of `ahb_hrdata[4]`, 15 to 16) | 4,050 to 4,017 |
| ilv_migctl | 0 | 2 (the gates that read `copy_wait`) | 11,985 to 11,814 |
| ilv_copy | 0 | -6 (cone of `epoch`, `busy_seen` and `arrive_current`, 14 to 8) | 15,878 to 15,737 |
| mastic_ilv (top level) | 0 | 0 | 28 to 28 |
| Total | +22 | about 194 | 93,437 to 92,772 |

The totals of the modules do not measure the patch. ABC maps the rest of a
changed module differently, and modules that the patch does not touch moved
as well (the two ingress lanes by -76 cells each, the tracker by -387, the
occupancy counters by +106), so the design total fell by 665 cells. The
gates of the change are what the ECO adds to the routed database.

The memory side costs far more than the estimate of about 65 gates, because
the project maps adders onto a Kogge-Stone carry network and ABC maps for
the 943 ps clk_fab period even in the clk_mc domain. The whole change is 22
flops and about 194 gates, against 22 flops and about 75 gates in the
estimate. Three other forms of
the count, synthesized with the same settings on `ilv_cpl_sync` alone, gave
183 (the takes and completions added and subtracted as 13-bit values), 188
(a 4-bit add with the upper nine bits moved by one) and 224 gates (a ripple
carry chain), so the patch keeps the plan's form.

The flops are SDFHx1 after scan insertion. The 18 memory-side flops go on
chain 15 (clk_mc) and the four fabric-side flops on a clk_fab chain, so the
ECO restitches both chains.

## Checks of the patched RTL

The first six checks ran on a copy of the repository at `3e00df1` with
`rtl.patch` of `662624d` applied (`patch -p1 --dry-run` and `git apply
--check` apply it cleanly). The others ran on this branch, where `make
eco_sources` applies both patches to copies of `rtl/` and `tb/` under
`build/eco/rst_fab/`. `rtl.patch` has not changed since `662624d`, and the
bench runs of both patches found no fault in it.

| Check | Command | Commit | Result |
| --- | --- | --- | --- |
| Lint | `verilator --lint-only -Wall --top-module mastic_ilv rtl/*.sv models/*.sv` with a stub for the kit's clock gate | `3e00df1` with `662624d` | the same two warnings as the unpatched RTL (`scan_in` and bits of `form_request` unused), none new |
| Elaboration | `yosys`: `read_slang rtl/*.sv models/*.sv --top mastic_ilv; hierarchy -check; proc; check` | `3e00df1` with `662624d` | 0 problems |
| Synthesis | `make synth` as under Cells | `3e00df1` with `662624d` | passes, `check -assert -mapped` included |
| Four-state reset | `scripts/reset_4state.sh --via-yosys`, the project's form | `3e00df1` with `662624d` | RESET4STATE PASS |
| Release bench | `signoff run signoff/mastic_ilv.toml --only design,bench -j 1` | `3e00df1` with `662624d` | design 14 of 14, bench 17 of 17, all 12 runs BENCH PASS |
| Release's `fab_stale`, before the rewrite | the bench binary of that run, `+test=fab_stale +seed=1` | `3e00df1` with `662624d` | BENCH FAIL, as design review T12 expected: `no tracker entry shows region 5078c`, because the `migrate` task expected the entry 24 cycles after `MIG_CMD` while the command waited for the held completions |
| ECO regression | `make eco_bench THREADS=2` | `61c9ffc` | lock, design 14 of 14, bench 17 of 17: all 12 runs BENCH PASS, 44 s of runs on a loaded machine |
| ECO regression with `fab_cand` | `make eco_bench THREADS=2` | `0aea467` | lock, design 14 of 14, bench 17 of 17: all 12 runs BENCH PASS, 33 s of runs |
| ECO bench on the released RTL | the bench check's Verilator command on `rtl/` as released and `tb/` with `tb.patch`, each new test alone with its run's seed | `61c9ffc`, `0aea467` for `fab_cand` | every new test fails, as below |
| Release bench on the patched RTL | the bench check's Verilator command on the patched `rtl/` and `tb/` as released, the 12 runs of `design.json` | `61c9ffc` | 12 of 12 BENCH PASS, and every `bench_*` figure equals the release's in `runs/signoff.csv` |
| More seeds | the binary of the ECO regression: `fab_stale`, `fab_cut`, `resets,fab_stale`, `reset_min` and `reset_cross,fab_beats,fab_epoch` with `+power_on_min`, seeds 21 to 28 | `61c9ffc` | 40 of 40 BENCH PASS |
| Hand mutants | 14 faults in the ECO's logic, in a copy of the patched RTL that a plusarg selects from, each run through the 12 runs until one fails | `61c9ffc`, `0aea467` for `fab_cand` | 13 caught, 1 survives (below) |
| Mutants | `signoff run signoff/mastic_ilv_rst_fab.toml --only mutants -j 2 --out build/signoff/eco_mutants` | `0aea467` | 28 of 30 caught (93.3 %), 20 of 20 in control logic (100 %); survivors 10 and 23, the release's two, which the design review's Surviving mutants section proves to change no output |
| Coverage | `signoff run signoff/mastic_ilv_rst_fab.toml --only coverage -j 2 --out build/signoff/eco_coverage` | `0aea467` | lines 1,809 of 1,817 (99.56 %), branches 588 of 595 (98.82 %); the uncovered points are the release's, none in the ECO's logic |

The new tests on the released RTL, each alone with the bench patch, stop on
these first failures. On the same build the runs `resets`, `reset_min` and
`reset_cross` also fail on the epoch, which the released RTL clears at
`rst_fab_n`.

| Test | First failure on the released RTL |
| --- | --- |
| `fab_stale` | `STATUS[4]` 0 after the sweep with 189 copy requests from before `rst_fab_n` held, and the command taken during the wait |
| `fab_cut` | a copy read taken while a copy write from before `rst_fab_n` is still offered on `egr2` |
| `fab_beats` | a copy read taken while controller 0 holds 16 copy reads from before `rst_fab_n` |
| `fab_epoch` | a copy read of epoch 1 where the reference model expects 0 |
| `reset_cross` | a copy read of epoch 0 where the reference model expects 1 |
| `fab_cand` | the candidate's first copy read taken while controller 0 holds 48 copy requests from before `rst_fab_n` |

Against the release's configuration, run the same way on `64f9948`, whose
`rtl/` and `tb/` are release 1.1's:

| Check | `signoff/mastic_ilv.toml`, release | `signoff/mastic_ilv_rst_fab.toml`, ECO (`0aea467`) |
| --- | --- | --- |
| mutants, all modules | 28 of 30 (93.3 %), survivors 10 and 23 | 28 of 30 (93.3 %), survivors 10 and 23 |
| mutants, control logic | 20 of 20 (100 %) | 20 of 20 (100 %) |
| coverage, lines | 1,790 of 1,798 (99.55 %) | 1,809 of 1,817 (99.56 %) |
| coverage, branches | 587 of 594 (98.82 %) | 588 of 595 (98.82 %) |

The release's figures equal those of backend-17's record. The ECO adds 19
lines and one branch, all covered.

## Mutants of the ECO's logic

The mutants check draws from each expression's text, and on `0aea467` its
draw over the patched RTL is the release's, with the same verdicts, so no
mutant of it lands in the ECO's logic. The faults below were therefore put
into the patched RTL by hand, in a scratch copy outside the repository.

| Fault | First failure |
| --- | --- |
| `copy_busy` without the term of the take registers | `fab_cut`: `STATUS[4]` 0 with the cut write held by controller 2 |
| `copy_busy` without the term of the offered requests | `fab_cut`: `STATUS[4]` 0 with the cut write offered on `egr2` |
| `copy_busy` without the term of the count | `fab_stale`: `STATUS[4]` 0 with 139 copy requests held |
| `copy_done` gated by `mc_stop` | `resets`: the wait still shown 117 cycles after the last held completion |
| takes counted without `egr_ready` | `fab_stale`: the wait still shown 15 cycles after the last held completion |
| completions of controller 3 not counted | `resets`: the wait still shown 117 cycles after the last held completion |
| the change added without its sign | `resets`: the wait still shown 117 cycles after the last held completion |
| the count kept to 8 bits | survives all 12 runs |
| `copy_wait` set by `fab_rst_raw` instead of `fab_rst` | `fab_stale`: `STATUS[4]` 0 after the sweep |
| `u_sync_busy` cleared by `fab_rst` instead of `fab_rst_raw` | `fab_stale`: `STATUS[4]` 0 after the sweep |
| `STATUS[4]` tied to 0 | `fab_stale`: `STATUS[4]` 0 after the sweep |
| `cmd_start` without `!copy_wait` | `fab_stale`: the command taken during the wait |
| `cand_start` without `!copy_wait` | `fab_cand`; it survived all 12 runs of `61c9ffc`, which had no candidate during a wait |
| the epoch reset by `rst` again, as released | `resets`: a copy read of epoch 0 where 1 is expected |

The 8-bit count survives because its upper bits matter only with more than
255 copy requests held, and the controller model takes at most 48 requests
a controller, 192 in all. No test reaches that, which is the gap that
design review T18 lists.

## Throughput

The workload run prints both goal figures to two decimals, and the limits
of the specification bound them as goals: `bench_requests_per_cycle` at
least 2.0 and `bench_copy_beats_per_cycle` at least 1.0. The goals check
itself needs the layout's area and was not run. The release's figures are
backend-17's, as its record and `runs/signoff.csv` give them.

| Figure | Release | Patched RTL, release bench (`61c9ffc`) | Patched RTL, ECO bench (`0aea467`) |
| --- | --- | --- | --- |
| `bench_requests_per_cycle` | 2.00 | 2.00 | 2.00 |
| `bench_copy_beats_per_cycle` | 1.00 | 1.00 | 1.00 |
| `bench_cycles` (workload run) | 235,620 | 235,620 | 235,598 |
| `bench_copy_writes_16_destinations_pace4` (order run) | 191 | 191 | 134 |
| `bench_t6_close_starts` (order run) | 1 | 1 | 0 |

With the release bench the patched RTL repeats the release's workload cycle
for cycle. The ECO bench reads `STATUS` before each migration, as software
waits for `STATUS[4]`, and the few cycles that this adds move the random
traffic that follows. That alone changes the order run's two figures, which
the bench reports and bounds only loosely (32 to 288 copy writes). A
record of the ECO must therefore expect them to move against
`runs/signoff.csv`.

## Open

- The crossings check of the new flag: its `[[crossing]]` entry is in the
  ECO's signoff configuration (commit `64f9948`), with the release's
  entries, but the check needs the ECO's netlist. The constraints need
  nothing new, since the clock-wide `set_max_delay` and `set_false_path
  -hold` between clk_mc and clk_fab cover the path.
- gatesim, equiv, rtl and structure, which need the ECO's netlists. The
  ECO's configuration does not yet repeat the release's `[[allow]]`,
  `[files]` and `[[mode]]` entries that those checks read.
- The count's width above 255 held copy requests (design review T18), and
  the wrap below 0, which the specification does not state (T19).
- Directed cases that the plan named and the bench does not run: a
  `MIG_CMD` in the first cycle after the sweep (T17), the last completion
  at each of eight `clk_fab` phases (T20), and `rst_mc_n` at odd cycles of
  the fabric's handshake with a read held (T15).
