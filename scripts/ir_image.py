#!/usr/bin/env python3
import argparse
import json
import math
import os
import struct
import sys
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
EMPTY = (224, 224, 224)
OUTLINE = (96, 96, 96)
SCALE_ROWS = 12
SPACE_ROWS = 4
ROWS_TO_LIST = 5


class Unread(Exception):
    pass


def read_drops(path, nominal, ground):
    """Drop in volts of every pin of a voltage file of ir_drop.tcl."""
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        raise Unread(str(error))
    if not text:
        raise Unread(f"{path} is empty")
    if not text.endswith("\n"):
        raise Unread(f"{path}: the last line has no line end, the file is cut short")
    lines = text.split("\n")[:-1]
    header = [name.strip() for name in lines[0].split(",")]
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise Unread(f"{path}: no column {', '.join(repr(name) for name in missing)}")
    index = {name: header.index(name) for name in COLUMNS}
    pins = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != len(header):
                raise ValueError
            x = float(fields[index["X location"]])
            y = float(fields[index["Y location"]])
            voltage = float(fields[index["Voltage"]])
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                raise ValueError
        except ValueError:
            raise Unread(f"{path} line {number}: cannot read '{line}'")
        drop = voltage - nominal if ground else nominal - voltage
        pins.append((drop, x, y, fields[index["Instance"]]))
    if not pins:
        raise Unread(f"{path} has no pins")
    return pins


def colour(fraction):
    """White for no drop through yellow and red to dark red at the worst."""
    stops = [(0.0, (255, 255, 255)), (0.35, (255, 220, 60)), (0.7, (230, 40, 20)), (1.0, (110, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (start, low), (end, high) in zip(stops, stops[1:]):
        if fraction <= end:
            share = (fraction - start) / (end - start)
            return tuple(round(a + share * (b - a)) for a, b in zip(low, high))
    return stops[-1][1]


def write_png(path, width, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def picture(pins, die, boxes, bin_um, width):
    """Rows of RGB bytes: the worst drop of each bin, the partitions' outlines and a colour scale."""
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / bin_um)
    lines = math.ceil((y1 - y0) / bin_um)
    worst_bin = {}
    for drop, x, y, instance in pins:
        # the solver places some pins of the top rows up to a micron above the die, so the
        # edge bins take pins within a bin of the die
        if not (x0 - bin_um <= x <= x1 + bin_um and y0 - bin_um <= y <= y1 + bin_um):
            raise Unread(f"{instance} at ({x}, {y}) lies outside the die {die}")
        key = (min(max(int((x - x0) / bin_um), 0), columns - 1), min(max(int((y - y0) / bin_um), 0), lines - 1))
        if key not in worst_bin or drop > worst_bin[key][0]:
            worst_bin[key] = (drop, x, y, instance)
    worst = max(value[0] for value in worst_bin.values())
    height = round(width * (y1 - y0) / (x1 - x0))
    um_per_pixel = (x1 - x0) / width

    rows = []
    for line in range(height):
        y = y1 - (line + 0.5) * um_per_pixel
        row = bytearray()
        for column in range(width):
            x = x0 + (column + 0.5) * um_per_pixel
            key = (min(int((x - x0) / bin_um), columns - 1), min(int((y - y0) / bin_um), lines - 1))
            if key in worst_bin:
                row += bytes(colour(worst_bin[key][0] / worst if worst > 0 else 0.0))
            else:
                row += bytes(EMPTY)
        rows.append(row)

    for left, bottom, right, top in boxes:
        first, last = round((left - x0) / um_per_pixel), round((right - x0) / um_per_pixel) - 1
        upper, lower = round((y1 - top) / um_per_pixel), round((y1 - bottom) / um_per_pixel) - 1
        for column in range(max(first, 0), min(last, width - 1) + 1):
            for line in (upper, lower):
                if 0 <= line < height:
                    rows[line][3 * column:3 * column + 3] = bytes(OUTLINE)
        for line in range(max(upper, 0), min(lower, height - 1) + 1):
            for column in (first, last):
                if 0 <= column < width:
                    rows[line][3 * column:3 * column + 3] = bytes(OUTLINE)

    rows += [bytearray(bytes((255, 255, 255)) * width) for _ in range(SPACE_ROWS)]
    scale = bytearray()
    for column in range(width):
        scale += bytes(colour(column / (width - 1)))
    rows += [bytearray(scale) for _ in range(SCALE_ROWS)]
    return rows, worst, sorted(worst_bin.values(), reverse=True), height


def main():
    parser = argparse.ArgumentParser(description="Pictures of the static IR drop of the top, one per rail.")
    parser.add_argument("--dir", required=True, help="folder of the voltage files, written to")
    parser.add_argument("--level", default="top", help="stem of the voltage files")
    parser.add_argument("--rails", nargs="+", required=True)
    parser.add_argument("--ground", nargs="*", default=[], help="rails at 0 V, where the drop is the rise")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--outline", required=True, help="outline.json of the top's floorplan")
    parser.add_argument("--bin", type=float, required=True, help="bin size in um")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    args = parser.parse_args()

    try:
        with open(args.outline) as handle:
            outline = json.load(handle)
        die = [float(value) for value in outline["die"]]
        boxes = [[float(value) for value in box] for box in outline.get("partitions", {}).values()]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL ir_image: no die in {args.outline} ({error})")
        return 1

    out = [f"static ir drop of the {args.level} by rail, supply {args.volts:g} V, bins of {args.bin:g} um",
           f"from {args.dir}/{args.level}_<rail>.voltage.csv, the worst drop of each bin and the worst "
           f"{ROWS_TO_LIST} bins, grey where a bin holds no pin", ""]
    pictures = []
    for rail in args.rails:
        path = os.path.join(args.dir, f"{args.level}_{rail}.voltage.csv")
        ground = rail in args.ground
        try:
            pins = read_drops(path, 0.0 if ground else args.volts, ground)
            rows, worst, bins, height = picture(pins, die, boxes, args.bin, args.width)
        except Unread as error:
            print(f"FAIL ir_image: {error}")
            return 1
        name = os.path.join(args.dir, f"ir_{rail}.png")
        pictures.append((name, rows))
        kind = "rise above 0 V" if ground else "drop below the supply"
        out.append(f"{rail}: {kind}, worst {1e3 * worst:.3f} mV ({100 * worst / args.volts:.3f}%) "
                   f"over {len(pins)} pins, picture {os.path.basename(name)} {args.width} x {height} pixels "
                   f"above a scale from 0 to {1e3 * worst:.3f} mV")
        out.append(f"{'rail':8} {'drop_mv':>8} {'drop_pct':>8} {'x_um':>9} {'y_um':>9}  instance")
        for drop, x, y, instance in bins[:ROWS_TO_LIST]:
            out.append(f"{rail:8} {1e3 * drop:8.3f} {100 * drop / args.volts:8.3f} {x:9.3f} {y:9.3f}  {instance}")
        out.append("")

    for name, rows in pictures:
        write_png(name, args.width, rows)
    with open(os.path.join(args.dir, "ir_worst.txt"), "w") as handle:
        handle.write("\n".join(out))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
