import argparse
import hashlib
import math
import os
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

POWER_COLUMNS = ("instance", "cell", "total_w")

# tiles one M5 pitch square from the core's lower-left corner moved 0.3 um east, as in flow/straps.tcl
ORIGIN_SHIFT_UM = 0.3

# the run counts as one on this placement while at most this share of the placed cells is missing from
# it or placed more than a tile away in its layout. The hold repair after the tree legalizes a few percent of
# the cells by up to a few microns, which moves no cell's power out of its tile's reach.
MOST_STRAYS = 0.01


def fail(message):
    sys.exit(f"strap_tiles: {message}")


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    text = path.read_text()
    pitch = re.search(r"^set m5_strap \{\s*\S+\s+(\S+)\s*\}", text, re.M)
    memories = re.search(r"^set memory_power_mw \{([^}]*)\}", text, re.M)
    if not pitch or not memories:
        fail(f"{path}: no m5_strap or memory_power_mw")
    words = memories.group(1).split()
    if len(words) % 2:
        fail(f"{path}: memory_power_mw is not master and power pairs")
    return float(pitch.group(1)), {master: float(mw) for master, mw in zip(words[::2], words[1::2])}


def read_sizes(lef_dir):
    sizes = {}
    paths = sorted(lef_dir.glob("*.lef"))
    if not paths:
        fail(f"{lef_dir}: no LEF files")
    for path in paths:
        text = path.read_text(errors="replace")
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(2), re.M)
            if size:
                sizes.setdefault(macro.group(1), set()).add((float(size.group(1)), float(size.group(2))))
    return sizes


