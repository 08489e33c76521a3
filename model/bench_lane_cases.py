# ============================================================================
# bench_lane_cases.py  Extra lane bench vectors from the model
# ============================================================================

import math
import os
import random
import sys

from . import coding_10g, coding_pcie, vectors
from .bits import block_from_bytes
from .channel import sample_nrz, word_to_int
from .lane_model import MODE_10GBASE, MODE_40GBASE, MODE_PCIE, TYPE_ORDERED_SET, LaneConfig, LaneModel
from .pcie_lfsr import LANE_SEEDS, PcieLfsr
from .vectors import RATE_10G, RATE_PCIE, config_line, write_lane_run

INVALID_HEADERS = (0b00, 0b11)
IDLE_WORD = int("30" * 16, 16)


# ============================================================================
# 64b/66b
# ============================================================================

def lane_traffic(directory):
    sent = coding_10g.traffic(2400, seed=21, idle_every=9)
    bits = coding_10g.blocks_to_bits(coding_10g.Transmitter10G().send(sent))
    words = int(len(bits) / RATE_10G) - 2
    samples = sample_nrz(bits, RATE_10G, words, ppm=-120.0, delay_ns=0.77, noise_codes=1.0, seed=21)
    channel = "10.3125 Gb/s, -120 ppm, delay 0.77 ns, 30 ps edges, 1 code rms noise"
    write_lane_run(directory, "lane_traffic", LaneConfig(mode=MODE_10GBASE), samples, channel)


# A swing of three codes about the decision level, which only a
# hysteresis of 2 or 3 lets the crossing search see. Code 82h is 1 and 80h
# is 0, so one bit in error in a sample changes the decision. At 6 bits per
# lane cycle the decision sample stays clear of the edges, and the offset
# moves it through every sample of the word.
NEAR_LEVELS = (0x7F, 0x82)
NEAR_HYSTERESIS = 2
NEAR_RATE = 6.0
NEAR_PPM = 250.0


def lane_near(directory):
    sent = coding_10g.traffic(1800, seed=25, idle_every=7)
    bits = coding_10g.blocks_to_bits(coding_10g.Transmitter10G().send(sent))
    words = int(len(bits) / NEAR_RATE) - 2
    samples = sample_nrz(bits, NEAR_RATE, words, ppm=NEAR_PPM, delay_ns=0.52, low=NEAR_LEVELS[0],
                         high=NEAR_LEVELS[1])
    config = LaneConfig(mode=MODE_10GBASE, hysteresis=NEAR_HYSTERESIS, rate=int(NEAR_RATE * 65536))
    channel = "6 Gb/s 64b/66b, {:.0f} ppm, delay 0.52 ns, 30 ps edges, no noise, levels {:02X}h and {:02X}h".format(
        NEAR_PPM, NEAR_LEVELS[0], NEAR_LEVELS[1])
    write_lane_run(directory, "lane_near", config, samples, channel)

    # The same line in mode 2, for loads that change cfg_mode between 1 and 2
    config = LaneConfig(mode=MODE_40GBASE, hysteresis=NEAR_HYSTERESIS, rate=int(NEAR_RATE * 65536))
    blocks = LaneModel(config).run(samples)
    header = [
        config_line(config),
        "blocks of the line of lane_near_samples.hex in mode 2",
        "each line: block[129:0], type, marker, gap, eb_time, nominal write lane cycle",
    ]
    lines = ["{:033x} {} {} {} {:07x} {}".format(block.block, block.type, block.marker, block.gap, block.eb_time,
                                                 block.write_cycle) for block in blocks]
    vectors.write(os.path.join(directory, "lane_near_40g_blocks.txt"), header, lines)


# A swing of six codes about the decision level with one edge a block, at
# the sync header. At 11 bits a lane cycle a block is exactly six words, so
# every edge falls in the middle of interval 2, in the first slot of the
# crossing search, and every crossing pair has a span of 6.
NARROW_LEVELS = (0x7D, 0x83)
NARROW_RATE = 11.0
NARROW_BLOCKS = 360
NARROW_DELAY = 0.0028


