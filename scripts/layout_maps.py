#!/usr/bin/env python3
# ============================================================================
# layout_maps.py  Unit, clock and IR drop maps of one level
# ============================================================================

import argparse
import csv
import math
import os
import subprocess
import sys
import tempfile

import numpy

BACKGROUND = (255, 255, 255)
ROWS = (232, 232, 232)
OUTLINE = (90, 90, 90)
FONT = "DejaVu-Sans"

# Fixed colours for the groups every level has, the rest from one palette
FIXED = {
    "clock tree": (0, 0, 0),
    "other": (150, 150, 150),
    "port and scan trees": (255, 0, 255),
}
PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40),
    (148, 103, 189), (140, 86, 75), (227, 119, 194), (188, 189, 34),
    (23, 190, 207), (174, 199, 232), (255, 187, 120), (152, 223, 138),
    (255, 152, 150), (197, 176, 213), (219, 219, 141), (158, 218, 229),
]

# Pale colours for macros, which cover large areas
MACROS = [(186, 176, 220), (240, 200, 150), (170, 210, 200), (230, 180, 190)]

# Clock highlight groups on white
CLOCKS = [(0, 70, 200), (220, 80, 0)]

# Viridis at five stops
HEAT = [
    (0.00, (68, 1, 84)), (0.25, (59, 82, 139)), (0.50, (33, 145, 140)),
    (0.75, (94, 201, 98)), (1.00, (253, 231, 37)),
]


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(row, column, path, line):
    try:
        value = float(row[column])
    except (TypeError, ValueError):
        fail(f"{path} line {line}: {column} is not a number")
    if not math.isfinite(value):
        fail(f"{path} line {line}: {column} is not finite")
    return value


def read_boxes(path, label):
    boxes = []
    for line, row in enumerate(read_rows(path, [label, "x0", "y0", "x1", "y1"]), start=2):
        box = [number(row, key, path, line) for key in ("x0", "y0", "x1", "y1")]
        if box[2] < box[0] or box[3] < box[1]:
            fail(f"{path} line {line}: box is inverted")
        boxes.append((row[label], box))
    return boxes


def read_outline(path):
    shapes = read_boxes(path, "shape")
    dies = [box for shape, box in shapes if shape == "die"]
    if len(dies) != 1:
        fail(f"{path} must hold exactly one die box")
    rows = [box for shape, box in shapes if shape == "row"]
    if not rows:
        fail(f"{path} holds no rows")
    return dies[0], rows


