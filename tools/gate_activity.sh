#!/bin/bash
# tools/gate_activity.sh NETLIST OUT_DIR [NAME:FROM_NS:TO_NS:PLUSARGS ...]
# CHP_TREE (default build/eco1/tree) holds the bench and package; GATE_THREADS at most 4
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/gate_activity.sh NETLIST OUT_DIR [NAME:FROM_NS:TO_NS:PLUSARGS ...]" >&2
  exit 2
fi
netlist=$(realpath -m "$1")
out=$(realpath -m "$2")
shift 2
cd "$(dirname "$0")/.."
root=$PWD
if [ $# -eq 0 ]; then
  set -- "virus:209351.4:212679.1:+test=virus +seed=9" "traffic:20:end:+test=traffic +seed=1"
fi
tree=$(realpath -m "${CHP_TREE:-build/eco1/tree}")
threads=${GATE_THREADS:-4}
if [ "$threads" -gt 4 ] || [ "$threads" -lt 1 ]; then
  echo "gate activity: FAIL, GATE_THREADS=$threads, 1 to 4 allowed"
  exit 1
fi
period_ns=0.8138
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
model=$root/tools/gate_activity/ICGx1_ASAP7_75t_R.sv
gain=$root/scripts/gate_gain.py

for file in "$netlist" "$tree/tb/chp_tb.sv" "$tree/tb/chp_probe_pkg.sv" "$tree/tb/chp_ref_pkg.sv" \
  "$tree/rtl/chp_pkg.sv" "$model"; do
  if [ ! -s "$file" ]; then
    echo "gate activity: FAIL, $file is missing or empty"
    exit 1
  fi
done
gates=$(grep -cE '^\s*ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' "$netlist" || true)
echo "gate activity: $netlist has $gates clock gates"
if [ "$gates" -eq 0 ]; then
  echo "gate activity: FAIL, $netlist has no clock gate"
  exit 1
fi
mkdir -p "$out/build"
rm -f "$out/gate_activity.txt"
summary=()

# inputs of the build: the netlist with every Vt on the RVT models (the kit gives those alone, the logic is
# the same), and the kit's cell models less its ICGx1, which the counting model replaces
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t)_(L|SL) /\1_R /' "$netlist" > "$out/build/netlist.v"
cell_files=()
for file in "$cells"/asap7sc7p5t_*.v; do
  copy=$out/build/$(basename "$file")
  awk '/^module ICGx1_ASAP7_75t_R[ (]/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' "$file" > "$copy"
  cell_files+=("$copy")
done
# The bench comes before the kit's cell models, whose `timescale 1ns/10ps would otherwise carry over into it and
# round its clock's half period of 0.4069 ns to 0.41 (a period of 0.82 ns, not the sign-off's 0.814)
sources=("$tree/rtl/chp_pkg.sv" "$tree/tb/chp_probe_pkg.sv" "$tree/tb/chp_ref_pkg.sv" "$tree/tb/chp_tb.sv" "$model"
  "$tree/tb/models/fakeram_256x128.sv" "$tree/tb/models/fakeram7_64x256.sv" "$tree/tb/models/fakeram7_128x64.sv"
  "$out/build/netlist.v" "${cell_files[@]}" "$cells/empty.v")

# build, unless the same inputs built the model already
stamp=$( (md5sum "${sources[@]}"; echo "$threads") | md5sum | cut -d' ' -f1)
bench=$out/build/obj/bench
if [ "${GATE_REBUILD:-0}" != 1 ] && [ -x "$bench" ] && [ "$(cat "$out/build/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "gate activity: the model in $out/build is of the same inputs, not built again"
else
  rm -rf "$out/build/obj" "$out/build/stamp"
  start=$(date +%s)
  status=0
  poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-TIMESCALEMOD --top-module chp_tb --prefix Vbench -o bench --Mdir "$out/build/obj" \
    --threads "$threads" --build-jobs "$threads" \
    "${sources[@]}" > "$out/build/build.log" 2>&1 || status=$?
  echo "gate activity: build took $(( $(date +%s) - start )) s, exit $status"
  if [ "$status" -ne 0 ] || [ ! -x "$bench" ]; then
    tail -20 "$out/build/build.log"
    echo "gate activity: FAIL, the build failed, see $out/build/build.log"
    exit 1
  fi
  echo "$stamp" > "$out/build/stamp"
fi

failed=0
for run in "$@"; do
  IFS=: read -r name from to plusargs <<< "$run"
  if [ -z "$name" ] || [ -z "$from" ] || [ -z "$to" ] || [ -z "$plusargs" ]; then
    echo "gate activity: FAIL, cannot read the run '$run' (NAME:FROM_NS:TO_NS:PLUSARGS)"
    failed=1
    continue
  fi
  counts=$out/$name.counts.tsv
  log=$out/$name.log
  window=(+gate_from_ns="$from")
  if [ "$to" != end ]; then
    window+=(+gate_to_ns="$to")
  fi
  rm -f "$counts" "$log"
  start=$(date +%s)
  status=0
  # shellcheck disable=SC2086
  (cd "$tree" && prlimit --core=0 "$bench" $plusargs +period_ns=$period_ns "${window[@]}" \
    +gate_counts="$counts") > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E '^(FIGURE|bench |BENCH|probes:|GATE COUNTS)' "$log" || true
  echo "gate activity: run $name ($plusargs, window $from to $to ns) took $seconds s, exit $status"
  run_failed=0
  if [ "$status" -ne 0 ]; then
    echo "gate activity: FAIL, run $name: the simulation exited with $status, see $log"
    run_failed=1
  fi
  if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
    echo "gate activity: FAIL, run $name: the bench did not pass, see $log"
    run_failed=1
  fi
  # the virus test names its own window: it must be the window counted
  bench_from=$(sed -n 's/^FIGURE virus_from_ns //p' "$log")
  bench_to=$(sed -n 's/^FIGURE virus_to_ns //p' "$log")
  if [ -n "$bench_from" ] && ! python3 -c '
import sys
bench_from, bench_to, asked_from, asked_to = map(float, sys.argv[1:])
sys.exit(abs(bench_from - asked_from) > 0.05 or abs(bench_to - asked_to) > 0.05)' \
      "$bench_from" "$bench_to" "$from" "${to/end/inf}"; then
    echo "gate activity: FAIL, run $name: the bench's virus window is $bench_from to $bench_to ns," \
      "not the window counted"
    run_failed=1
  fi
  if ! python3 "$gain" check "$counts" "$netlist" --from "$from" --to "$to"; then
    run_failed=1
  fi
  if [ "$run_failed" -ne 0 ]; then
    failed=1
  else
    echo "gate activity: run $name PASS"
    summary+=("$name	$plusargs	$from	$to	$seconds	$counts")
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "gate activity: FAIL"
  exit 1
fi
{
  echo "# gate activity of $netlist ($gates clock gates), poppy built for $threads threads at most"
  printf 'run\tplusargs\tfrom_ns\tto_ns\tseconds\tcounts\n'
  printf '%s\n' "${summary[@]}"
} > "$out/gate_activity.txt"
echo "gate activity: PASS"