def lane_narrow(directory):
    bits = []
    for number in range(NARROW_BLOCKS):
        first = number % 2
        bits.extend([first, 1 - first] + [1 - first] * 64)
    words = int(len(bits) / NARROW_RATE) - 2
    samples = sample_nrz(bits, NARROW_RATE, words, delay_ns=NARROW_DELAY, low=NARROW_LEVELS[0],
                         high=NARROW_LEVELS[1])
    config = LaneConfig(mode=MODE_10GBASE, rate=int(NARROW_RATE * 65536))
    channel = ("11 Gb/s 64b/66b, 0 ppm, delay {} ns, 30 ps edges, no noise, levels {:02X}h and {:02X}h, "
               "one edge a block at the sync header".format(NARROW_DELAY, NARROW_LEVELS[0], NARROW_LEVELS[1]))
    write_lane_run(directory, "lane_narrow", config, samples, channel)


# Slow rates at +250 and -250 ppm, one segment each. A late bit grid puts
# the centre of the last bit in a word as far as sample 18, in the next
# word, once in every UI of drift. Each segment drifts DRIFT_UI after the
# 64 headers of lock, and idle lines between segments give the bench time
# to load the next rate.
DRIFT_SEGMENTS = ((4.0, 250.0, 0.13), (4.0, -250.0, 0.58), (4.5, 250.0, 0.36),
                  (4.5, -250.0, 0.81), (5.0, 250.0, 0.07), (5.0, -250.0, 0.64))
DRIFT_UI = 4.0
DRIFT_MARGIN_CYCLES = 300
DRIFT_GAP_LINES = 96


def lane_drift(directory):
    samples = []
    blocks = []
    segments = []
    for number, (rate, ppm, delay) in enumerate(DRIFT_SEGMENTS):
        lock_cycles = 64 * 66 / rate
        words = int(DRIFT_UI / (rate * abs(ppm) * 1e-6) + lock_cycles) + DRIFT_MARGIN_CYCLES
        sent = coding_10g.traffic(int(words * rate / 66) + 4, seed=30 + number, idle_every=17)
        bits = coding_10g.blocks_to_bits(coding_10g.Transmitter10G().send(sent))
        segment = sample_nrz(bits, rate, words, ppm=ppm, delay_ns=delay, noise_codes=1.0, seed=30 + number)
        config = LaneConfig(mode=MODE_10GBASE, rate=int(rate * 65536))
        first_line = len(samples) + DRIFT_GAP_LINES
        samples.extend([IDLE_WORD] * DRIFT_GAP_LINES)
        samples.extend(word_to_int(word) for word in segment)
        blocks.extend(LaneModel(config, first_cycle=first_line).run(segment))
        segments.append("segment line={} rate={:05X} ppm={:.0f} words={} delay={}".format(
            first_line, config.rate, ppm, words, delay))

    first = LaneConfig(mode=MODE_10GBASE, rate=int(DRIFT_SEGMENTS[0][0] * 65536))
    header = [
        config_line(first),
        "channel 64b/66b at 4, 4.5 and 5 bits a lane cycle, +250 and -250 ppm, 30 ps edges, "
        "1 code rms noise, idle lines before each segment",
    ] + segments + ["one 128-bit word per line, sample k in bits 8k+7:8k, line n in lane cycle n"]
    vectors.write(os.path.join(directory, "lane_drift_samples.hex"), header,
                  ["{:032x}".format(word) for word in samples])
    header = [
        config_line(first),
        "each line: block[129:0], type, marker, gap, eb_time, nominal write lane cycle",
    ]
    lines = ["{:033x} {} {} {} {:07x} {}".format(block.block, block.type, block.marker, block.gap, block.eb_time,
                                                 block.write_cycle) for block in blocks]
    vectors.write(os.path.join(directory, "lane_drift_blocks.txt"), header, lines)


# Bursts of invalid sync headers: 15 keep lock in any 64-block window, and
# 40 lose it whatever the window alignment of the receiver
LOSS_BURST = 40
KEEP_BURST = 15

# Two blocks of 0011 and 0110 patterns follow each loss. Between them they
# make the header invalid at every offset, so no header run that started
# before the loss can finish the hunt. Then a slip moves the boundary.
CLEAR_PATTERNS = (0b0011, 0b0110)
SLIP_EVERY = 126

# At 300 ppm, the largest offset allowed, the bit grid drifts against the
# lane word by a few bits in each hunt, so the headers of one run land at
# more positions within the word
LOCK_LOSS_PPM = 300.0

# Single invalid headers at the new boundary restart the hunt, at blocks
# chosen to reach many bit positions within the lane word
HUNT_INVALID = (2, 3, 5, 7, 8, 11, 13, 14)