def read_def(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    units, row_x, row_y, components = None, [], [], {}
    section, statement = None, ""
    with path.open(errors="replace") as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    row_x.append(int(words[3]))
                    row_y.append(int(words[4]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = "end"
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
            if len(words) < 3 or words[0] != "-" or not place:
                fail(f"{path}: unplaced or unreadable component: {' '.join(words[:3])}")
            components[plain(words[1])] = (words[2], int(place.group(1)), int(place.group(2)))
    if units is None or not row_x or section != "end":
        fail(f"{path}: no UNITS, ROW or complete COMPONENTS section")
    return units, (min(row_x), min(row_y)), components


def read_power(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    data = path.read_bytes()
    if not data.endswith(b"\n"):
        fail(f"{path}: ends inside a line, truncated")
    lines = data.decode(errors="replace").splitlines()
    header = lines[0].split("\t") if lines else []
    if any(column not in header for column in POWER_COLUMNS):
        fail(f"{path}: the header lacks one of {', '.join(POWER_COLUMNS)}")
    columns = [header.index(column) for column in POWER_COLUMNS]
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        row = line.split("\t")
        try:
            name, cell, watts = (row[column] for column in columns)
            watts = float(watts)
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot read {line!r}")
        if not math.isfinite(watts) or watts < 0:
            fail(f"{path}:{number}: power {watts} W")
        power[plain(name)] = (cell, watts)
    if not power:
        fail(f"{path}: no instances")
    return power, hashlib.sha256(data).hexdigest()


# the same text that flow/r12/straps.tcl digests from the database
def placement_digest(cells):
    lines = sorted(f"{name} {master} {x} {y}\n" for name, (master, x, y) in cells.items())
    return hashlib.sha256("".join(lines).encode()).hexdigest()


def size_of(sizes, master, units):
    if master not in sizes:
        fail(f"no LEF size for {master}")
    if len(sizes[master]) > 1:
        fail(f"{master} has two sizes in the LEF files: {sorted(sizes[master])}")
    width, height = next(iter(sizes[master]))
    return round(width * units), round(height * units)


def main():
    parser = argparse.ArgumentParser(description="Tile power for the local straps from a sign-off power run.")
    parser.add_argument("placement", type=Path, help="DEF of the strap stage's input (5_cts.def)")
    parser.add_argument("power", type=Path, help="per-instance power of the run without local straps")
    parser.add_argument("-o", "--output", type=Path, required=True, help="table to write")
    parser.add_argument("--run-layout", type=Path,
                        help="DEF that the power run was made on (default: layout/final.def of the run)")
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--lef-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", ".")) / "platforms" / "asap7" / "lef")
    args = parser.parse_args()

    pitch_um, memory_mw = read_settings(args.settings)
    units, (core_x, core_y), components = read_def(args.placement)
    power, power_digest = read_power(args.power)
    run_layout = args.run_layout or args.power.parent.parent / "layout" / "final.def"
    _, _, run_components = read_def(run_layout)
    sizes = read_sizes(args.lef_dir)

    memories = {name: entry for name, entry in components.items() if entry[0] in memory_mw}
    cells = {name: entry for name, entry in components.items() if name not in memories}
    unknown = sorted({master for master, _, _ in cells.values() if "_ASAP7_" not in master})
    if unknown:
        fail(f"{args.settings}: no memory_power_mw for {', '.join(unknown)}")

    # the run on this placement
    missing = [name for name in cells if name not in power]
    moved = [name for name, (_, x, y) in cells.items()
             if name in run_components and run_components[name][1:] != (x, y)]
    reach = round(pitch_um * units)
    far = [name for name in moved
           if abs(run_components[name][1] - cells[name][1]) + abs(run_components[name][2] - cells[name][2]) > reach]
    if len(missing) + len(far) > MOST_STRAYS * len(cells):
        fail(f"{args.power} is not a run on {args.placement}: of {len(cells)} cells {len(missing)} are missing "
             f"from it and {len(far)} placed more than a tile away in {run_layout}")

    # mean power of each master in the run
    master_sum, master_count = defaultdict(float), defaultdict(int)
    for cell, watts in power.values():
        master_sum[cell] += watts
        master_count[cell] += 1

    tile = round(pitch_um * units)
    origin_x = core_x + round(ORIGIN_SHIFT_UM * units)
    origin_y = core_y
    tile_watts = defaultdict(float)

    # cells at their measured power, or their master's mean where the run lacks them
    cell_watts, at_mean = 0.0, []
    for name, (master, x, y) in sorted(cells.items()):
        if name in power:
            watts = power[name][1]
        elif master_count[master]:
            watts = master_sum[master] / master_count[master]
            at_mean.append(name)
        else:
            fail(f"{name} ({master}) is in neither the run nor any cell of its master there")
        width, height = size_of(sizes, master, units)
        column = ((2 * x + width) // 2 - origin_x) // tile
        row = ((2 * y + height) // 2 - origin_y) // tile
        tile_watts[column, row] += watts
        cell_watts += watts

    # memories at their specified power, spread over their footprint
    for name, (master, x, y) in sorted(memories.items()):
        width, height = size_of(sizes, master, units)
        x_low, y_low, x_high, y_high = x, y, x + width, y + height
        area = float(width) * height
        watts = memory_mw[master] / 1000
        for column in range((x_low - origin_x) // tile, (x_high - origin_x) // tile + 1):
            for row in range((y_low - origin_y) // tile, (y_high - origin_y) // tile + 1):
                overlap_x = min(x_high, origin_x + (column + 1) * tile) - max(x_low, origin_x + column * tile)
                overlap_y = min(y_high, origin_y + (row + 1) * tile) - max(y_low, origin_y + row * tile)
                if overlap_x > 0 and overlap_y > 0:
                    tile_watts[column, row] += watts * overlap_x * overlap_y / area

    unplaced = [name for name, (cell, _) in power.items()
                if name not in components and not cell.startswith(("FILLER", "DECAP"))]
    unplaced_watts = sum(power[name][1] for name in unplaced)

    command = " ".join(shlex.quote(word) for word in ["python3", *sys.argv])
    lines = [
        "# generated by scripts/strap_tiles.py with the command below, not edited by hand",
        f"# {command}",
        f"placement\t{placement_digest(cells)}",
        f"power\t{power_digest}",
        f"cells\t{len(cells)}",
        f"charged_at_mean\t{len(at_mean)}",
        f"origin\t{origin_x}\t{origin_y}",
        f"tile\t{tile}",
        f"cells_uw\t{cell_watts * 1e6:.3f}",
        f"tiles\t{len(tile_watts)}",
        "column\trow\tpower_uw",
    ]
    lines += [f"{column}\t{row}\t{watts * 1e6:.3f}" for (column, row), watts in sorted(tile_watts.items())]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.output.with_name(args.output.name + ".new")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(args.output)

    print(f"strap tiles: {len(cells)} cells, {1e3 * cell_watts:.2f} mW, {len(at_mean)} charged at their "
          f"master's mean{' such as ' + at_mean[0] if at_mean else ''}")
    print(f"strap tiles: {len(moved)} cells placed elsewhere in {run_layout} ({len(far)} more than a tile away), "
          f"taken at their place here")
    print(f"strap tiles: {len(unplaced)} cells of the run not in the placement, {1e3 * unplaced_watts:.3f} mW, left out")
    print(f"strap tiles: {len(memories)} memories, {len(tile_watts)} tiles of {tile / units:g} um, {args.output}")


if __name__ == "__main__":
    main()
