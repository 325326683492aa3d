import argparse
import csv
import math
import os
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

import numpy as np

from supply_tables import RAILS, open_table, read_bumps, read_voltages

POWER_COLUMNS = ("instance", "cell", "total_w")
REGISTER = re.compile(r"^(A?S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
SKIPPED = ("DECAP", "FILLER", "TAPCELL")
MEASURES = ("worst_mv", "mean_mv", "pins_above")
ESTIMATE = ("Estimate: the SRAM macros draw only their specified power (4, 3.5 and 2 mW at full rate) and have "
            "typical-only views.")


def fail(message):
    sys.exit(f"ir_hotspots: {message}")


def plain(name):
    return name.replace("\\", "")


def read_rail(folder, rail, supply):
    names, x, y, volts = read_voltages(folder / "ir" / f"{rail}.voltage.csv", fail)
    drop = 1000 * (supply - volts if rail == "VDD" else volts)
    return {"names": [plain(name) for name in names], "x": x, "y": y, "drop": drop}


def read_power(folder):
    path = folder / "power" / "instances.tsv"
    reader, columns = open_table(path, POWER_COLUMNS, fail, delimiter="\t")
    power = {}
    for line, row in enumerate(reader, start=2):
        try:
            name, cell, watts = (row[column] for column in columns)
            power[plain(name)] = float(watts)
            if not math.isfinite(power[plain(name)]):
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{line}: cannot read {row!r}")
    return power


def read_def(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    units, outline, instances = None, None, {}
    section, statement = None, ""
    with path.open(errors="replace") as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
            if len(words) < 3 or words[0] != "-" or not place:
                fail(f"{path}: unplaced or unreadable component: {' '.join(words[:3])}")
            instances[plain(words[1])] = (words[2], int(place.group(1)), int(place.group(2)))
    if units is None or not outline or section is None:
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    outline = [(x / units, y / units) for x, y in outline]
    area = 0.5 * abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1])))
    instances = {name: (master, x / units, y / units) for name, (master, x, y) in instances.items()}
    return instances, area