# Slip lengths that take the boundary through all 66 offsets in a shuffled
# order, so that every header run counter takes a lock
def slip_lengths(seed):
    offsets = list(range(1, 66))
    random.Random(seed).shuffle(offsets)
    lengths = []
    previous = 0
    for offset in offsets + [0]:
        lengths.append((offset - previous) % 66)
        previous = offset
    return lengths


def pattern_block(nibble):
    value = 0
    for index in range(66):
        if (nibble >> (3 - index % 4)) & 1:
            value |= 1 << index
    return value


def invalidate(sent, start, length):
    for index in range(start, start + length):
        sent[index] = (sent[index] & ~3) | INVALID_HEADERS[index % 2]


def lane_lock_loss(directory):
    slips = slip_lengths(22)
    first_slip = 900
    count = first_slip + SLIP_EVERY * len(slips) + 200
    sent = coding_10g.Transmitter10G().send(coding_10g.traffic(count, seed=22, idle_every=11))

    # Bursts that keep lock, at several places in the window, and one loss
    for start, length in ((300, KEEP_BURST), (377, KEEP_BURST), (560, LOSS_BURST), (790, KEEP_BURST)):
        invalidate(sent, start, length)

    # Loss, clearing blocks and a slip, once for every slip length
    generator = random.Random(22)
    slip_at = {}
    for number, slip in enumerate(slips):
        start = first_slip + SLIP_EVERY * number + number % 5
        invalidate(sent, start, LOSS_BURST)
        for offset, nibble in enumerate(CLEAR_PATTERNS):
            sent[start + LOSS_BURST + offset] = pattern_block(nibble)
        resume = start + LOSS_BURST + len(CLEAR_PATTERNS)
        slip_at[resume] = slip
        for offset in HUNT_INVALID:
            sent[resume + offset] = (sent[resume + offset] & ~3) | INVALID_HEADERS[offset % 2]

    bits = []
    for index, block in enumerate(sent):
        if index in slip_at:
            bits.extend(generator.getrandbits(1) for _ in range(slip_at[index]))
        bits.extend((block >> position) & 1 for position in range(66))
    words = int(len(bits) / RATE_10G) - 2
    samples = sample_nrz(bits, RATE_10G, words, ppm=LOCK_LOSS_PPM, delay_ns=0.29, noise_codes=1.0, seed=22)
    channel = ("10.3125 Gb/s, {:.0f} ppm, delay 0.29 ns, invalid headers at blocks 300 (15), 377 (15), 560 (40), "
               "790 (15), then {} losses each followed by a slip of 1 to 65 bits and {} invalid headers in the hunt"
               .format(LOCK_LOSS_PPM, len(slips), len(HUNT_INVALID)))
    write_lane_run(directory, "lane_lock_loss", LaneConfig(mode=MODE_10GBASE), samples, channel)


# ============================================================================
# 128b/130b
# ============================================================================

# EIEOS every 16 blocks and no SKP before the SKP section, so data
# descrambles only from the seed there
def eieos_schedule(blocks, eieos_every=16, os_every=23):
    schedule = []
    for index in range(blocks):
        if index % eieos_every == 0:
            schedule.append(("eieos", None))
        elif index % os_every == 0:
            schedule.append(("os", None))
        else:
            schedule.append(("data", None))
    return schedule


# Bits are inserted just before an EIEOS, three before block 400 and then
# other lengths, mostly short, before each later EIEOS. The receiver takes
# the block at the old boundary, whose first bits may make it an ordered
# set, and re-aligns at the EIEOS. Short slips end the EIEOS in the lane
# cycle of that block.
SLIP_BLOCK = 400
SLIP_BITS = (1, 0, 1)
PCIE_SLIPS = (1, 2, 3, 1, 4, 2, 5, 1, 3, 6, 2, 1, 7, 3, 1, 2, 70, 4, 1, 3, 2, 1, 5, 2, 1, 3, 100, 1, 2, 4,
              1, 3, 2, 6, 1, 2, 3, 1, 7, 2, 1, 4, 3, 1, 2, 5, 1, 2, 3, 1, 11, 2, 1, 3, 4, 1, 2, 9, 1, 3,
              2, 1, 8, 1, 2, 3, 1, 12, 2, 1)
PCIE_SLIP_EVERY = 16

