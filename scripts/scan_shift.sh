#!/usr/bin/env bash
# Mastic-ILV scan shift: a pattern through every chain of the final netlist, in Icarus with the kit's cell models
# Run from the repository's root: FLOW_DIR=build/flow scripts/scan_shift.sh
# NETLIST and CHAINS override the netlist (default 6_final.v) and the chain list written by the stitch stage.

set -euo pipefail

flow_dir=${FLOW_DIR:?FLOW_DIR is not set}
netlist=${NETLIST:-$flow_dir/6_final.v}
chains=${CHAINS:-$flow_dir/4_2_stitch.chains.txt}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
work=$flow_dir/scan_shift
extra_cycles=64

for file in "$netlist" "$chains"; do
  [[ -s $file ]] || { echo "scan_shift: no $file"; exit 1; }
done
command -v iverilog >/dev/null || { echo "scan_shift: no iverilog"; exit 1; }
mkdir -p "$work"

# chain lengths from the stitch stage
mapfile -t lengths < <(awk '$1 == "chain" { print $2, $4 }' "$chains" | sort -n | awk '{ print $2 }')
(( ${#lengths[@]} == 16 )) || { echo "scan_shift: ${#lengths[@]} chains in $chains, not 16"; exit 1; }

# Simulation netlist
# The kit ships models of the RVT cells only, and the flavours share their logic, so
# every cell is simulated by its RVT model. Each scan flop goes through a wrapper that
# delays QN by 10 ps: with zero-delay buffers in the clock tree, a flop clocked a few
# events later would otherwise take its neighbour's new value and a bit would be lost.
sed -E -e 's/\b(SDFHx[0-9])_ASAP7_75t_(L|R|SL)\b/scan_shift_\1/g' \
  -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"
grep -q 'scan_shift_SDFH' "$work/netlist.v" || { echo "scan_shift: no scan flop in $netlist"; exit 1; }

{
  echo '`timescale 1ns / 1ps'
  for size in 1 2 3 4; do
    cat <<EOF
module scan_shift_SDFHx$size (output QN, input D, input SE, input SI, input CLK);
  wire stored;
  SDFHx${size}_ASAP7_75t_R flop (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.010 QN = stored;
endmodule
EOF
  done
} > "$work/wrappers.v"

# testbench
longest=0
for length in "${lengths[@]}"; do (( length > longest )) && longest=$length; done
{
  echo '`timescale 1ns / 1ps'
  echo 'module scan_shift_tb;'
  echo '  localparam int CHAINS = 16;'
  echo "  localparam int EXTRA = $extra_cycles;"
  echo '  int LENGTH [16];'
  echo '  initial begin'
  for chain in "${!lengths[@]}"; do echo "    LENGTH[$chain] = ${lengths[$chain]};"; done
  echo '  end'
  echo "  localparam int LONGEST = $longest;"
  cat <<'EOF'

  logic scan_clk = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [LONGEST + EXTRA - 1:0] pattern [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  mastic_ilv dut (
    .clk_fab(1'b0), .clk_mc(1'b0), .scan_clk(scan_clk), .rst_fab_n(1'b1), .rst_mc_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    int cycles;
    int failed;
    int seed;
    #1;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > LONGEST) $fatal(1, "chain %0d is longer than %0d", chain, LONGEST);
      if (LENGTH[chain] + EXTRA > cycles) cycles = LENGTH[chain] + EXTRA;
      seed = chain + 1;
      for (int bit_index = 0; bit_index < LONGEST + EXTRA; bit_index++) pattern[chain][bit_index] = $random(seed) & 1;
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // After edge k the chain's end holds the bit taken at edge k - LENGTH + 1,
    // inverted once by every flop on the way.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_index];
      #4 scan_clk = 1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = edge_index - LENGTH[chain] + 1;
        if (first < 0 || edge_index >= LENGTH[chain] + EXTRA) continue;
        expected = pattern[chain][first] ^ LENGTH[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) errors[chain]++;
      end
      #1 scan_clk = 0;
      #1;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != EXTRA + 1) failed++;
    end
    if (failed != 0) $fatal(1, "scan_shift: %0d chains failed", failed);
    $display("scan_shift: every chain shifts");
    $finish;
  end
endmodule
EOF
} > "$work/tb.sv"

iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb \
  "$work/tb.sv" "$work/wrappers.v" "$work/netlist.v" \
  models/*.sv "$cells"/asap7sc7p5t_*.v 2> "$work/compile.log" || { cat "$work/compile.log"; echo "scan_shift: compile failed"; exit 1; }
vvp -n "$work/sim.vvp" | tee "$work/sim.log"
grep -q '^scan_shift: every chain shifts' "$work/sim.log" || { echo "scan_shift: FAIL"; exit 1; }
