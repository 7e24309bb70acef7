# Drop map of one supply

"""Write a PNG map of the static drop of one supply from a drop analysis.

The map shows the worst drop of the cell and macro pins in each 0.5 um square, from
white (no drop) through yellow and red to black (the scale's full value), with the SRAM
outlines in blue. Pins of the net come from NET.voltage.csv of the sign-off ir check or of
make drop; the outlines from the routed DEF and the SRAM LEFs.
"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy


def read_pins(path, net, supply):
    """Return x, y and drop in volts of every pin of the file."""
    xs, ys, drops = [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["Terminal"] != net:
                continue
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            voltage = float(row["Voltage"])
            drops.append(supply - voltage if supply > 0 else voltage)
    if not xs:
        sys.exit(f"drop map: no pins of {net} in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def read_macros(def_path, lef_paths):
    """Return the outlines of the placed macros whose LEF is given."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outlines = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        outlines.append((name, left, bottom, left + width, bottom + height))
    return outlines


def colour(fraction):
    """Map 0..1 to white, yellow, red, black."""
    fraction = numpy.clip(fraction, 0.0, 1.0)
    red = numpy.where(fraction < 0.67, 1.0, 1.0 - (fraction - 0.67) / 0.33)
    green = numpy.where(fraction < 0.33, 1.0, numpy.clip(1.0 - (fraction - 0.33) / 0.34, 0.0, 1.0))
    blue = numpy.clip(1.0 - fraction / 0.33, 0.0, 1.0)
    return (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)


def write_png(path, image):
    """Write an RGB image as PNG."""
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="the net's voltage, 0 for ground")
    parser.add_argument("--scale", type=float, default=0.021, help="drop at full colour, V")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()

    # Grid the worst drop
    step = 0.5
    columns = int(numpy.ceil(arguments.die[0] / step))
    rows = int(numpy.ceil(arguments.die[1] / step))
    xs, ys, drops = read_pins(arguments.voltages, arguments.net, arguments.supply)
    worst = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip((xs / step).astype(int), 0, columns - 1)
    row = numpy.clip(((arguments.die[1] - ys) / step).astype(int), 0, rows - 1)
    order = numpy.argsort(drops)
    worst[row[order], column[order]] = drops[order]

    # Fill squares between rails from their neighbours
    for _ in range(2):
        padded = numpy.pad(worst, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.where(numpy.all(numpy.isnan(around), axis=0), numpy.nan, numpy.nanmax(
            numpy.where(numpy.isnan(around), -1.0, around), axis=0))
        worst = numpy.where(numpy.isnan(worst), filled, worst)

    # Give each macro the drop at its own pin
    macros = read_macros(arguments.def_path, arguments.lef)
    boxes = []
    for name, left, bottom, right, top in macros:
        x0, x1 = int(left / step), min(int(right / step), columns - 1)
        y0, y1 = int((arguments.die[1] - top) / step), min(int((arguments.die[1] - bottom) / step), rows - 1)
        inside = (xs >= left) & (xs <= right) & (ys >= bottom) & (ys <= top)
        worst[y0:y1 + 1, x0:x1 + 1] = drops[inside].max() if inside.any() else numpy.nan
        boxes.append((x0, x1, y0, y1))

    # Colour it; squares without pins stay grey
    image = colour(numpy.nan_to_num(worst, nan=0.0) / arguments.scale)
    image[numpy.isnan(worst)] = (200, 200, 200)

    # Draw the macro outlines
    for x0, x1, y0, y1 in boxes:
        image[y0:y1 + 1, [x0, x1]] = (0, 0, 255)
        image[[y0, y1], x0:x1 + 1] = (0, 0, 255)

    # Enlarge twice and save
    image = image.repeat(2, axis=0).repeat(2, axis=1)
    write_png(arguments.png, image)
    print(f"drop map: {arguments.net} worst {drops.max() * 1000:.1f} mV, full colour at {arguments.scale * 1000:.0f} mV, "
          f"{len(drops)} pins, wrote {arguments.png}")


if __name__ == "__main__":
    main()
