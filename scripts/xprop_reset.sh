#!/usr/bin/env bash
# ============================================================================
# xprop_reset.sh                Four-state reset check of the control outputs
# ============================================================================

# usage: scripts/xprop_reset.sh rtl [PATCH]
#        scripts/xprop_reset.sh netlist NAME NETLIST.v
set -uo pipefail

bench=tests/xprop/prc_xprop_tb.sv
cells=build/checks/cells/asap7_cells.v
root=build/checks/xprop

fail() {
  echo "FAIL: xprop: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$bench" ] || fail "no testbench $bench"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

mode=${1:-}
name=
case "$mode" in
  rtl)
    patch_file=${2:-}
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
      || fail "design.json gives no file list"
    if [ -n "$patch_file" ]; then
      [ -f "$patch_file" ] || fail "no patch $patch_file"
      name=$(basename "$(dirname "$patch_file")")
      work=$root/rtl_$name
      rm -rf "$work/src"
      mkdir -p "$work/src"
      for file in $rtl; do
        mkdir -p "$work/src/$(dirname "$file")"
        cp "$file" "$work/src/$file"
      done
      patch -p1 -d "$work/src" < "$patch_file" > "$work/patch.log" 2>&1 \
        || fail "patch $patch_file does not apply, see $work/patch.log"
      sources=$(for file in $rtl; do echo "$work/src/$file"; done)
    else
      work=$root/rtl
      sources=$rtl
    fi
    for file in $sources; do [ -f "$file" ] || fail "no source $file"; done
    models=$(ls sim/macros/*.sv sim/cells/*.sv)
    ;;
  netlist)
    name=${2:-}
    netlist=${3:-}
    [ -n "$name" ] && [ -n "$netlist" ] || fail "usage: $0 netlist NAME NETLIST.v"
    [ -f "$netlist" ] || fail "no netlist $netlist"
    work=$root/$name
    scripts/sim_cells.sh "$cells" > /dev/null || fail "kit cell models could not be prepared"
    sources=$netlist
    models="$cells $(ls sim/macros/*.sv)"
    ;;
  *)
    fail "usage: $0 rtl [PATCH] | netlist NAME NETLIST.v"
    ;;
esac

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

mkdir -p "$work"
# shellcheck disable=SC2086
iverilog -g2012 -s prc_xprop_tb -o "$work/sim.vvp" "$bench" $sources $models > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry' "$work/compile.log" | tail -n 20; fail "iverilog failed, see $work/compile.log"; }

timeout 900 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation passed the 900 s time-out"

label="$mode${name:+ $name}"
grep -E '^(FAIL|PASS|xprop):' "$work/sim.log"
if [ $status -ne 0 ] || grep -q '^FAIL' "$work/sim.log" || ! grep -q '^PASS: xprop' "$work/sim.log"; then
  echo "FAIL: xprop: $label does not pass, log in $work/sim.log"
  exit 1
fi
echo "xprop: $label passes, log in $work/sim.log"
