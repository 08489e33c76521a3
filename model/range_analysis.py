#!/usr/bin/env python3
# ============================================================================
# range_analysis.py  Word widths of the interpolator and loop filter
# ============================================================================

# Ranges follow interval and affine arithmetic, and precisions follow the
# accuracy-guaranteed error function with coarse-grain and fine-grain search,
# as in "Automatic Accuracy-Guaranteed Bit-Width Optimization for Fixed and
# Floating-Point Systems", sections 4 and 5.

import argparse
import itertools
import math
import os
import re
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Requirements
# ----------------------------------------------------------------------------

CODE_MAX = 255
TIME_BOUND = 1.0 / 64.0          # samples, on every crossing time
RATE_MIN = 4.0                   # bits per lane cycle
RATE_MAX = 12.0
SAMPLES = 16
PPM_MAX = 300.0
INTEGRAL_MARGIN = 2.0            # overshoot of the integral while it settles
DETECTOR_SHARE = 0.5             # of the time bound, at the lowest rate
GAIN_SHIFT_MAX = 15              # cfg_kp and cfg_ki are 4 bits

# ----------------------------------------------------------------------------
# Interval and affine arithmetic
# ----------------------------------------------------------------------------


class Interval:

    def __init__(self, low, high):
        self.low = float(low)
        self.high = float(high)

    def __add__(self, other):
        other = as_interval(other)
        return Interval(self.low + other.low, self.high + other.high)

    def __sub__(self, other):
        other = as_interval(other)
        return Interval(self.low - other.high, self.high - other.low)

    def __mul__(self, other):
        other = as_interval(other)
        products = [self.low * other.low, self.low * other.high,
                    self.high * other.low, self.high * other.high]
        return Interval(min(products), max(products))

    def intersect(self, other):
        return Interval(max(self.low, other.low), min(self.high, other.high))

    def width(self):
        return self.high - self.low

    def __repr__(self):
        return "[{}, {}]".format(fmt(self.low), fmt(self.high))


def as_interval(value):
    if isinstance(value, Interval):
        return value
    return Interval(value, value)


class Affine:
    symbols = itertools.count(1)

    def __init__(self, centre, terms=None):
        self.centre = float(centre)
        self.terms = dict(terms or {})

    @classmethod
    def from_range(cls, low, high):
        return cls((high + low) / 2.0, {next(cls.symbols): (high - low) / 2.0})

    def __add__(self, other):
        other = as_affine(other)
        terms = dict(self.terms)
        for symbol, value in other.terms.items():
            terms[symbol] = terms.get(symbol, 0.0) + value
        return Affine(self.centre + other.centre, terms)

    def __neg__(self):
        return Affine(-self.centre, {symbol: -value for symbol, value in self.terms.items()})

    def __sub__(self, other):
        return self + (-as_affine(other))

    def __mul__(self, other):
        other = as_affine(other)
        terms = {}
        for symbol, value in self.terms.items():
            terms[symbol] = terms.get(symbol, 0.0) + value * other.centre
        for symbol, value in other.terms.items():
            terms[symbol] = terms.get(symbol, 0.0) + value * self.centre
        # The product of the two noise parts becomes one new symbol
        spread = sum(abs(value) for value in self.terms.values()) * \
            sum(abs(value) for value in other.terms.values())
        if spread > 0.0:
            terms[next(Affine.symbols)] = spread
        return Affine(self.centre * other.centre, terms)

    def interval(self):
        radius = sum(abs(value) for value in self.terms.values())
        return Interval(self.centre - radius, self.centre + radius)


def as_affine(value):
    if isinstance(value, Affine):
        return value
    return Affine(value)


def fmt(value):
    if value == int(value) and abs(value) < 1e6:
        return str(int(value))
    return "{:.4g}".format(value)


def integer_bits(span, signed, fraction):
    # Fewest bits above the binary point, the sign included, that hold the
    # range with the given fraction bits
    step = 2.0 ** -fraction
    for whole in range(-fraction, 64):
        if signed and span.low >= -2.0 ** (whole - 1) and span.high <= 2.0 ** (whole - 1) - step:
            return whole
        if not signed and span.low >= 0 and span.high <= 2.0 ** whole - step:
            return whole
    raise ValueError("range too wide")


# ----------------------------------------------------------------------------
# RTL widths
# ----------------------------------------------------------------------------

