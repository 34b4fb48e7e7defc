# rst_fab_n alone during a copy: RTL change for the ECO

The memory side gets a count of the copy requests that the four controllers
have taken and not completed, which only the memory side's reset clears. Its
flag `copy_busy` crosses into clk_fab, and after every fabric reset a wait
flop keeps the migration controller from taking a command or a candidate
until the flag reads 0. The copy engine's epoch bit loses its reset, so that
rst_fab_n leaves it as it is. The specification (Resets, and Completions,
occupancy and the reset handshake) says why, and this note lists what the
patch must change. None of it is written or synthesized yet, and the cell
counts are estimates from the RTL.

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
epoch once. `scripts/reset_4state.sh` must still pass: the epoch is X
after power-on in Icarus but reaches no control output without copy
traffic. If signoff's rtl check objects to a flop without reset, a reset
that acts only when `fab_rst` and `mc_busy` are both 1 (both sides in reset
together) is the fallback. It gives up one case: a `rst_mc_n` that falls
during the handshake of a `rst_fab_n` can then leave reads whose beats carry
the cleared value.

## ilv_regs

New input `copy_wait`, shown in `STATUS[4]`. The `4'h0` field of `status`
becomes `{3'b000, copy_wait}`. `status_view[4]` is a constant today, so
synthesis removed it and the ECO adds the flop and the read-mux input of bit
4.

## mastic_ilv

Connect `egr_valid`, `egr_ready` and `egr_req[k][59]` to `u_cpl_sync`, and
`copy_wait` from `u_cpl_sync` to `u_migctl` and `u_regs`. No port changes.

## Cells

| Module | Flops | Gates | Where |
| --- | --- | --- | --- |
| ilv_cpl_sync, memory side | 18 | about 65 (4 take gates, two 4-input counts and their difference, a 13-bit adder, reset gates, the flag's OR tree) | clk_mc strip at the south edge, beside the completion registers |
| ilv_cpl_sync, fabric side | 3 | 3 | beside the handshake flops |
| ilv_migctl | 0 | 2 | migration controller |
| ilv_regs | 1 | 3 | register unit, west |
| ilv_copy | 0 | about -2 (reset gates removed) | copy engine |
| Total | 22 | about 75 | |

The flops are SDFHx1 after scan insertion. The 18 memory-side flops go on
chain 15 (clk_mc) and the four fabric-side flops on a clk_fab chain, so the
ECO restitches both chains.

## Also in the patch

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