# Then a slip before a SKP ordered set every 8 blocks, halfway between two
# EIEOS, so that data follows each SKP. The SKP ends past the block at the
# old boundary by the amounts below, for every length. Small amounts end it
# in the lane cycle of that block. A negative slip removes the tail of the
# data block before the SKP.
SKP_SLIP_BLOCK = 1604
SKP_SLIP_EVERY = 8
SKP_OVERRUN = (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 20, 45, 100)


def skp_slips(seed):
    slips = [(length, 130 - length + overrun) for length in coding_pcie.SKP_LENGTHS for overrun in SKP_OVERRUN]
    random.Random(seed).shuffle(slips)
    return slips


def lane_eieos(directory):
    lane = 5
    skp_slip_list = skp_slips(24)
    count = SKP_SLIP_BLOCK + SKP_SLIP_EVERY * len(skp_slip_list) + 40
    schedule = eieos_schedule(count)
    slip_at = {SLIP_BLOCK: list(SLIP_BITS)}
    generator = random.Random(23)
    for number, slip in enumerate(PCIE_SLIPS):
        slip_at[SLIP_BLOCK + PCIE_SLIP_EVERY * (number + 1)] = [generator.getrandbits(1) for _ in range(slip)]
    for number, (length, slip) in enumerate(skp_slip_list):
        index = SKP_SLIP_BLOCK + SKP_SLIP_EVERY * number
        schedule[index] = ("skp", length)
        slip_at[index] = slip if slip < 0 else [generator.getrandbits(1) for _ in range(slip)]
    sent = coding_pcie.TransmitterPcie(lane).send(schedule)

    bits = []
    for index, block in enumerate(sent):
        slip = slip_at.get(index, [])
        if isinstance(slip, int):
            del bits[slip:]
        else:
            bits.extend(slip)
        bits.extend(coding_pcie.blocks_to_bits([block]))
    bits = bits[130 * 5 + 77:]
    words = int(len(bits) / RATE_PCIE) - 2
    samples = sample_nrz(bits, RATE_PCIE, words, ppm=150.0, delay_ns=0.18, noise_codes=1.0, seed=23)
    config = LaneConfig(mode=MODE_PCIE, rate=0x80000, seed=LANE_SEEDS[lane])
    channel = ("8 GT/s lane {}, 150 ppm, EIEOS every 16 blocks, 3-bit slip before block {}, "
               "{} more slips of 1 to {} bits every {} blocks before an EIEOS, then from block {} a slip "
               "before a SKP every {} blocks, ending the SKP 1 to 100 bits past the old boundary").format(
        lane, SLIP_BLOCK, len(PCIE_SLIPS), max(PCIE_SLIPS), PCIE_SLIP_EVERY, SKP_SLIP_BLOCK, SKP_SLIP_EVERY)
    write_lane_run(directory, "lane_eieos", config, samples, channel)


# Every EIEOS and SKP ordered set of every length with one bit of its
# header or of one symbol (up to SKP_END) inverted, none of which may give
# lock. Each is sent ten times, and the filler after it makes the set plus
# filler one bit longer than a multiple of ten, so that at 10 bits a lane
# cycle the last bits of the ten copies take every position in the word.
NEAR_MISS_COPIES = 10


def near_miss_sets():
    sets = []
    for groups in range(6):
        eieos = groups == 5
        if eieos:
            symbols = coding_pcie.eieos_symbols()
            flipped = 16
        else:
            symbols = [coding_pcie.SKP_SYMBOL] * (4 * groups + 4) + [coding_pcie.SKP_END, 0, 0, 0]
            flipped = 4 * groups + 5
        for symbol in range(-1, flipped):
            for bit in range(2 if symbol < 0 else 8):
                header = coding_pcie.HEADER_ORDERED_SET ^ ((1 << bit) if symbol < 0 else 0)
                changed = [value ^ ((1 << bit) if index == symbol else 0) for index, value in enumerate(symbols)]
                sets.append([(header >> index) & 1 for index in range(2)]
                            + [(value >> index) & 1 for value in changed for index in range(8)])
    return sets


