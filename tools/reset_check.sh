#!/bin/sh
# tools/reset_check.sh [DESIGN_JSON] [OUT_DIR]
# Runs the reset test of the bench in four states with poppy, from unknown registers and memories. It fails when
# any control output of chp is unknown after reset, or when the run does not finish. The design description
# may be that of a patched copy of the tree, whose paths count from the repository root.
set -eu

cd "$(dirname "$0")/.."
design=${1:-design.json}
out=${2:-build/reset_check}
if [ ! -s "$design" ]; then
  echo "reset check: FAIL, $design is missing"
  exit 1
fi
mkdir -p "$out"

# the probe package comes first, since the cell and macro models report to it
# the models are taken from the testbench folder that holds the design's probe package
bench=$(python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
print(*[f[:-len("/chp_probe_pkg.sv")] for f in design["bench"]["files"] if f.endswith("/chp_probe_pkg.sv")])
' "$design")
if [ -z "$bench" ]; then
  echo "reset check: FAIL, $design lists no probe package"
  exit 1
fi
models="$bench/chp_probe_pkg.sv $bench/models/fakeram_256x128.sv $bench/models/fakeram7_64x256.sv $bench/models/fakeram7_128x64.sv $bench/cells/ICGx1_ASAP7_75t_R.sv"
sources=$(python3 -c '
import json
import sys
design = json.load(open(sys.argv[2]))
print(" ".join(f for f in design["files"] + design["bench"]["files"] if f not in sys.argv[1].split()))
' "$models" "$design")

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
