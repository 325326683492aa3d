#!/usr/bin/env python3
"""Sequential equivalence of one mutated RTL copy against the RTL, with the open synthesis suite and its prover.

scripts/mutant_proof.py NAME OUT_DIR [--cut MODULE ...] [--top MODULE --instance PATH [--design-cut MODULE ...]]
                        [--invariant CLAUSE ... --signal WIRE ... [--strengthen FILE | --assume-unproved]]
                        [--budget SECONDS]

NAME is a mutant of scripts/mutants.py. Both designs are read from the RTL as the mutants check reads it (no
assertions), flattened, and start from all registers at zero, as the mutants check's proofs do; every input,
both clocks and both resets included, is free in every step, and each clock's edges are found by sampling
(clk2fflogic), so the gated clocks are compared as they run. The macros and every instance of a --cut module are
cut at their pins: their outputs become inputs shared by both designs, and their inputs become compared outputs.
This is sound for any module whose copies are the same in both designs: equal pins in every step give equal
outputs, whatever the module holds. It proves more than port equivalence (the cut pins must agree too), so it can
fail where the designs are equal at the ports, never pass where they differ.

--top compares one module that holds the mutation instead of the whole block, with all its inputs free, and
--instance names its one instance in the block (u_predictor).

--invariant gives a property of the golden design as a list of clauses, Verilog expressions over the wires named by
--signal (written as s0, s1, ... in that order). It is first proved, with the clauses ORed into one output, to hold
in every reachable state of the whole golden block, where the wires are looked up under --instance and the
--design-cut modules are cut as well. Induction over one step is tried first (the clauses hold with all registers
at zero, and every step from a state where they hold keeps them), then property directed reachability. Only then is
it taken as a constraint on the golden copy in the equivalence proof. Each prover keeps its own log in OUT_DIR
(invariant_induction.log, invariant_pdr.log, miter_abc.log), and the output names the log of each.
--assume-unproved skips the invariant's proof and runs the equivalence proof under the invariant alone, which never
passes: it shows whether the invariant is all that the proof lacks. With --top this is an assume-guarantee split:
the module's copies agree in every run of their inputs in which the invariant holds, and the block gives its module
only such runs.

--strengthen names a file of further clauses, one a line, over wires of the whole block written with their
hierarchical names (u_control.u_sequencer.solve_run). A line that begins with "wire" declares a helper net in
Verilog, and # starts a comment. These clauses are proved together with the invariant on the block, which is how an
invariant that is not inductive by itself is proved, but only the invariant constrains the equivalence proof.

Exit 0: proved. Exit 1: a difference, a failed invariant, or no answer within the budget.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64"]

STUBS = """\
module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
  input logic [127:0] wd_in, input logic clk, input logic ce_in);
endmodule
module fakeram7_64x256 (output logic [255:0] rd_out, input logic [5:0] addr_in, input logic we_in,
  input logic [255:0] wd_in, input logic clk, input logic ce_in);
endmodule
module fakeram7_128x64 (output logic [63:0] rd_out, input logic [6:0] addr_in, input logic we_in,
  input logic [63:0] wd_in, input logic clk, input logic ce_in);
endmodule
// the clock gate as its cell works: a latch open while CLK is low, then an AND
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_l;
  always_latch begin
    if (!CLK) open_l = ENA | SE;
  end
  assign GCLK = CLK & open_l;
endmodule
"""


def run(command, log, timeout=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                              cwd=os.path.dirname(log)).returncode


def prepare(files, names, out, cut, signals, top="chp"):
    blackboxed = " ".join(f"--blackboxed-module {module}" for module in cut)
    everted = " ".join(f"t:{module}" for module in MACROS + cut)
    exposed = " ".join(f"w:{signal}" for signal in signals)
    script = f"""\
