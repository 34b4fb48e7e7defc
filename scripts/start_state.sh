#!/bin/bash
# Start-state check: the bench's AHB test from a forced start-up state of the error front end (Verilator, RTL).
# Usage:
#   scripts/start_state.sh              the RTL as written
#   scripts/start_state.sh REGS_FILE    with another copy of ilv_regs.sv in its place
# START_STATE_OUT=DIR holds the build and the log (default build/tb/start_state).
# Exit 0 only when the bench ran to the end and printed BENCH PASS.
set -u
cd "$(dirname "$0")/.."
out=${START_STATE_OUT:-build/tb/start_state}
rm -rf "$out"
mkdir -p "$out"
regs=${1:-rtl/ilv_regs.sv}

# behavioural clock gate in place of the kit's cell
cat > "$out/icg.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

sources=()
for file in rtl/*.sv; do
  if [ "$file" = rtl/ilv_regs.sv ]; then sources+=("$regs"); else sources+=("$file"); fi
done
defines=()
if grep -q blocked_before "$regs"; then defines+=(-DSTART_STATE_BLOCKED_BEFORE); fi

if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY "${defines[@]}" --Mdir "$out/obj" --cc --main --exe --build -j 4 \
      --top-module mastic_ilv_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
      "$out/icg.sv" models/*.sv "${sources[@]}" tb/ilv_ref_model.sv tb/ilv_tb_if.sv tb/ilv_bench.sv \
      tb/ilv_ctrl_model.sv tb/ilv_lane_driver.sv tb/mastic_ilv_tb.sv tb/start_state.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "start_state: FAIL, the bench did not build (log: $out/build.log)"
  exit 1
fi

if ! timeout 600 "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=ahb +seed=1 +period_ns=0.943 \
      > "$out/sim.log" 2>&1; then
  tail -20 "$out/sim.log"
  echo "start_state: FAIL, the simulation did not run to the end"
  exit 1
fi

grep "START_STATE\|BENCH" "$out/sim.log" | head -5
if grep -q "^START_STATE phase 1 error_first 0 error_second 1 fab_rst 0" "$out/sim.log" \
   && grep -q "^BENCH PASS" "$out/sim.log" && ! grep -q "BENCH FAIL" "$out/sim.log"; then
  echo "start_state: PASS"
  exit 0
fi
echo "start_state: FAIL (log: $out/sim.log)"
exit 1