def read_localparams(path):
    values = {}
    with open(path) as source:
        for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;\n]+);", source.read()):
            values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
    return values


# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------

def recip_table(index_bits, recip_bits):
    bucket = 1 << (7 - index_bits)
    low = 128 + bucket * np.arange(1 << index_bits)
    high = low + bucket - 1
    entry = ((1 << (recip_bits + 8)) + (low + high) // 2) // (low + high)
    return np.minimum(entry, (1 << recip_bits) - 1), low, high


def recip_relative_error(index_bits, recip_bits):
    # Worst relative error of the table against 2^(R+7) / span over each
    # bucket, by interval arithmetic on the bucket ends
    entry, low, high = recip_table(index_bits, recip_bits)
    exact_high = 2.0 ** (recip_bits + 7) / low
    exact_low = 2.0 ** (recip_bits + 7) / high
    return float(max(np.max(exact_high / entry - 1.0), np.max(1.0 - exact_low / entry),
                     np.max(entry / exact_low - 1.0), np.max(1.0 - entry / exact_high)))


def interp_error_bound(index_bits, recip_bits, fraction_bits):
    # Accuracy-guaranteed error: the reciprocal error scaled by the largest
    # fraction, then rounding to the output, or saturation at the top code
    relative = recip_relative_error(index_bits, recip_bits)
    position = Interval(1.0 / (2 * CODE_MAX), 1.0 - 1.0 / (2 * CODE_MAX))
    rounding = 2.0 ** -(fraction_bits + 1)
    bound = position.high * relative + rounding
    top = 1.0 - 2.0 ** -fraction_bits
    saturation = max(position.high - top, top - (top + rounding) / (1.0 + relative))
    return max(bound, saturation)


def interp_exhaustive(index_bits, recip_bits, fraction_bits, numerator_bits, product_bits):
    # Every distance and span of a crossing, with the RTL arithmetic
    entry, _, _ = recip_table(index_bits, recip_bits)
    span = np.repeat(np.arange(1, CODE_MAX + 1), np.arange(1, CODE_MAX + 1))
    distance = np.concatenate([np.arange(s) for s in range(1, CODE_MAX + 1)])
    shift = 7 - np.floor(np.log2(span)).astype(np.int64)
    numerator = ((2 * distance + 1) << shift) & ((1 << numerator_bits) - 1)
    span_norm = span << shift
    recip = entry[(span_norm >> (7 - index_bits)) & ((1 << index_bits) - 1)]
    product = (numerator * recip) & ((1 << product_bits) - 1)
    drop = recip_bits + 8 - fraction_bits
    rounded = (product + (1 << (drop - 1))) >> drop
    code = np.minimum(rounded, (1 << fraction_bits) - 1)
    exact = (2 * distance + 1) / (2.0 * span)
    return float(np.max(np.abs(code / 2.0 ** fraction_bits - exact)))


def interp_cost(index_bits, recip_bits):
    # Table bits and multiplier rows
    return (1 << index_bits) * recip_bits + 9 * recip_bits


def search_interp(fraction_bits):
    # Coarse-grain: one uniform width for index and entry, by binary search
    low, high = 2, 16
    while low < high:
        middle = (low + high) // 2
        if interp_error_bound(min(middle, 7), middle, fraction_bits) <= TIME_BOUND:
            high = middle
        else:
            low = middle + 1
    coarse = low

    # Fine-grain: start above the coarse result and take the reduction that
    # saves the most cost while the bound holds
    widths = {"RECIP_INDEX_BITS": min(coarse + 1, 7), "RECIP_BITS": coarse + 1}
    while True:
        best = None
        for name in widths:
            trial = dict(widths)
            trial[name] -= 1
            if trial["RECIP_INDEX_BITS"] < 1 or trial["RECIP_BITS"] < 2:
                continue
            error = interp_error_bound(trial["RECIP_INDEX_BITS"], trial["RECIP_BITS"], fraction_bits)
            if error > TIME_BOUND:
                continue
            saving = interp_cost(widths["RECIP_INDEX_BITS"], widths["RECIP_BITS"]) - \
                interp_cost(trial["RECIP_INDEX_BITS"], trial["RECIP_BITS"])
            if best is None or (saving, -error) > best[0]:
                best = ((saving, -error), trial)
        if best is None:
            return coarse, widths
        widths = best[1]


# ----------------------------------------------------------------------------
# Loop filter
# ----------------------------------------------------------------------------

def detector_error(rate_bits, phase_bits, error_bits):
    # Rate rounding over the longest time, phase truncation, error truncation
    longest = SAMPLES - 1
    return longest * 2.0 ** -(rate_bits + 1) + 2.0 ** -phase_bits + 2.0 ** -error_bits


def detector_budget():
    return DETECTOR_SHARE * TIME_BOUND * RATE_MIN / SAMPLES


def detector_cost(widths):
    # Each rate bit adds a partial product row of ten bits to four
    # multipliers, each phase bit a bit to four subtractors. Each error bit
    # widens the four slot registers, the sum, both gain shifters, the
    # integral and the phase recurrence, which is the one that limits timing.
    return 40 * widths["RATE_BITS"] + 4 * widths["DETECT_PHASE_BITS"] + 80 * widths["ERROR_BITS"]


def search_detector():
    budget = detector_budget()
    low, high = 4, 24
    while low < high:
        middle = (low + high) // 2
        if detector_error(middle, middle, middle) <= budget:
            high = middle
        else:
            low = middle + 1
    coarse = low
    widths = {"RATE_BITS": coarse + 1, "DETECT_PHASE_BITS": coarse + 1, "ERROR_BITS": coarse + 1}
    while True:
        best = None
        for name in widths:
            trial = dict(widths)
            trial[name] -= 1
            error = detector_error(trial["RATE_BITS"], trial["DETECT_PHASE_BITS"], trial["ERROR_BITS"])
            if error > budget:
                continue
            saving = detector_cost(widths) - detector_cost(trial)
            if best is None or (saving, -error) > best[0]:
                best = ((saving, -error), trial)
        if best is None:
            return coarse, widths
        widths = best[1]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Range and error analysis of the interpolator and loop filter.")
    parser.add_argument("--rtl", default=os.path.join(repo, "rtl"), help="folder holding the RTL")
    parser.add_argument("--width", action="append", default=[], metavar="NAME=BITS",
                        help="replace an RTL width, for a what-if")
    args = parser.parse_args()

    interp = read_localparams(os.path.join(args.rtl, "strg_interp.sv"))
    cdr = read_localparams(os.path.join(args.rtl, "strg_cdr.sv"))
    for item in args.width:
        name, value = item.split("=")
        for table in (interp, cdr):
            if name in table:
                table[name] = int(value)
        if name not in interp and name not in cdr:
            parser.error("no width named {}".format(name))

    # Widths that follow from others are derived again after an override
    if args.width:
        interp["PRODUCT_BITS"] = interp["NUMERATOR_BITS"] + interp["RECIP_BITS"]

    rows = []
    failures = []

    def word(name, unit, interval, affine, signed, fraction, rtl_bits, note="", used=None):
        narrow = interval if affine is None else interval.intersect(affine)
        if used is not None:
            narrow = narrow.intersect(used)
        whole = integer_bits(narrow, signed, fraction)
        needed = whole + fraction
        status = "ok" if rtl_bits >= needed else "NARROW"
        if rtl_bits < needed:
            failures.append("{} has {} bits, {} needed".format(name, rtl_bits, needed))
        rows.append((name, unit, repr(interval), "-" if affine is None else repr(affine),
                     repr(narrow), whole, fraction, needed, rtl_bits, status, note))

    # Interpolator, rising crossing before <= threshold < after. The falling
    # crossing mirrors the codes and has the same ranges.
    before = Interval(0, CODE_MAX)
    after = Interval(0, CODE_MAX)
    threshold = Interval(0, CODE_MAX)
    before_affine = Affine.from_range(0, CODE_MAX)
    after_affine = Affine.from_range(0, CODE_MAX)
    threshold_affine = Affine.from_range(0, CODE_MAX)

    distance = threshold - before
    distance_affine = (threshold_affine - before_affine).interval()
    word("distance", "code", distance, distance_affine, False, 0, 8,
         "crossing needs 0 to 254", Interval(0, CODE_MAX - 1))
    span = after - before
    span_affine = (after_affine - before_affine).interval()
    word("span", "code", span, span_affine, False, 0, 8, "crossing needs 1 to 255", Interval(1, CODE_MAX))

    # The normalised numerator is 2 * span_norm * position, where the
    # position (2d + 1) / 2s lies strictly inside (0, 1).
    span_norm = Interval(128, 255)
    position = Interval(1.0 / (2 * CODE_MAX), 1.0 - 1.0 / (2 * CODE_MAX))
    numerator = span_norm * position * 2
    numerator_affine = (Affine.from_range(128, 255) * Affine.from_range(position.low, position.high) * 2).interval()
    word("numerator_norm", "1/2 code", numerator, numerator_affine, False, 0, interp["NUMERATOR_BITS"],
         "naive (2d+1) << shift gives " + repr(Interval(1, 509) * Interval(1, 128)))
    word("span_norm", "code", span_norm, None, False, 0, 8)

    entry, _, _ = recip_table(interp["RECIP_INDEX_BITS"], interp["RECIP_BITS"])
    recip_range = Interval(int(np.min(entry)), int(np.max(entry)))
    word("recip", "2^-(R+7)", recip_range, None, False, 0, interp["RECIP_BITS"])
    product = numerator.intersect(numerator_affine) * recip_range
    word("product", "2^-(R+8)", product, None, False, 0, interp["PRODUCT_BITS"])
    word("fraction", "sample", Interval(0, 1.0 - 2.0 ** -interp["FRACTION_BITS"]), None, False,
         interp["FRACTION_BITS"], interp["FRACTION_BITS"], "saturates at the top code")

    # Loop filter. The rate per sample is r, the crossing time t in samples
    # from the last sample of the previous word, from -1 for a crossing
    # carried into slot 0.
    rate_sample = Interval(RATE_MIN / SAMPLES, RATE_MAX / SAMPLES)
    time = Interval(-1, SAMPLES - 2.0 ** -6)
    rate_affine = Affine.from_range(rate_sample.low, rate_sample.high)
    time_affine = Affine.from_range(time.low, time.high)
    word("rate_per_sample", "UI", rate_sample, None, False, cdr["RATE_BITS"], cdr["RATE_BITS"])
    unwrapped = time * rate_sample - rate_sample
    unwrapped_affine = (time_affine * rate_affine - rate_affine).interval()
    rows.append(("(t-1) r", "UI", repr(unwrapped), repr(unwrapped_affine),
                 repr(unwrapped.intersect(unwrapped_affine)), "-", 6 + cdr["RATE_BITS"],
                 6 + cdr["RATE_BITS"], cdr["DETECT_BITS"], "ok" if cdr["DETECT_BITS"] >= 6 + cdr["RATE_BITS"] else "NARROW",
                 "kept modulo 1 UI"))
    if cdr["DETECT_BITS"] < 6 + cdr["RATE_BITS"]:
        failures.append("DETECT_BITS drops product fraction bits")

    error_fraction = cdr["ERROR_BITS"]
    error_range = Interval(-0.5, 0.5 - 2.0 ** -error_fraction)
    word("error", "UI", error_range, None, True, error_fraction, cdr["ERROR_BITS"], "nearest edge")
    error_sum = error_range + error_range + error_range + error_range
    word("error_sum", "UI", error_sum, None, True, error_fraction, cdr["SUM_BITS"], "four slots")
    word("proportional", "UI", error_sum, None, True, error_fraction + GAIN_SHIFT_MAX,
         cdr["PROPORTIONAL_BITS"], "gain 2^-kp, kp 0 to 15")

    phase_fraction = error_fraction + GAIN_SHIFT_MAX
    if cdr["PHASE_BITS"] < phase_fraction:
        failures.append("PHASE_BITS {} below {} for exact gain steps".format(cdr["PHASE_BITS"], phase_fraction))
    rows.append(("phase", "UI", "[0, 1)", "-", "[0, 1)", 0, phase_fraction, phase_fraction,
                 cdr["PHASE_BITS"], "ok" if cdr["PHASE_BITS"] >= phase_fraction else "NARROW",
                 "smallest gain step is exact"))

    frequency = 2.0 * PPM_MAX * 1e-6 * RATE_MAX * INTEGRAL_MARGIN / 2.0
    integral_limit = math.floor(-math.log2(frequency))
    integral_range = Interval(-2.0 ** -integral_limit, 2.0 ** -integral_limit - 2.0 ** -phase_fraction)
    integral_needed = phase_fraction - integral_limit + 1
    rows.append(("integral", "UI/cycle", repr(Interval(-frequency, frequency)), "-", repr(integral_range),
                 1 - integral_limit, phase_fraction, integral_needed, cdr["INTEGRAL_BITS"],
                 "ok" if cdr["INTEGRAL_BITS"] >= integral_needed else "NARROW",
                 "{:.0f} ppm at {:.0f} bits a cycle, x{:.0f}".format(PPM_MAX, RATE_MAX, INTEGRAL_MARGIN)))
    if cdr["INTEGRAL_BITS"] < integral_needed:
        failures.append("INTEGRAL_BITS {} below {}".format(cdr["INTEGRAL_BITS"], integral_needed))

    # ahead = rate + integral + 1 - ulp - proportional - phase
    advance = Interval(RATE_MIN, RATE_MAX) + integral_range
    ahead = advance + (1.0 - 2.0 ** -phase_fraction) - error_sum - Interval(0, 1.0 - 2.0 ** -phase_fraction)
    ahead_affine = (Affine.from_range(advance.low, advance.high) + (1.0 - 2.0 ** -phase_fraction)
                    - Affine.from_range(error_sum.low, error_sum.high)
                    - Affine.from_range(0, 1.0 - 2.0 ** -phase_fraction)).interval()
    word("ahead", "UI", ahead, ahead_affine, True, phase_fraction, cdr["SUM_WIDTH"],
         "integer part is the edge count")
    if math.floor(ahead.low) < 0 or math.floor(ahead.high) > 15:
        failures.append("edge count leaves 0 to 15")

    # Precision searches
    fraction_bits = interp["FRACTION_BITS"]
    coarse_interp, fine_interp = search_interp(fraction_bits)
    bound_rtl = interp_error_bound(interp["RECIP_INDEX_BITS"], interp["RECIP_BITS"], fraction_bits)
    measured_rtl = interp_exhaustive(interp["RECIP_INDEX_BITS"], interp["RECIP_BITS"], fraction_bits,
                                     interp["NUMERATOR_BITS"], interp["PRODUCT_BITS"])
    coarse_detector, fine_detector = search_detector()
    detector_rtl = detector_error(cdr["RATE_BITS"], cdr["DETECT_PHASE_BITS"], cdr["ERROR_BITS"])

    if bound_rtl > TIME_BOUND:
        failures.append("interpolator bound {:.5f} above {:.5f} sample".format(bound_rtl, TIME_BOUND))
    if measured_rtl > TIME_BOUND:
        failures.append("interpolator error {:.5f} above {:.5f} sample".format(measured_rtl, TIME_BOUND))
    if detector_rtl > detector_budget():
        failures.append("detector error {:.6f} above {:.6f} UI".format(detector_rtl, detector_budget()))

    # Tables
    header = ("Word", "Unit", "Interval", "Affine", "Range used", "Int", "Frac", "Needed", "RTL", "Status", "Note")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = "  ".join("{:<" + str(w) + "}" for w in widths)
    print("Word ranges and widths")
    print(line.format(*header))
    for row in rows:
        print(line.format(*[str(item) for item in row]))
    print()

    print("Precision")
    precision = [
        ("Interpolator error bound", "{:.5f} sample".format(bound_rtl), "{:.5f}".format(TIME_BOUND)),
        ("Interpolator error, all 32,640 pairs", "{:.5f} sample".format(measured_rtl), "{:.5f}".format(TIME_BOUND)),
        ("Interpolator coarse-grain width", str(coarse_interp), "-"),
        ("Interpolator fine-grain widths", "RECIP_INDEX_BITS {} RECIP_BITS {}".format(
            fine_interp["RECIP_INDEX_BITS"], fine_interp["RECIP_BITS"]),
         "RTL {} {}".format(interp["RECIP_INDEX_BITS"], interp["RECIP_BITS"])),
        ("Detector error", "{:.6f} UI".format(detector_rtl), "{:.6f}".format(detector_budget())),
        ("Detector coarse-grain width", str(coarse_detector), "-"),
        ("Detector fine-grain widths", "RATE_BITS {} DETECT_PHASE_BITS {} ERROR_BITS {}".format(
            fine_detector["RATE_BITS"], fine_detector["DETECT_PHASE_BITS"], fine_detector["ERROR_BITS"]),
         "RTL {} {} {}".format(cdr["RATE_BITS"], cdr["DETECT_PHASE_BITS"], cdr["ERROR_BITS"])),
    ]
    widths = [max(len(row[i]) for row in precision) for i in range(3)]
    for row in precision:
        print("  ".join("{:<" + str(w) + "}" for w in widths).format(*row))
    print()

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS range_analysis")
    return 0


if __name__ == "__main__":
    sys.exit(main())
