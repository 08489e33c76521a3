# ============================================================================
# bench_lane_cases.py  Extra lane bench vectors from the model
# ============================================================================

import os
import random
import sys

from . import coding_10g, coding_pcie, vectors
from .channel import sample_nrz
from .lane_model import MODE_10GBASE, MODE_PCIE, LaneConfig
from .pcie_lfsr import LANE_SEEDS
from .vectors import RATE_10G, RATE_PCIE, write_lane_run

INVALID_HEADERS = (0b00, 0b11)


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

# EIEOS every 16 blocks and no SKP, so data descrambles only from the seed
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


def lane_eieos(directory):
    lane = 5
    sent = coding_pcie.TransmitterPcie(lane).send(eieos_schedule(1700))
    generator = random.Random(23)
    inserted = {SLIP_BLOCK: list(SLIP_BITS)}
    for number, slip in enumerate(PCIE_SLIPS):
        inserted[SLIP_BLOCK + PCIE_SLIP_EVERY * (number + 1)] = [generator.getrandbits(1) for _ in range(slip)]
    bits = []
    for index, block in enumerate(sent):
        bits.extend(inserted.get(index, []))
        bits.extend(coding_pcie.blocks_to_bits([block]))
    bits = bits[130 * 5 + 77:]
    words = int(len(bits) / RATE_PCIE) - 2
    samples = sample_nrz(bits, RATE_PCIE, words, ppm=150.0, delay_ns=0.18, noise_codes=1.0, seed=23)
    config = LaneConfig(mode=MODE_PCIE, rate=0x80000, seed=LANE_SEEDS[lane])
    channel = ("8 GT/s lane {}, 150 ppm, EIEOS every 16 blocks, no SKP, 3-bit slip before block {}, "
               "{} more slips of 1 to {} bits every {} blocks").format(
        lane, SLIP_BLOCK, len(PCIE_SLIPS), max(PCIE_SLIPS), PCIE_SLIP_EVERY)
    write_lane_run(directory, "lane_eieos", config, samples, channel)


def main(directory):
    vectors.GENERATED = "// Generated by python3 -m model.bench_lane_cases, do not edit"
    os.makedirs(directory, exist_ok=True)
    lane_traffic(directory)
    lane_lock_loss(directory)
    lane_eieos(directory)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
