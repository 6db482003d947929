#!/usr/bin/env python3
"""Static IR drop map of one supply net, from the voltage file of the sign-off command's IR
analysis (one row per supply pin: Instance, Terminal, Layer, X location, Y location, Voltage).

Prints the worst drop with its place and writes a PNG in which each square of the die shows
the worst drop of the pins in it, from dark blue (no drop) through green and yellow to red
(the worst drop of the net); squares without a supply pin are grey. The PNG is written with
zlib alone, so the script needs only the Python standard library.

Fails on a missing file, a header without the X, Y and Voltage columns, a row that does not
parse, or a file without rows.

    ir_map.py VOLTAGE_CSV --net VDD --supply 0.7 --png OUT.png [--ground] [--bin 2.0]
"""
import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        names = [name.strip().lower() for name in header]
        try:
            x_col = names.index("x location")
            y_col = names.index("y location")
            v_col = names.index("voltage")
        except ValueError:
            fail(f"{path}: header {header} lacks 'X location', 'Y location' or 'Voltage'")
        layer_col = names.index("layer") if "layer" in names else None
        rows = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                x, y, volts = float(row[x_col]), float(row[y_col]), float(row[v_col])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse {row}")
            layer = row[layer_col] if layer_col is not None and layer_col < len(row) else "?"
            rows.append((x, y, volts, layer))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def colour(fraction):
    """Dark blue at 0, through cyan, green and yellow, to red at 1."""
    stops = [(0.0, (20, 30, 120)), (0.25, (0, 160, 220)), (0.5, (40, 180, 60)),
             (0.75, (240, 220, 30)), (1.0, (220, 30, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0) if f1 > f0 else 0.0
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the corner")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is V - 0")
    parser.add_argument("--png", required=True)
    parser.add_argument("--bin", type=float, default=2.0, help="square size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per square")
    args = parser.parse_args()

    rows = read_rows(args.csv)
    drops = [(volts if args.ground else args.supply - volts, x, y, layer)
             for x, y, volts, layer in rows]
    worst = max(drops)
    worst_mv = worst[0] * 1000.0
    pct = worst[0] / args.supply * 100.0
    mean_mv = sum(d[0] for d in drops) / len(drops) * 1000.0

    xs = [d[1] for d in drops]
    ys = [d[2] for d in drops]
    x0, y0 = min(xs), min(ys)
    columns = int((max(xs) - x0) / args.bin) + 1
    lines = int((max(ys) - y0) / args.bin) + 1
    grid = [[None] * columns for _ in range(lines)]
    for drop, x, y, _ in drops:
        column = int((x - x0) / args.bin)
        line = int((y - y0) / args.bin)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop
    top = worst[0] if worst[0] > 0 else 1.0
    pixels = []
    for line in reversed(range(lines)):  # north at the top
        row = []
        for column in range(columns):
            value = grid[line][column]
            rgb = (128, 128, 128) if value is None else colour(value / top)
            row.extend(rgb * args.scale)
        for _ in range(args.scale):
            pixels.append(row)
    write_png(args.png, columns * args.scale, lines * args.scale, pixels)

    print(f"ir_map {args.net} pins {len(drops)} worst_drop_mv {worst_mv:.2f} worst_drop_pct {pct:.2f} "
          f"at {worst[1]:.2f} {worst[2]:.2f} um on {worst[3]} mean_drop_mv {mean_mv:.2f} "
          f"map {args.png} squares {args.bin:g} um, red = {worst_mv:.2f} mV")


if __name__ == "__main__":
    main()
