#!/usr/bin/env python3
# ============================================================================
# split_wire_ends.py  DEF copy with short wire ends split off
# ============================================================================

# KLayout's DEF reader joins a run of points into one path when its first or
# last segment is shorter than half the wire width and that end carries its
# own extension. The end's extension then replaces the half-width extension
# of the point before it, and the GDS loses a sliver of the wire (6 nm on M2
# where the router reaches a pin with "( 70680 * ) ( 70677 * 0 )"). Such a
# segment is written here as a wire of its own, so both extensions stay.

import argparse
import re

EXTENSION = re.compile(r"\(\s*\S+\s+\S+\s+-?\d+\s*\)")
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


class Point:
    def __init__(self, x, y, extension, end):
        self.x = x
        self.y = y
        self.extension = extension
        self.end = end

    def tokens(self):
        fields = [str(self.x), str(self.y)]
        if self.extension is not None:
            fields.append(str(self.extension))
        return ["("] + fields + [")"]


def read_lef(lef_path, units):
    half_widths = {}
    order = []
    via_layers = {}
    routing = set()
    layer = None
    via = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "LAYER" and via is not None:
                via_layers[via].append(words[1])
            elif words[0] == "LAYER" and ";" not in words:
                layer = words[1]
                order.append(layer)
            elif words[0] == "VIA":
                via = words[1]
                via_layers[via] = []
            elif words[0] == "END" and words[1] in (layer, via):
                layer = None
                via = None
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing.add(layer)
            elif layer and words[0] == "WIDTH" and layer not in half_widths:
                half_widths[layer] = float(words[1]) * units / 2
    half_widths = {name: value for name, value in half_widths.items() if name in routing}
    return half_widths, order, via_layers


def routing_pair(layers, half_widths, order):
    routing = sorted((name for name in set(layers) if name in half_widths), key=order.index)
    return tuple(routing) if len(routing) == 2 else None


def split_points(run, half_width):
    # Short first segment at the start of a wire
    splits = set()
    if len(run) >= 3 and run[0].end is not None:
        first, second = run[0], run[1]
        length = abs(second.x - first.x) + abs(second.y - first.y)
        if first.extension is not None and first.extension < half_width and length < half_width:
            splits.add(1)

    # Short last segment
    if len(run) >= 3 and run[-2].end is not None:
        before, last = run[-2], run[-1]
        length = abs(last.x - before.x) + abs(last.y - before.y)
        if last.extension is not None and last.extension < half_width and length < half_width:
            splits.add(len(run) - 2)
    return splits


def rewrite(tokens, widths, vias):
    output = []
    inserts = []
    layer = None
    run = []
    x = y = None

    def close_run():
        if layer in widths:
            for index in split_points(run, widths[layer]):
                point = run[index]
                inserts.append((point.end, ["NEW", layer] + point.tokens()))
        run.clear()

    index = 0
    while index < len(tokens):
        token = tokens[index]

        if token in WIRE_STARTS and index + 1 < len(tokens):
            close_run()
            layer = tokens[index + 1]
            output.extend(tokens[index:index + 2])
            index += 2
            continue

        if token == "(" and layer is not None:
            close = tokens.index(")", index)
            fields = tokens[index + 1:close]
            x = x if fields[0] == "*" else int(fields[0])
            y = y if fields[1] == "*" else int(fields[1])
            extension = int(fields[2]) if len(fields) > 2 else None
            output.extend(tokens[index:close + 1])
            run.append(Point(x, y, extension, len(output)))
            index = close + 1
            continue

        if token in (";", "+"):
            close_run()
            layer = None
            output.append(token)
            index += 1
            continue

        # A via moves the wire to its other layer and starts a new run at
        # its own point. RECT, VIRTUAL and MASK are only copied.
        close_run()
        if layer is not None and token in vias:
            bottom, top = vias[token]
            layer = top if layer == bottom else bottom
            run.append(Point(x, y, None, None))
        output.append(token)
        index += 1

    for position, words in sorted(inserts, reverse=True):
        output[position:position] = words
    return output, len(inserts)


def main():
    parser = argparse.ArgumentParser(description="Split short wire ends off in a routed DEF.")
    parser.add_argument("tech_lef")
    parser.add_argument("input_def")
    parser.add_argument("output_def")
    args = parser.parse_args()

    units = 1000
    widths = order = vias = None
    in_vias = False
    via = None
    via_words = []
    in_nets = False
    statement = []
    changed = 0

    with open(args.input_def) as source, open(args.output_def, "w") as target:
        for line in source:
            words = line.split()
            if not in_nets:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                if words[:1] == ["VIAS"]:
                    in_vias = True
                    widths, order, lef_vias = read_lef(args.tech_lef, units)
                    vias = {name: routing_pair(layers, widths, order) for name, layers in lef_vias.items()}
                elif words[:2] == ["END", "VIAS"]:
                    in_vias = False
                elif in_vias and words[:1] == ["-"]:
                    via = words[1]
                    via_words = words[2:]
                elif in_vias and via is not None:
                    via_words += words
                if in_vias and via is not None and via_words[-1:] == [";"]:
                    vias[via] = routing_pair(via_words, widths, order)
                    via = None
                if words[:1] == ["NETS"]:
                    in_nets = True
                    if widths is None:
                        widths, order, lef_vias = read_lef(args.tech_lef, units)
                        vias = {name: routing_pair(layers, widths, order) for name, layers in lef_vias.items()}
                    vias = {name: pair for name, pair in vias.items() if pair is not None}
                target.write(line)
                continue

            if words[:2] == ["END", "NETS"]:
                in_nets = False
                target.write(line)
                continue

            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue

            text = "".join(statement)
            statement = []
            if not EXTENSION.search(text):
                target.write(text)
                continue

            tokens, count = rewrite(text.split(), widths, vias)
            if count == 0:
                target.write(text)
                continue
            changed += count
            target.write("    " + " ".join(tokens).replace(" NEW ", "\n      NEW ")
                         .replace(" + ", "\n      + ") + "\n")

    print(f"split_wire_ends: {changed} short wire ends split off")


if __name__ == "__main__":
    main()
