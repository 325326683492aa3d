#!/usr/bin/env python3
"""Gain of register clock gates, per gate and per enable group, from counted gate activity.

Subcommands:

check COUNTS NETLIST --from NS --to NS|end
    Judges a counts file of the gate activity run: present, whole (header, one row per gate, end line with the
    same number of gates), the window that was asked for, every clock gate of the netlist counted and nothing
    else, at least one clock edge in the window, each gate's gated edges at most its clock edges, each gate's
    clock edges equal to its parent gate's gated edges, and a run that lasted to the window's end.

table --netlist N --registers R --virus COUNTS --ordinary COUNTS --power TSV --activity TCL --routed V
      --seq-lib LIB --buf-lib LIB[.gz] --out DIR [--name NAME]
    Per gate: bits, parent (the free clock or an engine gate), the share of the parent's clocked cycles with the
    gate closed and the estimated gain less the gate's own cost, on both runs. Writes DIR/gates.tsv,
    DIR/groups.rst (summary per enable group) and DIR/energy.txt (each energy figure and its source).

crosscheck --netlist N --registers R --virus COUNTS --activity TCL --routed V --out DIR
    For every register behind an inferred gate, its Q net's toggles in release 1.2's virus activity must not
    exceed its gate's open edges in the same window. Writes DIR/crosscheck.txt; exits 1 on any violation or
    when no register could be matched.

The energy figures are read from the sign-off's per-instance power table and per-pin activity of release 1.2's
virus run, and from the kit's Liberty at TT; energy.txt and the table's header lines name each source.
"""

import argparse
import collections
import gzip
import math
import os
import re
import statistics
import sys

VDD = 0.7  # V, the TT corner of the sign-off's power run (Liberty voltage_map VDD 0.7)
FREE_CLOCK = "clk"
ENGINE_PREFIX = "u_gate_"
GATE_MASTER = re.compile(r"^ICG")
REGISTER_MASTER = re.compile(r"^(DFF|SDF)")
BUFFER_MASTER = re.compile(r"^(BUF|HB|CKBUF)")
LEAF_BUFFER_BITS = 5  # a gate drives at most five registers; more get a leaf buffer (the plan, Release 1.2.1)
BUFX2_MAX_BITS = 16  # leaf buffer behind a gate: BUFx2 up to 16 bits, BUFx4 above
GOAL_UW = 700.0  # the 0.70 mW that release 1.2's power goal still needs
TRUNCATE = 20  # rows of crosscheck violations printed


# ---------------------------------------------------------------------------------------------------------------
# netlist


