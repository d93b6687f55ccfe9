#!/usr/bin/env bash
# usage: lowpower/halfband/compare.sh RELEASE_1_2_RTL BUILD_RTL OUT_DIR [SEED]
set -uo pipefail
if [ $# -lt 3 ]; then
  echo "usage: $0 RELEASE_1_2_RTL BUILD_RTL OUT_DIR [SEED]" >&2
  exit 2
fi
old=$1
new=$2
out=$3
seed=${4:-1}
here=$(cd "$(dirname "$0")" && pwd)
for file in "$old/dbe_halfband.sv" "$new/dbe_halfband.sv" "$new/dbe_clock_gate.sv" "$new/dbe_reset_sync.sv" \
    "$new/dbe_halfband_coefficients.sv" "$new/dbe_compressor_tree.sv"; do
  [ -r "$file" ] || { echo "FAIL  cannot read $file"; exit 2; }
done
command -v verilator > /dev/null || { echo "FAIL  verilator is not installed"; exit 2; }
mkdir -p "$out"

# release 1.2's module under another name, and the gate cell's function
sed 's/^module dbe_halfband #(/module dbe_halfband_reference #(/' "$old/dbe_halfband.sv" > "$out/dbe_halfband_reference.sv"
grep -q "^module dbe_halfband_reference" "$out/dbe_halfband_reference.sv" || { echo "FAIL  no module renamed"; exit 2; }
cat > "$out/sdlclkp.v" <<'CELL'
module sky130_fd_sc_hd__sdlclkp_4(input wire CLK, input wire GATE, output wire GCLK, input wire SCE);
  logic enabled;
  always_latch if (~CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
CELL

status=0
for taps in 23 27 31 35 39 43 47; do
  rm -rf "$out/obj_$taps"
  if ! verilator --timing --binary -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$out/obj_$taps" -o compare \
      --x-initial unique --x-assign unique -GTAPS=$taps --top-module halfband_equiv_tb "$out/sdlclkp.v" \
      "$new/dbe_clock_gate.sv" "$new/dbe_reset_sync.sv" "$new/dbe_halfband_coefficients.sv" \
      "$new/dbe_compressor_tree.sv" "$new/dbe_halfband.sv" "$out/dbe_halfband_reference.sv" \
      "$here/halfband_equiv_tb.sv" > "$out/build_$taps.log" 2>&1; then
    echo "FAIL  TAPS $taps: build failed, see $out/build_$taps.log"
    status=1
    continue
  fi
  "$out/obj_$taps/compare" +seed=$seed +verilator+seed+$seed > "$out/run_$taps.log" 2>&1
  grep -E "^TAPS" "$out/run_$taps.log"
  if ! grep -q "^EQUIV PASS" "$out/run_$taps.log"; then
    grep "mismatch" "$out/run_$taps.log" | head -3
    echo "FAIL  TAPS $taps, see $out/run_$taps.log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "halfband comparison: pass" || echo "halfband comparison: FAIL"
exit $status
