#!/usr/bin/env python3
"""Drop map of one level from sign-off's ir/NET.voltage.csv: VDD on the left, VSS on the right, blue at no drop and red at the worst drop of either rail."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

SUPPLY = re.compile(r"^Supply voltage\s*:\s*([-+0-9.eE]+) V", re.MULTILINE)
PANEL = 500
GAP = 12
BAR = 16
EMPTY = (40, 40, 40)


def colours(fraction):
    """Blue through cyan, green and yellow to red."""
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def terminals(folder, net):
    path = Path(folder) / "ir" / f"{net}.voltage.csv"
    log = Path(folder) / "ir" / f"{net}.log"
    match = SUPPLY.search(log.read_text())
    if not match:
        raise ValueError(f"{log} gives no supply voltage")
    supply = float(match.group(1))
    with path.open(newline="") as stream:
        rows = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"])) for row in csv.DictReader(stream)]
    if not rows:
        raise ValueError(f"{path} has no terminals")
    points = numpy.array(rows)
    drop = supply - points[:, 2] if supply > 0 else points[:, 2]
    return points[:, 0], points[:, 1], drop * 1e3


def panel(x, y, drop, width_um, height_um, scale, worst):
    columns = max(1, int(round(width_um * scale)))
    rows = max(1, int(round(height_um * scale)))
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.clip((x * scale).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - (y * scale).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), drop)
    image = colours(grid / worst)
    image[grid < 0] = EMPTY
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="a sign-off output folder with ir/VDD.voltage.csv and ir/VSS.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--nets", default="VDD,VSS")
    arguments = parser.parse_args()

    try:
        maps = {net: terminals(arguments.folder, net) for net in arguments.nets.split(",")}
    except (OSError, ValueError, KeyError) as error:
        print(f"IR PICTURE FAIL: {error}")
        return 1

    width_um = max(x.max() for x, _, _ in maps.values())
    height_um = max(y.max() for _, y, _ in maps.values())
    scale = PANEL / max(width_um, height_um)
    worst = max(drop.max() for _, _, drop in maps.values())
    if worst <= 0:
        print("IR PICTURE FAIL: no terminal shows any drop")
        return 1

    panels = [panel(x, y, drop, width_um, height_um, scale, worst) for x, y, drop in maps.values()]
    height = panels[0].shape[0]
    spacer = numpy.full((height, GAP, 3), 255, dtype=numpy.uint8)
    body = numpy.concatenate([part for image in panels for part in (image, spacer)][:-1], axis=1)
    ramp = colours(numpy.linspace(0, 1, body.shape[1]))[None, :, :].repeat(BAR, axis=0)
    white = numpy.full((GAP, body.shape[1], 3), 255, dtype=numpy.uint8)
    write_png(arguments.png, numpy.concatenate([body, white, ramp], axis=0))

    names = " and ".join(maps)
    print(f"{arguments.png}: {names} from left to right, {width_um:.0f} x {height_um:.0f} um; "
          f"colour bar from 0 mV (blue) to {worst:.2f} mV (red), the worst terminal of either rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