def plain(name):
    """An instance or net name without Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class Netlist:
    """Cells of a flat gate-level netlist: master, pins and the nets on them, with assign aliases resolved."""

    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.cells = {}
        alias = {}
        for target, source in ASSIGN.findall(text):
            alias[plain(target)] = plain(source)
        self.alias = alias
        for master, name, body in STATEMENT.findall(text):
            if master in KEYWORDS:
                continue
            pins = {pin: self.net(net) for pin, net in CONNECTION.findall(body)}
            self.cells[plain(name)] = (master, pins)
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def net(self, net):
        net = plain(net)
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def gates(self):
        return {name: pins for name, (master, pins) in self.cells.items() if GATE_MASTER.match(master)}

    def registers(self):
        return {name: (master, pins) for name, (master, pins) in self.cells.items() if REGISTER_MASTER.match(master)}

    def clock_source(self, net):
        """The clock gate whose GCLK drives net through buffers, or the port; and the buffers passed."""
        buffers = 0
        while net in self.drivers:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if GATE_MASTER.match(master) and pin == "GCLK":
                return ("gate", name), buffers
            if BUFFER_MASTER.match(master):
                net = pins.get("A", "")
                buffers += 1
                continue
            return ("cell", name), buffers
        return ("port", net), buffers


def gate_tree(netlist):
    """Per clock gate: parent (port or gate name), bits behind it, registers behind it, buffers passed."""
    gates = netlist.gates()
    tree = {}
    for name, pins in gates.items():
        source, _ = netlist.clock_source(pins.get("CLK", ""))
        parent = source[1] if source[0] in ("gate", "port") else f"{source[1]} (a cell)"
        tree[name] = {"parent": parent, "registers": [], "buffered": 0, "enable": pins.get("ENA", "")}
    free = collections.Counter()
    for name, (master, pins) in netlist.registers().items():
        source, buffers = netlist.clock_source(pins.get("CLK", ""))
        if source[0] == "gate" and source[1] in tree:
            tree[source[1]]["registers"].append(name)
            tree[source[1]]["buffered"] += buffers > 0
        else:
            free[source[1]] += 1
    return tree, free


def engine(name):
    return name.startswith(ENGINE_PREFIX)


# ---------------------------------------------------------------------------------------------------------------
# counts of the gate activity run

COUNTS_HEADER = re.compile(
    r"^# gate counts: test (\S+) seed (\S+) from_ns (\S+) to_ns (\S+) end_ns (\S+) gates (\d+)$")


def dut_name(name):
    """chp_tb.dut.NAME -> NAME, as the netlist names the instance."""
    name = plain(name)
    return name.split(".", 2)[2] if name.startswith("chp_tb.dut.") else name


def read_counts(path):
    """Counts file -> (window dict, {gate: (clk, gclk, clk_run, gclk_run)}, faults)."""
    faults = []
    if not os.path.exists(path):
        return None, {}, [f"{path} is missing"]
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        return None, {}, [f"{path} is empty"]
    head = COUNTS_HEADER.match(lines[0])
    if not head:
        return None, {}, [f"{path}: the first line is not a counts header: {lines[0][:80]!r}"]
    window = {"test": head.group(1), "seed": head.group(2), "from": float(head.group(3)),
              "to": math.inf if head.group(4) == "end" else float(head.group(4)), "end": float(head.group(5)),
              "gates": int(head.group(6))}
    if len(lines) < 2 or lines[1].split("\t") != ["gate", "clk_edges", "gclk_edges", "clk_edges_run",
                                                  "gclk_edges_run"]:
        faults.append(f"{path}: the column line is missing or changed")
    rows = {}
    ended = None
    for number, line in enumerate(lines[2:], 3):
        if line.startswith("# end: "):
            found = re.match(r"^# end: (\d+) gates$", line)
            if not found or ended is not None:
                faults.append(f"{path}:{number}: an end line that cannot be read or a second one")
            else:
                ended = int(found.group(1))
            continue
        if ended is not None:
            faults.append(f"{path}:{number}: a row after the end line")
            continue
        words = line.split("\t")
        if len(words) != 5 or not all(word.isdigit() for word in words[1:]):
            faults.append(f"{path}:{number}: a row that cannot be read: {line[:80]!r}")
            continue
        name = dut_name(words[0])
        if name in rows:
            faults.append(f"{path}:{number}: {name} counted twice")
        rows[name] = tuple(int(word) for word in words[1:])
    if ended is None:
        faults.append(f"{path}: no end line, the file is truncated")
    elif ended != window["gates"] or ended != len(rows):
        faults.append(f"{path}: the header says {window['gates']} gates, the end line {ended}, "
                      f"{len(rows)} rows read")
    return window, rows, faults


def check_counts(args):
    window, rows, faults = read_counts(args.counts)
    netlist = Netlist(args.netlist)
    tree, _ = gate_tree(netlist)
    if window is not None:
        asked_to = math.inf if args.to == "end" else float(args.to)
        if abs(window["from"] - float(args.from_ns)) > 1e-3 or not (
                window["to"] == asked_to or abs(window["to"] - asked_to) <= 1e-3):
            faults.append(f"the counts are of the window {window['from']} to {window['to']} ns, not "
                          f"{args.from_ns} to {args.to}")
        if window["to"] != math.inf and window["end"] < window["to"]:
            faults.append(f"the run ended at {window['end']} ns, before the window's end at {window['to']} ns")
    if not tree:
        faults.append(f"{args.netlist} has no clock gate")
    if window is not None and not rows:
        faults.append("no gate was counted")
    for name in sorted(set(tree) - set(rows))[:10]:
        faults.append(f"{name}: a clock gate of the netlist, not counted")
    missing = len(set(tree) - set(rows))
    if missing > 10:
        faults.append(f"... {missing} gates of the netlist not counted in all")
    for name in sorted(set(rows) - set(tree))[:10]:
        faults.append(f"{name}: counted, but not a clock gate of the netlist")
    if rows and sum(row[0] for row in rows.values()) == 0:
        faults.append("no gate saw a clock edge in the window")
    for name, row in sorted(rows.items()):
        if row[1] > row[0] or row[3] > row[2]:
            faults.append(f"{name}: more gated edges than clock edges ({row})")
        parent = tree.get(name, {}).get("parent")
        if parent in rows and rows[parent][1] != row[0]:
            faults.append(f"{name}: {row[0]} clock edges in the window, but its parent {parent} passed "
                          f"{rows[parent][1]}")
        if parent == FREE_CLOCK and row[0] == 0:
            faults.append(f"{name}: on the free clock, but no clock edge in the window")
    for fault in faults[:40]:
        print(f"counts check: {fault}")
    if faults:
        print(f"counts check: FAIL, {len(faults)} faults in {args.counts}")
        return 1
    engines = sum(engine(name) for name in rows)
    print(f"counts check: PASS, {len(rows)} gates ({engines} engine, {len(rows) - engines} inferred), window "
          f"{window['from']} to {window['to']} ns, run ended at {window['end']} ns")
    return 0


# ---------------------------------------------------------------------------------------------------------------
# release 1.2's sign-off figures


def read_power(path):
    table = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected columns {header}")
        for line in source:
            words = line.rstrip("\n").split("\t")
            table[words[0]] = (words[1], *map(float, words[2:6]))
    return table


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """activity.tcl -> {INSTANCE.PIN or port: (toggles per second, duty)}."""
    activity = {}
    for line in open(path):
        found = ACTIVITY.match(line)
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


# Liberty: the groups of one cell, enough for capacitance and internal power tables


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def numbers(text):
    return [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def liberty_tables(path, cell):
    """{(pin, related_pin, when, rise|fall): summed table over the pg pins} and pin capacitances."""
    text = liberty_text(path)
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not start:
        sys.exit(f"{path}: no cell {cell}")
    # the cell's text, to its matching brace
    depth, at = 1, start.end()
    while depth:
        brace = re.compile(r"[{}]").search(text, at)
        depth += 1 if brace.group() == "{" else -1
        at = brace.end()
    body = text[start.end():at - 1]
    capacitance = {}
    tables = collections.defaultdict(lambda: None)
    for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin = pin_match.group(1)
        depth, pos = 1, pin_match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, pos)
            depth += 1 if brace.group() == "{" else -1
            pos = brace.end()
        pin_body = body[pin_match.end():pos - 1]
        # top-level attributes of the pin: capacitance outside its timing and power groups
        flat = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", pin_body))
        found = re.search(r"(?<![_\w])capacitance\s*:\s*([\d.]+)", flat)
        if found:
            capacitance[pin] = float(found.group(1))
        for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_body):
            depth, end = 1, power.end()
            while depth:
                brace = re.compile(r"[{}]").search(pin_body, end)
                depth += 1 if brace.group() == "{" else -1
                end = brace.end()
            group = pin_body[power.end():end - 1]
            related = re.search(r'related_pin\s*:\s*"?([^";]*)"?\s*;', group)
            when = re.search(r'when\s*:\s*"([^"]*)"', group)
            for kind in ("rise_power", "fall_power"):
                found = re.search(kind + r"\s*\(([^)]*)\)\s*\{(.*?)\}", group, re.S)
                if not found:
                    continue
                table_text = found.group(2)
                index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', table_text)
                index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', table_text)
                values = re.search(r"values\s*\((.*?)\)\s*;", table_text, re.S)
                table = {
                    "index_1": numbers(index_1.group(1)) if index_1 else [],
                    "index_2": numbers(index_2.group(1)) if index_2 else [],
                    "values": numbers(values.group(1)) if values else [],
                }
                key = (pin, related.group(1).strip() if related else "", when.group(1) if when else "",
                       kind.split("_")[0])
                if tables[key] is None:
                    tables[key] = table
                else:
                    # the same arc for the other pg pin: the energies add
                    previous = tables[key]
                    if len(previous["values"]) != len(table["values"]):
                        sys.exit(f"{path} {cell} {key}: tables of different shapes")
                    previous["values"] = [a + b for a, b in zip(previous["values"], table["values"])]
    return capacitance, dict(tables)


def interpolate(table, slew, load=None):
    """Bilinear lookup (linear beyond the ends) of a Liberty table: index_1 slew in ps, index_2 load in fF."""
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        i = 0
        while i < len(index) - 2 and value > index[i + 1]:
            i += 1
        return i, i + 1, (value - index[i]) / (index[i + 1] - index[i])

    values, index_1, index_2 = table["values"], table["index_1"], table["index_2"]
    if len(values) == 1:
        return values[0]
    i0, i1, a = bracket(index_1, slew)
    if not index_2:
        return values[i0] + a * (values[i1] - values[i0])
    columns = len(index_2)
    j0, j1, b = bracket(index_2, load)

    def at(i, j):
        return values[i * columns + j]

    low = at(i0, j0) + b * (at(i0, j1) - at(i0, j0))
    high = at(i1, j0) + b * (at(i1, j1) - at(i1, j0))
    return low + a * (high - low)


# ---------------------------------------------------------------------------------------------------------------
# energy figures


class Energy:
    """Energy per cycle (fJ) of each thing the gain counts, each with the line that says where it came from."""

    def __init__(self, args):
        self.notes = []
        power = read_power(args.power)
        activity = read_activity(args.activity)
        clock = activity.get(FREE_CLOCK)
        if not clock:
            sys.exit(f"{args.activity}: no activity of the port {FREE_CLOCK}")
        self.clock_toggles = clock[0]
        self.f_clk = clock[0] / 2.0  # cycles per second
        f_ghz = self.f_clk / 1e9
        self.note(f"free clock: {clock[0]:.5g} toggles/s in the sign-off's virus activity, {self.f_clk / 1e9:.4f} "
                  f"GHz ({args.activity}, port {FREE_CLOCK})")

        # registers: SDFHx1 whose clock pin toggles with the free clock and whose QN does not toggle
        full = 0.99 * self.clock_toggles
        hold, hold_quiet, toggling, flavours = [], [], [], collections.Counter()
        for instance, (cell, internal, switching, leakage, total) in power.items():
            if not cell.startswith("SDFHx1_ASAP7_75t_"):
                continue
            clk = activity.get(f"{instance}.CLK", (0.0, 0.0))[0]
            qn = activity.get(f"{instance}.QN", (None, 0.0))[0]
            if clk < full or qn is None:
                continue
            if qn == 0.0:
                hold.append(internal)
                flavours[cell.rsplit("_", 1)[1]] += 1
                if all(activity.get(f"{instance}.{pin}", (1.0, 0.0))[0] == 0.0 for pin in ("D", "SI", "SE")):
                    hold_quiet.append(internal)
            else:
                toggling.append(internal)
        if not hold:
            sys.exit("no SDFHx1 clocked by the free clock that holds its value: no register energy")
        self.register = statistics.mean(hold) / self.f_clk * 1e15
        self.note(f"register clocked while it holds: {self.register:.4f} fJ a cycle, the mean internal power of the "
                  f"{len(hold)} SDFHx1 ({', '.join(f'{n} {k}' for k, n in sorted(flavours.items()))}) clocked at "
                  f"the free clock's rate whose QN does not toggle, {statistics.mean(hold) * 1e6:.4f} uW, over "
                  f"{f_ghz:.4f} GHz ({args.power}; activity {args.activity})")
        if hold_quiet:
            self.note(f"  the same with D, SI and SE quiet too: {statistics.mean(hold_quiet) / self.f_clk * 1e15:.4f} "
                      f"fJ ({len(hold_quiet)} flops); flops whose QN toggles: "
                      f"{statistics.mean(toggling) / self.f_clk * 1e15 if toggling else float('nan'):.4f} fJ "
                      f"({len(toggling)} flops), for comparison")

        # clock leaves of release 1.2: the buffers that drive register clock pins
        routed = Netlist(args.routed)
        leaves = collections.defaultdict(lambda: [0, 0])  # driver: [register sinks, all sinks]
        for name, (master, pins) in routed.cells.items():
            if master.startswith("SDFH") and pins.get("CLK") in routed.drivers:
                leaves[routed.drivers[pins["CLK"]][0]][0] += 1
        pin_energy, leaf_energy, sinks_counted, leaf_count, leaf_masters = 0.0, 0.0, 0, 0, collections.Counter()
        for leaf, counts in leaves.items():
            master, pins = routed.cells[leaf]
            out = pins.get("Y")
            counts[1] = len(routed.sinks.get(out, []))
            rate = activity.get(f"{leaf}.Y", (0.0, 0.0))[0]
            if leaf not in power or rate < full or not BUFFER_MASTER.match(master):
                continue
            cell, internal, switching, leakage, total = power[leaf]
            pin_energy += switching / (rate / 2.0)
            leaf_energy += internal / (rate / 2.0)
            sinks_counted += counts[1]
            leaf_count += 1
            leaf_masters[master.split("_")[0]] += 1
        if not sinks_counted:
            sys.exit("no clock leaf of the free clock found in the routed netlist and power table")
        self.pin = pin_energy / sinks_counted * 1e15
        self.leaf = leaf_energy / sinks_counted * 1e15
        self.note(f"clock pin and its wire: {self.pin:.4f} fJ a cycle per sink, the switching power of the "
                  f"{leaf_count} clock leaves that run at the free clock's rate "
                  f"({', '.join(f'{n} {k}' for k, n in leaf_masters.most_common())}) over their "
                  f"{sinks_counted} sink pins ({args.power}, leaves and sinks from {args.routed})")
        self.note(f"leaf share: {self.leaf:.4f} fJ a cycle per sink, the internal power of the same leaves over "
                  f"their sink pins")

        # clock gates: release 1.2's four engine gates, and the kit's Liberty at TT
        cap, tables = liberty_tables(args.seq_lib, "ICGx1_ASAP7_75t_R")
        self.icg_cap = cap["CLK"]
        self.icg_pin = self.icg_cap * VDD * VDD
        self.note(f"clock gate's clock pin: {self.icg_cap:.4f} fF (ICGx1_ASAP7_75t_R CLK capacitance, "
                  f"{args.seq_lib}), {self.icg_pin:.4f} fJ a cycle at {VDD} V, on every cycle of its parent")
        self.slew = args.slew
        closed = sum(interpolate(table, self.slew) for key, table in tables.items()
                     if key[0] == "CLK" and "!ENA * !SE" in key[2])
        opened = sum(interpolate(table, self.slew) for key, table in tables.items()
                     if key[0] == "CLK" and "!ENA * !SE" not in key[2])
        opened += sum(interpolate(table, self.slew, args.gclk_load) for key, table in tables.items()
                      if key[0] == "GCLK" and key[1] == "CLK" and "!ENA * !SE" not in key[2])
        self.note(f"  Liberty at TT, slew {self.slew} ps: {closed:.4f} fJ a cycle closed (CLK pin), "
                  f"{opened:.4f} fJ open (CLK pin and the CLK to GCLK arcs at {args.gclk_load} fF)")
        engines = {}
        for instance, (cell, internal, switching, leakage, total) in power.items():
            if instance.startswith(ENGINE_PREFIX) and instance.endswith(".u_icg"):
                clk = activity.get(f"{instance}.CLK", (0.0, 0.0))[0]
                gclk = activity.get(f"{instance}.GCLK", (0.0, 0.0))[0]
                engines[instance] = (cell, internal, leakage, clk, gclk)
        closed_r = [(i, e) for i, e in engines.items() if e[0].endswith("_R") and e[4] == 0.0 and e[3] > 0]
        if closed_r:
            instance, (cell, internal, leakage, clk, gclk) = closed_r[0]
            self.icg_closed = internal / (clk / 2.0) * 1e15
            self.icg_leak = leakage * 1e6
            self.note(f"clock gate closed: {self.icg_closed:.4f} fJ a cycle, {instance} ({cell}), closed for the "
                      f"whole virus window: {internal * 1e6:.4f} uW over {clk / 2e9:.4f} GHz ({args.power}); "
                      f"Liberty gives {closed:.4f}")
        else:
            self.icg_closed = closed
            self.icg_leak = 0.0
            self.note("clock gate closed: no RVT engine gate closed for the whole window, Liberty's figure taken")
        # the open energy: Liberty's, scaled by what the open engine gates measured against Liberty's own figure
        # for their flavour
        ratios = []
        for instance, (cell, internal, leakage, clk, gclk) in sorted(engines.items()):
            share = gclk / clk if clk else 0.0
            flavour = cell.rsplit("_", 1)[1]
            lib = args.seq_lib.replace("_RVT_", {"R": "_RVT_", "L": "_LVT_", "SL": "_SLVT_"}[flavour])
            if flavour != "R":
                if not os.path.exists(lib):
                    continue
                _, flavour_tables = liberty_tables(lib, cell)
            else:
                flavour_tables = tables
            lib_closed = sum(interpolate(t, self.slew) for k, t in flavour_tables.items()
                             if k[0] == "CLK" and "!ENA * !SE" in k[2])
            lib_open = sum(interpolate(t, self.slew) for k, t in flavour_tables.items()
                           if k[0] == "CLK" and "!ENA * !SE" not in k[2])
            lib_open += sum(interpolate(t, self.slew, args.gclk_load) for k, t in flavour_tables.items()
                            if k[0] == "GCLK" and k[1] == "CLK" and "!ENA * !SE" not in k[2])
            measured = internal / (clk / 2.0) * 1e15 if clk else 0.0
            expected = share * lib_open + (1.0 - share) * lib_closed
            self.note(f"  engine gate {instance} ({cell}): open {share:.4f} of its clock's cycles, "
                      f"{internal * 1e6:.4f} uW internal, {measured:.4f} fJ a cycle; Liberty {expected:.4f}")
            if share > 0.05 and expected > 0:
                ratios.append(measured / expected)
        self.icg_ratio = statistics.mean(ratios) if ratios else 1.0
        self.icg_open = opened * self.icg_ratio
        self.note(f"clock gate open: {self.icg_open:.4f} fJ a cycle, Liberty's {opened:.4f} times "
                  f"{self.icg_ratio:.4f}, the mean ratio measured over Liberty of the {len(ratios)} engine gates "
                  f"open for more than 5% of the window")
        self.note(f"clock gate leakage: {self.icg_leak * 1e3:.4f} nW (the same RVT engine gate)")

        # leaf buffer behind a gate of more than five bits: measured data buffers of release 1.2 and Liberty
        self.buffers = {}
        for kind in ("BUFx2", "BUFx4"):
            cap_b, tables_b = liberty_tables(args.buf_lib, f"{kind}_ASAP7_75t_R")
            energies, leaks = [], []
            for instance, (cell, internal, switching, leakage, total) in power.items():
                if cell != f"{kind}_ASAP7_75t_R":
                    continue
                rate = activity.get(f"{instance}.Y", (0.0, 0.0))[0]
                leaks.append(leakage)
                if rate > 1e6:
                    energies.append(internal / (rate / 2.0) * 1e15)
            load = args.leaf_load
            lib_energy = sum(interpolate(t, self.slew, load) for k, t in tables_b.items() if k[0] == "Y")
            measured = statistics.median(energies) if energies else lib_energy
            entry = {"internal": measured, "input": cap_b["A"] * VDD * VDD,
                     "leak": statistics.mean(leaks) * 1e6 if leaks else 0.0}
            self.buffers[kind] = entry
            self.note(f"leaf buffer {kind}: {measured:.4f} fJ a cycle inside, the median over {len(energies)} "
                      f"{kind}_ASAP7_75t_R of release 1.2 whose output toggles ({args.power}); Liberty at "
                      f"{self.slew} ps and {load} fF: {lib_energy:.4f}; input pin {cap_b['A']:.4f} fF "
                      f"({args.buf_lib}), {entry['input']:.4f} fJ a cycle; leakage {entry['leak'] * 1e3:.4f} nW; "
                      f"charged only while its gate is open")
        self.note(f"per bit and closed cycle: {self.register + self.pin + self.leaf:.4f} fJ (register "
                  f"{self.register:.4f}, clock pin {self.pin:.4f}, leaf share {self.leaf:.4f}); power in uW is "
                  f"energy in fJ times the rate in GHz")

    def note(self, text):
        self.notes.append(text)

    def buffer(self, bits):
        if bits <= LEAF_BUFFER_BITS:
            return None
        return "BUFx2" if bits <= BUFX2_MAX_BITS else "BUFx4"

    def gain(self, bits, parent_ghz, closed, leaf=True):
        """Gain less cost in uW of one gate: bits, its parent's clocked rate (GHz) and its closed share."""
        per_bit = self.register + self.pin + (self.leaf if leaf else 0.0)
        saved = parent_ghz * closed * bits * per_bit
        cost = parent_ghz * (closed * self.icg_closed + (1.0 - closed) * self.icg_open + self.icg_pin)
        cost += self.icg_leak
        kind = self.buffer(bits)
        if kind:
            entry = self.buffers[kind]
            cost += parent_ghz * (1.0 - closed) * (entry["internal"] + entry["input"]) + entry["leak"]
        return saved, cost