read_slang --top {top} --empty-blackboxes {blackboxed} {" ".join(files)} {out}/stubs.sv
hierarchy -top {top}
proc
chformal -remove
flatten
expose -evert {everted}
{"expose " + exposed if signals else ""}
memory
opt_clean
check -assert
clk2fflogic
setundef -zero
setundef -zero -init
opt -fast
"""
    for previous, name in zip([top] + names, names):
        script += f"rename {previous} {name}\nwrite_rtlil {out}/{name}.il\n"
    path = f"{out}/{names[0]}.ys"
    open(path, "w").write(script)
    if run(["yosys", "-q", "-l", f"{out}/{names[0]}.log", path], f"{out}/{names[0]}.out") != 0:
        sys.exit(f"mutant_proof: FAIL, yosys could not read the {names[0]} design, see {out}/{names[0]}.log")


def ports(rtlil, module):
    found = []
    inside = False
    for line in open(rtlil):
        if line.startswith(f"module \\{module}"):
            inside = True
        elif inside and line.startswith("end"):
            break
        elif inside:
            match = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)", line)
            if match:
                found.append((match.group(3), match.group(2), int(match.group(1) or 1)))
    if not found:
        sys.exit(f"mutant_proof: FAIL, no ports of {module} in {rtlil}")
    return found


def require_wires(found, wires, where):
    names = {name for name, _, _ in found}
    for wire in wires:
        if wire not in names:
            sys.exit(f"mutant_proof: FAIL, the wire {wire} was not found in {where}")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def strengthening(path, wires):
    """the clauses and helper nets of a --strengthen file, each hierarchical wire added to wires and named s<index>"""
    wires = list(wires)
    definitions = []
    clauses = []

    def signal(match):
        if match.group(0) not in wires:
            wires.append(match.group(0))
        return f"s{wires.index(match.group(0))}"

    for line in open(path):
        line = re.sub(r"\b[A-Za-z_]\w*(\.[A-Za-z_]\w*)+", signal, line.split("#")[0].strip())
        if line.startswith("wire "):
            definitions.append(line)
        elif line:
            clauses.append(line)
    if not clauses:
        sys.exit(f"mutant_proof: FAIL, no clause in {path}")
    return wires, definitions, clauses


def harness(gold, mut, signals, invariant, with_mutant, gold_module="gold", definitions=()):
    """harness.v: both designs on shared inputs, the difference as trigger, the invariant's failure as last output"""
    gold_names = {name for name, _, _ in gold}
    mut_ports = {name: (direction, width) for name, direction, width in mut}
    lines = ["module harness ("]
    declarations = []
    connections_gold = []
    connections_mut = []
    differences = []
    wires = []
    signal_nets = {}
    for index, (name, direction, width) in enumerate(gold):
        net = f"p{index}"
        bus = f"[{width - 1}:0] " if width > 1 else ""
        if name in signals:
            signal_nets[name] = net
        if name in signals and name not in mut_ports:
            wires.append(f"  wire {bus}{net};")
            connections_gold.append(f".{escape(name)}({net})")
            continue
        if with_mutant and (name not in mut_ports or mut_ports[name] != (direction, width)):
            sys.exit(f"mutant_proof: FAIL, the port {name} differs between the designs")
        if direction == "input":
            declarations.append(f"  input {bus}{net}")
            connections_gold.append(f".{escape(name)}({net})")
            connections_mut.append(f".{escape(name)}({net})")
        else:
            wires.append(f"  wire {bus}{net}_g, {net}_m;")
            connections_gold.append(f".{escape(name)}({net}_g)")
            connections_mut.append(f".{escape(name)}({net}_m)")
            differences.append(f"|({net}_g ^ {net}_m)")
            if name in signals:
                signal_nets[name] = f"{net}_g"
    missing = [name for name in mut_ports if name not in gold_names]
    if with_mutant and missing:
        sys.exit(f"mutant_proof: FAIL, ports of the mutant only: {missing[:4]}")
    outputs = ["  output trigger"] if with_mutant else []
    if invariant:
        outputs.append("  output invariant_fails")
    lines.append(",\n".join(declarations + outputs))
    lines.append(");")
    lines.extend(wires)
    lines.append(f"  {gold_module} u_gold ({', '.join(connections_gold)});")
    if with_mutant:
        lines.append(f"  mut u_mut ({', '.join(connections_mut)});")
        lines.append(f"  assign trigger = {' | '.join(differences)};")

    def nets(text):
        for index, signal in enumerate(signals):
            text = re.sub(rf"\bs{index}\b", signal_nets[signal], text)
        return text

    lines.extend(f"  {nets(definition)}" for definition in definitions)
    if invariant:
        lines.append(f"  assign invariant_fails = !({' & '.join(f'({nets(clause)})' for clause in invariant)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def build_aig(out, tag, designs):
    reads = "\n".join(f"read_rtlil {out}/{design}.il" for design in designs)
    script = f"""\
{reads}
read_verilog {out}/{tag}.v
hierarchy -top harness
flatten
opt -fast
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit -map {out}/{tag}.map {out}/{tag}.aig
"""
    open(f"{out}/{tag}.ys", "w").write(script)
    if run(["yosys", "-q", "-l", f"{out}/{tag}.log", f"{out}/{tag}.ys"], f"{out}/{tag}.out") != 0:
        sys.exit(f"mutant_proof: FAIL, the {tag} AIG was not written, see {out}/{tag}.log")
    order = [line.split()[-1] for line in open(f"{out}/{tag}.map") if line.startswith("output")]
    return order


def prove(out, tag, commands, budget, prover="abc"):
    """runs the prover with its own log, TAG_PROVER.log; returns 'proved', 'differs' or 'undecided'"""
    log = f"{out}/{tag}_{prover}.log"
    start = time.time()
    try:
        run(["yosys-abc", "-c", f"read {out}/{tag}.aig; strash; " + commands], log, timeout=budget)
    except subprocess.TimeoutExpired:
        return "undecided", time.time() - start
    text = open(log).read()
    summary = re.search(r"Properties: +All = (\d+)\. +Proved = (\d+)\. +Disproved = (\d+)\.", text)
    if summary:
        total, proved, disproved = (int(group) for group in summary.groups())
        state = "differs" if disproved else "proved" if proved == total else "undecided"
        return state, time.time() - start
    if re.search(r"NOT EQUIVALENT|was asserted in frame|Output \d+ .* was asserted|Property proved false|is SAT", text):
        return "differs", time.time() - start
    if re.search(r"Networks are equivalent|Property proved|UNSATISFIABLE|Invariant F\[\d+\] .*\n.*successful", text):
        return "proved", time.time() - start
    return "undecided", time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("out")
    parser.add_argument("--cut", nargs="*", default=[])
    parser.add_argument("--top", default="chp")
    parser.add_argument("--instance", default="")
    parser.add_argument("--design-cut", nargs="*", default=[])
    parser.add_argument("--invariant", nargs="*", default=[])
    parser.add_argument("--signal", nargs="*", default=[])
    parser.add_argument("--strengthen", default="")
    parser.add_argument("--assume-unproved", action="store_true")
    parser.add_argument("--budget", type=int, default=1200)
    args = parser.parse_args()
    if bool(args.invariant) != bool(args.signal):
        sys.exit("mutant_proof: FAIL, --invariant and --signal go together")
    if (args.top != "chp") != bool(args.instance):
        sys.exit("mutant_proof: FAIL, --top and --instance go together")
    if (args.design_cut or args.strengthen or args.assume_unproved) and not args.invariant:
        sys.exit("mutant_proof: FAIL, --design-cut, --strengthen and --assume-unproved serve only an invariant")
    if args.strengthen and args.assume_unproved:
        sys.exit("mutant_proof: FAIL, --strengthen is proved with the invariant, which --assume-unproved skips")

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    open(f"{out}/stubs.sv", "w").write(STUBS)
    golden = [os.path.join(ROOT, f) for f in json.load(open(os.path.join(ROOT, "design.json")))["files"]]
    if subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "mutants.py"), args.name, out]).returncode:
        sys.exit(f"mutant_proof: FAIL, the mutant {args.name} was not written")
    mutated = [line.strip() for line in open(f"{out}/files.txt") if line.strip()]

    # the invariant, on the whole golden block
    prefix = args.instance + "." if args.instance else ""
    wires = [prefix + signal for signal in args.signal]
    shared = False
    if args.invariant and not args.assume_unproved:
        block_wires, definitions, lemmas = wires, [], []
        if args.strengthen:
            block_wires, definitions, lemmas = strengthening(args.strengthen, wires)
        # the miter's golden block is written from the same read where it has the same top, cuts and wires
        shared = args.top == "chp" and not args.design_cut and not args.strengthen
        prepare(golden, ["design", "gold"] if shared else ["design"], out, args.cut + args.design_cut, block_wires)
        design_ports = ports(f"{out}/design.il", "design")
        require_wires(design_ports, block_wires, "chp")
        open(f"{out}/invariant.v", "w").write(harness(design_ports, [], block_wires, args.invariant + lemmas, False,
                                                      "design", definitions))
        build_aig(out, "invariant", ["design"])
        provers = {"induction": "induction over one step", "pdr": "property directed reachability"}
        logs = {prover: f"{out}/invariant_{prover}.log" for prover in provers}
        # the logs of an earlier run in the same folder would read as this run's
        for log in logs.values():
            if os.path.exists(log):
                os.remove(log)
        verdict, seconds = prove(out, "invariant", "&get; &scl; &put; bmc3 -F 2; ind -F 2", args.budget + 60,
                                 "induction")
        if verdict == "undecided":
            verdict, more = prove(out, "invariant", "&get; &scl; &put; pdr -T %d" % args.budget, args.budget + 60,
                                  "pdr")
            seconds += more
        verdict = "failed" if verdict == "differs" else verdict
        print(f"mutant_proof: invariant of the golden design {verdict} in {seconds:.0f} s, "
              f"cut at the pins of {', '.join(MACROS + args.cut + args.design_cut)}")
        ran = [prover for prover in provers if os.path.exists(logs[prover])]
        for prover in ran:
            print(f"  {provers[prover]}, {logs[prover]}:")
            for line in open(logs[prover]):
                if re.match(r"(Output +\d+ .*was asserted|Property proved|Property UNDECIDED|Networks are)", line):
                    print("    " + line.strip())
        for index, clause in enumerate(args.invariant):
            print(f"  clause {index}: {clause}")
        if lemmas:
            print(f"  and the {len(lemmas)} clauses of {args.strengthen}")
        if verdict != "proved":
            print(f"mutant_proof: {args.name} NOT PROVED, see {' and '.join(logs[prover] for prover in ran)}")
            return 1

    # the equivalence miter, of the block or of the module that holds the mutation
    signals = args.signal if args.top != "chp" else wires if args.invariant else []
    if not shared:
        prepare(golden, ["gold"], out, args.cut, signals, args.top)
    prepare(mutated, ["mut"], out, args.cut, [], args.top)
    gold_ports = ports(f"{out}/gold.il", "gold")
    mut_ports = ports(f"{out}/mut.il", "mut")
    require_wires(gold_ports, signals, args.top)
    open(f"{out}/miter.v", "w").write(harness(gold_ports, mut_ports, signals, args.invariant, True))
    order = build_aig(out, "miter", ["gold", "mut"])
    if order != (["trigger", "invariant_fails"] if args.invariant else ["trigger"]):
        sys.exit(f"mutant_proof: FAIL, the miter's outputs are in the order {order}")
    # the invariant's failure is the last output, a constraint of the sweep, and is then dropped
    commands = ("scorr -c -N 1 -F 2; constr -N 1; fold; " if args.invariant else "&get; &scl; &lcorr; &scorr; &put; ")
    commands += "dprove -T %d" % args.budget
    verdict, seconds = prove(out, "miter", commands, args.budget + 60)
    print(f"mutant_proof: {args.name} {verdict} in {seconds:.0f} s, {args.top} compared, "
          f"cut at the pins of {', '.join(MACROS + args.cut)}")
    print(f"  sequential sweep and dprove, {out}/miter_abc.log")
    if args.assume_unproved:
        print(f"mutant_proof: {args.name} NOT PROVED, the invariant was assumed and not proved on the block")
        return 1
    return 0 if verdict == "proved" else 1


if __name__ == "__main__":
    sys.exit(main())
