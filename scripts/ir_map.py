import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# static drop maps from the sign-off's voltage files
# usage: ir_map.py IR_FOLDER OUT.png SUPPLY_V LIMIT_PCT
# each pixel is 1 um and shows the worst pin in it; the colour runs from blue (no drop) to red at the
# limit and stays red above it. Grey marks places with no supply pin.
folder, out = Path(sys.argv[1]), Path(sys.argv[2])
supply, limit_pct = float(sys.argv[3]), float(sys.argv[4])
scale = 3


def read_drop(net):
    path = folder / f"{net}.voltage.csv"
    rows = list(csv.reader(path.open()))
    if len(rows) < 2 or rows[0][3:6] != ["X location", "Y location", "Voltage"]:
        sys.exit(f"ir_map: {path} is not a voltage table")
    table = np.array([[float(row[3]), float(row[4]), float(row[5])] for row in rows[1:]])
    drop = supply - table[:, 2] if net == "VDD" else table[:, 2]
    return table[:, 0], table[:, 1], drop


def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    red = np.clip(1.5 * fraction - 0.25, 0, 1)
    green = np.clip(1.5 - np.abs(2.0 * fraction - 1.0) * 1.5, 0, 1)
    blue = np.clip(1.25 - 1.5 * fraction, 0, 1)
    return (np.stack([red, green, blue], axis=-1) * 255).astype(np.uint8)


maps = []
summary = []
for net in ("VDD", "VSS"):
    x, y, drop = read_drop(net)
    width, height = int(np.ceil(x.max())) + 1, int(np.ceil(y.max())) + 1
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (y.astype(int), x.astype(int)), drop)
    image = colour(worst / (supply * limit_pct / 100))
    image[worst < 0] = (90, 90, 90)
    maps.append(image[::-1])
    summary.append(f"{net}: worst {drop.max() * 1000:.1f} mV ({100 * drop.max() / supply:.2f}%), "
                   f"mean {drop.mean() * 1000:.1f} mV over {len(drop)} pins")

# both nets side by side, with a scale bar underneath
height = max(image.shape[0] for image in maps)
width = sum(image.shape[1] for image in maps) + 10
canvas = np.zeros((height + 30, width, 3), dtype=np.uint8)
left = 0
for image in maps:
    canvas[:image.shape[0], left:left + image.shape[1]] = image
    left += image.shape[1] + 10
canvas[height + 10:height + 25, :] = colour(np.linspace(0, 1, width))[None, :, :]
canvas = canvas.repeat(scale, axis=0).repeat(scale, axis=1)

raw = b"".join(b"\x00" + row.tobytes() for row in canvas)
chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                            + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
header = struct.pack(">IIBBBBB", canvas.shape[1], canvas.shape[0], 8, 2, 0, 0, 0)
out.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                + chunk(b"IEND", b""))
print("\n".join(summary))