# ---------------------------------------------------------------------------------------------------------------
# registers and groups


def read_registers(path):
    """registers.tsv -> {instance: source}, {source: instance} of the kept registers."""
    by_instance, by_source = {}, {}
    for line in open(path):
        if line.startswith("#"):
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) < 6 or words[0] == "source" or words[1] != "kept":
            continue
        by_instance[words[2]] = words[0]
        by_source[words[0]] = words[2]
    return by_instance, by_source


def stem(source):
    """u_egress.entry_data[3][17] -> u_egress.entry_data; indices inside the name become [*]."""
    name = re.sub(r"(\[[^\]]*\])+$", "", source)
    return re.sub(r"\[[^\]]*\]", "[*]", name)


def source_of(instance, by_instance):
    return by_instance.get(instance, re.sub(r"\$_[A-Z0-9_]+_$", "", instance))


def gate_rows(netlist, registers_path, counts, energy):
    tree, _ = gate_tree(netlist)
    by_instance, _ = read_registers(registers_path)
    rows = []
    for name, gate in sorted(tree.items(), key=lambda item: (engine(item[0]), natural(item[0]))):
        if engine(name):
            continue
        stems = collections.Counter(stem(source_of(r, by_instance)) for r in gate["registers"])
        group = stems.most_common(1)[0][0] if stems else "(no register)"
        row = {"gate": name, "bits": len(gate["registers"]), "parent": gate["parent"], "group": group,
               "stems": ",".join(f"{s}:{n}" for s, n in stems.most_common()), "stem_bits": dict(stems),
               "buffer": energy.buffer(len(gate["registers"])) or "-"}
        for run, (window, rows_counted) in counts.items():
            clk, gclk = rows_counted.get(name, (0, 0, 0, 0))[:2]
            to = window["to"] if window["to"] != math.inf else window["end"]
            seconds = (to - window["from"]) * 1e-9
            ghz = clk / seconds / 1e9 if seconds > 0 else 0.0
            closed = 1.0 - gclk / clk if clk else None
            saved, cost = energy.gain(row["bits"], ghz, closed if closed is not None else 0.0)
            saved_lean, cost_lean = energy.gain(row["bits"], ghz, closed if closed is not None else 0.0, leaf=False)
            row[run] = {"clk": clk, "gclk": gclk, "ghz": ghz, "closed": closed, "saved": saved, "cost": cost,
                        "gain": saved - cost, "gain_lean": saved_lean - cost_lean}
        rows.append(row)
    return tree, rows


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def parent_label(parent):
    return "free clock" if parent == FREE_CLOCK else parent


