# ============================================================================
# coding_40g.py  40GBASE-R multi-lane transmitter and link receiver
# ============================================================================

from .coding_10g import HEADER_CONTROL, make_block, split_block
from .scrambler58 import Scrambler58

LANES = 4
MARKER_PERIOD = 16384

MARKER_BYTES = (
    (0x90, 0x76, 0x47),
    (0xF0, 0xC4, 0xE6),
    (0xC5, 0x65, 0x9B),
    (0xA2, 0x79, 0x3D),
)


def marker_config(lane):
    m0, m1, m2 = MARKER_BYTES[lane]
    return m0 | (m1 << 8) | (m2 << 16)


def bip_update(bip, block):
    # Parity groups of the clause 82 BIP table: payload bit j feeds BIP bit
    # (j - 2) mod 8, and the two sync header bits feed BIP bits 3 and 4.
    for position in range(66):
        if (block >> position) & 1:
            if position < 2:
                bip ^= 1 << (3 + position)
            else:
                bip ^= 1 << ((position - 2) % 8)
    return bip


def marker_block(lane, bip3):
    m0, m1, m2 = MARKER_BYTES[lane]
    symbols = (m0, m1, m2, bip3, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, bip3 ^ 0xFF)
    payload = 0
    for index, symbol in enumerate(symbols):
        payload |= symbol << (8 * index)
    return make_block(HEADER_CONTROL, payload)


def is_marker(block, marker):
    header, payload = split_block(block)
    if header != HEADER_CONTROL:
        return False
    expected = (marker & 0xFFFFFF) | ((~marker & 0xFFFFFF) << 32)
    compare = 0xFFFFFF | (0xFFFFFF << 32)
    return (payload & compare) == expected


class Transmitter40G:
    # Scrambles the aggregate stream, deals it round robin to the PCS lanes
    # and then inserts unscrambled markers in the same slot on every lane.

    def __init__(self, marker_period=MARKER_PERIOD, first_marker=0, state=(1 << 58) - 1):
        self.marker_period = marker_period
        self.first_marker = first_marker
        self.scrambler = Scrambler58(state)
        self.bip = [0] * LANES
        self.slot = 0

    def send(self, aggregate):
        lanes = [[] for _ in range(LANES)]
        position = 0
        while position + LANES <= len(aggregate):
            marker_slot = self.slot >= self.first_marker and (self.slot - self.first_marker) % self.marker_period == 0
            for lane in range(LANES):
                if marker_slot:
                    block = marker_block(lane, self.bip[lane])
                    self.bip[lane] = 0
                else:
                    header, payload = aggregate[position + lane]
                    block = make_block(header, self.scrambler.scramble(payload))
                self.bip[lane] = bip_update(self.bip[lane], block)
                lanes[lane].append(block)
            if not marker_slot:
                position += LANES
            self.slot += 1
        return lanes


def descramble_per_lane(lane_blocks, lane):
    # Faulty receiver: one self-synchronous descrambler on each PCS lane
    descrambler = Scrambler58()
    result = []
    for block in lane_blocks:
        if is_marker(block, marker_config(lane)):
            continue
        header, payload = split_block(block)
        result.append((header, descrambler.descramble(payload)))
    return result


def descramble_link(lanes):
    # Descramble the aligned link in PCS lane order, skipping marker slots
    descrambler = Scrambler58()
    result = []
    slots = min(len(blocks) for blocks in lanes)
    for slot in range(slots):
        if is_marker(lanes[0][slot], marker_config(0)):
            continue
        for lane in range(len(lanes)):
            header, payload = split_block(lanes[lane][slot])
            result.append((header, descrambler.descramble(payload)))
    return result

