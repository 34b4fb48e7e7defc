#!/bin/bash
# Four-state reset check: ready and valid outputs are 0 in reset and every control output is known after it (Icarus Verilog).
# Usage:
#   scripts/reset_4state.sh                 the RTL as written (rtl/*.sv, models/*.sv, the kit's clock-gate cell)
#   scripts/reset_4state.sh --via-yosys     the RTL flattened by Yosys (proc, memory -nomap) first
#   scripts/reset_4state.sh FILE...         any other copy of the design
# RESET4_OUT=DIR writes the logs and the flattened netlist there (default build/tb/reset_4state).
# RTL_DIR and TB_DIR name another copy of rtl/ and tb/, such as an ECO's patched copy.
# Exit 0 only when the simulation ran to the end and printed RESET4STATE PASS.
set -u
cd "$(dirname "$0")/.."
out=${RESET4_OUT:-build/tb/reset_4state}
rtl_dir=${RTL_DIR:-rtl}
tb_dir=${TB_DIR:-tb}
ls "$rtl_dir"/*.sv "$tb_dir"/reset_4state_tb.sv > /dev/null || { echo "reset_4state: FAIL, no RTL in $rtl_dir or bench in $tb_dir"; exit 1; }
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

if [ "${1:-}" = "--via-yosys" ]; then
  printf '(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' > "$out/icg_blackbox.v"
  if ! yosys -q -p "read_verilog -lib $out/icg_blackbox.v; read_slang $rtl_dir/*.sv models/*.sv --top mastic_ilv; \
        hierarchy -top mastic_ilv; proc; flatten; opt_clean; memory -nomap; bwmuxmap; demuxmap; opt_clean; \
        write_verilog -noattr $out/mastic_ilv_flat.v" > "$out/yosys.log" 2>&1; then
    cat "$out/yosys.log"
    echo "reset_4state: FAIL, Yosys could not flatten the RTL"
    exit 1
  fi
  design=("$out/mastic_ilv_flat.v" "$cells")
elif [ $# -gt 0 ]; then
  design=("$@")
else
  design=("$rtl_dir"/*.sv models/*.sv "$cells")
fi

if ! iverilog -g2012 -s reset_4state_tb -o "$out/sim.vvp" "$tb_dir"/reset_4state_tb.sv "${design[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry:" "$out/compile.log" | head -40
  echo "reset_4state: FAIL, the design did not compile under iverilog -g2012 (log: $out/compile.log)"
  exit 1
fi

if ! timeout 300 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1; then
  tail -20 "$out/sim.log"
  echo "reset_4state: FAIL, the simulation did not run to the end"
  exit 1
fi

grep "RESET4STATE" "$out/sim.log"
if grep -q "^RESET4STATE PASS" "$out/sim.log" && ! grep -q "RESET4STATE FAIL" "$out/sim.log"; then
  echo "reset_4state: PASS"
  exit 0
fi
echo "reset_4state: FAIL, a control output is X or Z after reset (log: $out/sim.log)"
exit 1