def write_table(args):
    energy = Energy(args)
    netlist = Netlist(args.netlist)
    counts = {}
    for run, path in (("virus", args.virus), ("ordinary", args.ordinary)):
        window, rows, faults = read_counts(path)
        if faults:
            for fault in faults:
                print(f"gate gain: {fault}")
            sys.exit(f"gate gain: FAIL, the {run} counts cannot be read")
        counts[run] = (window, rows)
    if counts["virus"][0]["test"] != "virus" or counts["ordinary"][0]["test"] == "virus":
        sys.exit(f"gate gain: FAIL, the virus counts are of +test={counts['virus'][0]['test']} and the ordinary "
                 f"counts of +test={counts['ordinary'][0]['test']}")
    tree, rows = gate_rows(netlist, args.registers, counts, energy)
    if not rows:
        sys.exit("gate gain: FAIL, the netlist has no inferred clock gate")
    os.makedirs(args.out, exist_ok=True)
    name = args.name or os.path.basename(os.path.dirname(os.path.abspath(args.netlist)))

    def window_text(run):
        window = counts[run][0]
        to = "the end of the run" if window["to"] == math.inf else f"{window['to']} ns"
        return (f"+test={window['test']} +seed={window['seed']}, {window['from']} ns to {to} (run ended at "
                f"{window['end']} ns)")

    header = [f"# gate gain of {name}: {args.netlist}",
              f"# virus run: {args.virus}, window {window_text('virus')}",
              f"# ordinary run: {args.ordinary}, window {window_text('ordinary')}"]
    header += [f"# {note}" for note in energy.notes]
    header += ["# gain_uw = parent_ghz * closed * bits * (register + clock pin + leaf share) less cost_uw;",
               "# cost_uw = parent_ghz * (closed * gate closed + open * gate open + gate clock pin) + gate leakage",
               f"#   + for more than {LEAF_BUFFER_BITS} bits a leaf buffer (BUFx2 to {BUFX2_MAX_BITS} bits, BUFx4 "
               "above): parent_ghz * open * (inside + input pin) + its leakage;",
               "# gain_lean_uw leaves the leaf share out; the wire to the gate's clock pin and the enable "
               "multiplexers that gating removes are not counted"]
    columns = ["gate", "bits", "parent", "group", "buffer"]
    for run in ("virus", "ordinary"):
        columns += [f"{run}_parent_edges", f"{run}_open_edges", f"{run}_parent_ghz", f"{run}_closed",
                    f"{run}_saved_uw", f"{run}_cost_uw", f"{run}_gain_uw", f"{run}_gain_lean_uw"]
    columns.append("stems")
    with open(os.path.join(args.out, "gates.tsv"), "w") as out:
        out.write("\n".join(header) + "\n")
        out.write("\t".join(columns) + "\n")
        for row in rows:
            words = [row["gate"], str(row["bits"]), parent_label(row["parent"]), row["group"], row["buffer"]]
            for run in ("virus", "ordinary"):
                r = row[run]
                words += [str(r["clk"]), str(r["gclk"]), f"{r['ghz']:.4f}",
                          "-" if r["closed"] is None else f"{r['closed']:.4f}", f"{r['saved']:.3f}",
                          f"{r['cost']:.3f}", f"{r['gain']:.3f}", f"{r['gain_lean']:.3f}"]
            words.append(row["stems"])
            out.write("\t".join(words) + "\n")
    with open(os.path.join(args.out, "energy.txt"), "w") as out:
        out.write("\n".join(energy.notes) + "\n")

    # groups
    # a gate whose registers have several stems is shared among them by bits, its cost too
    groups = collections.OrderedDict()
    for row in rows:
        for group, group_bits in row["stem_bits"].items():
            key = (group, parent_label(row["parent"]))
            entry = groups.setdefault(key, {"gates": 0, "bits": 0, "virus": [0.0, 0, 0], "ordinary": [0.0, 0, 0]})
            entry["gates"] += 1
            entry["bits"] += group_bits
            for run in ("virus", "ordinary"):
                r = row[run]
                entry[run][0] += r["gain"] * group_bits / row["bits"]
                entry[run][1] += r["clk"] * group_bits
                entry[run][2] += (r["clk"] - r["gclk"]) * group_bits
    ordered = sorted(groups.items(), key=lambda item: -item[1]["virus"][0])

    def closed_text(values):
        return "-" if values[1] == 0 else f"{values[2] / values[1]:.3f}"

    totals = {run: sum(row[run]["gain"] for row in rows) for run in ("virus", "ordinary")}
    lean = {run: sum(row[run]["gain_lean"] for row in rows) for run in ("virus", "ordinary")}
    positive = {run: sum(row[run]["gain"] for row in rows if row[run]["gain"] > 0) for run in ("virus", "ordinary")}
    losing = {run: sum(1 for row in rows if row[run]["gain"] <= 0) for run in ("virus", "ordinary")}
    bits = sum(row["bits"] for row in rows)
    solve = [row for row in rows if row["parent"].startswith("u_gate_solve")]
    lines = []
    title = f"Gain of the clock gates of {name}"
    lines += [title, "=" * len(title), ""]
    lines += [f"Netlist {args.netlist}: {len(rows)} inferred gates over {bits} bits, "
              f"{sum(1 for n in tree if engine(n))} engine gates. Virus run: {window_text('virus')}; "
              f"ordinary run: {window_text('ordinary')}. A gate's closed share is "
              "the share of its parent's clocked cycles in the window in which it passed no edge; the gain is in "
              "uW, less everything the gate adds (gates.tsv and energy.txt give each figure and its source). A "
              "group is the stem of its registers' source names; a gate whose registers have several stems is "
              "shared among them by bits (so a gate may count in two rows).", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    head = ["enable group", "parent", "gates", "bits", "closed (virus)", "gain uW (virus)", "closed (ordinary)",
            "gain uW (ordinary)"]
    lines.append("   * - " + "\n     - ".join(head))
    for (group, parent), entry in ordered:
        cells = [f"``{group}``", parent, str(entry["gates"]), str(entry["bits"]), closed_text(entry["virus"]),
                 f"{entry['virus'][0]:.1f}", closed_text(entry["ordinary"]), f"{entry['ordinary'][0]:.1f}"]
        lines.append("   * - " + "\n     - ".join(cells))
    cells = ["total", "", str(len(rows)), str(bits), "", f"{totals['virus']:.1f}", "", f"{totals['ordinary']:.1f}"]
    lines.append("   * - " + "\n     - ".join(cells))
    lines.append("")
    verdict = "enough" if totals["virus"] >= GOAL_UW else f"{GOAL_UW - totals['virus']:.1f} uW short"
    lines.append(f"Total on the virus run: {totals['virus']:.1f} uW, {totals['virus'] / GOAL_UW * 100:.0f}% of the "
                 f"{GOAL_UW / 1000:.2f} mW that the power goal still needs ({verdict}"
                 f"); {losing['virus']} gates lose, and the gates that gain give {positive['virus']:.1f} uW; without "
                 f"the leaf share {lean['virus']:.1f} uW. On the ordinary run (an estimate): "
                 f"{totals['ordinary']:.1f} uW ({losing['ordinary']} gates lose; without the leaf share "
                 f"{lean['ordinary']:.1f} uW).")
    lines.append("")
    if solve:
        lines.append(f"Behind the solver's engine gate (u_gate_solve): {len(solve)} gates, "
                     f"{sum(r['bits'] for r in solve)} bits, {sum(r['virus']['gain'] for r in solve):.1f} uW on "
                     f"the virus run, {sum(r['ordinary']['gain'] for r in solve):.1f} uW on the ordinary run.")
    else:
        lines.append("Behind the solver's engine gate (u_gate_solve): no gate.")
    lines.append("")
    with open(os.path.join(args.out, "groups.rst"), "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))
    print(f"gate gain: wrote {args.out}/gates.tsv, groups.rst and energy.txt")
    return 0


# ---------------------------------------------------------------------------------------------------------------
# cross-check against release 1.2's virus activity


def crosscheck(args):
    netlist = Netlist(args.netlist)
    tree, _ = gate_tree(netlist)
    window, counted, faults = read_counts(args.virus)
    if faults:
        for fault in faults:
            print(f"crosscheck: {fault}")
        print("crosscheck: FAIL, the virus counts cannot be read")
        return 1
    asked = [float(value) for value in args.activity_window.split(":")]
    if window["test"] != "virus" or abs(window["from"] - asked[0]) > 1e-3 or window["to"] == math.inf or abs(
            window["to"] - asked[1]) > 1e-3:
        print(f"crosscheck: FAIL, the counts are of +test={window['test']} from {window['from']} to {window['to']} "
              f"ns, not of the virus run in the activity's window {asked[0]} to {asked[1]} ns")
        return 1
    seconds = (window["to"] - window["from"]) * 1e-9
    activity = read_activity(args.activity)
    routed = Netlist(args.routed)
    routed_registers = {name for name, (master, pins) in routed.cells.items() if REGISTER_MASTER.match(master)}
    routed_by_source = collections.defaultdict(list)
    for name in routed_registers:
        routed_by_source[re.sub(r"\$_[A-Z0-9_]+_$", "", name)].append(name)
    by_instance, _ = read_registers(args.registers)
    detail_gate = {}
    for line in open(args.registers):
        words = line.rstrip("\n").split("\t")
        if len(words) >= 6 and words[1] == "kept":
            found = re.match(r"behind the clock gate (\S+)$", words[5])
            if found:
                detail_gate[words[2]] = found.group(1)
    lines = []
    matched_name, matched_source, unmatched, violations, checked = 0, 0, [], [], 0
    record_faults = []
    slack = []
    for gate, node in sorted(tree.items(), key=lambda item: natural(item[0])):
        if engine(gate):
            continue
        if gate not in counted:
            record_faults.append(f"{gate}: not in the counts")
            continue
        open_edges = counted[gate][1]
        for register in node["registers"]:
            if detail_gate.get(register) not in (None, gate):
                record_faults.append(f"{register}: behind {gate} in the netlist, behind {detail_gate[register]} "
                                     "in the register record")
            if register in routed_registers:
                routed_name = register
                matched_name += 1
            else:
                source = source_of(register, by_instance)
                candidates = routed_by_source.get(source, [])
                if len(candidates) != 1:
                    unmatched.append(register)
                    continue
                routed_name = candidates[0]
                matched_source += 1
            rate = None
            for pin in ("QN", "Q"):
                if f"{routed_name}.{pin}" in activity:
                    rate = activity[f"{routed_name}.{pin}"][0]
                    break
            if rate is None:
                unmatched.append(register)
                continue
            toggles = rate * seconds
            checked += 1
            slack.append(open_edges - toggles)
            # the activity's rates are printed to six figures: allow their rounding
            if toggles > open_edges + max(0.5, toggles * 1e-5):
                violations.append((gate, register, routed_name, toggles, open_edges))
    gated_bits = sum(len(node["registers"]) for gate, node in tree.items() if not engine(gate))
    lines.append(f"crosscheck of {args.netlist} against {args.activity}")
    lines.append(f"window {window['from']} to {window['to']} ns ({seconds * 1e9:.1f} ns); {gated_bits} registers "
                 f"behind {sum(1 for g in tree if not engine(g))} inferred gates")
    lines.append(f"matched in release 1.2's routed netlist {args.routed}: {matched_name} by instance name, "
                 f"{matched_source} by source name (registers.tsv), {len(unmatched)} not matched; {checked} checked")
    if unmatched:
        lines.append("not matched: " + ", ".join(unmatched[:TRUNCATE]) + (" ..." if len(unmatched) > TRUNCATE else ""))
    if slack:
        tight = sum(1 for value in slack if abs(value) < 0.5)
        lines.append(f"open edges less Q toggles: least {round(min(slack), 1) + 0.0:.1f}, median "
                     f"{statistics.median(slack):.1f}; {tight} registers toggle at every open edge")
    for fault in record_faults[:TRUNCATE]:
        lines.append(f"record: {fault}")
    lines.append(f"violations (Q toggles more often than its gate opened): {len(violations)}")
    for gate, register, routed_name, toggles, open_edges in violations[:TRUNCATE]:
        lines.append(f"  {register} ({routed_name}) behind {gate}: {toggles:.1f} toggles, {open_edges} open edges")
    failed = bool(violations) or checked == 0 or bool(record_faults)
    if checked == 0:
        lines.append("no register could be checked")
    lines.append(f"crosscheck: {'FAIL' if failed else 'PASS'}")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "crosscheck.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


# ---------------------------------------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("counts")
    check.add_argument("netlist")
    check.add_argument("--from", dest="from_ns", required=True)
    check.add_argument("--to", required=True)
    sign_off = "build/signoff/chp-r12"
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib = f"{flow_home}/platforms/asap7/lib/NLDM"
    for command in ("table", "crosscheck"):
        sub = commands.add_parser(command)
        sub.add_argument("--netlist", required=True)
        sub.add_argument("--registers", required=True)
        sub.add_argument("--virus", required=True)
        sub.add_argument("--activity", default=f"{sign_off}/activity/activity.tcl")
        sub.add_argument("--routed", default="build/r12/flow/6_final.v")
        sub.add_argument("--out", required=True)
        sub.add_argument("--activity-window", default="209351.4:212679.1",
                         help="FROM:TO in ns of the activity's run (the sign-off's +so_from_ns and +so_to_ns)")
        if command == "table":
            sub.add_argument("--ordinary", required=True)
            sub.add_argument("--power", default=f"{sign_off}/power/instances.tsv")
            sub.add_argument("--seq-lib", default=f"{lib}/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
            sub.add_argument("--buf-lib", default=f"{lib}/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz")
            sub.add_argument("--slew", type=float, default=30.5,
                             help="clock slew in ps for Liberty lookups (release 1.2's register clock at TT)")
            sub.add_argument("--gclk-load", type=float, default=3.4,
                             help="load of a gate's GCLK in fF (five register clock pins and their wire)")
            sub.add_argument("--leaf-load", type=float, default=15.0,
                             help="load of a leaf buffer behind a gate in fF, for the Liberty comparison")
            sub.add_argument("--name")
    args = parser.parse_args()
    if args.command == "check":
        return check_counts(args)
    if args.command == "table":
        return write_table(args)
    return crosscheck(args)


if __name__ == "__main__":
    sys.exit(main())
