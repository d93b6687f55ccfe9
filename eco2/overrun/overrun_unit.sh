#!/usr/bin/env bash
set -euo pipefail
rtl=${1:?usage: overrun_unit.sh RTL_DIR OUT_DIR [--expect-fail]}
out=${2:?usage: overrun_unit.sh RTL_DIR OUT_DIR [--expect-fail]}
expect=PASS
case "${3:-}" in
  "") ;;
  --expect-fail) expect=FAIL ;;
  *) echo "OVERRUN UNIT ERROR: unknown option $3"; exit 2 ;;
esac
bench=$(dirname "${BASH_SOURCE[0]}")/overrun_flag_tb.sv

# the write side and the synchronizers it instantiates
sources=("$rtl/dbe_sync.sv" "$rtl/dbe_reset_sync.sv" "$rtl/dbe_out_fifo.sv" "$bench")
# a write side with clock gates (the low-power build) takes the gate wrapper and the kit's cell models
defines=()
if grep -q "dbe_clock_gate" "$rtl/dbe_out_fifo.sv"; then
  cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  sources+=("$rtl/dbe_clock_gate.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
  defines=(-DFUNCTIONAL -DUNIT_DELAY= -DGATED_WRITE_SIDE)
fi
for file in "${sources[@]}"; do
  [ -r "$file" ] || { echo "OVERRUN UNIT ERROR: cannot read $file"; exit 2; }
done
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "OVERRUN UNIT ERROR: $tool is not installed"; exit 2; }
done

# MOD_PERIOD_NS: clk_mod's period in ns, where a grade's differs from the bench's 12.5 ns
period=()
[ -n "${MOD_PERIOD_NS:-}" ] && period=(-Poverrun_flag_tb.WRITE_PERIOD=$MOD_PERIOD_NS)

mkdir -p "$out"
rm -f "$out/overrun_unit.vvp" "$out/compile.log" "$out/sim.log"

iverilog -g2012 "${defines[@]}" "${period[@]}" -s overrun_flag_tb -o "$out/overrun_unit.vvp" "${sources[@]}" > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo "OVERRUN UNIT ERROR: compile"
  exit 2
}
timeout 60 vvp -n "$out/overrun_unit.vvp" > "$out/sim.log" 2>&1 || true

# one result line, and the last, so that a bench stopped early cannot pass
result=$(tail -n 1 "$out/sim.log")
results=$(grep -c "^OVERRUN UNIT " "$out/sim.log" || true)
[ "$results" = 1 ] || result=
case "$result" in
  "OVERRUN UNIT PASS: "*) seen=PASS ;;
  "OVERRUN UNIT FAIL: "*) seen=FAIL ;;
  *)
    tail -n 5 "$out/sim.log"
    echo "OVERRUN UNIT ERROR: no result line in $out/sim.log"
    exit 2
    ;;
esac
if [ "$seen" = FAIL ] && [ "$expect" = PASS ]; then
  grep "^FAIL" "$out/sim.log" | head -n 20 || true
fi
echo "$result"
if [ "$seen" != "$expect" ]; then
  echo "OVERRUN UNIT ERROR: expected $expect, the bench printed $seen"
  exit 1
fi
