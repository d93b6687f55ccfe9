#!/usr/bin/env bash
# usage: scripts/scan_shift.sh NETLIST CHAINS OUT_DIR
# NETLIST is the stitched netlist (write_verilog after detailed placement), CHAINS the chain list that
# flow/scan_stitch.tcl wrote beside it.
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAINS OUT_DIR" >&2
  exit 2
fi
netlist=$1
chains=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  cannot read $file"
    exit 2
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL  PDK_ROOT is not set"
  exit 2
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# cell models
# The functional models with a unit delay on every register output, so that the ideal clock tree of the
# placed netlist has no race between a flop and the next one.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$root/tests/scan/scan_shift_tb.sv" \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" \
  "$root/model/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$netlist" >"$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$out/compile.log"
  echo "FAIL  iverilog stopped with status $status, see $out/compile.log"
  exit 1
fi

vvp -n "$out/scan_shift.vvp" +chains="$chains" >"$out/scan_shift.log" 2>&1
status=$?
grep -E '^(pass|FAIL|  chain|shifting|scan shift)' "$out/scan_shift.log"
if [ $status -ne 0 ] || ! grep -q '^scan shift: pass' "$out/scan_shift.log"; then
  echo "FAIL  scan shift simulation, status $status, see $out/scan_shift.log"
  exit 1
fi
