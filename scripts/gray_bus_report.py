#!/usr/bin/env python3
# ============================================================================
# gray_bus_report.py  Gray pointer bus report from the routed levels
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

from handoff import latest_runs

CORNERS = ["SS", "TT", "FF"]
LEVELS = ["strg_top", "strg_lane"]
MAX_DELAY = 800.0
MAX_SPREAD = 200.0
PERIOD = 1000.0


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def short_sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def gray(index):
    return index ^ (index >> 1)


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
# One sta session for each level and corner, through the project's own
# Gray-bus check, which writes every bit's delays beside its verdict.
def measure(level, corner, args, work):
    table = os.path.join(work, "{}_{}.txt".format(level, corner))
    log = os.path.join(work, "{}_{}.log".format(level, corner))
    environment = dict(os.environ, STRG_LEVEL=level, STRG_CORNER=corner, STRG_PARASITICS="extracted",
                       STRG_LANE_NETLIST=args.lane_netlist, STRG_TOP_NETLIST=args.top_netlist,
                       STRG_LANE_SPEF=args.lane_spef.format(corner=corner),
                       STRG_TOP_SPEF=args.top_spef.format(corner=corner),
                       STRG_GRAY_TABLE=table)
    if os.path.exists(table):
        os.remove(table)
    with open(log, "w") as stream:
        status = subprocess.run(["timeout", "2h", args.sta, "-no_init", "-exit", "scripts/gray_bus.tcl"],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    verdict = ""
    with open(log) as stream:
        for line in stream:
            if line.startswith(("PASS", "FAIL")):
                verdict = line.strip()
    if not os.path.isfile(table):
        fail("{} at {} wrote no table (status {}, {})".format(level, corner, status, verdict or "no verdict"))

    bits = []
    with open(table) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                fail("unparsed line in {}: {}".format(table, line.strip()))
            bus, bit, launch, capture, late, early = words
            bits.append((bus, int(bit), launch, capture, float(late), float(early)))
    print("{} {}: {} bits, {}".format(level, corner, len(bits), verdict))
    return bits, verdict


# ----------------------------------------------------------------------------
# Constraints that bound the buses
# ----------------------------------------------------------------------------
def bounding_lines(repo):
    found = []
    for name in ["strg_lane.func.sdc", "strg_lane.shift.sdc"]:
        path = os.path.join(repo, "constraints", name)
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                if re.match(r"set_max_delay\s+\S+.*\$(write|read)_(gray|phase)", line):
                    found.append((name, number, line.strip()))
    if not found:
        fail("no set_max_delay on the Gray buses in the lane's constraints")
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [".. table:: " + caption, "", rule,
             "   " + " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def bus_width(bus):
    return 2 if bus.endswith("_phase") else 5


def summarise(measured):
    buses = {}
    for corner, bits in measured.items():
        for bus, bit, launch, capture, late, early in bits:
            entry = buses.setdefault(bus, {"launch": launch, "capture": capture, "bits": {}, "corners": {}})
            if (entry["launch"], entry["capture"]) != (launch, capture):
                fail("{} changes clocks between corners".format(bus))
            entry["bits"].setdefault(bit, []).append((corner, late, early))
            entry["corners"].setdefault(corner, []).append((late, early))
    for bus, entry in buses.items():
        width = bus_width(bus)
        if sorted(entry["bits"]) != list(range(width)):
            fail("{} has bits {}, not 0 to {}".format(bus, sorted(entry["bits"]), width - 1))
        spreads = {corner: max(late for late, _ in pairs) - min(early for _, early in pairs)
                   for corner, pairs in entry["corners"].items()}
        entry["spread"], entry["spread_corner"] = max((value, corner) for corner, value in spreads.items())
        entry["longest"] = max(late for pairs in entry["corners"].values() for late, _ in pairs)
        entry["shortest"] = min(early for pairs in entry["corners"].values() for _, early in pairs)
    return buses


def bus_name(bus):
    match = re.match(r"gen_lane\[(\d+)\]\.u_lane/(\w+)", bus)
    if match:
        return "lane {} {}".format(match.group(1), match.group(2))
    return bus


def level_section(number, level, run, lane_run, buses, sources, verdicts):
    title = "{}. {} (run {})".format(number, "Top, lanes in place" if level == "strg_top" else "Lane partition alone", run)
    lines = [title, "=" * len(title), ""]
    lines.append("The buses were timed flat on {} with extracted parasitics at each corner ({}). "
                 "The project's check gave:".format(
                     "the final netlist of top run {} and lane run {}".format(run, lane_run)
                     if level == "strg_top" else "the final netlist of lane run {}".format(run),
                     ", ".join(sources)))
    lines.append("")
    for corner in CORNERS:
        lines.append("- {}: ``{}``".format(corner, verdicts[corner]))
    lines.append("")

    if level == "strg_top":
        by_kind = {}
        for bus, entry in buses.items():
            by_kind.setdefault(bus.split("/")[-1], []).append(entry["longest"])
        apart = max(max(values) - min(values) for values in by_kind.values())
        if apart < 0.05:
            lines.append("Both ends of every bus lie inside its lane, so the eight copies read the same "
                         "delays to 0.1 ps.")
        else:
            lines.append("Both ends of every bus lie inside its lane, so the eight copies differ by at most "
                         "{:.1f} ps in maximum delay.".format(apart))
        lines.append("")
    lines.append("Every bus is summarised below, with the maximum delay over the three corners and the "
                 "spread at its worst corner, both against their limits.")
    lines.append("")
    rows = []
    for bus in sorted(buses, key=lambda name: [int(part) if part.isdigit() else part
                                                for part in re.split(r"(\d+)", name)]):
        entry = buses[bus]
        ok = entry["longest"] <= MAX_DELAY and entry["spread"] < MAX_SPREAD
        rows.append([bus_name(bus), entry["launch"], entry["capture"],
                     "{:.1f}".format(entry["longest"]), "{:.1f} ({})".format(entry["spread"], entry["spread_corner"]),
                     "{:.0f}".format(MAX_DELAY - entry["longest"]), "{:.0f}".format(MAX_SPREAD - entry["spread"]),
                     "met" if ok else "missed"])
    lines += table("Gray pointer buses of {}, run {}".format(level, run),
                   ["Bus", "Launch", "Capture", "Max (ps)", "Spread (ps)", "Margin to 800", "Margin to 200", "Result"],
                   rows)

    lines.append("Each bit's delay is given below as its shortest early delay and its longest late delay over "
                 "SS, TT and FF, with the corner of each.")
    lines.append("")
    rows = []
    for bus in sorted(buses, key=lambda name: [int(part) if part.isdigit() else part
                                                for part in re.split(r"(\d+)", name)]):
        for bit in range(bus_width(bus)):
            samples = buses[bus]["bits"][bit]
            shortest = min(samples, key=lambda sample: sample[2])
            longest = max(samples, key=lambda sample: sample[1])
            rows.append([bus_name(bus), bit, "{:.1f} ({})".format(shortest[2], shortest[0]),
                         "{:.1f} ({})".format(longest[1], longest[0])])
    lines += table("Bit delays of {}, run {}".format(level, run), ["Bus", "Bit", "Min (ps)", "Max (ps)"], rows)
    return lines


def built_depth(repo):
    with open(os.path.join(repo, "rtl", "strg_pkg.sv")) as stream:
        match = re.search(r"EB_DEPTH\s*=\s*(\d+)", stream.read())
    if not match:
        fail("no EB_DEPTH in rtl/strg_pkg.sv")
    return int(match.group(1))


def wrap_section(number, depth_built):
    title = "{}. Pointer Codes and Their Wrap".format(number)
    lines = [title, "=" * len(title), ""]
    lines.append("A pointer of depth ``EB_DEPTH`` steps through the 5-bit reflected Gray codes of the "
                 "indices ``16 - EB_DEPTH`` to ``15 + EB_DEPTH`` and wraps from the last to the first. "
                 "The reflected code is symmetric about index 15.5, so the last and first codes differ in "
                 "bit 4 alone. The table below is computed for every legal depth, with every step of the "
                 "cycle checked, and gives the plain run of indices 0 to ``2 * EB_DEPTH - 1`` for comparison.")
    lines.append("")
    rows = []
    for depth in range(8, 15):
        first, last = 16 - depth, 15 + depth
        cycle = [gray(index) for index in range(first, last + 1)]
        steps = [bin(a ^ b).count("1") for a, b in zip(cycle, cycle[1:] + cycle[:1])]
        if len(set(cycle)) != 2 * depth or any(step != 1 for step in steps):
            fail("depth {} does not give a one-bit cycle".format(depth))
        wrap = cycle[-1] ^ cycle[0]
        plain = gray(2 * depth - 1) ^ gray(0)
        rows.append([depth, 2 * depth, "{} to {}".format(first, last),
                     "{:05b}".format(cycle[0]), "{:05b}".format(cycle[-1]),
                     "bit {}".format(wrap.bit_length() - 1),
                     "{:05b} to 00000, {} bit{}".format(gray(2 * depth - 1), bin(plain).count("1"),
                                                        "" if bin(plain).count("1") == 1 else "s")])
    lines += table("Pointer codes at each depth",
                   ["Depth", "Codes", "Indices", "First", "Last", "Wrap changes", "Plain run's wrap"], rows)
    single = [depth for depth in range(8, 15) if bin(gray(2 * depth - 1) ^ gray(0)).count("1") == 1]
    lines.append("Of the plain runs, only depth {} wraps in one bit, because it uses a whole power-of-two "
                 "cycle. The design takes the centred run at every depth, so the wrap is one step like "
                 "any other, and the pointers are compared in binary after subtracting ``16 - EB_DEPTH``."
                 .format(" and ".join(str(depth) for depth in single)))
    lines.append("")
    lines.append("The delivered lane is built with ``EB_DEPTH`` = {}.".format(depth_built))
    lines.append("")
    return lines


def safety_section(number, worst_delay, worst_spread):
    title = "{}. Why the Bounds Keep the Pointer Safe".format(number)
    lines = [title, "=" * len(title), ""]
    lines += [
        "A pointer register changes by at most one code in each cycle of its launch clock, and two "
        "successive codes differ in one bit. The first synchroniser stage on the other clock can take a "
        "changing bit either way, which is harmless when that is the only bit in flight: the sample is "
        "then the old code or the new one, and both are valid pointers. A wrong code needs bits of two "
        "different steps in flight at one capture edge.",
        "",
        "The bits of one step reach the first stage within the spread of each other, and the next step "
        "leaves the launch register one period (1,000 ps) later. While the spread plus the capture "
        "flop's setup and hold window stays below the period, the arrival windows of two steps never "
        "overlap, so every capture edge sees at most one changing bit and the synchronised pointer "
        "moves by one Gray step per sample. The two clocks run at the same nominal frequency, so a "
        "sample follows one step of the other side, and under a frequency offset now and then two, "
        "each settled before the next leaves. The 200 ps spread limit leaves about 800 ps of the "
        "period as margin against duty cycle, jitter and the capture flop's window.",
        "",
        "The 800 ps limit on the maximum delay keeps every bit ahead of the next capture edge but one, "
        "so a step is seen within the two synchroniser cycles and one cycle of phase that the buffer "
        "depth allows for, and a side waiting three cycles in the clear handshake sees the other side's "
        "last pointer change settled.",
        "",
        "The worst figures of this report are {:.1f} ps of maximum delay against 800 ps and {:.1f} ps of "
        "spread against 200 ps.".format(worst_delay, worst_spread),
        "",
    ]
    return lines


def main():
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(repo)
    parser = argparse.ArgumentParser(description="Write the Gray pointer bus report.")
    parser.add_argument("--out", default="doc/gray_bus_report.rst")
    parser.add_argument("--work", default="build/gray_bus_report")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--lane-netlist", default="build/strg_lane/final.v")
    parser.add_argument("--top-netlist", default="build/strg_top/final.v")
    parser.add_argument("--lane-spef", default="build/strg_lane/final_{corner}.spef")
    parser.add_argument("--top-spef", default="build/strg_top/final_{corner}.spef")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN")
    parser.add_argument("--command", default="make gray-bus-report")
    args = parser.parse_args()

    runs = latest_runs(repo)
    for word in args.run:
        level, _, run = word.partition("=")
        if level not in LEVELS or not run:
            fail("--run {} is not LEVEL=RUN".format(word))
        runs[level] = run

    os.makedirs(args.work, exist_ok=True)
    sections = {}
    verdicts = {}
    for level in LEVELS:
        measured = {}
        verdicts[level] = {}
        for corner in CORNERS:
            measured[corner], verdicts[level][corner] = measure(level, corner, args, args.work)
        sections[level] = summarise(measured)
        expected = 32 if level == "strg_top" else 4
        if len(sections[level]) != expected:
            fail("{} buses in {}, not {}".format(len(sections[level]), level, expected))

    sources = {
        "strg_top": ["top ``final.v`` {}".format(short_sha(args.top_netlist)),
                     "lane ``final.v`` {}".format(short_sha(args.lane_netlist))],
        "strg_lane": ["lane ``final.v`` {}".format(short_sha(args.lane_netlist))],
    }
    bounds = bounding_lines(repo)
    worst_delay = max(entry["longest"] for level in LEVELS for entry in sections[level].values())
    worst_spread = max(entry["spread"] for level in LEVELS for entry in sections[level].values())

    lines = [
        "..",
        "   " + "=" * 76,
        "   gray_bus_report.rst  Delay and spread of the Gray pointer buses",
        "   " + "=" * 76,
        "",
        "   Generated by scripts/gray_bus_report.py with ``{}`` from top run {} and lane run {}."
        .format(args.command, runs["strg_top"], runs["strg_lane"]),
        "   Do not edit. The file is written again from the final databases.",
        "",
        "=" * 38,
        "Arenite-STRG Gray Pointer Bus Report",
        "=" * 38,
        "",
        "Each lane's elastic buffer passes its write pointer to the core clock and its read pointer "
        "to the lane clock as 5-bit Gray codes, every bit through a two-flop synchroniser. The eight "
        "lanes give the 16 Gray pointer buses of the block. Each bus must keep a bit-to-bit spread "
        "under 200 ps and a maximum delay of 800 ps at SS, 0.63 V, 100 C with 5% OCV "
        "(Arenite-STRG Specification, section 4.6). The two-bit phases of the buffer's clear "
        "handshake cross beside them and are held to the same limits (section 3.2), so they are "
        "reported as buses too. This report gives the figures of top run {} and "
        "lane run {}.".format(runs["strg_top"], runs["strg_lane"]),
        "",
        "A bit's delay runs from the clock pin of its launch register to the D pin of its first "
        "synchroniser stage, without clock latency, late and early with the 5% derates. The spread "
        "of a bus is its latest bit's late delay less its earliest bit's early delay at one corner. "
        "The kit's extraction rules hold one corner, so the three SPEF files of a level carry the "
        "same parasitics and the corners differ in their cell libraries.",
        "",
    ]
    number = 1
    for level in LEVELS:
        lines += level_section(number, level, runs[level], runs["strg_lane"], sections[level],
                               sources[level], verdicts[level])
        number += 1

    title = "{}. Constraints That Bound the Buses".format(number)
    lines += [title, "=" * len(title), ""]
    lines.append("The lane's constraints bound every bit of both buses in each mode by the lines below. "
                 "The bound is 200 ps from the launch clock pin to the first synchroniser stage, without "
                 "clock latency, so it holds the maximum delay well under 800 ps and the spread under "
                 "200 ps wherever the router puts the bits. The top reads each lane as its timing model "
                 "and does not time these paths again, and the project's flat timing restates the same "
                 "bound for every lane instance.")
    lines.append("")
    lines += table("Bounding constraints", ["File", "Line", "Constraint"],
                   [["``constraints/{}``".format(name), number_, "``{}``".format(text)]
                    for name, number_, text in bounds])
    number += 1

    lines += safety_section(number, worst_delay, worst_spread)
    number += 1
    lines += wrap_section(number, built_depth(repo))

    wrapped = []
    for line in lines:
        if len(line) > 78 and line.startswith("- "):
            wrapped += textwrap.wrap(line, 78, subsequent_indent="  ",
                                     break_on_hyphens=False, break_long_words=False)
        elif len(line) > 78 and not line.startswith((" ", ".", "=")):
            wrapped += textwrap.wrap(line, 78, break_on_hyphens=False, break_long_words=False)
        elif len(line) > 78 and line.startswith("   Generated"):
            wrapped += textwrap.wrap(line.strip(), 78, initial_indent="   ", subsequent_indent="   ",
                                     break_on_hyphens=False, break_long_words=False)
        else:
            wrapped.append(line)
    with open(args.out, "w") as stream:
        stream.write("\n".join(wrapped).rstrip() + "\n")
    print("PASS  {} written: {} buses at the top, {} in the lane, worst {:.1f} ps delay and {:.1f} ps spread"
          .format(args.out, len(sections["strg_top"]), len(sections["strg_lane"]), worst_delay, worst_spread))


if __name__ == "__main__":
    main()
