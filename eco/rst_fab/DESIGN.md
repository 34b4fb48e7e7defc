# rst_fab_n alone during a copy: RTL change for the ECO

The memory side gets a count of the copy requests that the four controllers
have taken and not completed, which only the memory side's reset clears. Its
flag `copy_busy` crosses into clk_fab, and after every fabric reset a wait
flop keeps the migration controller from taking a command or a candidate
until the flag reads 0. The copy engine's epoch bit loses its reset, so that
rst_fab_n leaves it as it is. The specification (Resets, and Completions,
occupancy and the reset handshake) says why, and this note lists what the
patch changes, register by register. The change is written as
`eco/rst_fab/rtl.patch` (commit `662624d`), a patch to `rtl/` that `patch -p1`
applies to a copy, so that the frozen `rtl/` stays as it is. The cell counts
under Cells are measured on a synthesis of the patched RTL.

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

Each check ran on a copy of the repository at `3e00df1` with `rtl.patch` of
`662624d` applied (`patch -p1 --dry-run` and `git apply --check` apply it
cleanly).

| Check | Command | Result |
| --- | --- | --- |
| Lint | `verilator --lint-only -Wall --top-module mastic_ilv rtl/*.sv models/*.sv` with a stub for the kit's clock gate | the same two warnings as the unpatched RTL (`scan_in` and bits of `form_request` unused), none new |
| Elaboration | `yosys`: `read_slang rtl/*.sv models/*.sv --top mastic_ilv; hierarchy -check; proc; check` | 0 problems |
| Synthesis | `make synth` as under Cells | passes, `check -assert -mapped` included |
| Four-state reset | `scripts/reset_4state.sh --via-yosys`, the project's form | RESET4STATE PASS |
| design and bench | `signoff run signoff/mastic_ilv.toml --only design,bench -j 1` | design 14 of 14, bench 17 of 17, all 12 runs BENCH PASS |
| fab_stale | the bench binary of that run, `+test=fab_stale +seed=1` | BENCH FAIL, as design review T12 expects: `no tracker entry shows region 5078c`, because the `migrate` task expects the entry 24 cycles after `MIG_CMD` while the command waits for the held completions |

`scripts/reset_4state.sh` without `--via-yosys` (the RTL read by Icarus
directly) does not compile on the unpatched RTL either, and the patch adds
one more line that Icarus cannot index (`copy_done`). The STATUS poller of
the bench flags bit 4 as an unlisted bit (design review T23), but none of its
reads in the 12 runs found the bit at 1. Not run: gatesim, equiv,
rtl, structure and crossings, which need the ECO's netlists, and mutants and
coverage, which wait for the bench changes below.

## Also in the patch

These parts are not in `rtl.patch` and are still to be written.

- signoff: a `[[crossing]]` for `u_cpl_sync.copy_busy` into
  `u_cpl_sync.u_sync_busy.stage` (synchroniser). The constraints need
  nothing new, since the clock-wide `set_max_delay` and `set_false_path
  -hold` between clk_mc and clk_fab cover the path.
- Bench: `fab_stale` releases controller 0's completions only after it has
  seen the command held and `STATUS[4]` at 1, then checks that chunk 0
  starts after the release and that `d` never passes the completions
  returned, and it joins the regression. A second run cuts a `cpwr` burst
  with `rst_fab_n` alone and checks that the wait ends once the controller
  model completes the write. The controller model returns no `cprd` beats
  for reads held across `rst_fab_n`, so the `cprd` part of T1 (model
  configurations fabbeats and fabepoch) needs the model to deliver them
  before it can be tested.
