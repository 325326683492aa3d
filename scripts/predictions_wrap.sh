#!/bin/bash
# scripts/predictions_wrap.sh RTL_DIR [VALUE]
# No bench run reaches 65,536 predictions, so the wrap is proved on the egress alone: from any state with
# the count at 0xFFFF, a handover and no core reset, the next count is VALUE (default 0). The proof is run
# with a wrong value as well, which must fail, so a proof that cannot fail is caught.
set -euo pipefail

rtl=${1:?RTL folder}
value=${2:-0000}

prove() {
  yosys -q -p "read_slang $rtl/chp_pkg.sv $rtl/chp_egress.sv --top chp_egress
    proc
    delete t:\$check
    memory
    opt_clean
    sat -seq 2 -set-at 1 rst 0 -set-at 1 last_taken 1 -set-at 1 predictions 16'hffff -prove-skip 1 -prove predictions 16'h$1 -verify" > /dev/null 2>&1
}

for file in "$rtl/chp_pkg.sv" "$rtl/chp_egress.sv"; do
  if [ ! -s "$file" ]; then
    echo "predictions wrap: FAIL, $file is missing"
    exit 1
  fi
done

if ! prove "$value"; then
  echo "predictions wrap: FAIL, the count after 0xFFFF and a handover is not 0x$value"
  exit 1
fi
if prove 0001; then
  echo "predictions wrap: FAIL, the proof also passes for 0x0001, so it proves nothing"
  exit 1
fi
echo "predictions wrap: PASS, 0xFFFF and a handover give 0x$value (and the wrong value 0x0001 is refuted)"