def lane_near_miss(directory):
    bits = [0] * 40
    for ordered_set in near_miss_sets():
        filler = (1 - len(ordered_set)) % NEAR_MISS_COPIES
        for _ in range(NEAR_MISS_COPIES):
            bits.extend(ordered_set + [0] * filler)
    bits.extend([0] * (-len(bits) % 128))
    lines = []
    for start in range(0, len(bits), 128):
        lines.append("{:032x}".format(sum(bit << index for index, bit in enumerate(bits[start:start + 128]))))
    header = [
        "near misses of the EIEOS and of SKP ordered sets of 66 to 194 bits, {} copies each".format(NEAR_MISS_COPIES),
        "each line: 128 bits, bit 0 first on the wire",
    ]
    vectors.write(os.path.join(directory, "lane_near_miss_bits.hex"), header, lines)


# Blocks that begin like a SKP at the boundary, between SKPs of 162 and
# 194 bits. A long head holds the header and sixteen AAh and is followed by
# no SKP_END. A short lookalike has four AAh and then 1Eh. A near head has
# one of its sixteen symbols other than AAh. The groups are placed with a
# varying number of data blocks between them. At 8 GT/s the 300 ppm offset
# moves the bit grid by one bit every 26 blocks or so, so that every kind
# ends at each of the eight positions of the lane word. The second line
# runs at 10 bits a lane cycle, which also reaches the positions that only
# a lane cycle of ten bits has.
LOOKALIKE_GROUPS = 64
LOOKALIKE_FAST_GROUPS = 192
LOOKALIKE_PPM = 300.0
LOOKALIKE_FAST_RATE = 10.0

# The third line runs at 11.9 bits a lane cycle, 11.896 with its offset,
# where blocks also end 10 and 11 bits before the newest bit of a cycle.
# Every long head there is followed by AAh as symbol 16, so it is held
# wherever it ends. Its seed and group count are the fewest groups found
# that end a long head and another block at every offset, and at least
# LOOKALIKE_OFFSET_ENDS other blocks at each of those two. Its edges ramp
# over one sample, as the line conditions ask above 60000h.
LOOKALIKE_FASTEST_GROUPS = 19
LOOKALIKE_FASTEST_RATE = 11.9
LOOKALIKE_FASTEST_SEED = 79
LOOKALIKE_FASTEST_RISE_PS = 50.0
LOOKALIKE_OFFSET_ENDS = 20
LOOKALIKE_OFFSETS = 12
LOOKALIKE_DELAY = 0.33


def lookalike_set(transmitter, symbols):
    # An ordered set other than SKP advances the transmitter's LFSR too
    transmitter.lfsr.keystream(128)
    transmitter.previous_data = False
    return 130, block_from_bytes(coding_pcie.HEADER_ORDERED_SET, symbols), None


def lookalike_bits(lane, seed, groups, held_heads=False):
    transmitter = coding_pcie.TransmitterPcie(lane, seed=seed)
    generator = random.Random(seed)
    sent = transmitter.send([("data", None)] * 3 + [("eieos", None)] + [("data", None)] * 4)
    first_group = len(sent)
    for group in range(groups):
        kinds = ["long", "short", "near", ("skp", 162), ("skp", 194)]
        generator.shuffle(kinds)
        if group % 8 == 7:
            kinds.append(("eieos", None))
        for kind in kinds:
            if kind == "long":
                sent.append(lookalike_set(transmitter, [coding_pcie.SKP_SYMBOL] * 16))
            elif kind == "short":
                symbols = [coding_pcie.SKP_SYMBOL] * 4 + [0x1E] + [generator.getrandbits(8) for _ in range(11)]
                sent.append(lookalike_set(transmitter, symbols))
            elif kind == "near":
                symbols = [coding_pcie.SKP_SYMBOL] * 16
                symbols[generator.randrange(16)] = generator.choice((0x2A, 0xAB, 0x55, 0xEA))
                sent.append(lookalike_set(transmitter, symbols))
            else:
                sent.extend(transmitter.send([kind]))
            data_blocks = 1 + generator.randrange(3)
            if kind == "long" and held_heads:
                # The data header and the first six payload bits on the
                # wire make symbol 16 of the head AAh, so that no symbol
                # rules the head out in the lane cycle in which it ends
                payload = transmitter.generator.getrandbits(128) & ~0x3F
                payload |= PcieLfsr(transmitter.lfsr.state).keystream(6) ^ 0x2A
                sent.extend(transmitter.send([("data", payload)]))
                data_blocks -= 1
            sent.extend(transmitter.send([("data", None)] * data_blocks))
    last_group = len(sent)
    sent.extend(transmitter.send([("data", None)] * 30))

    # A long head must not run on into a SKP_END at 162 or 194 bits
    bits = coding_pcie.blocks_to_bits(sent)
    start = 0
    for length, block, _ in sent:
        window = sum(bit << index for index, bit in enumerate(bits[start:start + 194]))
        if coding_pcie.is_skp_head(block) and length == 130 and coding_pcie.skp_length(window):
            raise SystemExit("a long SKP head of the lookalike line ends in a SKP")
        start += length

    # Last bits of the 130-bit blocks of the groups, on the line
    skipped = 130 * 2 + 53
    ends = []
    start = 0
    for number, (length, block, _) in enumerate(sent):
        if first_group <= number < last_group and length == 130:
            ends.append((start + length - 1 - skipped, coding_pcie.is_skp_head(block)))
        start += length
    return bits[skipped:], ends


