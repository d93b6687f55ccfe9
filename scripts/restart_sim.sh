#!/usr/bin/env bash
# stop and restart simulation of the RTL or a netlist in a four-state simulator, then the model replay
# usage: scripts/restart_sim.sh OUT_DIR [--netlist FILE] [PLUSARG ...]
#   for example +seed=7, +events=20, +bound=60, +flip=12, +early=0, +before_ack=1, +output_flip=5
set -uo pipefail
out=${1:?output folder}
shift
netlist=
if [ "${1:-}" = "--netlist" ]; then
  netlist=${2:?netlist file}
  shift 2
fi
rtl=${RTL_DIR:-rtl}
limit=${RESTART_TIMEOUT:-1800}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
report=$out/restart_report.txt
record=$out/restart_record.txt
mkdir -p "$out"
rm -rf "$report" "$record" "$out/restart.vvp" "$out/sim.log" "$out/compile.log" "$out/replay" "$out/replay.log" \
  "$out/replay_build.log"

finish() {
  echo "$1" | tee -a "$report"
  echo "RESTART FAIL" | tee -a "$report"
  exit 1
}

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" model/sky130_sram_1kbyte_1rw1r_32x256_8.v \
            tests/restart/restart_tb.sv tests/restart/restart_replay.sv model/dbe_reference.sv ${netlist:+"$netlist"}; do
  [ -r "$file" ] || finish "cannot read $file"
done
for tool in iverilog vvp timeout verilator make; do
  command -v $tool > /dev/null || finish "$tool is not installed"
done

# the coefficient package comes first, as its users import it
defines=()
if [ -n "$netlist" ]; then
  sources=("$netlist")
  defines=(-DNETLIST)
else
  sources=("$rtl/dbe_halfband_coefficients.sv")
  for file in "$rtl"/*.sv; do
    case "$file" in *coefficients*) ;; *) sources+=("$file") ;; esac
  done
fi
helpers=()
for file in tests/restart/*.sv; do
  case "$file" in */restart_tb.sv|*/restart_replay.sv) ;; *) helpers+=("$file") ;; esac
done

# The model does not compile in Icarus, so it replays the record of the run on Verilator. Its build runs beside the
# simulation.
verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module restart_replay -Mdir "$out/replay" \
  rtl/dbe_halfband_coefficients.sv model/dbe_reference.sv tests/restart/restart_replay.sv > "$out/replay_build.log" 2>&1 &
replay_build=$!

# flops switch one unit delay after their clock, so the netlist's zero-delay clock tree cannot race them
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 "${defines[@]}" -s restart_tb -o "$out/restart.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" model/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  "${sources[@]}" "${helpers[@]}" tests/restart/restart_tb.sv > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/restart.vvp" ]; then
  cat "$out/compile.log"
  wait $replay_build
  finish "compile failed"
fi

start=$(date +%s)
timeout "$limit" vvp -n "$out/restart.vvp" +report="$report" +record="$record" "$@" > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "simulation took $seconds s (exit $status)"
grep -E "^(FAIL|note|restart simulation)" "$out/sim.log" | head -40

wait $replay_build
replay_status=$?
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

# model replay of the first outputs of every recorded restart
sed -i '$d' "$report"
if [ -n "$netlist" ]; then
  echo "design: netlist $netlist" >> "$report"
else
  echo "design: RTL $rtl" >> "$report"
fi
if [ $replay_status -ne 0 ] || [ ! -x "$out/replay/Vrestart_replay" ]; then
  tail -n 20 "$out/replay_build.log"
  echo "model replay: the Verilator build failed" >> "$report"
  verdict="RESTART FAIL"
elif [ ! -s "$record" ]; then
  echo "model replay: no record" >> "$report"
  verdict="RESTART FAIL"
else
  timeout "$limit" "$out/replay/Vrestart_replay" +record="$record" > "$out/replay.log" 2>&1
  replay_status=$?
  grep -E "^FAIL" "$out/replay.log" | head -20 | sed 's/^/model replay: /' >> "$report"
  if ! grep -q "^outputs compared with the model" "$out/replay.log"; then
    echo "model replay: no comparison figure (exit $replay_status)" >> "$report"
    verdict="RESTART FAIL"
  else
    grep "^outputs compared with the model" "$out/replay.log" >> "$report"
  fi
  if [ $replay_status -ne 0 ] || [ "$(grep -E '^REPLAY (PASS|FAIL)' "$out/replay.log" | tail -n 1)" != "REPLAY PASS" ]; then
    verdict="RESTART FAIL"
  fi
fi
echo "$verdict" >> "$report"

grep -E "^(restart latency|standby acknowledge|early requests:|restarts cut short|standby kinds|table and gain|distinct gains|resets in traffic|datapath reset|first out_valid after|group 0 at|gain reads|model record|model replay|outputs compared|scan_out|design|failures)" "$report"
echo "$verdict"
[ "$verdict" = "RESTART PASS" ]