class Canvas:
    def __init__(self, die, size):
        self.die = die
        width = die[2] - die[0]
        height = die[3] - die[1]
        self.step = max(width, height) / size
        self.width = max(1, round(width / self.step))
        self.height = max(1, round(height / self.step))
        self.image = numpy.empty((self.height, self.width, 3), dtype=numpy.float64)
        self.image[:] = BACKGROUND

    def span(self, box):
        # Every box covers at least one pixel, and rows count from the top.
        x0 = int(math.floor((box[0] - self.die[0]) / self.step))
        x1 = int(math.ceil((box[2] - self.die[0]) / self.step))
        y0 = int(math.floor((self.die[3] - box[3]) / self.step))
        y1 = int(math.ceil((self.die[3] - box[1]) / self.step))
        x0 = min(max(x0, 0), self.width - 1)
        y0 = min(max(y0, 0), self.height - 1)
        return x0, max(x1, x0 + 1), y0, max(y1, y0 + 1)

    def pixel(self, x, y):
        return ((x - self.die[0]) / self.step, (self.die[3] - y) / self.step)

    def fill(self, box, colour):
        x0, x1, y0, y1 = self.span(box)
        self.image[y0:y1, x0:x1] = colour

    def paint(self, rows, cells, merged, order, colour, macros):
        for box in rows:
            self.fill(box, ROWS)

        # Area of each group in each pixel
        index_of = {group: index for index, group in enumerate(order)}
        area = numpy.zeros((len(order), self.height, self.width))
        for group, box in cells:
            x0, x1, y0, y1 = self.span(box)
            cell_area = (box[2] - box[0]) * (box[3] - box[1])
            area[index_of[merged[group]], y0:y1, x0:x1] += cell_area / ((x1 - x0) * (y1 - y0))

        # Each pixel shows the largest group of the 3 by 3 pixels round it,
        # paler where cells cover little of them
        padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
        area = sum(padded[:, 1 + dy:1 + dy + self.height, 1 + dx:1 + dx + self.width]
                   for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9.0
        covered = area.sum(axis=0)
        largest = area.argmax(axis=0)
        strength = numpy.clip(covered / (0.5 * self.step ** 2), 0.55, 1.0)[..., None]
        palette = numpy.array([colour[group] for group in order], dtype=numpy.float64)
        painted = self.image * (1 - strength) + palette[largest] * strength
        self.image = numpy.where((covered > 0)[..., None], painted, self.image)
        for group, box in cells:
            if merged[group] in macros:
                self.border(box)
        self.frame()

    def border(self, box):
        x0, x1, y0, y1 = self.span(box)
        self.image[y0:y1, [x0, x1 - 1]] = OUTLINE
        self.image[[y0, y1 - 1], x0:x1] = OUTLINE

    def frame(self):
        self.image[0, :] = OUTLINE
        self.image[-1, :] = OUTLINE
        self.image[:, 0] = OUTLINE
        self.image[:, -1] = OUTLINE

    def write(self, path):
        pixels = numpy.clip(numpy.rint(self.image), 0, 255).astype(numpy.uint8)
        with open(path, "wb") as handle:
            handle.write(f"P6 {self.width} {self.height} 255\n".encode())
            handle.write(pixels.tobytes())


def hex_colour(colour):
    return "#%02x%02x%02x" % tuple(int(round(value)) for value in colour)


def compose(map_path, out_path, lines, colours_out):
    # The map goes on the left, and the panel of text and swatches is drawn
    # beside it by ImageMagick, which also reduces the picture to a palette.
    size = subprocess.run(["identify", "-format", "%w %h", map_path],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    panel_height = 16 + 16 * len(lines)
    panel_width = 40 + 6.0 * max(len(text) for _, text in lines)
    command = ["convert", map_path, "-background", "white", "-gravity", "northwest",
               "-extent", f"{width + round(panel_width)}x{max(height, panel_height)}",
               "-font", FONT, "-pointsize", "11"]
    x = width + 12
    for index, (swatch, text) in enumerate(lines):
        y = 8 + 16 * index
        if swatch is not None:
            command += ["-fill", hex_colour(swatch), "-stroke", "none",
                        "-draw", f"rectangle {x},{y + 2} {x + 11},{y + 12}"]
        command += ["-fill", "black", "-stroke", "none",
                    "-annotate", f"+{x + (16 if swatch is not None else 0)}+{y}", text]
    command += ["-strip", "-define", "png:exclude-chunks=date,time",
                "-colors", str(colours_out), f"PNG8:{out_path}"]
    subprocess.run(command, check=True)


def census(cells):
    counts = {}
    areas = {}
    for group, box in cells:
        counts[group] = counts.get(group, 0) + 1
        areas[group] = areas.get(group, 0.0) + (box[2] - box[0]) * (box[3] - box[1])

    # A unit whose cells average over 50 um2 is a macro
    macros = sorted(group for group in counts if areas[group] / counts[group] > 50.0)
    return counts, macros


# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
def units(args):
    die, rows = read_outline(args.outline)
    cells = read_boxes(args.cells, "unit")

    counts, macros = census(cells)
    standard = sum(count for group, count in counts.items() if group not in macros)

    # Units of fewer than the threshold's share of the standard cells join the
    # level's own registers in "other", because their colour would not show.
    merged = {}
    for group, count in counts.items():
        small = count < args.smallest / 100 * standard and group not in FIXED and group not in macros
        merged[group] = "other" if small or group == "own" else group
    totals = {}
    for group, count in counts.items():
        totals[merged[group]] = totals.get(merged[group], 0) + count
    logic = sorted((group for group in totals if group not in FIXED and group not in macros),
                   key=lambda g: -totals[g])
    order = logic + sorted(macros) + [group for group in FIXED if group in totals]
    colour = {}
    for index, group in enumerate(logic):
        colour[group] = PALETTE[index % len(PALETTE)]
    for index, group in enumerate(sorted(macros)):
        colour[group] = MACROS[index % len(MACROS)]
    colour.update({group: FIXED[group] for group in FIXED})

    canvas = Canvas(die, args.size)
    canvas.paint(rows, cells, merged, order, colour, macros)

    lines = [(None, args.title), (None, f"{len(cells):,} cells, {canvas.step:.2f} um a pixel")]
    for group in order:
        name = group
        if group == "other":
            parts = sorted(g for g in counts if merged[g] == "other" and g != "other")
            name = "other (" + ", ".join(p if p != "own" else "own registers" for p in parts) + ")"
            if len(name) > 48:
                name = "other (own registers, small units)"
        lines.append((colour[group], f"{name}  {totals[group]:,}"))

    with tempfile.TemporaryDirectory() as scratch:
        raw = os.path.join(scratch, "map.ppm")
        canvas.write(raw)
        compose(raw, args.out, lines, 128)

    print(f"{args.out}: {len(cells)} cells in {len(order)} groups")
    for group in order:
        print(f"  {group:<24} {totals[group]:>7}")


# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
def read_picture(path, width, height):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    raw = subprocess.run(["convert", path, "-filter", "box", "-resize", f"{width}x{height}!",
                          "-depth", "8", "ppm:-"], capture_output=True, check=True).stdout
    fields = raw.split(maxsplit=4)
    if fields[0] != b"P6" or int(fields[3]) != 255:
        fail(f"{path} is not an 8-bit RGB picture")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(fields[4], dtype=numpy.uint8)[:width * height * 3]
    return pixels.reshape(height, width, 3).astype(numpy.float64)


def clock(args):
    die, rows = read_outline(args.outline)
    cells = read_boxes(args.cells, "unit")
    counts, macros = census(cells)
    clocks = {row["port"]: row for row in read_rows(args.clocks, ["port", "nets", "pins", "routed"])}
    for port in args.ports:
        if port not in clocks:
            fail(f"{args.clocks} lists no clock {port}")
    if len(args.ports) > len(CLOCKS):
        fail(f"at most {len(CLOCKS)} clocks can be drawn in one picture")
    if len(args.names) != len(args.ports):
        fail("give one clock name for each port")

    # Placement in grey, macros in their outline
    canvas = Canvas(die, args.size)
    merged = {group: group if group in macros else "cells" for group in counts}
    order = ["cells"] + macros
    colour = {group: (236, 236, 236) for group in macros}
    colour["cells"] = (196, 196, 196)
    canvas.paint(rows, cells, merged, order, colour, macros)

    # The GUI draws each highlight group on black in its own pure colour
    # (green, then yellow), and the picture is scaled to the canvas. Those
    # pixels are drawn again over the placement in colours that read on white.
    picture = read_picture(args.picture, canvas.width, canvas.height)
    low = picture.min(axis=2)
    high = picture.max(axis=2)
    red, green, blue = picture[..., 0], picture[..., 1], picture[..., 2]
    hues = [(green > red + 40) & (green > blue + 40),
            (red > blue + 40) & (green > blue + 40)]
    strength = numpy.clip((high - low) / 128.0, 0.0, 1.0)[..., None]
    for index, port in enumerate(args.ports):
        target = numpy.array(CLOCKS[index % len(CLOCKS)], dtype=numpy.float64)
        mask = hues[index % len(hues)][..., None]
        canvas.image = numpy.where(mask, canvas.image * (1 - strength) + target * strength,
                                   canvas.image)
    canvas.frame()

    routed = all(clocks[port]["routed"] == clocks[port]["nets"] for port in args.ports)
    lines = [(None, args.title),
             (None, "clock nets as routed, cells in grey" if routed else
              "clock nets unrouted, drawn from driver to sinks")]
    for index, port in enumerate(args.ports):
        lines.append((CLOCKS[index % len(CLOCKS)],
                      f"{args.names[index]} ({port})  {int(clocks[port]['nets']):,} nets, "
                      f"{int(clocks[port]['pins']):,} clock pins"))

    with tempfile.TemporaryDirectory() as scratch:
        raw = os.path.join(scratch, "map.ppm")
        canvas.write(raw)
        compose(raw, args.out, lines, 64)

    print(f"{args.out}: clock nets of {' '.join(args.ports)}")


# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
def heat(value):
    stops = [position for position, _ in HEAT]
    value = numpy.clip(value, 0.0, 1.0)
    return numpy.stack([numpy.interp(value, stops, [c[channel] for _, c in HEAT])
                        for channel in range(3)], axis=-1)


def ir(args):
    die, rows = read_outline(args.outline)
    columns = ["Instance", "X location", "Y location", "Voltage"]
    points = read_rows(args.voltages, columns)

    x = numpy.empty(len(points))
    y = numpy.empty(len(points))
    drop = numpy.empty(len(points))
    for line, row in enumerate(points, start=2):
        x[line - 2] = number(row, "X location", args.voltages, line)
        y[line - 2] = number(row, "Y location", args.voltages, line)
        drop[line - 2] = abs(args.nominal - number(row, "Voltage", args.voltages, line))
    inside = (x >= die[0]) & (x <= die[2]) & (y >= die[1]) & (y <= die[3])
    if not inside.all():
        fail(f"{args.voltages}: {int((~inside).sum())} points lie off the die")

    canvas = Canvas(die, args.size)
    for box in rows:
        canvas.fill(box, ROWS)

    # Worst drop in each bin of the grid, drawn at the canvas scale
    bins = max(1, round(args.bin / canvas.step))
    columns_x = (canvas.width + bins - 1) // bins
    columns_y = (canvas.height + bins - 1) // bins
    column = numpy.minimum(((x - die[0]) / canvas.step / bins).astype(int), columns_x - 1)
    line = numpy.minimum(((die[3] - y) / canvas.step / bins).astype(int), columns_y - 1)
    worst = numpy.full((columns_y, columns_x), -1.0)
    numpy.maximum.at(worst, (line, column), drop)
    worst = numpy.repeat(numpy.repeat(worst, bins, axis=0), bins, axis=1)
    worst = worst[:canvas.height, :canvas.width]

    peak = int(drop.argmax())
    top = drop[peak]
    scale = top if top > 0 else 1.0
    canvas.image = numpy.where((worst >= 0)[..., None], heat(worst / scale), canvas.image)

    # Ring round the worst point
    centre_x, centre_y = canvas.pixel(x[peak], y[peak])
    grid_y, grid_x = numpy.mgrid[0:canvas.height, 0:canvas.width]
    distance = numpy.hypot(grid_x + 0.5 - centre_x, grid_y + 0.5 - centre_y)
    canvas.image[(distance > 5) & (distance < 7.5)] = (255, 0, 0)
    canvas.frame()

    supply = args.supply
    percent = 100.0 * top / supply
    millivolts = 1000.0 * top
    lines = [
        (None, args.title),
        (None, f"{len(points):,} pins, worst in each {bins * canvas.step:.1f} um bin"),
        (None, f"worst {millivolts:.3f} mV ({percent:.3f}% of {supply:.2f} V)"),
        (None, f"at {points[peak]['Instance']}"),
        (None, f"({x[peak]:.2f}, {y[peak]:.2f}) um, red ring"),
        (None, ""),
    ]
    for step in range(5, -1, -1):
        fraction = step / 5
        lines.append((tuple(heat(numpy.array(fraction)).tolist()),
                      f"{millivolts * fraction:.3f} mV"))

    with tempfile.TemporaryDirectory() as scratch:
        raw = os.path.join(scratch, "map.ppm")
        canvas.write(raw)
        compose(raw, args.out, lines, 96)

    print(f"{args.out}: {len(points)} pins, worst {millivolts:.3f} mV ({percent:.3f}%) "
          f"at {points[peak]['Instance']} ({x[peak]:.2f}, {y[peak]:.2f})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    unit_parser = commands.add_parser("units")
    unit_parser.add_argument("--cells", required=True)
    unit_parser.add_argument("--outline", required=True)
    unit_parser.add_argument("--title", required=True)
    unit_parser.add_argument("--out", required=True)
    unit_parser.add_argument("--size", type=int, default=520)
    unit_parser.add_argument("--smallest", type=float, default=0.5)
    unit_parser.set_defaults(run=units)

    clock_parser = commands.add_parser("clock")
    clock_parser.add_argument("--picture", required=True)
    clock_parser.add_argument("--cells", required=True)
    clock_parser.add_argument("--outline", required=True)
    clock_parser.add_argument("--size", type=int, default=520)
    clock_parser.add_argument("--clocks", required=True)
    clock_parser.add_argument("--ports", nargs="+", required=True)
    clock_parser.add_argument("--names", nargs="+", required=True)
    clock_parser.add_argument("--title", required=True)
    clock_parser.add_argument("--out", required=True)
    clock_parser.set_defaults(run=clock)

    ir_parser = commands.add_parser("ir")
    ir_parser.add_argument("--voltages", required=True)
    ir_parser.add_argument("--outline", required=True)
    ir_parser.add_argument("--nominal", type=float, required=True)
    ir_parser.add_argument("--supply", type=float, required=True)
    ir_parser.add_argument("--title", required=True)
    ir_parser.add_argument("--out", required=True)
    ir_parser.add_argument("--size", type=int, default=520)
    ir_parser.add_argument("--bin", type=float, default=1.0)
    ir_parser.set_defaults(run=ir)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