def read_macro_power(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    with path.open("rb") as stream:
        macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{path}: no power.macro_mw table")
    return macro_mw


def read_macro_area(folder, masters):
    area = {}
    for master in masters:
        path = folder / f"{master}.lef"
        if not path.is_file():
            fail(f"{path}: no such file")
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", path.read_text(), re.M)
        if not size:
            fail(f"{path}: no SIZE statement")
        area[master] = float(size.group(1)) * float(size.group(2))
    return area


def inside(x, y, box):
    x0, y0, x1, y1 = box
    return (x >= x0) & (x < x1) & (y >= y0) & (y < y1)


def measure(rail, box, threshold):
    selected = inside(rail["x"], rail["y"], box)
    if not selected.any():
        fail(f"no supply pin lies in the box {box}")
    drop = rail["drop"][selected]
    return {"worst_mv": drop.max(), "mean_mv": drop.mean(), "pins_above": int((drop > threshold).sum()),
            "pins": int(selected.sum())}


def find_regions(rail, bin_um, threshold):
    columns = (rail["x"] // bin_um).astype(int)
    rows = (rail["y"] // bin_um).astype(int)
    worst = np.full((rows.max() + 1, columns.max() + 1), -np.inf)
    np.maximum.at(worst, (rows, columns), rail["drop"])
    hot = worst > threshold

    # 8-connected flood fill over the hot bins
    label = np.zeros(hot.shape, dtype=int)
    boxes = []
    for start in zip(*np.nonzero(hot)):
        if label[start]:
            continue
        label[start] = len(boxes) + 1
        stack, members = [start], []
        while stack:
            row, column = stack.pop()
            members.append((row, column))
            for step_row in (-1, 0, 1):
                for step_column in (-1, 0, 1):
                    near = (row + step_row, column + step_column)
                    if (0 <= near[0] < hot.shape[0] and 0 <= near[1] < hot.shape[1] and hot[near]
                            and not label[near]):
                        label[near] = len(boxes) + 1
                        stack.append(near)
        members = np.array(members)
        boxes.append((bin_um * members[:, 1].min(), bin_um * members[:, 0].min(),
                      bin_um * (members[:, 1].max() + 1), bin_um * (members[:, 0].max() + 1)))
    return boxes


def kind(name, master):
    if name.startswith("clkbuf_memory_"):
        return "memory_clock_buffers"
    if name.startswith("clkbuf_"):
        return "clock_tree_buffers"
    if master.startswith("ICG"):
        return "clock_gates"
    if REGISTER.match(master):
        return "registers"
    return "logic"


def contents(instances, watts, box, macros):
    counts, units, total = Counter(), Counter(), 0.0
    for name, (master, x, y) in instances.items():
        if name in macros or not inside(x, y, box):
            continue
        total += watts[name]
        if master.startswith(SKIPPED):
            continue
        group = kind(name, master)
        counts[group] += 1
        if group == "logic":
            units[name.split(".")[0] if name.startswith("u_") and "." in name else "no_unit"] += 1
    return counts, units, total


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def percent(millivolts, supply):
    return millivolts / (10 * supply)


def list_hotspots(args, rails):
    instances, die_area = read_def(args.def_file)
    power = read_power(args.run)
    bumps = read_bumps(args.bumps, fail)
    macro_mw = read_macro_power(args.config)

    # macro power
    # the power table holds only the macros' own leakage, so each gets its specified figure added, as in the
    # drop analysis. that analysis draws a macro's whole current at its one supply pin, so a macro is listed
    # with its power where that pin lies and is left out of the region's cell density.
    macros = {name: master for name, (master, _, _) in instances.items() if "_ASAP7_" not in master}
    unknown = sorted({master for master in macros.values() if master not in macro_mw})
    if unknown:
        fail(f"{args.config}: no power.macro_mw for {', '.join(unknown)}")
    missing = [name for name in instances if name not in power and not instances[name][0].startswith(SKIPPED)]
    if missing:
        fail(f"{args.run}/power/instances.tsv: no power for {len(missing)} placed cells, such as {missing[0]}")
    watts = {name: power.get(name, 0.0) for name in instances}
    for name, master in macros.items():
        watts[name] += macro_mw[master] / 1000
    macro_area = read_macro_area(args.lef_dir, set(macros.values()))
    cell_area = die_area - sum(macro_area[master] for master in macros.values())
    cell_watts = sum(value for name, value in watts.items() if name not in macros)
    block_density = sum(watts.values()) / (die_area / 1e6)
    block_cell_density = cell_watts / (cell_area / 1e6)
    print(f"block: {1000 * sum(watts.values()):.1f} mW over {die_area:.0f} um2 ({block_density:.2f} W/mm2), "
          f"cells {1000 * cell_watts:.1f} mW over {cell_area:.0f} um2 outside the macros "
          f"({block_cell_density:.2f} W/mm2)")

    thresholds = {}
    for name, rail in rails.items():
        mean, worst = rail["drop"].mean(), rail["drop"].max()
        thresholds[name] = mean + args.fraction * (worst - mean)
        print(f"{name}: mean {mean:.2f} mV, worst {worst:.2f} mV, threshold {thresholds[name]:.2f} mV")

    regions = []
    for name, rail in rails.items():
        found = []
        for box in find_regions(rail, args.bin_um, thresholds[name]):
            selected = np.nonzero(inside(rail["x"], rail["y"], box))[0]
            peak = selected[np.argmax(rail["drop"][selected])]
            found.append((rail["drop"][peak], box, peak))
        found.sort(key=lambda item: -item[0])

        for number, (peak_mv, box, peak) in enumerate(found, start=1):
            peak_x, peak_y = rail["x"][peak], rail["y"][peak]
            in_box = inside(rail["x"], rail["y"], box)
            box_macros = sorted({rail["names"][index] for index in np.nonzero(in_box)[0]} & macros.keys())
            counts, units, region_watts = contents(instances, watts, box, macros)
            area = (box[2] - box[0]) * (box[3] - box[1])
            feed = np.hypot(bumps[name][:, 0] - peak_x, bumps[name][:, 1] - peak_y).min()
            row = {
                "region": f"{name}-{number}", "rail": name,
                "x0_um": box[0], "y0_um": box[1], "x1_um": box[2], "y1_um": box[3],
                "peak_x_um": f"{peak_x:.3f}", "peak_y_um": f"{peak_y:.3f}",
                "peak_mv": f"{peak_mv:.2f}", "peak_pct": f"{percent(peak_mv, args.supply):.3f}",
                "peak_mv_at_125": f"{1.25 * peak_mv:.2f}",
                "peak_pct_at_125": f"{percent(1.25 * peak_mv, args.supply):.3f}",
                "threshold_mv": f"{thresholds[name]:.2f}",
                "pins_above": int((rail["drop"][in_box] > thresholds[name]).sum()),
                "clock_tree_buffers": counts["clock_tree_buffers"],
                "memory_clock_buffers": counts["memory_clock_buffers"],
                "clock_gates": counts["clock_gates"],
                "registers": counts["registers"],
                "logic": " ".join(f"{unit}:{count}" for unit, count in units.most_common()),
                "macros": " ".join(box_macros),
                "macro_power_mw": f"{1000 * sum(watts[macro] for macro in box_macros):.3f}",
                "power_mw": f"{1000 * region_watts:.3f}",
                "density_w_mm2": f"{region_watts / (area / 1e6):.3f}",
                "block_cell_density_w_mm2": f"{block_cell_density:.3f}",
                "block_density_w_mm2": f"{block_density:.3f}",
                "feed_distance_um": f"{feed:.1f}",
            }
            for other, other_rail in rails.items():
                figures = measure(other_rail, box, thresholds[other])
                row[f"{other}_threshold_mv"] = f"{thresholds[other]:.2f}"
                row[f"{other}_worst_mv"] = f"{figures['worst_mv']:.2f}"
                row[f"{other}_mean_mv"] = f"{figures['mean_mv']:.2f}"
                row[f"{other}_pins_above"] = figures["pins_above"]
            regions.append(row)

    with args.csv.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(regions[0]))
        writer.writeheader()
        writer.writerows(regions)

    header = ["Region", "Box (um)", "Peak at (um)", "Peak mV (%)", "At 1.25x mV (%)", "Pins above",
              "Cells placed in the box", "Macros with their supply pin in the box", "Cell power density W/mm2",
              "Nearest feed point um"]
    rows = []
    for row in regions:
        cells = [f"{label} {row[key]}" for key, label in (("clock_tree_buffers", "clock tree buffers"),
                                                          ("memory_clock_buffers", "memory clock buffers"),
                                                          ("clock_gates", "clock gates"),
                                                          ("registers", "registers")) if row[key]]
        if row["logic"]:
            cells.append("other logic " + ", ".join(item.replace(":", " ").replace("no_unit", "without unit name")
                                                    for item in row["logic"].split()))
        rows.append([
            row["region"],
            f"{row['x0_um']:g} to {row['x1_um']:g}, {row['y0_um']:g} to {row['y1_um']:g}",
            f"{float(row['peak_x_um']):.1f}, {float(row['peak_y_um']):.1f}",
            f"{row['peak_mv']} ({float(row['peak_pct']):.2f})",
            f"{row['peak_mv_at_125']} ({float(row['peak_pct_at_125']):.2f})",
            f"{row['pins_above']}",
            "; ".join(cells) or "none",
            (", ".join(row["macros"].split()) + f" ({float(row['macro_power_mw']):.2f} mW)") if row["macros"] else "none",
            f"{float(row['density_w_mm2']):.2f} (block {float(row['block_cell_density_w_mm2']):.2f})",
            row["feed_distance_um"],
        ])
    caption = (f"Hot spots: {args.bin_um:g} um bins above mean + {args.fraction:g} x (worst - mean) "
               f"(VDD {thresholds['VDD']:.2f} mV, VSS {thresholds['VSS']:.2f} mV)")
    args.rst.write_text(rst_table(caption, header, rows) + "\n" + ESTIMATE + "\n")
    return regions


def compare_regions(args, rails):
    required = ["region", "rail", "x0_um", "y0_um", "x1_um", "y1_um"]
    required += [f"{rail}_{item}" for rail in RAILS for item in ("threshold_mv",) + MEASURES]
    reader, columns = open_table(args.regions, required, fail)
    rows = []
    for line, row in enumerate(reader, start=2):
        try:
            values = dict(zip(required, (row[column] for column in columns)))
            box = tuple(float(values[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            for rail in RAILS:
                threshold = float(values[f"{rail}_threshold_mv"])
                before = {item: float(values[f"{rail}_{item}"]) for item in MEASURES}
                after = measure(rails[rail], box, threshold)
                rows.append((values["region"], rail, box, threshold, before, after))
        except (ValueError, IndexError):
            fail(f"{args.regions}:{line}: cannot read {row!r}")
    if not rows:
        fail(f"{args.regions}: no regions")

    fields = ["region", "rail", "x0_um", "y0_um", "x1_um", "y1_um", "threshold_mv"]
    for item in ("worst_mv", "worst_mv_at_125", "worst_pct_at_125", "mean_mv", "pins_above"):
        fields += [f"before_{item}", f"after_{item}"]
    with args.csv.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(fields)
        for region, rail, box, threshold, before, after in rows:
            line = [region, rail, *(f"{edge:g}" for edge in box), f"{threshold:.2f}"]
            line += [f"{before['worst_mv']:.2f}", f"{after['worst_mv']:.2f}",
                     f"{1.25 * before['worst_mv']:.2f}", f"{1.25 * after['worst_mv']:.2f}",
                     f"{percent(1.25 * before['worst_mv'], args.supply):.3f}",
                     f"{percent(1.25 * after['worst_mv'], args.supply):.3f}",
                     f"{before['mean_mv']:.2f}", f"{after['mean_mv']:.2f}",
                     f"{before['pins_above']:.0f}", f"{after['pins_above']}"]
            writer.writerow(line)

    header = ["Region", "Rail", "Box (um)", "Threshold mV", "Worst mV before, after",
              "At 1.25x % before, after", "Mean mV before, after", "Pins above before, after"]
    table = []
    for region, rail, box, threshold, before, after in rows:
        table.append([
            region, rail, f"{box[0]:g} to {box[2]:g}, {box[1]:g} to {box[3]:g}", f"{threshold:.2f}",
            f"{before['worst_mv']:.2f}, {after['worst_mv']:.2f}",
            f"{percent(1.25 * before['worst_mv'], args.supply):.2f}, "
            f"{percent(1.25 * after['worst_mv'], args.supply):.2f}",
            f"{before['mean_mv']:.2f}, {after['mean_mv']:.2f}",
            f"{before['pins_above']:.0f}, {after['pins_above']}",
        ])
    args.rst.write_text(rst_table(f"Hot spots of {args.regions.name} measured again in {args.run.name}", header, table)
                        + "\n" + ESTIMATE + "\n")
    return rows


def rail_thresholds(text):
    thresholds = {}
    for item in text.split(","):
        rail, _, value = item.partition("=")
        try:
            thresholds[rail.strip()] = float(value)
        except ValueError:
            raise argparse.ArgumentTypeError(f"cannot read {item!r}, give RAIL=MV")
    if len(text.split(",")) != len(RAILS) or sorted(thresholds) != sorted(RAILS) \
            or not all(math.isfinite(value) and value > 0 for value in thresholds.values()):
        raise argparse.ArgumentTypeError(f"give one positive threshold for each of {', '.join(RAILS)}")
    return thresholds


# a table cut at a line boundary still reads, so both rails must name the same cells, as every cell and macro
# has exactly one pin on each in the sign-off's tables
def check_complete(folder, rails):
    for rail in RAILS:
        path = folder / "ir" / f"{rail}.voltage.csv"
        with path.open("rb") as stream:
            stream.seek(-1, os.SEEK_END)
            if stream.read(1) != b"\n":
                fail(f"{path}: the last line is cut off")
    first, second = (sorted(rails[rail]["names"]) for rail in RAILS)
    if first != second:
        odd = sorted(set(first) ^ set(second))
        fail(f"{folder}/ir: {len(first)} {RAILS[0]} pins against {len(second)} {RAILS[1]} pins"
             + (f", {odd[0]} is in one table only" if odd else "") + ", so a table is incomplete")


def bin_index(rail, bin_um):
    rows = (rail["y"] // bin_um).astype(int)
    columns = (rail["x"] // bin_um).astype(int)
    if (rows < 0).any() or (columns < 0).any():
        fail("a supply pin lies below or left of the grid origin (0, 0)")
    return rows, columns


def bin_worst(rail, index, shape):
    worst = np.full(shape, -np.inf)
    np.maximum.at(worst, index, rail["drop"])
    return worst


def judge_fixed(args, rails):
    earlier_rails = {rail: read_rail(args.against, rail, args.supply) for rail in RAILS}
    check_complete(args.run, rails)
    check_complete(args.against, earlier_rails)
    limits = ", ".join(f"{rail} {args.threshold_mv[rail]:.2f} mV" for rail in RAILS)
    size = f"{args.bin_um:g} um"

    # both runs on one grid from the die origin
    bins, lines = [], []
    for name in RAILS:
        rail, earlier_rail, threshold = rails[name], earlier_rails[name], args.threshold_mv[name]
        index = bin_index(rail, args.bin_um)
        earlier_index = bin_index(earlier_rail, args.bin_um)
        shape = tuple(max(new.max(), old.max()) + 1 for new, old in zip(index, earlier_index))
        worst = bin_worst(rail, index, shape)
        earlier_worst = bin_worst(earlier_rail, earlier_index, shape)

        found = []
        for row, column in zip(*np.nonzero(worst > threshold)):
            selected = np.nonzero((index[0] == row) & (index[1] == column))[0]
            peak = selected[np.argmax(rail["drop"][selected])]
            earlier_drop = earlier_rail["drop"][(earlier_index[0] == row) & (earlier_index[1] == column)]
            found.append({
                "rail": name,
                "x0_um": f"{column * args.bin_um:g}", "y0_um": f"{row * args.bin_um:g}",
                "x1_um": f"{(column + 1) * args.bin_um:g}", "y1_um": f"{(row + 1) * args.bin_um:g}",
                "threshold_mv": f"{threshold:.2f}",
                "worst_mv": f"{worst[row, column]:.2f}",
                "worst_pct": f"{percent(worst[row, column], args.supply):.3f}",
                "worst_x_um": f"{rail['x'][peak]:.3f}", "worst_y_um": f"{rail['y'][peak]:.3f}",
                "worst_pin": rail["names"][peak],
                "pins": len(selected),
                "pins_above": int((rail["drop"][selected] > threshold).sum()),
                "earlier_worst_mv": f"{earlier_drop.max():.2f}" if len(earlier_drop) else "",
                "earlier_pins": len(earlier_drop),
                "earlier_pins_above": int((earlier_drop > threshold).sum()),
                "status": "also" if earlier_worst[row, column] > threshold else "new",
            })
        found.sort(key=lambda item: -float(item["worst_mv"]))
        bins += found

        # per rail summary, then its bins
        new = sum(item["status"] == "new" for item in found)
        earlier_hot = int((earlier_worst > threshold).sum())
        cleared = int(((earlier_worst > threshold) & ~(worst > threshold)).sum())
        lines.append(f"{name}: threshold {threshold:.2f} mV, worst {rail['drop'].max():.2f} mV against "
                     f"{earlier_rail['drop'].max():.2f} mV earlier, {len(found)} bins above against {earlier_hot} "
                     f"earlier, {len(found) - new} also in the earlier run, {new} new, {cleared} no longer above")
        for item in found:
            earlier = f"earlier {item['earlier_worst_mv']} mV" if item["earlier_pins"] else "earlier no pins"
            status = "also in the earlier run" if item["status"] == "also" else "new"
            lines.append(f"{name} {item['x0_um']}..{item['x1_um']} x {item['y0_um']}..{item['y1_um']} um: "
                         f"worst {item['worst_mv']} mV ({item['worst_pct']}%) at ({item['worst_x_um']}, "
                         f"{item['worst_y_um']}), {item['pins_above']} of {item['pins']} pins above, {earlier}, "
                         f"{status}")

    # tables
    fields = ["rail", "x0_um", "y0_um", "x1_um", "y1_um", "threshold_mv", "worst_mv", "worst_pct", "worst_x_um",
              "worst_y_um", "worst_pin", "pins", "pins_above", "earlier_worst_mv", "earlier_pins",
              "earlier_pins_above", "status"]
    with args.csv.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(bins)

    if bins:
        header = ["Rail", "Box (um)", "Worst mV (%)", "Pins above", "Earlier worst mV", "Status"]
        rows = [[item["rail"], f"{item['x0_um']} to {item['x1_um']}, {item['y0_um']} to {item['y1_um']}",
                 f"{item['worst_mv']} ({float(item['worst_pct']):.2f})", f"{item['pins_above']} of {item['pins']}",
                 item["earlier_worst_mv"] or "no pins",
                 "also in the earlier run" if item["status"] == "also" else "new"] for item in bins]
        text = rst_table(f"Bins of {args.run.name} above the fixed thresholds, against {args.against.name}",
                         header, rows)
        text += (f"\nEvery {size} bin of {args.run.name} whose worst pin lies above the fixed threshold ({limits}) "
                 f"is listed with the same bin of {args.against.name}. A bin is new unless the earlier run's worst "
                 f"pin there was above the same threshold too.\n")
    else:
        text = f"No {size} bin of {args.run.name} lies above the fixed thresholds ({limits}).\n"
    args.rst.write_text(text + "\n" + ESTIMATE + "\n")

    # verdict
    new_bins = [item for item in bins if item["status"] == "new"]
    for line in lines:
        print(line)
    if new_bins:
        named = ", ".join(f"{item['rail']} {item['x0_um']}..{item['x1_um']} x {item['y0_um']}..{item['y1_um']} um"
                          for item in new_bins[:5])
        more = f" and {len(new_bins) - 5} more" if len(new_bins) > 5 else ""
        print(f"hotspots: FAIL, {len(new_bins)} new {'bin' if len(new_bins) == 1 else 'bins'} above {limits} "
              f"against {args.against.name}: {named}{more}")
    else:
        above = f"{len(bins)} above, each also in the earlier run" if bins else "none above"
        print(f"hotspots: PASS, no new {size} bin above {limits} against {args.against.name} ({above})")
    return len(new_bins)


parser = argparse.ArgumentParser(description="List the static-drop hot spots of a sign-off power and ir run.")
parser.add_argument("--supply", type=float, required=True, help="supply in V")
parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF (placements and masters)")
parser.add_argument("--bumps", type=Path, help="feed points (power.sources)")
parser.add_argument("--config", type=Path, help="sign-off configuration with power.macro_mw")
parser.add_argument("--lef-dir", type=Path,
                    default=Path(os.environ.get("FLOW_HOME", ".")) / "platforms" / "asap7" / "lef",
                    help="folder with the macros' LEF files (default: the kit's under $FLOW_HOME)")
parser.add_argument("--bin-um", type=float, default=5.0, help="bin size in um")
parser.add_argument("--fraction", type=float, default=0.8,
                    help="threshold as the share of the way from the rail's mean to its worst pin")
parser.add_argument("--threshold-mv", type=rail_thresholds,
                    help="fixed threshold per rail in place of --fraction, as VDD=8.79,VSS=8.91 (with --against)")
parser.add_argument("--against", type=Path,
                    help="earlier sign-off run folder whose same bins decide whether a bin above is new")
parser.add_argument("--regions", type=Path, help="hot-spot CSV of an earlier run to measure again")
parser.add_argument("--csv", type=Path, required=True, help="CSV to write")
parser.add_argument("--rst", type=Path, required=True, help="RST table to write")
parser.add_argument("run", type=Path, help="sign-off output folder with ir/ and power/")
args = parser.parse_args()

if (args.threshold_mv is None) != (args.against is None):
    parser.error("--threshold-mv and --against go together")
if args.against is not None and args.regions is not None:
    parser.error("--regions cannot be combined with --against")
if args.against is not None and args.bin_um <= 0:
    parser.error("--bin-um must be positive")

if args.regions is None and args.against is None:
    absent = [option for option, value in (("--def", args.def_file), ("--bumps", args.bumps),
                                           ("--config", args.config)) if value is None]
    if absent:
        parser.error(f"listing hot spots needs {', '.join(absent)}")
    if not 0.0 < args.fraction < 1.0:
        parser.error("--fraction must lie between 0 and 1")

rails = {rail: read_rail(args.run, rail, args.supply) for rail in RAILS}
if args.against is not None:
    sys.exit(1 if judge_fixed(args, rails) else 0)
elif args.regions is None:
    for row in list_hotspots(args, rails):
        print(f"{row['region']}: box {row['x0_um']:g}..{row['x1_um']:g} x {row['y0_um']:g}..{row['y1_um']:g} um, "
              f"peak {row['peak_mv']} mV ({row['peak_pct']}%) at ({row['peak_x_um']}, {row['peak_y_um']}), "
              f"{row['pins_above']} pins above, {row['density_w_mm2']} W/mm2, feed {row['feed_distance_um']} um")
else:
    for region, rail, box, threshold, before, after in compare_regions(args, rails):
        print(f"{region} {rail}: worst {before['worst_mv']:.2f} -> {after['worst_mv']:.2f} mV, "
              f"pins above {before['pins_above']:.0f} -> {after['pins_above']}")
