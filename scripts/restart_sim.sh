#!/usr/bin/env bash
# stop and restart simulation of the RTL in a four-state simulator
# usage: scripts/restart_sim.sh OUT_DIR [PLUSARG ...]    for example +seed=7, +bound=60, +flip=12, +early=0, +before_ack=1
set -uo pipefail
out=${1:?output folder}
shift
rtl=rtl
limit=${RESTART_TIMEOUT:-1800}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
report=$out/restart_report.txt
mkdir -p "$out"
rm -f "$report" "$out/restart.vvp" "$out/sim.log" "$out/compile.log"

finish() {
  echo "$1" | tee -a "$report"
  echo "RESTART FAIL" | tee -a "$report"
  exit 1
}

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" model/sky130_sram_1kbyte_1rw1r_32x256_8.v \
            tests/restart/restart_tb.sv; do
  [ -r "$file" ] || finish "cannot read $file"
done
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || finish "$tool is not installed"
done

# the coefficient package comes first, as its users import it
sources=("$rtl/dbe_halfband_coefficients.sv")
for file in "$rtl"/*.sv; do
  case "$file" in *coefficients*) ;; *) sources+=("$file") ;; esac
done
helpers=()
for file in tests/restart/*.sv; do
  case "$file" in */restart_tb.sv) ;; *) helpers+=("$file") ;; esac
done

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s restart_tb -o "$out/restart.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" model/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  "${sources[@]}" "${helpers[@]}" tests/restart/restart_tb.sv > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/restart.vvp" ]; then
  cat "$out/compile.log"
  finish "compile failed"
fi

start=$(date +%s)
timeout "$limit" vvp -n "$out/restart.vvp" +report="$report" "$@" > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "simulation took $seconds s (exit $status)"
grep -E "^(FAIL|note|restart simulation)" "$out/sim.log" | head -40

[ $status -eq 124 ] && finish "time-out after $limit s"
[ $status -ne 0 ] && finish "the simulator stopped with exit status $status"
[ -s "$report" ] || finish "no report"

# the RTL's own assertions report through the simulator, and any of them fails the run
assertion=$(grep -m 1 -A 1 "^ERROR:" "$out/sim.log" | tr -s ' \n' ' ')
verdict=$(tail -n 1 "$report")
if [ -n "$assertion" ]; then
  case "$verdict" in "RESTART "*) sed -i '$d' "$report" ;; esac
  echo "design assertion failed: $assertion" >> "$report"
  echo "RESTART FAIL" >> "$report"
  verdict="RESTART FAIL"
fi
case "$verdict" in
  "RESTART PASS") ;;
  "RESTART FAIL") ;;
  *) finish "the report ends without a verdict" ;;
esac
grep -E "^(restart latency|standby acknowledge|early requests:|restarts cut short|standby kinds|table and gain|distinct gains|failures)" "$report"
echo "$verdict"
[ "$verdict" = "RESTART PASS" ]
