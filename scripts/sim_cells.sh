#!/usr/bin/env bash
# ============================================================================
# sim_cells.sh                  Kit cell models for gate-level simulation
# ============================================================================

# The kit ships its Verilog models for the RVT cells only. A run-time copy is
# made for each flavour that the netlists use, with the names changed and a
# 10 ps clock-to-output delay on every flop and latch. The delay removes the
# zero-delay races between flops on the clock and flops behind a clock gate.
set -euo pipefail

output=${1:-build/checks/cells/asap7_cells.v}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

sources=("$models"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA,SEQ}_RVT_*.v "$models"/empty.v)
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "FAIL: cells: no kit model $source" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$output")"
: > "$output.new"
for flavour in R L SL; do
  for source in "${sources[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' \
        "$source" >> "$output.new"
  done
done

flops=$(grep -c 'buf #(0.01)' "$output.new" || true)
if [ "$flops" -eq 0 ]; then
  echo "FAIL: cells: no flop output found to delay in the kit models" >&2
  exit 1
fi
mv "$output.new" "$output"
echo "cells: $(grep -c '^module' "$output") models in $output"
