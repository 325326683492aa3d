#!/usr/bin/env python3
"""Virus power of the routed block by cell class, from the sign-off's per-instance power table and the netlist.

The classes other than the macros must add up to the sign-off's power less the macros' specified power.
"""
import argparse
import collections
import json
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
HOLD_CLASSES = {"memory": "memory inputs", "scan": "scan hops", "gate": "clock-gate enables",
                "register": "short register paths"}
TOLERANCE_MW = 0.5


def fail(message):
    sys.exit(f"power_breakdown: FAIL, {message}")


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: the header is {header}, not {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                    raise ValueError
                figures = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} cannot be read: {line[:80]!r}")
            if abs(sum(figures[:3]) - figures[3]) > 1e-6 * abs(figures[3]) + 1e-15 or fields[0] in power:
                fail(f"{path}:{number}: the parts do not add up to the total, or {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], figures[:3])
    if not power:
        fail(f"{path} holds no instance")
    return power


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# connections as (instance, pin, net); the ports stand as instance "port"
def read_verilog(path):
    text = open(path).read()
    connections = [("port", name, name) for name in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M)]
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        cells[name] = master
        for pin, nets in re.findall(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)", body):
            nets = [net.strip().lstrip("\\") for net in nets.strip("{} \n").split(",") if net.strip()]
            for bit, net in enumerate(reversed(nets)):
                connections.append((name, f"{pin}[{bit}]" if len(nets) > 1 else pin, net))
    return cells, connections


def read_def(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = {unescape(name): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M)}
    connections = []
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for net, pins in re.findall(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", nets, re.M):
        for name, pin in re.findall(r"\( (\S+) (\S+) \)", pins):
            connections.append(("port" if name == "PIN" else unescape(name), unescape(pin), unescape(net)))
    return cells, connections


def read_netlist(path):
    cells, connections = read_def(path) if path.endswith(".def") else read_verilog(path)
    drivers, loads = {}, collections.defaultdict(list)
    for name, pin, net in connections:
        if name != "port" and (pin in OUTPUT_PINS or pin.startswith("rd_out")):
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))
    pins = collections.defaultdict(dict)
    for name, pin, net in connections:
        pins[name][pin] = net
    if not cells or not drivers:
        fail(f"{path} holds no cells or no driven nets")
    return cells, pins, drivers, loads


# clock buffers between the clock port and each clock buffer, through clock gates
def clock_levels(cells, pins, drivers):
    levels = {}

    def level(name):
        if name not in levels:
            net, above = pins[name]["A"], 0
            while net in drivers:
                driver = drivers[net][0]
                if cells[driver].startswith("ICG"):
                    net = pins[driver]["CLK"]
                    continue
                if not driver.startswith("clkbuf"):
                    fail(f"{driver} ({cells[driver]}) stands on the clock path of {name}")
                above = level(driver) + 1
                break
            levels[name] = above
        return levels[name]

    for name in cells:
        if name.startswith("clkbuf"):
            level(name)
    return levels


# a hold buffer takes its class from the pins that its chain ends on, a memory input first, then scan inputs if
# they are all it reaches, then a clock-gate enable. Plain buffers and inverters past the chain are followed, so
# that a chain into an inverter ahead of a macro pin counts for the macro.
def hold_classes(cells, pins, loads):
    reach = {}

    def ends(name):
        if name not in reach:
            found, todo = set(), [(pins[name]["Y"], False)]
            while todo:
                net, passed = todo.pop()
                for sink, pin in loads[net]:
                    master = cells.get(sink, "")
                    if sink.startswith("hold"):
                        found |= {"memory behind a buffer" if passed and kind == "memory" else kind
                                  for kind in ends(sink)}
                    elif master.startswith(("BUF", "INV")) and pin == "A":
                        todo.append((pins[sink]["Y"], True))
                    elif master.startswith("fakeram"):
                        found.add("memory behind a buffer" if passed else "memory")
                    elif pin == "SI":
                        found.add("scan")
                    elif master.startswith("ICG") and pin == "ENA":
                        found.add("gate")
                    else:
                        found.add("register")
            reach[name] = found
        return reach[name]

    classes, through = {}, 0
    for name in cells:
        if name.startswith("hold"):
            classes[name] = rank(ends(name))
            through += classes[name] == "memory" and "memory" not in reach[name]
    return classes, through


def rank(found):
    if found & {"memory", "memory behind a buffer"}:
        return "memory"
    return "scan" if found == {"scan"} else "gate" if "gate" in found else "register"


def read_hold_classes(path, netlist_classes):
    found = collections.defaultdict(set)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "class" not in header or "buffers" not in header:
            fail(f"{path} has no class or buffers column")
        for number, line in enumerate(handle, 2):
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if fields.get("class") not in HOLD_CLASSES or not fields.get("buffers"):
                fail(f"{path}:{number} cannot be read")
            for name in fields["buffers"].split():
                found[name].add(fields["class"])
    classes = {name: rank(kinds) for name, kinds in found.items()}
    if set(classes) != set(netlist_classes):
        fail(f"{path} lists {len(classes)} hold buffers, the netlist holds {len(netlist_classes)}")
    return classes


