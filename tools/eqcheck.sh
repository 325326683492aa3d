#!/bin/bash
# tools/eqcheck.sh [NETLIST] [STAGES] [OUT_DIR] [DESIGN_JSON]
# EQCHECK_MODE (default replace) and EQCHECK_EXTRA (more 'key: value' lines) change the claim, EQCHECK_BUDGET
# the wall-clock budget in seconds (default 600)
set -euo pipefail

cd "$(dirname "$0")/.."
netlist=${1:-build/flow/6_final.v}
stages=${2:-build/synth/stages}
out=${3:-build/equivalence}
design=${4:-design.json}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
macros="fakeram_256x128 fakeram7_64x256 fakeram7_128x64"

if [ ! -s "$netlist" ] || [ ! -s "$stages/hints.lec" ] || [ ! -s "$design" ]; then
  echo "eqcheck: FAIL, $netlist, the synthesis stages in $stages or $design are missing"
  exit 1
fi

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the real
# folder with every input copied one level below
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.log" "$work/eqcheck.out" "$work/report.json"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# reference
sources=$(python3 -c '
import json
import sys
print(" ".join(json.load(open(sys.argv[1]))["files"]))
' "$design")
ref_libs="--lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
for macro in $macros; do
  ref_libs="$ref_libs --lib $lib_dir/$macro.lib"
done
if ! gatesyn ref --top chp $ref_libs --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/ref.findings" $sources > "$work/ref.log" 2>&1; then
  echo "eqcheck: FAIL, the reference was not written, see $work/ref.log"
  exit 1
fi
grep -v '^\(wire\|file\|module\|memory\) ' "$work/in/ref.findings" | sed 's/^/reference finding: /' || true

# netlist copy
# scan_out becomes an inner wire, as in the reference. Fill, tap and decap cells have no pins and no
# library entry, so they are left out.
python3 - "$netlist" "$work/in/chp_routed.v" <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
physical = re.compile(r"^ *(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_[A-Z]+ +\S+ *\( *\);\n", re.M)
text, dropped = physical.subn("", text)
# spare cells switch nothing and nothing reads them, so they are left out as well. A spare flop's output
# still feeds the next scan input of its chain (or the buffer to scan_out), which scan_en at 0 never selects,
# so that pin is tied low.
spare = re.compile(r"^ *\w+_ASAP7_75t_[A-Z]+ +\\?spare_\S* *\((.*?)\);\n", re.M | re.S)
outputs = set()
for match in spare.finditer(text):
    outputs.update(re.findall(r"\.(?:QN|Y|GCLK|H|L)\(([^()]+)\)", match.group(1)))
text, spares = spare.subn("", text)
outputs = {net.strip() for net in outputs}
tied = 0
def tie(match):
    global tied
    if match.group(2).strip() not in outputs:
        return match.group(0)
    tied += 1
    return match.group(1) + "(1'b0)"
text = re.sub(r"(\.\w+)\(([^()]+)\)", tie, text)
header = re.search(r"^module\s+chp\s*\((.*?)\);", text, re.M | re.S)
ports = [port.strip() for port in header.group(1).split(",")] if header else []
if "scan_out" not in ports:
    sys.exit("the module chp has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, declared = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if declared != 1:
    sys.exit("the declaration of scan_out was not found")
if re.search(r"^ *(DECAP|FILLER|TAPCELL)\w* ", text, re.M):
    sys.exit("a fill, tap or decap cell with pins is left")
open(target, "w").write(text)
print(f"netlist copy: {dropped} fill, tap and decap cells and {spares} spare cells left out ({tied} pins after "
      "them tied low), scan_out taken off the ports")
EOF

# job
libs=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs="$libs'$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)', "
  done
done
for macro in $macros; do
  libs="$libs'$lib_dir/$macro.lib', "
done

# the reference holds x where a lane index can pass the end of its array, so golden_x is dont_care
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/chp_routed.v', 'in/ref.v.boxes']
verilog_design1_top: 'chp'
verilog_design2_top: 'chp'
liberty_files: [${libs%, }]
mode: ${EQCHECK_MODE:-replace}
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: ${EQCHECK_BUDGET:-600}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
# more keys for other claims, such as the mutant proofs of tools/mutant_equiv.sh (none for the routed netlist)
if [ -n "${EQCHECK_EXTRA:-}" ]; then
  printf '%b\n' "$EQCHECK_EXTRA" >> "$work/job.yaml"
fi

# check
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -E 'Verdict|diagnosis|difference' "$work/eqcheck.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' || true
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL, exit $status, see $out/eqcheck.out"
  exit 1
fi
echo "eqcheck: PASS"