def end_offset(bit, rate, ppm, delay):
    # Bits before the newest bit of the lane cycle, which holds the bits
    # that start in its word
    unit = 1.0 / (rate * (1.0 + ppm * 1e-6))
    word = math.floor(delay + bit * unit)
    newest = math.ceil((word + 1 - delay) / unit) - 1
    return newest - bit


def check_end_offsets(ends, rate, ppm):
    others = [0] * LOOKALIKE_OFFSETS
    heads = [0] * LOOKALIKE_OFFSETS
    for bit, head in ends:
        offset = end_offset(bit, rate, ppm, LOOKALIKE_DELAY)
        (heads if head else others)[offset] += 1
    if min(others) == 0 or min(others[-2:]) < LOOKALIKE_OFFSET_ENDS or min(heads) == 0:
        raise SystemExit("block ends by offset {} and long heads by offset {} miss the offsets of 11.9 bits "
                         "a lane cycle".format(others, heads))


def lane_skp_lookalike(directory):
    runs = (("lane_skp_lookalike", 3, 61, RATE_PCIE, LOOKALIKE_PPM, LOOKALIKE_GROUPS, 30.0),
            ("lane_skp_lookalike_fast", 6, 62, LOOKALIKE_FAST_RATE, -LOOKALIKE_PPM, LOOKALIKE_FAST_GROUPS, 30.0),
            ("lane_skp_lookalike_fastest", 1, LOOKALIKE_FASTEST_SEED, LOOKALIKE_FASTEST_RATE, -LOOKALIKE_PPM,
             LOOKALIKE_FASTEST_GROUPS, LOOKALIKE_FASTEST_RISE_PS))
    for name, lane, seed, rate, ppm, groups, rise in runs:
        fastest = rate == LOOKALIKE_FASTEST_RATE
        bits, ends = lookalike_bits(lane, seed, groups, held_heads=fastest)
        if fastest:
            check_end_offsets(ends, rate, ppm)
        words = int(len(bits) / rate) - 2
        samples = sample_nrz(bits, rate, words, ppm=ppm, delay_ns=LOOKALIKE_DELAY, rise_ps=rise, noise_codes=1.0,
                             seed=seed)
        config = LaneConfig(mode=MODE_PCIE, rate=int(rate * 65536), seed=LANE_SEEDS[lane])
        channel = ("128b/130b lane {} at {:g} bits a lane cycle, {:.0f} ppm, {} groups of a long SKP head with no "
                   "SKP_END, a block of AAh AAh AAh AAh 1Eh, a head with one symbol other than AAh, and SKPs of "
                   "162 and 194 bits, in shuffled order with 1 to 3 data blocks after each, and an EIEOS in every "
                   "eighth group").format(lane, rate, ppm, groups)
        if fastest:
            channel += ", symbol 16 of each long head AAh, {:g} ps edges".format(rise)
        blocks = write_lane_run(directory, name, config, samples, channel)
        heads = sum(1 for block in blocks if block.type == TYPE_ORDERED_SET and coding_pcie.is_skp_head(block.block))
        if heads < groups - 2:
            raise SystemExit("the model presents only {} long SKP heads of {} as ORDERED_SET".format(heads, name))


def main(directory):
    vectors.GENERATED = "// Generated by python3 -m model.bench_lane_cases, do not edit"
    os.makedirs(directory, exist_ok=True)
    lane_traffic(directory)
    lane_near(directory)
    lane_narrow(directory)
    lane_drift(directory)
    lane_near_miss(directory)
    lane_lock_loss(directory)
    lane_eieos(directory)
    lane_skp_lookalike(directory)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
