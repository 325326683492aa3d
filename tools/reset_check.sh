#!/bin/sh
# Runs the reset test of the bench in four states with poppy, from unknown registers and memories. It fails when
# any control output of chp is unknown after reset, or when the run does not finish.
set -eu

cd "$(dirname "$0")/.."
out=build/reset_check
mkdir -p "$out"

# the probe package comes first, since the cell and macro models report to it
models="tb/chp_probe_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
sources=$(python3 -c '
import json
import sys
design = json.load(open("design.json"))
print(" ".join(f for f in design["files"] + design["bench"]["files"] if f not in sys.argv[1].split()))
' "$models")

status=0
poppy sim $models $sources --top chp_tb --seed 1 --threads 2 --build-threads 2 --timescale 1ns/1ps \
  +test=resets +period_ns=0.8138 > "$out/poppy.log" 2>&1 || status=$?

grep -E '^(BENCH|bench )' "$out/poppy.log" || true

if [ "$status" -ne 0 ]; then
  echo "reset check: poppy exited with $status, see $out/poppy.log"
  exit 1
fi
if ! grep -q '^bench resets:' "$out/poppy.log"; then
  echo "reset check: the run did not finish, see $out/poppy.log"
  exit 1
fi
if grep -q '^BENCH FAIL.*unknown' "$out/poppy.log"; then
  echo "reset check: FAIL, a control output is unknown after reset"
  exit 1
fi
echo "reset check: PASS, no control output is unknown after reset"