def vt(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        fail(f"{cell} has no threshold suffix")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances")
    parser.add_argument("netlist", help="routed netlist (.v) or DEF")
    parser.add_argument("report", nargs="?", help="report.json of the sign-off run")
    parser.add_argument("--hold-classes", help="TSV of scripts/hold_buffers.tcl")
    parser.add_argument("-o", "--output", help="TSV of the table")
    args = parser.parse_args()

    power = read_power(args.instances)
    cells, pins, drivers, loads = read_netlist(args.netlist)
    if set(power) != set(cells):
        only = sorted(set(power) ^ set(cells))
        fail(f"{len(only)} instances are in one of the power table and the netlist alone, first {only[0]}")
    other = [name for name, (cell, _) in power.items() if cells[name] != cell]
    if other:
        fail(f"{len(other)} instances have another cell in the netlist, first {other[0]}")
    levels = clock_levels(cells, pins, drivers)
    holds, through = hold_classes(cells, pins, loads)
    netlist_holds = holds
    if args.hold_classes:
        holds = read_hold_classes(args.hold_classes, holds)

    # classes
    def label(name, cell):
        if cell.startswith("fakeram"):
            return "macros"
        if name.startswith(("spare_", "clkbuf_spare")):
            return "spare cells"
        if cell.startswith(("SDFH", "DFF", "DHL")):
            return f"registers {vt(cell)}"
        if name.startswith("clkbuf_memory"):
            return "clock buffers to memories"
        if name.startswith("clkbuf_leaf"):
            return f"clock leaves, level {levels[name]}"
        if name.startswith("clkbuf"):
            return f"clock buffers, level {levels[name]}"
        if cell.startswith("ICG"):
            return "clock gates" if "u_gate_" in name else "clock gates of synthesis"
        if name.startswith("gate_leaf"):
            return "clock leaves behind gates of synthesis"
        if name.startswith("hold"):
            return f"hold buffers, {HOLD_CLASSES[holds[name]]}"
        if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            return "fill, decap and tap cells"
        return f"other logic {vt(cell)}"

    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    leakage = collections.defaultdict(float)
    for name, (cell, figures) in power.items():
        row = rows[label(name, cell)]
        row[0] += 1
        for index, value in enumerate(figures):
            row[index + 1] += value * 1e3
        leakage["macros" if cell.startswith("fakeram") else vt(cell)] += figures[2] * 1e3

    required = ["macros", "registers R", "clock gates", "clock buffers to memories", "hold buffers, memory inputs",
                "hold buffers, scan hops", "hold buffers, short register paths", "other logic R"]
    empty = [name for name in required if name not in rows]
    if empty or not any(name.startswith("clock leaves") for name in rows):
        fail(f"empty classes: {', '.join(empty) or 'clock leaves'}")

    def order(name):
        groups = ("macros", "registers", "clock buffers,", "clock leaves,", "clock buffers to", "clock gates",
                  "clock leaves behind", "hold", "other", "spare", "fill")
        level = re.search(r"level (\d+)", name)
        return (next(index for index, group in enumerate(groups) if name.startswith(group)),
                int(level.group(1)) if level else 0, name)

    # table
    cell_rows = [name for name in rows if name != "macros"]
    totals = [sum(rows[name][index] for name in cell_rows) for index in range(4)]
    lines = [("class", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw")]
    for name in sorted(rows, key=order):
        count, internal, switching, leak = rows[name]
        lines.append((name, count, internal, switching, leak, internal + switching + leak))
    lines.append(("standard cells", totals[0], *totals[1:], sum(totals[1:])))
    print(f"{'class':<36} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  (mW)")
    for name, count, *figures in lines[1:]:
        print(f"{name:<36} {count:>7} " + " ".join(f"{value:9.3f}" for value in figures))
    print()
    print("leakage (mW): " + ", ".join(f"{key} {leakage[key]:.3f}" for key in ("R", "L", "SL", "macros")))
    print(f"hold buffers on memory inputs: {through} of them reach the macro pin through a plain buffer or inverter")
    if args.hold_classes:
        differ = sum(holds[name] != netlist_holds[name] for name in holds)
        print(f"hold classes from {args.hold_classes}: {differ} buffers class otherwise by their chain's end pins")
    if args.output:
        with open(args.output, "w") as out:
            for line in lines:
                out.write("\t".join(f"{value:.6f}" if isinstance(value, float) else str(value) for value in line)
                          + "\n")

    # against the sign-off
    if not args.report:
        return 0
    try:
        figures = json.load(open(args.report))["figures"]
        [figures[f"{part}_mw"] for part in ("power", "macro_power", "internal_power", "switching_power",
                                            "leakage_power", "clock_power", "sequential_power")]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.report} cannot be read: {error!r}")
    macros = sum(rows["macros"][1:])
    expected = figures["power_mw"] - figures["macro_power_mw"]
    difference = sum(totals[1:]) - expected
    for index, part in enumerate(("internal", "switching", "leakage")):
        whole = totals[index + 1] + rows["macros"][index + 1]
        if abs(whole - figures[f"{part}_power_mw"]) > TOLERANCE_MW:
            fail(f"{part} power is {whole:.3f} mW here and {figures[f'{part}_power_mw']:.3f} in the sign-off")
    print(f"macros: the sign-off charges their specified {figures['macro_power_mw']:.3f} mW in place of the "
          f"{macros:.3f} mW of their instance lines (output switching and leakage of the views)")
    clock = sum(sum(rows[name][1:]) for name in rows if name.startswith("clock"))
    registers = sum(sum(rows[name][1:]) for name in rows if name.startswith("registers"))
    print(f"sign-off groups: clock {figures['clock_power_mw']:.3f} mW (clock buffers and gates here "
          f"{clock:.3f}), sequential {figures['sequential_power_mw']:.3f} (registers {registers:.3f})")
    print(f"standard cells {sum(totals[1:]):.3f} mW, sign-off power less macros "
          f"{figures['power_mw']:.3f} - {figures['macro_power_mw']:.3f} = {expected:.3f} mW, "
          f"difference {difference:+.3f} mW")
    if abs(difference) > TOLERANCE_MW:
        fail(f"the classes differ from the sign-off by {difference:+.3f} mW, more than {TOLERANCE_MW}")
    print("power_breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
