#!/usr/bin/env bash
# four-state simulation of the RTL or a netlist after por_n: no control output may be unknown
# usage: scripts/xstate_sim.sh OUT_DIR [RTL_DIR | --netlist FILE]
set -euo pipefail
out=${1:?output folder}
rtl=${2:-rtl}
netlist=
if [ "$rtl" = "--netlist" ]; then
  netlist=${3:?netlist file}
  [ -r "$netlist" ] || { echo "XSTATE FAIL: cannot read $netlist"; exit 2; }
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" model/sky130_sram_1kbyte_1rw1r_32x256_8.v; do
  [ -r "$file" ] || { echo "XSTATE FAIL: cannot read $file"; exit 2; }
done

# the coefficient package comes first, as its users import it
if [ -n "$netlist" ]; then
  sources=("$netlist")
else
  sources=("$rtl/dbe_halfband_coefficients.sv")
  for file in "$rtl"/*.sv; do
    case "$file" in *coefficients*) ;; *) sources+=("$file") ;; esac
  done
fi
rm -f "$out/xstate.vvp" "$out/sim.log"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xstate_tb -o "$out/xstate.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" model/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  "${sources[@]}" tests/xstate/xstate_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "XSTATE FAIL: compile"; exit 1; }
vvp -n "$out/xstate.vvp" > "$out/sim.log" 2>&1 || true
grep -E "FAIL|PASS" "$out/sim.log" | tail -20
grep -q "^XSTATE PASS" "$out/sim.log"
