#!/usr/bin/env python3
"""Compare the hand-off views of two releases of chp.

usage: compare_views.py OLD_DIR NEW_DIR [--tolerance-ps 0.5] [--slack-limit-ps 2]
"""

import argparse
import csv
import difflib
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

DESIGN = "chp"
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
LIBERTY_FILES = [f"{DESIGN}_{corner}.lib" for corner in CORNERS] + [f"{DESIGN}_shift_{corner}.lib" for corner in CORNERS]
SDC_FILES = [f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
CLOCK_KINDS = ("clock", "memory", "lead", "port")


class ViewError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except FileNotFoundError:
        raise ViewError(f"missing {path}")
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")


def table(rows, indent="  "):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(cell).ljust(width) for cell, width in zip(row, widths)]
        lines.append(indent + "  ".join(cells).rstrip())
    return lines


def number(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def change(old, new, digits=2):
    return "-" if old is None or new is None else f"{new - old:+.{digits}f}"


# abstract

def read_lef(path):
    dbu = None
    macros = {}
    macro = pin = shapes = None
    pin_name = layer = None
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
            dbu = int(words[2])
        elif keyword == "MACRO":
            if dbu is None:
                raise ViewError(f"{path}:{line_number}: MACRO ahead of DATABASE MICRONS")
            macro = {"outline": {}, "pins": {}, "obs": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "END":
            if len(words) == 1:
                shapes = layer = None
            elif pin is not None and words[1] == pin_name:
                pin = shapes = None
            elif words[1] in macros:
                macro = None
        elif keyword == "PIN":
            pin_name = words[1]
            pin = {"attributes": {}, "shapes": []}
            macro["pins"][pin_name] = pin
        elif keyword == "OBS":
            shapes = macro["obs"]
        elif keyword == "PORT":
            shapes = pin["shapes"]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON", "VIA"):
            if shapes is None:
                raise ViewError(f"{path}:{line_number}: shape outside a port or OBS")
            shapes.append((layer, keyword, tuple(coordinate(word, dbu) for word in words[1:])))
        elif pin is not None:
            pin["attributes"][keyword] = " ".join(words[1:])
        else:
            macro["outline"][keyword] = tuple(coordinate(word, dbu) for word in words[1:])
    if DESIGN not in macros:
        raise ViewError(f"{path}: no MACRO {DESIGN}")
    return dbu, macros[DESIGN]


def coordinate(word, dbu):
    try:
        return round(float(word) * dbu)
    except ValueError:
        return word


def values_text(values, dbu):
    return " ".join(f"{value / dbu:g}" if isinstance(value, int) else value for value in values)


def shape_text(shape, dbu):
    layer, kind, values = shape
    return f"{layer} {kind.lower()} {values_text(values, dbu)}"


def shape_changes(old_shapes, new_shapes, dbu, limit=6):
    old_count, new_count = Counter(old_shapes), Counter(new_shapes)
    removed = sorted((old_count - new_count).elements())
    added = sorted((new_count - old_count).elements())
    lines = [f"- {shape_text(shape, dbu)}" for shape in removed] + [f"+ {shape_text(shape, dbu)}" for shape in added]
    if len(lines) > limit:
        lines = lines[:limit] + [f"... {len(lines) - limit} more"]
    return lines


def compare_lef(old_dir, new_dir):
    old_dbu, old = read_lef(old_dir / f"{DESIGN}.lef")
    new_dbu, new = read_lef(new_dir / f"{DESIGN}.lef")
    if old_dbu != new_dbu:
        return False, [f"database units differ: {old_dbu} against {new_dbu}"]
    dbu = old_dbu
    lines = []
    for keyword in sorted(set(old["outline"]) | set(new["outline"])):
        old_value, new_value = old["outline"].get(keyword), new["outline"].get(keyword)
        if old_value != new_value:
            old_text = values_text(old_value, dbu) if old_value is not None else "absent"
            new_text = values_text(new_value, dbu) if new_value is not None else "absent"
            lines.append(f"{keyword.lower()}: {old_text} -> {new_text}")
    for name in sorted(set(old["pins"]) - set(new["pins"])):
        lines.append(f"pin {name} removed")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        lines.append(f"pin {name} added")
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        old_pin, new_pin = old["pins"][name], new["pins"][name]
        for keyword in sorted(set(old_pin["attributes"]) | set(new_pin["attributes"])):
            old_value, new_value = old_pin["attributes"].get(keyword), new_pin["attributes"].get(keyword)
            if old_value != new_value:
                lines.append(f"pin {name} {keyword.lower()}: {old_value} -> {new_value}")
        moved = shape_changes(old_pin["shapes"], new_pin["shapes"], dbu)
        if moved:
            lines.append(f"pin {name} shapes:")
            lines += ["  " + line for line in moved]
    obs = shape_changes(old["obs"], new["obs"], dbu)
    if obs:
        lines.append("obs:")
        lines += ["  " + line for line in obs]
    if lines:
        return False, lines
    shape_count = sum(len(pin["shapes"]) for pin in new["pins"].values())
    size = values_text(new["outline"].get("SIZE", ()), dbu)
    return True, [f"pins, shapes and outline equal ({len(new['pins'])} pins, {shape_count} pin shapes, "
                  f"{len(new['obs'])} obs shapes, size {size})"]


# netlist ports

DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)


def read_ports(path):
    text = read_text(path)
    header = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ViewError(f"{path}: no module {DESIGN}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ViewError(f"{path}: module {DESIGN} has no endmodule")
    order = [name.strip() for name in header.group(1).split(",") if name.strip()]
    ports = {}
    for declaration in DECLARATION.finditer(text, header.end(), end):
        direction, rest = declaration.groups()
        rest = re.sub(r"\b(wire|reg|signed)\b", " ", rest)
        bus = re.match(r"\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", rest)
        width = f"[{bus.group(1)}:{bus.group(2)}]" if bus else ""
        names = rest[bus.end():] if bus else rest
        for name in names.split(","):
            if name.strip():
                ports[name.strip()] = (direction, width)
    undeclared = [name for name in order if name not in ports]
    if undeclared:
        raise ViewError(f"{path}: ports without a declaration: {' '.join(undeclared[:5])}")
    return order, ports


def port_bits(width):
    if not width:
        return 1
    high, low = width[1:-1].split(":")
    return abs(int(high) - int(low)) + 1


def compare_netlist(old_dir, new_dir):
    old_order, old = read_ports(old_dir / f"{DESIGN}.v")
    new_order, new = read_ports(new_dir / f"{DESIGN}.v")
    lines = []
    for name in sorted(set(old) | set(new)):
        if old.get(name) != new.get(name):
            old_text = " ".join(old[name]).strip() if name in old else "absent"
            new_text = " ".join(new[name]).strip() if name in new else "absent"
            lines.append(f"{name}: {old_text} -> {new_text}")
    if not lines and old_order != new_order:
        lines.append("port order differs: " + " ".join(old_order) + " -> " + " ".join(new_order))
    if lines:
        return False, lines
    bits = sum(port_bits(width) for _, width in new.values())
    return True, [f"ports equal ({len(new)} ports, {bits} bits)"]


# timing models

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = [token for token in TOKEN.findall(read_text(path)) if not token.startswith("/*") and token != "\\"]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ViewError(f"{path}: expected '{expected}' but found '{token}' at token {position}")
        position += 1
        return token

    def arguments():
        values = []
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            separator = take()
            if separator == ":":
                value = []
                while tokens[position] != ";":
                    value.append(take().strip('"'))
                take(";")
                group.attributes[name] = " ".join(value)
            elif separator == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    take("{")
                    group.groups.append(body(Group(name, values)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take(";")
                    group.complex[name] = values
            else:
                raise ViewError(f"{path}: unexpected '{separator}' after '{name}' at token {position}")

    try:
        take("library")
        take("(")
        library = Group("library", arguments())
        take("{")
        return body(library)
    except IndexError:
        raise ViewError(f"{path}: unexpected end of file")


def unit_scale(text, units, what, path):
    if not text:
        raise ViewError(f"{path}: no {what}")
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ViewError(f"{path}: cannot read the {what} '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


# the models hold an early and a late group for one arc, told apart only by an sdf_cond, so the
# condition joins the key, and a repeat beyond that is numbered in file order
def timing_key(pin, timing, arcs):
    attributes = timing.attributes
    key = (pin, attributes.get("related_pin", "-"), attributes.get("timing_type", "combinational"),
           attributes.get("timing_sense", "-"), attributes.get("sdf_cond") or attributes.get("when") or "")
    repeat = 1
    while key + (repeat,) in arcs:
        repeat += 1
    return key + (repeat,)


def arc_name(key):
    pin, related, timing_type, sense, condition, repeat = key
    name = f"{pin} <- {related} {timing_type}"
    if sense != "-":
        name += f" {sense}"
    if condition:
        name += f" [{condition}]"
    if repeat > 1:
        name += f" #{repeat}"
    return name


def read_liberty(path):
    library = parse_liberty(path)
    time_ps = unit_scale(library.attributes.get("time_unit"), {"ps": 1.0, "ns": 1e3, "us": 1e6}, "time_unit", path)
    load = library.complex.get("capacitive_load_unit", [])
    capacitance_ff = unit_scale("".join(load), {"ff": 1.0, "pf": 1e3}, "capacitive_load_unit", path)
    templates = {group.args[0]: {name: values for name, values in group.complex.items() if name.startswith("index_")}
                 for group in library.groups if group.kind.endswith("_template") and group.args}
    cells = {}
    for cell in library.children("cell"):
        pins, arcs = {}, {}
        for supply in cell.children("pg_pin"):
            pins[supply.args[0]] = ("supply", supply.attributes.get("pg_type"), None)
        members = []
        for group in cell.groups:
            if group.kind in ("bus", "bundle"):
                pins[f"{group.kind} {group.args[0]}"] = (group.attributes.get("direction"), None, None)
                members += group.children("pin")
            elif group.kind == "pin":
                members.append(group)
        for pin in members:
            capacitance = pin.attributes.get("capacitance")
            capacitance = round(float(capacitance) * capacitance_ff, 6) if capacitance is not None else None
            for name in pin.args:
                pins[name] = (pin.attributes.get("direction"), None, capacitance)
                for timing in pin.children("timing"):
                    key = timing_key(name, timing, arcs)
                    arcs[key] = timing_tables(timing, time_ps, templates)
        cells[cell.args[0]] = (pins, arcs)
    if not cells:
        raise ViewError(f"{path}: no cell")
    return library.attributes.get("time_unit"), cells


def timing_tables(timing, time_ps, templates):
    tables = {}
    for group in timing.groups:
        if "values" not in group.complex:
            continue
        rows = [[float(value) * time_ps for value in row.split(",") if value.strip()] for row in group.complex["values"]]
        index = dict(templates.get(group.args[0] if group.args else "", {}))
        index.update({name: values for name, values in group.complex.items() if name.startswith("index_")})
        tables[group.kind] = (rows, index)
    return tables


# a table is compared entry by entry even where its breakpoints moved, and the move is noted beside it
def arc_change(old_tables, new_tables):
    worst = (0.0, "-", None, None)
    notes = []
    for kind in sorted(set(old_tables) | set(new_tables)):
        if kind not in old_tables or kind not in new_tables:
            notes.append(f"{kind} {'added' if kind not in old_tables else 'removed'}")
            continue
        (old_rows, old_index), (new_rows, new_index) = old_tables[kind], new_tables[kind]
        if [len(row) for row in old_rows] != [len(row) for row in new_rows]:
            notes.append(f"{kind} table size changed")
            continue
        if old_index != new_index:
            notes.append(f"{kind} breakpoints changed")
        for row, (old_row, new_row) in enumerate(zip(old_rows, new_rows)):
            for column, (old_value, new_value) in enumerate(zip(old_row, new_row)):
                if abs(new_value - old_value) > worst[0]:
                    place = f"{kind}[{row},{column}]" if len(old_rows) > 1 else f"{kind}[{column}]"
                    worst = (abs(new_value - old_value), place, old_value, new_value)
    return worst, notes


def compare_liberty_file(name, old_dir, new_dir, tolerance):
    old_unit, old_cells = read_liberty(old_dir / name)
    new_unit, new_cells = read_liberty(new_dir / name)
    lines = [f"time unit {old_unit}" + (f" -> {new_unit}" if new_unit != old_unit else "")]
    ok = True
    for cell in sorted(set(old_cells) - set(new_cells)):
        lines.append(f"cell {cell} removed")
        ok = False
    for cell in sorted(set(new_cells) - set(old_cells)):
        lines.append(f"cell {cell} added")
        ok = False
    for cell in sorted(set(old_cells) & set(new_cells)):
        old_pins, old_arcs = old_cells[cell]
        new_pins, new_arcs = new_cells[cell]
        # a pin added, removed or turned fails; a pin's capacitance follows the wires behind it and is reported
        pin_lines = []
        load_lines = []
        for pin in sorted(set(old_pins) | set(new_pins)):
            old_pin, new_pin = old_pins.get(pin), new_pins.get(pin)
            if old_pin == new_pin:
                continue
            line = f"  pin {pin}: {describe_pin(old_pin)} -> {describe_pin(new_pin)}"
            if old_pin is not None and new_pin is not None and old_pin[:2] == new_pin[:2]:
                load_lines.append(line)
            else:
                pin_lines.append(line)
        if pin_lines:
            ok = False
            lines.append(f"cell {cell} pins differ:")
            lines += pin_lines
        else:
            lines.append(f"cell {cell} pins equal ({len(new_pins)} pins and directions)")
        if load_lines:
            lines.append(f"cell {cell} pin capacitance changed on {len(load_lines)} pins:")
            lines += load_lines

        removed = sorted(set(old_arcs) - set(new_arcs))
        added = sorted(set(new_arcs) - set(old_arcs))
        rows = []
        largest = 0.0
        for key in sorted(set(old_arcs) & set(new_arcs)):
            (size, place, old_value, new_value), notes = arc_change(old_arcs[key], new_arcs[key])
            largest = max(largest, size)
            if notes or size > tolerance:
                rows.append((size, arc_name(key), place, number(old_value),
                             number(new_value), change(old_value, new_value), ", ".join(notes)))
        lines.append(f"arcs {len(old_arcs)} -> {len(new_arcs)}, {len(added)} added, {len(removed)} removed, "
                     f"largest change {largest:.2f} ps, {sum(row[0] > tolerance for row in rows)} above {tolerance:g} ps")
        lines += [f"  removed {arc_name(key)}" for key in removed]
        lines += [f"  added {arc_name(key)}" for key in added]
        if rows:
            rows.sort(key=lambda row: -row[0])
            header = ("arc", "worst entry", "old ps", "new ps", "change", "note")
            lines += table([header] + [row[1:] for row in rows], indent="    ")
    return ok, lines


def describe_pin(pin):
    if pin is None:
        return "absent"
    direction, supply, capacitance = pin
    if direction == "supply":
        return f"supply {supply}"
    return f"{direction} {capacitance} fF" if capacitance is not None else direction or "-"


# constraints

def sdc_lines(path):
    return [line.rstrip() for line in read_text(path).splitlines()
            if line.strip() and not line.lstrip().startswith("#")]


def compare_sdc_file(name, old_dir, new_dir):
    old, new = sdc_lines(old_dir / name), sdc_lines(new_dir / name)
    diff = list(difflib.unified_diff(old, new, lineterm="", n=0))[2:]
    if not diff:
        return True, [f"equal ({len(new)} lines)"]
    return True, diff


# static drop

def read_drop(path):
    rows = list(csv.DictReader(read_text(path).splitlines()))
    if not rows or "rail" not in rows[0] or "worst_mv" not in rows[0]:
        raise ViewError(f"{path}: no rail and worst_mv columns")
    try:
        return {row["rail"]: {column: float(value) for column, value in row.items()
                              if column.startswith("worst_") and "_um" not in column} for row in rows}
    except (TypeError, ValueError) as error:
        raise ViewError(f"{path}: {error}")


def compare_drop(old_dir, new_dir):
    old = read_drop(old_dir / "ir_drop.csv")
    new = read_drop(new_dir / "ir_drop.csv")
    columns = [column for column in ("worst_mv", "worst_pct", "worst_mv_at_125", "worst_pct_at_125")
               if all(column in values for values in list(old.values()) + list(new.values()))]
    rows = [("rail", "figure", "old", "new", "change")]
    for rail in sorted(set(old) | set(new)):
        for column in columns:
            old_value = old.get(rail, {}).get(column)
            new_value = new.get(rail, {}).get(column)
            digits = 3 if "pct" in column else 2
            rows.append((rail, column, number(old_value, digits), number(new_value, digits), change(old_value, new_value, digits)))
    return True, table(rows, indent="")


# port group slack of the timing models

# groups whose slack may move between the releases, each for the ECO logic on the worst paths that its patterns name
# a move is excused only while the group's worst path matches one of its patterns, so a listed group whose worst path
# turns to another port still fails.
LISTED_GROUPS = {
    "egress_ready": (["m_axis_tready -> *"],
                     "m_axis_tready now also reaches the new handover register u_egress.last_taken, through a buffer "
                     "on the net behind its input buffer and the AND of tvalid, tlast and tready."),
    "register_reset": (["hresetn -> *"],
                       "hresetn now also reaches the read select of the OR terms ahead of the hrdata registers and "
                       "the resets of the new registers, and the worst setup path to hrdata passes an OR term."),
    "register_in": (["haddr* -> *", "hsel -> *", "htrans* -> *", "hwrite -> *", "hready -> *"],
                    "The address-phase inputs now also reach the new select register "
                    "u_control.u_ahb_regs.data_predictions through the decode of 0x020."),
}


def read_port_slack(folder):
    slacks = {}
    for line in read_text(folder / "model_timing.txt").splitlines():
        words = line.split()
        if len(words) < 7 or words[0] not in MODES:
            continue
        mode, corner, group, check = words[:4]
        # the crossing rows carry no difference column, so the model's slack is the last number of three
        slacks[(mode, corner, group, check)] = words[6]
    if not slacks:
        raise ViewError(f"{folder / 'model_timing.txt'}: no port group rows")
    return slacks


def worst_path(folder, mode, corner, group, check):
    path = folder / "work" / f"ports_block_{mode}_{corner}.txt"
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:2] == [group, check] and len(words) == 5:
                return f"{words[3]} -> {words[4]}"
    return "-"


def read_pending(path, prefix):
    """Rows of the project's pending list whose key starts with prefix: key -> reason."""
    rows = {}
    if path is None:
        return rows
    for line in read_text(path).splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith(prefix):
            rows[words[0][len(prefix):]] = words[1] if len(words) > 1 else ""
    return rows


def compare_port_slack(old_dir, new_dir, limit, report=False, pending=None):
    """Port groups whose slack moved by more than limit fail, unless the group is listed or pending.
    With report set (a new implementation) every move is listed and none fails."""
    old, new = read_port_slack(old_dir), read_port_slack(new_dir)
    pending = pending or {}
    rows = [("mode", "cnr", "group", "check", "old ps", "new ps", "change", "status", "worst path, new release")]
    moved_groups = set()
    pending_seen = set()
    failed = 0
    for key in list(old) + [key for key in new if key not in old]:
        old_value, new_value = old.get(key, "absent"), new.get(key, "absent")
        try:
            moved = abs(float(new_value) - float(old_value))
            difference = f"{float(new_value) - float(old_value):+.2f}"
        except ValueError:
            moved, difference = (0.0, "") if old_value == new_value else (float("inf"), "")
        if moved <= limit:
            continue
        group, path = key[2], worst_path(new_dir, *key)
        patterns = LISTED_GROUPS.get(group, ([], ""))[0]
        status = "listed" if any(fnmatch.fnmatchcase(path, pattern) for pattern in patterns) else "FAIL"
        if report:
            status = "moved"
        elif status == "FAIL" and group in pending:
            status = "pending"
            pending_seen.add(group)
        failed += status == "FAIL"
        if status == "listed":
            moved_groups.add(group)
        rows.append(key + (old_value, new_value, difference, status, path))
    lines = [f"{len(set(old) | set(new))} port checks, {len(rows) - 1} moved by more than {limit:g} ps, "
             f"{failed} of them outside the listed groups and paths"]
    if len(rows) > 1:
        lines += table(rows, indent="  ")
    lines += [f"listed {group}: {LISTED_GROUPS[group][1]}" for group in sorted(moved_groups)]
    lines += [f"pending {group}: {pending[group]}" for group in sorted(pending_seen)]
    # a pending row under which nothing fails is stale
    for group in sorted(set(pending) - pending_seen):
        lines.append(f"FAIL: the pending row for {group} matches no failing port group")
        failed += 1
    return not failed, lines


# clock reports

def read_clock(path):
    lines = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0] not in CLOCK_KINDS:
            continue
        fields = dict(word.split("=", 1) for word in words[1:] if "=" in word)
        group, clock = fields.get("group", "-"), fields.get("clock", "-")
        name = f"{words[0]} {group}" + (f" on {clock}" if clock != group else "")
        try:
            lines[name] = {key: float(fields[key]) for key in ("min_ps", "mean_ps", "max_ps", "skew_ps") if key in fields}
        except ValueError as error:
            raise ViewError(f"{path}: {error}")
    return lines


def compare_clock_file(name, old_dir, new_dir):
    old, new = read_clock(old_dir / name), read_clock(new_dir / name)
    if not old and not new:
        return True, ["no insertion delay or skew lines"]
    rows = [("line", "mean old", "mean new", "max old", "max new", "skew old", "skew new")]
    for line in list(old) + [line for line in new if line not in old]:
        old_values, new_values = old.get(line, {}), new.get(line, {})
        row = [line]
        for key in ("mean_ps", "max_ps", "skew_ps"):
            row += [number(old_values.get(key)), number(new_values.get(key))]
        rows.append(row)
    return True, table(rows, indent="")


def run(title, check, *arguments):
    print(title)
    try:
        ok, lines = check(*arguments)
    except ViewError as error:
        ok, lines = False, [f"cannot check: {error}"]
    except ValueError as error:
        ok, lines = False, [f"cannot check: unreadable number, {error}"]
    for line in lines:
        print("  " + line)
    if not ok:
        print("  failed")
    print()
    return ok


def main():
    parser = argparse.ArgumentParser(description="compare the hand-off views of two releases")
    parser.add_argument("old_dir", type=Path)
    parser.add_argument("new_dir", type=Path)
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--slack-limit-ps", type=float, default=2.0)
    parser.add_argument("--report", action="store_true",
                        help="a new implementation: list the port groups that moved, fail on none of them")
    parser.add_argument("--pending", type=Path, help="the project's pending list")
    parser.add_argument("--pending-prefix", default="compare-views-",
                        help="rows of the pending list that name a port group after this prefix")
    options = parser.parse_args()
    old_dir, new_dir, tolerance = options.old_dir, options.new_dir, options.tolerance_ps
    print(f"old {old_dir}\nnew {new_dir}\n")

    results = [run(f"abstract {DESIGN}.lef", compare_lef, old_dir, new_dir)]
    results.append(run(f"netlist ports {DESIGN}.v", compare_netlist, old_dir, new_dir))
    for name in LIBERTY_FILES:
        results.append(run(f"timing model {name}", compare_liberty_file, name, old_dir, new_dir, tolerance))
    for name in SDC_FILES:
        results.append(run(f"constraints {name}", compare_sdc_file, name, old_dir, new_dir))
    try:
        pending = read_pending(options.pending, options.pending_prefix)
    except ViewError as error:
        print(f"cannot read the pending list: {error}")
        return 1
    results.append(run("port group slack model_timing.txt", compare_port_slack, old_dir, new_dir, options.slack_limit_ps,
                       options.report, pending))
    results.append(run("static drop ir_drop.csv", compare_drop, old_dir, new_dir))

    # a clock report that only one release has is missing from the other, so both lists are walked
    clock_files = sorted({path.name for folder in (old_dir, new_dir) for path in folder.glob("clock_*.txt")})
    if not clock_files:
        results.append(run("clock reports", lambda *_: (False, [f"no clock_*.txt in {old_dir} or {new_dir}"])))
    for name in clock_files:
        results.append(run(f"clock report {name}", compare_clock_file, name, old_dir, new_dir))

    failed = results.count(False)
    print(f"{len(results)} views compared, {failed} failed" if failed else f"{len(results)} views compared, none failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
