#!/bin/bash
# tools/scan_shift.sh [NETLIST] [CHAINS] [OUT_DIR]
set -euo pipefail

cd "$(dirname "$0")/.."
netlist=${1:-build/flow/6_final.v}
chains=${2:-build/flow/5_scan_chains.txt}
out=${3:-build/scan_shift}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="tb/chp_probe_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv"

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "scan shift: FAIL, $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/trace.log" "$out/poppy.log"

# chain trace
# walks back from every SI pin and scan_out port through buffers and inverters, and writes each chain's
# length and polarity for the testbench
trace_status=0
python3 - "$netlist" "$chains" "$out/chains.txt" > "$out/trace.log" 2>&1 <<'EOF' || trace_status=$?
import re
import sys

netlist_path, chains_path, out_path = sys.argv[1:4]
faults = []

text = open(netlist_path).read()
cells = {}
drivers = {}
statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*([^(),]*?)\s*\)")
for match in statement.finditer(text):
    master, name, body = match.groups()
    if master == "module":
        continue
    pins = dict(connection.findall(body))
    cells[name.lstrip("\\")] = (master, pins)
    for pin, net in pins.items():
        if pin in ("Y", "QN", "GCLK", "H", "L", "CON", "SN") and net:
            drivers[net] = (name.lstrip("\\"), pin)
for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
    faults.append(f"assign {target} = {source}: assignments are not traced")
if not cells:
    sys.exit(f"no cells read from {netlist_path}")


def trace(net, through_gates=False):
    inversions = 0
    if not net:
        return ("open", "nothing"), inversions
    while net in drivers:
        name, pin = drivers[net]
        master, pins = cells[name]
        if master.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif master.startswith(("INV", "CKINV")):
            net = pins.get("A", "")
            inversions += 1
        elif through_gates and master.startswith("ICG"):
            net = pins.get("CLK", "")
        elif pin == "QN" and master.startswith("SDFH"):
            return ("flop", name), inversions
        else:
            return ("cell", f"{name} ({master})"), inversions
    return ("port", net), inversions


chains = {}
for line in open(chains_path):
    words = [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]
    if not words:
        continue
    if words[0] != "chain" or len(words) < 4 or not words[1].isdigit() or not words[3].isdigit():
        sys.exit(f"{chains_path}: cannot read the line starting {line[:60]!r}")
    chain, clock, length = int(words[1]), words[2], int(words[3])
    flops = [re.sub(r"\\(.)", r"\1", word) for word in words[4:]]
    if len(flops) != length:
        faults.append(f"chain {chain}: length {length}, but {len(flops)} flops listed")
    if chain in chains:
        faults.append(f"chain {chain}: listed twice")
    chains[chain] = (clock, flops)

# every scan flop in exactly one chain
scan_flops = {name for name, (master, pins) in cells.items() if master.startswith("SDFH")}
listed = [flop for clock, flops in chains.values() for flop in flops]
if sorted(chains) != list(range(16)):
    faults.append(f"chains {sorted(chains)} listed, 0 to 15 expected")
if len(listed) != len(set(listed)):
    faults.append(f"{len(listed) - len(set(listed))} flops listed twice")
for flop in sorted(scan_flops - set(listed)):
    faults.append(f"{flop}: in no chain")
for flop in sorted(set(listed) - scan_flops):
    faults.append(f"{flop}: listed, but not a scan flop of the netlist")

# hops, scan enable and clock of each flop
with open(out_path, "w") as record:
    for chain, (clock, flops) in sorted(chains.items()):
        inversions = 0
        previous = ("port", f"scan_in[{chain}]")
        chain_faults = len(faults)
        for flop in flops:
            if flop not in scan_flops:
                continue
            pins = cells[flop][1]
            source, hop = trace(pins.get("SI", ""))
            if source != previous:
                faults.append(f"chain {chain}: {flop} shifts from {source[1]}, {previous[1]} expected")
            enable, enable_inversions = trace(pins.get("SE", ""))
            if enable != ("port", "scan_en") or enable_inversions % 2:
                faults.append(f"chain {chain}: {flop} SE comes from {enable[1]}, not scan_en")
            root, clock_inversions = trace(pins.get("CLK", ""), through_gates=True)
            if root != ("port", clock) or clock_inversions % 2:
                faults.append(f"chain {chain}: {flop} is clocked from {root[1]}, not {clock}")
            inversions += hop + 1
            previous = ("flop", flop)
        source, hop = trace(f"scan_out[{chain}]")
        if source != previous:
            faults.append(f"chain {chain}: scan_out[{chain}] comes from {source[1]}, {previous[1]} expected")
        inversions += hop
        record.write(f"{chain} {len(flops)} {inversions % 2}\n")
        print(f"chain {chain}: {clock}, {len(flops)} flops, {inversions} inversions, {len(faults) - chain_faults} faults")

for fault in faults[:50]:
    print(f"trace: {fault}")
print(f"trace: {len(faults)} faults, {len(scan_flops)} scan flops in the netlist")
sys.exit(1 if faults else 0)
EOF
cat "$out/trace.log"

# shift simulation
# the netlist copy takes the RVT models for every Vt, whose logic is the same
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t)_(L|SL) /\1_R /' "$netlist" > "$out/chp_routed.v"
sim_status=0
if [ -s "$out/chains.txt" ]; then
  poppy sim tb/scan/chp_scan_tb.sv "$out/chp_routed.v" $models \
    "$cells"/asap7sc7p5t_*.v "$cells/empty.v" \
    --top chp_scan_tb -nospecify --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 \
    +chains="$out/chains.txt" > "$out/poppy.log" 2>&1 || sim_status=$?
  grep -E '^(chain [0-9]+:|SCAN )' "$out/poppy.log" || true
else
  echo "scan shift: no chain description, the simulation did not run"
  sim_status=1
fi

if [ "$trace_status" -ne 0 ]; then
  echo "scan shift: FAIL, the chain trace found faults or could not read its inputs, see $out/trace.log"
  exit 1
fi
if [ "$sim_status" -ne 0 ] || ! grep -q '^SCAN PASS' "$out/poppy.log"; then
  echo "scan shift: FAIL, poppy exited with $sim_status, see $out/poppy.log"
  exit 1
fi
echo "scan shift: PASS"
