#!/usr/bin/env python3
"""Static IR drop maps of soissons_dla, one PNG a rail, from sign-off's ir/NET.voltage.csv."""
import argparse
import csv
import os
import struct
import sys
import tomllib
import zlib

import numpy as np

# blue, cyan, green, yellow, red
COLOR_STOPS = np.array([[20, 30, 120], [0, 170, 220], [40, 190, 60], [250, 220, 30], [220, 30, 20]], dtype=float)
EMPTY = (60, 60, 60)
BAR_HEIGHT = 16


def fail(message):
    print(f"ir map: FAIL, {message}")
    sys.exit(1)


def read_voltages(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    xs, ys, volts = [], [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} has no {', '.join(sorted(needed))} columns")
        for row in reader:
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        fail(f"{path} holds no pins")
    return np.array(xs), np.array(ys), np.array(volts)


def colorize(values):
    position = np.clip(values, 0.0, 1.0) * (len(COLOR_STOPS) - 1)
    low = np.minimum(position.astype(int), len(COLOR_STOPS) - 2)
    fraction = (position - low)[..., None]
    return (COLOR_STOPS[low] * (1 - fraction) + COLOR_STOPS[low + 1] * fraction).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def mark(image, column, row, radius):
    height, width, _ = image.shape
    rows, columns = np.ogrid[:height, :width]
    distance = np.sqrt((rows - row) ** 2 + (columns - column) ** 2)
    image[(distance <= radius + 1.5) & (distance > radius - 1.5)] = (0, 0, 0)
    image[(distance <= radius + 0.5) & (distance > radius - 0.5)] = (255, 255, 255)
    image[distance <= 1.5] = (255, 255, 255)


def draw(net, xs, ys, drops, sources, die, width, path):
    die_width, die_height = die
    height = max(1, int(round(width * die_height / die_width)))
    columns = np.clip((xs / die_width * width).astype(int), 0, width - 1)
    rows = np.clip(((1 - ys / die_height) * height).astype(int), 0, height - 1)

    # worst drop in each pixel; pixels without a pin (macros, channels) stay grey
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (rows, columns), drops)

    # Cell rows are finer than a pixel and leave empty lines, so an empty pixel takes its neighbours' worst.
    padded = np.pad(worst, 1, constant_values=-1.0)
    around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width] for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst = np.where(worst < 0, around, worst)
    scale = drops.max() if drops.max() > 0 else 1.0
    image = np.empty((height + BAR_HEIGHT, width, 3), dtype=np.uint8)
    image[:height] = EMPTY
    covered = worst >= 0
    image[:height][covered] = colorize(worst[covered] / scale)

    # scale bar: zero drop at the left, the worst at the right
    image[height:] = colorize(np.linspace(0.0, 1.0, width))[None, :, :]
    image[height:height + 2] = (0, 0, 0)

    for x, y in sources:
        mark(image, x / die_width * width, (1 - y / die_height) * height, 6)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="sign-off's ir folder")
    parser.add_argument("--config", default="signoff/soissons_dla.toml")
    parser.add_argument("--out", default="runs")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage of the power net")
    parser.add_argument("--die", default="2880.96,1931.58", help="die width and height in um")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    if not os.path.isfile(args.config):
        fail(f"no configuration {args.config}")
    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    die = tuple(float(value) for value in args.die.split(","))
    os.makedirs(args.out, exist_ok=True)

    for net in args.nets.split(","):
        taps = [(x, y) for _, x, y in sources.get(net, [])]
        if not taps:
            fail(f"{args.config} gives no sources for {net}")
        xs, ys, volts = read_voltages(os.path.join(args.ir_dir, f"{net}.voltage.csv"))
        # ground rises above 0 V, the supply falls below its nominal value
        ground = net.upper().startswith("VSS") or net.upper().startswith("GND")
        drops = volts if ground else args.supply - volts
        worst = int(np.argmax(drops))
        path = os.path.join(args.out, f"ir_{net}.png")
        draw(net, xs, ys, drops, taps, die, args.width, path)
        print(f"{net}: worst drop {drops[worst] * 1000:.2f} mV ({100 * drops[worst] / args.supply:.3f}% of {args.supply:.2f} V) "
              f"at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, mean {drops.mean() * 1000:.2f} mV over {len(drops)} pins, "
              f"{len(taps)} taps; {path}")


if __name__ == "__main__":
    main()
